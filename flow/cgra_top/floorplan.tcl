# Array top floorplan
source $::env(SETUP)
source flow/lib/load.tcl

# Read the views and the netlist
# The SRAMs' Liberty is in ns, so it follows the cells' (in ps), which set the session's units.
read_lef $tech_lef
foreach file [concat [cell_lefs] $sram_lefs [list $tile_lef]] {
    read_lef $file
}
foreach corner {SS FF} {
    foreach file $sram_liberty {
        read_liberty -corner $corner $file
    }
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert database units to um
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Round up or down to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the instances of a master whose names match a pattern
proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Measure the tile
set tiles [instances_of cgra_tile]
if {[llength $tiles] != 8} {
    error "expected 8 instances of cgra_tile, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# Tile origins stay on a grid of 0.432 um across (sites, M3 and M5 tracks) and 2.16 um up (rows and M4
# tracks), so that every tile sees the same tracks and facing pins stay on one track across a channel.
set grid_x 0.432
set grid_y 2.16
set pitch_x [snap_down [expr {$tile_width + 8.0}] $grid_x]
set pitch_y [snap_down [expr {$tile_height + 8.0}] $grid_y]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]

# Outline
set side_margin 4.32
set band_height 49.68
set array_x0 $side_margin
set array_y0 $band_height
set array_x1 [expr {$array_x0 + 3 * $pitch_x + $tile_width}]
set array_y1 [expr {$array_y0 + $pitch_y + $tile_height}]
set die_width [snap_up [expr {$array_x1 + $side_margin}] $grid_x]
set die_height [snap_up [expr {$array_y1 + 5.0}] 0.27]
set middle_x [expr {$array_x0 + 2 * $pitch_x - $channel_x / 2}]
puts [format "Floorplan: tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f x %.3f um" \
    $tile_width $tile_height $pitch_x $pitch_y $channel_x $channel_y]
puts [format "Floorplan: die %.3f x %.3f um, band %.2f um, north margin %.2f um" \
    $die_width $die_height $band_height [expr {$die_height - $array_y1}]]

# Keep the rows 1.08 um above the south edge, so that the band's M5 straps end short of the port pins,
# and one row or a few sites inside the other edges, so that no supply shape reaches past the die.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.432 1.08 [expr {$die_width - 0.432}] [expr {$die_height - 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiles
foreach inst $tiles {
    if {![regexp {^u_tile_r([01])_c([0-3])$} [$inst getName] -> row column]} {
        error "unexpected tile instance [$inst getName]"
    }
    set x [expr {$array_x0 + $column * $pitch_x}]
    set y [expr {$array_y0 + $row * $pitch_y}]
    place_inst -name [$inst getName] -origin [list $x $y] -orientation R0 -status FIRM
}

# Find the column centres
set column_center {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_center [expr {$array_x0 + $column * $pitch_x + $tile_width / 2}]
}

# The context banks face each other across the register port at the array's middle.
set sram_y 4.32
set bank_gap 12.96
set bank_width [um [[[lindex [instances_of fakeram_256x64] 0] getMaster] getWidth]]
set regfile_width [um [[[lindex [instances_of fakeregfile_128x64] 0] getMaster] getWidth]]

# Place the one SRAM whose name matches a pattern, with its lower left corner at x
proc place_sram {pattern x orientation} {
    set found [concat [instances_of fakeregfile_128x64 $pattern] [instances_of fakeram_256x64 $pattern]]
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    set x [snap_down $x 0.054]
    place_inst -name [[lindex $found 0] getName] -location [list $x $::sram_y] -orientation $orientation -status FIRM
    return [lindex $found 0]
}

set bank0_x [expr {$middle_x - $bank_gap / 2 - $bank_width}]
set bank1_x [expr {$middle_x + $bank_gap / 2}]
place_sram "u_context_bank*0*" $bank0_x MY
place_sram "u_context_bank*1*" $bank1_x R0

# The operand buffers of a column face each other across the gap under the tile spine, where the
# feeders sit. The result buffer stands outside them, facing the column's middle over the collector,
# on the west in column 1, away from the context banks, and on the east in columns 0, 2 and 3. Column 0's
# stands on the east because the die's west end lies 50 um from the nearest VSS bump column.
# Columns 1 and 2 move their pair outward where needed to keep 4.32 um from the banks.
set feeder_gap 12.096
set collector_gap 8.64
set bank_clearance 4.32
for {set column 0} {$column < 4} {incr column} {
    set center [lindex $column_center $column]
    if {$column == 1} {
        set center [expr {min($center, $bank0_x - $bank_clearance - $regfile_width - $feeder_gap / 2)}]
    } elseif {$column == 2} {
        set center [expr {max($center, $bank1_x + $bank_width + $bank_clearance + $regfile_width + $feeder_gap / 2)}]
    }
    set west_x [expr {$center - $feeder_gap / 2 - $regfile_width}]
    set east_x [expr {$center + $feeder_gap / 2}]
    place_sram "u_operand_buffer_t${column}*" $west_x MY
    place_sram "u_operand_buffer_t[expr {$column + 4}]*" $east_x R0
    if {$column == 1} {
        place_sram "u_result_buffer*${column}*" [expr {$west_x - $collector_gap - $regfile_width}] MY
    } else {
        place_sram "u_result_buffer*${column}*" [expr {$east_x + $regfile_width + $collector_gap}] R0
    }
}

# Cut the rows
# Rows are cut 1.08 um beside and 0.54 um above and below every macro, and what is left over the
# array is removed, so that the channels hold no cell. The west and east margins keep their rows for
# the ties of the outer links, and the north margin for those of the top row's outer inputs.
set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set array_box [list [expr {$array_x0 - $halo_x}] [expr {$array_y0 - $halo_y}] \
    [expr {$array_x1 + $halo_x}] [expr {$array_y1 + $halo_y}]]
lassign [lmap value $array_box {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $box_y0 || [$box yMax] > $box_y1} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orientation [$row getOrient]
    set x_min [$box xMin]
    set x_max [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_x0 - $x_min) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x_min $y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {max($x_min, $x_min + (($box_x1 - $x_min + $site_width - 1) / $site_width) * $site_width)}]
    set east_sites [expr {($x_max - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
    }
}

# Block placement over the tiles and channels
# The tiles are hard macros and the channels hold no cell.
create_blockage -region [list $array_x0 $array_y0 $array_x1 $array_y1]

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Ports
# Every port is on the south edge on M5, two tracks apart, in the hub's bit order from west to east.
set port_pitch 0.096

# Find the ports that match a pattern, in bit order
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place ports two M5 tracks apart from x_start eastward, and return the next free x
proc place_ports {names x_start} {
    set x [expr {[snap_up [expr {$x_start - 0.012}] 0.048] + 0.012}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -placed_status
        set x [expr {$x + $::port_pitch}]
    }
    return $x
}

# Place ports centred on an x
proc place_ports_centered {names center} {
    return [place_ports $names [expr {$center - [llength $names] * $::port_pitch / 2}]]
}

# Operand slices and tile chains under their columns
for {set column 0} {$column < 4} {incr column} {
    set slice {}
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        lappend slice "s_axis_tdata\[$bit\]"
    }
    set chains {}
    for {set chain [expr {4 * $column}]} {$chain < 4 * ($column + 1)} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_ports_centered [concat $slice $chains] [lindex $column_center $column]
}

# Result words under the result buffers
for {set column 0} {$column < 4} {incr column} {
    set word {}
    for {set bit [expr {32 * $column}]} {$bit < 32 * ($column + 1)} {incr bit} {
        lappend word "m_axis_tdata\[$bit\]"
    }
    set buffer [lindex [instances_of fakeregfile_128x64 "u_result_buffer*${column}*"] 0]
    set box [$buffer getBBox]
    place_ports_centered $word [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

# Clock at the middle, stream control and top chains west of it, register port east of it
set control [concat [port_names scan_en] [port_names {scan_in\[1[6-9]\]}] [port_names {scan_in\[20\]}] \
    [port_names {scan_out\[1[6-9]\]}] [port_names {scan_out\[20\]}] [port_names rst_n] \
    [port_names s_axis_tvalid] [port_names s_axis_tready] [port_names m_axis_tvalid] \
    [port_names m_axis_tuser*] [port_names m_axis_tready]]
set register_port [concat [port_names cfg_clk] [port_names cfg_rst_n] [port_names cfg_req] \
    [port_names cfg_write] [port_names cfg_addr*] [port_names cfg_wdata*] [port_names cfg_ack] \
    [port_names cfg_rdata*]]
set clock_x [place_ports clk [expr {$middle_x - 0.036}]]
place_ports $control [expr {$clock_x - ([llength $control] + 1) * $port_pitch}]
place_ports $register_port $clock_x

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid and die mesh
# M1 and M2 rails and M5 straps every 1.35 um in the band, and an M8 and M9 mesh over the whole die. The
# M5 straps land on the SRAMs' own M4 supply bars and join the mesh by stacked single cuts, six to a
# crossing, whose M6 and M7 pads stay within the kit's width and enclosure rules. At every 2.7 um with
# four cuts the band's VSS dropped 2.97%. The band keeps M6 and M7 for its routes:
# straps there (0.288 um M6 every 2.432 um, M7 every 1.536 um) lowered the drop to 1.87% but made
# global routing carry the band's long nets over the tiles, and setup fell to -206 ps after repair.
# Core straps on M4 would cover rails whose stacks then cannot reach M5. The mesh straps are the widest
# that M8 and M9 allow, at the spacing that wide straps need.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts above M6 as the DRC deck needs
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply bars to the band's M5 straps
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x64} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Keep the band's straps out of the array
# Temporary obstructions keep the M5, M6 and M7 straps off the tiles and channels, where the tiles' facing
# M5 pins cross straight and the top routes on M6 and M7. They start half a halo below the tiles, so that
# the M5 straps still reach the rail on top of the band's last row.
set keepout [lreplace $array_box 1 1 [expr {$array_y0 - $halo_y / 2}]]
set keepout_obstructions {}
foreach layer_name {M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend keepout_obstructions [odb::dbObstruction_create $block $layer \
        {*}[lmap value $keepout {expr {round($value * $dbu)}}]]
}
pdngen
foreach obstruction $keepout_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Tile M5 supply straps to the M8 mesh
# The obstructions would also stop the via stacks from the mesh down to the tiles, so the tiles join in a
# second pass that keeps the first pass's shapes. Two rows of single cuts keep each stack's M6 and M7
# pads inside the kit's width and enclosure rules, and wide M8 needs two cuts from below.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name tile -macro -cells cgra_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 1
pdngen

# Check the grid
# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021), so they take the
# extraction rules' values. Every rail, SRAM bar and tile strap must reach the mesh. The bumps are no
# pins of the block, so no terminal is required here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Supply bumps
# The SoC's flip-chip bumps are taken at a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um
# from the block's origin and VSS offset by 25 um in both axes. Each 16 um pad feeds the M9 straps of
# its net under it, at three points on each strap, and these points are the sign-off's power sources.
set bump_pitch 50.0
set pad_half 8.0
set sources {}
foreach net_name {VDD VSS} first {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
    set points {}
    for {set bump_x $first} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set x [expr {($x0 + $x1) / 2}]
                if {abs($x - $bump_x) > $pad_half} continue
                foreach step {-1 0 1} {
                    set y [expr {$bump_y + $step * $pad_half * 0.75}]
                    if {$y > $y0 && $y < $y1} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
    if {![llength $points]} {
        error "no M9 strap of $net_name lies under a bump"
    }
    lappend sources "sources.$net_name = \[[join $points {, }]\]"
    puts "Power: [llength $points] source points on $net_name"
}
set file [open $build_dir/power_sources.toml w]
puts $file "\[power\]"
puts $file [join $sources \n]
close $file

write_db $build_dir/2_floorplan.odb

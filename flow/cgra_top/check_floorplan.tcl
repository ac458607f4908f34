# Array top floorplan and scan rules

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "info  outline %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Convert database units to um
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Find the instances of a master, by name
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return $found
}

# Tiles
# All eight sit at R0 on one pitch, with their origins on the grid that keeps facing pins on one track.
set tiles [instances_of cgra_tile]
expect {[dict size $tiles] == 8} "[dict size $tiles] tiles"
set tile_master [[lindex [dict values $tiles] 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set origin {}
set turned {}
dict for {name inst} $tiles {
    if {![regexp {^u_tile_r([01])_c([0-3])$} $name -> row column]} {
        expect 0 "tile $name has no row and column in its name"
        continue
    }
    dict set origin $row $column [$inst getLocation]
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ne "FIRM"} {
        lappend turned "$name [$inst getOrient] [$inst getPlacementStatus]"
    }
}
expect {![llength $turned]} "tiles fixed at R0 [join $turned {, }]"
lassign [dict get $origin 0 0] array_x0 array_y0
set pitch_x [expr {[lindex [dict get $origin 0 1] 0] - $array_x0}]
set pitch_y [expr {[lindex [dict get $origin 1 0] 1] - $array_y0}]
set off_pitch {}
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        if {[dict get $origin $row $column] ne [list [expr {$array_x0 + $column * $pitch_x}] [expr {$array_y0 + $row * $pitch_y}]]} {
            lappend off_pitch u_tile_r${row}_c$column
        }
    }
}
expect {![llength $off_pitch]} "tiles on a pitch of [um $pitch_x] x [um $pitch_y] um [join $off_pitch]"
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
expect {$channel_x > 0 && $channel_x <= 8 * $dbu} "channels between columns [um $channel_x] um, at most 8 um"
expect {$channel_y > 0 && $channel_y <= 8 * $dbu} "channel between rows [um $channel_y] um, at most 8 um"
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(2.16 * $dbu)}]
expect {($array_x0 - [$die xMin]) % $grid_x == 0 && $pitch_x % $grid_x == 0 && ($array_y0 - [$die yMin]) % $grid_y == 0 && $pitch_y % $grid_y == 0} \
    "tile origins on the 0.432 um grid across and the 2.16 um grid up"
set array_x1 [expr {$array_x0 + 3 * $pitch_x + $tile_width}]
set array_y1 [expr {$array_y0 + $pitch_y + $tile_height}]

# Tiles leave M6 and M7 free for the top's routes over them
set tile_layers {}
foreach box [$tile_master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
        dict set tile_layers [[$box getTechLayer] getName] 1
    }
}
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set tile_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set high [lmap layer [dict keys $tile_layers] {
    expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 5 ? $layer : [continue]}
}]
expect {![llength $high]} "tile abstract has no shape above M5 $high"

# SRAMs
# Under each column, the two operand buffers face each other across the feeder gap, and the result
# buffer stands outside them with its pins towards the column's middle, on the west in column 1 and on
# the east in columns 0, 2 and 3. The context banks face each other across the register port at the
# boundary of columns 1 and 2. A mirrored SRAM has its pins on its east edge.
set srams [dict merge [instances_of fakeregfile_128x64] [instances_of fakeram_256x64]]
expect {[dict size $srams] == 14} "[dict size $srams] SRAMs"

# Return the one SRAM whose name matches a pattern
proc sram {pattern} {
    set found [dict filter $::srams key $pattern]
    if {[dict size $found] != 1} {
        expect 0 "one SRAM matches $pattern, found [dict size $found]"
        return ""
    }
    return [lindex [dict values $found] 0]
}

# Return the side of an instance on which its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
    }
    if {!$count} {
        return none
    }
    return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
}

# Check one SRAM's orientation, pin side and column
proc check_sram {inst orientation side column} {
    global array_x0 pitch_x tile_width array_y0
    set name [$inst getName]
    set box [$inst getBBox]
    set west [expr {$array_x0 + $column * $pitch_x}]
    set east [expr {$west + $tile_width}]
    expect {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side} \
        "$name at $orientation with its pins on its $side edge ([$inst getOrient], [pin_side $inst])"
    expect {[$box xMin] >= $west && [$box xMax] <= $east} \
        "$name at x [um [$box xMin]] to [um [$box xMax]] um, under column $column ([um $west] to [um $east] um)"
}

set band_y {}
for {set column 0} {$column < 4} {incr column} {
    set west_buffer [sram "u_operand_buffer_t${column}.*"]
    set east_buffer [sram "u_operand_buffer_t[expr {$column + 4}].*"]
    set result_buffer [sram "u_result_buffer_c${column}.*"]
    if {$west_buffer eq "" || $east_buffer eq "" || $result_buffer eq ""} continue
    check_sram $west_buffer MY east $column
    check_sram $east_buffer R0 west $column
    expect {[[$west_buffer getBBox] xMax] < [[$east_buffer getBBox] xMin]} \
        "operand buffers of column $column face each other across [um [expr {[[$east_buffer getBBox] xMin] - [[$west_buffer getBBox] xMax]}]] um"
    if {$column == 1} {
        check_sram $result_buffer MY east $column
        expect {[[$result_buffer getBBox] xMax] < [[$west_buffer getBBox] xMin]} "u_result_buffer_c$column west of the operand buffers"
    } else {
        check_sram $result_buffer R0 west $column
        expect {[[$result_buffer getBBox] xMin] > [[$east_buffer getBBox] xMax]} "u_result_buffer_c$column east of the operand buffers"
    }
}
set middle_x [expr {($array_x0 + 2 * $pitch_x + $array_x0 + $pitch_x + $tile_width) / 2}]
set bank0 [sram "u_context_bank0.*"]
set bank1 [sram "u_context_bank1.*"]
if {$bank0 ne "" && $bank1 ne ""} {
    foreach bank [list $bank0 $bank1] orientation {MY R0} side {east west} {
        expect {[$bank getOrient] eq $orientation && [pin_side $bank] eq $side} \
            "[$bank getName] at $orientation with its pins on its $side edge ([$bank getOrient], [pin_side $bank])"
    }
    set gap_middle [expr {([[$bank0 getBBox] xMax] + [[$bank1 getBBox] xMin]) / 2}]
    expect {abs($gap_middle - $middle_x) <= round(0.054 * $dbu)} \
        "context banks centred at x [um $gap_middle] um on the boundary of columns 1 and 2 ([um $middle_x] um)"
}
set rows_y {}
set loose {}
dict for {name inst} $srams {
    dict set rows_y [lindex [$inst getLocation] 1] 1
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getBBox] yMax] >= $array_y0} {
        lappend loose $name
    }
}
expect {![llength $loose]} "SRAMs fixed in the band under the array [join $loose {, }]"
expect {[dict size $rows_y] == 1} "SRAMs in one row, at y [join [lmap y [dict keys $rows_y] {um $y}] {, }] um"

# Keep-outs
# Rows stop 1.08 um beside and 0.54 um above and below every macro, and no row or cell reaches over the
# array, so that the channels hold no cell.
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set keepouts [list [list array [expr {$array_x0 - $halo_x}] [expr {$array_y0 - $halo_y}] [expr {$array_x1 + $halo_x}] [expr {$array_y1 + $halo_y}]]]
dict for {name inst} $srams {
    set box [$inst getBBox]
    lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Return the keep-outs that a box overlaps
proc overlapped {box} {
    set found {}
    foreach keepout $::keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found $name
        }
    }
    return $found
}

set crossing_rows {}
foreach row [$block getRows] {
    if {[llength [overlapped [$row getBBox]]]} {
        lappend crossing_rows [$row getName]
    }
}
expect {![llength $crossing_rows]} "[llength $crossing_rows] rows inside a keep-out [lrange $crossing_rows 0 4]"
set crossing_cells {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[llength [overlapped [$inst getBBox]]]} {
        lappend crossing_cells [$inst getName]
    }
}
expect {![llength $crossing_cells]} "[llength $crossing_cells] of $cells cells inside a keep-out [lrange $crossing_cells 0 4]"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $array_x0 && [$box yMin] <= $array_y0 && [$box xMax] >= $array_x1 && [$box yMax] >= $array_y1} {
        set covered 1
    }
}
expect {$covered} "a hard placement blockage covers the array"

# Ports
# Every port is on the south edge on M5, on a track and at least two tracks from the next. The
# stream and register-port buses run in the hub's bit order, bit 0 at the west end, each operand
# slice and column's tile chains under their column, and each result word under its result buffer.
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set pitch [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
set ports {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name [$bterm getName]
    dict set ports $name $x
    if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "M5" || $x ni $tracks} {
        lappend misplaced $name
    }
}
expect {![llength $misplaced]} "[dict size $ports] ports on the south edge on M5 tracks [lrange $misplaced 0 4]"
set crowded {}
set previous ""
foreach {name x} [lsort -stride 2 -index 1 -integer $ports] {
    if {$previous ne "" && $x - [dict get $ports $previous] < 2 * $pitch} {
        lappend crowded "$previous $name"
    }
    set previous $name
}
expect {![llength $crowded]} "ports at least two M5 tracks apart [lrange $crowded 0 2]"

# Return the x of bit of bus
proc port_x {bus bit} {
    return [dict get $::ports "$bus\[$bit\]"]
}

foreach {bus width} {s_axis_tdata 256 m_axis_tdata 128 cfg_addr 12 cfg_wdata 32 cfg_rdata 32} {
    set reversed {}
    for {set bit 1} {$bit < $width} {incr bit} {
        if {[port_x $bus $bit] <= [port_x $bus [expr {$bit - 1}]]} {
            lappend reversed $bit
        }
    }
    expect {![llength $reversed]} "$bus\[[expr {$width - 1}]:0\] from bit 0 at x [um [port_x $bus 0]] um eastward [lrange $reversed 0 4]"
}
for {set column 0} {$column < 4} {incr column} {
    set west [expr {$array_x0 + $column * $pitch_x}]
    set east [expr {$west + $tile_width}]
    set outside {}
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
        set x [port_x s_axis_tdata $bit]
        if {$x < $west || $x > $east} {
            lappend outside "s_axis_tdata\[$bit\]"
        }
    }
    for {set chain [expr {4 * $column}]} {$chain < 4 * ($column + 1)} {incr chain} {
        foreach bus {scan_in scan_out} {
            set x [port_x $bus $chain]
            if {$x < $west || $x > $east} {
                lappend outside "$bus\[$chain\]"
            }
        }
    }
    expect {![llength $outside]} "operand slice $column and chains [expr {4 * $column}] to [expr {4 * $column + 3}] under column $column [lrange $outside 0 4]"
    set buffer [sram "u_result_buffer_c${column}.*"]
    if {$buffer eq ""} continue
    set box [$buffer getBBox]
    set outside {}
    for {set bit [expr {32 * $column}]} {$bit < 32 * ($column + 1)} {incr bit} {
        set x [port_x m_axis_tdata $bit]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            lappend outside "m_axis_tdata\[$bit\]"
        }
    }
    expect {![llength $outside]} "result word $column under u_result_buffer_c$column [lrange $outside 0 4]"
}
set clock_x [dict get $ports clk]
expect {abs($clock_x - $middle_x) <= 2 * $pitch} "clk at x [um $clock_x] um, the middle of the array ([um $middle_x] um)"
set wrong_side {}
dict for {name x} $ports {
    if {[regexp {^cfg_} $name] && $x <= $clock_x} {
        lappend wrong_side $name
    }
    if {[regexp {^(rst_n|scan_en|s_axis_tvalid|s_axis_tready|m_axis_tvalid|m_axis_tuser|m_axis_tready|scan_(in|out)\[(1[6-9]|20)\])$} $name] && $x >= $clock_x} {
        lappend wrong_side $name
    }
}
expect {![llength $wrong_side]} "stream control and the top's chains west of clk, the register port east of it [lrange $wrong_side 0 4]"

# Routing layers
# Signals and clocks stay within M7. The band's rails and straps and the die's mesh are the only long
# supply shapes, on M1, M2, M5, M8 and M9, and the other layers carry only via landings.
foreach setting {signal_layers clock_layers} {
    lassign [split [set $setting] -] bottom top
    set level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
    expect {$level >= 1 && $level <= 7} "$setting [set $setting] stays within M1 to M7"
}
set strap_layers {M1 M2 M5 M8 M9}
set strays {}
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        expect 0 "supply net $net_name exists"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {max([$box getDX], [$box getDY]) > 2 * $dbu} {
                dict incr straps $layer
                if {$layer ni $strap_layers} {
                    lappend strays "$net_name $layer"
                }
            }
        }
    }
}
expect {![llength $strays] && [lsort [dict keys $straps]] eq $strap_layers} \
    "supply straps on [join [lsort [dict keys $straps]] {, }] only [lrange $strays 0 4]"

# Scan chains
# The top's own chains start on their scan_in bit, hold only flops of their clock, and end on the same
# scan_out bit. Each tile chain passes the bottom tile and then the top tile of its column.
lassign $scan_ports enable_port in_port out_port
set scan_cell [lindex $scan_swap 1]

# Return the name of the net at the root of a clock net, back through the clock tree's buffers
# A placed top has no tree yet, and its flops sit on the clock port's own net.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match $scan_cell* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set stitched 0
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        set walk {}
        set foreign {}
        while {[set flop [next_flop $net]] ne "" && [llength $walk] <= $flop_count} {
            lappend walk $flop
            if {[clock_source [[$flop findITerm CLK] getNet]] ne $clock} {
                lappend foreign [$flop getName]
            }
            set net [[$flop findITerm QN] getNet]
        }
        set length [llength $walk]
        incr stitched $length
        if {!$length} {
            expect 0 "chain $chain has no flop"
            continue
        }
        expect {[reaches_port $net [$block findBTerm "$out_port\[$chain\]"]]} "chain $chain ($clock) ends on $out_port\[$chain\] after $length flops"
        expect {![llength $foreign]} "chain $chain holds only $clock flops [lrange $foreign 0 2]"
        expect {![string match *first_stage* [[lindex $walk end] getName]]} "chain $chain does not end on a synchronizer's first stage"
    }
}
expect {$stitched == $flop_count} "[llength [concat {*}[dict values $scan_chains]]] top chains hold $stitched of $flop_count scan flops"

# Return whether net reaches pin of instance, across repair buffers
proc reaches_pin {net inst pin} {
    set target [$inst findITerm $pin]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[$target getNet] eq $net} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set broken {}
for {set column 0} {$column < 4} {incr column} {
    set bottom [$block findInst u_tile_r0_c$column]
    set top [$block findInst u_tile_r1_c$column]
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $column + $chain}]
        set joined [expr {[reaches_pin [[$block findBTerm "$in_port\[$port\]"] getNet] $bottom "$in_port\[$chain\]"]
            && [reaches_pin [[$bottom findITerm "$out_port\[$chain\]"] getNet] $top "$in_port\[$chain\]"]
            && [reaches_port [[$top findITerm "$out_port\[$chain\]"] getNet] [$block findBTerm "$out_port\[$port\]"]]}]
        if {!$joined} {
            lappend broken $port
        }
    }
}
expect {![llength $broken]} "16 tile chains run from $in_port through the bottom and top tile of their column to $out_port $broken"

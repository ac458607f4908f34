# Array top clock balance

# Delay the register halves to the tiles' registers
# The tile's registers sit its own insertion delay behind its clock pin, so the band's registers wait
# for them behind a chain of buffers ahead of each register half. One stage is measured, the chain is
# then built to the count that the gap asks for, and a last stage is added while the band's mean
# arrival at SS stays more than half a stage early. The slowest plain buffer keeps the chain short.
proc add_delay_stage {} {
    global stages west_x east_x trunk_y block
    incr stages
    foreach side {west east} x [list $west_x $east_x] {
        set half [$block findInst clock_registers_${side}_buffer]
        set input [[$half findITerm A] getNet]
        set net [clock_net clock_registers_${side}_delay$stages]
        [$half findITerm A] disconnect
        [$half findITerm A] connect $net
        clock_buffer clock_registers_${side}_delay${stages}_buffer BUFx2_ASAP7_75t_L $input $net \
            [expr {$x + 1.0 * $stages}] [expr {$trunk_y - 1.0}]
    }
}

# Return how far the band's mean register arrival is ahead of the tiles' registers at SS
proc band_gap {} {
    set tile_registers [expr {[lindex [arrival_spread [tile_clock_pins] SS] 0] + $::tile_delay}]
    return [expr {$tile_registers - [lindex [register_spread SS] 0]}]
}

set tile_delay [tile_insertion SS]
puts [format "Clock: tile insertion from its view %.1f ps at SS" $tile_delay]
set stages 0
set gap [band_gap]
if {$gap > 0} {
    add_delay_stage
    estimate_parasitics -placement
    set stage_delay [expr {$gap - [band_gap]}]
    set wanted [expr {int(floor($gap / $stage_delay))}]
    while {$stages < $wanted && $stages < 24} {
        add_delay_stage
    }
    estimate_parasitics -placement
    if {[band_gap] > $stage_delay / 2 && $stages < 24} {
        add_delay_stage
        estimate_parasitics -placement
    }
    puts [format "Clock: %d delay stages of %.1f ps leave the band's registers %.1f ps ahead of the tiles' at SS" \
        $stages $stage_delay [band_gap]]
}

# Hang the SRAMs on an earlier branch
# The SRAMs need 50 ps of hold on their inputs at every corner, so they lead the mean register arrival
# by about 55 ps at FF (about 85 ps at SS), where clock buffers are fastest against the SRAMs' fixed
# hold. Each half of the band has an SRAM branch along it, tapped from the register half's delay chain,
# and each SRAM a buffer of its own beside its clock pins on that branch. The tap is first chosen for
# 35 ps of branch and buffer, then once more for their measured delay.
set sram_lead 55.0
foreach side {west east} x [list $west_x $east_x] {
    set net [clock_net clock_srams_$side]
    set root [$block findNet clock_root]
    dict set sram_branch $side [clock_buffer clock_srams_${side}_buffer BUFx16f_ASAP7_75t_L $root $net \
        [expr {$x - 2.0}] [expr {$trunk_y - 2.0}]]
    assign_ndr -ndr clock_double -net [$net getName]
}
set sram_buffers {}
# Walk the SRAMs by name, so that every run builds their branches with the same pin order.
foreach name [lsort -unique [lmap iterm $sram_pins {[$iterm getInst] getName}]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set west [expr {[$inst getOrient] ne "MY"}]
    set pin_x [expr {($west ? [$box xMin] : [$box xMax]) / double($dbu)}]
    set pin_y [expr {[$box yMax] / double($dbu) - 8.0}]
    set side [expr {$pin_x < ($west_x + $east_x) / 2 ? "west" : "east"}]
    set net [clock_net [$inst getName]_clock]
    set buffer [clock_buffer [$inst getName]_clock_buffer BUFx8_ASAP7_75t_L [$block findNet clock_srams_$side] $net \
        [expr {$pin_x + ($west ? -3.0 : 2.0)}] $pin_y]
    foreach iterm $sram_pins {
        if {[$iterm getInst] eq $inst} {
            $iterm connect $net
            lappend sram_buffers [list $side [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Return the tap of a side's chain whose arrival at FF comes nearest a time
proc sram_tap {side arrival} {
    set taps [list [$::block findNet clock_root]]
    for {set stage 1} {$stage <= $::stages} {incr stage} {
        lappend taps [$::block findNet clock_registers_${side}_delay$stage]
    }
    set ranked {}
    foreach net $taps {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set time [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] FF]
        lappend ranked [list [expr {abs($time - $arrival)}] $net]
    }
    return [lindex [lsort -real -index 0 $ranked] 0 1]
}

set register_arrival [lindex [register_spread FF] 0]
foreach side {west east} {
    set branch [dict get $sram_branch $side]
    set tap [sram_tap $side [expr {$register_arrival - $sram_lead - 35.0}]]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $tap
}
estimate_parasitics -placement
foreach side {west east} {
    set branch [dict get $sram_branch $side]
    set start [clock_arrival [$branch getName]/A FF]
    set pins [lmap item $sram_buffers {expr {[lindex $item 0] eq $side ? [lindex $item 1] : [continue]}}]
    set delay [expr {[lindex [arrival_spread $pins FF] 0] - $start}]
    set tap [sram_tap $side [expr {$register_arrival - $sram_lead - $delay}]]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $tap
    puts [format "Clock: the %s SRAM branch takes %.1f ps at FF and starts from %s" $side $delay [$tap getName]]
}
estimate_parasitics -placement
report_clock_figures

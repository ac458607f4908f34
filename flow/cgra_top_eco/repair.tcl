# Array top ECO repair

# Apply the functional patch
if {$eco_pass eq "patch"} {
    source $build_dir/../patch.tcl
    puts "ECO: [llength $eco_cells] cells added"

    # Drop the wires of the nets that lost a pin, and the nets that lost every pin
    set dropped 0
    set destroyed 0
    foreach net [lsort -unique $eco_touched] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr destroyed
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "ECO: $destroyed nets removed, $dropped nets to route again"

    # Start each new cell at the centre of the cells that it connects to
    # Cells inside a new cone see only other new cells, so they are placed in later rounds, at the
    # centre of those already placed. The placer then legalises only the new cells, next to their nets.
    set unplaced $eco_cells
    while {[llength $unplaced]} {
        set waiting {}
        foreach inst $unplaced {
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [lsearch -exact $unplaced $other_inst] >= 0} continue
                    set box [$other_inst getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count == 0} {
                lappend waiting $inst
                continue
            }
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $waiting] == [llength $unplaced]} {
            error "ECO: [llength $waiting] new cells connect to no placed cell"
        }
        set unplaced $waiting
    }
    return
}

# Repair slew, setup and hold
# The clock tree stays as release 1.0 built it, so its branches are not sized again here. Setup is
# repaired by sizing and pin swaps only, as in the routed top.
repair_design
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap" -max_passes 50
repair_timing -hold -hold_margin 5

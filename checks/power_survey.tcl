# Power by part and by class of one level, from its sign-off run, and the bounds of the recovery's levers
#
# Reads a level's sign-off folder (SIGNOFF_DIR): the final database, the typical parasitics, the
# workload's activity and the loads that the power check used, and its report.json, and the classes
# that checks/power_classes.tcl wrote (CLASSES). Power is computed as the check computes it: at TT, with
# the parasitics, the loads and the activity, and no clocks.
#  - Power by part (a top only): the SRAMs as the check forms them (their Liberty's power on the workload,
#    plus [power.macro_mw] for each instance, MACRO_MW here), the hardened tiles (their own run's
#    power_mw, TILE_POWER_MW here), and the level's own cells.
#  - The own cells by class: the clock network, the registers and the combinational logic, each as
#    internal, switching and leakage power. The sums must equal the check's clock_, sequential_ and
#    combinational_power_mw within 0.1%, or the script fails.
#  - Leakage of the own cells at SS (0.63 V, 100 C), from CLASSES.
#  - Upper bounds of the Vt lever on the workload at TT, with no timing test: every register, then
#    every combinational cell too, then every cell of the clock network too (which release 1.3's
#    recovery leaves alone; the last line shows what a recovery that touched the tree could give at
#    most), each one Vt step up (SLVT to LVT, LVT to RVT).
# Writes REPORT. It judges nothing but its own sums; runs/13-power-recovery.rst records what it gave.
#
# Environment: SIGNOFF_DIR, CLASSES, REPORT, PLATFORM_DIR, and for a top TILE_POWER_MW and MACRO_MW (pairs
# of SRAM master and its fixed mW).

namespace eval ::so {}
foreach name {SIGNOFF_DIR CLASSES REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL power_survey: $name is not set"
        exit 1
    }
}
set so $::env(SIGNOFF_DIR)
# DB may name another database of the same level, such as a recovery stage's, to estimate its power on
# the sign-off run's parasitics and activity; its changed nets then keep their old parasitics. The sums
# are then not compared with the check's, and the bounds are left out.
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$so/layout/final.odb"}]
foreach file [list $db $so/parasitics/TT.spef $so/activity/activity.tcl $so/power/ports.sdc \
        $so/report.json $::env(CLASSES)] {
    if {![file exists $file]} {
        puts "FAIL power_survey: $file is missing"
        exit 1
    }
}
set platform_dir $::env(PLATFORM_DIR)
set out [open $::env(REPORT) w]
proc say {text} {
    puts $text
    puts $::out $text
}

# The check's figures
package require json
set file [open $so/report.json]
set figures [dict get [json::json2dict [read $file]] figures]
close $file

# Every Vt at TT, and the macros' views that the power check used
foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*]] {
        read_liberty $file
    }
}
foreach file [lsort [glob -nocomplain $so/power/macro*.lib]] {
    read_liberty $file
}
read_db $db
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $so/parasitics/TT.spef] 1]
read_spef $so/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $so/power/ports.sdc
source $so/activity/activity.tcl
set tt [sta::cmd_scene]

# Classes and SS leakage from the first session
set file [open $::env(CLASSES)]
set class_of {}
set slow_leakage {}
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name cell class leakage
    dict set class_of $name $class
    dict set slow_leakage $name $leakage
}
close $file
set classes {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $class_of $name]} {
        say "FAIL power_survey: $name has no class"
        exit 1
    }
    lappend classes [list $inst [get_property $inst ref_name] [dict get $class_of $name] $name]
}

# Sum internal, switching and leakage power by class, in mW, at a scene
proc sum_power {scene} {
    global classes
    array set sum {}
    foreach class {clock sequential combinational macro} {
        foreach part {internal switching leakage} {
            set sum($class,$part) 0.0
        }
    }
    foreach entry $classes {
        lassign $entry inst cell class
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set sum($class,internal) [expr {$sum($class,internal) + $internal * 1e3}]
        set sum($class,switching) [expr {$sum($class,switching) + $switching * 1e3}]
        set sum($class,leakage) [expr {$sum($class,leakage) + $leakage * 1e3}]
    }
    return [array get sum]
}

proc own_total {sums} {
    set total 0.0
    foreach class {clock sequential combinational} {
        foreach part {internal switching leakage} {
            set total [expr {$total + [dict get $sums $class,$part]}]
        }
    }
    return $total
}

# Power by class at TT on the workload
set base [sum_power $tt]
say "Power of the own cells on the workload at TT, mW"
say [format "%-14s %9s %9s %9s %9s %9s" class internal switching leakage total check]
set failed 0
foreach class {clock sequential combinational} figure {clock_power_mw sequential_power_mw combinational_power_mw} {
    set total [expr {[dict get $base $class,internal] + [dict get $base $class,switching] + [dict get $base $class,leakage]}]
    set check [dict get $figures $figure]
    say [format "%-14s %9.4f %9.4f %9.5f %9.4f %9.4f" $class [dict get $base $class,internal] \
        [dict get $base $class,switching] [dict get $base $class,leakage] $total $check]
    if {![info exists ::env(DB)] && abs($total - $check) > 0.001 * $check + 1e-4} {
        say "FAIL power_survey: $class sums to [format %.4f $total] mW against the check's $figure of $check"
        set failed 1
    }
}
set own [own_total $base]
say [format "%-14s %39s %9.4f" "own cells" "" $own]

# Power by part (a top)
set macro_liberty 0.0
set sram_count 0
set tile_count 0
foreach entry $classes {
    lassign $entry inst cell class
    if {[string match fake* $cell]} {
        set macro_liberty [expr {$macro_liberty + [lindex [sta::instance_power $inst $tt] 3] * 1e3}]
        incr sram_count
        if {[info exists ::env(MACRO_MW)]} {
            set macro_liberty [expr {$macro_liberty + [dict get $::env(MACRO_MW) $cell]}]
        }
    } elseif {[string match cgra_tile* $cell]} {
        incr tile_count
    }
}
if {$sram_count || $tile_count} {
    set tile_mw [expr {[info exists ::env(TILE_POWER_MW)] ? $::env(TILE_POWER_MW) : 0.0}]
    set tiles [expr {$tile_count * $tile_mw}]
    say ""
    say "Power by part on the workload at TT, mW"
    say [format "SRAMs (%d, Liberty plus the fixed share)  %9.4f" $sram_count $macro_liberty]
    say [format "tiles (%d x %.4f)                        %9.4f" $tile_count $tile_mw $tiles]
    say [format "own cells                                %9.4f" $own]
    say [format "total                                    %9.4f  check %.4f" [expr {$macro_liberty + $tiles + $own}] [dict get $figures power_mw]]
    if {![info exists ::env(DB)] && abs($macro_liberty + $tiles - [dict get $figures macro_power_mw]) > 0.01} {
        say "FAIL power_survey: SRAMs and tiles sum to [format %.4f [expr {$macro_liberty + $tiles}]] mW against the check's macro_power_mw of [dict get $figures macro_power_mw]"
        set failed 1
    }
}

# Leakage at SS, 100 C
set slow {clock 0.0 sequential 0.0 combinational 0.0 macro 0.0}
foreach entry $classes {
    lassign $entry inst cell class name
    dict set slow $class [expr {[dict get $slow $class] + [dict get $slow_leakage $name] * 1e3}]
}
say ""
say "Leakage of the own cells at SS (0.63 V, 100 C), mW"
set leakage 0.0
foreach class {clock sequential combinational} {
    say [format "%-14s %9.4f  (TT %.5f)" $class [dict get $slow $class] [dict get $base $class,leakage]]
    set leakage [expr {$leakage + [dict get $slow $class]}]
}
say [format "%-14s %9.4f" total $leakage]

# Upper bounds of the Vt lever, with no timing test (on the sign-off run's own database only)
if {[info exists ::env(DB)]} {
    close $out
    puts "power_survey: wrote $::env(REPORT), an estimate for $db"
    exit 0
}
proc vt_up {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
        return 0
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
    if {$twin eq "NULL"} {
        return 0
    }
    $inst swapMaster $twin
    return 1
}
set block [ord::get_db_block]
say ""
say "Upper bounds on the workload at TT, every cell of a class one Vt step up, no timing test, mW"
foreach step {sequential combinational clock} {
    set count 0
    foreach entry $classes {
        lassign $entry inst cell class
        if {$class ne $step} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match {TAPCELL*} $cell] || [string match {FILLER*} $cell] || [string match {DECAP*} $cell]} continue
        incr count [vt_up $db_inst]
    }
    set sums [sum_power $tt]
    set total [own_total $sums]
    say [format "%-30s %6d cells  own cells %9.4f  saves %7.4f (%.2f%%)" "+ $step up" $count $total [expr {$own - $total}] \
        [expr {100.0 * ($own - $total) / $own}]]
}
close $out
if {$failed} {
    exit 1
}
puts "power_survey: wrote $::env(REPORT)"

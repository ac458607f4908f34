# Candidates of a power recovery's levers on release 1.2's final database, before any change
#
# Loads the level as the recovery's Vt session does (SETUP names the recovery's settings), on the
# release's database and extracted wires, and counts the standard cells off the clock network whose
# every signal pin has at least the setup margin at SS and the hold margin at FF, by lever: a higher-Vt
# twin, a smaller drive, and buffers that the buffer lever may remove. Writes REPORT, and the buffer
# candidates to REPORT's name with .buffers.tsv in place of its extension; changes nothing.
source $::env(SETUP)
source [file dirname [info script]]/load.tcl
if {[llength [info procs macro_liberty_files]]} {
    foreach corner {SS FF} {
        foreach file [macro_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}
read_db $release_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $flow_constraints
source $platform_dir/setRC.tcl
foreach corner {SS FF} {
    read_spef -corner $corner $release_dir/6_final.spef
}
source [file dirname [info script]]/recovery.tcl
recovery_index_sizes

set counts {cells 0 allowed 0 margin 0 vt 0 vt_registers 0 size 0 size_registers 0 buffers 0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts cells
    if {![recovery_allowed $inst]} continue
    dict incr counts allowed
    set pins [lmap iterm [$inst getITerms] {expr {[recovery_signal $iterm] ? [$iterm getName] : [continue]}}]
    set ok 1
    foreach entry [recovery_slacks $pins] {
        lassign $entry setup hold
        if {$setup < $recovery_setup_margin || $hold < $recovery_hold_margin} {
            set ok 0
        }
    }
    if {!$ok} continue
    dict incr counts margin
    set register [recovery_is_register $master]
    if {[recovery_vt_up $master] ne ""} {
        dict incr counts vt
        if {$register} {
            dict incr counts vt_registers
        }
    }
    if {[recovery_size_down $master] ne ""} {
        dict incr counts size
        if {$register} {
            dict incr counts size_registers
        }
    }
}
set buffer_candidates [recovery_buffer_candidates $recovery_max_fanout]
dict set counts buffers [llength $buffer_candidates]

# The buffer candidates, instance and master, for checks/buffer_power.py
set file [open [file rootname $::env(REPORT)].buffers.tsv w]
foreach inst $buffer_candidates {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file

set file [open $::env(REPORT) w]
set text [format "Standard cells (no taps, fill or decaps): %d
Off the clock network, not clock gates, ties or dont_touch: %d
Of those, every signal pin with setup >= %.1f ps at SS and hold >= %.1f ps at FF: %d
  with a higher-Vt twin: %d (registers %d)
  with a smaller drive of the same function and Vt: %d (registers %d)
Buffers that the buffer lever may remove (before its margin test): %d" \
    [dict get $counts cells] [dict get $counts allowed] $recovery_setup_margin $recovery_hold_margin \
    [dict get $counts margin] [dict get $counts vt] [dict get $counts vt_registers] [dict get $counts size] \
    [dict get $counts size_registers] [dict get $counts buffers]]
puts $file $text
close $file
puts $text

# Inputs of the timing checks

# Load the kit's file lists
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set vt_list {LVT RVT SLVT}
source flow/lib/platform.tcl

# Stop a check that cannot run, with its FAIL line
proc cannot_run {check corner reason} {
    puts "FAIL $check: $corner cannot run, $reason"
    exit 1
}

# Stop a check when any of its files is missing
proc require_files {check corner files} {
    set missing {}
    foreach file $files {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        cannot_run $check $corner "missing [join $missing {, }]"
    }
}

# Read the cells' Liberty of one corner
proc read_cell_liberty {check corner} {
    puts "$check: reading Liberty at $corner"
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

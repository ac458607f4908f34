# Array top register-tree leaves

# Size up each register-tree leaf buffer whose flops see more than 66 ps at SS
# The clock-pin slew limit of 60 ps is judged at TT too, where a flop's clock pin sees about 0.87 of its SS
# slew, so 66 ps at SS leaves about 3 ps. The SRAM clock pins, whose slew falls further at TT, are not
# counted, and their branch keeps its lead. Sizing changes no connection, so the routes stay as they are.
set leaf_slew_limit 66.0
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Return the worst slew in ps at the flop clock pins that a leaf buffer drives
proc leaf_flop_slew {buffer} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set leaves_sized 0
foreach buffer [get_cells -quiet clkbuf_leaf_*] {
    set slew [leaf_flop_slew $buffer]
    if {$slew <= $leaf_slew_limit} {
        continue
    }
    set size [get_property $buffer ref_name]
    set index [lsearch -exact $leaf_sizes $size]
    while {$index >= 0 && $index < [llength $leaf_sizes] - 1 && $slew > $leaf_slew_limit} {
        incr index
        replace_cell $buffer [lindex $leaf_sizes $index]
        set slew [leaf_flop_slew $buffer]
    }
    puts [format "Clock: leaf %s from %s to %s, flop slew %.1f ps at SS" [get_full_name $buffer] $size \
        [get_property $buffer ref_name] $slew]
    incr leaves_sized
}
puts "Clock: $leaves_sized register-tree leaves sized up"

source flow/load.tcl
read_sdc constraints/func.sdc

# Clock wires take the thicker met3 and met4, which cut the insertion delay by about 0.2 ns.
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# SPARE FLOPS
# The trunk moves the spare flops' clock pins to its taps, and the tree builder stops on a flop
# that it may not touch, so they are free until the tree stands.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match *__sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}

# GATE COPIES
source flow/clock_gates.tcl

# CORE TRUNK
source flow/clock_trunk.tcl
set_dont_touch [lmap inst $trunk_insts { get_cells [$inst getName] }]
detailed_placement

# TREES
# The tree builder grows a tree under each tap and adds delay on the trunk ahead of the taps
# that it reaches early, so that every core clock pin lands together. The link and fabric
# trees are the builder's own.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.15

# The spare flops are kept from repair again.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# TAP ARRIVALS
# The spread of each tap's clock pins, gated registers included, goes to the log.
proc clock_pins_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *lclkp* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } else {
                lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc arrival_range {pins} {
    set values [lmap pin $pins { get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

estimate_parasitics -placement
set tap_pins [dict create]
foreach region $tap_regions {
    dict set tap_pins $region [clock_pins_below [dict get $tap_nets $region]]
}
foreach region $tap_regions {
    lassign [arrival_range [dict get $tap_pins $region]] early late
    puts [format "CLOCK tap %-6s %4d clock pins, %.3f to %.3f ns" $region [llength [dict get $tap_pins $region]] $early $late]
}

# SRAM CLOCK DRIVERS
# Each SRAM clock pin has a leaf buffer of its own, which the builder places and sizes by its
# own wire estimate. Once routed, the SRAM pins came out up to 0.1 ns before the earliest
# register, and a far buffer gave one pin a 1.2 ns edge. Each buffer is tried where the
# builder put it and 10 um west of its macro beside the pin, in each size, fed from where the
# builder hung it and from its region's tap, and kept where its pin comes nearest the
# registers' mean late arrival with an edge of at most 0.15 ns.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM)} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *] -filter "name == clk0"] {
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] != 2} {
        puts "SRAM clock $name shares its leaf, left as built"
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]

    set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set buffer [$block findInst [get_full_name $driver]]
    lassign [[$macro findITerm clk0] getAvgXY] found pin_x pin_y
    set built [$buffer getLocation]
    set beside [list [expr {[[$macro getBBox] xMin] - 10 * $dbu - [[$buffer getMaster] getWidth]}] \
        [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]]

    set feed_input [lindex [lmap iterm [$buffer getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    set feeds [lsort -unique [list [$feed_input getNet] [dict get $tap_nets [region_of $pin_x]]]]

    set best ""
    foreach feed $feeds {
        $feed_input disconnect
        $feed_input connect $feed
        foreach location [list $built $beside] {
            $buffer setLocation {*}$location
            estimate_parasitics -placement
            foreach size $sizes {
                replace_cell $driver $size
                if {[get_property $pin slew_max] > 0.15} continue
                set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
                if {$best eq "" || $error < $best_error} {
                    set best $size
                    set best_feed $feed
                    set best_location $location
                    set best_error $error
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock_tree: no buffer size gives $name an edge of 0.15 ns"
    }
    $feed_input disconnect
    $feed_input connect $best_feed
    $buffer setLocation {*}$best_location
    replace_cell $driver $best
    estimate_parasitics -placement
    puts [format "SRAM clock %s: %s, %.3f ns from the register mean of %.3f ns, edge %.3f ns" $name $best \
        [expr {[get_property $pin arrival_max_rise] - $target}] $target [get_property $pin slew_max]]
}

# PORT BUDGETS
# Port delays count from the mean clock arrival once the tree stands, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slacks

# DESIGN RULES
# The tree builder moves clock gates to balance the tree, which can leave their enable nets
# long.
repair_design
detailed_placement

# TIMING
# Setup is repaired at the slow corner and hold at the fast one, with both corners loaded.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

global_connect

estimate_parasitics -placement
report_clock_slacks
report_clock_latency -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_design_area

save_stage

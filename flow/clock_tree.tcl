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

# SRAM CLOCK GATES
# The builder balances each SRAM gate by its own estimate and may move it off the pin. Each
# gate is put back beside its pin and tried in each size, fed from where the builder hung it
# and from its region's tap, and kept where clk0 comes nearest the registers' mean late
# arrival with an edge of at most 0.15 ns.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM)} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
dict for {name location} $sram_gates {
    set gate [$block findInst $name]
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] -filter "name == clk0"]
    set clock_input [$gate findITerm CLK]
    set feeds [lsort -unique [list [$clock_input getNet] [dict get $tap_nets [region_of [lindex $location 0]]]]]
    $gate setLocation {*}$location

    set best ""
    foreach feed $feeds {
        $clock_input disconnect
        $clock_input connect $feed
        estimate_parasitics -placement
        foreach size $sizes {
            replace_cell $cell $size
            if {[get_property $pin slew_max] > 0.15} continue
            set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $size
                set best_feed $feed
                set best_error $error
            }
        }
    }
    if {$best eq ""} {
        error "clock_tree: no gate size gives [get_full_name $pin] an edge of 0.15 ns"
    }
    $clock_input disconnect
    $clock_input connect $best_feed
    replace_cell $cell $best
    estimate_parasitics -placement
    puts [format "SRAM clock %s: %s, %.3f ns from the register mean of %.3f ns, edge %.3f ns" [get_full_name $pin] $best \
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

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

# CLOCK GATES
source flow/clock_gates.tcl

# CORE TRUNK
source flow/clock_trunk.tcl
set_dont_touch [lmap inst $trunk_insts { get_cells [$inst getName] }]
detailed_placement

# TREES
# The trunk's nets are held from the tree builder, which then grows a tree under each tap and
# balances the taps below them, with nothing added on the trunk. Given the tap nets alone
# (-clk_nets), it balanced no tap against another and left 0.47 ns of skew once routed. The
# hold is lifted once the tree stands, so that the antenna repair can reach the trunk.
set trunk_nets [list $root_net]
foreach inst $trunk_insts {
    if {[string match clock_tap_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend trunk_nets [$iterm getNet] }
    }
}
set trunk_nets [lmap net $trunk_nets { get_nets [$net getName] }]
set_dont_touch $trunk_nets
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.15 -max_slew 0.22
unset_dont_touch $trunk_nets

# TAP ARRIVALS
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
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend nets [[$inst findITerm GCLK] getNet] }
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } elseif {![string match *diode* $master]} {
                lappend pins [get_pins [string map {\\ {} [ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    return $pins
}
estimate_parasitics -placement
foreach region $tap_regions {
    set values [lmap pin [clock_pins_below [dict get $tap_nets $region]] { get_property $pin arrival_max_rise }]
    set tap [get_pins -of_objects [get_nets [[dict get $tap_nets $region] getName]] -filter "direction == output"]
    puts [format "CLOCK tap %-6s %.3f ns, %4d clock pins, %.3f to %.3f ns" $region [get_property $tap arrival_max_rise] \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SRAM CLOCK GATES
# The builder balances each SRAM gate as a small gate and often feeds it through a chain of its
# own small buffers, so that once the gate is back beside its pin and sized for the edge, clk0
# came up to 0.19 ns after the registers. Each gate is therefore tried in each size on each net
# of its own polarity on the way back to its tap, and kept where clk0 comes nearest the
# registers' mean late arrival with an edge of at most 0.15 ns, also behind a clock delay
# buffer beside it, since the grade's bank 0 gates found no feed within 0.13 ns of the mean.
# A choice that spreads the core's clock pins more is not taken, since a long feed from a tap
# slows the tap's whole tree. Builder cells that are left driving nothing are removed.
set register_arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM)} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}


set core_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *] -filter "name == clk0"]
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *lclkp* $master] && $master ne $::env(SRAM)} { lappend core_pins $pin }
}
proc clock_spread {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [list [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
proc core_spread {} { clock_spread $::core_pins }

# The steps that balance a buffer, rather than a core gate, judge it by the spread and mean of
# its own clock's registers. Judged against the core, link branches were moved towards the core
# mean, 0.7 ns after their own, and the link skew grew to 0.54 ns.
set link_pins {}
foreach pin [all_registers -clock clk_link -rise_clock clk_link -edge_triggered -clock_pins] {
    if {![string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend link_pins $pin }
}
set clock_of_pin [dict create]
foreach pin $core_pins { dict set clock_of_pin [get_full_name $pin] clk_core }
foreach pin $link_pins { dict set clock_of_pin [get_full_name $pin] clk_link }
set clock_pin_lists [dict create clk_core $core_pins clk_link $link_pins]
proc clock_of {pin} {
    set name [get_full_name $pin]
    return [expr {[dict exists $::clock_of_pin $name] ? [dict get $::clock_of_pin $name] : ""}]
}
proc own_spread {clock} { clock_spread [dict get $::clock_pin_lists $clock] }
set sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
dict for {name location} $sram_gates {
    set gate [$block findInst $name]
    $gate setLocation {*}$location
    set clock_input [$gate findITerm CLK]
    set built_feed [$clock_input getNet]
    set feeds [list $built_feed]
    set net $built_feed
    set inverted 0
    while 1 {
        set driver [clock_driver $net]
        if {$driver eq "" || [string match clock_* [$driver getName]]} break
        if {[string match *inv* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[input_of $driver] getNet]
        if {!$inverted} { lappend feeds $net }
    }

    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] -filter "name == clk0"]
    # A clock delay buffer beside the gate, on the gate's own feed, is one more choice.
    lassign $location gate_x gate_y
    set delay_net [odb::dbNet_create $block "${name}_delayed"]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] "${name}_delay"]
    $delay setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $delay setPlacementStatus PLACED
    [output_of $delay] connect $delay_net
    set delay_cell [get_cells [string map {\\ {} [ \\[ ] \\]} "${name}_delay"]]
    set best ""
    foreach feed $feeds {
        foreach delay_master [concat none $delay_cells] {
            [input_of $delay] disconnect
            $clock_input disconnect
            if {$delay_master eq "none"} {
                $clock_input connect $feed
            } else {
                [input_of $delay] connect $feed
                $clock_input connect $delay_net
                replace_cell $delay_cell $delay_master
            }
            estimate_parasitics -placement
            foreach size $sizes {
                replace_cell $cell $size
                if {[get_property $pin slew_max] > 0.15} continue
                set error [expr {abs([get_property $pin arrival_max_rise] - $register_mean)}]
                lassign [core_spread] skew
                if {$best eq "" || $skew < $best_skew - 0.002 || ($skew < $best_skew + 0.002 && $error < $best_error)} {
                    set best $size
                    set best_feed $feed
                    set best_delay $delay_master
                    set best_skew $skew
                    set best_error $error
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock_tree: no gate size gives [get_full_name $pin] an edge of 0.15 ns"
    }
    [input_of $delay] disconnect
    $clock_input disconnect
    if {$best_delay eq "none"} {
        $clock_input connect $best_feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    } else {
        [input_of $delay] connect $best_feed
        $clock_input connect $delay_net
        replace_cell $delay_cell $best_delay
    }
    replace_cell $cell $best

    set net $built_feed
    while {$net ne $best_feed && [llength [$net getITerms]] == 1} {
        set driver [clock_driver $net]
        set next [[input_of $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
    estimate_parasitics -placement
    puts [format "SRAM clock %s: %s on %s%s, %+.3f ns from the register mean of %.3f ns, edge %.3f ns" [get_full_name $pin] \
        $best [$best_feed getName] [expr {$best_delay eq "none" ? "" : " behind $best_delay"}] [expr {[get_property $pin arrival_max_rise] - $register_mean}] $register_mean \
        [get_property $pin slew_max]]
}

# CHAINED BUFFERS
# The builder hangs some of its buffers on a leaf net, or behind a leaf buffer that only passes
# the edge on once an SRAM gate has left its net. Such a branch misses the balance of the rest.
# On the integrated base three registers came 0.11 ns after all others and both bank 2 SRAM
# clocks 0.14 ns after the mean. Every such buffer whose clock pins stray more than half the
# builder's skew bound from its clock's mean is tried in each size on each net of its own polarity
# back to its tap, and the registers of a leaf are also tried on its feeding net. The choice
# with the least skew of that clock is kept, the branch's own distance from the mean deciding within
# 2 ps, as long as no clock pin edge of the branch or its feeding net exceeds 0.15 ns, or the
# built branch's own edge, to within 1 ps, where that is slower. A fixed 0.15 ns once barred
# every size of a buf_2 above a leaf edge of 0.186 ns and left 24 registers 0.2 ns late.
proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}
proc register_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || [regexp {lclkp|__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} continue
        lappend pins [get_pins [string map {\\ {} [ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    return $pins
}

set chained {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set feed [[input_of $inst] getNet]
    set driver [clock_driver $feed]
    if {[llength [register_pins [$feed getITerms]]] || ($driver ne "" && [string match clkbuf_leaf_* [$driver getName]])} {
        lappend chained [$inst getName]
    }
}

set least_stray 0.075
set buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach name $chained {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set buffer_input [input_of $inst]
    set built_feed [$buffer_input getNet]
    set out [[output_of $inst] getNet]
    set sinks [lmap iterm [$out getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set pins [clock_pins_below $out]
    if {![llength $pins]} continue
    set clock [clock_of [lindex $pins 0]]
    if {$clock eq ""} continue
    lassign [own_spread $clock] skew_before mean
    set stray [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
    if {$stray <= $least_stray} continue

    set cell [get_cells $name]
    set master [[$inst getMaster] getName]
    set sizes [list $master]
    if {![string match *inv* $master]} { set sizes [lsort -unique [concat $master $buffer_sizes]] }
    set feeds [list $built_feed]
    set net $built_feed
    set inverted 0
    while 1 {
        set driver [clock_driver $net]
        if {$driver eq "" || [string match clock_* [$driver getName]]} break
        if {[string match *inv* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[input_of $driver] getNet]
        if {!$inverted} { lappend feeds $net }
    }
    set choices [list [list feed $built_feed $master]]
    foreach feed $feeds {
        foreach size $sizes {
            if {$feed ne $built_feed || $size ne $master} { lappend choices [list feed $feed $size] }
        }
    }
    set feed_driver [clock_driver $built_feed]
    if {[string match clkbuf_* [$feed_driver getName]] && ![string match *inv* $master]
            && [llength [register_pins $sinks]] == [llength $sinks]} {
        set feed_cell [get_cells [$feed_driver getName]]
        set feed_master [[$feed_driver getMaster] getName]
        foreach size [lsort -unique [concat $feed_master $buffer_sizes]] {
            lappend choices [list join $built_feed $size]
        }
    }

    set best ""
    foreach choice $choices {
        lassign $choice kind feed size
        $buffer_input disconnect
        if {$kind eq "join"} {
            move_sinks $sinks $feed
            replace_cell $feed_cell $size
        } else {
            $buffer_input connect $feed
            replace_cell $cell $size
        }
        estimate_parasitics -placement
        lassign [own_spread $clock] skew
        set edge_pins [concat $pins [register_pins [$feed getITerms]]]
        set slew [tcl::mathfunc::max {*}[lmap pin $edge_pins { get_property $pin slew_max }]]
        set error [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
        if {$kind eq "join"} {
            move_sinks $sinks $out
            replace_cell $feed_cell $feed_master
        } else {
            replace_cell $cell $master
        }
        if {$best eq ""} { set edge_limit [expr {max(0.15, $slew + 0.001)}] }
        if {$slew > $edge_limit && $best ne ""} continue
        if {$best eq "" || $skew < $best_skew - 0.002 || ($skew < $best_skew + 0.002 && $error < $best_error)} {
            set best $choice
            set best_skew $skew
            set best_error $error
        }
    }
    lassign $best kind feed size
    $buffer_input disconnect
    if {$kind eq "join"} {
        move_sinks $sinks $feed
        replace_cell $feed_cell $size
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    } else {
        $buffer_input connect $feed
        replace_cell $cell $size
    }
    set net $built_feed
    while {$net ne $feed && [llength [$net getITerms]] == 1} {
        set driver [clock_driver $net]
        set next [[input_of $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
    estimate_parasitics -placement
    puts [format "CLOCK chained buffer %s, %d clock pins %.3f ns from the mean: %s %s as %s, %s skew %.3f to %.3f ns" $name \
        [llength $pins] $stray [expr {$kind eq "join" ? "joined to" : "fed from"}] [$feed getName] $size $clock $skew_before \
        [lindex [own_spread $clock] 0]]
}

# CORE CLOCK GATES
# The builder sizes each core clock gate by its load, and the earliest and latest registers
# then sit behind gates: on the grade's first tree a 0.5 ns gate led the latest branch, 0.34 ns
# of skew in all. Each core gate whose registers stray more than the bound above from the core
# mean is tried in each size, in order of stray, under the same rule as a chained buffer.
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set core_pin_names [dict create]
foreach pin $core_pins { dict set core_pin_names [get_full_name $pin] 1 }
set gate_trials {}
lassign [core_spread] skew_before mean
foreach inst [$block getInsts] {
    if {![string match *lclkp* [[$inst getMaster] getName]]} continue
    if {[dict exists $sram_gates [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set pins [clock_pins_below $gated]
    if {![llength $pins] || ![dict exists $core_pin_names [get_full_name [lindex $pins 0]]]} continue
    set stray [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
    if {$stray > $least_stray} { lappend gate_trials [list [$inst getName] $stray] }
}
foreach trial [lsort -real -decreasing -index 1 $gate_trials] {
    lassign $trial name stray
    set inst [$block findInst $name]
    set cell [get_cells [string map {\\ {} [ \\[ ] \\]} $name]]
    set master [[$inst getMaster] getName]
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    lassign [core_spread] skew_before mean
    set results {}
    foreach size $gate_sizes {
        replace_cell $cell $size
        estimate_parasitics -placement
        lassign [core_spread] skew
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        set error [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
        if {$size eq $master} { set edge_limit [expr {max(0.15, $slew + 0.001)}] }
        lappend results [list $size $skew $slew $error]
    }
    set best ""
    foreach result $results {
        lassign $result size skew slew error
        if {$slew > $edge_limit && $size ne $master} continue
        if {$best eq "" || $skew < $best_skew - 0.002 || ($skew < $best_skew + 0.002 && $error < $best_error)} {
            set best $size
            set best_skew $skew
            set best_error $error
        }
    }
    replace_cell $cell $best
    estimate_parasitics -placement
    puts [format "CLOCK gate %s, %d clock pins %.3f ns from the mean: %s, core skew %.3f to %.3f ns" $name \
        [llength $pins] $stray $best $skew_before [lindex [core_spread] 0]]
}

# EARLY LEAVES
# A leaf, or an SRAM gate, whose clock pins all come more than the bound above before the core
# mean gets a buffer in front of it, in the size that brings the core skew lowest, its own
# distance from the mean deciding within 2 ps, or none if no size helps. On the grade's first
# tree the pixel input registers under the west tap came 0.15 ns before the mean.
set delay_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
lassign [core_spread] skew_before mean
set early {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] && ![dict exists $sram_gates [$inst getName]]} continue
    set pins [clock_pins_below [[output_of $inst] getNet]]
    if {![llength $pins] || ![dict exists $core_pin_names [get_full_name [lindex $pins 0]]]} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    if {$latest < $mean - $least_stray} { lappend early [list [$inst getName] [expr {$mean - $latest}]] }
}
foreach leaf [lsort -real -decreasing -index 1 $early] {
    lassign $leaf name lead
    set inst [$block findInst $name]
    set leaf_input [expr {[dict exists $sram_gates $name] ? [$inst findITerm CLK] : [input_of $inst]}]
    set feed [$leaf_input getNet]
    set pins [clock_pins_below [[output_of $inst] getNet]]
    lassign [core_spread] best_skew mean
    set best_error [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
    set skew_before $best_skew
    set best ""
    lassign [$inst getLocation] x y
    set delay_net [odb::dbNet_create $block "${name}_held_net"]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_sizes 0]] "${name}_held"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [input_of $delay] connect $feed
    [output_of $delay] connect $delay_net
    $leaf_input disconnect
    $leaf_input connect $delay_net
    set delay_cell [get_cells [string map {\\ {} [ \\[ ] \\]} "${name}_held"]]
    foreach size $delay_sizes {
        replace_cell $delay_cell $size
        estimate_parasitics -placement
        lassign [core_spread] skew
        set error [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
        if {$skew < $best_skew - 0.002 || ($skew < $best_skew + 0.002 && $error < $best_error)} {
            set best $size
            set best_skew $skew
            set best_error $error
        }
    }
    if {$best eq ""} {
        $leaf_input disconnect
        $leaf_input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    } else {
        replace_cell $delay_cell $best
    }
    estimate_parasitics -placement
    puts [format "CLOCK early leaf %s, %d clock pins %.3f ns before the mean: %s, core skew %.3f to %.3f ns" $name \
        [llength $pins] $lead [expr {$best eq "" ? "no buffer" : "behind $best"}] $skew_before [lindex [core_spread] 0]]
}

# LEAF EDGES
# Sign-off holds register clock pins to a 150 ps edge at the typical corner, about 0.23 ns at
# the slow one, and the builder's 0.22 ns aim let a few leaves reach 0.238 ns once routed,
# where this estimate read at most 0.21 ns. Each builder buffer whose registers see an
# estimated edge above 0.19 ns at the slow corner takes the smallest larger size that brings
# them below it, or the one that comes nearest, as long as the skew of its clock does not grow.
set edge_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set edge_limit_ns 0.19
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match *inv* [[$inst getMaster] getName]]} continue
    set pins [register_pins [[[output_of $inst] getNet] getITerms]]
    if {![llength $pins]} continue
    set edge [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    if {$edge <= $edge_limit_ns} continue
    set name [$inst getName]
    set cell [get_cells [string map {\\ {} [ \\[ ] \\]} $name]]
    set before [[$inst getMaster] getName]
    set built_width [[$inst getMaster] getWidth]
    set built_edge $edge
    set clock [clock_of [lindex $pins 0]]
    if {$clock eq ""} continue
    lassign [own_spread $clock] skew_before
    set best $before
    set best_edge $edge
    foreach size $edge_sizes {
        if {[[[ord::get_db] findMaster $size] getWidth] <= $built_width} continue
        replace_cell $cell $size
        estimate_parasitics -placement
        set edge [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        lassign [own_spread $clock] skew
        if {$skew <= $skew_before + 0.002 && $edge < $best_edge} {
            set best $size
            set best_edge $edge
        }
        if {$best_edge <= $edge_limit_ns} break
    }
    replace_cell $cell $best
    estimate_parasitics -placement
    puts [format "CLOCK leaf edge %s, %d clock pins: %.3f ns as %s, %.3f ns as %s, %s skew %.3f to %.3f ns" $name \
        [llength $pins] $built_edge $before $best_edge $best $clock $skew_before [lindex [own_spread $clock] 0]]
}

# The spare flops are kept from repair again.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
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

source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# AIMS
# The plan holds the core and link trees to 3.0 ns of insertion and 0.25 ns of skew at the slow
# corner on the extracted layout, while the tree step judges its choices on placement estimates.
# This stage extracts the routed block, resizes clock cells or adds and removes delay cells where
# either figure is missed, and routes their nets again. It aims 30 ps inside each limit, because
# a rerouted net moves its arrivals by a few picoseconds.
set aim_insertion 2.97
set aim_skew      0.22
set slew_limit    0.20
set rounds        4
set connection_limit 24

# CLOCK CELLS
proc pin_of {iterm} {
    get_pins [string map {\\ {} [ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc passes_clock {master} {
    regexp {lclkp|__(clk)?(buf|inv|dlygate|clkdlybuf)} $master
}

# SINKS
# Register clock pins behind each clock, and the SRAM clock pins for the core, as the clock
# report counts them.
set sinks [dict create]
foreach clock {clk_core clk_link} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {![string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    if {$clock eq "clk_core"} {
        lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *] -filter "name == clk0"]
    }
    dict set sinks $clock [lsort -unique $pins]
}
set clock_of_sink [dict create]
dict for {clock pins} $sinks {
    foreach pin $pins { dict set clock_of_sink [get_full_name $pin] $clock }
}

proc spread {clock} {
    set arrivals [lmap pin [dict get $::sinks $clock] { get_property $pin arrival_max_rise }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    return [list $earliest $latest [expr {$latest - $earliest}]]
}

# Each round sets a window for every clock outside its aims: it ends at the aimed insertion, or
# at the latest sink if that comes sooner, and is as wide as the aimed skew. A choice may make no
# sink of the clock later than the latest, nor earlier than the earliest or the aimed skew before
# the new latest, whichever is earlier. It must then bring the clock's farthest sink nearer the
# window, or the tried branch's own farthest sink at least 5 ps nearer. Letting early sinks fall
# further widens the tree, since each choice is judged alone.
proc distance {pins low high} {
    set farthest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set farthest [expr {max($farthest, $arrival - $high, $low - $arrival)}]
    }
    return $farthest
}
proc excess {clock {pins {}}} {
    lassign [dict get $::window $clock] low high
    lassign [spread $clock] earliest latest
    return [list [distance [dict get $::sinks $clock] $low $high] [distance $pins $low $high] $earliest $latest]
}
proc better {value best} {
    lassign $value farthest own earliest latest
    lassign $best best_farthest best_own best_earliest best_latest
    if {$latest > $best_latest + 1e-6 || $earliest < min($best_earliest, $latest - $::aim_skew) - 1e-6} { return 0 }
    expr {$farthest < $best_farthest - 0.001 || $farthest <= $best_farthest + 1e-6 && $own < $best_own - 0.005}
}

# BRANCHES
# Every clock cell of the builder, the clock gates and the SRAM gates, with the sinks below it.
# Trunk, tap and spare cells are never changed.
proc sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
            set out [output_of $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} { lappend pins {*}[sinks_below [$out getNet]] }
        } else {
            set pin [pin_of $iterm]
            if {[dict exists $::clock_of_sink [get_full_name $pin]]} { lappend pins $pin }
        }
    }
    return $pins
}
proc register_pins_on {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [pin_of $iterm]
        if {[dict exists $::clock_of_sink [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}
proc branches {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![passes_clock $master]} continue
        set name [$inst getName]
        if {[string match clock_trunk_* $name] || [string match clock_tap_* $name] || [string match spare_* $name]} continue
        set out [output_of $inst]
        if {$out eq "" || [$out getNet] eq "NULL"} continue
        set pins [sinks_below [$out getNet]]
        if {[llength $pins]} { dict set found $name $pins }
    }
    return $found
}

proc edge_of {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

# PARASITICS
proc extract {round} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(STAGE_DIR)/balance_$round.$corner.spef
    }
    read_parasitics $round
}
proc read_parasitics {round} {
    read_spef -corner slow $::env(STAGE_DIR)/balance_$round.slow.spef
    read_spef -corner fast $::env(STAGE_DIR)/balance_$round.fast.spef
}

# ROOM
# A resized or added cell is put where it fits beside its neighbours, one site clear on each
# side, so that the legalizer moves no other cell and the wires of the trials stay those of the
# routed block. Regions and hard blockages count as occupied.
set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
set core_y      [[$block getCoreArea] yMin]
set row_spans   [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc occupy {box name} {
    set first [expr {([$box yMin] - $::core_y) / $::row_height}]
    set last  [expr {([$box yMax] - $::core_y + $::row_height - 1) / $::row_height}]
    for {set row $first} {$row < $last} {incr row} {
        dict lappend ::occupied $row [list [$box xMin] [$box xMax] $name]
    }
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} { occupy [$inst getBBox] [$inst getName] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { occupy [$blockage getBBox] blockage }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { occupy $box region }
}

# The free stretch of a row around x, between the neighbours other than the named cell.
proc free_span {row x name} {
    set left ""
    set right ""
    foreach span [expr {[dict exists $::row_spans $row] ? [dict get $::row_spans $row] : {}}] {
        lassign $span from to
        if {$x >= $from && $x < $to} { set left $from; set right $to }
    }
    if {$left eq ""} { return "" }
    foreach item [expr {[dict exists $::occupied $row] ? [dict get $::occupied $row] : {}}] {
        lassign $item from to owner
        if {$owner eq $name} continue
        if {$to <= $x && $to > $left} { set left $to }
        if {$from > $x && $from < $right} { set right $from }
        if {$from <= $x && $to > $x} { return "" }
    }
    return [list $left $right]
}

# Where a cell of this width can stand in its own row, near x, or "" if nowhere.
proc spot_in_row {row x width name} {
    set span [free_span $row $x $name]
    if {$span eq ""} { return "" }
    lassign $span left right
    set low  [expr {$left + $::site_width}]
    set high [expr {$right - $::site_width - $width}]
    if {$high < $low} { return "" }
    set origin [lindex [dict get $::row_spans $row] 0 0]
    set spot [expr {min(max($x, $low), $high)}]
    set spot [expr {$origin + (($spot - $origin) / $::site_width) * $::site_width}]
    if {$spot < $low} { incr spot $::site_width }
    if {$spot > $high} { return "" }
    return $spot
}

proc row_of {inst} { expr {([lindex [$inst getLocation] 1] - $::core_y) / $::row_height} }
proc row_y {row} { expr {$::core_y + $row * $::row_height} }
proc row_orient {row} { lindex [dict get $::row_spans $row] 0 2 }

# A resized cell keeps its row, and moves within its own free stretch if it has to.
proc resize_spot {inst master} {
    lassign [$inst getLocation] x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    return [spot_in_row [row_of $inst] $x $width [$inst getName]]
}

# A delay cell stands within 20 um of the cell that it feeds, in its row or the two on each side.
proc delay_spot {inst master} {
    lassign [$inst getLocation] x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    set row [row_of $inst]
    set best ""
    foreach offset {0 -1 1 -2 2} {
        foreach probe [list $x [expr {$x - 10000}] [expr {$x + 10000}]] {
            set spot [spot_in_row [expr {$row + $offset}] $probe $width ""]
            if {$spot eq ""} continue
            set distance [expr {abs($spot - $x) + abs($offset) * $::row_height}]
            if {$distance <= 20000 && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $spot [expr {$row + $offset}]]
            }
        }
    }
    return [lrange $best 1 2]
}

proc vacate {inst} {
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $::core_y) / $::row_height}]
    set last  [expr {([$box yMax] - $::core_y + $::row_height - 1) / $::row_height}]
    set name  [$inst getName]
    for {set row $first} {$row < $last} {incr row} {
        if {![dict exists $::occupied $row]} continue
        dict set ::occupied $row [lmap item [dict get $::occupied $row] { expr {[lindex $item 2] eq $name ? [continue] : $item} }]
    }
}
proc place_at {inst x row} {
    vacate $inst
    $inst setOrient [row_orient $row]
    $inst setLocation $x [row_y $row]
    $inst setPlacementStatus PLACED
    occupy [$inst getBBox] [$inst getName]
}

# A resized cell that has to move is booked during the round and moved at its end, so that every
# trial of the round is timed on the extracted wires as they stand.
proc book {inst x row} {
    vacate $inst
    set width [[$inst getMaster] getWidth]
    dict lappend ::occupied $row [list $x [expr {$x + $width}] [$inst getName]]
    dict set ::booked [$inst getName] [list $x $row]
}
set booked [dict create]

# TRIALS
# Each choice is timed on the extracted wires of the round. A resized cell keeps its wires, and
# a delay cell stands beside the cell that it feeds, so its new net is a few microns long.
set gate_sizes   {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set buffer_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set inverter_sizes {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
                    sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16}
set delay_cells  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
                  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

proc sizes_of {master} {
    if {[string match *lclkp* $master]} { return $::gate_sizes }
    if {[string match *bufinv* $master]} { return [list $master] }
    if {[string match *inv* $master]} { return [lsort -unique [concat $master $::inverter_sizes]] }
    return [lsort -unique [concat $master $::buffer_sizes]]
}

# A delay cell that an earlier round or the tree step put in front of a leaf.
proc delay_in_front {inst} {
    set driver [clock_driver [[input_of $inst] getNet]]
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[string match *_balance $name] || [string match *_held $name] || [string match *_delay $name]} {
        if {[llength [[[output_of $driver] getNet] getITerms]] == 2} { return $driver }
    }
    return ""
}

proc try_branch {name pins clock pass} {
    set inst [$::block findInst $name]
    set cell [get_cells [string map {\\ {} [ \\[ ] \\]} $name]]
    set master [[$inst getMaster] getName]
    set built_edge [edge_of $pins]
    set edge_limit [expr {max($::slew_limit, $built_edge + 0.001)}]
    set best_excess [excess $clock $pins]
    set best [list keep $master $best_excess ""]

    if {$pass eq "sizes"} {
        foreach size [sizes_of $master] {
            if {$size eq $master} continue
            set spot [resize_spot $inst $size]
            if {$spot eq ""} continue
            replace_cell $cell $size
            set value [excess $clock $pins]
            if {[edge_of $pins] <= $edge_limit && [better $value $best_excess]} {
                set best [list size $size $value $spot]
                set best_excess $value
            }
            replace_cell $cell $master
        }
    }

    set delay [delay_in_front $inst]
    set leaf_input [input_of $inst]
    if {$delay ne ""} {
        set delay_cell [get_cells [string map {\\ {} [ \\[ ] \\]} [$delay getName]]]
        set delay_master [[$delay getMaster] getName]
        set feed [[input_of $delay] getNet]
        set delayed [$leaf_input getNet]
        if {$pass eq "sizes"} {
            foreach size $::delay_cells {
                if {$size eq $delay_master} continue
                set spot [resize_spot $delay $size]
                if {$spot eq ""} continue
                replace_cell $delay_cell $size
                set value [excess $clock $pins]
                if {[edge_of $pins] <= $edge_limit && [better $value $best_excess]} {
                    set best [list delay_size $size $value $spot]
                    set best_excess $value
                }
                replace_cell $delay_cell $delay_master
            }
        } else {
            $leaf_input disconnect
            $leaf_input connect $feed
            set value [excess $clock $pins]
            if {[edge_of $pins] <= $edge_limit && [better $value $best_excess]} {
                set best [list unbuffer $feed $value ""]
                set best_excess $value
            }
            $leaf_input disconnect
            $leaf_input connect $delayed
        }
    } elseif {$pass eq "connections"} {
        set feed [$leaf_input getNet]
        set delay_net [odb::dbNet_create $::block "${name}_balance_net"]
        set delay [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $::delay_cells 0]] "${name}_balance"]
        [input_of $delay] connect $feed
        [output_of $delay] connect $delay_net
        $leaf_input disconnect
        $leaf_input connect $delay_net
        set delay_cell [get_cells [string map {\\ {} [ \\[ ] \\]} "${name}_balance"]]
        foreach size $::delay_cells {
            set spot [delay_spot $inst $size]
            if {$spot eq ""} continue
            replace_cell $delay_cell $size
            lassign $spot x row
            $delay setLocation $x [row_y $row]
            $delay setPlacementStatus PLACED
            set value [excess $clock $pins]
            if {[edge_of $pins] <= $edge_limit && [better $value $best_excess]} {
                set best [list buffer $size $value $spot]
                set best_excess $value
            }
        }
        $leaf_input disconnect
        $leaf_input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    }

    lassign $best kind choice value spot
    switch $kind {
        size {
            replace_cell $cell $choice
            book $inst $spot [row_of $inst]
        }
        delay_size {
            replace_cell $delay_cell $choice
            book $delay $spot [row_of $delay]
        }
        unbuffer {
            $leaf_input disconnect
            $leaf_input connect $choice
            vacate $delay
            dict unset ::booked [$delay getName]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
        }
        buffer {
            set delay_net [odb::dbNet_create $::block "${name}_balance_net"]
            set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $choice] "${name}_balance"]
            lassign $spot x row
            place_at $delay $x $row
            [input_of $delay] connect $feed
            [output_of $delay] connect $delay_net
            $leaf_input disconnect
            $leaf_input connect $delay_net
        }
    }
    return [list $kind $choice $value]
}

# CHANGES
# The cells added or resized since the snapshot are legalized with every other cell held, and
# every net that a changed or moved cell touches is routed again. Returns the changed count.
proc route_changes {before label} {
    set block $::block
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend moving $name
        }
    }
    if {![llength $moving]} {
        global_route -end_incremental
        return 0
    }
    set_placement_padding -instances [get_cells [lmap name $moving { string map {\\ {} [ \\[ ] \\]} $name }]] -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "BALANCE $label: [llength $moving] cells changed, [dict size $rerouted] nets routed again"
    set tag [string map {{ } _} $label]
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $::env(STAGE_DIR)/route_drc_$tag.rpt -verbose 1
    set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_$tag.rpt]
    puts "BALANCE $label: $violations antenna violations"
    if {$violations} {
        set placed [lmap inst [$block getInsts] { $inst getName }]
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed [$inst getName]] >= 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        global_connect
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
            -output_drc $::env(STAGE_DIR)/route_drc_$tag.rpt -verbose 1
    }
    return [llength $moving]
}

# ROUNDS
# Each round tries every branch that holds a sink outside its clock's window, the farthest first,
# and keeps for each the choice that brings the clock nearest its window. Sizes are tried first
# on every branch. A delay cell is added or removed only in front of a clock gate or of a leaf
# that drives sinks alone, at most 24 a round, and the round's parasitics are read again after
# each such trial,
# since a changed connection leaves its nets to the placement estimate. The changed cells are
# then checked by the legalizer with every other cell held, and their nets are routed again.
set window [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    extract $round
    set outside {}
    foreach clock {clk_core clk_link} {
        lassign [spread $clock] earliest latest skew
        set high [expr {min($aim_insertion, $latest)}]
        dict set window $clock [list [expr {$high - $aim_skew}] $high]
        lassign [excess $clock] worst total
        puts [format "BALANCE round %d %s: %.3f to %.3f ns, skew %.3f ns, %.3f ns outside its aims" $round $clock \
            $earliest $latest $skew $worst]
        if {$worst > 0} { lappend outside $clock }
    }
    if {![llength $outside] || $round == $rounds} break

    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set branch_pins [branches]
    foreach clock $outside {
        set balancing $clock
        lassign [dict get $window $clock] low high
        set candidates {}
        dict for {name pins} $branch_pins {
            if {[dict get $clock_of_sink [get_full_name [lindex $pins 0]]] ne $clock} continue
            set farthest 0.0
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                set farthest [expr {max($farthest, $arrival - $high, $low - $arrival)}]
            }
            if {$farthest > 0} { lappend candidates [list $name $farthest] }
        }
        foreach pass {sizes connections} {
            set connection_trials 0
            foreach candidate [lsort -real -decreasing -index 1 $candidates] {
                lassign $candidate name
                if {[lindex [excess $clock] 0] <= 0} break
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set pins [dict get $branch_pins $name]
                if {$pass eq "connections"} {
                    set leaf [expr {[llength $pins] == [llength [register_pins_on [[output_of $inst] getNet]]]}]
                    set gate [string match *lclkp* [[$inst getMaster] getName]]
                    if {!$leaf && !$gate} continue
                    if {[incr connection_trials] > $connection_limit} break
                }
                set result [try_branch $name $pins $clock $pass]
                if {$pass eq "connections"} { read_parasitics $round }
                if {[lindex $result 0] ne "keep"} {
                    puts [format "BALANCE %s %s: %s %s, farthest sink %.3f ns outside" $clock $name {*}[lrange $result 0 1] \
                        [lindex $result 2 0]]
                }
            }
        }
    }

    # Move the booked cells, then legalize and route the changes.
    dict for {name spot} $booked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setLocation [lindex $spot 0] [row_y [lindex $spot 1]]
    }
    set booked [dict create]
    if {![route_changes $before "round $round"]} break
}

# LONG WIRES
# Sign-off's extraction reads a long data wire's edge up to about 6% slower than this stage's,
# against a limit of 1.0 ns. Where a pin's edge is above 0.9 ns on the extracted wires,
# repair_design buffers its net, with that limit set in this session alone, and the new cells
# and their nets are placed and routed as a round's are.
set_max_transition 0.9 [current_design]
set long_wires [sta::max_slew_violation_count]
puts "BALANCE long wires: $long_wires pins above 0.9 ns"
if {$long_wires} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    repair_design
    route_changes $before "long wires"
    extract long_wires
    puts "BALANCE long wires: [sta::max_slew_violation_count] pins above 0.9 ns once routed"
}
check_wiring

report_clock_slacks
report_check_types -max_slew -max_capacitance -violators -digits 3
save_stage

set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TRIAL_LEF)
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster usb3_video]

# TOP NETLIST
# One instance of the block, with every signal pin on a top port of the same name.
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> port bit]} { set port $name; set bit -1 }
    dict lappend buses $port $bit
    dict set directions $port [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {port bits} $buses {
    set width [expr {[lindex [lsort -integer $bits] end] >= 0 ? "\[[lindex [lsort -integer $bits] end]:0\] " : ""}]
    lappend declarations "  [dict get $directions $port] $width$port;"
    lappend connections "    .$port\($port\)"
}
set netlist $stage_dir/usb3_video_top.v
set channel [open $netlist w]
puts $channel "module usb3_video_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  usb3_video u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design usb3_video_top
set block [ord::get_db_block]

# FLOORPLAN
# The block sits 78.2 um in from every die edge. That is the least common multiple of the
# track pitches of li1 to met5, so the block's pins stay on the top's tracks. TRIAL_MARGIN
# may set a whole multiple of it, which lengthens every signal route by the same amount.
set margin [expr {[info exists ::env(TRIAL_MARGIN)] ? $::env(TRIAL_MARGIN) : 78.2}]
if {abs($margin / 78.2 - round($margin / 78.2)) > 1e-6 || $margin < 78.2} {
    error "TRIAL: a margin of $margin um is no whole multiple of 78.2 um"
}
set block_width [$block dbuToMicrons [$master getWidth]]
set block_height [$block dbuToMicrons [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
# The top has no standard cells, so it gets a die and tracks but no rows.
$block setDieArea [odb::new_Rect 0 0 [$block micronsToDbu $die_width] [$block micronsToDbu $die_height]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIXED
set instance [$block findInst u_block]
set outline [$instance getBBox]
puts [format "TRIAL die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $margin $margin]

# SUPPLY NETS
foreach {net_name use} {VPWR POWER VGND GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $use
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType $use
}
add_global_connection -net VPWR -inst_pattern u_block -pin_pattern VPWR -power
add_global_connection -net VGND -inst_pattern u_block -pin_pattern VGND -ground
global_connect

# SUPPLY WIRING
# A met4 trunk a net on each side of the block, from the south to the north die edge, and a
# met5 stub on each strap from its trunk to a square on the strap's end. Two nets cannot cross
# on met5, so the trunks are on met4, VPWR outside and VGND inside. A trunk is 20 um wide:
# half the block's current per side (26.5 mA) needs 3.9 um of met4, and 20 um keeps the drop
# along the trunk to about 0.6% with the trunk fed at both ends.
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via45 [$tech findVia M4M5_PR]
set trunk_width [$block micronsToDbu 20.0]
set trunk_space [$block micronsToDbu 5.0]
set edge_clearance [$block micronsToDbu 10.0]
set via_pitch [$block micronsToDbu 1.6]
set port_depth [$block micronsToDbu 2.0]
set die [$block getDieArea]

proc add_stub {swire layer via x_trunk x_end y_low y_high trunk_low trunk_high pitch} {
    odb::dbSBox_create $swire $layer [expr {min($x_trunk, $x_end)}] $y_low [expr {max($x_trunk, $x_end)}] $y_high STRIPE
    set y [expr {($y_low + $y_high) / 2}]
    for {set x [expr {$trunk_low + $pitch}]} {$x + $pitch <= $trunk_high} {incr x $pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
    }
}

set trunks [dict create]
foreach {net_name rank} {VPWR 0 VGND 1} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set term [$block findBTerm $net_name]
    set west_low [expr {[$die xMin] + $edge_clearance + $rank * ($trunk_width + $trunk_space)}]
    set east_high [expr {[$die xMax] - $edge_clearance - $rank * ($trunk_width + $trunk_space)}]
    foreach {low high} [list $west_low [expr {$west_low + $trunk_width}] [expr {$east_high - $trunk_width}] $east_high] {
        odb::dbSBox_create $swire $met4 $low [$die yMin] $high [$die yMax] STRIPE
        dict lappend trunks $net_name [list $low $high]
        foreach {y_low y_high} [list [$die yMin] [expr {[$die yMin] + $port_depth}] [expr {[$die yMax] - $port_depth}] [$die yMax]] {
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $met4 $low $y_low $high $y_high
            $pin setPlacementStatus FIRM
        }
    }

    # Landings
    # A square of the strap's width on each end, 1.8 um short of the cut-back obstruction.
    lassign [dict get $trunks $net_name] west east
    set landings 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $met5} continue
            set x_low [expr {[$box xMin] + [$outline xMin]}]
            set x_high [expr {[$box xMax] + [$outline xMin]}]
            set y_low [expr {[$box yMin] + [$outline yMin]}]
            set y_high [expr {[$box yMax] + [$outline yMin]}]
            set square [expr {$y_high - $y_low}]
            add_stub $swire $met5 $via45 [lindex $west 0] [expr {$x_low + $square}] $y_low $y_high {*}$west $via_pitch
            add_stub $swire $met5 $via45 [lindex $east 1] [expr {$x_high - $square}] $y_low $y_high {*}$east $via_pitch
            incr landings 2
        }
    }
    puts "TRIAL $net_name: 2 trunks, $landings strap ends landed"
}

# SIGNAL PORTS
# Each port sits on the die edge straight out from its block pin, on the pin's layer and of
# its size, so that every route crosses the margin on its own track.
set ports 0
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set width [$block dbuToMicrons [expr {[$box xMax] - [$box xMin]}]]
    set height [$block dbuToMicrons [expr {[$box yMax] - [$box yMin]}]]
    set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2 + [$outline xMin]}]]
    set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2 + [$outline yMin]}]]
    if {[$box xMin] == 0} {
        set x 0
    } elseif {[$box xMax] == [$master getWidth]} {
        set x $die_width
    } elseif {[$box yMin] == 0} {
        set y 0
    } else {
        set y $die_height
    }
    place_pin -pin_name [$mterm getName] -layer [[$box getTechLayer] getName] -location [list $x $y] \
        -pin_size [list $width $height] -force_to_die_boundary
    incr ports
}
puts "TRIAL $ports signal ports placed"

# ROUTING
# Signals on met1 to met4, as in the block. met5 is left to the supply.
set_routing_layers -signal met1-met4
set start [clock milliseconds]
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# No antenna repair. Every input pin has a diode inside the block, and the trial must show
# that the top's wires to them pass as routed. TRIAL_ROUTE_OPTIONS can turn off a router's
# own cure of antennas.
set route_options [expr {[info exists ::env(TRIAL_ROUTE_OPTIONS)] ? $::env(TRIAL_ROUTE_OPTIONS) : ""}]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $stage_dir/route_drc.rpt -verbose 1 {*}$route_options
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $stage_dir/usb3_video_top.def
write_db $stage_dir/usb3_video_top.odb

# CHECKS
set failures 0
proc verdict {passed name text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} { incr ::failures }
}

# Shapes as {layer x_low y_low x_high y_high}, a via as all of its boxes.
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $shapes
}

proc pin_shapes {iterm} {
    set origin [[$iterm getInst] getBBox]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$origin xMin]}] \
                [expr {[$box yMin] + [$origin yMin]}] [expr {[$box xMax] + [$origin xMin]}] [expr {[$box yMax] + [$origin yMin]}]]
        }
    }
    return $shapes
}

proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc box_shapes {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        return [via_shapes $via {*}[$box getViaXY]]
    }
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc find_root {parents_name index} {
    upvar $parents_name parent
    while {$parent($index) != $index} { set index $parent($index) }
    return $index
}

# Groups of pieces that touch on a layer, each piece a list of shapes: returns a group number
# a piece. Shapes are sorted into 50 um bins first, since a supply net has thousands of pieces.
proc connected_groups {pieces} {
    set bin_size 50000
    set count [llength $pieces]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    set index 0
    foreach piece $pieces {
        foreach shape $piece {
            lassign $shape layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
                for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                    lappend bins($layer,$bx,$by) [list $index $x0 $y0 $x1 $y1]
                }
            }
        }
        incr index
    }
    foreach key [array names bins] {
        set members $bins($key)
        set size [llength $members]
        for {set i 0} {$i < $size} {incr i} {
            lassign [lindex $members $i] a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                lassign [lindex $members $j] b bx0 by0 bx1 by1
                if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
                set root_a [find_root parent $a]
                set root_b [find_root parent $b]
                if {$root_a != $root_b} { set parent($root_b) $root_a }
            }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} { lappend groups [find_root parent $i] }
    return $groups
}

# Router violations
set drc_report $stage_dir/route_drc.rpt
if {![file exists $drc_report]} { error "TRIAL: the router wrote no $drc_report" }
set channel [open $drc_report r]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
verdict [expr {$violations == 0}] drc "$violations router violations after detailed routing"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
verdict [expr {$antennas == 0}] antennas "$antennas nets over the antenna ratio"

# Pin diodes
# Each input pin must carry a diffusion area that it reaches no higher than the lowest layer
# on which it reaches a gate, so that the diode is joined before any gate is.
set bare {}
set inputs 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    incr inputs
    set gate_level 99
    if {[$mterm hasDefaultAntennaModel]} {
        foreach area [[$mterm getDefaultAntennaModel] getGateArea] {
            set gate_level [expr {min($gate_level, [[lindex $area 1] getRoutingLevel])}]
        }
    }
    set protected 0
    foreach area [$mterm getDiffArea] {
        if {[lindex $area 0] > 0 && [[lindex $area 1] getRoutingLevel] <= $gate_level} { set protected 1 }
    }
    if {!$protected} { lappend bare [$mterm getName] }
}
verdict [expr {[llength $bare] == 0}] pin_diodes \
    "[expr {$inputs - [llength $bare]}] of $inputs input pins carry a diode joined no higher than their gates[expr {[llength $bare] ? ", not: [lrange $bare 0 9]" : ""}]"

# Signal nets
# A net is connected when its wiring and both of its terminals make one group of touching
# shapes. A block pin that no such group reaches is one that the top could not reach.
set shape [odb::new_dbShape]
set wire_shapes [odb::new_dbWireShapeItr]
set signal_nets 0
set unrouted {}
set open_nets {}
set unreached {}
set wire_length 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set wire_length [expr {$wire_length + [$wire getLength]}]
    set pieces {}
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend pieces [via_shapes $via {*}[$shape getViaXY]]
        } else {
            lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    set wiring [llength $pieces]
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend pieces [pin_shapes $iterm]
        lappend terminals "u_block/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pieces [port_shapes $bterm]
        lappend terminals [$bterm getName]
    }
    set groups [connected_groups $pieces]
    set wired_groups [lrange $groups 0 [expr {$wiring - 1}]]
    set terminal_groups [lrange $groups $wiring end]
    if {[llength $terminals] < 2 || [llength [lsort -unique $terminal_groups]] > 1} { lappend open_nets [$net getName] }
    foreach terminal $terminals group $terminal_groups {
        if {[string match u_block/* $terminal] && $group ni $wired_groups} { lappend unreached $terminal }
    }
}
foreach iterm [$instance getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend unreached "u_block/[[$iterm getMTerm] getName]"
    }
}
puts [format "TRIAL signal wiring %.0f um on %d nets" [$block dbuToMicrons $wire_length] $signal_nets]
verdict [expr {[llength $unrouted] == 0}] routed "[expr {$signal_nets - [llength $unrouted]}] of $signal_nets signal nets routed[expr {[llength $unrouted] ? ", unrouted: [lrange $unrouted 0 9]" : ""}]"
verdict [expr {[llength $open_nets] == 0}] opens "[llength $open_nets] signal nets open[expr {[llength $open_nets] ? ": [lrange $open_nets 0 9]" : ""}]"
verdict [expr {[llength $unreached] == 0}] signal_pins "[llength $unreached] block signal pins not reached[expr {[llength $unreached] ? ": [lrange $unreached 0 9]" : ""}]"

# Supplies
# Each supply must be one group from the top's ports through every strap of the block, with
# both ends of every strap joined by top met5 that keeps the layer's spacing to the block's
# obstructions. An end without such a landing is one that the top could not reach.
set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$outline xMin]}] \
        [expr {[$box yMin] + [$outline yMin]}] [expr {[$box xMax] + [$outline xMin]}] [expr {[$box yMax] + [$outline yMin]}]]
}

proc too_close {shape others spacing} {
    lassign $shape layer x0 y0 x1 y1
    foreach other $others {
        lassign $other other_layer ox0 oy0 ox1 oy1
        if {$other_layer ne $layer} continue
        set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
        set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} { return 1 }
    }
    return 0
}

set end_length [$met5 getPitch]
set supply_pieces [dict create]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] { lappend pieces [box_shapes $box] }
    }
    set top_count [llength $pieces]
    set straps {}
    foreach iterm [$net getITerms] {
        foreach shape [pin_shapes $iterm] {
            if {[lindex $shape 0] ne "met5"} continue
            lappend straps $shape
            lappend pieces [list $shape]
        }
    }
    set port_count 0
    foreach bterm [$net getBTerms] {
        foreach shape [port_shapes $bterm] {
            lappend pieces [list $shape]
            incr port_count
        }
    }
    dict set supply_pieces $net_name $pieces
    set groups [connected_groups $pieces]
    set separate [llength [lsort -unique $groups]]
    verdict [expr {$separate == 1}] supply_$net_name \
        "$separate connected group(s) of $top_count top shapes, [llength $straps] straps and $port_count port shapes"

    # Landings clear of the obstructions
    set landings {}
    set blocked 0
    foreach piece [lrange $pieces 0 [expr {$top_count - 1}]] {
        foreach shape $piece {
            set layer [[ord::get_db_tech] findLayer [lindex $shape 0]]
            if {[$layer getType] ne "ROUTING"} continue
            if {[too_close $shape $obstructions [$layer getSpacing]]} {
                incr blocked
            } elseif {[lindex $shape 0] eq "met5"} {
                lappend landings $shape
            }
        }
    }
    set reached 0
    set unreachable {}
    foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        foreach end [list [list met5 $x0 $y0 [expr {$x0 + $end_length}] $y1] [list met5 [expr {$x1 - $end_length}] $y0 $x1 $y1]] side {west east} {
            if {[too_close $end $landings 1]} {
                incr reached
            } else {
                set y_block [$block dbuToMicrons [expr {($y0 + $y1) / 2 - [$outline yMin]}]]
                lappend unreachable [format "%s %s end at block y %.2f" $net_name $side $y_block]
            }
        }
    }
    verdict [expr {$blocked == 0}] clearance_$net_name "$blocked top shapes closer to the block's obstructions than the layer's spacing"
    verdict [expr {[llength $unreachable] == 0}] strap_ends_$net_name \
        "$reached of [expr {2 * [llength $straps]}] strap ends reached[expr {[llength $unreachable] ? ", not: [lrange $unreachable 0 3]" : ""}]"

    # check_power_grid takes the abstract's strap pin as one piece, so it passes with a strap
    # that the top leaves unjoined at both ends. The group count above is the one that finds that.
    set grid_connected [check_power_grid -net $net_name -error_file $stage_dir/power_grid_$net_name.rpt]
    verdict [expr {$grid_connected == 1}] power_grid_$net_name "check_power_grid returned $grid_connected"
}

# Supply shorts
set power_pieces [llength [dict get $supply_pieces VPWR]]
set groups [connected_groups [concat [dict get $supply_pieces VPWR] [dict get $supply_pieces VGND]]]
set power_groups [lsort -unique [lrange $groups 0 [expr {$power_pieces - 1}]]]
set shorts 0
foreach group [lsort -unique [lrange $groups $power_pieces end]] {
    if {$group in $power_groups} { incr shorts }
}
verdict [expr {$shorts == 0}] supply_shorts "$shorts groups of shapes hold both VPWR and VGND"

puts [format "TRIAL routing %.2f s" $route_seconds]
if {$failures > 0} { error "TRIAL: $failures checks failed" }
puts "TRIAL all checks passed"

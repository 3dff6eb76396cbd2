set db [ord::get_db]

# TRUNK CELL AND SPACING
# A clkinv_16 every 670 um of met3 is the fastest repeated wire whose edge stays within 150 ps
# at the typical corner. A tap takes a clkinv_16 where the trunk is inverted at its place and a
# clkbuf_16 where it is not, so that every register sees the rising edge.
set trunk_spacing  670.0
set trunk_inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_buffer   [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc um {value} { return [expr {$value / double($::dbu)}] }

# CHANNEL AND TAPS
# Each half region has a tap, on the channel's centre line midway between the outermost clock
# pins that it drives: flops and clock gates, the SRAM macros' own gates among them. With one tap
# a region, a tap drove up to 0.24 pF of the builder's first cells and wire, its edge reached
# 0.38 ns, and trees of up to 2,500 pins came out at 3.0 to 3.1 ns of insertion on the base and
# the grade. Half regions brought the routed trees' latest arrivals 0.12 to 0.24 ns earlier on
# all three levels. A half region whose pins clock fewer than tap_least_registers registers has
# no tap of its own and hangs on the next one toward the root, which saves a trunk piece and the
# tap's early, lightly loaded tree.
set channel_bottom [um [lindex [lsort -integer [lmap box $macro_boxes {
    expr {[$box yMin] == [$core yMin] ? [$box yMax] : [$core yMin]} }]] end]]
set channel_top [um [lindex [lsort -integer [lmap box $macro_boxes {
    expr {[$box yMax] == [$core yMax] ? [$box yMin] : [$core yMax]} }]] 0]]
set channel_y [expr {($channel_bottom + $channel_top) / 2.0}]

set root_net [$block findNet clk_core]
set pin_box [[lindex [$root_net getBTerms] 0] getBBox]
set pin_x   [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set tap_names {}
foreach region $region_names { lappend tap_names ${region}_west ${region}_east }
proc region_x {name} {
    regexp {^(.*)_(west|east)$} $name -> region half
    set index [lsearch $::region_names $region]
    set start [lindex $::region_starts $index]
    set end [expr {$index + 1 < [llength $::region_starts] ? [lindex $::region_starts $index+1] : [$::core xMax]}]
    set middle [expr {($start + $end) / 2}]
    return [um [expr {$half eq "west" ? ($start + $middle) / 2 : ($middle + $end) / 2}]]
}
proc registers_behind {iterm} {
    set inst [$iterm getInst]
    if {![string match *lclkp* [[$inst getMaster] getName]]} { return 1 }
    return [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
}
foreach region $tap_names {
    dict set sinks $region {}
    dict set registers $region 0
}
foreach iterm [$root_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [half_region_of $x] $iterm
    dict incr registers [half_region_of $x] [registers_behind $iterm]
}

set tap_least_registers 200
set west_regions [lreverse [lmap region $tap_names { if {[region_x $region] < $pin_x} { set region } else continue }]]
set east_regions [lmap region $tap_names { if {[region_x $region] >= $pin_x} { set region } else continue }]
foreach side [list $west_regions $east_regions] {
    for {set index [expr {[llength $side] - 1}]} {$index > 0} {incr index -1} {
        set region [lindex $side $index]
        if {[dict get $registers $region] >= $tap_least_registers} continue
        set inner [lindex $side [expr {$index - 1}]]
        dict set sinks $inner [concat [dict get $sinks $inner] [dict get $sinks $region]]
        dict incr registers $inner [dict get $registers $region]
        dict set sinks $region {}
    }
}

set tap_regions {}
foreach region $tap_names {
    set members [dict get $sinks $region]
    if {![llength $members]} continue
    lappend tap_regions $region
    set xs [lmap iterm $members { um [lindex [$iterm getAvgXY] 1] }]
    dict set tap_x $region [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}

# CELLS
# Trunk cells are listed to be kept from repair.
set trunk_insts {}
proc add_cell {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    $output setSigType CLOCK
    lappend ::trunk_insts $inst
    return $output
}

# ROOT AND SPUR
# The root inverter stands just inside the core above the pin, and its piece of wire runs north
# through the gap between bank columns 1 and 2 to the channel.
set root_y  [expr {[um [$core yMin]] + 4.0}]
if {$channel_y - $root_y > $trunk_spacing} { error "clock_trunk: the spur is longer than one piece" }
foreach iterm [$root_net getITerms] { $iterm disconnect }
set spur [add_cell clock_trunk_root $trunk_inverter $pin_x $root_y $root_net]

# BRANCHES
# From the channel the trunk runs west and east to the farthest tap on each side, in equal
# pieces of at most the spacing above. Each tap is fed from the piece that passes it.
foreach side {west east} {
    set side_regions {}
    foreach region $tap_regions {
        if {($side eq "west") == ([dict get $tap_x $region] < $pin_x)} { lappend side_regions $region }
    }
    if {![llength $side_regions]} continue
    set side_x [lmap region $side_regions { dict get $tap_x $region }]
    set end_x  [expr {$side eq "west" ? [tcl::mathfunc::min {*}$side_x] : [tcl::mathfunc::max {*}$side_x]}]
    set length [expr {abs($end_x - $pin_x)}]
    set count  [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set piece  [expr {($end_x - $pin_x) / $count}]
    set net $spur
    set inverted 1
    set pieces {}
    for {set step 0} {$step < $count} {incr step} {
        set start [expr {$pin_x + $step * $piece}]
        set net [add_cell clock_trunk_${side}_$step $trunk_inverter $start $channel_y $net]
        set inverted [expr {!$inverted}]
        lappend pieces [list $start [expr {$start + $piece}] $net $inverted]
    }
    foreach region $side_regions {
        set x [dict get $tap_x $region]
        foreach item $pieces {
            lassign $item from to net inverted
            if {($x - $from) * ($x - $to) <= 0} break
        }
        set master [expr {$inverted ? $trunk_inverter : $trunk_buffer}]
        dict set tap_nets $region [add_cell clock_tap_$region $master $x $channel_y $net]
    }
}

# SINKS
foreach region $tap_regions {
    set net [dict get $tap_nets $region]
    foreach iterm [dict get $sinks $region] { $iterm connect $net }
}

foreach region $tap_regions {
    puts [format "CLOCK tap %-6s at %7.1f um, %4d clock pins" $region [dict get $tap_x $region] [llength [dict get $sinks $region]]]
}
puts "CLOCK trunk of [llength $trunk_insts] cells"

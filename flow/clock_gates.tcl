set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# REGIONS
# The west region ends at the gap west of bank 0. Each bank column runs from the gap west of its
# macros to their east edge, and the east region takes the rest of the core.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} { lappend macro_boxes [$inst getBBox] }
}
set column_starts [lsort -integer -unique [lmap box $macro_boxes { $box xMin }]]
set column_ends   [lsort -integer -unique [lmap box $macro_boxes { $box xMax }]]
if {[llength $column_starts] != 4 || [llength $column_ends] != 4} {
    error "clock_gates: expected four bank columns, found [llength $column_starts]"
}
set column_gap [expr {[lindex $column_starts 1] - [lindex $column_ends 0]}]
set region_names {west bank0 bank1 bank2 bank3 east}
set region_starts [list [$core xMin]]
foreach start $column_starts { lappend region_starts [expr {$start - $column_gap}] }
lappend region_starts [lindex $column_ends end]

proc region_of {x} {
    for {set index 5} {$index > 0} {incr index -1} {
        if {$x >= [lindex $::region_starts $index]} break
    }
    return [lindex $::region_names $index]
}

# GATE COPIES
# The tree builder balances the core tree to its slowest branch, and a gate whose registers lie
# far apart needs a long branch of its own (one spread over 2.2 mm added 0.9 ns to the whole
# core, and payload FIFO entries spread over 600 um took 1.43 ns from gate to last register).
# A core or link clock gate whose registers spread wider than half a bank column therefore gets a
# copy for each further half region that holds some of them, with the same enable and test
# enable. The link tree is balanced the same way to its slowest gate, and the payload FIFO's
# output register, spread over 1.4 mm, once held every link register 1.5 ns behind its gate.
# Every gate and copy stands at the middle of its own registers, since the placer leaves some
# gates by their enable logic up to 700 um away.
set column_pitch [expr {[lindex $column_starts 1] - [lindex $column_starts 0]}]
set split_width  [expr {$column_pitch / 2}]
set strong_gate  [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc half_region_of {x} {
    set region [region_of $x]
    set index  [lsearch $::region_names $region]
    set start  [lindex $::region_starts $index]
    set end    [expr {$index + 1 < [llength $::region_starts] ? [lindex $::region_starts $index+1] : [$::core xMax]}]
    return [expr {$x < ($start + $end) / 2 ? "${region}_west" : "${region}_east"}]
}
set gates  0
set split  0
set copies 0
foreach inst [$block getInsts] {
    if {![string match *lclkp* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ni {clk_core clk_link}} continue
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]

    set groups [dict create]
    set members {}
    set west_x  ""
    set east_x  ""
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [half_region_of $x] $iterm
        lappend members $iterm
        if {$west_x eq "" || $x < $west_x} { set west_x $x }
        if {$east_x eq "" || $x > $east_x} { set east_x $x }
    }
    if {$east_x - $west_x <= $split_width} {
        set groups [dict create all $members]
    } else {
        incr split
    }
    set largest ""
    dict for {region members} $groups {
        if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $region }
    }

    dict for {region members} $groups {
        if {$region eq $largest} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_$region"]
            [$gate findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        $gate swapMaster $strong_gate
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $gate setPlacementStatus PLACED
    }
}
puts "CLOCK $gates core and link clock gates, $split spread wider than [expr {$split_width / $dbu}] um, $copies copies added"

# SRAM CLOCK GATES
# Each SRAM macro has a clock gate of its own that drives clk0 alone. The placer leaves it by
# its enable register in the channel, up to 100 um from the pin, so it is moved 6 um outside
# the macro edge that carries clk0, level with the pin. The gated net then stays a few microns
# long and the macro shares no leaf with registers.
set sram_gates {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM)} continue
    set clock_pin [$macro findITerm clk0]
    set gated_net [$clock_pin getNet]
    set gate ""
    if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] == 2} {
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal] && [string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} {
        error "clock_gates: clk0 of [$macro getName] is not driven by a clock gate of its own"
    }
    set macro_box [$macro getBBox]
    set pin_box [$clock_pin getBBox]
    set master [$gate getMaster]
    if {[$pin_box xMin] - [$macro_box xMin] < 2 * $dbu} {
        set x [expr {[$macro_box xMin] - 6 * $dbu - [$master getWidth]}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    } elseif {[$pin_box yMin] - [$macro_box yMin] < 2 * $dbu} {
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {[$macro_box yMin] - 6 * $dbu - [$master getHeight]}]
    } else {
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {[$macro_box yMax] + 6 * $dbu}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict set sram_gates [$gate getName] [list $x $y]
}
puts "CLOCK [dict size $sram_gates] SRAM clock gates beside their clk0 pins"

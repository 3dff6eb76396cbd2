read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

set failures 0

proc verdict {rule problems summary} {
    if {[llength $problems]} {
        puts "FAIL $rule: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]"
        incr ::failures
    } else {
        puts "PASS $rule: $summary"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc core_box {block} {
    set core [$block getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1

# The compact derivative has its own utilization, aspect and west region.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
if {$outline eq "compact"} {
    set utilization_range {59.5 60.5}
} else {
    set utilization_range {44.0 48.0}
}

# UTILIZATION AT THE START
# Cells and macros over the core, as the floorplan leaves them, must be near 46% in the base
# and within 0.5% of 60% in the derivative. Each flop counts at the size of the scan twin that
# replaces it after the floorplan, as in the floorplan's own sizing.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
            set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
            if {$twin ne "NULL"} { set master $twin }
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    set problems {}
    lassign $utilization_range lowest highest
    if {$utilization < $lowest || $utilization > $highest} {
        lappend problems [format "utilization %.1f%% at the start" $utilization]
    }
    verdict utilization $problems [format "%.1f%% of the core at the start" $utilization]
}

# OUTLINE
# The base's die is 4:1, the derivative's core about 3:1.
set problems {}
if {$outline eq "compact"} {
    set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
    if {abs($aspect - 3.0) > 0.05} {
        lappend problems [format "core %.1f x %.1f um is %.2f:1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
    }
} else {
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - 4.0) > 0.05} {
        lappend problems [format "die %.1f x %.1f um is %.2f:1" $die_width $die_height $aspect]
    }
}
foreach margin [list $core_x0 $core_y0 [expr {$die_width - $core_x1}] [expr {$die_height - $core_y1}]] {
    if {$margin < 10.0 || $margin > 20.0} {
        lappend problems [format "die to core margin of %.2f um" $margin]
    }
}
verdict outline $problems [format "die %.1f x %.1f um, core %.1f x %.1f um" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# MACROS
# Bank b's low word sits north in R0 flush with the core's top edge and its high word south in
# MX flush with the bottom edge, banks in order from west to east, none in the west region. The
# base's west region is the west fifth of the die, the derivative's at least 100 um of the core
# west of the first column's 80 um gap.
if {$outline eq "compact"} {
    set west_limit [expr {$core_x0 + 180.0}]
} else {
    set west_limit [expr {$die_width / 5.0}]
}
set problems {}
set columns {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    set orient [$inst getOrient]
    if {![regexp {bank[^0-9]*([0-3])} $name -> bank]} {
        lappend problems "$name has no bank index"
        continue
    }
    if {[regexp {_lo(w)?\.} $name]} {
        if {$orient ne "R0" || abs($y1 - $core_y1) > 0.01} {
            lappend problems "$name is $orient with its top at $y1 um, not R0 at the core's top"
        }
    } elseif {[regexp {_hi(gh)?\.} $name]} {
        if {$orient ne "MX" || abs($y0 - $core_y0) > 0.01} {
            lappend problems "$name is $orient with its bottom at $y0 um, not MX at the core's bottom"
        }
    } else {
        lappend problems "$name is neither the low nor the high word"
    }
    if {$x0 < $west_limit} {
        lappend problems [format "%s lies in the west region at x = %.1f um" $name $x0]
    }
    if {[dict exists $columns $bank] && abs([dict get $columns $bank] - $x0) > 0.01} {
        lappend problems "bank $bank's macros stand in different columns"
    }
    dict set columns $bank $x0
}
if {$macros != 8} {
    lappend problems "$macros macros, not 8"
}
for {set bank 1} {$bank < 4} {incr bank} {
    set previous [expr {$bank - 1}]
    if {[dict exists $columns $bank] && [dict exists $columns $previous] \
            && [dict get $columns $bank] <= [dict get $columns $previous]} {
        lappend problems "bank $bank stands west of bank $previous"
    }
}
verdict macros $problems "8 macros, banks 0 to 3 from west to east, north row R0, south row MX, none west of [format %.1f $west_limit] um"

# PINS
# Each interface on its own edge and stretch, met3 on the vertical edges and met2 on the
# horizontal ones. The base keeps the north edge's west fifth free for the ECO revision's
# pixel pins, and the scan pins stay west of the first bank column.
set west_end [expr {$die_width / 5.0}]
set scan_end $west_end
if {$outline eq "compact" && [dict exists $columns 0]} {
    set scan_end [expr {[dict get $columns 0] - 80.0}]
}
if {[dict size $columns] == 4} {
    set column_pitch [expr {([dict get $columns 3] - [dict get $columns 0]) / 3.0}]
    set east_start [expr {[dict get $columns 3] + $column_pitch - 80.0}]
    set clock_gap [list [expr {[dict get $columns 1] + $column_pitch - 80.0}] [dict get $columns 2]]
} else {
    set east_start $die_width
    set clock_gap {0 0}
}

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_edge {x y width height} {
    if {$x < 1.0} { return west }
    if {$x > $width - 1.0} { return east }
    if {$y < 1.0} { return south }
    if {$y > $height - 1.0} { return north }
    return inside
}

set problems {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend problems "$name is not placed"
        continue
    }
    lassign $place x y layer
    set edge [pin_edge $x $y $die_width $die_height]
    set wanted_layer [expr {$edge in {west east} ? "met3" : "met2"}]
    if {$layer ne $wanted_layer} {
        lappend problems "$name on $layer, not $wanted_layer"
    }
    if {$outline eq "base" && $edge eq "north" && $x < $west_end} {
        lappend problems [format "%s on the north edge's west fifth at x = %.1f um" $name $x]
        continue
    }
    if {[string match pix_* $name]} {
        set good [expr {$edge eq "west" && $y > $die_height / 2.0}]
    } elseif {[regexp {^(ltx_|lrx_|clk_link$|rst_link_n$)} $name]} {
        set good [expr {$edge eq "east" && abs($y - $die_height / 2.0) < 0.35 * $die_height}]
    } elseif {[regexp {^(ahb_|irq$|clk_fabric$|rst_fabric_n$)} $name]} {
        set good [expr {$edge eq "south" && $x > $east_start}]
    } elseif {$name in {clk_core rst_core_n}} {
        set good [expr {$edge eq "south" && $x > [lindex $clock_gap 0] && $x < [lindex $clock_gap 1]}]
    } elseif {[string match scan_* $name]} {
        set good [expr {$edge eq "south" && $x < $scan_end}]
    } else {
        set good 0
    }
    if {!$good} {
        lappend problems [format "%s on the %s edge at (%.1f, %.1f) um" $name $edge $x $y]
    }
}
verdict pins $problems "$signal_pins pins on their edges and layers[expr {$outline eq "base" ? ", none on the north edge's west fifth" : ""}]"

# ROUTING LAYERS
# Signals stay on met1 to met4, in the layout and in the flow's settings.
set problems {}
set channel [open $::env(CHECK_DEF) r]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp {^\s*- (\S+)} $line -> net]} { set current $net }
    if {$in_nets && [regexp {\mmet5\M} $line]} {
        lappend problems "$current is routed on met5"
    }
}
close $channel
foreach script [glob flow/*.tcl] {
    set channel [open $script r]
    foreach line [split [read $channel] \n] {
        # A fix in metal may keep its nets lower, as revision A1 keeps them on met1 to met3.
        if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> range]
            && !([regexp {^met([1-4])-met([1-4])$} $range -> bottom top] && $bottom == 1)} {
            lappend problems "$script routes signals on $range"
        }
    }
    close $channel
}
verdict layers $problems "signals on met1 to met4"

if {$stage eq "floorplan"} {
    exit [expr {$failures ? 1 : 0}]
}

# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k], each within one clock domain, together holding
# every flop, and none ending on a synchronizer's first stage.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {sdlclkp|dlclkp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

# Follows a net through buffers and inverter pairs that repair may have added, and returns
# what it reaches in true polarity: the next flop's SCD pin, or the named port.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc follow {net port} {
    set seen {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [list $net $inverted] in $seen} continue
        lappend seen [list $net $inverted]
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return $port }
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$port eq "" && !$inverted && [is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            # Inverting buffers (bufinv) count as inverters, and delay cells as buffers
            if {[regexp {__(clk)?inv|__bufinv} $master]} {
                lappend queue [list [output_net $inst] [expr {!$inverted}]]
            } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal|dlybuf)} $master]} {
                lappend queue [list [output_net $inst] $inverted]
            }
        }
    }
    return ""
}

proc next_in_chain {net} {
    return [follow $net ""]
}

proc reaches_port {net port} {
    return [expr {[follow $net $port] eq $port}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        dict set domain $inst [clock_of $inst]
    }
}

set problems {}
set chained {}
set summary {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
        continue
    }
    set clocks {}
    set length 0
    set last ""
    set inst [next_in_chain $net]
    while {$inst ne "" && $inst ni $chained} {
        lappend chained $inst
        dict set clocks [dict get $domain $inst] 1
        incr length
        set last $inst
        set inst [next_in_chain [[$inst findITerm Q] getNet]]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] scan_out\[$chain\]]} {
        lappend problems "chain $chain does not end at scan_out\[$chain\]"
        continue
    }
    if {[dict size $clocks] != 1} {
        lappend problems "chain $chain crosses the clocks [dict keys $clocks]"
    }
    set data_pin [$last findITerm D]
    set source [expr {$data_pin eq "NULL" ? "" : [driver_of [$data_pin getNet]]}]
    if {$data_pin eq "NULL"} {
        puts "NOTE chain $chain ends on [$last getName] ([[$last getMaster] getName]), which has no D pin"
    }
    if {[regexp {\.meta(\\?\[|\$|$)|\.stages\\?\[0\\?\]} [$last getName]] \
            || ($source ne "" && [is_flop [$source getInst]] \
                && [dict get $domain [$source getInst]] ne [dict get $domain $last])} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend summary "$length on [dict keys $clocks]"
}
set missing [expr {[llength $flops] - [llength $chained]}]
if {$missing} {
    lappend problems "$missing of [llength $flops] flops are on no chain"
}
verdict chains $problems "8 chains ([join $summary {, }])"

exit [expr {$failures ? 1 : 0}]

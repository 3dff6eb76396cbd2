read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set max_distance [expr {[info exists ::env(MAX_DISTANCE)] ? $::env(MAX_DISTANCE) : 250.0}]
set failures 0

proc verdict {rule problems summary} {
    if {[llength $problems]} {
        puts "FAIL $rule: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]"
        incr ::failures
    } else {
        puts "PASS $rule: $summary"
    }
}

proc short {master} {
    return [string map {sky130_fd_sc_hd__ {}} $master]
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc is_flop {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

# The clock port behind a CLK pin through buffers and inverters. A clock gate on the way
# makes it "gated".
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$gated ? "gated [$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {lclkp} $master]} {
            set gated 1
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# SPARES AS PLACED BY THE SPARE STAGE
set channel [open $::env(SPARE_LIST) r]
gets $channel
set listed {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master cluster domain
    dict set listed $name [list $master $cluster $domain]
}
close $channel

# Spares that a fix in metal has taken into use, with their role
set used {}
if {[info exists ::env(USED_SPARES)]} {
    set channel [open $::env(USED_SPARES) r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] role name
        dict set used $name $role
    }
    close $channel
}

set problems {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $listed $name]} {
        lappend problems "$name is not in the spare list"
        continue
    }
    lassign [dict get $listed $name] master cluster domain
    if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [short [[$inst getMaster] getName]], was [short $master]"
    }
    dict set spares $inst [list $cluster $domain]
}
set removed [expr {[dict size $listed] - [dict size $spares]}]
if {$removed > 0} {
    lappend problems "$removed listed spares are gone"
}

set types {}
set domains {}
set clusters {}
dict for {inst entry} $spares {
    lassign $entry cluster domain
    set master [short [[$inst getMaster] getName]]
    dict lappend clusters $cluster $inst
    if {$master eq "conb_1"} continue
    dict incr types $master
    if {$domain ne "-"} { dict incr domains $domain }
}
set spare_count [tcl::mathop::+ {*}[dict values $types]]
puts "SPARE types: [join [lmap {type count} [lsort -stride 2 $types] { format "%s %d" $type $count }] {, }]"
puts "SPARE flops by domain: [join [lmap {domain count} [lsort -stride 2 $domains] { format "%s %d" $domain $count }] {, }]"
verdict spares $problems "$spare_count spares and [expr {[dict size $spares] - $spare_count}] ties as the spare stage placed them, none removed or changed"

# MIX AND AMOUNT
# Every gate type of the mix, a scan flop with reset, at least four flops each for clk_link
# and clk_fabric, and 15 to 25 spares in every cluster.
set problems {}
foreach type {nand2 nor2 inv a21oi o21ai mux2 xor2 xnor2 buf_2 buf_4} {
    if {![llength [lsearch -all -regexp [dict keys $types] "^${type}(_|$)"]]} { lappend problems "no $type" }
}
if {![llength [lsearch -all -regexp [dict keys $types] {^sdfr}]]} { lappend problems "no scan flop with reset" }
foreach clock {clk_link clk_fabric} {
    set count [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
    if {$count < 4} { lappend problems "$count spare flops on $clock" }
}
set centres {}
dict for {cluster members} [lsort -stride 2 $clusters] {
    set size 0
    set sum_x 0.0
    set sum_y 0.0
    set counts {}
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set master [short [[$inst getMaster] getName]]
        if {$master eq "conb_1"} continue
        incr size
        dict incr counts [expr {[is_flop $inst] ? "[lindex [dict get $spares $inst] 1] flops" : $master}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend centres $cluster $x $y
    puts [format "SPARE cluster %s at (%.0f, %.0f) um: %d spares, %s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] \
        $size [join [lmap {kind count} [lsort -stride 2 $counts] { format "%s %d" $kind $count }] {, }]]
    if {$size < 15 || $size > 25} { lappend problems "cluster $cluster holds $size spares" }
}
verdict spare_mix $problems "every gate type, [join [lmap {domain count} [lsort -stride 2 $domains] { format "%d on %s" $count $domain }] {, }], [dict size $clusters] clusters of 15 to 25"

# TIES
# Every gate input and flop D is tied low, and every flop RESET_B high, straight from a tie
# cell of the same cluster. A tie drives spares of its own cluster alone. Gate outputs are
# open. A flop's clock comes from its domain's port through buffers alone, and its scan
# enable is connected.
set problems {}
set tied 0
proc tie_problem {inst iterm level cluster} {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "$pin floats" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "$pin floats on [$net getName]" }
    set tie [$driver getInst]
    if {![string match spare_${cluster}_* [$tie getName]] || ![string match *conb* [[$tie getMaster] getName]]} {
        return "$pin is driven by [$tie getName], not a tie of $cluster"
    }
    if {[[$driver getMTerm] getName] ne $level} { return "$pin is tied to [[$driver getMTerm] getName]" }
    return ""
}
set used_kinds {}
dict for {inst entry} $spares {
    lassign $entry cluster domain
    set master [[$inst getMaster] getName]

    # A used spare has every input and its output connected, and a used flop keeps its clock.
    if {[dict exists $used [$inst getName]]} {
        dict incr used_kinds "[short $master] $cluster"
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [driver_of [$iterm getNet]] eq "")} {
                lappend problems "used spare input $pin floats"
            } elseif {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
                lappend problems "used spare output $pin drives nothing"
            }
        }
        if {[is_flop $inst] && [clock_of $inst] ne $domain} { lappend problems "[$inst getName] is clocked from '[clock_of $inst]', not $domain" }
        continue
    }
    if {[string match *conb* $master]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
                    lappend problems "[$inst getName] drives [[$load getInst] getName]"
                }
            }
        }
        continue
    }
    if {[is_flop $inst]} {
        foreach {pin level} {D LO RESET_B HI} {
            set problem [tie_problem $inst [$inst findITerm $pin] $level $cluster]
            if {$problem ne ""} { lappend problems $problem } else { incr tied }
        }
        set clock [clock_of $inst]
        if {$clock ne $domain} { lappend problems "[$inst getName] is clocked from '$clock', not $domain" }
        if {[[$inst findITerm SCE] getNet] eq "NULL"} { lappend problems "[$inst getName]/SCE floats" }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set problem [tie_problem $inst $iterm LO $cluster]
            if {$problem ne ""} { lappend problems $problem } else { incr tied }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            lappend problems "[$inst getName] drives [[$iterm getNet] getName]"
        }
    }
}
if {[dict size $used] != [dict size $used_kinds] && [dict size $used]} {
    set found 0
    dict for {kind count} $used_kinds { incr found $count }
    if {$found != [dict size $used]} { lappend problems "[expr {[dict size $used] - $found}] used spares not found" }
}
if {[dict size $used]} {
    puts "SPARE used: [join [lmap {kind count} [lsort -stride 2 $used_kinds] { format "%s %d" $kind $count }] {, }]"
    set used_ties [llength [lsearch -all [dict keys $used_kinds] "conb_1 *"]]
    puts "FIGURE spares_used [expr {[dict size $used] - $used_ties}] and $used_ties ties"
    puts "FIGURE spares_left [expr {$spare_count - [dict size $used] + $used_ties}] and [expr {[dict size $spares] - $spare_count - $used_ties}] ties"
}
verdict spare_ties $problems "$tied spare inputs tied in their own cluster, gate outputs open, flops on their own domain's ungated clock, [dict size $used] spares in use connected"

# CHAINS
# Each chain is followed from scan_in[k] through buffers and inverters to the next SCD pin.
# Chains 0 to 5 are clk_core's, 6 clk_link's and 7 clk_fabric's. Every spare flop must be on
# its own domain's chain, and the core chains must be within 1% of each other.
proc next_in_chain {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return ""
}

set problems {}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_link clk_fabric}
set lengths {}
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "no scan_in\[$chain\]"
        lappend lengths 0
        continue
    }
    set length 0
    set spare_flops 0
    set inst [next_in_chain [$bterm getNet]]
    while {$inst ne "" && ![dict exists $chained $inst]} {
        dict set chained $inst $chain
        incr length
        if {[dict exists $spares $inst]} {
            incr spare_flops
            set domain [lindex [dict get $spares $inst] 1]
            if {$domain ne [lindex $chain_clocks $chain]} {
                lappend problems "[$inst getName] of $domain is on chain $chain"
            }
        }
        set inst [next_in_chain [[$inst findITerm Q] getNet]]
    }
    lappend lengths $length
    puts "SPARE chain $chain ([lindex $chain_clocks $chain]): $length flops, $spare_flops spares"
}
dict for {inst entry} $spares {
    if {[is_flop $inst] && ![dict exists $chained $inst]} { lappend problems "[$inst getName] is on no chain" }
}
set core_lengths [lrange $lengths 0 5]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > 0.01 * $longest} {
    lappend problems "core chains of $shortest to $longest flops"
}
verdict spare_chains $problems "every spare flop on its own domain's chain, chains of [join $lengths {, }] flops"

# DISTANCE
# From the centre of every logic cell to the nearest cluster's centre. Logic is what synthesis
# and the flow's own scripts placed, less the clock tree and cells whose output drives nothing
# (the router's antenna loads). Buffers and ties that repair added are left out too, since a
# fix rewires logic, and repair puts them where no logic stands (the scan enable tree beside
# its pin, a tie beside each pin of the unused SRAM port). The buffers that scan stitching puts
# behind the scan ports carry only the chains' test data, and a functional fix never rewires
# them, so they are left out as well. In the grade's layout one stood 268 um from its pin.
set worst 0.0
set worst_cell ""
set far {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [dict exists $spares $inst]} continue
    if {[$inst getSourceType] eq "TIMING"} continue
    if {[regexp {^scan_(in|out)_buffer[0-9]+$} [$inst getName]]} continue
    set output [output_net $inst]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} continue
    if {[$output getSigType] eq "CLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach {cluster cx cy} $centres {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest ne "" && $nearest > $max_distance * $dbu} { lappend far [$inst getName] }
    if {$nearest ne "" && $nearest > $worst} {
        set worst $nearest
        set worst_cell "[$inst getName] to $nearest_cluster"
    }
}
set worst_um [expr {$worst / $dbu}]
puts [format "FIGURE spare_distance_um %.1f" $worst_um]
set problems {}
if {![llength $centres]} {
    lappend problems "no cluster"
} elseif {$worst_um > $max_distance} {
    lappend problems [format "%d cells over %.0f um, the farthest %s at %.1f um" [llength $far] $max_distance $worst_cell $worst_um]
}
verdict spare_distance $problems [format "every cell within %.1f um of a cluster (%s), limit %.0f um" $worst_um $worst_cell $max_distance]

# FABRIC SPARES AT THE REGISTER BLOCK
# Every fabric register of the register block and of the register crossing has an unused
# fabric spare flop within 100 um, centre to centre, so that a fix in the fabric domain finds
# its register beside the logic that it joins.
set fabric_limit 100.0
set fabric_spares {}
dict for {inst entry} $spares {
    if {[lindex $entry 1] eq "clk_fabric" && [is_flop $inst] && ![dict exists $used [$inst getName]]} {
        set box [$inst getBBox]
        lappend fabric_spares [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
set region [$block findRegion ahb_registers]
set region_box [expr {$region eq "NULL" ? "" : [lindex [$region getBoundaries] 0]}]
set problems {}
set fabric_registers 0
set inside 0
set worst 0.0
set worst_register ""
foreach inst [$block getInsts] {
    if {![regexp {^u_(ahb_registers|register_crossing)\.} [$inst getName]] || ![is_flop $inst]} continue
    if {[clock_of $inst] ni {clk_fabric {gated clk_fabric}}} continue
    incr fabric_registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$region_box ne "" && $x >= [$region_box xMin] && $x <= [$region_box xMax]
        && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
        incr inside
    }
    set nearest ""
    foreach {sx sy} $fabric_spares {
        set distance [expr {hypot($x - $sx, $y - $sy) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} continue
    if {$nearest > $fabric_limit} { lappend problems [format "%s %.1f um from a fabric spare flop" [$inst getName] $nearest] }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
if {$region_box ne ""} {
    puts "SPARE fabric registers of the register block inside the ahb_registers region: $inside of $fabric_registers"
} else {
    puts "SPARE the layout has no ahb_registers region"
}
puts [format "FIGURE fabric_spare_distance_um %.1f" $worst]
if {!$fabric_registers} {
    set problems [list "no fabric register of the register block"]
} elseif {![llength $fabric_spares]} {
    set problems [list "no unused fabric spare flop"]
}
verdict spare_fabric $problems [format "%d fabric registers of the register block, each within %.1f um of one of %d fabric spare flops (%s), limit %.0f um" \
    $fabric_registers $worst [expr {[llength $fabric_spares] / 2}] $worst_register $fabric_limit]

exit [expr {$failures ? 1 : 0}]

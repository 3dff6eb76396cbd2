source flow/load.tcl
read_sdc constraints/func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} { return [expr {$value / double($::dbu)}] }

# SYNTHESIZED CELLS
# Cells that the flow added (port and repair buffers, taps) do not count.
set synthesized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$inst getSourceType] in {TIMING DIST}} continue
    incr synthesized
}

# OCCUPANCY
# The core is cut into 20 um bins. A bin's density is the area of the cells whose centre lies
# in it over its area outside the macros.
set bin [expr {20 * $dbu}]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $core_x0) / double($bin)))}]
set rows    [expr {int(ceil(([$core yMax] - $core_y0) / double($bin)))}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set blocked($i,$j) 0.0
        set used($i,$j) 0.0
    }
}

proc bin_of {x y} {
    set i [expr {min($::columns - 1, max(0, ($x - $::core_x0) / $::bin))}]
    set j [expr {min($::rows - 1, max(0, ($y - $::core_y0) / $::bin))}]
    return [list $i $j]
}

proc block_area {x0 y0 x1 y1} {
    lassign [bin_of $x0 $y0] i0 j0
    lassign [bin_of [expr {$x1 - 1}] [expr {$y1 - 1}]] i1 j1
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set bx0 [expr {$::core_x0 + $i * $::bin}]
            set by0 [expr {$::core_y0 + $j * $::bin}]
            set width  [expr {min($x1, $bx0 + $::bin) - max($x0, $bx0)}]
            set height [expr {min($y1, $by0 + $::bin) - max($y0, $by0)}]
            if {$width > 0 && $height > 0} {
                set ::blocked($i,$j) [expr {$::blocked($i,$j) + double($width) * $height}]
            }
        }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# LOGIC
# The synthesized cells are the logic that a fix may need to reach, and so is every block pin
# and every SRAM pin of port 0, since their buffers and drivers stand beside them once scan
# stitching and detailed placement have added them. Port 1 is tied off. Buffers that repair
# added count towards density alone. The control state is the burst scheduler's, the receive
# parser's and the line writer's.
set control_pattern {^(u_burst_scheduler|u_rx_parser|u_line_writer)\.}
set logic_bins   {}
set control_bins {}
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [bin_of $x $y] i j
    set used($i,$j) [expr {$used($i,$j) + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getSourceType] in {TIMING DIST}} continue

    # Global placement leaves a few cells over the macros, and legalization moves them to the
    # nearest free rows, which can lie in the gap beside a column: in the grade an or3_4 over
    # bank 2 went 65 um east into the gap west of bank 3, 366 um from any cluster. Such a cell
    # counts at the nearest point 5 um outside its macro, on a side away from the core's edge.
    foreach macro $macros {
        set macro_box [$macro getBBox]
        lassign [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]] mx0 my0 mx1 my1
        if {$x <= $mx0 || $x >= $mx1 || $y <= $my0 || $y >= $my1} continue
        set step [expr {5 * $dbu}]
        set exits {}
        if {$mx0 > [$core xMin]} { lappend exits [list [expr {$x - $mx0}] [expr {$mx0 - $step}] $y] }
        if {$mx1 < [$core xMax]} { lappend exits [list [expr {$mx1 - $x}] [expr {$mx1 + $step}] $y] }
        if {$my0 > [$core yMin]} { lappend exits [list [expr {$y - $my0}] $x [expr {$my0 - $step}]] }
        if {$my1 < [$core yMax]} { lappend exits [list [expr {$my1 - $y}] $x [expr {$my1 + $step}]] }
        lassign [lindex [lsort -integer -index 0 $exits] 0] -> x y
        lassign [bin_of $x $y] i j
        break
    }
    dict set logic_bins "$i,$j" 1
    lappend points $x $y
    if {[regexp $control_pattern [$inst getName]]} {
        dict set control_bins "$i,$j" 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set logic_bins [join [bin_of $x $y] ,] 1
    lappend points $x $y
}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![regexp {0(\[|$)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        dict set logic_bins [join [bin_of $x $y] ,] 1
        lappend points $x $y
    }
}

# CANDIDATE SITES
# A cluster goes into a bin that is clear of the macros and no denser than the median logic
# bin, so the channel's busiest rows are never used. The gaps west of the macros count, although
# the placer keeps its logic out of them, since the SRAM pin drivers stand there.
set densities {}
dict for {key value} $logic_bins {
    set free [expr {double($bin) * $bin - $blocked($key)}]
    if {$free > 0.9 * $bin * $bin} { lappend densities [expr {$used($key) / $free}] }
}
set density_limit [lindex [lsort -real $densities] [expr {[llength $densities] / 2}]]
set candidates {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        if {$blocked($i,$j) > 0.05 * $bin * $bin} continue
        set density [expr {$used($i,$j) / (double($bin) * $bin)}]
        if {$density <= $density_limit} { dict set candidates "$i,$j" $density }
    }
}
puts [format "SPARE %d logic bins, %d candidate bins at a density of at most %.2f" \
    [dict size $logic_bins] [dict size $candidates] $density_limit]

# GAPS
# Timing repair moves drivers along long nets into empty stretches between logic (an inv_8 of
# the pixel input went 460 um east at detailed placement). A gap of at most 800 um between
# logic bins in one row of bins therefore counts as logic too.
set gap_bins [expr {int(800 * $dbu / $bin)}]
set filled 0
for {set j 0} {$j < $rows} {incr j} {
    set last ""
    for {set i 0} {$i < $columns} {incr i} {
        if {![dict exists $logic_bins "$i,$j"]} continue
        if {$last ne "" && $i - $last > 1 && $i - $last <= $gap_bins} {
            for {set k [expr {$last + 1}]} {$k < $i} {incr k} {
                if {$blocked($k,$j) > 0.5 * $bin * $bin} continue
                dict set logic_bins "$k,$j" 1
                incr filled
            }
        }
        set last $i
    }
}
puts "SPARE $filled bins in gaps between logic"

# CLUSTER SITES
# Greedy cover: each step takes the candidate that reaches the most logic bins not yet within
# reach of a cluster, the emptier one on a tie. A bin is reached when its farthest corner lies
# within the radius, less 5 um for legalization. Control state is covered a second time at
# 175 um where a candidate reaches it, which puts more clusters where most fixes are expected.
set max_distance 250.0
set half_diagonal [expr {$bin / sqrt(2.0) / $dbu}]

proc centre {key} {
    lassign [split $key ,] i j
    return [list [expr {$::core_x0 + ($i + 0.5) * $::bin}] [expr {$::core_y0 + ($j + 0.5) * $::bin}]]
}

proc reach {targets radius} {
    set reach [expr {($radius - $::half_diagonal - 5.0) * $::dbu}]
    set span [expr {int(ceil($reach / $::bin))}]
    set lists {}
    dict for {key density} $::candidates {
        lassign [split $key ,] i j
        lassign [centre $key] cx cy
        set members {}
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                set target "[expr {$i + $di}],[expr {$j + $dj}]"
                if {![dict exists $targets $target]} continue
                if {hypot($di * $::bin, $dj * $::bin) <= $reach} { lappend members $target }
            }
        }
        if {[llength $members]} { dict set lists $key $members }
    }
    return $lists
}

proc cover {targets radius sites strict} {
    set given $sites
    set lists [reach $targets $radius]
    set open $targets
    foreach site $sites {
        if {[dict exists $lists $site]} {
            foreach target [dict get $lists $site] { dict unset open $target }
        }
    }
    while {[dict size $open]} {
        set best ""
        dict for {key members} $lists {
            set gain 0
            foreach target $members { if {[dict exists $open $target]} { incr gain } }
            if {!$gain} continue
            set density [dict get $::candidates $key]
            if {$best eq "" || $gain > $best_gain || ($gain == $best_gain && $density < $best_density)} {
                lassign [list $key $gain $density] best best_gain best_density
            }
        }
        if {$best eq "" && $strict} {
            error "spare_cells: [dict size $open] bins cannot be reached from any candidate"
        }
        if {$best eq ""} {
            puts "SPARE [dict size $open] control bins have no candidate within [format %.0f $radius] um"
            break
        }
        lappend sites $best
        foreach target [dict get $lists $best] { dict unset open $target }
    }

    # A new site whose bins all lie within reach of other sites is dropped, latest first.
    set times {}
    foreach site $sites {
        if {![dict exists $lists $site]} continue
        foreach target [dict get $lists $site] { dict incr times $target }
    }
    foreach site [lreverse $sites] {
        if {$site in $given || ![dict exists $lists $site]} continue
        set needed 0
        foreach target [dict get $lists $site] {
            if {[dict get $times $target] == 1} { set needed 1; break }
        }
        if {$needed} continue
        foreach target [dict get $lists $site] { dict incr times $target -1 }
        set sites [lsearch -all -inline -not -exact $sites $site]
    }
    return $sites
}

# AHB-LITE REGISTER REGION
# Global placement fenced the register block's fabric registers on the south edge. Clusters are
# spaced evenly along that region, as many as keep every point of it within 75 um of a cluster
# site, and they are given to the cover before any other site. The 25 um under the 100 um rule
# allow for a site on the bin grid and a flop at the edge of its cluster's block.
set fabric_group [$block findGroup ahb_registers]
if {$fabric_group eq "NULL"} { error "spare_cells: the layout has no ahb_registers region" }
set fabric_box [lindex [[$fabric_group getRegion] getBoundaries] 0]
set region_width  [expr {([$fabric_box xMax] - [$fabric_box xMin]) / double($dbu)}]
set region_height [expr {([$fabric_box yMax] - [$fabric_box yMin]) / double($dbu)}]
set region_reach  [expr {sqrt(75.0 ** 2 - ($region_height / 2) ** 2)}]
set region_count  [expr {int(ceil($region_width / (2 * $region_reach)))}]
set region_sites {}
for {set n 0} {$n < $region_count} {incr n} {
    set x [expr {[$fabric_box xMin] + round(($n + 0.5) * ([$fabric_box xMax] - [$fabric_box xMin]) / $region_count)}]
    set y [expr {([$fabric_box yMin] + [$fabric_box yMax]) / 2}]
    set key [join [bin_of $x $y] ,]
    dict set candidates $key [expr {$used($key) / (double($bin) * $bin)}]
    lappend region_sites $key
}

set sites [cover $logic_bins $max_distance $region_sites 1]
set logic_sites [llength $sites]
set sites [cover $control_bins 175.0 $sites 0]
set sites [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax == $bx ? ($ay > $by) - ($ay < $by) : ($ax > $bx) - ($ax < $bx)}
}}} $sites]
set region_indices [lmap key $region_sites { lsearch -exact $sites $key }]
set cluster_count [llength $sites]
puts "SPARE $cluster_count clusters, [expr {$cluster_count - $logic_sites}] more for the control state"

# Worst distance from a logic cell or SRAM pin to the nearest cluster site
set worst 0.0
foreach {x y} $points {
    set nearest ""
    foreach site $sites {
        lassign [centre $site] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set worst [expr {max($worst, $nearest)}]
}
puts [format "SPARE worst distance from logic to a cluster site %.1f um" [um $worst]]

# AMOUNT
# Spares are 2% of the synthesized cells, or 15 for every cluster where that is more, and a
# sixth of them are flops.
set spare_total [expr {max(round(0.02 * $synthesized), 15 * $cluster_count)}]
set flop_total  [expr {round($spare_total / 6.0)}]
set cluster_size [expr {round(double($spare_total) / $cluster_count)}]
puts "SPARE $synthesized synthesized cells: $spare_total spares, $flop_total of them flops"

# FLOPS BY DOMAIN
# Each domain gets spare flops in proportion to its own, at least four, and they go to the
# clusters nearest that domain's flops. For clk_fabric only the clusters of the register region
# count, so that every fabric spare flop stands there. The type is the scan flop with reset that
# holds most of the control state.
set flop_types {}
set domain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_link clk_fabric}} {
        error "spare_cells: [$inst getName] is clocked from '$clock', not a clock port"
    }
    dict lappend domain_flops $clock $inst
    if {[regexp $control_pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        dict incr flop_types $master
    }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_types] 0]
set flop_count [tcl::mathop::+ {*}[lmap {clock members} $domain_flops { llength $members }]]

set domain_spares {}
foreach clock {clk_link clk_fabric} {
    dict set domain_spares $clock [expr {max(4, round($flop_total * [llength [dict get $domain_flops $clock]] / double($flop_count)))}]
}
dict set domain_spares clk_core [expr {$flop_total - [tcl::mathop::+ {*}[dict values $domain_spares]]}]

# A spare flop stays in the clock region of the flops that it serves. The core trunk has a tap
# in every region that holds a core clock pin, and a spare flop in the east region, where the
# placer had left no core flop, added a tap at the trunk's far end and 0.6 ns to the whole
# core tree. The regions are the clock tree's: the west end, each bank column from the gap
# west of its macros, and the east end.
set column_starts [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
set column_ends   [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMax }]]
set column_gap    [expr {[lindex $column_starts 1] - [lindex $column_ends 0]}]
set region_starts [concat [list [$core xMin]] [lmap start $column_starts { expr {$start - $column_gap} }] \
    [list [lindex $column_ends end]]]

proc region_index {x} {
    for {set index [expr {[llength $::region_starts] - 1}]} {$index > 0} {incr index -1} {
        if {$x >= [lindex $::region_starts $index]} break
    }
    return $index
}

proc nearest_site {x y {allowed {}}} {
    set region [region_index $x]
    set best ""
    set index -1
    foreach site $::sites {
        incr index
        if {[llength $allowed] && $index ni $allowed} continue
        lassign [centre $site] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        set own [expr {[region_index $cx] == $region}]
        if {$best eq "" || ($own && !$best_own) || ($own == $best_own && $distance < $best_distance)} {
            lassign [list $index $distance $own] best best_distance best_own
        }
    }
    return $best
}

set cluster_flops {}
set scan_enable {}
dict for {clock members} $domain_flops {
    set near [lrepeat $cluster_count 0]
    set allowed [expr {$clock eq "clk_fabric" ? $region_indices : {}}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set site [nearest_site $x $y $allowed]
        lset near $site [expr {[lindex $near $site] + 1}]
        dict set scan_enable $site $clock [[$inst findITerm SCE] getNet]
    }
    # Largest remainder over the clusters, by their share of the domain's flops
    set count [dict get $domain_spares $clock]
    set shares {}
    set given 0
    for {set site 0} {$site < $cluster_count} {incr site} {
        set exact [expr {$count * [lindex $near $site] / double([llength $members])}]
        dict set cluster_flops $site $clock [expr {int($exact)}]
        incr given [expr {int($exact)}]
        lappend shares [list $site [expr {$exact - int($exact)}]]
    }
    foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$count - $given - 1}]] {
        dict set cluster_flops [lindex $share 0] $clock [expr {[dict get $cluster_flops [lindex $share 0] $clock] + 1}]
    }
}
# A cluster holds at most 25 cells and every gate type once, so at most 15 flops. Flops over
# that go to the nearest cluster of the same clock region that has room.
set flop_room 15
for {set site 0} {$site < $cluster_count} {incr site} {
    foreach clock {clk_core clk_link clk_fabric} {
        while {[tcl::mathop::+ {*}[dict values [dict get $cluster_flops $site]]] > $flop_room
               && [dict get $cluster_flops $site $clock] > 0} {
            lassign [centre [lindex $sites $site]] x y
            set target ""
            set index 0
            foreach other $sites {
                lassign [centre $other] cx cy
                set taken [tcl::mathop::+ {*}[dict values [dict get $cluster_flops $index]]]
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                set own [expr {[region_index $cx] == [region_index $x]}]
                if {$index != $site && $taken < $flop_room
                    && ($target eq "" || ($own && !$target_own) || ($own == $target_own && $distance < $target_distance))} {
                    lassign [list $index $distance $own] target target_distance target_own
                }
                incr index
            }
            if {$target eq ""} { error "spare_cells: no cluster has room for another flop" }
            dict set cluster_flops $site $clock [expr {[dict get $cluster_flops $site $clock] - 1}]
            dict set cluster_flops $target $clock [expr {[dict get $cluster_flops $target $clock] + 1}]
        }
    }
}
puts "SPARE flops [string map {sky130_fd_sc_hd__ {}} $flop_master]: [join [lmap clock {clk_core clk_link clk_fabric} {
    format "%d on %s (%d flops)" [dict get $domain_spares $clock] $clock [llength [dict get $domain_flops $clock]] }] {, }]"

# GATE MIX
# Every cluster holds each gate type once, and the rest of its share repeats the types that
# small fixes use most.
set gate_types {nand2_1 nor2_1 inv_2 a21oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_2 buf_4}
set extra_types {nand2_1 nor2_1 inv_2 nand2_1 a21oi_1 o21ai_1 inv_2 nor2_1 mux2_1 xor2_1}

# PLACEMENT
# A cluster is laid out as a block of rows about 25 um wide around its site, its cells on
# legal sites and row orientations. Detailed placement later moves them only to clear overlaps.
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc row_near {x y width} {
    set best ""
    foreach row $::row_list {
        lassign $row row_y x0 x1
        if {$x < $x0 || $x + $width > $x1} continue
        set distance [expr {abs($row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { lassign [list $row $distance] best best_distance }
    }
    return $best
}

set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set block_width [expr {25 * $dbu}]
set tie_loads 16
set spare_list [open $::env(STAGE_DIR)/spares.tsv w]
puts $spare_list "instance\tmaster\tcluster\tdomain"

proc add_spare {cluster kind master} {
    global block
    set count [expr {[dict exists $::kind_counts $cluster $kind] ? [dict get $::kind_counts $cluster $kind] : 0}]
    dict set ::kind_counts $cluster $kind [expr {$count + 1}]
    return [odb::dbInst_create $block $master [format "spare_%s_%s_%d" $cluster $kind $count]]
}

set kind_counts {}
set spare_insts {}
set site_index 0
foreach site $sites {
    set cluster [format c%02d $site_index]

    # Cells of the cluster
    set cells {}
    set flops 0
    foreach clock {clk_core clk_link clk_fabric} {
        set count [expr {[dict exists $cluster_flops $site_index $clock] ? [dict get $cluster_flops $site_index $clock] : 0}]
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list flop $clock]
            incr flops
        }
    }
    set gates [expr {max([llength $gate_types], $cluster_size - $flops)}]
    set kinds [concat $gate_types [lrepeat 4 {*}$extra_types]]
    foreach kind [lrange $kinds 0 [expr {$gates - 1}]] {
        lappend cells [list gate $kind]
    }

    # Instances and ties
    set members {}
    set low_pins {}
    set high_pins {}
    foreach cell $cells {
        lassign $cell role what
        if {$role eq "flop"} {
            set inst [add_spare $cluster [string map {sky130_fd_sc_hd__ {}} $flop_master] [$db findMaster $flop_master]]
            [$inst findITerm CLK] connect [[$block findBTerm $what] getNet]
            [$inst findITerm SCE] connect [dict get $scan_enable $site_index $what]
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
            puts $spare_list "[$inst getName]\t$flop_master\t$cluster\t$what"
        } else {
            set inst [add_spare $cluster $what [$db findMaster sky130_fd_sc_hd__$what]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low_pins $iterm }
            }
            puts $spare_list "[$inst getName]\tsky130_fd_sc_hd__$what\t$cluster\t-"
        }
        lappend members $inst
        lappend spare_insts $inst
    }
    set tie_count [expr {int(ceil([llength $low_pins] / double($tie_loads)))}]
    set ties {}
    set tie_nets {}
    for {set n 0} {$n < $tie_count} {incr n} {
        set tie [add_spare $cluster tie $tie_master]
        set low [odb::dbNet_create $block "[$tie getName]_low"]
        [$tie findITerm LO] connect $low
        foreach iterm [lrange $low_pins [expr {$n * $tie_loads}] [expr {($n + 1) * $tie_loads - 1}]] {
            $iterm connect $low
        }
        lappend tie_nets $low
        lappend ties $tie
        puts $spare_list "[$tie getName]\t[$tie_master getName]\t$cluster\t-"
    }
    if {[llength $high_pins]} {
        set tie [lindex $ties 0]
        set high [odb::dbNet_create $block "[$tie getName]_high"]
        [$tie findITerm HI] connect $high
        foreach iterm $high_pins { $iterm connect $high }
        lappend tie_nets $high
    }

    # Gates, ties and tie nets are kept from repair. The flops stay free until detailed
    # placement, because scan stitching must connect them.
    foreach inst [concat $members $ties] {
        if {![string match *__sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }

    # A cluster of the register region joins its group, so that legalization keeps it inside.
    set in_region [expr {$site_index in $region_indices}]
    if {$in_region} {
        foreach inst [concat $members $ties] { $fabric_group addInst $inst }
    }

    # Rows of the block, each tie at the head of the gates that it feeds
    set order {}
    set per_tie [expr {int(ceil([llength $members] / double($tie_count)))}]
    for {set n 0} {$n < $tie_count} {incr n} {
        lappend order [lindex $ties $n] {*}[lrange $members [expr {$n * $per_tie}] [expr {($n + 1) * $per_tie - 1}]]
    }
    set total_width 0
    foreach inst $order { incr total_width [[$inst getMaster] getWidth] }
    set row_count [expr {int(ceil($total_width / double($block_width)))}]
    lassign [centre $site] cx cy
    set row_height [[[lindex $order 0] getMaster] getHeight]
    set line 0
    set x_start [expr {round(min(max($cx - $block_width / 2, [$core xMin]), [$core xMax] - $block_width))}]
    set x $x_start
    foreach inst $order {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x_start + $block_width} {
            incr line
            set x $x_start
        }
        set y [expr {$cy + ($line - $row_count / 2.0) * $row_height}]
        lassign [row_near $x $y $width] row_y row_x0 row_x1 orient site_width
        set legal_x [expr {$row_x0 + round(($x - $row_x0) / double($site_width)) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $legal_x $row_y
        $inst setPlacementStatus PLACED
        incr x $width
    }

    set split [lmap clock {clk_core clk_link clk_fabric} {
        expr {[dict exists $cluster_flops $site_index $clock] ? [dict get $cluster_flops $site_index $clock] : 0} }]
    puts [format "SPARE cluster %s at (%.0f, %.0f) um: %d spares, flops %s (core, link, fabric), %d ties%s" \
        $cluster [um $cx] [um $cy] [llength $members] [join $split /] $tie_count \
        [expr {$in_region ? ", in the AHB-Lite register region" : ""}]]
    incr site_index
}
close $spare_list

# FABRIC REACH
# Distance from each fabric register of the register block to the nearest fabric spare flop, as
# placed here before legalization
set fabric_spares {}
foreach inst $spare_insts {
    if {[$inst findITerm CLK] ne "NULL" && [clock_source [[$inst findITerm CLK] getNet]] eq "clk_fabric"} {
        lappend fabric_spares $inst
    }
}
set fabric_registers 0
set worst 0.0
foreach inst [$fabric_group getInsts] {
    if {![regexp {^u_(ahb_registers|register_crossing)\.} [$inst getName]]} continue
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    incr fabric_registers
    lassign [$inst getLocation] x y
    set nearest [tcl::mathfunc::min {*}[lmap spare $fabric_spares {
        lassign [$spare getLocation] sx sy
        expr {hypot($x - $sx, $y - $sy)}
    }]]
    set worst [expr {max($worst, $nearest)}]
}
puts [format "SPARE %d fabric spare flops for %d fabric registers in the region, the farthest %.1f um from one" \
    [llength $fabric_spares] $fabric_registers [um $worst]]

# New cells join the supplies by the rules of the power grid stage.
global_connect

set kinds {}
dict for {cluster counts} $kind_counts {
    dict for {kind count} $counts { dict incr kinds $kind $count }
}
puts "SPARE [llength $spare_insts] spares in $cluster_count clusters: [join [lmap {kind count} [lsort -stride 2 $kinds] { format %s=%d $kind $count }] {, }]"

estimate_parasitics -placement
report_clock_slacks

save_stage

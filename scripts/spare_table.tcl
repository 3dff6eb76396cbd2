read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(TABLE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# REGIONS
# West of the first bank column, the bank columns from the gap west of their macros, and east.
set column_starts [lsort -real -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {[[$inst getBBox] xMin] / double($dbu)}
}]]
set column_ends [lsort -real -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {[[$inst getBBox] xMax] / double($dbu)}
}]]
set gap [expr {[lindex $column_starts 1] - [lindex $column_ends 0]}]

# Clusters in the register block's region on the south edge are listed apart from the east.
set fabric_region [$block findRegion ahb_registers]
set fabric_box [expr {$fabric_region eq "NULL" ? "" : [lindex [$fabric_region getBoundaries] 0]}]

proc region_of {x y} {
    set box $::fabric_box
    if {$box ne "" && $x * $::dbu >= [$box xMin] && $x * $::dbu <= [$box xMax]
        && $y * $::dbu >= [$box yMin] && $y * $::dbu <= [$box yMax]} {
        return AHB-Lite
    }
    if {$x >= [lindex $::column_ends end]} { return east }
    for {set bank [expr {[llength $::column_starts] - 1}]} {$bank >= 0} {incr bank -1} {
        if {$x >= [lindex $::column_starts $bank] - $::gap} { return "bank $bank" }
    }
    return west
}

# SPARES
set channel [open $::env(SPARE_LIST) r]
gets $channel
set domain_of {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master cluster domain
    dict set domain_of $name $domain
}
close $channel

set kinds {nand2 nor2 inv a21oi o21ai mux2 xor2 xnor2 buf_2 buf_4}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# TABLE
set header [list cluster "x (um)" "y (um)" region {*}$kinds "core flops" "link flops" "fabric flops" ties]
set rows {}
foreach cluster [lsort [dict keys $clusters]] {
    set counts {}
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $clusters $cluster]
    foreach member $members {
        lassign $member inst x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        if {[string match sdf* $master]} {
            dict incr counts "[string map {clk_ {}} [dict get $domain_of [$inst getName]]] flops"
        } elseif {$master eq "conb_1"} {
            dict incr counts ties
        } else {
            dict incr counts [regsub {_[0-9]+$} [string map {buf_2 buf2 buf_4 buf4} $master] {}]
        }
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [list $cluster [format %.0f $x] [format %.0f $y] [region_of $x $y]]
    foreach kind [concat [string map {buf_2 buf2 buf_4 buf4} $kinds] {{core flops} {link flops} {fabric flops} ties}] {
        lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    }
    lappend rows $row
}

set widths [lmap title $header { string length $title }]
foreach row $rows {
    set index 0
    foreach value $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
        incr index
    }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {values} {
    set index 0
    set cells {}
    foreach value $values {
        lappend cells [format "%-*s" [lindex $::widths $index] $value]
        incr index
    }
    return [string trimright [join $cells "  "]]
}
puts $rule
puts [line $header]
puts $rule
foreach row $rows { puts [line $row] }
puts $rule

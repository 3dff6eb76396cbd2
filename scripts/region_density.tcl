read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)

# REGIONS
# The west end up to the first column's gap, each bank column from its gap to the next, and the
# east end from the last macro's east edge. A region's density is the cell area (taps left out)
# over its area outside the macros.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set gap   [expr {round(80.04 * $dbu)}]

set columns {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
        lappend columns [[$inst getBBox] xMin]
    }
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] != 4} { error "region_density: [llength $columns] macro columns, not 4" }
set macro_width [expr {[[lindex $macros 0] xMax] - [[lindex $macros 0] xMin]}]

set edges [list [$core xMin]]
foreach column $columns { lappend edges [expr {$column - $gap}] }
lappend edges [expr {[lindex $columns end] + $macro_width}] [$core xMax]
set names {west bank0 bank1 bank2 bank3 east}

proc overlap {a0 a1 b0 b1} { return [expr {max(0, min($a1, $b1) - max($a0, $b0))}] }

foreach name $names x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set area [expr {double($x1 - $x0) * ([$core yMax] - [$core yMin])}]
    foreach box $macros {
        set area [expr {$area - double([overlap $x0 $x1 [$box xMin] [$box xMax]]) * [overlap [$core yMin] [$core yMax] [$box yMin] [$box yMax]]}]
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        lassign [$inst getLocation] x y
        set centre [expr {$x + [$master getWidth] / 2}]
        if {$centre < $x0 || $centre >= $x1} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
    puts [format "DENSITY %-6s x %7.1f to %7.1f um: %5d cells, %8.0f um2 of %8.0f um2 free, %4.1f%%" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count [expr {$cells / $dbu / $dbu}] \
        [expr {$area / $dbu / $dbu}] [expr {100.0 * $cells / $area}]]
}

source flow/load.tcl

# The hand-off constraints hold scan by case analysis in every mode, as sign-off reads them.
unset flow_scan_free
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The abstract is written once, with the functional constraints loaded.
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

    # The top level joins the met5 straps at their ends and routes met5 between them, so the
    # met5 obstruction covers the straps alone, each cut back by one met5 pitch from both ends.
    # A top-level strap of met5's width then lands a square on the end and keeps the spacing.
    # The landings on the SRAM ring bars are obstructed as drawn, which closes the channels
    # between the straps over each bank column's ring bars.
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer met5]
    set cut_back [$layer getPitch]
    set strap_rects {}
    set straps 0
    set landings 0
    foreach net_name {VPWR VGND} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
                set west [$box xMin]
                set east [$box xMax]
                if {[$box getDX] > [$box getDY]} {
                    set west [expr {$west + $cut_back}]
                    set east [expr {$east - $cut_back}]
                    incr straps
                } else {
                    incr landings
                }
                set west [expr {double($west) / $units}]
                set east [expr {double($east) / $units}]
                set south [expr {double([$box yMin]) / $units}]
                set north [expr {double([$box yMax]) / $units}]
                lappend strap_rects [list $south $west "     RECT  $west $south $east $north ;"]
            }
        }
    }
    puts "VIEW met5 obstruction on $straps straps, cut back [expr {double($cut_back) / $units}] um at each end, and $landings ring landings"

    # Swap the whole-die met5 rectangle that the writer gives for the strap and landing rectangles.
    set channel [open $::env(OUT_LEF) r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set start [lsearch -exact -start [lsearch -exact $lines "  OBS"] $lines "    LAYER met5 ;"]
    if {$start < 0} { error "abstract: no met5 obstruction in $::env(OUT_LEF)" }
    set end [expr {$start + 1}]
    while {[string match "*RECT *" [lindex $lines $end]]} { incr end }
    set lines [lreplace $lines [expr {$start + 1}] [expr {$end - 1}] {*}[lmap rect [lsort -real -index 0 [lsort -real -index 1 $strap_rects]] { lindex $rect 2 }]]
    set channel [open $::env(OUT_LEF) w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "VIEW abstract written to $::env(OUT_LEF)"
}
write_sdc -digits 4 $::env(OUT_SDC)
puts "VIEW constraints written to $::env(OUT_SDC)"

#!/usr/bin/env tclsh
lassign $argv def_path out_path
if {$out_path eq ""} {
    puts stderr "usage: feed_points.tcl DEF OUT_TOML"
    exit 1
}
set nets {VPWR VGND}

# READ STRAPS
set channel [open $def_path r]
set units 1000
set in_special 0
set net ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { continue }
    if {!$in_special} {
        if {[string match "SPECIALNETS *" $line]} { set in_special 1 }
        continue
    }
    if {[string match "END SPECIALNETS*" $line]} { break }
    if {[regexp {^\s*- (\S+)} $line -> net]} { continue }
    if {[lsearch -exact $nets $net] < 0} { continue }
    if {![regexp {met5 \d+ .*STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x1 y1 x2 y2]} { continue }
    if {$x2 eq "*"} { set x2 $x1 }
    if {$y2 eq "*"} { set y2 $y1 }
    # The landings on the SRAM ring bars run north to south for about 22 um and feed nothing.
    if {$x1 == $x2 && abs($y2 - $y1) < 50 * $units} { continue }
    if {$y1 != $y2} {
        puts stderr "feed_points: $net has a met5 strap that is not east to west at x = $x1"
        exit 1
    }
    lappend straps($net) [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1]
}
close $channel

# WRITE SOURCES
# The top level joins every strap at both ends, so each end on the strap's centre line is a feed point.
set out [open $out_path w]
puts $out "# Feed points written by scripts/feed_points.tcl from [file tail $def_path] (make feed-points)"
puts $out {[power]}
foreach net $nets {
    if {![info exists straps($net)]} {
        puts stderr "feed_points: no met5 strap of $net in $def_path"
        exit 1
    }
    set points {}
    foreach strap [lsort -integer -index 2 $straps($net)] {
        lassign $strap west east y
        foreach x [list $west $east] {
            lappend points [format {["met5", %.2f, %.2f]} [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    puts $out "sources.$net = \["
    puts $out "    [join $points ",\n    "]"
    puts $out "\]"
    puts "feed_points: $net [llength $straps($net)] straps, [llength $points] points"
}
close $out

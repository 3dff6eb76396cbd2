if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/check_eco_pins.tcl ECO.def BASE.def PIN_TABLE.csv"
    exit 2
}
lassign $argv eco_def base_def pin_table
set moved_pattern pix_*

proc fail_run {message} {
    puts "FAIL eco_pins: $message"
    exit 1
}

# Pins of a DEF: name -> {layer box placement orientation centre_x centre_y}, in microns
proc read_pins {path} {
    if {[catch {open $path r} channel]} { fail_run "cannot read $path" }
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} { fail_run "$path has no UNITS line" }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} {
        fail_run "$path has no DIEAREA from the origin"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { fail_run "$path has no PINS section" }

    set pins {}
    foreach entry [lrange [split [regsub -all {\n\s*- } $section "\x01"] "\x01"] 1 end] {
        set name [lindex [split $entry] 0]
        if {[regexp {USE (POWER|GROUND)} $entry]} continue
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {[llength $shapes] != 6} {
            fail_run "$name in $path has [expr {[llength $shapes] / 6}] shapes, not one"
        }
        if {![regexp {(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            fail_run "$name in $path is not placed"
        }
        lassign $shapes -> layer x0 y0 x1 y1
        if {$orient ne "N"} { fail_run "$name in $path has the orientation $orient" }
        set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $dbu}]
        set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]
        dict set pins $name [list $layer [list $x0 $y0 $x1 $y1] [list $x $y] $centre_x $centre_y]
    }
    return [list [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}] $pins]
}

lassign [read_pins $eco_def] die_width die_height eco_pins
lassign [read_pins $base_def] base_width base_height base_pins
set west_end [expr {$die_width / 5.0}]
set problems {}

if {$die_width != $base_width || $die_height != $base_height} {
    lappend problems "the die is $die_width x $die_height um, the base's $base_width x $base_height um"
}
foreach name [dict keys $base_pins] {
    if {![dict exists $eco_pins $name]} { lappend problems "$name is missing" }
}
foreach name [dict keys $eco_pins] {
    if {![dict exists $base_pins $name]} { lappend problems "$name is not a pin of the base" }
}

# MOVED PINS
# Each on met2, touching the north edge within its west fifth, at the table's offset.
set table {}
if {[catch {open $pin_table r} channel]} { fail_run "cannot read $pin_table" }
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line ,] name edge order offset layer
    if {[string match $moved_pattern $name]} { dict set table $name [list $edge $order $offset $layer] }
}
close $channel

set moved {}
dict for {name pin} $eco_pins {
    if {![string match $moved_pattern $name]} continue
    lassign $pin layer box place x y
    if {$layer ne "met2" || abs($y - ($die_height - 0.245)) > 0.01 || $x >= $west_end} {
        lappend problems [format "%s on %s at (%.2f, %.2f) um, not on the north edge's west fifth" $name $layer $x $y]
        continue
    }
    if {![dict exists $table $name]} {
        lappend problems "$name has no row in $pin_table"
        continue
    }
    lassign [dict get $table $name] edge order offset table_layer
    if {$edge ne "north" || $table_layer ne $layer || abs($offset - $x) > 0.005} {
        lappend problems [format "%s at %.3f um on %s, the table's %s %.3f um on %s" $name $x $layer $edge $offset $table_layer]
    }
    lappend moved [list $name $x $order]
}
set by_place [lmap pin [lsort -real -index 1 $moved] { lindex $pin 0 }]
set by_table [lmap pin [lsort -integer -index 2 $moved] { lindex $pin 0 }]
if {$by_place ne $by_table} {
    lappend problems "the moved pins are not in the table's order"
}

# OTHER PINS
# Every other pin keeps the base's layer, shape and place exactly.
dict for {name pin} $eco_pins {
    if {[string match $moved_pattern $name] || ![dict exists $base_pins $name]} continue
    lassign $pin layer box place x y
    lassign [dict get $base_pins $name] base_layer base_box base_place base_x base_y
    if {[list $layer $box $place] ne [list $base_layer $base_box $base_place]} {
        lappend problems [format "%s on %s at (%.2f, %.2f) um, the base's on %s at (%.2f, %.2f) um" \
            $name $layer $x $y $base_layer $base_x $base_y]
    }
}

if {[llength $problems]} {
    puts "FAIL eco_pins: [llength $problems] problems, such as [join [lrange $problems 0 4] {; }]"
    exit 1
}
puts [format "PASS eco_pins: %d pins, %d moved to the north edge's west fifth in table order, %d as in the base" \
    [dict size $eco_pins] [llength $moved] [expr {[dict size $eco_pins] - [llength $moved]}]]

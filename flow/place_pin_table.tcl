# Places the ports that match pattern at the offsets of a committed pin table. Each shape
# touches the die edge and is a little larger than the layer's least area: 0.14 x 0.49 um on
# met2 and 0.80 x 0.30 um on met3.
proc place_pins_from_table {table {pattern *}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set die_width  [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]

    set channel [open $table r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 1] ne "pin,edge,order,offset_um,layer"} {
        error "pin table $table: unexpected column line '[lindex $lines 1]'"
    }

    set placed {}
    foreach line [lrange $lines 2 end] {
        lassign [split $line ,] pin edge order offset layer
        if {![string match $pattern $pin]} continue
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin table $table: $pin is no port of the design"
        }
        switch $edge {
            west  { set location [list 0.40 $offset];                         set size {0.80 0.30} }
            east  { set location [list [expr {$die_width - 0.40}] $offset];   set size {0.80 0.30} }
            south { set location [list $offset 0.245];                        set size {0.14 0.49} }
            north { set location [list $offset [expr {$die_height - 0.245}]]; set size {0.14 0.49} }
            default { error "pin table $table: $pin on an unknown edge '$edge'" }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        lappend placed $pin
    }

    # Every signal port that the pattern names must have its row
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
        if {$name ni $placed} {
            error "pin table $table: no row for $name"
        }
    }
    return [llength $placed]
}

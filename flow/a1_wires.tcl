# Wire length in um for each routing layer, and vias for each cut layer, of a net's wiring
proc wire_table {net} {
    set table [dict create]
    if {[$net getWire] eq "NULL"} { return $table }
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} { dict incr table [$layer getName] }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $table $layer]} { dict set table $layer 0.0 }
            dict set table $layer [expr {[dict get $table $layer] + max([$shape getDX], [$shape getDY]) / 1000.0}]
        }
    }
    return $table
}

proc write_wire_tables {file nets} {
    set channel [open $file w]
    puts $channel "net\tlayer\tamount"
    foreach net $nets {
        dict for {layer amount} [wire_table $net] {
            puts $channel [format "%s\t%s\t%s" [$net getName] $layer [expr {[string is integer $amount] ? $amount : [format %.2f $amount]}]]
        }
    }
    close $channel
}

source flow/eco_load.tcl
read_corner_parasitics [file rootname $::env(IN_FILE)]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# BASE CELLS
# The base's cells, with their masters and places, are kept for the changed-cell count.
remove_fillers
set base_file $::env(STAGE_DIR)/base_cells.txt
set channel [open $base_file w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

global_route -start_incremental

# PINS
# Only the ports that the pattern names move, to the places of the ECO's pin table. Each shape
# touches the die edge at the size that the base's pins have.
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set channel [open $::env(ECO_PIN_TABLE) r]
set rows [lsearch -all -inline -not -glob [split [string trim [read $channel]] \n] #*]
close $channel
if {[lindex $rows 0] ne "pin,edge,order,offset_um,layer"} {
    error "eco_place: $::env(ECO_PIN_TABLE) has the columns '[lindex $rows 0]'"
}

set moved_nets {}
set moved_inputs {}
foreach row [lrange $rows 1 end] {
    lassign [split $row ,] pin edge order offset layer
    if {![string match $::env(ECO_PINS) $pin]} continue
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
        error "eco_place: $pin of the pin table is no port"
    }
    switch $edge {
        west  { set location [list 0.40 $offset];                         set size {0.80 0.30} }
        east  { set location [list [expr {$die_width - 0.40}] $offset];   set size {0.80 0.30} }
        south { set location [list $offset 0.245];                        set size {0.14 0.49} }
        north { set location [list $offset [expr {$die_height - 0.245}]]; set size {0.14 0.49} }
        default { error "eco_place: $pin on the edge '$edge'" }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    lappend moved_nets [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} { lappend moved_inputs $pin }
}

# place_pin must leave each moved port with its new shape alone.
foreach net $moved_nets {
    foreach bterm [$net getBTerms] {
        set shapes 0
        foreach bpin [$bterm getBPins] { incr shapes [llength [$bpin getBoxes]] }
        if {$shapes != 1} {
            error "eco_place: [$bterm getName] has $shapes pin shapes"
        }
    }
}
puts "ECO [llength $moved_nets] pins moved from $::env(ECO_PIN_TABLE)"

# PIN DIODES
# Each moved input takes its diode along to the free site nearest its new place. The diodes
# are fixed, so the legalization below leaves them where they land.
source flow/place_pin_diodes.tcl
puts "ECO [llength [place_pin_diodes $moved_inputs]] pin diodes moved beside their pins"

foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_slacks
report_port_budgets $::env(STAGE_DIR)/budgets_pins_moved.rpt

# REPAIR
# Registers, clock gates, clock buffers and macros stay as the base has them, and so do the
# SRAM pin drivers, which are dont_touch already. Every net but the moved ones is held as
# well, because the rest of the layout met its design rules at sign-off with extracted wires,
# and global-route estimates would have repair add cells there.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    set hold [expr {[$master isBlock] || [$master isSequential]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set hold 1 }
    }
    if {$hold} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net $moved_nets { $net setDoNotTouch 0 }
set held_nets {}
foreach net [$block getNets] {
    if {$net in $moved_nets || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "ECO [llength $held_cells] cells and [llength $held_nets] nets held in repair"

global_route -start_incremental
repair_design
foreach net $held_nets { $net setDoNotTouch 0 }

# Timing repair runs only where an endpoint misses, and then on the failing paths alone,
# because the repair otherwise resizes cells across the whole block (over a thousand on paths
# that met) to gain slack in hand.
estimate_parasitics -global_routing
foreach {check options} {max {-setup -setup_margin 0.0} min {-hold -hold_margin 0.0 -hold_missed_only}} {
    set missed [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts "ECO [llength $missed] endpoints miss [expr {$check eq "max" ? "setup" : "hold"}]"
    if {[llength $missed]} {
        repair_timing {*}$options -few_cells -skip_cell_moves
    }
}
foreach inst $held_cells { $inst setDoNotTouch 0 }

# LEGALIZE
legalize_changed_cells $base_file
check_placement -verbose
global_connect

# Every net on a new, resized or moved cell loses its wires and is routed again.
set changes [report_changed_cells $base_file $::env(ECO_CELL_LIMIT)]
foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
        set inst [$block findInst $name]
        puts "ECO $kind $name [[$inst getMaster] getName] at [$inst getLocation]"
    }
}
set rerouted [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO [dict size $rerouted] nets of changed cells rerouted"
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_slacks
report_port_budgets $::env(STAGE_DIR)/budgets.rpt

save_eco_stage

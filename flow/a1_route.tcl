set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# A scratch session from the patched DEF: the router moves every net that it may route, so all
# nets but the changed ones become special wiring, which it keeps as it is.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(IN_FILE)
set block [ord::get_db_block]

set changed [dict create]
set channel [open $::env(CHANGED_NETS) r]
foreach line [split [string trim [read $channel]] \n] {
    dict set changed [lindex [split $line \t] 0] 1
}
close $channel

# HELD NETS
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend held_wires $swire
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "A1 held wires [llength $held_wires], changed nets [dict size $changed]"

# ROUTING
# The changed nets stay on met1 to met3, below the straps and the long met4 wiring.
set_routing_layers -signal met1-met3
global_route -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 0

proc router_violations {report_file} {
    if {![file exists $report_file]} { return 0 }
    set report [open $report_file r]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# A net that breaks an antenna rule gets a bridge on a higher layer near the gate, since no
# diode can be added in metal alone.
set antennas [check_antennas -report_file $stage_dir/antenna_first.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 0
}
set violations [router_violations $stage_dir/route_drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "ROUTE $violations router violations"
puts "ROUTE $antennas antenna violations"

# WIRE PER LAYER
source flow/a1_wires.tcl
set routed {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "A1: changed net $name has no wiring" }
    lappend routed $net
}
write_wire_tables $stage_dir/wire_after.tsv $routed

# Only the changed nets' wiring leaves this session. The held wiring is dropped before the DEF
# is written, since the DEF writer cannot give special wiring a box that is odd in both
# directions.
foreach swire $held_wires { odb::dbSWire_destroy $swire }
write_def $stage_dir/scratch.def
puts "STAGE $::env(STAGE) saved in $stage_dir"
if {$violations > 0 || $antennas > 0} { error "A1: the changed nets are not routed clean" }

source flow/eco_load.tcl

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
puts "ROUTE [check_wiring] wiring faults"
puts "ROUTE [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] antenna violations"

save_eco_stage

# CHANGED CELLS
set changes [report_changed_cells $::env(ECO_BASE_CELLS) $::env(ECO_CELL_LIMIT)]
set channel [open $::env(STAGE_DIR)/changed_cells.txt w]
foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
        set inst [[ord::get_db_block] findInst $name]
        puts $channel [expr {$inst eq "NULL" ? "$kind $name" : "$kind $name [[$inst getMaster] getName]"}]
    }
}
close $channel

# NETLIST
set fill_cells {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend fill_cells [$master getName] }
}
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$::env(ECO_DESIGN).v

# PARASITICS
# One extraction a corner, as for the base. The database was saved before, because extraction
# drops the router's patches.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/$::env(ECO_DESIGN).$corner.spef
}
read_corner_parasitics $::env(STAGE_DIR)/$::env(ECO_DESIGN)

# TIMING
report_clock_slacks
report_port_budgets $::env(STAGE_DIR)/budgets.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach ports {pix_* {ltx_* lrx_*}} {
    report_checks -from [get_ports -filter "direction == input" $ports] -path_delay max -corner slow -fields {slew cap} -digits 3
    report_checks -to [get_ports -filter "direction == output" $ports] -path_delay max -corner slow -fields {slew cap} -digits 3
}
report_design_area

foreach {check name} {max_slew slew max_capacitance capacitance max_fanout fanout} {
    set report $::env(STAGE_DIR)/$check.rpt
    report_check_types -$check -violators -digits 3 > $report
    set channel [open $report r]
    set count [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    puts "LIMITS $name violations $count"
}

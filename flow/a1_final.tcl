source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set stage_dir $::env(STAGE_DIR)
set design $::env(A1_DESIGN)
set block [ord::get_db_block]

# CHECKS
# The fill is the start's, so no filler is placed here.
check_placement -verbose
detailed_route -check_only -output_drc $stage_dir/drc.rpt
puts "ROUTE [check_wiring] wiring faults"
puts "ROUTE [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"

write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "STAGE $::env(STAGE) saved in $stage_dir"

# NETLIST
set fill_cells {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend fill_cells [$master getName] }
}
write_verilog -remove_cells $fill_cells $stage_dir/$design.v

# PARASITICS
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $stage_dir/$design.$corner.spef
}
read_spef -corner slow $stage_dir/$design.slow.spef
read_spef -corner fast $stage_dir/$design.fast.spef

# TIMING
report_clock_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout slew cap} -digits 3

# Every path through a changed net, setup at the slow corner and hold at the fast one
set channel [open $::env(CHANGED_NETS) r]
set changed {}
foreach line [split [string trim [read $channel]] \n] { lappend changed [lindex [split $line \t] 0] }
close $channel
set worst [dict create max "" min ""]
foreach name $changed {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq "" || [string match spare_*_tie_* $name]} continue
    foreach {check corner} {max slow min fast} {
        foreach path [find_timing_paths -through $net -path_delay $check -corner $corner -group_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            puts [format "A1 %s %-40s %s %8.3f ns" [expr {$check eq "max" ? "setup" : "hold"}] $name \
                [get_full_name [$path endpoint]] $slack]
            if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} { dict set worst $check $slack }
        }
    }
}
puts "A1 changed paths: worst setup [dict get $worst max] ns, worst hold [dict get $worst min] ns"
report_checks -through [get_nets a1_irq_status_3_next] -path_delay min -corner fast -digits 3
report_checks -through [get_nets a1_link_in_reset] -path_delay min -corner fast -digits 3

foreach {check name} {max_slew slew max_capacitance capacitance max_fanout fanout} {
    set report $stage_dir/$check.rpt
    report_check_types -$check -violators -digits 3 > $report
    set channel [open $report r]
    set count [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
    puts "LIMITS $name violations $count"
}
report_design_area

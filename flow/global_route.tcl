source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# CAPACITY
# met1 keeps a little room for the cells' pins. met3 carries the channel's east-west buses
# and the clock trunk, and any reserve on it left the channel over capacity, so it has none.
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10

global_route

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

# TIMING
# Repairs on global-route parasitics, then every net is routed again so that the congestion
# report covers the repaired netlist.
estimate_parasitics -global_routing
report_clock_slacks
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05 -hold_missed_only

# Timing repair can leave a buffer driving a long net, and the extracted wire reads slower
# than this estimate: one such net reached 1.079 ns against the 1 ns limit at sign-off. A
# last pass with a 20% slew margin buffers such nets.
repair_design -slew_margin 20
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slacks
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_design_area

save_stage

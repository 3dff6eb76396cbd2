source flow/eco_load.tcl

# ROUTE
# Only the nets whose wires the placement stage removed are routed. The router may still
# move neighbouring wires to make way.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# ANTENNAS
# Long rerouted nets can break the antenna rules again, so each round of diodes is followed
# by another route, up to three times.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_$round.rpt]
    puts "ROUTE antenna round $round: $violations violations"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    legalize_changed_cells $::env(ECO_BASE_CELLS)
    global_connect
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
}
check_wiring

save_eco_stage

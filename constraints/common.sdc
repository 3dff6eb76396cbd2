# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it is timed with a wider derate at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# The block's timing views are written without the driving cell, which names the slow
# library and would be counted into every arc at the other corners.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# TRANSITION
# The SRAM view limits its address and mask pins to 0.04 ns from 10% to 90%, about 0.030 ns in
# the cells' 20% to 80% terms. Each such pin has a clkinv_16 of its own beside it and is held
# to the view's limit. The flow reads a copy of the view without that limit, because repair
# runs before those drivers exist and would stop at the slow corner.
set_max_transition 1.000 [current_design]

# PORT BUDGETS
# Every delay counts from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc port_budget {clock delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.000 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.000 $outputs
    }
}

# Chains 0 to 5 shift on clk_core, chain 6 on clk_link and chain 7 on clk_fabric.
proc scan_budgets {share periods} {
    lassign $periods core_period link_period fabric_period
    foreach chain {0 1 2 3 4 5} {
        port_budget clk_core [expr {$share * $core_period}] [get_ports scan_in[$chain]] [get_ports scan_out[$chain]]
    }
    port_budget clk_link   [expr {$share * $link_period}]   [get_ports scan_in[6]] [get_ports scan_out[6]]
    port_budget clk_fabric [expr {$share * $fabric_period}] [get_ports scan_in[7]] [get_ports scan_out[7]]
    port_budget clk_core   [expr {$share * $core_period}]   [get_ports {scan_mode scan_en}] {}
}

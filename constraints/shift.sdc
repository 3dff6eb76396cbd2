# CLOCKS
# Scan shift runs every clock port at 25 MHz from the tester.
set shift_period 40.000

create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_link   -period $shift_period [get_ports clk_link]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# MODE
# Scan mode holds the synchronized resets released and the SRAMs deselected, and scan_en
# selects the shift path of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# PORTS
# In shift every port is budgeted at half the shift period of its own clock.
set half_period [expr {0.50 * $shift_period}]

port_budget clk_core $half_period \
    [get_ports {pix_tvalid pix_tdata[*] pix_tkeep[*] pix_tlast pix_tuser pix_tdest[*] rst_core_n}] \
    [get_ports pix_tready]

port_budget clk_link $half_period \
    [get_ports {ltx_ready lrx_valid lrx_data[*] lrx_be[*] lrx_first lrx_last rst_link_n}] \
    [get_ports {ltx_valid ltx_data[*] ltx_be[*] ltx_first ltx_last ltx_abort lrx_ready}]

port_budget clk_fabric $half_period \
    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}] \
    [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

scan_budgets 0.50 [list $shift_period $shift_period $shift_period]

# CROSSINGS
# In shift every clock runs at the shift period, which bounds each crossing and each reset port.
set crossing_bound $shift_period
set core_period    $shift_period
set link_period    $shift_period
set fabric_period  $shift_period
source constraints/crossings.sdc

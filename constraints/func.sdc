# CLOCKS
# Each level's periods stand in its design file, read from there: design.json for the 79 MHz
# revisions, the file that DESIGN_FILE names for another speed grade.
proc design_clock_period {port} {
    set file design.json
    if {[info exists ::env(DESIGN_FILE)]} { set file $::env(DESIGN_FILE) }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "\"port\": *\"$port\",\\s*\"period_ns\": *(\[0-9.\]+)" $text -> period]} {
        error "no period_ns for $port in $file"
    }
    return $period
}
set core_period   [design_clock_period clk_core]
set link_period   [design_clock_period clk_link]
set fabric_period [design_clock_period clk_fabric]

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_link   -period $link_period   [get_ports clk_link]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# Setup uncertainty is 3% of each period, rounded up to the picosecond.
foreach {clock period} [list clk_core $core_period clk_link $link_period clk_fabric $fabric_period] {
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period - 1e-6) / 1000.0}] [get_clocks $clock]
}
set_clock_uncertainty -hold  0.050 [all_clocks]

# MODE
# Functional mode holds scan off. Capture cycles run at these clocks and are timed here too.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# PIXEL BUS
port_budget clk_core [expr {0.40 * $core_period}] \
    [get_ports {pix_tvalid pix_tdata[*] pix_tkeep[*] pix_tlast pix_tuser pix_tdest[*]}] \
    [get_ports pix_tready]

# LINK
port_budget clk_link [expr {0.45 * $link_period}] \
    [get_ports {ltx_ready lrx_valid lrx_data[*] lrx_be[*] lrx_first lrx_last}] \
    [get_ports {ltx_valid ltx_data[*] ltx_be[*] ltx_first ltx_last ltx_abort lrx_ready}]

# AHB-LITE AND INTERRUPT
port_budget clk_fabric [expr {0.55 * $fabric_period}] \
    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
    [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# RESETS
# rst_fabric_n is the fabric's bus reset and is released in step with clk_fabric.
port_budget clk_fabric [expr {0.50 * $fabric_period}] [get_ports rst_fabric_n] {}
port_budget clk_core   [expr {0.50 * $core_period}]   [get_ports rst_core_n] {}
port_budget clk_link   [expr {0.50 * $link_period}]   [get_ports rst_link_n] {}

# SCAN
scan_budgets 0.50 [list $core_period $link_period $fabric_period]

# The layout flow leaves scan_en and scan_mode free so that scan_en gets its buffer tree and
# the shift paths get hold repair. Both are quasi-static and fan out to every domain, so their
# own paths are not timed there. Sign-off never sets flow_scan_free.
if {[info exists ::flow_scan_free]} {
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# CROSSINGS
set crossing_bound $core_period
source constraints/crossings.sdc

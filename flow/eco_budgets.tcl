source flow/eco_load.tcl
read_corner_parasitics [file rootname $::env(IN_FILE)]

# The base layout, with its own extraction, at the new budgets
report_port_budgets $::env(STAGE_DIR)/budgets.rpt
report_clock_slacks
foreach ports {pix_* {ltx_* lrx_*}} {
    report_checks -from [get_ports -filter "direction == input" $ports] -path_delay max -corner slow -fields {slew cap} -digits 3
    report_checks -to [get_ports -filter "direction == output" $ports] -path_delay max -corner slow -fields {slew cap} -digits 3
}

# The worst path between two points of a routed layout at one corner, for the run records:
# CHECK_DEF, CHECK_SDC, CHECK_SPEF and CORNER_LIB as for the clock report, FROM and TO as
# names that get_ports or get_pins take.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

proc points {name} {
    set found [get_ports -quiet $name]
    if {![llength $found]} { set found [get_pins -quiet $name] }
    if {![llength $found]} {
        puts "FAIL report_path: nothing is named $name"
        exit 1
    }
    return $found
}
set paths [find_timing_paths -from [points $::env(FROM)] -to [points $::env(TO)] -path_delay max]
if {![llength $paths]} {
    puts "FAIL report_path: no path from $::env(FROM) to $::env(TO)"
    exit 1
}
report_checks -from [points $::env(FROM)] -to [points $::env(TO)] -path_delay max -fields {fanout cap slew} -digits 3

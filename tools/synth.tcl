set_thread_count $env(THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units, and the SRAM view comes last.
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_LIB)
read_lef -tech $env(TECH_LEF)
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
# Every register of the RTL stays, in its own polarity, so that the equivalence and sign-off
# checks can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set top $env(DESIGN_TOP)
read_rtl -top $top -parameter NUM_STREAMS=$env(NUM_STREAMS) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# A command that fails in the SDC is only a warning here, so a design file that the SDC cannot
# read would leave the design untimed and built for area.
if {[llength [all_clocks]] != 3} {
    error "synthesis: [llength [all_clocks]] clocks after $env(SYNTH_SDC), expected 3"
}

# BUILD
# The stages folder guides the equivalence check.
set out_dir $env(SYNTH_DIR)
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 5 -format end

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

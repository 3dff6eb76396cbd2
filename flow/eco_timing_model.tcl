set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, so that each view has its own corner's delays alone.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(IN_FILE)

set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

write_timing_model -library_name $::env(ECO_DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN_TOP) $::env(OUT_LIB)
puts "VIEW $::env(CORNER) written to $::env(OUT_LIB)"

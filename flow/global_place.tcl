source flow/load.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal met1-met4 -clock met1-met4

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4


# PIXEL INPUT STAGE
# The pixel input register, the skid buffer and their port buffers are kept in the north-west
# corner beside the pix_ pins. The same registers serve the pixel bus when it moves to the
# north edge's west fifth, so the corner is near both.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set pixel_width 120.0

set region [odb::dbRegion_create $block pixel_input]
odb::dbBox_create $region [$core xMin] [expr {([$core yMin] + [$core yMax]) / 2}] \
    [expr {[$core xMin] + round($pixel_width * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region pixel_input]

set pixel_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_line_writer\.(input_fields|input_valid|input_ready|skid_|pix_tready|u_entry[01]_gate)} [$inst getName]]} {
        lappend pixel_cells $inst
    }
}
foreach port [get_ports pix_*] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
            lappend pixel_cells [$iterm getInst]
        }
    }
}
foreach inst $pixel_cells {
    $group addInst $inst
}
puts "PIXEL [llength $pixel_cells] cells in the north-west corner"

# PLACEMENT
# Cells take a small share of the free core. At a target density of 0.55 the channel between
# bank columns 1 and 2 came out over its routing capacity. At 0.45 the link registers spread
# so far that the link tree's latency ate the bound on the rst_link_n crossing.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# Timing-driven placement removed the port buffer of rst_fabric_n in one netlist and left the
# port on a gate. Any input that reaches logic other than one buffer or inverter gets a buffer,
# inside the core next to its pin, and the detailed placement legalizes it.
set core [[ord::get_db_block] getCoreArea]
set port_buffers 0
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first_load [[[lindex $loads 0] getInst] getMaster]
    set buffered [regexp {__(buf|clkbuf|inv|clkinv)_} [$first_load getName]]
    if {[llength $loads] == 1 && $buffered} continue
    set pin [[[ord::get_db_block] findBTerm $name] getBBox]
    lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx0 cy0 cx1 cy1
    set x [expr {min(max(($x0 + $x1) / 2, $cx0 + 2000), $cx1 - 2000) / double($dbu)}]
    set y [expr {min(max(($y0 + $y1) / 2, $cy0 + 2000), $cy1 - 2000) / double($dbu)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
        -load_pins [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $name]] -filter "direction == input"] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    puts "PORT $name buffered again"
    incr port_buffers
}
puts "PORT $port_buffers inputs buffered after placement"

estimate_parasitics -placement
report_clock_slacks

save_stage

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


# AHB-LITE REGISTER REGION
# The fabric-domain registers of the register block and of the register crossing, with the
# port buffers of the fabric pins, are held in a region on the south edge beside those pins.
# Left free, the core-side fan-out pulled them up to 1.7 mm west. The spare stage puts the
# fabric spare flops into the same region, within 100 um of every register there.
set fabric_ports [get_ports {ahb_* irq clk_fabric rst_fabric_n}]
set pins_west [$core xMax]
set pins_east [$core xMin]
foreach port $fabric_ports {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set pins_west [expr {min($pins_west, [$box xMin])}]
    set pins_east [expr {max($pins_east, [$box xMax])}]
}

set fabric_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^u_(ahb_registers|register_crossing)\.} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[clock_source [$clock_pin getNet]] eq "clk_fabric"} { lappend fabric_cells $inst }
}
set fabric_registers [llength $fabric_cells]
foreach port $fabric_ports {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
            lappend fabric_cells [$iterm getInst]
        }
    }
}

# The region spans the pins with 10 um to spare at each end and is as tall as the cells need
# at 40% of its area. The rest is room for the spare clusters and for the logic between the
# registers, which the placer may also put inside.
set fabric_area 0.0
foreach inst $fabric_cells {
    set master [$inst getMaster]
    set fabric_area [expr {$fabric_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fabric_x0 [expr {max([$core xMin], $pins_west - 10 * $dbu)}]
set fabric_x1 [expr {min([$core xMax], $pins_east + 10 * $dbu)}]
set fabric_rows [expr {int(ceil($fabric_area / 0.40 / ($fabric_x1 - $fabric_x0) / $row_height))}]
set fabric_y0 [$core yMin]
set fabric_y1 [expr {$fabric_y0 + $fabric_rows * $row_height}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $fabric_x0 && [$box xMin] < $fabric_x1 && [$box yMax] > $fabric_y0 && [$box yMin] < $fabric_y1} {
        error "global_place: the AHB-Lite register region overlaps [$inst getName]"
    }
}

set region [odb::dbRegion_create $block ahb_registers]
odb::dbBox_create $region $fabric_x0 $fabric_y0 $fabric_x1 $fabric_y1
set group [odb::dbGroup_create $region ahb_registers]
foreach inst $fabric_cells {
    $group addInst $inst
}
puts [format "REGION ahb_registers (%.1f, %.1f) to (%.1f, %.1f) um: %d fabric registers and %d port buffers, %.0f um2" \
    [expr {$fabric_x0 / double($dbu)}] [expr {$fabric_y0 / double($dbu)}] [expr {$fabric_x1 / double($dbu)}] \
    [expr {$fabric_y1 / double($dbu)}] $fabric_registers [expr {[llength $fabric_cells] - $fabric_registers}] \
    [expr {$fabric_area / double($dbu) / $dbu}]]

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

# INPUT BUFFERS AT THE PINS
# Each input's buffer is moved to the core's edge beside its pin, and the short net between
# them is kept from repair. Left where placement puts it, the buffer of an east link input
# stood up to 667 um in, and the block's own met3 on the port net then took most of the
# antenna allowance of the pin's diode, so that a top route of 160 um broke the rule.
set moved_buffers 0
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {__(clk)?buf_} [[$buffer getMaster] getName]]} continue
    set pin [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000 - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000 - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved_buffers
}
puts "PORT $moved_buffers input buffers moved beside their pins"

estimate_parasitics -placement
report_clock_slacks

save_stage

source flow/load.tcl
source flow/place_pin_diodes.tcl

# PORT BUFFERS
# Repair replaces the port buffers of the scan inputs, whose first flops lie far along the
# strip, with cells up to 545 um from the pin, so the block's own wire on the port net is long:
# the grade's scan_in[4] reached met4 and broke the antenna rule in the top-level trial with
# its one diode. Every signal input whose net reaches a cell more than 30 um from its pin gets a
# buffer beside the pin again, and its port net is then held from repair. The clock ports
# keep their trees.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [expr {30 * [$block getDefUnits]}]
set inset [expr {5 * [$block getDefUnits]}]
set rebuffered {}
foreach port [signal_inputs] {
    if {[string match clk_* $port]} continue
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *diode* [[$inst getMaster] getName]]} continue
        lappend loads [get_pins [string map {\\ {} [ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance > $reach} { set far 1 }
    }
    if {!$far} continue
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset) / double([$block getDefUnits])}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset) / double([$block getDefUnits])}]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
        -buffer_name port_buffer -net_name port_load
    $net setDoNotTouch 1
    lappend rebuffered $port
}
detailed_placement
puts "PORT [llength $rebuffered] inputs buffered beside their pins again: $rebuffered"

# PIN DIODES
# Every input pin gets a diode on the free site nearest to it, which guards the top level's
# wire to the pin. The diodes join the port nets only once the clock trees stand, because the
# port buffers of global placement and the clock trunk and tree builder each take over every
# load of a port's net, the diode included.
set diodes [place_pin_diodes [signal_inputs]]
puts "PORT [llength $diodes] diodes fixed beside the input pins"

save_stage

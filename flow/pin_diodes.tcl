source flow/load.tcl
source flow/place_pin_diodes.tcl

# PIN DIODES
# Every input pin gets a diode on the free site nearest to it, which guards the top level's
# wire to the pin. The diodes join the port nets only once the clock trees stand, because the
# port buffers of global placement and the clock trunk and tree builder each take over every
# load of a port's net, the diode included.
set diodes [place_pin_diodes [signal_inputs]]
puts "PORT [llength $diodes] diodes fixed beside the input pins"

save_stage

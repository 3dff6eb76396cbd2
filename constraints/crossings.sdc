# PAYLOAD FIFO
# Gray-coded write pointer into the link side, through its two-flop synchronizer. Every crossing
# is bounded by one period of the faster clock (crossing_bound, set by the mode), and hold is
# not checked between the clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_payload_fifo.u_wr_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_payload_fifo.u_wr_pointer_sync.meta*/D]

# Gray-coded read pointer back into the core side, through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins u_payload_fifo.u_rd_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_payload_fifo.u_rd_pointer_sync.meta*/D]

# A storage word is read on the link side only after its write pointer has passed the
# synchronizer, so the word has been steady for two link cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_payload_fifo.g_entry*] -to [get_clocks clk_link]
set_false_path -hold -from [get_cells u_payload_fifo.g_entry*] -to [get_clocks clk_link]

# HEADER QUEUE
# Gray-coded write pointer into the link side, through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_header_queue.u_wr_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_header_queue.u_wr_pointer_sync.meta*/D]

# Gray-coded read pointer back into the core side, through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins u_header_queue.u_rd_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_header_queue.u_rd_pointer_sync.meta*/D]

# A storage word is read on the link side only after its write pointer has passed the
# synchronizer, so the word has been steady for two link cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_header_queue.g_entry*] -to [get_clocks clk_link]
set_false_path -hold -from [get_cells u_header_queue.g_entry*] -to [get_clocks clk_link]

# RECEIVE FIFO
# Gray-coded write pointer into the core side, through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins u_receive_fifo.u_wr_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_receive_fifo.u_wr_pointer_sync.meta*/D]

# Gray-coded read pointer back into the link side, through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_receive_fifo.u_rd_pointer_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_receive_fifo.u_rd_pointer_sync.meta*/D]

# A storage word is read on the core side only after its write pointer has passed the
# synchronizer, so the word has been steady for two core cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_receive_fifo.g_entry*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_receive_fifo.g_entry*] -to [get_clocks clk_core]

# RESETS BETWEEN THE CORE AND LINK DOMAINS
# Each domain sees the other's synchronized reset through one two-flop synchronizer. The same
# reset net clears the other side's FIFO pointers, and the FIFOs rely on the flush coming no
# later than a read pointer change and at most one cycle after a write pointer change that the
# reset makes. That holds while the net reaches this synchronizer well within one period of its
# clock after it reaches the pointers, so half of the faster period bounds it.
set_max_delay [expr {$crossing_bound / 2.0}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_core_reset_at_link.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_core_reset_at_link.meta*/D]
set_max_delay [expr {$crossing_bound / 2.0}] -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins u_link_reset_at_core.meta*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_link_reset_at_core.meta*/D]

# PACKET END COUNT
# Gray-coded count of the packets whose last word the link port accepted, into the core side
# through its two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_pins u_tx_packetizer.u_end_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_tx_packetizer.u_end_sync.meta*/D]

# The core reset clears the count's reset synchronizer on the link side at any time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_link_transmit.u_core_reset_sync.*/RESET_B]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_link_transmit.u_core_reset_sync.*/RESET_B]

# REGISTER CROSSING
# The request is a level that the fabric raises and drops, through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_pins u_register_crossing.u_request_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins u_register_crossing.u_request_sync.meta*/D]

# The acknowledgment follows the request back, through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_register_crossing.u_acknowledge_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_register_crossing.u_acknowledge_sync.meta*/D]

# Address, direction and write data are held from before the request until the acknowledgment.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ahb_registers.core_address* u_ahb_registers.core_write*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_ahb_registers.core_address* u_ahb_registers.core_write*}] -to [get_clocks clk_core]

# Read data is held while the acknowledgment is high, and the fabric takes it only then.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_register_crossing.read_data*] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_cells u_register_crossing.read_data*] -to [get_clocks clk_fabric]

# INTERRUPT EVENTS
# Each core event flips a toggle that the fabric side synchronizes and compares.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_register_crossing.u_event_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_register_crossing.u_event_sync.meta*/D]

# The fabric side's synchronized toggles come back to the core, through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_pins u_register_crossing.u_event_return_sync.meta*/D]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins u_register_crossing.u_event_return_sync.meta*/D]

# ASYNCHRONOUS RESETS
# A reset port is asserted at any time, and its assertion clears its flops at once: the minimum
# reset length, four cycles of the slowest clock that must see the reset (Ports, packets and
# registers, section Resets), covers that latency. Its release must reach each synchronizer
# within one period of that synchronizer's own clock, so that the synchronizer sees it within
# the three cycles that the minimum length counts. Each bound is therefore the period of the
# clock that the endpoint's synchronizer runs on, and not the faster clock of the crossings above.

# rst_core_n clears the core reset synchronizer, which runs on clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_core_reset.stages*/RESET_B]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_core_reset.stages*/RESET_B]

# The fabric side watches rst_core_n through its reset synchronizer, which runs on clk_fabric.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_register_crossing.u_reset_sync.meta*/D]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_register_crossing.u_reset_sync.meta*/D]

# rst_link_n clears the link reset synchronizer, which runs on clk_link.
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n] -to [get_pins u_link_reset.stages*/RESET_B]
set_false_path -hold -from [get_ports rst_link_n] -to [get_pins u_link_reset.stages*/RESET_B]

# The fabric side watches rst_link_n through its reset synchronizer, which runs on clk_fabric.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_link_n] -to [get_pins u_register_crossing.u_reset_sync.meta*/D]
set_false_path -hold -from [get_ports rst_link_n] -to [get_pins u_register_crossing.u_reset_sync.meta*/D]

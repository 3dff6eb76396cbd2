include = ["signoff/usb3_video_compact.limits.toml", "signoff/feed_points_compact.toml"]
name = "usb3_video_compact"
design = "designs/usb3_video_compact.json"

# The compact derivative of the base revision: the same RTL, clocks and constraints on a strip
# of about 3:1 at 60% starting utilization, with its own pin table and feed points. Its layout
# is built in build/compact.

# A placed or routed layout other than the final one can be judged with -D layout=PATH,
# and another synthesized netlist with -D netlist=FILE.
[vars]
layout = "build/compact/final/usb3_video"
netlist = "build/compact/synth/usb3_video.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DESIGN_FILE = "designs/usb3_video_compact.json" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DESIGN_FILE = "designs/usb3_video_compact.json" }

# MEMORIES
# The run-time LEF adds antenna gate area to the input pins, which the kit's view lacks.
# The address and mask pins are held to the view's own 0.04 ns. Each has a
# clkinv_16 of its own beside it, behind a clkinv_16 pre-driver and a buf_12.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_header_queue.rd_gray", "u_header_queue.wr_gray", "u_payload_fifo.rd_gray", "u_payload_fifo.wr_gray", "u_receive_fifo.rd_gray", "u_receive_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a transfer, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_transmit.end_gray"]
reason = "Gray-coded count of packets ended at the link port, one bit changes a packet, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.core_request", "u_register_crossing.acknowledge", "u_register_crossing.event_toggle", "u_register_crossing.u_event_sync.q"]
reason = "four-phase register request and acknowledge, and interrupt events as toggles whose fabric copies come back before the next flip, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_header_queue.g_entry*", "u_payload_fifo.g_entry*", "u_receive_fifo.g_entry*"]
reason = "FIFO words are written before the write pointer that covers them is synchronized, and read only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.core_address", "u_ahb_registers.core_write", "u_ahb_registers.core_write_data"]
reason = "held by the fabric side from before the request rises until the acknowledge returns, and kept through a fabric reset, which drops only the request; the core samples them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_crossing.read_data"]
reason = "held by the core side from before the acknowledge rises until the request falls; the fabric samples it behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "u_core_reset.stages", "u_link_reset.stages"]
reason = "each reset asserts asynchronously in its own domain and is released through a two-flop synchronizer; the core and link domains and the fabric side see each other's reset, assertion and release alike, only through two-flop synchronizers, and the core reset also clears the link side's packet end count"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "lrx_be[0]", "lrx_be[1]", "lrx_be[2]", "lrx_be[3]", "lrx_be[4]", "lrx_be[5]", "lrx_be[6]", "lrx_be[7]"]
reason = "NONSEQ and SEQ differ only in ahb_htrans[0]; no register has a field above bit 16; the receive side checks packets by their CRC-16 and ignores lrx_be"

# HAND-OFF VIEWS
# The pins of the routed derivative, read back from its DEF, equal its committed table, and the
# committed abstract and timing views equal those written from the final layout.
[[rebuilt]]
committed = "handoff/usb3_video_compact.pins.csv"
built = "build/compact/handoff/usb3_video_compact.pins.csv"

[[rebuilt]]
committed = "handoff/usb3_video_compact.lef"
built = "build/compact/handoff/usb3_video_compact.lef"

[[rebuilt]]
committed = "handoff/usb3_video_compact.*.lib"
built = "build/compact/handoff/usb3_video_compact.*.lib"

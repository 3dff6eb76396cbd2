include = ["signoff/usb3_video.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
name = "usb3_video_eco"

# The ECO revision is judged on its own final layout against the routed base that it was
# made from. Another base or ECO build folder can be given with -D base=PATH and -D eco=FOLDER.
[vars]
base = "build/final/usb3_video"
eco = "build/eco"
layout = "$eco/final/usb3_video_eco"
netlist = "build/synth/usb3_video.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# MODES
# Both modes read the ECO's copy of the constraints, which carries the new port budgets.
[[mode]]
name = "func"
sdc = ["$eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/shift.sdc"]

# MEMORIES
# The run-time LEF adds antenna gate area to the input pins, which the kit's view lacks.
# The address and mask pins are held to the view's own 0.04 ns.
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

# PORT BUDGETS OF THE LATE CHANGE
# Pixel inputs at half the core period, with pix_tready at 40% as before, and the link ports
# at 55% of the link period. Note that these entries do not bind: the included limits give
# the same ports their base shares first, and the first entry that matches a port binds each
# key, so the sdc check passes the base's constraints under this file too. An entry in ns is
# refused for coming after the included "*". The ECO's budget report times every port path
# at the new budgets from the ECO's constraints instead.
[[timing.port]]
name = ["pix_tvalid", "pix_tdata*", "pix_tkeep*", "pix_tlast", "pix_tuser", "pix_tdest*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["ltx_*", "lrx_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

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

# FROZEN
# Everything but the pixel pins and their nets stays as the base has it: the clock tree with
# its gates, the logic up to sizes and buffers, every placed cell, the outline, the other pins
# and their order, and the met4 and met5 straps with all other wiring on those layers. met1
# carries the rails, but also the pin wiring of each resized cell, which changes with it, so
# it is left out. The grid check holds the rails.
# The 77 diodes of the pixel inputs (pin_diode_pix_*) move with their pins. This check does
# not see diode cells, and an except entry that matches no change fails it, so they are named
# here and in the reason. The flow's own count of changed cells includes them. pix_tready's
# output buffer is resized where it stands, which the kept items allow, so it needs no entry
# here unless a rebuilt base makes the legalizer move it.
[frozen]
start = "$base.def"
keep = ["ports", "clock_tree", "logic", "placement", "outline", "pins", "pin_order"]
layers = ["met4", "met5"]
except = ["pix_*"]
reason = "the late change moves the pixel pins to the west fifth of the north edge, and the diode of each pixel input (pin_diode_pix_*) to the free site nearest its new pin"

# CHANGED CELLS
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/usb3_video_eco.pins.csv"
built = "$eco/handoff/usb3_video_eco.pins.csv"

[[rebuilt]]
committed = "handoff/usb3_video_eco.lef"
built = "$eco/handoff/usb3_video_eco.lef"

[[rebuilt]]
committed = "handoff/usb3_video_eco.*.lib"
built = "$eco/handoff/usb3_video_eco.*.lib"

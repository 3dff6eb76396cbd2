{
  "top": "usb3_video",
  "files": [
    "rtl/usb3_video_pkg.sv",
    "rtl/crc_pkg.sv",
    "rtl/protocol_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/async_fifo.sv",
    "rtl/burst_scheduler.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_64.sv",
    "rtl/line_bank.sv",
    "rtl/line_writer.sv",
    "rtl/link_receive.sv",
    "rtl/link_transmit.sv",
    "rtl/payload_builder.sv",
    "rtl/read_controller.sv",
    "rtl/register_crossing.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_parser.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_packetizer.sv",
    "rtl/usb3_video.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "clk_link",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usb3_video_tb",
    "files": [
      "model/usb3_video_ref.sv",
      "tb/usb3_host_pkg.sv",
      "tb/usb3_video_tb_pkg.sv",
      "tb/pixel_source.sv",
      "tb/link_host.sv",
      "tb/ahb_master.sv",
      "tb/usb3_video_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=credit",
      "+test=two_streams,link_reset_streams",
      "+test=resets,reset_events",
      "+test=reset_sweep",
      "+test=errors",
      "+test=zlp",
      "+test=bank_switch",
      "+test=bank_starve",
      "+test=ahb_reset,link_reset_flow,core_reset_flow,fifo_resets",
      "+test=frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/usb3_video_ref.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_link_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Universal Serial Bus 3.2 Specification",
      "USB Device Class Definition for Video Devices"
    ]
  }
}

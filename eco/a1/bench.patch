--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=retry",
       "+test=credit",
       "+test=two_streams,link_reset_streams",
-      "+test=resets",
+      "+test=resets,reset_events",
       "+test=reset_sweep",
       "+test=errors",
       "+test=zlp",
--- a/designs/usb3_video_100.json
+++ b/designs/usb3_video_100.json
@@ -80,7 +80,7 @@
       "+test=retry",
       "+test=credit",
       "+test=two_streams,link_reset_streams",
-      "+test=resets",
+      "+test=resets,reset_events",
       "+test=reset_sweep",
       "+test=errors",
       "+test=zlp",
--- a/tb/usb3_video_tb.sv
+++ b/tb/usb3_video_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] S_DROPS         = 12'h110;
   localparam logic [11:0] S_ACK_DROPS     = 12'h114;
 
-  localparam logic [31:0] ID_VALUE = 32'h5556_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5556_0002;
   localparam logic [6:0]  DEVICE_ADDRESS = 7'h2B;
 
   // Minimum reset lengths of the specification
@@ -217,6 +217,43 @@
   always @(posedge clk_fabric)
     fabric_edges <= fabric_edges + 1;
 
+  // FABRIC REGISTERS AGAINST THE MODEL
+  // Every read of ID, STATUS[1:0], IRQ_STATUS[3] and IRQ_ENABLE, and irq at every edge where the model knows it
+  usb3_video_ref_registers fabric_model = new();
+  int          irq_rises = 0;
+  int          irq_rise_edge = -1;            // the fabric edge that raised irq last
+  bit          irq_before = 1'b0;
+  bit          read_pending = 1'b0;
+  logic [11:0] read_address = '0;
+  logic [31:0] read_expected = '0;
+  logic [31:0] read_mask = '0;
+
+  always @(negedge rst_fabric_n)
+    fabric_model.reset_fabric();
+
+  always @(posedge clk_fabric) begin : fabric_monitor
+    bit transfer;
+    if (checking && rst_fabric_n && fabric_model.irq_known)
+      check(irq == fabric_model.irq, $sformatf("irq %0b where IRQ_STATUS[3] and IRQ_ENABLE give %0b", irq,
+                                               fabric_model.irq));
+    if (irq && !irq_before) begin
+      irq_rises++;
+      irq_rise_edge = fabric_edges;
+    end
+    irq_before = irq;
+
+    if (read_pending && rst_fabric_n && checking)
+      check((ahb_hrdata & read_mask) == read_expected,
+            $sformatf("register 0x%03h reads 0x%08h, the model gives 0x%08h under mask 0x%08h", read_address,
+                      ahb_hrdata, read_expected, read_mask));
+    read_pending = 1'b0;
+    transfer = rst_fabric_n && ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
+    if (transfer && !ahb_hwrite && ahb_hsize == 3'd2)
+      read_pending = fabric_model.read_value(ahb_haddr, read_expected, read_mask);
+    read_address = ahb_haddr;
+    fabric_model.clock(rst_core_n, rst_link_n, rst_fabric_n, transfer, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata);
+  end
+
   // Phase of each data packet's first word against the core clock
   realtime last_core_edge = 0;
   bit [7:0] phase_bins = '0;
@@ -595,6 +632,7 @@
       "credit":             test_credit();
       "two_streams":        test_two_streams();
       "resets":             test_resets();
+      "reset_events":       test_reset_events();
       "reset_sweep":        test_reset_sweep();
       "errors":             test_errors();
       "zlp":                test_zlp();
--- a/tb/usb3_video_tests.svh
+++ b/tb/usb3_video_tests.svh
@@ -499,6 +499,8 @@
       link_reset_pulse();
       wait_link(4);
       u_host.recover(0);
+      reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, {"resets: IRQ_STATUS[3] after a link reset at the ", where, " word"});
+      reg_write(REG_IRQ_STATUS, 32'h8);
       wait_drained(0, 60.0);
       check(u_host.cut_by_reset > 0, "resets: no packet was cut by the link reset");
       u_host.cut_by_reset = 0;
@@ -543,6 +545,205 @@
     check_stalls("resets");
   endtask
 
+  // RESET EVENTS
+  // A domain's release sets IRQ_STATUS[3] at R3, the third fabric edge at which its reset input is high, and
+  // irq rises at R4. Each reset here is released 1 ns after a fabric edge, so R1 is the next edge.
+  task automatic stand_at_fabric_edge(int target_edge, string what);
+    check(fabric_edges <= target_edge, $sformatf("%s: fabric edge %0d already passed (%0d)", what, target_edge, fabric_edges));
+    while (fabric_edges < target_edge) begin
+      @(posedge clk_fabric);
+      #1;
+    end
+  endtask
+
+  // One transfer with its address phase at the given edge
+  task automatic access_at(int target_edge, bit write, logic [11:0] address, logic [31:0] wdata, bit error_expected,
+                           output logic [31:0] rdata, input string what);
+    stand_at_fabric_edge(target_edge - 1, what);
+    access_now(write, address, wdata, error_expected, rdata, what);
+  endtask
+
+  task automatic read_bit_at(int target_edge, logic [11:0] address, int position, bit expected, string what);
+    logic [31:0] data;
+    access_at(target_edge, 1'b0, address, 0, 1'b0, data, what);
+    check(data[position] == expected, $sformatf("%s: register 0x%03h bit %0d reads %0b at edge %0d", what, address,
+                                                position, data[position], target_edge));
+  endtask
+
+  // Assert resets 1 ns after a fabric edge
+  task automatic assert_resets(bit core, bit link);
+    @(posedge clk_fabric);
+    #1;
+    if (core)
+      core_reset_begin();
+    if (link)
+      rst_link_n = 1'b0;
+  endtask
+
+  // Release 1 ns after a fabric edge, after at least the given time, and return R1
+  task automatic release_resets(bit core, bit link, real length_ns, output int first_edge);
+    realtime started;
+    started = $realtime;
+    while ($realtime - started < length_ns - 0.5) begin
+      @(posedge clk_fabric);
+      #1;
+    end
+    if (core)
+      rst_core_n = 1'b1;
+    if (link)
+      rst_link_n = 1'b1;
+    first_edge = fabric_edges + 1;
+  endtask
+
+  task automatic clear_reset_event(string what);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    wait_fabric(2);
+    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, {what, ": IRQ_STATUS[3] after the clear"});
+  endtask
+
+  // A release sets IRQ_STATUS[3] once, and irq rises one edge later
+  task automatic expect_one_event(int first_edge, int rises, string what);
+    read_bit_at(fabric_edges + 1, REG_IRQ_STATUS, 3, 1'b1, {what, ": IRQ_STATUS[3] after the release"});
+    check(irq_rises == rises + 1 && irq_rise_edge == first_edge + 3,
+          $sformatf("%s: irq rose %0d times, last at edge R%0d, expected once at R4", what, irq_rises - rises,
+                    irq_rise_edge - first_edge + 1));
+    clear_reset_event(what);
+    wait_fabric(10);
+    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, {what, ": IRQ_STATUS[3] set again"});
+    check(irq_rises == rises + 1, $sformatf("%s: irq rose %0d times", what, irq_rises - rises));
+  endtask
+
+  task automatic link_event_round(real length_ns);
+    string what;
+    logic [31:0] data;
+    int first_edge;
+    int rises;
+    what = $sformatf("reset_events: link reset of %0.0f ns", length_ns);
+    rises = irq_rises;
+    assert_resets(1'b0, 1'b1);
+    if (length_ns > LINK_RESET_NS) begin
+      wait_fabric(4);
+      reg_expect(REG_STATUS, 32'h3, 32'h2, {what, ": STATUS during the reset"});
+      reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, {what, ": IRQ_STATUS[3] during the reset"});
+    end
+    release_resets(1'b0, 1'b1, length_ns, first_edge);
+    if (length_ns > LINK_RESET_NS) begin
+      read_bit_at(first_edge, REG_STATUS, 1, 1'b1, {what, ": STATUS[1] at R1"});
+      read_bit_at(first_edge + 3, REG_IRQ_STATUS, 3, 1'b1, {what, ": IRQ_STATUS[3] at R4"});
+      access_now(1'b0, REG_DEVICE, 0, 1'b0, data, {what, ": core-side read after the release"});
+      check(data[6:0] == DEVICE_ADDRESS, $sformatf("%s: DEVICE reads 0x%02h", what, data[6:0]));
+    end else begin
+      access_at(first_edge, 1'b0, REG_ID, 0, 1'b0, data, {what, ": ID at R1"});
+      check(data == ID_VALUE, $sformatf("%s: ID reads 0x%08h at R1", what, data));
+      read_bit_at(first_edge + 2, REG_IRQ_STATUS, 3, 1'b0, {what, ": IRQ_STATUS[3] at R3"});
+    end
+    reg_expect(REG_STATUS, 32'h3, 32'h0, {what, ": STATUS after the release"});
+    expect_one_event(first_edge, rises, what);
+  endtask
+
+  task automatic core_event_round(bit link, int link_later);
+    string what;
+    int first_edge;
+    int link_edge;
+    int rises;
+    what = link ? (link_later > 0 ? "reset_events: link reset released after the core reset" :
+                                    "reset_events: core and link reset together") : "reset_events: core reset";
+    rises = irq_rises;
+    assert_resets(1'b1, link);
+    release_resets(1'b1, link && link_later == 0, CORE_RESET_NS, first_edge);
+    read_bit_at(first_edge, REG_STATUS, 0, 1'b1, {what, ": STATUS[0] at R1"});
+    read_bit_at(first_edge + 2, REG_IRQ_STATUS, 3, 1'b0, {what, ": IRQ_STATUS[3] at R3"});
+    if (link && link_later > 0) begin
+      wait_fabric(2);
+      check(irq_rises == rises + 1 && irq_rise_edge == first_edge + 3,
+            $sformatf("%s: irq rose %0d times after the core's release", what, irq_rises - rises));
+      clear_reset_event(what);
+      reg_expect(REG_STATUS, 32'h3, 32'h2, {what, ": STATUS with the link still in reset"});
+      release_resets(1'b0, 1'b1, 20.0 * link_later, link_edge);
+      read_bit_at(link_edge + 2, REG_IRQ_STATUS, 3, 1'b0, {what, ": IRQ_STATUS[3] at the link's R3"});
+      expect_one_event(link_edge, rises + 1, {what, ", link's release"});
+    end else begin
+      expect_one_event(first_edge, rises, what);
+    end
+  endtask
+
+  // A clearing write with its address phase at R1, R2 or R3 of a link reset
+  task automatic clear_write_round(int offset);
+    string what;
+    logic [31:0] data;
+    int first_edge;
+    what = $sformatf("reset_events: clearing write at R%0d", offset + 1);
+    assert_resets(1'b0, 1'b1);
+    release_resets(1'b0, 1'b1, LINK_RESET_NS, first_edge);
+    access_at(first_edge + offset, 1'b1, REG_IRQ_STATUS, 32'h8, 1'b0, data, what);
+    wait_fabric(3);
+    reg_expect(REG_IRQ_STATUS, 32'h8, offset < 2 ? 32'h8 : 32'h0, {what, ": IRQ_STATUS[3]"});
+    reg_write(REG_IRQ_STATUS, 32'h8);
+  endtask
+
+  // Link reset released before, at or after the fabric reset's first edge E1
+  task automatic fabric_overlap_round(int fabric_later, bit kept);
+    string what;
+    logic [31:0] data;
+    int first_edge;
+    int rises;
+    what = $sformatf("reset_events: fabric reset released at R%0d of a link reset", fabric_later + 1);
+    assert_resets(1'b0, 1'b1);
+    rst_fabric_n = 1'b0;
+    release_resets(1'b0, 1'b1, LINK_RESET_NS, first_edge);
+    stand_at_fabric_edge(first_edge - 1 + fabric_later, what);
+    rst_fabric_n = 1'b1;
+    rises = irq_rises;
+    access_now(1'b1, REG_IRQ_ENABLE, 32'h8, 1'b0, data, {what, ": write in the fabric's first cycle"});
+    wait_fabric(6);
+    reg_expect(REG_IRQ_STATUS, 32'h8, kept ? 32'h8 : 32'h0, {what, ": IRQ_STATUS[3]"});
+    check(irq_rises == rises + (kept ? 1 : 0), $sformatf("%s: irq rose %0d times", what, irq_rises - rises));
+    reg_write(REG_IRQ_STATUS, 32'h8);
+  endtask
+
+  task automatic test_reset_events();
+    logic [31:0] data;
+    int rises;
+    watchdog_us = 200.0;
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    set_device(DEVICE_ADDRESS);
+
+    link_event_round(LINK_RESET_NS);
+    link_event_round(400.0);
+    for (int offset = 0; offset < 3; offset++)
+      clear_write_round(offset);
+
+    // Fabric reset alone, with IRQ_STATUS[3] set before it
+    assert_resets(1'b0, 1'b1);
+    #(LINK_RESET_NS);
+    rst_link_n = 1'b1;
+    wait_fabric(6);
+    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "reset_events: IRQ_STATUS[3] before a fabric reset");
+    u_ahb.align();
+    rises = irq_rises;
+    fabric_reset_pulse();
+    access_now(1'b0, REG_ID, 0, 1'b0, data, "reset_events: ID at E1 of a fabric reset");
+    check(data == ID_VALUE, $sformatf("reset_events: ID reads 0x%08h at E1 of a fabric reset", data));
+    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "reset_events: IRQ_STATUS after a fabric reset");
+    reg_expect(REG_STATUS, 32'h3, 32'h0, "reset_events: STATUS after a fabric reset");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    wait_fabric(10);
+    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h0, "reset_events: IRQ_STATUS[3] set by a fabric reset alone");
+    check(irq_rises == rises, "reset_events: irq rose after a fabric reset alone");
+
+    fabric_overlap_round(0, 1'b1);
+    fabric_overlap_round(1, 1'b1);
+    fabric_overlap_round(2, 1'b0);
+    fabric_overlap_round(8, 1'b0);
+
+    // The core reset rounds come last, because they leave every stream halted
+    core_event_round(1'b0, 0);
+    core_event_round(1'b1, 0);
+    core_event_round(1'b1, 10);
+    u_host.abort_allowed = 1'b0;
+  endtask
+
   // RESET SWEEP
   // Each reset at its minimum length in every cycle of a transfer between clocks.
   task automatic sweep_line(int lines);

--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -35,7 +35,7 @@
   input  logic        frame_done_event
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5556_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5556_0002;
 
   localparam logic [9:0] ADDRESS_ID         = 10'h000;
   localparam logic [9:0] ADDRESS_STATUS     = 10'h001;
@@ -56,6 +56,7 @@
   logic [4:0]  irq_status;
   logic [4:0]  irq_enable;
   logic        core_was_in_reset;
+  logic        link_was_in_reset;
 
   // ADDRESS PHASE DECODE
   logic       transfer;
@@ -158,7 +159,8 @@
 
   assign write_irq_status = state == STATE_FABRIC_WRITE && data_address == ADDRESS_IRQ_STATUS;
   assign write_irq_enable = state == STATE_FABRIC_WRITE && data_address == ADDRESS_IRQ_ENABLE;
-  assign irq_events       = {frame_done_event, !core_in_reset && core_was_in_reset,
+  assign irq_events       = {frame_done_event,
+                             (!core_in_reset && core_was_in_reset) || (!link_in_reset && link_was_in_reset),
                              crc_error_event, ack_drop_event, line_drop_event};
 
   // An event in the cycle of a clearing write stays set
@@ -167,6 +169,7 @@
       irq_status        <= 5'd0;
       irq_enable        <= 5'd0;
       core_was_in_reset <= 1'b0;
+      link_was_in_reset <= 1'b0;
       irq               <= 1'b0;
     end else begin
       if (write_irq_status) begin
@@ -178,6 +181,7 @@
         irq_enable <= ahb_hwdata[4:0];
       end
       core_was_in_reset <= core_in_reset;
+      link_was_in_reset <= link_in_reset;
       irq               <= |(irq_status & irq_enable);
     end
   end

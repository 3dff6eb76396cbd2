--- a/model/usb3_video_ref.sv
+++ b/model/usb3_video_ref.sv
@@ -408,4 +408,87 @@
 
   endclass
 
+  // FABRIC-SIDE REGISTERS
+  // ID, STATUS[1:0], IRQ_STATUS[3], IRQ_ENABLE and irq of revision A1, one clk_fabric edge at a time. The
+  // other IRQ_STATUS bits come from core events that this model does not time, so irq is known only while
+  // IRQ_ENABLE holds no other bit.
+  class usb3_video_ref_registers;
+    localparam logic [31:0] ID = 32'h5556_0002;
+    localparam logic [11:0] ADDRESS_ID         = 12'h000;
+    localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
+    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
+    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
+
+    bit         first_stage[2] = '{0, 0};   // reset inputs as taken, core then link; not reset
+    bit         in_reset[2] = '{1, 1};      // STATUS[0] and STATUS[1]
+    bit         previous[2] = '{0, 0};
+    bit         halted_or_reset = 0;        // IRQ_STATUS[3]
+    logic [4:0] enable = '0;
+    bit         irq = 0;
+    bit         irq_known = 1;              // irq came from IRQ_STATUS[3] alone
+    logic [11:0] write_address = '0;
+    bit         write_pending = 0;
+
+    function void reset_fabric();
+      previous = '{0, 0};
+      halted_or_reset = 0;
+      enable = '0;
+      irq = 0;
+      irq_known = 1;
+      write_pending = 0;
+    endfunction
+
+    // Value and mask that a read with its address phase at the coming edge returns
+    function bit read_value(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
+      case (address)
+        ADDRESS_ID: begin
+          value = ID;
+          mask = 32'hFFFF_FFFF;
+        end
+        ADDRESS_STATUS: begin
+          value = {30'd0, in_reset[1], in_reset[0]};
+          mask = 32'h3;
+        end
+        ADDRESS_IRQ_STATUS: begin
+          value = 32'(halted_or_reset) << 3;
+          mask = 32'h8;
+        end
+        ADDRESS_IRQ_ENABLE: begin
+          value = 32'(enable);
+          mask = 32'h1F;
+        end
+        default: return 0;
+      endcase
+      return 1;
+    endfunction
+
+    // Port values just before the edge. A write takes effect at the end of its data phase.
+    function void clock(bit core_reset_n, bit link_reset_n, bit fabric_reset_n, bit transfer, bit write,
+                        logic [11:0] address, logic [2:0] size, logic [31:0] write_data);
+      bit domain_released;
+      if (!fabric_reset_n) begin
+        reset_fabric();
+      end else begin
+        domain_released = (!in_reset[0] && previous[0]) || (!in_reset[1] && previous[1]);
+        irq = halted_or_reset && enable[3];
+        irq_known = (enable & 5'h17) == 0;
+        if (write_pending && write_address == ADDRESS_IRQ_STATUS)
+          halted_or_reset = (halted_or_reset && !write_data[3]) || domain_released;
+        else
+          halted_or_reset = halted_or_reset || domain_released;
+        if (write_pending && write_address == ADDRESS_IRQ_ENABLE)
+          enable = write_data[4:0];
+        previous = in_reset;
+        write_pending = transfer && write && size == 3'd2 &&
+                        (address == ADDRESS_IRQ_STATUS || address == ADDRESS_IRQ_ENABLE);
+        write_address = address;
+      end
+      in_reset[0] = !first_stage[0];
+      in_reset[1] = !first_stage[1];
+      first_stage[0] = core_reset_n;
+      first_stage[1] = link_reset_n;
+    endfunction
+
+  endclass
+
 endpackage

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -22,12 +22,14 @@
 source constraints/common.sdc
 
 # PIXEL BUS
-port_budget clk_core [expr {0.40 * $core_period}] \
-    [get_ports {pix_tvalid pix_tdata[*] pix_tkeep[*] pix_tlast pix_tuser pix_tdest[*]}] \
-    [get_ports pix_tready]
+# The image pipe's relocated port takes half the period on the inputs, while pix_tready keeps
+# its 40% output budget.
+port_budget clk_core [expr {0.50 * $core_period}] \
+    [get_ports {pix_tvalid pix_tdata[*] pix_tkeep[*] pix_tlast pix_tuser pix_tdest[*]}] {}
+port_budget clk_core [expr {0.40 * $core_period}] {} [get_ports pix_tready]
 
 # LINK
-port_budget clk_link [expr {0.45 * $link_period}] \
+port_budget clk_link [expr {0.55 * $link_period}] \
     [get_ports {ltx_ready lrx_valid lrx_data[*] lrx_be[*] lrx_first lrx_last}] \
     [get_ports {ltx_valid ltx_data[*] ltx_be[*] ltx_first ltx_last ltx_abort lrx_ready}]
 

--- a/constraints/pau_common.sdc
+++ b/constraints/pau_common.sdc
@@ -100,6 +100,17 @@
 # No edge relation exists between a reset and a clock, so there is no hold check.
 set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
 
+# RESET GATES ON THE VALID AND READY OUTPUTS
+# Each valid and ready output falls with its reset pin through a gate beside its port
+# buffer. No running partner samples that fall, so its delay is only bounded, to one
+# period of the interface's clock from the pin to the port. A maximum delay that ends at
+# a port is cut by the port's output delay, so each bound adds that budget back.
+set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports pix_tready] [expr {1000 + 450}]
+set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {ref_tready dec_tvalid}] [expr {1000 + 550}]
+set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports rec_tvalid] [expr {1000 + 400}]
+set_max_delay -ignore_clock_latency -from [get_ports rst_ctrl_n] \
+    -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_irq}] [expr {2000 + 900}]
+
 if {$enable_free} {
     set_input_delay -clock clk_core 0 [get_ports scan_en]
 

--- a/rtl/pau.sv
+++ b/rtl/pau.sv
@@ -80,6 +80,31 @@
     .rst_out_n(rst_ctrl_sync_n)
   );
 
+  // PORT GATES
+  // The valid and ready outputs fall with their reset pin, before any clock edge, and
+  // rise only from the registers behind them. Nothing inside reads the gated ports.
+  logic pix_tready_reg;
+  logic ref_tready_reg;
+  logic dec_tvalid_reg;
+  logic rec_tvalid_reg;
+  logic cfg_awready_reg;
+  logic cfg_wready_reg;
+  logic cfg_bvalid_reg;
+  logic cfg_arready_reg;
+  logic cfg_rvalid_reg;
+  logic cfg_irq_reg;
+
+  assign pix_tready = pix_tready_reg & rst_core_n;
+  assign ref_tready = ref_tready_reg & rst_core_n;
+  assign dec_tvalid = dec_tvalid_reg & rst_core_n;
+  assign rec_tvalid = rec_tvalid_reg & rst_core_n;
+  assign cfg_awready = cfg_awready_reg & rst_ctrl_n;
+  assign cfg_wready = cfg_wready_reg & rst_ctrl_n;
+  assign cfg_bvalid = cfg_bvalid_reg & rst_ctrl_n;
+  assign cfg_arready = cfg_arready_reg & rst_ctrl_n;
+  assign cfg_rvalid = cfg_rvalid_reg & rst_ctrl_n;
+  assign cfg_irq = cfg_irq_reg & rst_ctrl_n;
+
   // CONFIGURATION TO CORE
   snapshot_t   cfg_snap;
   logic        cfg_snap_valid;
@@ -175,7 +200,7 @@
     .scan_en       (scan_en),
     .pix_tdata     (pix_tdata),
     .pix_tvalid    (pix_tvalid),
-    .pix_tready    (pix_tready),
+    .pix_tready    (pix_tready_reg),
     .pix_tuser     (pix_tuser),
     .pix_tlast     (pix_tlast),
     .cfg_snap      (cfg_snap),
@@ -205,7 +230,7 @@
     .px_cut       (px_cut),
     .px_snap      (px_snap),
     .dec_tdata    (dec_tdata),
-    .dec_tvalid   (dec_tvalid),
+    .dec_tvalid   (dec_tvalid_reg),
     .dec_tready   (dec_tready),
     .dec_tuser    (dec_tuser),
     .dec_tlast    (dec_tlast),
@@ -254,7 +279,7 @@
     .rst_n           (rst_core_sync_n),
     .ref_tdata       (ref_tdata),
     .ref_tvalid      (ref_tvalid),
-    .ref_tready      (ref_tready),
+    .ref_tready      (ref_tready_reg),
     .ref_tuser       (ref_tuser),
     .ref_tlast       (ref_tlast),
     .rreq_valid      (rreq_valid),
@@ -354,7 +379,7 @@
     .recq_data (recq_data),
     .recq_last (recq_last),
     .rec_tdata (rec_tdata),
-    .rec_tvalid(rec_tvalid),
+    .rec_tvalid(rec_tvalid_reg),
     .rec_tready(rec_tready),
     .rec_tlast (rec_tlast),
     .rec_pop   (rec_pop)
@@ -367,22 +392,22 @@
     .scan_en       (scan_en),
     .cfg_awaddr    (cfg_awaddr),
     .cfg_awvalid   (cfg_awvalid),
-    .cfg_awready   (cfg_awready),
+    .cfg_awready   (cfg_awready_reg),
     .cfg_wdata     (cfg_wdata),
     .cfg_wstrb     (cfg_wstrb),
     .cfg_wvalid    (cfg_wvalid),
-    .cfg_wready    (cfg_wready),
+    .cfg_wready    (cfg_wready_reg),
     .cfg_bresp     (cfg_bresp),
-    .cfg_bvalid    (cfg_bvalid),
+    .cfg_bvalid    (cfg_bvalid_reg),
     .cfg_bready    (cfg_bready),
     .cfg_araddr    (cfg_araddr),
     .cfg_arvalid   (cfg_arvalid),
-    .cfg_arready   (cfg_arready),
+    .cfg_arready   (cfg_arready_reg),
     .cfg_rdata     (cfg_rdata),
     .cfg_rresp     (cfg_rresp),
-    .cfg_rvalid    (cfg_rvalid),
+    .cfg_rvalid    (cfg_rvalid_reg),
     .cfg_rready    (cfg_rready),
-    .cfg_irq       (cfg_irq),
+    .cfg_irq       (cfg_irq_reg),
     .cfg_snap      (cfg_snap),
     .cfg_snap_valid(cfg_snap_valid),
     .cfg_enable    (cfg_enable),

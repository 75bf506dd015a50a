Both copies of AXI_ATTR reset to 0x0C23 (arcache 0011, arprot 010, arqos 1100)

--- a/rtl/dwb_cmd_decoder.sv
+++ b/rtl/dwb_cmd_decoder.sv
@@ -54,6 +54,13 @@
     // keeps it, and one tile is the smallest frame that the pipeline can produce.
     localparam logic [7:0] RESET_FRAME_TILES = 8'd1;
 
+    // AXI_ATTR resets to 0x0C23, not 0. The interconnect's display port answers a secure
+    // read with an error, and reads at QoS 0 lose arbitration to the CPUs, so a frame sent
+    // before software writes AXI_ATTR must already read non-secure at display QoS.
+    localparam logic [3:0] RESET_ARCACHE = 4'b0011;
+    localparam logic [2:0] RESET_ARPROT  = 3'b010;
+    localparam logic [3:0] RESET_ARQOS   = 4'b1100;
+
     // Command skid buffer
     logic        beat_valid;
     logic        beat_ready;
@@ -214,9 +221,9 @@
 
     always_ff @(posedge shadow_clk[AXI_ATTR]) begin
         if (rst) begin
-            shadow_arcache_r <= 4'd0;
-            shadow_arprot_r  <= 3'd0;
-            shadow_arqos_r   <= 4'd0;
+            shadow_arcache_r <= RESET_ARCACHE;
+            shadow_arprot_r  <= RESET_ARPROT;
+            shadow_arqos_r   <= RESET_ARQOS;
         end else begin
             shadow_arcache_r <= beat[3:0];
             shadow_arprot_r  <= beat[6:4];
@@ -301,9 +308,9 @@
             active_eye_y_r        <= 16'd0;
             active_src_base_r     <= 30'd0;
             active_zone_base_r    <= 30'd0;
-            active_arcache_r      <= 4'd0;
-            active_arprot_r       <= 3'd0;
-            active_arqos_r        <= 4'd0;
+            active_arcache_r      <= RESET_ARCACHE;
+            active_arprot_r       <= RESET_ARPROT;
+            active_arqos_r        <= RESET_ARQOS;
             active_zone_nx_r      <= 4'd2;
             active_zone_ny_r      <= 4'd2;
             active_zone_cx_r      <= 128'd0;

Testbench: AXI_ATTR's reset value, held on the attribute outputs until the first frame

--- a/tb/ebro_dwb_tb.sv
+++ b/tb/ebro_dwb_tb.sv
@@ -13,6 +13,7 @@
     localparam int SETTLE_CYCLES = 400;
     localparam logic [31:0] NONE = 32'hffff_ffff;
     localparam real EDGE_WINDOW_NS = 0.1;
+    localparam logic [63:0] AXI_ATTR_RESET = 64'h0c23;
 
     localparam int READY_ALWAYS  = 0;
     localparam int READY_RANDOM  = 1;
@@ -144,6 +145,7 @@
     int          frame_count;
     int          error_beat;
     int          error_frame_first;
+    int          first_frame_command;
 
     // Frames as the command stream sets them up
     int          frame_width       [0:FRAME_DEPTH-1];
@@ -348,7 +350,9 @@
         for (int i = 0; i < 12; i++) begin
             registers[i] = '0;
         end
+        registers[2] = AXI_ATTR_RESET;
         registers[3] = 64'h22;
+        first_frame_command = command_count;
         width = 0;
         height = 0;
         frames = 0;
@@ -373,6 +377,9 @@
                     registers[first + k] = value;
                 end
             end else if (opcode == 2) begin
+                if (frames == 0) begin
+                    first_frame_command = index - 1;
+                end
                 if (header[47:40] >= 1 && header[47:40] <= 240) begin
                     width = int'(header[47:40]);
                 end
@@ -572,6 +579,15 @@
         ar_waiting = m_axi_arvalid && !m_axi_arready && !reset_window;
         ar_waiting_fields = fields;
 
+        // The attribute outputs show the active AXI_ATTR in every cycle, valid or not. From
+        // the fifth edge after rst_n falls until the first FRAME header is taken they must
+        // hold its reset value, the only place where the active copy's reset shows.
+        if (pass >= 0 && command_index <= first_frame_command && (!reset_window || edges_after_fall >= 5) &&
+            attributes != {AXI_ATTR_RESET[3:0], AXI_ATTR_RESET[6:4], AXI_ATTR_RESET[11:8]}) begin
+            fail($sformatf("attributes %h before the first frame, not the reset value of AXI_ATTR", attributes));
+            return;
+        end
+
         if (m_axi_arvalid && m_axi_arready) begin
             first_beat = longint'(m_axi_araddr) >> 5;
             beats = int'(m_axi_arlen) + 1;

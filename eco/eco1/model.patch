Reference model: AXI_ATTR resets to 0x0C23, each frame's configuration carries its AR attributes, and the attributes case

--- a/model/ebro_dwb/decoder.py
+++ b/model/ebro_dwb/decoder.py
@@ -17,6 +17,10 @@
 ZONE_RY0 = 10
 REGISTER_COUNT = 12
 
+# arcache 0011, arprot 010, arqos 1100 in the fields [3:0], [6:4] and [11:8]
+AXI_ATTR_RESET = 0x0C23
+AXI_ATTR_MASK = 0xF7F
+
 MAX_FRAME_TILES = 240
 BASE_MASK = ((1 << 40) - 1) & ~0x3FF
 
@@ -35,6 +39,7 @@
     centres_y: tuple
     reciprocals_x: tuple
     reciprocals_y: tuple
+    axi_attributes: int
     config_error: bool
 
     @property
@@ -74,6 +79,7 @@
 class Decoder:
     def __init__(self):
         self.shadow = [0] * REGISTER_COUNT
+        self.shadow[AXI_ATTR] = AXI_ATTR_RESET
         self.shadow[ZONE_GRID] = 0x22
         # A first frame with an illegal size keeps the reset size of one tile
         self.width_tiles = 1
@@ -143,6 +149,7 @@
             centres_y=halfwords(registers, ZONE_CY0, 8),
             reciprocals_x=halfwords(registers, ZONE_RX0, 7),
             reciprocals_y=halfwords(registers, ZONE_RY0, 7),
+            axi_attributes=registers[AXI_ATTR] & AXI_ATTR_MASK,
             config_error=error,
         )
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -382,6 +382,31 @@
     return Case(commands, dram)
 
 
+def attributes_case():
+    """AXI_ATTR as reset, then 0, then the complement of the reset value, each for one
+    frame. Neighbouring frames read different tables, so a read with the attributes of the
+    frame before or after cannot pass for one of its own."""
+    rng = random.Random(12)
+    dram = Dram()
+    write_source(dram, rng, SOURCE_A, 8 * 4)
+    write_source(dram, rng, SOURCE_B, 2 * 2)
+    columns, rows = mesh_size(8, 4)
+    write_zones(dram, rng, ZONES_A, 4, columns, rows, random_mesh(rng, 3.0, 0.8, 1.2))
+    columns, rows = mesh_size(2, 2)
+    write_zones(dram, rng, ZONES_B, 4, columns, rows, random_mesh(rng, 3.0, 0.8, 1.2))
+
+    # The last value also sets bit 7 and the upper bits, which the block ignores
+    centres = [16000, 48000], [16000, 48000]
+    commands = (reg_write(0, [SOURCE_A, ZONES_A])
+                + reg_write(3, grid_registers(*centres))
+                + frame_packet(2, 2, 30000, 30000)
+                + reg_write(0, [SOURCE_B, ZONES_B, 0x000])
+                + frame_packet(2, 2, 30000, 30000)
+                + reg_write(0, [SOURCE_A, ZONES_A, 0xFFFF_FFFF_FFFF_F3DC])
+                + frame_packet(8, 4, 30000, 30000))
+    return Case(commands, dram)
+
+
 CASES = {
     "identity": identity_case,
     "workload": workload_case,
@@ -391,6 +416,7 @@
     "packets": packets_case,
     "edges": edges_case,
     "grid": grid_case,
+    "attributes": attributes_case,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -19,7 +19,7 @@
 
 def frame_config(width_tiles, height_tiles):
     return FrameConfig(width_tiles, height_tiles, 0, 0, 0, 0, 2, 2,
-                       (0,) * 8, (0,) * 8, (0,) * 7, (0,) * 7, False)
+                       (0,) * 8, (0,) * 8, (0,) * 7, (0,) * 7, 0x0C23, False)
 
 
 def test_lerp_ties_round_up():
@@ -159,6 +159,22 @@
     assert configs[2].zone_base == 0
 
 
+def test_axi_attributes_reset_and_all_bits_written():
+    frame = make_cases.frame_packet
+    stream = (frame(1, 1, 0, 0)
+              + make_cases.reg_write(2, [0])
+              + frame(1, 1, 0, 0)
+              + make_cases.reg_write(2, [0xFFFF_FFFF_FFFF_F3DC])
+              + frame(1, 1, 0, 0))
+    configs = decode_stream(stream)
+    assert [c.axi_attributes for c in configs] == [0x0C23, 0, 0x035C]
+
+    # The attributes case: the first frame after each reset reads with the reset value
+    case = make_cases.attributes_case()
+    configs = decode_stream(case.commands)
+    assert [c.axi_attributes for c in configs] == [0x0C23, 0, 0x035C]
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     failed = 0

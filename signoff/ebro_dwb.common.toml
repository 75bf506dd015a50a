# Sign-off settings shared by every configuration of the block

# About 90,000 cells after the tree and repair: the tools get four times their usual time
patience = 4

# The kit's fakeram simulation view ORs each write into the old word, so the project's own
# models, with whole-word writes, stand for the macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ebro_dwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebro_dwb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan and are stitched into eight chains after global placement; the scan ports stand in the RTL with the outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin; dwb_sync asserts the internal reset at once and releases it on the second clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the scan enable selects SI in every scan flop, so the synchronizer's output reaches the reset stages only through their unselected D inputs; shift patterns hold rst_n high"

# Mesh bursts start on 16-vertex (128-byte) boundaries and tile bursts on 1 KB, and no
# burst is longer than 32 beats, so these address and length bits are always zero
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "read bursts are aligned to 128 bytes or 1 KB and at most 32 beats long, so these bits are zero by design"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the block counts the beats of each burst that it requested; the testbench checks rlast against that count"

include = ["signoff/ebro_dwb.limits.toml", "signoff/ebro_dwb.common.toml"]

# Release 1.2: AXI_ATTR resets to 0x0C23, made on release 1.1's spare cells in the metal
# layers alone. The RTL, testbench and model are release 1.1's with the patches in eco/eco1.
design = "build/eco1/design.json"

[files]
synth = "build/ebro_dwb_eco1/1_synth.v"
odb = "build/ebro_dwb_eco1/6_final.odb"
gds = "build/ebro_dwb_eco1/6_final.gds"

[frozen]
start = "build/ebro_dwb/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on release 1.1's spare cells, routed on M2 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Release 1.2's hand-off views, held equal to the ones that make rebuilds from the ECO's
# final database
[[rebuilt]]
committed = "handoff/ebro_dwb.lef"
built = "build/ebro_dwb_eco1/views/ebro_dwb.lef"

[[rebuilt]]
committed = "handoff/ebro_dwb_SS.lib"
built = "build/ebro_dwb_eco1/views/ebro_dwb_SS.lib"

[[rebuilt]]
committed = "handoff/ebro_dwb_FF.lib"
built = "build/ebro_dwb_eco1/views/ebro_dwb_FF.lib"

[[rebuilt]]
committed = "handoff/ebro_dwb_pins.txt"
built = "build/ebro_dwb_eco1/views/ebro_dwb_pins.txt"

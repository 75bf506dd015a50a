include = ["signoff/ebro_dwb.limits.toml", "signoff/ebro_dwb.common.toml"]
design = "design.json"

# Release 1.3, a base-layer revision with release 1.2's function in the sources
[files]
synth = "build/ebro_dwb/1_synth.v"
odb = "build/ebro_dwb/6_final.odb"
gds = "build/ebro_dwb/6_final.gds"

# The committed hand-off views, held equal to the ones that make views rebuilds from the
# final database
[[rebuilt]]
committed = "handoff/ebro_dwb.lef"
built = "build/ebro_dwb/views/ebro_dwb.lef"

[[rebuilt]]
committed = "handoff/ebro_dwb_SS.lib"
built = "build/ebro_dwb/views/ebro_dwb_SS.lib"

[[rebuilt]]
committed = "handoff/ebro_dwb_FF.lib"
built = "build/ebro_dwb/views/ebro_dwb_FF.lib"

[[rebuilt]]
committed = "handoff/ebro_dwb_pins.txt"
built = "build/ebro_dwb/views/ebro_dwb_pins.txt"

# Power recovery of release 1.3: standard-cell power on the workload at most 90% of release
# 1.2's (run 12: 46.2085 mW in all, 24.5546 mW of it macros, so 21.6539 mW of cells)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.488

# Neither the cells nor their area may grow against release 1.2 (run 12)
[[goal]]
figure = "placed_cells"
max = 84238

[[goal]]
figure = "cell_area_um2"
max = 11291.72

# The recovery may not spend the timing margin
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

include = ["signoff/ebro_dwb.limits.toml", "signoff/ebro_dwb.common.toml"]
design = "design.json"

# Release 1.1, whose base layers every later metal-only release keeps
[files]
synth = "build/ebro_dwb/1_synth.v"
odb = "build/ebro_dwb/6_final.odb"
gds = "build/ebro_dwb/6_final.gds"

# Release 1.1's hand-off views, held equal to the ones that make views rebuilds from its
# final database
[[rebuilt]]
committed = "handoff/release_1.1/ebro_dwb.lef"
built = "build/ebro_dwb/views/ebro_dwb.lef"

[[rebuilt]]
committed = "handoff/release_1.1/ebro_dwb_SS.lib"
built = "build/ebro_dwb/views/ebro_dwb_SS.lib"

[[rebuilt]]
committed = "handoff/release_1.1/ebro_dwb_FF.lib"
built = "build/ebro_dwb/views/ebro_dwb_FF.lib"

[[rebuilt]]
committed = "handoff/release_1.1/ebro_dwb_pins.txt"
built = "build/ebro_dwb/views/ebro_dwb_pins.txt"

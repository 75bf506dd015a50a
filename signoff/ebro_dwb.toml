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

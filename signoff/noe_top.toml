# -----------------------------------------------------------------------------
# noe_top.toml : sign-off configuration of noe_top
# -----------------------------------------------------------------------------
include = "signoff/noe_top.limits.toml"
design  = "designs/noe_top.json"

[files]
synth = "build/flow/noe_top/results/1_synth.v"
odb   = "build/flow/noe_top/results/6_final.odb"
gds   = "build/flow/noe_top/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/noe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/noe_top.shift.sdc"]

# Own bank model: the kit's model ORs each write into the word
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Hardened partitions: abstracts written by the flow from their placed databases
[[macro]]
name = "noe_lane"
lef  = "build/flow/noe_lane/results/noe_lane.lef"
gds  = "build/flow/noe_lane/results/6_final.gds"
lib  = { slow = "build/flow/noe_lane/results/noe_lane_slow.lib", fast = "build/flow/noe_lane/results/noe_lane_fast.lib" }

[[macro]]
name = "noe_corner_turn"
lef  = "build/flow/noe_corner_turn/results/noe_corner_turn.lef"
gds  = "build/flow/noe_corner_turn/results/6_final.gds"
lib  = { slow = "build/flow/noe_corner_turn/results/noe_corner_turn_slow.lib", fast = "build/flow/noe_corner_turn/results/noe_corner_turn_fast.lib" }

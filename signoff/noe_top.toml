# -----------------------------------------------------------------------------
# noe_top.toml : sign-off configuration of noe_top
# -----------------------------------------------------------------------------
include = "signoff/noe_top.limits.toml"
design  = "designs/noe_top.json"

[files]
synth = "build/flow/noe_top/results/1_synth.v"
odb   = "build/flow/noe_top/results/6_final.odb"
gds   = "build/flow/noe_top/results/6_final.gds"

# =============================================================================
# Ports that the locked limits leave to the project
# =============================================================================
# Scan ports carry the registered-crossing budget in the functional mode, and
# every port has the locked driver and load
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift runs at 100 MHz; the stream ports get 60% of that period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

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

# Hardened partitions
[[macro]]
name = "noe_lane"

[[macro]]
name = "noe_corner_turn"

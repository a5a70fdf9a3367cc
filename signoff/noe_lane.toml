# -----------------------------------------------------------------------------
# noe_lane.toml : sign-off configuration of noe_lane
# -----------------------------------------------------------------------------
include = "signoff/noe_lane.limits.toml"
design  = "designs/noe_lane.json"

[files]
synth = "build/flow/noe_lane/results/1_synth.v"
odb   = "build/flow/noe_lane/results/6_final.odb"
gds   = "build/flow/noe_lane/results/6_final.gds"

# =============================================================================
# Partition port budgets (specification, partition budgets and stall loop)
# =============================================================================
# Stall loop: 330 ps from the stall pin to the gate enables and 50 ps of gate
# lead, uncertainty counted once; a looser budget than the default, so it
# comes first
[[timing.port]]
name      = "stall"
modes     = ["func"]
input_ns  = [0.0, 0.4838]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Registered crossings leave 60% of the period outside and 40% inside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Stall loop: 80 ps from the flag register to the conflict pin
[[timing.port]]
name      = "conflict"
modes     = ["func"]
output_ns = [0.0, 0.7838]


# Results leave from the result register and cross the corner turn's banyan
# at the far side, so the lane gets 20% of the period
[[timing.port]]
name      = "result*"
modes     = ["func"]
output_ns = [0.0, 0.7110]

[[mode]]
name = "func"
sdc  = ["constraints/noe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/noe_lane.shift.sdc"]

# =============================================================================
# Scan
# =============================================================================
# The flow swaps in scan flops and stitches the chains after placement, so
# the netlist is compared with scan held off
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement"

# =============================================================================
# Macros
# =============================================================================
# Own bank model: the kit's model ORs each write into the word
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Lane alone, with the stalls that the full design never produces, and a scan
# shift between load and pass 1 that must leave the banks as loaded
[[extra_bench]]
top      = "noe_lane_tb"
files    = ["rtl/noe_clock_gate.sv", "rtl/noe_sram_256x128.sv", "rtl/noe_lane_register.sv",
            "rtl/noe_twiddle_rom.sv", "rtl/noe_round.sv", "rtl/noe_butterfly.sv",
            "rtl/noe_lane_address.sv", "rtl/noe_lane.sv", "tests/noe_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+lane=1 +seed=3", "+lane=1 +seed=2 +scan=1"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# noe_top_half_even.toml : sign-off configuration of noe_top, revision B
# -----------------------------------------------------------------------------
include = ["signoff/noe_top_half_even.limits.toml", "signoff/noe_top.power.toml"]
design  = "designs/noe_top_half_even.json"

# Stage of the partitions' views: 6_final for sign-off, 3_place in CI's early
# run (-D views=3_place). The revision B top is revision A's routed top with
# the revision B lane (eco/eco.mk); its folders may be moved for a trial run.
[vars]
views    = "6_final"
start    = "build/flow/noe_top/results"
eco      = "build/flow/noe_top_half_even/results"
lane     = "build/flow/noe_lane_half_even/results"
# The revision B lane's whole sign-off run, which the levels check reads
lane_run = "build/signoff/noe_lane_half_even"

# The top's own RTL is revision A's, so its synthesized netlist stands
[files]
synth = "$start/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# =============================================================================
# Revision A's top, unchanged
# =============================================================================
# Netlist, placement, pins, outline and every wire of the top are revision
# A's. The start is revision A's DEF, since its database is the final one.
[frozen]
start  = "$start/6_final.def"
keep   = ["netlist", "placement", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

# =============================================================================
# Scan
# =============================================================================
# The flow swaps in scan flops and stitches the top's own chains after
# placement; the partitions' chains pass through their scan ports
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement"

# =============================================================================
# Hardened partitions
# =============================================================================
# Views of the routed partitions, each corner written in a session of its own
# The revision B lane, judged by its own run
[[macro]]
name   = "noe_lane"
lef    = "$lane/views_$views/noe_lane.lef"
gds    = "$lane/views_$views/noe_lane.gds"
lib    = { slow = "$lane/views_$views/noe_lane_slow.lib", typical = "$lane/views_$views/noe_lane_typical.lib", fast = "$lane/views_$views/noe_lane_fast.lib" }
report = "$lane_run/report.json"

[[macro]]
name = "noe_corner_turn"
lef  = "build/flow/noe_corner_turn/results/views_$views/noe_corner_turn.lef"
gds  = "build/flow/noe_corner_turn/results/views_$views/noe_corner_turn.gds"
lib  = { slow = "build/flow/noe_corner_turn/results/views_$views/noe_corner_turn_slow.lib", typical = "build/flow/noe_corner_turn/results/views_$views/noe_corner_turn_typical.lib", fast = "build/flow/noe_corner_turn/results/views_$views/noe_corner_turn_fast.lib" }

# =============================================================================
# Crossings between clk_core and clk_ring
# =============================================================================
# Toggle handshake with held data, two-flop synchronizers each way
# (specification, section 9.1)
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_registers.acknowledge_toggle", "u_core_registers.core_clear", "u_ring_node.request_toggle"]
reason = "request and acknowledge toggles and the core-clear flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.target_address", "u_core_registers.acknowledge_data"]
reason = "held while the toggle that announces them crosses; read only after the receiving synchronizer has seen the toggle"

# Resets, each synchronized in its own domain and into the other one
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.reset_meta"]
modes  = ["func"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.reset_meta"]
modes  = ["func"]
reason = "asynchronous ring reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_sampled", "u_ring_node.ring_clear"]
modes  = ["func"]
reason = "each synchronized reset into the other domain's synchronizer"

# Scan inputs are held at 0 in the functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs, constant in the functional mode; shift is timed in the shift mode"

# =============================================================================
# Goals
# =============================================================================
# The die derived from the routed partitions and the utilization targets
# (specification, section 11.1): 541.104 x 270.576 um
[[goal]]
figure = "die_area_um2"
max    = 146410

# -----------------------------------------------------------------------------
# noe_top.func.sdc : engine top level, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
set core_period 888.8
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# =============================================================================
# Test pins
# =============================================================================
# scan_en and test_mode are low in this mode. The flow reads this file with
# NOE_FLOW set and leaves them free, so that hold repair also sees the scan
# shift paths.
if {![info exists ::env(NOE_FLOW)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/noe_common.sdc
source constraints/noe_partition_views.sdc

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
# The budgets count from the mean clock arrival at the top's own
# registers, as sign-off reads the top with its partitions as views. The
# flat check (NOE_FLAT) also holds every partition register, so it picks
# the reference register among the top's own (noe_flat_reference).
if {[info exists ::env(NOE_FLAT)]} {
    set core [noe_flat_reference clk_core]
    set ring [noe_flat_reference clk_ring]
} else {
    set core [at_mean_arrival clk_core]
    set ring [at_mean_arrival clk_ring]
}

# ---- Stream input and output ----
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core -max 400 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# ---- Register ring ----
set ring_in  [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ---- Scan ----
# The chains shift on clk_core, except the last of the top's own, which holds
# the clk_ring registers; 40% of the period on each side, as for the
# partitions' ports.
set outside [expr {0.6 * $core_period}]
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
    lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core -max $outside $core_scan_in
set_input_delay  {*}$core -min 0        $core_scan_in
set_output_delay {*}$core -max $outside $core_scan_out
set_output_delay {*}$core -min 0        $core_scan_out
set_input_delay  {*}$ring -max [expr {0.6 * $ring_period}] [get_ports {scan_in[47]}]
set_input_delay  {*}$ring -min 0                           [get_ports {scan_in[47]}]
set_output_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0                           [get_ports {scan_out[47]}]

# Scan data moves only in shift mode, whose constraints time it on the shift
# clock; here the chains run from the partitions' scan pins across the die to
# the west edge and carry nothing. Setup is not checked on them, hold is.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# =============================================================================
# Resets
# =============================================================================
# rst_core_n and rst_ring_n are asynchronous; each reaches only the
# synchronizer of its own domain, so the path is bounded by one clk_core
# period from the pin, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# =============================================================================
# Ring and core crossings
# =============================================================================
# The clocks are asynchronous. Every path between them is a toggle, a reset
# or held data behind a two-flop synchronizer, so each is bounded by one
# clk_core period, without the clock trees, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# =============================================================================
# Test pins in the flow
# =============================================================================
# Left free for the flow, scan_en and test_mode reach the registers of both
# clocks, with no input delay. They are static in every mode, so they are
# bounded like the resets and their hold is not checked. test_mode also opens
# the resets' bypass, whose paths from the reset pins to outputs only shift
# mode has; those are left to that mode's constraints. Every exception here
# names ports and clocks only, since the scan swap makes the flops anew.
if {[info exists ::env(NOE_FLOW)]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports {rst_core_n rst_ring_n test_mode}] -to [all_outputs]
}

# -----------------------------------------------------------------------------
# noe_top.shift.sdc : engine top level, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
set core_period 10000
set async_bound 888.8
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# =============================================================================
# Test pins
# =============================================================================
# Shift mode: every scan flop takes its scan input, every clock gate is open
# and the reset synchronizers pass their pins straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set outside [expr {0.6 * $core_period}]

# ---- Scan ----
# The last of the top's own chains holds the clk_ring registers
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

# ---- Stream input and output ----
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core -max $outside $stream_in
set_input_delay  {*}$core -min 0        $stream_in
set_output_delay {*}$core -max $outside $stream_out
set_output_delay {*}$core -min 0        $stream_out

# ---- Register ring ----
set ring_in  [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring -max 5000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# =============================================================================
# Resets
# =============================================================================
# The tester drives the resets, which reach the registers of their own domain
# through the synchronizers' bypass. They stay asynchronous to the clocks, so
# the path to a register is bounded by one clk_core period of the functional
# mode, and hold is not checked.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# =============================================================================
# Ring and core crossings
# =============================================================================
# The clocks stay asynchronous in shift. Each path between them is bounded by
# one functional clk_core period, without the clock trees, and has no hold
# check.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# -----------------------------------------------------------------------------
# noe_corner_turn.shift.sdc : corner-turn partition, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]

# =============================================================================
# Test pins
# =============================================================================
# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/noe_common.sdc
source constraints/noe_banks.sdc

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Same split as in the functional mode, on the shift clock
set inside  [expr {0.4 * $period}]
set outside [expr {$period - $inside}]

# ---- Scan ----
set_input_delay  {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0        [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0        [get_ports {scan_out[*]}]

# ---- Functional ports ----
set functional_in  [get_ports {reset_core pass_start pass_index[*] pass_unload_read
                               lane_result_data[*] lane_result_lane[*] lane_result_valid[*]
                               load_data[*] load_valid load_kernel}]
set functional_out [get_ports {status_stall lane_write_data[*] lane_write_valid[*] lane_kernel_data[*]
                               unload_data[*] unload_valid}]
set_input_delay  {*}$core -max $outside $functional_in
set_input_delay  {*}$core -min 0        $functional_in
set_output_delay {*}$core -max $outside $functional_out
set_output_delay {*}$core -min 0        $functional_out

# ---- Stall loop ----
# The flags pass the OR to the stall outputs without a register, so the two
# ports share the period: flags in at 10%, stall out with 40% to spare.
set_input_delay  {*}$core -max [expr {0.1 * $period}] [get_ports {lane_conflict[*]}]
set_input_delay  {*}$core -min 0                      [get_ports {lane_conflict[*]}]
set_output_delay {*}$core -max $inside                [get_ports {lane_stall[*]}]
set_output_delay {*}$core -min 0                      [get_ports {lane_stall[*]}]

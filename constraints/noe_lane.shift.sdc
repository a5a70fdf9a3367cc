# -----------------------------------------------------------------------------
# noe_lane.shift.sdc : lane partition, scan shift mode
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
set functional_in  [get_ports {reset_core lane_index[*] pass_start pass_index[*] pass_shift[*] pass_unload_read
                               write_data[*] write_valid kernel_data[*] stall}]
set functional_out [get_ports {status_busy status_growth[*] result_data[*] result_lane[*] result_valid conflict}]
set_input_delay  {*}$core -max $outside $functional_in
set_input_delay  {*}$core -min 0        $functional_in
set_output_delay {*}$core -max $outside $functional_out
set_output_delay {*}$core -min 0        $functional_out

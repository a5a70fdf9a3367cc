# -----------------------------------------------------------------------------
# eco_extract.tcl : extraction of a routed database for the next ECO round
# -----------------------------------------------------------------------------
# Run through ORFS's run target with ECO_INPUT set. Reads ECO_INPUT.odb and
# writes ECO_INPUT.spef, and no database: a database written after
# extraction loses the router's patches (eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef

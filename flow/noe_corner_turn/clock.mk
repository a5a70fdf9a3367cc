# -----------------------------------------------------------------------------
# clock.mk : clock tree settings of noe_corner_turn
# -----------------------------------------------------------------------------
# Port budgets count from the built tree, so timing repair waits for the
# constraints to be read again after it (cts_finish.tcl).
export PRE_CTS_TCL            = $(NOE_ROOT)/flow/lib/cts_prepare.tcl
export POST_CTS_TCL           = $(NOE_ROOT)/flow/lib/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# Hold is repaired to the 6 ps that the specification keeps for flat timing;
# 12 ps left sign-off hold at +10.8 ps and 1,942 hold buffers, with the
# utilization 0.2 points over its bound (run record 018)
export HOLD_SLACK_MARGIN      = 6
# Leaf clusters of at most 12 sinks within 20 um keep the clock slew at the
# registers near 30 ps with BUFx12f drivers
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 20

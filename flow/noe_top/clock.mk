# -----------------------------------------------------------------------------
# clock.mk : clock tree settings of noe_top
# -----------------------------------------------------------------------------
# The tree builder balances the partitions' clock pins against the top's
# registers by the clock tree latency of their views.
export PRE_CTS_TCL            = $(NOE_ROOT)/flow/noe_top/cts_prepare.tcl
# Free-running registers further above the strip than this (um) join the
# tree after it is built (flow/noe_top/cts_prepare.tcl)
export STRIP_REGISTER_REACH   = 20
export POST_CTS_TCL           = $(NOE_ROOT)/flow/noe_top/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# Hold is repaired on estimated wires; 12 ps left scan inputs of the stream
# buffer 14.4 ps short at FF after routing (run record 011)
export HOLD_SLACK_MARGIN      = 25
# Leaf clusters of at most 12 sinks within 20 um keep the clock slew at the
# registers near 30 ps with BUFx12f drivers
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 20
# The stream registers follow the south pins over 300 um, and a leaf of the
# output register tree spanned 205 um with 178 ps of slew (run record 011):
# repeaters every 60 um on the tree's wires
export CTS_BUF_DISTANCE       = 60
# Partition clock pins: delay chains of tree buffers, set from the crossing
# slacks with 50 ps of setup kept back for routing (cts_partition_clocks.tcl)
export PARTITION_CLOCK_BUFFER        = BUFx12f_ASAP7_75t_L
export PARTITION_CLOCK_SETUP_RESERVE = 50
# A pin whose tree driver lies further away gets a buffer of its own at the
# pin: lane 2's pin hung on a driver 164 um away in run record 021, and flat
# timing read hold -2.18 ps inside lane 2 behind that net
export PARTITION_CLOCK_PIN_REACH     = 30
# Far registers' leaf buffers hang on their own leaf net: fed from the net
# ahead, they rerouted the trunk nets and cost 33 ps (eco_repair.tcl)
export FAR_LEAF_FEED = leaf
# The repair rounds after routing move repeaters as placement does
export ECO_MOVES_TCL = $(NOE_ROOT)/flow/noe_top/place_channels.tcl
# The free-running registers led the gated ones by 145 ps on the tree
# stage's estimate, and sign-off read u_stream_in's free-running port
# registers 58.6 ps before the port registers' mean, over the 44.4 ps
# bound (run record 018). Brought to the gated registers' mean (12
# buffers), the stage's repair ended at -107.7 ps of setup and -84.2 ps of
# hold on the stream registers (run record 019). A lead of at most 110 ps
# took no buffer in run record 020 (97 ps on the estimate), and sign-off
# read the free-running port registers 25 to 74 ps before the port
# registers' mean at SS. At most 60 ps takes three copies onto their
# chain, 40.5 ps on the estimate; sign-off then read them from 19 ps
# before to 21 ps after the mean of the clock's registers at SS, but up to
# 46 ps before it at FF. At most 50 ps (four copies) ended the stage's
# repair at -7.7 ps of setup and -17.5 ps of hold, at most 60 ps at +0.9
# ps and +24.0 ps (run record 021; cts_finish.tcl). Those leads counted
# the ring's 83 registers, which have no gate, as free-running, which put
# the free-running mean about 125 ps early. Counted on clk_core's
# registers alone (run record 023), the stage took one copy out of the
# chain (741.7 ps against the gated registers' 735.2 ps on the estimate)
# and its repair ended at +1.26 ps of setup and +24.67 ps of hold.
export FREE_RUNNING_MAX_LEAD = 60
# The stall loop's budgets at the partition pins, from each partition's mean
# register clock (specification 5.3; the partitions' SDC): the corner turn's
# conflict pins 100 ps, its stall pins 330 ps, a lane's stall pin 483.8 ps.
# The partition shifts keep each pin within its budget less a reserve for
# routing (cts_partition_clocks.tcl); each partition's mean comes from its
# view (write_abstract.tcl).
export STALL_CONFLICT_PIN_BUDGET    = 100
export STALL_CORNER_TURN_PIN_BUDGET = 330
export STALL_LANE_PIN_BUDGET        = 483.8
export STALL_BUDGET_RESERVE         = 10
export PARTITION_CLOCK_MEANS        = $(addsuffix _clock.txt,$(NOE_BLOCKS))

The top's port skew: far-leaf buffers fed from the net ahead, a shorter free-running lead and port registers onto leaves near the mean; hold at the partitions' inputs; the partitions built again from an empty folder
==========================================================================================================================================================================================================================

1 The builds
------------

Three build folders, each at 8 threads (flow.mk's FLOW_CORES):

- s11c, begun empty, at commit d1b744c: ``make -j2 flow-noe_lane-abstract
  flow-noe_corner_turn-abstract``, the partitions from synthesis to their
  routed views, every repair round inside make. No partition input changed
  between d1b744c and the commits of the top below but eco_repair.tcl, which
  gained a block that only a level setting PORT_CLOCK_BALANCE runs, flow.mk's
  route stamps, which name the new script, and message IDs.
- s11b, the top on the partitions' views of run record 019 (the views'
  folder linked, nothing else of the partitions), made by ``make -f
  flow/flow.mk flow-noe_top-final`` with the partitions' LEFs held (-o):
  floorplan to routing at commit 571d783 with clock.mk's
  FREE_RUNNING_MAX_LEAD at 60, the repair rounds again at 14c7580 (section
  5). Commit 14c7580 holds that clock.mk byte for byte; its comment was
  rewritten in a later commit that changes no setting.
- s11r, the record folder: the top of s11b, the partitions, revision B's
  lane and their sign-off runs of run record 020 (the build of run record
  019), and revision B's top made there by ``make eco-noe_top``.

The corner turn of s11c, made from an empty folder, gave views identical to
those of run record 019 (the LEF, the slow and fast Liberty and the mean
clock file compare equal byte for byte), and its last round printed the same
figures (setup +10.1 ps, hold +6.1 ps).

2 Port skew of run record 020, read again
-----------------------------------------

Sign-off of run record 020 read port skew 67.2 ps at SS. Its per-register
arrivals (the sign-off run's timing tables) against the 888 port registers
of clk_core, which a search from the ports through combinational cells
finds (the clock, reset, scan and test-mode ports left out, as sign-off's
count of 888 shows):

::

    mean 724.0 ps (sign-off's own mean 715.5 ps)
    early: 70 free-running port registers, -74.3 to -25.3 ps, by leaf:
           clkbuf_leaf_15/16/17/18/19/20/21/14_clk_core_regs  -74 to -65 ps
           clkbuf_leaf_28 and _7                                -51 and -46 ps
           clkbuf_leaf_8/22/23/24/25/26                         -32 to -25 ps
    late:  22 of u_stream_out's stage_data, +44.2 to +58.6 ps, each behind a
           far-leaf buffer fed from its leaf net

Both sides were over the 44.4 ps bound. The free-running registers'
chain took no copy at the tree stage, whose estimate put them 97 ps before
the gated registers against a bound of 110 ps.

3 Trials at the tree stage
--------------------------

On the placed top of run record 020, tree stage only, 6 threads, with the
far-leaf buffers fed from the net ahead and built before the chain:

::

    FREE_RUNNING_MAX_LEAD   copies   lead (ps)   setup (ps)   hold (ps)
    110                     0        95.4        +1.49        -17.73
    70                      2        68.4        +0.92        -16.54

The tree stage's placement estimate is no guide to port skew: on run
record 020's own tree database it read the free-running stall and cycle
counters 44 to 74 ps late, where sign-off read them within the bound. The
judgement was taken on routed, extracted data (section 5).

After the change of section 4 the top was placed again, and the tree stage
ran with 50 ps and 60 ps side by side (8 threads each):

::

    FREE_RUNNING_MAX_LEAD   copies   lead (ps)   setup (ps)   hold (ps)   hold buffers
    50                      4        43.3        -7.66        -17.50      129
    60                      3        56.8        +0.92        +24.01      1,886

The 50 ps build was stopped in detailed routing; 60 ps went on.

4 Hold at the partitions' inputs
--------------------------------

The flat check of run record 020 read -1.66 ps at FF from lane 0's result
register to the corner turn's unload register 31, where the top's timer
on the partitions' views read +20.26 ps. The corner turn's fast view holds
a hold check of 80.73 ps at lane_result_data[31]; the corner turn's own
timer, derated as its SDC says, reads 92.6 ps from its clock pin (its
capture clock 170.95 ps late-derated, the data 73.35 ps early-derated,
hold 4.86 ps). 80.73 ps is what the nominal delays give (162.8 - 4.86 -
77.2): the model writer leaves out the derates. The launch side agrees
within 2.5 ps. Setup at those inputs reads +386 ps, so hold delay there is
free.

A hold uncertainty set on a partition's clock pin takes the place of the
clock's 10 ps for the checks of that view (tried on the routed top of run
record 020: +20.26 ps with the clock's 10 ps, +30.24 ps with 0.012 ps on
the pin, +8.26 ps with 22 ps). The top's SDC now sets 22 ps at the five
partition clock pins (noe_partition_views.sdc); the flat check, which
reads the partitions' own cells, leaves it out. ``signoff run --only
sdc,exceptions,constrained,slack`` on run record 020's top with the new SDC:
the four items pass, hold +6.5 ps.

5 The top (build s11b)
----------------------

Tree stage at 571d783, FREE_RUNNING_MAX_LEAD 60: three copies on the
free-running chain (free-running registers 626.6 -> 667.1 ps against the
gated registers' 723.9 ps), the 59 far-leaf buffers fed from the net
ahead, hold repair 1,886 buffers, setup +0.92 ps, hold +24.01 ps. Global
routing without overflow. Detailed routing ended at 2 markers after its
six iterations.

The first repair round's extraction (on which the round times), read for
port skew as in section 2:

::

    run record 020:  mean 772.2, -77.4 to +62.9 ps, 82 port registers over 44.4
    this build:      mean 779.0, -57.4 to +57.3 ps,  2 over:
                     u_core_reset_sync.reset_sampled -57.4 (on clkbuf_2_2_0_clk_core_regs,
                     an upper buffer of the free-running tree), u_stream_out.stage_data[252]
                     +57.3 (far_leaf_buffer52, fed from the leaf net clkbuf_leaf_5 drives,
                     whose own driver was a repeater)

Each of the two hung on a tree net of its own. The repair rounds now move a
port register that lies more than 35 ps from its clock's mean onto a
register leaf of the same clock gate (or of none, for free-running ones)
within 60 um whose registers arrive nearest the mean
(port_clock_balance.tcl, PORT_CLOCK_BALANCE of the top in flow.mk). Tried
alone on the first round's database, it moved the two and five stream
registers on a repeater at +36 to +39 ps. The rounds were made again at
14c7580:

::

    round 1: 1 port register moved (stage_data[252], 794.8 -> leaf at 748.7, mean 747.0);
             setup +18.7, hold -1.0 -> +25.0 ps on the round's estimate; routing 162 markers
    round 2: 6 moved (reset_sampled 721.3 -> leaf at 779.3, mean 781.8; five stage_data
             from a repeater at +37 to +39 ps); setup -7.7 -> +8.9, hold 3.4 -> 25.0 ps
    route cleanup: 407 markers (on 384 nets) after round 2 -> 0 after its iterations
    finish: setup +12.27 ps, hold +14.90 ps (the flow's last report), die 541.104 x 270.576 um

6 Port skew as sign-off reads it
--------------------------------

``signoff run --only clocks`` on the finished top (its own folder), and the
record run of section 8: 14 of 16 items pass; port skew 45.9 ps at SS at 1
of 888 port registers (u_stream_out.stage_data[252] at 765.6 ps, mean 719.7
ps), 46.0 ps at FF at 42 (u_stream_out.beat_index[0] at 425.0 ps, mean
471.1 ps); TT within the bound.

The mean that sign-off holds the port registers to is that of every clk_core
register of the level (4,700 at the top), the reference of the port budgets
(at_mean_arrival), not the mean of the port registers alone: 719.7 ps
against 731.5 ps at SS and 471.1 ps against 479.8 ps at FF. The rounds'
balance took the port registers' own mean, so it read stage_data[252] at
+34.1 ps in its frame, under its 35 ps, where sign-off reads +45.9 ps; and
it reads the slow corner only, while the free-running port registers lead
by more at FF (u_stream_out's and u_sequencer's control registers -46 to
-8 ps from the mean at FF, -19 to +9 ps at SS). A round that takes every
register's mean at each corner, and gives the early free-running port
registers a later leaf (or a leaf buffer of their own) at FF, is what is
left. A version that reads every corner (with the port registers' own
mean still) was tried on the finished top outside the build: it would move
92 port registers, 55 of them onto one free-running leaf and 36 onto
another, far over a leaf's 12 sinks, so it needs a bound on what a leaf
takes and a leaf buffer of their own for the rest; it was not run in a
round and is not in the repository.

7 Flat timing (checks/flat_timing) on the routed levels
-------------------------------------------------------

The top of section 5 on the partitions of run record 019 (the views of the
empty-folder build of section 1, identical):

::

    mode  corner  setup WNS  hold WNS  result
    func  ss        -7.99     20.80    FAIL
    func  ff       155.51     -2.18    FAIL
    shift ss       203.87     20.80    PASS
    shift ff       496.25     -2.18    FAIL

    stall loop rows: lane conflict pin 60 (80) PASS; corner turn conflict pins 104 (100) FAIL;
    its stall pins 279 (330); lane stall pin 352 (483.8); stall pin to enables 282 (330);
    loop +113.2 ps derated
    crossings, hold at FF: lanes to the corner turn +16.35 ps (-1.66 in run record 020),
    corner turn to lanes +73.14, top to lanes +117.00, top to the corner turn +26.53

Every crossing's hold now passes. Three rows fail:

- setup -7.99 ps at SS from u_sequencer.pass_start to u_lane0/unload_beat[5]:
  two hold buffers at the top (hold10866, hold10011) and one in lane 0 on a
  net that crosses the corner turn (place2042 138 ps, hold22443 130 ps of
  wire). The hold uncertainty of 22 ps at every partition's clock pin (section
  4) asks the top for hold delay at the lanes' inputs too, whose views lack
  less, and the views' setup checks, which lack the derates as well, let the
  repair spend the setup there.
- the corner turn's conflict pins 104 ps against 100 (55 ps in run record
  020), on the same cause: hold delay on the lanes' conflict nets into the
  corner turn.
- hold -2.18 ps at FF inside lane 2, from u_line.g_slice[2].slice_q[90] to
  unload_beat[3]/SI: lane 2's root clock buffer takes 124.5 ps at FF behind
  the top's net to its clock pin, against about 31 ps in lane 0 of run record
  020, so the lane's gated and free-running branches part further than in
  its own sign-off.

An uncertainty sized for each partition (its own insertion at FF), or set on
the corner turn's result inputs alone, and a slew bound at the partitions'
clock pins are what is left. The flat check's planted 100 ps conflict fault
was caught.

8 Sign-off runs (record folder s11r, commit 14c7580)
----------------------------------------------------

``signoff run signoff/noe_top.toml -j 7 --record``: SIGNOFF OPEN, 27 items
pass; open: clocks (port skew, section 6) and ir (pending as a fault of the
tool). Setup +12.6 ps at SS, hold +15.8 ps at FF, clock slew 33.2 ps at TT,
worst slew 292.7 ps at clkbuf_0_clk_core/A against 320, 0 router violations,
DRC (170,622 stock-rule markers aside) and LVS pass, levels and goals pass
(die 146,410 um2 against 152,000). Runs of the top made earlier in this
folder were stopped: the first had the partitions of the empty-folder build
linked, whose sign-off runs sign-off does not take for a layout they were
not made on (it counted the partitions' power from Liberty alone and read
the top's drop at 0.82%), and the pending list without the clocks row.

The tool's ir on the top, tried again with signoff 1.6d (``--only ir`` on
run record 020's top, and in the record run): 4.09% on VDD at u_lane2, 3.74%
on VSS at u_lane1, each partition still one node. checks/ir_top on this top:
the top's share at most 1.41% (VDD at u_lane0's pins), the sum with the
partition's own at most 2.31%, PASS; the planted tenfold partition power
was caught.

Own checks on this top: floorplan (outline 541.104 x 270.576 um, 0.024 um
from 2:1; M7 bands; 0 top shapes on reserved M7) PASS, with its planted M7
shape and planted outline caught; scan shift through every chain PASS, with
its planted fault in chain 44 caught.

``NOE_RTL_HALF_EVEN=build/rtl_half_even signoff run
signoff/noe_top_half_even.toml -j 6 --record`` on revision B's top (``make
eco-noe_top``: the top of section 5 streamed again with revision B's lane):
SIGNOFF OPEN, 28 items pass (frozen, equivalence, slack, DRC, LVS, levels,
goals among them); open: clocks and ir, as at the top. Its GDS took the
corner turn's GDS view of the empty-folder build (the same layout, its file
dated apart).

The flat check ran on the same top with the partitions of the empty-folder
build linked, whose netlists and SPEF bodies are those of run record 019.

The partitions' record runs were started again on the empty-folder build
and stopped (the lane's takes about two hours at 3 threads); the record
folder keeps run record 019's databases with their runs of run record 020.

9 Continuous integration
------------------------

``.ci/run`` on clean clones, empty HOME: commit 490041b (the hold
uncertainty and the message IDs) 4 passed, 0 failed; commit ea776b3 (every
code change of this record) 4 passed, 0 failed.

10 Not done
-----------

- Port skew at the top: the balance on every register's mean at each
  corner, with a bound on what a leaf takes and a leaf buffer of their own
  for the early free-running registers at FF (section 6).
- Flat timing: an uncertainty sized for each partition instead of 22 ps at
  every partition pin, and a slew bound at the partitions' clock pins
  (section 7).
- The single ``make signoff`` from an empty folder with these scripts, the
  release runs, release 1.0.
- Hand-off views of the top of this record and of both revision B tops.
- The corner turn's utilization (48.1% against 46% +- 2).

========================
Gorgan-NOE specification
========================

1  Design
=========

Gorgan-NOE applies the Toeplitz-embedded normal operator of an MRI reconstruction to one 64 x 64 coil
image at a time. The image is zero-padded into a 128 x 128 frame, transformed by a 2D FFT, multiplied
by a 16-bit real kernel, transformed back by the inverse 2D FFT and cropped to 64 x 64. Samples are
16-bit complex values that share one block exponent per frame. The engine is built in ASAP7 with
clk_core at 1.125 GHz (888.8 ps). The register ring runs on clk_ring at 100 MHz, asynchronous to
clk_core.

1.1  Levels
-----------

The design has three levels. The lane is one hardened partition placed four times, the corner turn
is a second hardened partition, and the top holds the stream interfaces, the pass sequencer, the
block exponent and the register ring node. The levels are listed below with their planned sizes.

===========  ===============  ==================  ==============  ========================  ===========
Level        Module           Instances           Cells, planned  SRAM banks                Utilization
===========  ===============  ==================  ==============  ========================  ===========
Lane         noe_lane         u_lane0 to u_lane3  22,000 each     4 x fakeram_256x128 each  52%
Corner turn  noe_corner_turn  u_corner_turn       20,000          8 x fakeram_256x128       46%
Top          noe_top          design top          10,000 own      none                      none
Total                                             118,000         24
===========  ===============  ==================  ==============  ========================  ===========

The measured sizes are listed below, synthesized and routed, with the routed cells by the class of
the step that inserted them (flow/lib/cell_census.py): the lane and the corner turn from the build of
run record 019, the top from that of run record 016 (run record 019's top did not reach its final
database). Taps and end caps are not counted in the routed total, banks and partitions neither.

=========================  ===========  ===========  ===========  ===============================
Cells                      Lane         Corner turn  Top (own)    Total (four lanes)
=========================  ===========  ===========  ===========  ===============================
Synthesized                40,133       9,762        11,777       182,071
Routed                     51,381       13,956       21,485       240,965
Logic from synthesis       38,801       9,179        11,124
Placement repair buffers   8,392        1,240        1,001
Hold buffers               2,856        1,235        8,103
Clock tree                 655          519          718
Port buffers               324          1,782        524
Timing repair after route  353          1            15
Taps and end caps          3,734        7,350        5,107
=========================  ===========  ===========  ===========  ===============================

The lane is about 1.8 times its estimate. Its butterflies are synthesized with Booth multipliers and
ABC's delay-driven script, which gave 37,689 cells where the area script gave 26,767 but missed the
period by 365 ps (run record 002). Placement repair adds 8,392 buffers on the datapath's long and
wide nets, and hold repair 2,856 buffers at the partition and bank inputs. The hold buffers of the
corner turn and the top follow from the port budgets, which let an input change at the mean clock
arrival (0 ps minimum input delay), while the registers behind a port are clocked up to the port
skew limit after that mean. Sign-off holds the synthesized cells of each level at most 1.5 times the
cells setting of its limits (44,000, 40,000 and 20,000).

Each lane holds a quarter of the frame (1,024 words of 128 bits) in four single-port banks. The
corner turn contains the switch between the lanes, the stall OR and the kernel in eight banks.

1.2  Butterflies per lane
-------------------------

The parameter LANE_BUTTERFLIES of noe_lane sets the throughput. It is 2, set in the RTL, and no
instance overrides it. Two butterflies take the two sample pairs of one 128-bit word per cycle, so a
lane reads and writes one word per cycle and a pass over its 1,024 words takes 1,024 cycles. With one
butterfly a pass takes 2,048 cycles and a frame about 58,800 cycles (section 8), which is close to the
specification's figure of about 61,000 and far above its limit of 31,500.

2  Data Formats
===============

The data formats are listed below. Bit 0 is the least significant bit everywhere.

+----------------+------------------------------------------------------------------------+
| Item           | Format                                                                 |
+================+========================================================================+
| Sample         | 16-bit two's complement real and imaginary parts, real part in the low |
|                | half.                                                                  |
+----------------+------------------------------------------------------------------------+
| Word           | 128 bits, four samples of one row at columns 4w to 4w+3. Sample j has  |
|                | its real part at bits [32j+15:32j] and its imaginary part at           |
|                | [32j+31:32j+16].                                                       |
+----------------+------------------------------------------------------------------------+
| Stream beat    | 256 bits, words 2k (bits [127:0]) and 2k+1 (bits [255:128]) of one     |
|                | row, so columns 8k to 8k+7.                                            |
+----------------+------------------------------------------------------------------------+
| Image frame    | 512 beats. Beat b holds row b div 8 (0 to 63) and k = b mod 8. Input   |
|                | and output frames use the same order.                                  |
+----------------+------------------------------------------------------------------------+
| Padded frame   | 128 x 128 samples inside the engine, rows r = 0 to 127, word index w = |
|                | 0 to 31, column c = 4w + j.                                            |
+----------------+------------------------------------------------------------------------+
| Kernel value   | 16-bit signed, real, scale 2^15 (0x7FFF is just below 1.0).            |
+----------------+------------------------------------------------------------------------+
| Twiddle factor | 16-bit signed real and imaginary parts, scale 2^14.                    |
+----------------+------------------------------------------------------------------------+
| Block exponent | 8-bit two's complement, one per output frame, on m_axis_tuser.         |
+----------------+------------------------------------------------------------------------+

3  Frame Sequence
=================

3.1  Steps
----------

Each FFT pass is one radix-2 stage over the whole frame. A frame goes through the steps below. The
forward DIF passes leave both axes in bit-reversed order and the inverse DIT passes restore natural
order, so no reorder pass is needed.

+--------------------+-----------+--------------------------------------------------------+
| Step               | Layout    | Work                                                   |
+====================+===========+========================================================+
| Load               | loaded C  | 512 beats (rows 0 to 63, columns 0 to 63). The two     |
|                    |           | words of a beat go to two lanes.                       |
+--------------------+-----------+--------------------------------------------------------+
| Passes 1 to 7      | loaded C  | Forward DIF along r. Pass 1 reads rows 64 to 127 and   |
|                    |           | columns 64 to 127 as zero.                             |
+--------------------+-----------+--------------------------------------------------------+
| Pass 7 write-back  | C to R    | Corner turn through the switch.                        |
+--------------------+-----------+--------------------------------------------------------+
| Passes 8 to 14     | R         | Forward DIF along c. Pass 14 multiplies both outputs   |
|                    |           | by the kernel.                                         |
+--------------------+-----------+--------------------------------------------------------+
| Passes 15 to 21    | R         | Inverse DIT along c with conjugate twiddle factors.    |
+--------------------+-----------+--------------------------------------------------------+
| Pass 21 write-back | R to C    | Corner turn back through the switch.                   |
+--------------------+-----------+--------------------------------------------------------+
| Passes 22 to 28    | return C  | Inverse DIT along r.                                   |
+--------------------+-----------+--------------------------------------------------------+
| Unload             | return C  | Crop to rows 0 to 63 and columns 0 to 63, 512 beats.   |
+--------------------+-----------+--------------------------------------------------------+

3.2  Pass Schedule
------------------

In every pass each lane reads its 1,024 words at steps n = 0 to 1023. Step n belongs to pair
p = n >> 1, and b = n & 1 selects word A (b = 0) or word B (b = 1) of the pair. Every output word is
written into the slot that the receiving lane read at the same step (slot reuse). Read addresses are
built with ``insert(p, k, b) = {p[8:k], b, p[k-1:0]}``. In the row layout the word bit w[t] sits at
address bit pos(t), as listed below. Since a3 holds w[0] ^ r[0], passes 12 to 17 flip a3 in the odd
lanes, so that word A of every pair is the even word.

================  ====  ====  ====  ====  ====
Word bit          w[4]  w[3]  w[2]  w[1]  w[0]
================  ====  ====  ====  ====  ====
pos (row layout)  a2    a1    a0    a4    a3
================  ====  ====  ====  ====  ====

The 28 passes are listed below with the pair that each butterfly takes, the read address of step n
in lane l and the lane that receives the output of step n.

====  ===============================  ========  ==============  ========================================  ========================
Pass  Kind                             Layout    Pair            Read address a(n) in lane l               Output lane
====  ===============================  ========  ==============  ========================================  ========================
1     forward DIF, r                   loaded C  rows r, r+64    ``insert(p, 9, b)``                       own
2     forward DIF, r                   loaded C  rows r, r+32    ``insert(p, 8, b)``                       own
3     forward DIF, r                   loaded C  rows r, r+16    ``insert(p, 7, b)``                       own
4     forward DIF, r                   loaded C  rows r, r+8     ``insert(p, 6, b)``                       own
5     forward DIF, r                   loaded C  rows r, r+4     ``insert(p, 5, b)``                       own
6     forward DIF, r                   loaded C  rows r, r+2     ``insert(p, 4, b)``                       own
7     forward DIF, r, corner turn      loaded C  rows 2k, 2k+1   ``{p[8:4], p[0]^l[1], b, p[3:1]}``        ``l ^ (n mod 4)``
8     forward DIF, c                   R         words w, w+16   ``insert(p, 2, b)``                       own
9     forward DIF, c                   R         words w, w+8    ``insert(p, 1, b)``                       own
10    forward DIF, c                   R         words w, w+4    ``insert(p, 0, b)``                       own
11    forward DIF, c                   R         words w, w+2    ``insert(p, 4, b)``                       own
12    forward DIF, c                   R         words w, w+1    ``insert(p, 3, b) ^ (l[0] << 3)``         own
13    forward DIF, c, in word          R         columns c, c+2  ``insert(p, 3, b) ^ (l[0] << 3)``         own
14    forward DIF, c, in word, kernel  R         columns c, c+1  ``insert(p, 3, b) ^ (l[0] << 3)``         own
15    inverse DIT, c, in word          R         columns c, c+1  ``insert(p, 3, b) ^ (l[0] << 3)``         own
16    inverse DIT, c, in word          R         columns c, c+2  ``insert(p, 3, b) ^ (l[0] << 3)``         own
17    inverse DIT, c                   R         words w, w+1    ``insert(p, 3, b) ^ (l[0] << 3)``         own
18    inverse DIT, c                   R         words w, w+2    ``insert(p, 4, b)``                       own
19    inverse DIT, c                   R         words w, w+4    ``insert(p, 0, b)``                       own
20    inverse DIT, c                   R         words w, w+8    ``insert(p, 1, b)``                       own
21    inverse DIT, c, corner turn      R         words w, w+16   ``{p[8:4], p[1]^l[1], p[0], b, p[3:2]}``  ``l ^ ((n >> 1) mod 4)``
22    inverse DIT, r                   return C  rows r, r+1     ``insert(p, 3, b) ^ (l[0] << 3)``         own
23    inverse DIT, r                   return C  rows r, r+2     ``insert(p, 4, b) ^ (l[0] << 3)``         own
24    inverse DIT, r                   return C  rows r, r+4     ``insert(p, 5, b) ^ (l[0] << 3)``         own
25    inverse DIT, r                   return C  rows r, r+8     ``insert(p, 6, b) ^ (l[0] << 3)``         own
26    inverse DIT, r                   return C  rows r, r+16    ``insert(p, 7, b) ^ (l[0] << 3)``         own
27    inverse DIT, r                   return C  rows r, r+32    ``insert(p, 8, b) ^ (l[0] << 3)``         own
28    inverse DIT, r                   return C  rows r, r+64    ``insert(p, 9, b) ^ (l[0] << 3)``         own
====  ===============================  ========  ==============  ========================================  ========================

In pass 1 a word with r >= 64 (a[9] = 1) or w >= 16 (a[2] = 1) is padding. It is read as zero without
a bank access, and its slot is still written with the output. In pass 7 the output sent at step n is
the word whose row has r[1:0] equal to the receiving lane. Even lanes therefore send A' at even n and
B' at odd n, and odd lanes send B' first. In pass 21 every lane sends A' and then B'. At every step
the receiving lanes are an XOR permutation of the sending lanes, so no two words meet in the switch.

4  Data Layouts
===============

4.1  Layout Maps
----------------

A word (r, w) has a lane and a 10-bit word address a[9:0] in that lane. The load writes the loaded
column layout. Slot reuse in pass 7 gives the row layout, and slot reuse in pass 21 gives the return
column layout, because each word that lane l sends at step n lands in the slot that its receiving
lane read at step n. The three maps are listed below bit by bit. The model asserts that no slot is
written before it has been read.

=======  ====================  ==============  =======================
Field    Loaded column layout  Row layout      Return column layout
=======  ====================  ==============  =======================
Used by  load, passes 1 to 7   passes 8 to 21  passes 22 to 28, unload
Lane     w[1:0]                r[1:0]          w[1:0]
a9       r6                    r6              r6
a8       r5                    r5              r5
a7       r4                    r4              r4
a6       r3                    r3              r3
a5       r2                    r2              r2
a4       r1                    w1              r1
a3       r0                    w0 ^ r0         r0 ^ w0
a2       w4                    w4              w4
a1       w3                    w3              w3
a0       w2                    w2              w2
=======  ====================  ==============  =======================

The return column layout equals the loaded layout in lanes 0 and 2. In lanes 1 and 3 it differs in
a3. The load writes the m-th word (m = 0 to 255) that a lane receives at
``a = {0, m[7:2], 0, m[1:0]}``, which is word (m >> 2, 4(m & 3) + l) of the loaded layout. The table
below places a few words in each layout (lane, then decimal address).

===========  ==========  =============  ===========  =============
Word (r, w)  Columns     Loaded column  Row          Return column
===========  ==========  =============  ===========  =============
(0, 0)       0 to 3      lane 0, 0      lane 0, 0    lane 0, 0
(0, 1)       4 to 7      lane 1, 0      lane 0, 8    lane 1, 8
(1, 1)       4 to 7      lane 1, 8      lane 1, 0    lane 1, 0
(1, 5)       20 to 23    lane 1, 9      lane 1, 1    lane 1, 1
(2, 6)       24 to 27    lane 2, 17     lane 2, 17   lane 2, 17
(3, 7)       28 to 31    lane 3, 25     lane 3, 17   lane 3, 17
(5, 17)      68 to 71    lane 1, 44     lane 1, 36   lane 1, 36
(70, 31)     124 to 127  lane 3, 567    lane 2, 575  lane 3, 575
===========  ==========  =============  ===========  =============

4.2  Bank Map and Conflict Stalls
---------------------------------

Each lane has four banks. The bank is a[1:0] and the bank row is a[9:2], so in every layout the bank
of word (r, w) is w[3:2]. A read and a write-back meet on one bank when the read of step n and the
write-back of step n-10 in the same lane use the same bank. Steps n and n-10 are five pairs apart
and have the same b. In every pass the bank is given by two bits of the pair index, or by p[0] and
b. A difference of 5 pairs always changes these bits, because 5 is odd and changes p[0] and p[1:0],
and it moves p[2:1] by 2 or 3 and p[3:2] by 1 or 2. No pass therefore stalls with this schedule.

The bank bits and the stall cycles of a frame are listed below by pass. The model counts conflicts
cycle by cycle, and the stall figures are the model's (runs/006_model_report.rst).

=============================  =====================  ============
Passes                         Bank a[1:0] at step n  Stall cycles
=============================  =====================  ============
1 to 6, 8, 11 to 18, 22 to 28  p[1:0]                 0
7                              p[2:1]                 0
9, 20                          {b, p[0]}              0
10, 19                         {p[0], b}              0
21                             p[3:2]                 0
Frame                                                 0
=============================  =====================  ============

The load only writes and the unload only reads, so neither can conflict. The stall logic is built in
full all the same, and benches force it (section 13).

5  Lane Pipeline
================

5.1  Stages
-----------

A lane reads word A of a pair in cycle 0 and word B in cycle 1. The two butterflies take the four
sample pairs in two halves one cycle apart. The stages of one pair are listed below.

+-------+----------------------------------------------------------------+-------------+
| Cycle | Stage                                                          | Partition   |
+=======+================================================================+=============+
| 0     | Read address of A on the bank pins.                            | lane        |
+-------+----------------------------------------------------------------+-------------+
| 1     | Bank read of A (218 ps, typical view). Operand select and pad  | lane        |
|       | zero work from rd_out. Skid register.                          |             |
+-------+----------------------------------------------------------------+-------------+
| 2     | Bank read of B, A held.                                        | lane        |
+-------+----------------------------------------------------------------+-------------+
| 3     | Add and subtract, first half. Kernel values of A in the lane   | lane        |
|       | input register (pass 14).                                      |             |
+-------+----------------------------------------------------------------+-------------+
| 4     | Add and subtract, second half. Multiply stage 1, first half.   | lane        |
+-------+----------------------------------------------------------------+-------------+
| 5     | Multiply stage 2, first half. Multiply stage 1, second half.   | lane        |
+-------+----------------------------------------------------------------+-------------+
| 6     | Write-back stage (final add, shift and noe_round), first half. | lane        |
|       | Multiply stage 2, second half.                                 |             |
+-------+----------------------------------------------------------------+-------------+
| 7     | Write-back stage, second half. Both result words complete.     | lane        |
+-------+----------------------------------------------------------------+-------------+
| 8     | A' on the result port (lane output register).                  | lane        |
+-------+----------------------------------------------------------------+-------------+
| 9     | A' in the switch register, with both banyan levels before it.  | corner turn |
|       | B' on the result port.                                         |             |
+-------+----------------------------------------------------------------+-------------+
| 10    | Write register drives the bank with A'.                        | lane        |
+-------+----------------------------------------------------------------+-------------+
| 11    | B' written (B was read in cycle 1).                            | lane        |
+-------+----------------------------------------------------------------+-------------+

Every word is written back 10 cycles after its read address reached the bank pins, in every pass,
against the specification's limit of 11. In-word passes use the same slots, so the depth does not
change with the pass. An assertion in the lane checks the depth.

5.2  Stall
----------

Each lane registers its conflict flag in cycle t-1 when the read to be issued in cycle t (a real
access, not padding) and the valid write-back of cycle t use one bank. The corner turn ORs the four
flags and returns the result on every lane's stall input in the same cycle t. The cycle table below
follows one stall in cycle t (step numbers of the word or address present).

+-------+--------------+--------------+----------------+----------+--------------+------------+
| Cycle | Read address | Bank         | rd_out and     | Pipeline | Write        | conflict,  |
|       |              |              | skid           |          | register     | stall      |
+=======+==============+==============+================+==========+==============+============+
| t-1   | step n-1     | reads n-1,   | rd_out n-2     | advances | n-11         | 0, 0       |
|       |              | writes n-11  |                |          |              |            |
+-------+--------------+--------------+----------------+----------+--------------+------------+
| t     | step n,      | writes n-10  | rd_out n-1,    | holds    | n-10, then   | 1, 1       |
|       | discarded    |              | skid loads n-1 |          | bubble       |            |
+-------+--------------+--------------+----------------+----------+--------------+------------+
| t+1   | step n again | reads n      | skid n-1 to    | advances | bubble, no   | 0          |
|       |              |              | operand select |          | write        | (forced),  |
|       |              |              |                |          |              | 0          |
+-------+--------------+--------------+----------------+----------+--------------+------------+
| t+2   | step n+1     | reads n+1,   | rd_out n       | advances | n-9          | 0, 0       |
|       |              | writes n-9   |                |          |              |            |
+-------+--------------+--------------+----------------+----------+--------------+------------+

In a stall cycle the write happens and every read of the cycle is discarded, because the bank port
gives priority to the write. The read counters and read address registers hold, so the reads are
issued again in t+1. The word read in t-1 leaves its bank in t and is caught in the one-word skid
register. All stages from operand select up to the lane result register and the corner turn's
switch register hold. The write registers take a bubble, so nothing is written in t+1 and the
alignment of reads and write-backs is kept. The corner turn's kernel read address also holds, its
two-word kernel skid register catches the kernel words in flight, and lane_kernel_data holds. The
corner turn's count of the lanes' read steps and its banyan settings hold too.
Several consecutive stall cycles must work, and the skid registers load only in the first of them.

5.3  Stall Loop Budget
----------------------

The stall path is one cycle long and crosses two partition boundaries. The held register groups are
clocked through about 100 clock gates in each lane, so the stall drives gate enables instead of
thousands of enable pins. A gate's enable is checked at its clock pin, which leads the flops it
feeds. The flag registers are clocked early by their own tap, because their compare input has room.

The budget at the slow corner is listed below. Each partition's port budget counts from that
partition's mean register clock arrival, and the table states the budget at each partition pin in
the same way, so the table, the partitions' SDC and the flat check (checks/flat_timing) read the same
figures. The flag registers' early clock lies inside the lane's row: the conflict pin's budget counts
from the lane's mean, and the early tap gives the flag's data path that much more room. The channel
rows hold the top's wires together with the offset between the two partitions' mean clock arrivals,
which the top sets on purpose (section 9.4). The lane's stall input gives back a 50 ps gate lead, so
a gate whose clock pin leads the lane's mean by more charges the rest to the lane's last row. The
corner turn's segment holds the figure measured at its first placement (run record 004, 214 ps) with
16 ps of margin, because the OR output crosses the whole width of the partition to reach the stall
pins on both edges. OCV (5% of data paths and of clock paths not in common) has no row: the flat
check judges it on the whole loop, as sta's derated slack of every flag-to-enable path.

========================================================================  =========  ==============
Segment                                                                   Share      Budget at the
                                                                          (ps)       pin, from the
                                                                                     partition's
                                                                                     mean (ps)
========================================================================  =========  ==============
Lane, flag register (clock and data) to conflict pin                      80         80
Channel, lane to corner turn, with the offset of their clocks             20         100
Corner turn, conflict pins through the OR to the stall pins               230        330
Channel, corner turn to lane, with the offset of their clocks             153.8      483.8
Lane, stall pin to gate enables, counters and flag, with setup            330
Clock gate lead given back by the stall input                             50
Setup uncertainty                                                         25
Total                                                                     888.8
Period                                                                    888.8
========================================================================  =========  ==============

The SDC sets these budgets as the lane's conflict output delay (888.8 - 25 - 80 ps), the corner
turn's conflict input delay (100 ps) and stall output delay (888.8 - 25 - 100 - 230 ps), and the
lane's stall input delay (888.8 - 25 - 330 - 50 = 483.8 ps). The table of the plan split the
153.8 ps of the second channel row into 20 ps of wire, 50 ps of clock skew between partitions and
83.8 ps of slack, with 60 ps of OCV against the flag registers' 60 ps early clock, and judged the
flag clock against the gates' clock as a row of 40 ps. That row measured 163 to 254 ps on routed
builds (run records 017 and 018), because the top clocks the lanes up to 185 ps apart, while the
loop kept +70.7 ps of derated slack; the table was derived again from the SDC's budgets in run
record 019, with no change to any partition's SDC. The top sets its partitions' clock offsets
with these pin budgets as rows of their own (section 9.4). On the routed levels of run record 020
every row passes: the lane's conflict pin 58 ps, the corner turn's conflict pins 55 ps, its stall
pins 231 ps, the lane's stall pin 325 ps, the stall pin to the enables 280 ps, and the loop keeps
+161.0 ps of derated slack.

6  Arithmetic
=============

6.1  Butterflies
----------------

Every result is bit-exact with the model. The twiddle factors are W = W128^k for k = 0 to 63, stored
as constant tables. For a pair at position x (row for passes along r, column for passes along c)
with span S, the twiddle index is k = (x mod S) * (64 / S). Inverse passes use conj(W) = (wr, -wi).
The butterflies produce the full-width value V (33-bit signed, scale 2^15 of the output LSB before
the shift) as follows.

::

    wr = floor(16384 * cos(2 pi k / 128) + 0.5)
    wi = floor(-16384 * sin(2 pi k / 128) + 0.5)

    Forward DIF, passes 1 to 14
      s = a + b,  d = a - b                               (17 bits)
      V_top = (sr << 15, si << 15)
      V_bot = ((dr*wr - di*wi) << 1, (dr*wi + di*wr) << 1)
      pass 14: V_top = (sr*Kt, si*Kt),  V_bot = (dr*Kb, di*Kb)

    Inverse DIT, passes 15 to 28
      tr = br*wr + bi*wi,  ti = bi*wr - br*wi             (b times conj(W))
      V_top = (((ar << 14) + tr) << 1, ((ai << 14) + ti) << 1)
      V_bot = (((ar << 14) - tr) << 1, ((ai << 14) - ti) << 1)

In pass 14 the twiddle factor is one, so the twiddle multipliers take the kernel instead. Kt and Kb
are the kernel values of the output's own sample.

6.2  Block Floating Point
-------------------------

The largest growth of a radix-2 stage is in the difference output of a DIF butterfly. The difference
of two samples whose components are at most P has a magnitude of up to 2 sqrt(2) P = 2.83 P, and a
twiddle factor keeps that magnitude. A component of the next pass's output must therefore stay
within 32,767 after the shift, with one LSB left for rounding. For shift 0 this gives
2.828 P + 1 <= 32,767, so P <= 11,584, and the threshold is set at 11,580. For shift 1 the bound
doubles to 23,160. Shift 2 holds any 16-bit input. The growth classes are listed below, with the
worst output that the quantized twiddle factors (magnitude up to 1.00003) can give.

=====  ==========================  ======================  =================================
Class  Largest output component P  Shift of the next pass  Worst next output before rounding
=====  ==========================  ======================  =================================
0      P <= 11,580                 0                       32,754
1      11,580 < P <= 23,160        1                       65,508 / 2 = 32,754
2      P > 23,160                  2                       92,685 / 4 = 23,171
=====  ==========================  ======================  =================================

P is the largest magnitude of any written output component of a pass (the magnitude of -32,768 is
32,768). Each lane reports its own class on status_growth, and the top takes the largest. The shift
of pass k+1 is the class of pass k. Pass 1 has a fixed shift of 1, because the load does not pass a
detector. No result saturates, because this rule excludes overflow, and the model asserts it.

The output exponent is ``E = (sum of the 28 shifts) + KERNEL_EXP - 14``. The term -14 removes the
gain of 128 x 128 of the unnormalized inverse transform. An output sample is m x 2^E, for input
samples taken as integers and a kernel value of K x 2^(KERNEL_EXP - 15). m_axis_tuser carries E as
an 8-bit two's complement value, so KERNEL_EXP must keep E within -128 to 127, and the model checks
it. The top fixes E once per frame, when pass 28 has ended and before the first unload read, from
KERNEL_EXP as it stands in that cycle.

6.3  Rounding
-------------

The write-back stage rounds each of the eight 16-bit values of a word with one noe_round instance.
noe_round(V, s) keeps bits [30+s:15+s] of V, where s = 0 to 2 is the shift of the pass. The rounding
rules of the two revisions are listed below, with q = V >>> (15+s), r = V mod 2^(15+s) and
h = 2^(14+s).

========  ============  ==========================================
Revision  Rule          Result
========  ============  ==========================================
A         half up       ``(V + 2^(14+s)) >>> (15+s)``, low 16 bits
B         half to even  ``q + (r > h or (r == h and q odd))``
========  ============  ==========================================

Revision A rounds half up and is built now. Revision B rounds half to even and is the late change,
applied as an ECO to the routed lane database. Half up needs only bits 14+s and above, so synthesis
would remove the bits below. Half to even must know whether all of those bits are zero. Revision A's
noe_round therefore takes the full-width V from the final add of the write-back stage, and its eight
instances per lane are kept as hierarchy so that the low bits stay in the netlist. Revision B then
changes gates only (about 100) with no new flops, within the ECO's limit of 500 cells added or moved.

The ECO (eco/round_eco.tcl) copies the patched cones into revision A's routed lane, places the new
cells beside the pins that they join, sizes the combinational fan-in of the new cells (8 levels, up
to the registers) to a setup margin of 80 ps while every other cell and the clock tree are held,
legalizes the new and resized cells alone and routes the nets that changed. The new nets are timed
on placement estimates there, and sign-off read one endpoint of a new cone at -9.1 ps that the
sizing had left at +38.3 ps (run record 019). A second pass therefore reads the first pass's
database with its own extraction and sizes the same fan-in again to 20 ps, with no edit: it read
that cone at -9.1 ps, as sign-off did, and resized 12 cells and moved none (run record 020).

7  Kernel Storage and Order
===========================

The kernel holds 16,384 values and is stored in the order in which pass 14 reads it. The rules that
map a kernel frame to the banks and to the natural frequency order K[kr][kc] are listed below.

+--------------------------+--------------------------------------------------------------+
| Item                     | Rule                                                         |
+==========================+==============================================================+
| Beat n of a kernel frame | n = 0 to 1023. Value v = 4l + j is at bits [16v+15:16v].     |
+--------------------------+--------------------------------------------------------------+
| Value 4l + j of beat n   | Kernel of sample j of the word that lane l reads at step n   |
|                          | of pass 14.                                                  |
+--------------------------+--------------------------------------------------------------+
| That word                | Row layout word (r, w) in lane l with r[1:0] = l, r[6:2] =   |
|                          | p[8:4], w[4:2] = p[2:0], w[1] = p[3] and w[0] = b, where     |
|                          | p = n >> 1 and b = n & 1.                                    |
+--------------------------+--------------------------------------------------------------+
| Value in natural order   | ``K[bitrev7(r)][bitrev7(4w + j)]``, because pass 14 leaves   |
|                          | both axes bit-reversed.                                      |
+--------------------------+--------------------------------------------------------------+
| Storage                  | Beat bits [127:0] (lanes 0 and 1) go to north bank n >> 8    |
|                          | (banks 0 to 3), bits [255:128] (lanes 2 and 3) to south bank |
|                          | 4 + (n >> 8), both at address n & 255.                       |
+--------------------------+--------------------------------------------------------------+
| Read                     | Step n of pass 14 reads the same two words.                  |
+--------------------------+--------------------------------------------------------------+

The kernel banks are not reset. A kernel must be loaded after power-up, before the first image
frame, and it stays until the next kernel frame.

8  Frame Cycle Budget
=====================

The steps of a frame do not overlap. The exponent decision waits until the pass has drained. The
cycle budget of one frame is listed below for two butterflies per lane.

================================================================  ============
Item                                                              Cycles
================================================================  ============
Load, one beat per cycle                                          512
Load settle before pass 1                                         6
28 passes of 1,024 steps                                          28,672
28 turnarounds of 16 (drain of 11, exponent decision of up to 5)  448
Unload, one beat per cycle                                        512
Unload latency, read to m_axis                                    about 8
Total, conflict stalls excluded                                   30,158
Specification                                                     31,500
Margin                                                            1,342 (4.3%)
================================================================  ============

With one butterfly per lane the passes take 57,344 cycles and the frame about 58,800. Conflict
stalls add to the total and are counted separately. The workload run prints
``FIGURE frame_cycles N`` (first accepted input beat to last output beat, with m_axis_tready held
high) and ``FIGURE stall_cycles N``, and frame_cycles minus stall_cycles must not exceed 31,500.

9  Clocks, Resets and Modes
===========================

9.1  Clocks and Modes
---------------------

The two clocks are listed below. They are asynchronous to each other.

========  ========  ====================  =====  ===============================================
Clock     Port      func                  shift  Domain
========  ========  ====================  =====  ===============================================
clk_core  clk_core  888.8 ps (1.125 GHz)  10 ns  datapath, sequencer, core registers, partitions
clk_ring  clk_ring  10 ns (100 MHz)       10 ns  ring node, ring end of the handshake
========  ========  ====================  =====  ===============================================

The modes are listed below.

=====  =======  =========  ===============================================================================================
Mode   scan_en  test_mode  Behaviour
=====  =======  =========  ===============================================================================================
func   0        0          normal operation
shift  1        1          every chain shifts at 100 MHz, clock gates open, bank ce held low, reset synchronizers bypassed
=====  =======  =========  ===============================================================================================

The only crossings between the clocks are in the top, between the ring node and the core
registers. They use a toggle handshake with held address and data and two-flop synchronizers each
way. The held bits are stable for at least two cycles of the receiving clock before their toggle is
seen, so each crossing path is bounded by a maximum delay of one clk_core period (888.8 ps) to keep
the skew between the bits well inside that window.

Every clock gate is an ICGx1 cell behind noe_clock_gate, with SE on scan_en, so all gates are open
during shift. The bank wrapper noe_sram_256x128 holds ce_in low while scan_en is 1, so shifting never
disturbs a bank. scan_en is a mode pin: the tester changes it between shift and capture, and it must
reach every scan flop and clock gate within one shift period (10 ns). Scan flops are SDFH cells swapped
in by the flow. Each chain holds at most 1,000 flops
of one clock domain, and no chain ends on the first stage of a synchronizer. Each lane, the corner
turn and the top have eight chains on scan_in and scan_out.

9.2  Resets
-----------

rst_core_n and rst_ring_n are asynchronous and active low. Each is sampled by a two-flop synchronizer
in its own domain, and the synchronized reset drives synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. reset_core to the partitions is registered in the top and again in each
partition. Each synchronized reset is also synchronized into the other domain, and both ends of the
ring-to-core handshake are cleared while either reset is asserted. With test_mode at 1 each reset
synchronizer passes its pin straight through, so the tester controls the resets. What each reset
does alone is listed below.

+------------------+--------------------------------------+----------------------------+----------------------------+
| Reset            | Clears                               | Keeps                      | Ports                      |
+==================+======================================+============================+============================+
| rst_core_n alone | The frame in progress (aborted),     | Bank contents (frame data  | s_axis_tready and          |
|                  | sequencer, pipeline valid bits,      | and kernel), the ring node | m_axis_tvalid are 0. Core  |
|                  | conflict flags, output buffer,       | and the ring registers.    | register accesses from the |
|                  | counters, core registers and the     | Kernel beats accepted in   | ring are refused.          |
|                  | core end of the handshake.           | the 8 clk_core cycles      |                            |
|                  |                                      | before rst_core_n falls    |                            |
|                  |                                      | may or may not be written, |                            |
|                  |                                      | so a kernel frame that     |                            |
|                  |                                      | meets a core reset must be |                            |
|                  |                                      | sent again.                |                            |
+------------------+--------------------------------------+----------------------------+----------------------------+
| rst_ring_n alone | Ring node, ring end of the handshake | The core keeps running,    | ring_in_ready and          |
|                  | and, through the synchronized ring   | and the frame and the core | ring_out_valid are 0.      |
|                  | reset, the core end of the           | registers keep their       |                            |
|                  | handshake.                           | values.                    |                            |
+------------------+--------------------------------------+----------------------------+----------------------------+
| Both             | All of the above.                    | Bank contents.             | All of the above.          |
+------------------+--------------------------------------+----------------------------+----------------------------+

A core register access that is requested while the ring domain sees the core in reset, or that is
pending when the ring domain sees the core reset, gets a refused reply. A domain's ready and valid
outputs fall within three cycles of its clock after its reset pin falls, as its synchronized reset
acts. A transfer before then completes normally. No port accepts a transfer while the logic behind
it is in reset. The ready outputs rise after the reset pin rises as listed below, and a word offered
earlier waits with its valid held.

=============  ====================================================  ===================================================
Port           Low while                                             Is 1 by
=============  ====================================================  ===================================================
s_axis_tready  core reset, and until the partitions have left reset  the 8th rising clk_core edge after rst_core_n rises
ring_in_ready  ring reset                                            the 6th rising clk_ring edge after rst_ring_n rises
=============  ====================================================  ===================================================

9.3  Minimum Reset Length
-------------------------

Each reset must last long enough for the slowest domain that must see it, which is clk_ring in both
cases. The length is built up as listed below.

+------------------------------------------------------------------+--------------------------+
| Term                                                             | Time                     |
+==================================================================+==========================+
| Synchronized reset seen by the two-flop synchronizer in the      | 20 ns                    |
| clk_ring domain. It must span two clk_ring edges so that one of  |                          |
| them samples it clean.                                           |                          |
+------------------------------------------------------------------+--------------------------+
| Sampling uncertainty of the reset's own synchronizer, plus the   | 10 ns                    |
| core reset pipeline (synchronizer 2, top register 1, partition   |                          |
| register 1, so 4 clk_core cycles or 3.6 ns).                     |                          |
+------------------------------------------------------------------+--------------------------+
| Margin                                                           | 10 ns                    |
+------------------------------------------------------------------+--------------------------+
| Minimum length of rst_core_n and of rst_ring_n                   | 40 ns (4 clk_ring        |
|                                                                  | cycles)                  |
+------------------------------------------------------------------+--------------------------+

At the partitions the core reset must last at least two clk_core cycles. The conflict flags clear
in the first cycle, so the clock gates are open and the held registers take their reset in the
second. The 40 ns minimum gives about 45 cycles. Benches apply both resets at exactly 40 ns.

9.4  Clock Trees
----------------

Each partition builds its own clk_core tree from BUFx12f cells on M5, with leaf clusters of at most
12 flops within 20 um. The banks are kept off the tree while it is built, because the tree builder
would give them a macro tree of their own that clocks them long before the registers that feed them.
Each bank then takes its clock through a chain of BUFx6f repeaters, one every 40 um, from a net
that the tree reaches through buffers alone, never through a clock gate. The net is the one whose
arrival and distance give the bank a clock arrival nearest the registers' mean on the placement
estimate, and the chain starts beside that net's driver, so that the net takes no long stub. From
the nearest register leaf, the banks came 128 to 144 ps after the registers' mean at SS (run record
016), and the bank inputs' 50 ps of hold then took about 2,800 hold buffers in the corner turn.

The tree builder balances the free-running registers against the clock gates' subtrees by a chain
of delay buffers at the root of their own tree. After the tree is built, buffers of that chain are
taken out, one at a time, while the free-running registers come more than half a buffer delay after
the gated ones on the placement estimate. At the top the tree builder leaves them early instead
(145 ps before the gated registers on the estimate, and sign-off read the free-running port
registers 58.6 ps before the port registers' mean, run record 018), so the top lets them lead by at
most 60 ps, and copies of the chain's buffer nearest the root are added until they do. Brought to
the gated registers' mean, the stage's repair ended at -107.7 ps of setup and -84.2 ps of hold on
the stream registers, whose paths had been repaired to the early clock (run record 019). A bound
of 110 ps took no copy in run record 020 (97 ps on the estimate), and sign-off read the free-running
port registers 25 to 74 ps before the port registers' mean; at 60 ps three copies (40.5 ps) kept
the stage's repair at +0.9 ps of setup and +24.0 ps of hold, and at 50 ps four copies ended it at
-7.7 ps and -17.5 ps (run record 021). Until run record 023 the top counted its 83 clk_ring
registers, which have no clock gate and a tree of their own, among the free-running registers, and
their mean came out about 125 ps early; the figures above were read that way. Counting clk_core's
registers alone, the free-running registers of run record 023's tree came 22.8 ps after the gated
ones on the estimate, and one buffer of the chain was taken out. Read the old way on the same tree,
the stage had added three copies, and the first repair round after routing read the free-running
port registers about 87 ps after the mean of the clock's registers at SS, 81 of them with no
earlier leaf of their kind within reach. In the lane, the conflict flag register taps the tree
60 ps early, which gives its data path room inside the conflict pin's budget (section 5.3).

The tree builder roots the free-running registers' subtree at the centre of their bounding box and
moves the root to the nearest free site. The sequencer's 12 growth and busy registers capture the
lanes' status at the pins in the west channel, about 110 um above the strip, which puts that
centre inside lane 2, about as far from the strip as from the channel beside the corner turn.
Which of the two the root took followed small changes of placement. In run record 022's second
placement it went to the channel, a leaf in the strip took 260 ps of slew at FF on the estimate,
and the stage ended with -23.7 ps of hold. The top's free-running registers more than 20 um above
the strip are therefore kept off the net while the tree is built, and each then joins the leaf of
the nearest free-running register in the strip, where it gets a leaf buffer of its own as the
far registers below do. On that placement the root then stands in the strip at (155, 18) um.

The top's tree drives the partitions' clock pins and the top's own registers. The tree builder
balances a partition's pin by the latest sink of its view (max_clock_tree_path, 503 ps in the corner
turn and 313 ps in the lane at SS), while the crossings start and end at the partitions' port
registers, which are clocked earlier. A tree balanced that way clocks the stream buffer 174 ps
after the corner turn's unload registers. After the tree is built, each partition's pin therefore
gets a delay chain of tree buffers. The delays are chosen from the worst slack of each class of
crossing (top registers to a partition, a partition to the top registers, and partition to
partition through the top) at SS for setup and at SS and FF for hold, and from the stall loop's
pin budgets (section 5.3): a lane's conflict at the corner turn's pin, counted from the corner
turn's mean register clock, and the corner turn's stall at each lane's pin, counted from that lane's
mean, the stall taken to leave the corner turn at its own budget of 330 ps. Each partition's mean
comes from its view (LEVEL_clock.txt, written with the timing view from the routed partition without
derates, as the flat check counts it), and the arrivals from the top's timer. They maximize the
least of the hold slacks, the setup slacks less 50 ps kept back for routing, and the pin budgets'
margins less 10 ps, and then the next least margin, and so on, so that a class that no shift
can mend does not hold the others: in run record 020, lane 3's setup to the top's registers read
-16.9 ps before the tree stage's repair, and with the least margin alone it held lane 0 at 90 ps
of the 250 ps that its own crossings asked for. A chain can only delay a pin, so no partition is moved earlier. Chosen from the
crossings alone, the shifts clocked lane 2 after the corner turn by about 70 ps on routed builds,
and its conflict reached the corner turn's pin 132 ps after the corner turn's mean, against 100
(run records 018 and 019). The top's tree has a repeater every 60 um of its wires,
because the stream registers follow the south pins over 300 um. Before the shifts are chosen, a
partition pin whose tree driver lies more than 30 um away gets a buffer of its own at the pin, so
that the partition's clock net, which runs on inside the partition to its root buffers, is driven
from beside the pin, as the partition's own sign-off drives it. In run record 022 lane 2's pin hung
on a buffer of a balancing chain in the strip, 164 um of wire away; its root buffers took 124.5 ps
and 137.2 ps at FF behind that net, on two branches that part only inside the lane, and the flat
check read hold -2.20 ps between them, inside lane 2, where the lane's own sign-off passes, and
setup -1.88 ps inside lane 2 as well. With the buffer at the pin both were gone in run record
023.

Before the chains are set, a partition pin whose clock would have to cross another partition is
moved to the latest tree net on its own side that is not later than its old driver. The way back
is followed through the repeaters of the clock net repair: a wire between the channels on either
side of the corner turn, north of the strip, can only cross the corner turn, whose horizontal
layers are blocked. In run record 014, lanes 0 and 2 hung on a repeater in the west channel that a
leaf buffer in the east channel drove; global routing took that net over the corner turn, 206
gcells over capacity, and detailed routing ended with 183 shorts there.

The tree builder leaves a few registers on a net that also feeds tree buffers, up to 80 um from its
driver, where their clock slew reaches 120 to 160 ps against 60 ps (the lane's reset_q, the corner
turn's lane_write_valid). After routing, the registers of one such net that lie within 15 um of
each other get a BUFx6f leaf buffer of their own at their centre (section 11.5); the top builds
them at its tree stage instead, since the first repair round's 42 to 59 leaf buffers rerouted their
leaf nets along the strip's top row, where detailed routing then stayed at 2,092 and 2,271
violations, a third of them on those clock nets (run records 019 and 020). It builds them before the
free-running registers' chain is set, which then counts them: fed from the leaf net and built
after it, they put a stage more on 22 of the stream output registers, which sign-off read up to
67.2 ps after the port registers' mean (run record 020). The leaf buffer is
fed from the net ahead of that net's driver, so that it takes the driver's place in the registers'
clock path: fed from the net itself, it clocked the lane's load_word registers 67 ps after the
registers' mean at SS, over the port skew limit (run record 016). The conflict flag register,
which taps the tree early on purpose, keeps its tap.

Clock gates are mapped as RVT cells. Where a gate's enable is the end of a failing path after
routing, the threshold swap (section 11.5) may give the gate its SLVT twin: the enable's setup time
at SS is 64 ps in RVT and 37 ps in SLVT at the lane's slews, and the stall reaches about 100 gate
enables in each lane.

The top's scan chains are stitched by location at placement and stitched again once the tree is
built, in the order of a walk down the clock tree. The flops of one leaf follow one another by
location, and at each branch point the later branch comes first. Neighbours in a chain then share
all but the last stages of their clock path, so the 5% derate of the two clock paths no longer
takes up to 85 ps from each scan hold check, and each step from one branch to another goes to an
earlier clock.

10  Partition Interfaces
========================

10.1  Interfaces Between Levels
-------------------------------

Every signal between levels is registered in the sender and again in the receiver, except conflict
and stall. The interfaces and their cycle contracts are listed below. The interface specification
gives every port.

+--------------------------+----------------------+-------------+------------------------------------------+
| Interface                | Between              | Registered  | Cycle contract                           |
+==========================+======================+=============+==========================================+
| pass_start, pass_index,  | top to lanes and     | both sides  | Cycle S is the first cycle in which the  |
| pass_shift               | corner turn          |             | partition's input register of pass_start |
|                          |                      |             | is 1.                                    |
+--------------------------+----------------------+-------------+------------------------------------------+
| Lane read (bank pins)    | inside the lane      |             | Address of step n in S+1+n, data in      |
|                          |                      |             | S+2+n.                                   |
+--------------------------+----------------------+-------------+------------------------------------------+
| result_data,             | lane to corner turn  | both sides  | Output of step n in S+9+n, switch        |
| result_lane,             |                      |             | register in S+10+n.                      |
| result_valid             |                      |             |                                          |
+--------------------------+----------------------+-------------+------------------------------------------+
| write_data, write_valid  | corner turn to lane  | both sides  | Word of step n drives the receiving      |
|                          |                      |             | lane's bank in S+11+n.                   |
+--------------------------+----------------------+-------------+------------------------------------------+
| kernel_data              | corner turn to lane  | both sides  | Kernel of step n in S+3+n (pass 14).     |
+--------------------------+----------------------+-------------+------------------------------------------+
| conflict                 | lane to corner turn  | sender only | Registered in t-1, visible in t.         |
+--------------------------+----------------------+-------------+------------------------------------------+
| stall                    | corner turn to lane  | no          | OR of the four flags in the same cycle   |
|                          |                      |             | t.                                       |
+--------------------------+----------------------+-------------+------------------------------------------+
| status_busy,             | partitions to top    | both sides  | The top tests status_busy no earlier     |
| status_growth,           |                      |             | than 3 cycles after it drives            |
| status_stall             |                      |             | pass_start.                              |
+--------------------------+----------------------+-------------+------------------------------------------+
| load_data, load_valid,   | top to corner turn   | both sides  | A word on load_data in cycle T is in its |
| load_kernel              | to lanes             |             | bank by T+4.                             |
+--------------------------+----------------------+-------------+------------------------------------------+
| pass_unload_read,        | top to lanes, corner | both sides  | Read pulse registered by the lane in U,  |
| unload_data,             | turn to top          |             | word on unload_data in U+4.              |
| unload_valid             |                      |             |                                          |
+--------------------------+----------------------+-------------+------------------------------------------+

The top drives pass_start in cycle S-1 and holds pass_index and pass_shift with it. The lane
registers all three at its pins and decodes the pass in S. status_busy is 1 from cycle S+1 until the
cycle after the last write-back of the pass, and status_growth is valid while status_busy is 0 after
a pass.

10.2  Port Budgets
------------------

Each registered crossing gives 40% of the period (355.5 ps) to each side. The remaining 177.8 ps
covers the channel (20 ps), the setup uncertainty (25 ps), the clock skew between partitions (50 ps)
and OCV. The result crossing from the lanes to the corner turn is split 20% to 60% instead, because
the lane drives result_data, result_lane and result_valid straight from its result register while
the corner turn passes both banyan levels before its switch register. The banyan's selects are set a
cycle ahead from the corner turn's own count of the lanes' read steps, so result_valid and
result_lane steer nothing there (section 13.4). At the
first corner-turn placement that path took 360 to 390 ps of the corner turn's 355.5 ps, and the lane
side used about 100 ps (run record 004). conflict and stall follow the stall loop budget of
section 5.3. The port budgets are listed below.

=======================================  ==================  =============================  ==================================
Crossing                                 Sender              Channel, skew and uncertainty  Receiver
=======================================  ==================  =============================  ==================================
Registered (all but those below)         355.5 ps            177.8 ps                       355.5 ps
Lane results to the corner turn          177.8 ps            177.8 ps                       533.3 ps
conflict                                 80 ps               20 ps channel                  230 ps corner turn to stall pins
stall                                    230 ps corner turn  20 ps channel                  330 ps to gate enables, with setup
=======================================  ==================  =============================  ==================================

The crossings between separately built clock trees fail hold at FF without added delay, so each
partition's inputs get hold buffers and block-level hold is closed with 6 ps of margin for flat
timing. The bank inputs also get hold buffers at FF, because the typical-only bank view asks for
50 ps of hold.

The top times the partitions by their timing views, which hold the setup and hold checks of their
inputs at nominal delay: the 5% derates on a partition's own capture clock and on its data path
from the pin are not in them. At the corner turn's unload registers the view's hold check is
80.7 ps where the corner turn's own derated timer reads 92.6 ps at FF, and the flat check read
-1.66 ps at three crossings from the lanes' results that the top's timer passed at +20.3 ps (run
record 021). These were the only holds that the flat check failed in run record 020, where every
crossing into a lane held by 87 ps or more. The top's SDC therefore raises the hold uncertainty at
the corner turn's clock pin from the clocks' 10 ps to 22 ps, so that the top's hold repair and its
sign-off see those crossings as the flat layout has them. With 22 ps at the lanes' pins as well,
run record 021's hold repair put two buffers on u_sequencer's pass_start before it crosses to lane
0 and five on lane 0's conflict, and the flat check read setup -7.99 ps on the first and the
conflict at the corner turn's pin 104 ps after its mean against 100 ps. A pin's uncertainty
replaces its clock's for setup too, so the corner turn's pin also takes the clocks' 25 ps of setup
uncertainty. Set for hold alone at every partition pin in run records 021 and 022, it left the
setup checks at the partitions' inputs without uncertainty (lane 0's pass_start read +87.4 ps, and
+62.4 ps with it). Setup at the partitions' inputs is also covered by the flat check, which times
the partitions' own cells.

10.3  Cells and Threshold Voltages
----------------------------------

Flops and clock buffers are LVT, and synthesis maps to LVT and RVT. SLVT cells are placed only by
timing repair, and they must stay at or below 32% of the standard cells of each level (taps, fill and
decap excluded).

11  Floorplan
=============

11.1  Placement
---------------

The die is a 2:1 rectangle of 480 x 240 um. The corner turn is the centre column and the four lanes
sit at its sides, two north and two south, so that every lane faces the corner turn across one
channel. The top's own logic sits in a strip along the south edge. The first floorplan is listed
below, and its sizes are recomputed from the first synthesis.

=============  =========  ===============  ===========  ===========
Block          Size (um)  Lower left (um)  Orientation  Utilization
=============  =========  ===============  ===========  ===========
u_lane0 (NW)   156 x 104  (3, 133)         MY           52%
u_lane1 (NE)   156 x 104  (321, 133)       R0           52%
u_lane2 (SW)   156 x 104  (3, 17)          R180         52%
u_lane3 (SE)   156 x 104  (321, 17)        MX           52%
u_corner_turn  138 x 220  (171, 17)        R0           46%
Top strip      480 x 14   (0, 0)                        none
Die            480 x 240  (0, 0)
=============  =========  ===============  ===========  ===========

The width is 3 + 156 + 12 + 138 + 12 + 156 + 3 = 480 um and the height is 14 + 3 + 220 + 3 = 240 um,
where the two lanes of a side are 104 + 12 + 104 = 220 um high like the corner turn. Every channel
between partitions is 12 um wide or less. The partition sizes follow from their banks, their cell
estimates and their utilization targets, as listed below. Utilization is standard cells, taps and
macros over the partition's core, fill and decap excluded, measured on the routed database.

=========================================  ======================  ======================
Quantity                                   Lane                    Corner turn
=========================================  ======================  ======================
Banks (16.72 x 84.0 um, 1,404.5 um2 each)  4, 5,618 um2            8, 11,236 um2
Cells at 0.13 um2 each (estimate)          22,000, 2,860 um2       20,000, 2,600 um2
Utilization target                         52%                     46%
Core area needed                           16,300 um2              30,080 um2
Chosen size                                156 x 104 = 16,224 um2  138 x 220 = 30,360 um2
=========================================  ======================  ======================

The routed partitions of the first full pass hold more cells than the first synthesis, so the
outline is derived again from their measured areas (standard cells, taps and banks, run record
010) and the utilization targets, keeping 12 um channels and the 2.16 um margin. The corner turn
keeps its first outline, of which 49.8% was used then and 48.1% after the changes of section 13.4
(run record 019), over the 2 points around its 46% target that the floorplan check accepts (its row
in signoff/pending). A corner turn 4.32 um wider (121.392 um, ten steps of 0.432 um) in a 545.424 x
272.688 um die with a 29.568 um strip was built from an empty folder in run record 024: 46.5% of
its core was used, but its sign-off failed on IR drop (1.14%, where the register tree's root, a
delay buffer and three banks' clock buffers stood side by side), port skew (60.2 ps at a register
behind a far-leaf buffer of the wider tree) and slew (334 ps on a 98-load select net), so the
outline below stays. The lane keeps
its height, which the corner turn fixes (two lanes and a channel), and is widened to 52%. The strip
takes the height that makes the die 2:1.

=============  =================  ========================  ==============================
Block          Area used (um2)    Core                      Die (um)
=============  =================  ========================  ==============================
Lane           11,412             195.7 x 112.3, 51.9%      197.856 x 114.480
Corner turn    13,660             115.9 x 239.9, 49.8%      117.072 x 240.960 (unchanged)
Top strip      stream buffer      none                      541.104 x 27.456
Top            partitions, strip  none                      541.104 x 270.576 (2.000:1)
=============  =================  ========================  ==============================

The width is 2.16 + 197.856 + 12 + 117.072 + 12 + 197.856 + 2.16 = 541.104 um and the height is
27.456 + 240.960 + 2.16 = 270.576 um. The lane's width is a multiple of 0.432 um, where the sites
(0.054 um) and the vertical tracks of M3, M5 and M7 meet, so that a mirrored lane stays on the top's
grid; the strip's height is a multiple of the M4 and M6 pitches. The die area is 146,410 um2, a goal
of the top's sign-off configuration (die_area_um2).

The strip carries both 256-bit streams from the south edge to the corner turn's south pins, and
the stream buffer's 4,096 data flops (14 memory entries and two output stages). At the first floorplan's 16.32 um, global routing of the top ended
one or two horizontal tracks over capacity in 43 to 74 of the strip's gcells, where that traffic
meets the corner turn's pin span, and four sequencing nets from the west channel to the east lanes
were routed over the corner turn, which has no horizontal track free (run record 011). The
27.456 um strip has 68% more horizontal tracks. A net from one side channel to the other can only
run through the strip, so the drivers of such nets are placed in the strip under the corner turn,
and a driver placed midway there drives each side channel's loads through a buffer of its own in
the strip below that channel's mouth: as one net from midway, u_sequencer's pass_start to the four
lanes' pins took 434 um of M3 and 200 um of M2, over the die's north margin from one inner channel to
the other, and reached lane 0 528 ps after its driver with 1,585 ps of slew, since slew repair sees
no limit at a partition's pin (run record 020). Where a partition's pin drives such a net, its loads in the far channel are (run record 019:
lane 3's status_busy to a gate in the west channel crossed the corner turn on M2). The lanes block
the top's layers the same way: a repeater in the channel between stacked lanes, or in the die's
margin, that drives into the strip or is driven from it is placed in the inner channel beside the
corner turn at the strip, so that its nets route as long as their estimates (three scan nets so
placed reached 572 ps of slew on 220 um of lower metal, run record 018). The top's cells gather
under the corner turn, between its south pins and the stream ports: in run record 019 they filled
56% to 76% of the strip's area from 200 to 340 um east, and under 10% at its west and east ends, and
the first repair round's detailed routing there did not converge (1,834 to 2,092 violations, shorts
and end-of-line keep-outs between cell pins on M2 to M4). The top's cells therefore keep two free
sites on either side in global placement and one in legalization, also in the repair rounds. The first full pass's databases before run record
012 use the first floorplan (lane 175.392 x 114.480 um, die 496.176 x 259.440 um).

11.2  Banks
-----------

Every bank is fakeram_256x128 (16.72 x 84.0 um, pins on its left edge on M4). The lane's four banks
stand in a row on its east side (R0 view), with their pins facing the datapath and 8 um access
channels between them. The row is 90.9 um wide, which leaves 65 um for the datapath next to the
pins in the first floorplan and 105 um in the widened lane (section 11.1). The mirrored lanes put the bank rows along the west and east die edges. The corner turn's eight
banks stand in two rows of four, at its north end (banks 0 to 3, feeding the north lanes 0 and 1) and
at its south end (banks 4 to 7, feeding lanes 2 and 3). The switch, the stall OR and the kernel
distribution fill the 52 um band between the rows. The bank access channels also hold the hold
buffers of the bank inputs.

11.3  Pins
----------

The pin edges are listed below.

==============  =============  ===========================================================
Block           Edge           Pins
==============  =============  ===========================================================
Lane (R0 view)  west           every pin, with conflict and stall at the south end
Corner turn     west and east  matched to the lanes' pins across the channels
Top             south          s_axis and m_axis, handshakes in the middle of the bits
Top             west           ring, clocks, resets, scan_en, test_mode, scan_in, scan_out
==============  =============  ===========================================================

A lane has 326 signals to the corner turn (result 131, write 129, kernel 64, conflict and stall),
so 1,304 nets cross the channels. Each lane puts about 360 pins on its 114.5 um west edge, and the
horizontal layers M4 and M6 offer about 4,200 tracks there. The orientations MY, R0, R180 and MX
bring every lane's conflict and stall pins to the centre of the corner turn. A script reads the
lanes' pins and places the corner turn's pins opposite them.

11.4  Layers
------------

The routing layers are listed below. M8 and M9 carry power only.

=================  =============================================  ============================================================
Level              Signal layers                                  Supply
=================  =============================================  ============================================================
Lane, corner turn  M1 to M6                                       M1 rails, M5 and M6 straps, supply pins on M6
Top                M1 to M7, one third of the M7 tracks reserved  M8 and M9 straps, vias through M7 to the partitions' M6 pins
=================  =============================================  ============================================================

A third of the M7 tracks is reserved for the chip's HBM bus. The reserved tracks are evenly spread
over the die and blocked for routing at the top, in bands of 16 tracks (1.024 um) every 48 tracks
(3.072 um). M7 is vertical with a pitch of 64 nm, so the 541.104 um width has 8,454 tracks, of which
2,816 in 176 bands are reserved.

11.5  Repair After Routing
--------------------------

Each level is repaired on its extracted wires after detailed routing, in two steps. First, the LVT
and RVT cells on the worst path of each failing endpoint at SS are swapped for their SLVT twins,
round after round, and a swap that makes a hold path fail at FF is undone; the flavours share
footprint and pins, so no wire moves. A clock gate whose enable ends a failing path may take its
SLVT twin too, and then every clock gate of the level takes it, so that the gated registers stay
balanced among themselves. Then an ECO round runs on the same extracted wires: the leaf buffers
for registers on tree trunks (section 9.4); in the first round, as many buffers of the
free-running registers' delay chain as their lateness after the gated registers holds, since the
gates' swap clocks the gated registers about 20 ps earlier; slew and capacitance repair, hold
repair at the margin of the tree stage, and setup repair by sizing. Each session reads the
constraints again on the extracted tree, so that the port budgets count from the mean clock
arrival as sign-off counts them, and not from the reference pins that the tree stage chose. Cells that the round leaves alone keep their
places while new and resized cells are legalized, and only the nets of cells that changed or moved
are routed again. Extraction is never run in the session that writes the database, because it drops
the router's patches.

The round times the nets that it changes on placement estimates. At the top, the first round ended
at setup +1.5 ps and hold +16.5 ps on those estimates; a new extraction of its database read +1.4 ps
and -4.7 ps, and sign-off -0.2 ps and -2.2 ps (run record 014). The top therefore takes a second
round on the first round's own extraction, with setup repaired to a margin of 5 ps, and so does
the corner turn, whose first round left 6.4 ps of setup and 15 slew misses at its unload outputs
(run record 016), and the lane, whose first round left 3.8 ps at 5 result outputs (run record
018). The lane and the corner turn take a third round on the second round's extraction, a stage of
its own on 5_route.odb: sign-off read their second rounds at -0.6 ps on one lane output and at
-2.5 ps with 7 slew misses at the corner turn's output buffers (run record 019). The corner turn
takes a fourth round in the functional mode as sign-off reads it: the flow reads the functional SDC
with scan_en free and the scan ports' setup left to the shift mode, so that hold repair sees the
shift paths, while sign-off times the scan ports in the functional mode at the registered-crossing
budget, and read -2.7 ps at scan_out[7], a path that no other round sees (eco_signoff_mode.tcl).
The swap and the rounds are a stage of their own on the routed database, so that a change to them
does not route the level again.

At the top, a far register's leaf buffer that a repair round adds hangs on its own leaf net
(FAR_LEAF_FEED = leaf): fed from the net ahead of its driver, as in the partitions, it made the
router take the top's trunk nets again, and the second round read -33.1 ps (run record 018). The
top's tree stage builds its far-leaf buffers fed from the net ahead (section 9.4), so that its
rounds add none. The top's rounds also balance its port registers, on the extracted wires
(port_clock_balance.tcl). Sign-off holds every port register within 44.4 ps of its clock's mean
arrival at each corner, and that mean is the mean of every register of the clock, as the port
budgets count from it, not of the port registers alone (719.7 ps against 731.5 ps at SS in run
record 021). A port register that lies more than 40 ps from the mean at any corner that the
session loads (SS and FF) moves. One that is early at every corner goes, with every port register
of its leaf net that is early at every corner, behind a BUFx6f delay buffer fed from that net and
placed at their centre (about 10 ps at FF and 16 ps at SS); moved one by one, they left their leaf
lighter and its other port registers earlier, and the final wires of the first build of run record
022 read three of the sequencer's leaves 48.6 ps early at FF where its second round had read them
within the bound. Any other moves to a register leaf of the same clock gate (or of none, for a
free-running register) within 60 um whose registers lie nearest the means, at most four to a leaf
in one round. The moved registers' paths are repaired with the rest, and the top takes a third
round, with its route cleanup after it, on the second round's extraction. In run record 021 the
rounds read SS alone against the port registers' own mean, at 35 ps, and sign-off read 45.9 ps at
SS at one stream output register and 46.0 ps at FF at 42 free-running port registers of
u_stream_out and u_sequencer, which lead the gated registers by about 22 ps at SS and 46 ps at FF,
with no free-running leaf within reach that is later at FF. In run record 022 the rounds moved 7
port registers onto leaves and put 49 behind 7 delay buffers (one of them behind two), and sign-off
read 41.4 ps at the worst corner. In run record 023, with the free-running registers' chain set on
clk_core's registers alone (section 9.4), the rounds moved 7, 0 and 4 port registers and put none
behind a delay buffer, and sign-off read 36.6 ps. Below sign-off's 44.4 ps, the bound of 40 ps covers the rounds'
own reading, which lay within 3 ps of sign-off's, and leaves alone the port registers between 35
and 40 ps, whose paths would each lose a buffer's delay. The top's repair rounds also move the
cells that they add as its placement does (section 11.1); a cell that was there before the round
keeps its place and its wires (run record 019: four scan repeaters moved up to 120 um in the first
round and took their nets along one M4 track of the strip). The top's detailed routing stops after
six iterations; after its last round, the signal nets named in the routing report's markers lose
their wires and are routed again with up to 20 iterations (route_cleanup.tcl), since the first round
of run record 020 stopped at 166 markers between cell pins on M2 in the strip.

12  Power
=========

The partitions have M1 rails and M5 and M6 straps, with their supply pins on M6. The top drops M9
and M8 straps onto those pins through M7 vias. The engine is fed from the chip's bump array, taken as
a 40 um grid of alternating VDD and VSS bumps on M9, which chip integration must confirm. The
analysis assumes 5 mW per bank, so a lane's row of four banks (20 mW over 90.9 x 84 um) draws about
2.6 W/mm2 and the bank rows along the west and east edges about 2 W/mm2. The M8 and M9 straps are
sized for that density, and each bump is tied to several M9 straps. The static IR drop limit of 3% is
divided between the levels as listed below, because their drops add. A partition is fed over all
its M6 pins, so its own drop is small. The top's share is measured at the partitions' M6 pins,
with each partition's current drawn evenly through the vias that land on its pins, and the worst
path adds each partition's own drop to the top's drop at its pins. M8 and M9 are taken at the kit's
0.401 ohm a square, as sign-off's drop analysis takes them, and not at the extraction rules' lower
figures. The partitions' share was raised from 0.5% to 1.0% and the top's lowered from 2.5% to 2.0%
in the limits, with the sum unchanged.

==================================  ====================
Level                               Static IR drop share
==================================  ====================
Top (bumps to partition M6 pins)    2.0%
Each partition (M6 pins to cells)   1.0%
Worst path, top plus one partition  3.0%
==================================  ====================

The M7 vias of the supply stacks can cover reserved M7 tracks, and no routing check sees a supply
shape there. The reserved M7 track positions are therefore fixed first, before the power grid is
built, and M7 supply shapes are placed only between them. The floorplan check fails on any M7
shape, supply or signal, that lies on a reserved track, and on a band that has no blockage.

13  Verification
================

13.1  Model
-----------

The reference model is a bit-exact and stall-exact Python model of the whole frame. It writes the
bench vectors into tests/cases, with the expected output of both rounding revisions, the exponent and
the stall cycles of each frame. It asserts slot reuse, the switch order and the growth rule, and it
reports the conflict stalls of each pass.

13.2  Bench Runs
----------------

The self-checking top-level testbench is written from this specification and the interface
specification. It tests every level, with the lanes and the corner turn by instance, and checks
every output beat and every ring reply against the model. Its runs are listed below with their
result at commit 2add9c9.

+---------------+----------------------------------------------------------------+----------+
| Run           | Checks                                                         | Status   |
+===============+================================================================+==========+
| workload      | Two frames back to back, random full-range data and kernel,    | pass     |
|               | bit-exact output and exponent, frame_cycles and stall_cycles,  |          |
|               | activity for power.                                            |          |
+---------------+----------------------------------------------------------------+----------+
| kernel_load   | Kernel frames with a misplaced and a missing tlast, a second   | pass     |
|               | kernel over the first, a kernel frame offered during an image  |          |
|               | frame, and a frame run on a kernel loaded after an earlier     |          |
|               | frame.                                                         |          |
+---------------+----------------------------------------------------------------+----------+
| input_gaps    | Random s_axis_tvalid gaps, random tuser on later beats, an     | pass     |
|               | early tlast.                                                   |          |
+---------------+----------------------------------------------------------------+----------+
| backpressure  | Random and long m_axis_tready gaps during unload, a gap that   | pass     |
|               | takes CYCLES above 16 bits, no beat lost.                      |          |
+---------------+----------------------------------------------------------------+----------+
| core_reset    | rst_core_n alone at 40 ns in load, passes and unload, at 186   | pass     |
|               | points around ring accesses, an access in the first cycle      |          |
|               | after it ends, and reads at each clk_ring edge as the ring     |          |
|               | stops seeing it, whose done replies must wait for the core's   |          |
|               | handshake clear to end.                                        |          |
+---------------+----------------------------------------------------------------+----------+
| ring_reset    | rst_ring_n alone at 40 ns in mid-transfer, an access in the    | pass     |
|               | first cycle after it ends, the frame unaffected.               |          |
+---------------+----------------------------------------------------------------+----------+
| reset_both    | Both resets at 40 ns from random starts with ring traffic, a   | pass     |
|               | shift-mode phase, then a frame.                                |          |
+---------------+----------------------------------------------------------------+----------+
| fullscale     | Full-scale input and a kernel of 0x7FFF, no overflow.          | pass     |
+---------------+----------------------------------------------------------------+----------+
| halfround     | Data with many exact halves, revision A.                       | pass     |
+---------------+----------------------------------------------------------------+----------+
| thresholds    | Single components that cross each growth-class limit on either | pass     |
|               | side in passes 1 to 3, with a small sample that makes a        |          |
|               | misjudged class change the output in both revisions.           |          |
+---------------+----------------------------------------------------------------+----------+
| ring_traffic  | Every address, back-to-back requests, forwarding by hop count, | pass     |
|               | replies meeting forwarded words, refusals, ring_out_ready held |          |
|               | low.                                                           |          |
+---------------+----------------------------------------------------------------+----------+

13.3  Other Checks
------------------

Because no pass stalls with this schedule, the stall logic is exercised only where a bench forces
the conflict flags or the stall. The other checks are listed below with their state on the routed
levels of run record 016. Sign-off runs at the levels noe_lane, noe_corner_turn and noe_top, and for revision B at
noe_lane_half_even and noe_top_half_even.

+----------------------------+----------------------------------------------------+--------------------------+
| Check                      | Covers                                             | Status                   |
+============================+====================================================+==========================+
| Model assertions           | No slot written before it is read, no two words on | pass (model report,      |
|                            | one switch output, no overflow, read-to-write-back | runs/006)                |
|                            | depth, conflict count per pass.                    |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Lane RTL assertion         | Read-to-write-back depth of 10.                    | on in every bench run,   |
|                            |                                                    | pass                     |
+----------------------------+----------------------------------------------------+--------------------------+
| Corner-turn RTL assertion  | No two words on one switch output.                 | on in every bench run,   |
|                            |                                                    | pass                     |
+----------------------------+----------------------------------------------------+--------------------------+
| Corner-turn bench          | Forced conflict flags in passes 7, 14 and 21,      | pass, 3 runs             |
|                            | single and consecutive stalls, kernel sequence and |                          |
|                            | switch order.                                      |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Lane bench                 | Lanes 0 and 1 alone against the model, with no,    | pass, 5 runs             |
|                            | sparse and dense stalls, and a scan-shift phase    |                          |
|                            | that must not disturb the banks.                   |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Mutants                    | Survivors get better tests; the ones that no legal | pass at all levels       |
|                            | stimulus reaches are listed in the README.         |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Coverage                   | 90% of lines and branches.                         | pass at all levels       |
+----------------------------+----------------------------------------------------+--------------------------+
| Scan shift simulation      | Every chain shifts. Flop and latch outputs get     | pass on the placed       |
|                            | 0.1 ns in a run-time copy of the kit's models, so  | partitions and on every  |
|                            | the zero-delay clock tree cannot race the chain.   | routed level             |
+----------------------------+----------------------------------------------------+--------------------------+
| Gate-level bench           | The bench on the synthesized and routed netlists   | every run passes at      |
|                            | of each level, from random and all-ones starts.    | every level              |
+----------------------------+----------------------------------------------------+--------------------------+
| Four-state reset           | No control output unknown after reset, run on the  | pass, in CI              |
| simulation                 | project's bank model.                              |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Flat timing                | Stall loop at each partition pin and derated loop  | pass: setup +8.90 ps,    |
|                            | slack, crossings between partitions, hold at FF,   | hold +6.15 ps, loop      |
|                            | clk_core insertion of each level and its spread.   | +196.2 ps (run record    |
|                            | The top's port budgets count from its own          | 023)                     |
|                            | registers' mean, as in its sign-off.               |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Floorplan checks           | Utilization within 2 points, keep-outs, pin edges, | in CI; on the routed     |
|                            | macro orientation, chains, routing layers, the     | levels pass but for the  |
|                            | outline within one grid step of 2:1.               | corner turn's 48.1%      |
+----------------------------+----------------------------------------------------+--------------------------+
| M7 reserved track check    | No M7 shape on a reserved track.                   | pass on the routed top   |
|                            |                                                    |                          |
+----------------------------+----------------------------------------------------+--------------------------+
| Top IR drop at the         | The top's share from the bumps to the partitions'  | pass: top at most 1.41%, |
| partition pins             | M6 pins (section 12), and its sum with each        | sum at most 2.31%        |
|                            | partition's own drop.                              | (run record 023)         |
+----------------------------+----------------------------------------------------+--------------------------+

13.4  RTL Freeze
----------------

RTL freeze is declared on the RTL of commit 321a1fb, which the first full pass to GDS was built
from. Later RTL changes need a reason from a report, a review finding or a failing test. The
changes since the freeze are listed below.

+---------------------+--------------------------------------------+-----------------------------------------+
| Change              | Reason                                     | What it changes                         |
+=====================+============================================+=========================================+
| Stream buffer gate  | Sign-off of the top, run record 013: setup | The memory's clock gates open for every |
| enables             | -126.3 ps at SS from m_axis_tready to the  | pushed beat at the write pointer, also  |
|                     | buffer's clock-gate enables (36 endpoints) | when the beat goes to the head register |
|                     |                                            | (the copy is never read); m_axis_tready |
|                     |                                            | reaches only the head's gate enable,    |
|                     |                                            | through two gates. Ports and cycle      |
|                     |                                            | behaviour are unchanged (bench figures  |
|                     |                                            | equal).                                 |
+---------------------+--------------------------------------------+-----------------------------------------+
| Lane pass setup     | Sign-off of the lane, run record 013:      | The lane registers pass_index and       |
|                     | setup -35.5 ps at SS from pass_index[3]    | pass_shift at its pins every cycle and  |
|                     | through the pass decode to the setup       | decodes them in S. The setup register   |
|                     | register (25 endpoints); flat timing       | loads at the end of S, and the read of  |
|                     | -33.1 ps on the same path from the         | step 0 in S takes the decode directly.  |
|                     | sequencer.                                 | status_busy rises in S+1 instead of S,  |
|                     |                                            | which the top's first busy test, three  |
|                     |                                            | cycles after pass_start, still sees.    |
|                     |                                            | The top's timing of pass_start,         |
|                     |                                            | pass_index and pass_shift is unchanged, |
|                     |                                            | and so are the bench figures.           |
+---------------------+--------------------------------------------+-----------------------------------------+
| Corner-turn switch  | Sign-off of the corner turn, run record    | The corner turn counts the lanes' read  |
| settings            | 013: setup -72.0 ps at SS on 51 endpoints  | steps from S in cycles without a stall  |
|                     | from lane_result_valid and                 | and registers the banyan's selects and  |
|                     | lane_result_lane through the banyan's      | the route valids a cycle ahead. The     |
|                     | steering to the switch registers and their | result data passes the muxes on         |
|                     | gate enables.                              | registered selects, and the valid and   |
|                     |                                            | lane pins steer nothing. Assertions     |
|                     |                                            | compare the settings with the pins in   |
|                     |                                            | every cycle. Unload beats are still     |
|                     |                                            | marked by lane_result_valid. Ports and  |
|                     |                                            | cycle behaviour are unchanged.          |
+---------------------+--------------------------------------------+-----------------------------------------+
| Stream buffer       | Sign-off of the top, run record 014: setup | The head register is replaced by two    |
| output stages       | -2.9 ps at SS from m_axis_tready to the    | output stages presented in turn through |
|                     | head register's gate enable                | a mux whose select a pop toggles. A     |
|                     | (u_stream_out.u_head_gate).                | stage freed by a pop refills in the     |
|                     |                                            | next cycle through a gate whose enable  |
|                     |                                            | sees only registers and the push, so    |
|                     |                                            | m_axis_tready reaches only register D   |
|                     |                                            | pins and output_last. The memory has 14 |
|                     |                                            | entries, so that storage stays at the   |
|                     |                                            | 16 credited beats. Ports, latency and   |
|                     |                                            | bench figures are unchanged.            |
+---------------------+--------------------------------------------+-----------------------------------------+

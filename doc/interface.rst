====================
Gorgan-NOE interface
====================

1  Top Ports
============

The engine connects to the chip through a 256-bit AXI4-Stream input and output on clk_core and a
16-bit register ring on clk_ring. The streams are on the south edge, and the ring, clocks, resets and
test ports on the west edge. The stream ports have an input and output delay of 400 ps, and the
ring ports 5 ns. The top ports are listed below.

+----------------+-----+-------+----------+------------------------------------------------------+
| Port           | Dir | Width | Clock    | Description                                          |
+================+=====+=======+==========+======================================================+
| clk_core       | in  | 1     |          | Core clock, 1.125 GHz in func, 100 MHz in shift.     |
+----------------+-----+-------+----------+------------------------------------------------------+
| clk_ring       | in  | 1     |          | Ring clock, 100 MHz, asynchronous to clk_core.       |
+----------------+-----+-------+----------+------------------------------------------------------+
| rst_core_n     | in  | 1     | async    | Core reset, active low, at least 40 ns.              |
+----------------+-----+-------+----------+------------------------------------------------------+
| rst_ring_n     | in  | 1     | async    | Ring reset, active low, at least 40 ns.              |
+----------------+-----+-------+----------+------------------------------------------------------+
| scan_en        | in  | 1     | static   | Scan enable. Opens every clock gate and holds every  |
|                |     |       |          | bank's ce low.                                       |
+----------------+-----+-------+----------+------------------------------------------------------+
| test_mode      | in  | 1     | static   | Shift mode. The reset synchronizers pass their pins  |
|                |     |       |          | through.                                             |
+----------------+-----+-------+----------+------------------------------------------------------+
| scan_in        | in  | 48    | shift    | Chain inputs. Lane l at [8l+7:8l], corner turn at    |
|                |     |       |          | [39:32], top at [47:40].                             |
+----------------+-----+-------+----------+------------------------------------------------------+
| scan_out       | out | 48    | shift    | Chain outputs, same order as scan_in.                |
+----------------+-----+-------+----------+------------------------------------------------------+
| s_axis_tdata   | in  | 256   | clk_core | Input beat.                                          |
+----------------+-----+-------+----------+------------------------------------------------------+
| s_axis_tvalid  | in  | 1     | clk_core | Input beat valid.                                    |
+----------------+-----+-------+----------+------------------------------------------------------+
| s_axis_tready  | out | 1     | clk_core | Engine takes the beat.                               |
+----------------+-----+-------+----------+------------------------------------------------------+
| s_axis_tlast   | in  | 1     | clk_core | Last beat of a frame.                                |
+----------------+-----+-------+----------+------------------------------------------------------+
| s_axis_tuser   | in  | 1     | clk_core | On the first beat of a frame, 1 for a kernel frame   |
|                |     |       |          | and 0 for an image frame.                            |
+----------------+-----+-------+----------+------------------------------------------------------+
| m_axis_tdata   | out | 256   | clk_core | Output beat.                                         |
+----------------+-----+-------+----------+------------------------------------------------------+
| m_axis_tvalid  | out | 1     | clk_core | Output beat valid.                                   |
+----------------+-----+-------+----------+------------------------------------------------------+
| m_axis_tready  | in  | 1     | clk_core | Receiver takes the beat.                             |
+----------------+-----+-------+----------+------------------------------------------------------+
| m_axis_tlast   | out | 1     | clk_core | Beat 511 of the output frame.                        |
+----------------+-----+-------+----------+------------------------------------------------------+
| m_axis_tuser   | out | 8     | clk_core | Block exponent of the frame, two's complement, on    |
|                |     |       |          | every beat.                                          |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_in_data   | in  | 16    | clk_ring | Ring word from the previous node.                    |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_in_valid  | in  | 1     | clk_ring | Ring word valid.                                     |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_in_ready  | out | 1     | clk_ring | Node takes the word.                                 |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_out_data  | out | 16    | clk_ring | Ring word to the next node.                          |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_out_valid | out | 1     | clk_ring | Ring word valid.                                     |
+----------------+-----+-------+----------+------------------------------------------------------+
| ring_out_ready | in  | 1     | clk_ring | Next node takes the word.                            |
+----------------+-----+-------+----------+------------------------------------------------------+

2  Stream Protocol
==================

2.1  Transfers
--------------

Both streams follow the AXI4-Stream rules. A beat moves in a clk_core cycle in which tvalid and tready
are both 1, and a sender holds tvalid and its data until the beat moves. The input accepts one beat
per cycle during a load. The output sends one beat per cycle while m_axis_tready is 1 and holds the
beat while it is 0.

2.2  Frames
-----------

The first beat accepted in idle decides the kind of frame, and the tuser bits of later beats are
ignored. The frames are listed below.

+------------+--------+--------+--------------------------------------------------------------+
| Frame      | First  | Beats  | Beat content                                                 |
|            | tuser  |        |                                                              |
+============+========+========+==============================================================+
| Image in   | 0      | 512    | Beat b holds row b div 8 and columns 8k to 8k+7 with k = b   |
|            |        |        | mod 8. Sample i (column 8k+i) has its real part at bits      |
|            |        |        | [32i+15:32i] and its imaginary part at [32i+31:32i+16].      |
+------------+--------+--------+--------------------------------------------------------------+
| Kernel     | 1      | 1,024  | Beat n holds 16 kernel values, value v at bits [16v+15:16v], |
|            |        |        | in the order of the specification, section 7.                |
+------------+--------+--------+--------------------------------------------------------------+
| Image out  |        | 512    | Same order and format as the input frame. The exponent is on |
|            |        |        | m_axis_tuser in every beat, and m_axis_tlast marks beat 511. |
+------------+--------+--------+--------------------------------------------------------------+

Beats are counted, and s_axis_tlast is expected on the last beat of the frame (beat 511 or 1023). A
tlast on any other beat, or none on the last beat, sets FRAMING_ERROR, and the frame goes on by
count. The kernel banks are not reset, so a kernel frame must come after power-up before the first
image frame.

2.3  Frame States
-----------------

The top moves through the states below. An image frame runs from its first accepted beat to its last
output beat. The cycle counter counts the clk_core cycles of that window, both ends included, and the
stall counter counts the stall cycles in it. Both are latched at frame end, when FRAME_COUNT is also
incremented. A kernel frame changes none of the three.

+-------------+---------------+---------------+----------------------------------------------------+
| State       | s_axis_tready | m_axis_tvalid | Ends when                                          |
+=============+===============+===============+====================================================+
| Idle        | 1             | 0             | a beat is accepted. Its s_axis_tuser selects a     |
|             |               |               | kernel frame or an image frame.                    |
+-------------+---------------+---------------+----------------------------------------------------+
| Kernel load | 1             | 0             | the 1,024th beat is accepted. The state returns to |
|             |               |               | idle.                                              |
+-------------+---------------+---------------+----------------------------------------------------+
| Image load  | 1             | 0             | the 512th beat is accepted.                        |
+-------------+---------------+---------------+----------------------------------------------------+
| Passes      | 0             | 0             | pass 28 has ended and the exponent is fixed.       |
+-------------+---------------+---------------+----------------------------------------------------+
| Unload      | 0             | with each     | the 512th output beat is accepted (frame end). The |
|             |               | buffered beat | state returns to idle, and s_axis_tready is 1 from |
|             |               |               | the next cycle.                                    |
+-------------+---------------+---------------+----------------------------------------------------+
| Core reset  | 0             | 0             | the synchronized core reset and the partitions'    |
|             |               |               | reset registers are released.                      |
+-------------+---------------+---------------+----------------------------------------------------+

3  Register Ring
================

3.1  Transfers and Packets
--------------------------

Ring words move on ring_in and ring_out with valid and ready on clk_ring. A word moves in a cycle in
which valid and ready are both 1, and valid holds its word until then. A packet is a header word,
followed by one data word in a write request and in every reply. The fields of the words are listed
below.

======  =======  ==================================================================
Word    Bits     Meaning
======  =======  ==================================================================
Header  [15:14]  00 read request, 01 write request, 10 reply done, 11 reply refused
Header  [13:8]   hop count of a request, 0 in a reply
Header  [7:0]    register address
Data    [15:0]   write data, read data, or 0
======  =======  ==================================================================

The packets are listed below.

=============  ============  =============================
Packet         Words         Data word
=============  ============  =============================
Read request   header        none
Write request  header, data  value to write
Reply done     header, data  read data, or 0 after a write
Reply refused  header, data  0
=============  ============  =============================

3.2  Node
---------

A request whose hop count is 0 is for this node. The node forwards any other request with its hop
count decreased by one, and its data word unchanged. Replies are forwarded unchanged. Every request
gets exactly one reply, which carries the request's address, a hop count of 0 and then the data word.
The node that serves a request holds ring_in_ready low from the request's last word up to and
including the cycle in which the data word of its reply leaves on ring_out. With ring_out_ready held
at 1 the reply's data word leaves within 16 clk_ring cycles of the cycle in which the request's last
word is taken.

A request gets a refused reply and changes nothing when it names an address outside the map, writes
a read-only register, or reaches a core register while the ring domain sees the core in reset. While
the ring domain is in reset, ring_in_ready and ring_out_valid are 0.

Core registers are reached through a toggle handshake. The ring end holds the address and data and
toggles a request, which reaches clk_core through a two-flop synchronizer. The core end performs the
access in one clk_core cycle, holds the read data and toggles an acknowledge, which returns through a
two-flop synchronizer. Both ends are cleared while either reset is asserted. After a core reset the
core end stays cleared until the ring end has cleared in answer and released its clear again, and
the ring end starts no core access until it sees, through its own two-flop synchronizer, that the
core end has left its clear. A done reply to a core access that meets the end of a core reset
therefore leaves at least two clk_ring cycles later than the reply to an access taken, with nothing
pending, in the cycle in which the ring domain stops seeing the core in reset.

3.3  Register Map
-----------------

The registers are listed below. Registers of the core domain take their reset values on the core
reset, and those of the ring domain on the ring reset. Status bits and counters take their new
values within 2 clk_core cycles of the port event that causes them.

+---------+-------------+--------+--------+--------+--------------------------------------------------+
| Address | Name        | Domain | Access | Reset  | Description                                      |
+=========+=============+========+========+========+==================================================+
| 0x00    | NODE_ID     | ring   | R      | 0x4E4F | Constant.                                        |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x01    | NODE_STATUS | ring   | R      | 0x0001 | Bit 0 is 1 while the ring domain sees the core   |
|         |             |        |        |        | in reset. Bits [15:1] read 0.                    |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x10    | KERNEL_EXP  | core   | RW     | 0x0000 | Kernel exponent, bits [7:0], two's complement.   |
|         |             |        |        |        | Bits [15:8] read 0 and are ignored on write.     |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x11    | FRAME_COUNT | core   | R      | 0x0000 | Image frames completed since the core reset,     |
|         |             |        |        |        | wraps at 2^16.                                   |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x12    | CYCLES_LO   | core   | R      | 0x0000 | Bits [15:0] of the cycle count of the last image |
|         |             |        |        |        | frame. A read copies bits [31:16] into           |
|         |             |        |        |        | CYCLES_HI.                                       |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x13    | CYCLES_HI   | core   | R      | 0x0000 | Holding register of bits [31:16].                |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x14    | STALLS_LO   | core   | R      | 0x0000 | Bits [15:0] of the stall count of the last image |
|         |             |        |        |        | frame. A read copies bits [31:16] into           |
|         |             |        |        |        | STALLS_HI.                                       |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x15    | STALLS_HI   | core   | R      | 0x0000 | Holding register of bits [31:16].                |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x16    | CORE_STATUS | core   | R, W1C | 0x0000 | Bit 0 is 1 while a kernel or an image frame is   |
|         |             |        |        |        | in progress. Bit 1 is FRAMING_ERROR, sticky,     |
|         |             |        |        |        | cleared by writing 1. Bits [15:2] read 0.        |
+---------+-------------+--------+--------+--------+--------------------------------------------------+
| 0x17    | SCRATCH     | core   | RW     | 0x0000 | Free for software.                               |
+---------+-------------+--------+--------+--------+--------------------------------------------------+

4  Partition Ports
==================

4.1  Lane
---------

Every lane port is on clk_core. The ports of noe_lane are listed below. Its parameter
LANE_BUTTERFLIES is 2 and is never overridden.

+------------------+-----+-------+------------------------------------------------------------+
| Port             | Dir | Width | Description                                                |
+==================+=====+=======+============================================================+
| clk_core         | in  | 1     | Core clock.                                                |
+------------------+-----+-------+------------------------------------------------------------+
| reset_core       | in  | 1     | Synchronous reset, active high, registered again in the    |
|                  |     |       | lane.                                                      |
+------------------+-----+-------+------------------------------------------------------------+
| scan_en          | in  | 1     | Scan enable for the clock gates and the bank wrappers.     |
+------------------+-----+-------+------------------------------------------------------------+
| scan_in          | in  | 8     | Chain inputs, stitched by the flow.                        |
+------------------+-----+-------+------------------------------------------------------------+
| scan_out         | out | 8     | Chain outputs, tied to 0 in the RTL and stitched by the    |
|                  |     |       | flow.                                                      |
+------------------+-----+-------+------------------------------------------------------------+
| lane_index       | in  | 2     | Strap, tied to 0 to 3 at the top.                          |
+------------------+-----+-------+------------------------------------------------------------+
| pass_start       | in  | 1     | Starts the step given by pass_index.                       |
+------------------+-----+-------+------------------------------------------------------------+
| pass_index       | in  | 5     | Step code (table below).                                   |
+------------------+-----+-------+------------------------------------------------------------+
| pass_shift       | in  | 2     | Shift of the pass, 0 to 2.                                 |
+------------------+-----+-------+------------------------------------------------------------+
| pass_unload_read | in  | 1     | One unload beat to read.                                   |
+------------------+-----+-------+------------------------------------------------------------+
| result_data      | out | 128   | Output word of a step, or an unload word.                  |
+------------------+-----+-------+------------------------------------------------------------+
| result_lane      | out | 2     | Receiving lane of result_data.                             |
+------------------+-----+-------+------------------------------------------------------------+
| result_valid     | out | 1     | result_data is valid.                                      |
+------------------+-----+-------+------------------------------------------------------------+
| write_data       | in  | 128   | Write-back word or load word from the switch.              |
+------------------+-----+-------+------------------------------------------------------------+
| write_valid      | in  | 1     | write_data is valid.                                       |
+------------------+-----+-------+------------------------------------------------------------+
| kernel_data      | in  | 64    | Four kernel values of the current step in pass 14, value j |
|                  |     |       | at [16j+15:16j].                                           |
+------------------+-----+-------+------------------------------------------------------------+
| conflict         | out | 1     | Conflict flag register, not registered again anywhere.     |
+------------------+-----+-------+------------------------------------------------------------+
| stall            | in  | 1     | Stall from the corner turn, combinational.                 |
+------------------+-----+-------+------------------------------------------------------------+
| status_busy      | out | 1     | Pass in progress.                                          |
+------------------+-----+-------+------------------------------------------------------------+
| status_growth    | out | 2     | Growth class of the last pass.                             |
+------------------+-----+-------+------------------------------------------------------------+

4.2  Corner Turn
----------------

Every corner turn port is on clk_core. The ports of noe_corner_turn are listed below. It has no
pass_shift input.

+------------------------------+---------+---------+--------------------------------------------+
| Port                         | Dir     | Width   | Description                                |
+==============================+=========+=========+============================================+
| clk_core, reset_core,        | in      | 1 each  | As in the lane.                            |
| scan_en                      |         |         |                                            |
+------------------------------+---------+---------+--------------------------------------------+
| scan_in, scan_out            | in, out | 8 each  | As in the lane.                            |
+------------------------------+---------+---------+--------------------------------------------+
| pass_start, pass_unload_read | in      | 1 each  | As in the lane.                            |
+------------------------------+---------+---------+--------------------------------------------+
| pass_index                   | in      | 5       | Step code.                                 |
+------------------------------+---------+---------+--------------------------------------------+
| lane_result_data             | in      | 512     | Lane l at [128l+127:128l].                 |
+------------------------------+---------+---------+--------------------------------------------+
| lane_result_lane             | in      | 8       | Lane l at [2l+1:2l].                       |
+------------------------------+---------+---------+--------------------------------------------+
| lane_result_valid            | in      | 4       | Lane l at bit l.                           |
+------------------------------+---------+---------+--------------------------------------------+
| lane_write_data              | out     | 512     | Lane l at [128l+127:128l].                 |
+------------------------------+---------+---------+--------------------------------------------+
| lane_write_valid             | out     | 4       | Lane l at bit l.                           |
+------------------------------+---------+---------+--------------------------------------------+
| lane_kernel_data             | out     | 256     | Lane l at [64l+63:64l].                    |
+------------------------------+---------+---------+--------------------------------------------+
| lane_conflict                | in      | 4       | Conflict flags, lane l at bit l.           |
+------------------------------+---------+---------+--------------------------------------------+
| lane_stall                   | out     | 4       | OR of the four flags, one copy per lane.   |
+------------------------------+---------+---------+--------------------------------------------+
| load_data                    | in      | 256     | Input beat from the top.                   |
+------------------------------+---------+---------+--------------------------------------------+
| load_valid, load_kernel      | in      | 1 each  | Beat valid, and beat belongs to a kernel   |
|                              |         |         | frame.                                     |
+------------------------------+---------+---------+--------------------------------------------+
| unload_data                  | out     | 256     | Output beat, even lane's word at [127:0].  |
+------------------------------+---------+---------+--------------------------------------------+
| unload_valid                 | out     | 1       | unload_data is valid.                      |
+------------------------------+---------+---------+--------------------------------------------+
| status_stall                 | out     | 1       | Registered stall, for the top's stall      |
|                              |         |         | counter.                                   |
+------------------------------+---------+---------+--------------------------------------------+

4.3  Step Codes
---------------

The codes of pass_index are listed below.

==========  ===========
pass_index  Step
==========  ===========
0           image load
1 to 28     FFT passes
29          unload
30          kernel load
31          not used
==========  ===========

4.4  Pass Timing
----------------

Every signal between the levels is registered in the sender and again in the receiver, except
conflict and stall. Cycle S is the first cycle in which a partition's own input register of
pass_start is 1, and the lanes and the corner turn see it in the same cycle. The events of step n of a
pass are listed below for a pass without stalls. Each stall cycle before an event delays it by one
cycle.

+------------------------------------------------------------------------+----------------------+
| Event                                                                  | Cycle                |
+========================================================================+======================+
| Top drives pass_start with pass_index and pass_shift                   | S-1                  |
+------------------------------------------------------------------------+----------------------+
| Lane read address of step n on the bank pins (corner turn kernel read  | S+1+n                |
| address in pass 14)                                                    |                      |
+------------------------------------------------------------------------+----------------------+
| Read data of step n on rd_out                                          | S+2+n                |
+------------------------------------------------------------------------+----------------------+
| lane_kernel_data with the four values of step n for that lane (pass    | S+3+n                |
| 14)                                                                    |                      |
+------------------------------------------------------------------------+----------------------+
| result_data, result_lane and result_valid with the output of step n    | S+9+n                |
+------------------------------------------------------------------------+----------------------+
| Switch register holds it and drives lane_write_data and                | S+10+n               |
| lane_write_valid                                                       |                      |
+------------------------------------------------------------------------+----------------------+
| Receiving lane's write register drives its bank                        | S+11+n               |
+------------------------------------------------------------------------+----------------------+
| status_busy is 1                                                       | S to the cycle after |
|                                                                        | the last write-back  |
+------------------------------------------------------------------------+----------------------+
| Top tests its registered status_busy                                   | S+2 or later         |
+------------------------------------------------------------------------+----------------------+

conflict is registered in cycle t-1 and visible in cycle t. It is set when the read to be issued in t
(a real access, not padding) and the valid write-back of t use one bank, and it is forced to 0 when
stall was 1 in t-1. The corner turn ORs lane_conflict combinationally and drives every bit of
lane_stall in the same cycle t. status_stall is its registered copy. The effect of a stall is given
in the specification, section 5.2. status_growth is valid while status_busy is 0 after a pass.

4.5  Load, Kernel Load and Unload
---------------------------------

The load, kernel load and unload contracts are listed below.

+----------------------+------------------------------------------------------------------+
| Event                | Rule                                                             |
+======================+==================================================================+
| Image load           | The top drives pass_start together with the first beat on        |
| (pass_index 0)       | load_data. Beats are counted from pass_start.                    |
+----------------------+------------------------------------------------------------------+
| Routing of beat b    | Word 0 goes to lane 2(b mod 2) and word 1 to lane 2(b mod 2)+1   |
|                      | on lane_write_data with lane_write_valid.                        |
+----------------------+------------------------------------------------------------------+
| Lane address         | The lane writes its m-th load word (m = 0 to 255) at ``a = {0,   |
|                      | m[7:2], 0, m[1:0]}``.                                            |
+----------------------+------------------------------------------------------------------+
| Latency              | A beat on load_data in cycle T is in its banks by cycle T+4.     |
+----------------------+------------------------------------------------------------------+
| Pass 1               | pass_start of pass 1 comes at least 6 cycles after the last load |
|                      | beat.                                                            |
+----------------------+------------------------------------------------------------------+
| Kernel load          | load_kernel is 1 with load_valid. The corner turn writes beat n  |
| (pass_index 30)      | into its kernel banks (specification, section 7), by cycle T+4.  |
+----------------------+------------------------------------------------------------------+
| Unload (pass_index   | The top pulses pass_unload_read once for each output beat u = 0  |
| 29)                  | to 511. Every lane counts the pulses.                            |
+----------------------+------------------------------------------------------------------+
| Unload read          | Lanes 2(u mod 2) and 2(u mod 2)+1 read words 2k and 2k+1 (k = u  |
|                      | mod 8) of row u div 8 in the return column layout.               |
+----------------------+------------------------------------------------------------------+
| Unload latency       | A lane that registers the pulse in cycle U drives the word on    |
|                      | result_data with result_valid in U+3, past the butterflies. The  |
|                      | corner turn drives unload_data and unload_valid in U+4.          |
+----------------------+------------------------------------------------------------------+
| Unload credit        | The top issues an unload read only against a free entry of its   |
|                      | 16-entry output buffer.                                          |
+----------------------+------------------------------------------------------------------+

5  Collisions and Ordering
==========================

Where two requests can meet on one address or resource, the outcome is listed below. Wherever the
table says that a case cannot happen, the order is fixed by the sequencer and needs no arbitration.

+------------------------+----------------+------------------------------------------------------+
| Case                   | Where          | Outcome                                              |
+========================+================+======================================================+
| Read and write-back on | lane banks     | The write wins. Every read of that cycle is          |
| one bank in one cycle  |                | discarded, the stall holds the read addresses, and   |
|                        |                | the reads are issued again in the next cycle         |
|                        |                | (specification, section 5.2). The schedule never     |
|                        |                | causes this, but the logic is built and forced in    |
|                        |                | benches.                                             |
+------------------------+----------------+------------------------------------------------------+
| Kernel word in flight  | kernel banks   | The kernel skid register keeps it, and               |
| during a stall         |                | lane_kernel_data holds until the stall ends. No      |
|                        |                | kernel word is lost or repeated.                     |
+------------------------+----------------+------------------------------------------------------+
| Two words on one       | corner turn    | Cannot happen. The receiving lanes of each step are  |
| switch output          |                | an XOR permutation of the senders. An assertion in   |
|                        |                | the corner turn checks it.                           |
+------------------------+----------------+------------------------------------------------------+
| Write of pass k and    | lane banks     | Cannot meet. The top starts a pass only after        |
| read of pass k+1 on    |                | status_busy of every lane has fallen after the last  |
| one slot               |                | write-back.                                          |
+------------------------+----------------+------------------------------------------------------+
| Load write and pass 1  | lane banks     | Cannot meet. Pass 1 starts at least 6 cycles after   |
| read                   |                | the last load beat, and every load word is in its    |
|                        |                | bank 4 cycles after it.                              |
+------------------------+----------------+------------------------------------------------------+
| Unload read and the    | lane banks     | Cannot meet. The next frame is accepted only in      |
| next frame's load      |                | idle, after the last output beat.                    |
+------------------------+----------------+------------------------------------------------------+
| Kernel frame against   | s_axis, kernel | A kernel frame is accepted only in idle. During an   |
| an image frame         | banks          | image load every beat is an image beat and its       |
|                        |                | s_axis_tuser is ignored. During passes and unload    |
|                        |                | s_axis_tready is 0 and the beat waits.               |
+------------------------+----------------+------------------------------------------------------+
| Read of a counter      | CYCLES,        | The counters are latched at frame end. A read        |
| while the core updates | STALLS,        | returns the old or the new latched value, never a    |
| it                     | FRAME_COUNT    | mix. A read of CYCLES_LO copies bits [31:16] into    |
|                        |                | CYCLES_HI in the same clk_core cycle, so LO then HI  |
|                        |                | is one value even when a frame ends between the two  |
|                        |                | reads. STALLS works the same way.                    |
+------------------------+----------------+------------------------------------------------------+
| Write of KERNEL_EXP    | KERNEL_EXP     | The exponent uses the value that KERNEL_EXP holds at |
| during a frame         |                | the end of pass 28, when the top fixes it. A write   |
|                        |                | accepted by the core earlier counts for the current  |
|                        |                | frame, and a later write counts for the next frame.  |
+------------------------+----------------+------------------------------------------------------+
| Write of 1 to          | CORE_STATUS    | The set wins and the bit stays 1.                    |
| FRAMING_ERROR as the   |                |                                                      |
| core sets it           |                |                                                      |
+------------------------+----------------+------------------------------------------------------+
| Access during a reset  | all ports      | A domain's ready and valid outputs fall within three |
|                        |                | cycles of its clock after its reset pin falls, as    |
|                        |                | its synchronized reset acts. A transfer before then  |
|                        |                | completes normally. s_axis_tready is 0 during the    |
|                        |                | core reset and ring_in_ready is 0 during the ring    |
|                        |                | reset. m_axis_tvalid and ring_out_valid are 0 in the |
|                        |                | same cases. Nothing is accepted or sent.             |
+------------------------+----------------+------------------------------------------------------+
| Access in the first    | s_axis,        | The ready output is still 0, so the word waits with  |
| cycle after a reset    | ring_in        | its valid held. s_axis_tready is 1 by the 8th rising |
|                        |                | clk_core edge after rst_core_n rises, and            |
|                        |                | ring_in_ready by the 6th rising clk_ring edge after  |
|                        |                | rst_ring_n rises. The word is then accepted          |
|                        |                | normally.                                            |
+------------------------+----------------+------------------------------------------------------+
| Core register access   | ring node      | Refused reply. No register changes.                  |
| while the ring sees    |                |                                                      |
| the core in reset      |                |                                                      |
+------------------------+----------------+------------------------------------------------------+
| Core register access   | handshake      | Refused reply, after the ring domain sees the core   |
| pending when the core  |                | reset. The core registers take their reset values in |
| is reset               |                | any case.                                            |
+------------------------+----------------+------------------------------------------------------+
| Ring access pending    | handshake      | No reply is sent. The core performs the access once  |
| when the ring is reset |                | or not at all, and never after the reset.            |
+------------------------+----------------+------------------------------------------------------+
| Back-to-back requests  | ring_in        | The node holds ring_in_ready low from the request's  |
| for this node          |                | last word up to and including the cycle in which the |
|                        |                | data word of its reply leaves. The second request    |
|                        |                | waits.                                               |
+------------------------+----------------+------------------------------------------------------+
| Reply meeting          | ring_out       | Cannot happen. While the node serves a request its   |
| forwarded traffic      |                | ring_in_ready is low, so no forwarded word enters    |
|                        |                | until the reply has left. A word forwarded before    |
|                        |                | the request leaves ahead of the reply.               |
+------------------------+----------------+------------------------------------------------------+
| m_axis_tready low      | output buffer  | The buffer holds the beats in flight and the top     |
| during unload          |                | stops issuing unload reads when it has no free       |
|                        |                | entry. No beat is lost.                              |
+------------------------+----------------+------------------------------------------------------+
| Scan shift against     | banks          | The bank wrappers hold ce low while scan_en is 1, so |
| bank contents          |                | the contents are kept.                               |
+------------------------+----------------+------------------------------------------------------+

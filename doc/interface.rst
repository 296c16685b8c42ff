.. ============================================================================
.. interface.rst
.. Ports, grants, register ring and reset behaviour
.. ============================================================================

=======================================
CPR port tracker interface
=======================================

1. Conventions
==============

Cycle t is the ``clk`` cycle between rising edges t and t+1. A register holds a value during
cycle t when it was loaded at the edge that starts cycle t. Inputs are sampled at the edge
that ends their cycle. Beat t is the 16-symbol word on ``sym_in_data`` in cycle t, and
symbol number 16t+k is lane k of beat t. All data are two's complement. Partition timing is
given in the loop numbering of the specification (section 4.2), in which beat m is the beat
that sits in the ``lane_in_`` port register in cycle m.

2. Top ports
============

The ports of ``cpr_top`` are listed below.

==================  ===  =====  ========  ====================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  ====================================================
clk                 in   1                core clock, 1.4 GHz
ring_clk            in   1                ring clock, 250 MHz, asynchronous to clk
rst_n               in   1      async     core reset, active low
ring_rst_n          in   1      async     ring reset, active low
sym_in_data         in   512    clk       16 symbols of beat t
sym_in_valid        in   1      clk       beat t carries valid symbols
sym_out_data        out  512    clk       soft symbols, 0 in every inactive lane
sym_out_valid       out  1      clk       beat has at least one active lane
sym_out_first       out  1      clk       beat holds the burst's first symbol
sym_out_last        out  1      clk       beat holds the burst's last symbol
sym_out_onu         out  8      clk       ONU of the burst, 0 outside bursts
sym_out_mask        out  16     clk       bit k set when lane k is active
sym_out_pilot       out  16     clk       bit k set when lane k is an active pilot
grant_data          in   32     clk       grant (section 4)
grant_valid         in   1      clk       grant offered
grant_ready         out  1      clk       grant can be accepted
ring_in_data        in   8      ring_clk  ring byte from the master
ring_in_frame       in   1      ring_clk  ring byte is part of a packet
ring_out_data       out  8      ring_clk  ring byte to the master
ring_out_frame      out  1      ring_clk  ring byte is part of a packet
scan_en             in   1                scan shift enable
scan_in             in   42               scan chain inputs (specification, section 10)
scan_out            out  42               scan chain outputs
==================  ===  =====  ========  ====================================================

Lane k occupies bits [32k+31:32k] of ``sym_in_data`` and ``sym_out_data``, in the layout
below. Each component is signed 8 bit, and soft symbols use the same layout.

==============  ======================
Bits of lane k  Component
==============  ======================
[7:0]           X in-phase
[15:8]          X quadrature
[23:16]         Y in-phase
[31:24]         Y quadrature
==============  ======================

3. Symbol stream
================

A legal grant defines a burst of ``length`` symbols starting at symbol S (section 4). A lane
of beat t is active when its symbol lies in the burst and ``sym_in_valid`` was 1 in cycle t.
Pilots sit at symbols S + 32p (p = 0, 1, ...) inside the burst, and a pilot lane is flagged
only when it is active. Beat t is the burst's first beat when it contains S and its last
beat when it contains the burst's last symbol, whether or not ``sym_in_valid`` was 1. The
pilot reference values follow the LFSR of the specification (section 6.8).

Beat t appears on ``sym_out_`` during cycle t+9, with the fields below.

=================  ===========================================================================
Output             Value for beat t, during cycle t+9
=================  ===========================================================================
sym_out_valid      1 when the beat has an active lane
sym_out_first      1 when the beat is the burst's first beat
sym_out_last       1 when the beat is the burst's last beat
sym_out_onu        the burst's ONU for every beat from the first to the last, else 0
sym_out_mask[k]    lane k is active
sym_out_pilot[k]   lane k is an active pilot
sym_out_data       lane k holds its soft symbol when active, else 0
=================  ===========================================================================

Outside bursts and while the core is in reset every output on ``sym_out_`` is 0, data
included. A beat with ``sym_in_valid`` low inside a burst is sent out with valid 0 and no
active lane, and the loop's phase still advances in that beat.

4. Grants
=========

4.1 Fields and acceptance
-------------------------

A grant is accepted in cycle c when ``grant_valid`` and ``grant_ready`` are both 1 during c.
Its fields are listed below.

========  ========  ===================================================================
Bits      Field     Meaning
========  ========  ===================================================================
[31:24]   onu       ONU of the burst
[23:12]   delay     symbols from symbol 16c to the burst's first symbol
[11:0]    length    symbols in the burst
========  ========  ===================================================================

The burst starts at symbol ``S = 16c + delay``. Its first beat is ``b0 = c + (delay >> 4)``,
its first lane ``delay & 15`` and its last beat ``b1 = (16c + delay + length - 1) >> 4``.
Because the delay counts from the acceptance, the port needs no time base shared with the
grant source, and a reset cannot shift later bursts. A source that must meet an absolute
time waits for ``grant_ready`` before it raises ``grant_valid``.

4.2 Legality
------------

A grant is legal when all three rules hold:

* delay >= 256 (the lead of 16 cycles),
* length >= 1,
* b0 >= L_prev + 32 (order and gap), where L_prev is b1 of the most recent legal grant
  accepted since the last core reset. With no such grant the rule does not apply.

The outcomes are listed below. GRANT_DROPS and BURSTS saturate at 0xFFFF.

===================================  ==========================================================
Grant                                Outcome
===================================  ==========================================================
legal                                queued, BURSTS + 1, L_prev = b1 of this grant
delay < 256                          handshake completes, dropped, GRANT_DROPS + 1
length = 0                           handshake completes, dropped, GRANT_DROPS + 1
b0 < L_prev + 32                     handshake completes, dropped, GRANT_DROPS + 1
===================================  ==========================================================

A dropped grant takes no symbols and leaves L_prev unchanged. Legal grants therefore arrive
in start order with at least 32 cycles from one burst's last beat to the next burst's first.
The rule is checked with a saturating down-counter and allows idle periods of any length.
The largest delay, 4,095, puts b0 at most 255 cycles after c.

4.3 Queue and grant_ready
-------------------------

The queue holds four legal grants. A legal grant accepted in cycle c uses an entry in every
cycle t with ``c < t <= b1 + 2``. Its entry is free again in cycle b1+3. With used(t) the
number of entries in use in cycle t, ``grant_ready`` during cycle t is 1 exactly when the
internal core reset is not active during t and used(t) < 4. ``grant_ready`` does not depend
on ``grant_valid``.

5. Register ring
================

5.1 Packets
-----------

The ring runs on ``ring_clk`` from ``ring_in_`` through one node in each level and back to
``ring_out_``. A packet is 6 consecutive bytes with the frame bit at 1 on each, laid out as
follows.

======  ============================================================================
Byte    Content
======  ============================================================================
0       [2:0] hop, [3] write, [5:4] status, [7:6] 0
1       register address
2 to 5  data [7:0], [15:8], [23:16], [31:24]
======  ============================================================================

Between two packets at least one idle byte (frame 0) is sent. The data of a byte with frame 0
is ignored, and is free on ``ring_out_``. The master keeps one packet
outstanding, and sends the next only after the response of the last has come out of
``ring_out_``. The status codes are listed below.

======  =================================================================
Status  Meaning
======  =================================================================
0       request
1       done
2       not ready, the core of the addressed level is in reset
3       no such register
======  =================================================================

5.2 Nodes
---------

The nodes are passed in the order given below, and a request addresses its node by hop.

======  ==================
Hop     Node
======  ==================
0       top
1 to 4  u_lane_group_0 to u_lane_group_3
5       u_loop
======  ==================

A node forwards a request with a nonzero hop with its hop decremented, and forwards every
packet with a nonzero status unchanged, one ``ring_clk`` cycle per byte. A request with hop
0 is absorbed. The node emits nothing while it receives and serves it, then sends a 6-byte
response with hop 0, the request's write bit and address, and the status. The response
carries the read data for a read with status 1, zero for a read with status 2 or 3, and the
request's data for a write. A request with hop 6 or 7 passes every node and comes out with
status 0 and its hop reduced by 6.

Address 0x00 (ID) is answered in the ring domain. Every other address goes to the level's
core register block over the clock-domain crossing. A request whose last byte reaches its
node while the node sees the core in reset, or that is waiting when the node sees the reset,
is answered at once with status 2. Unknown addresses give status 3.

Every response has left ``ring_out_`` within 23 ``ring_clk`` periods and 10 ``clk`` cycles of
the start of its request's first byte on ``ring_in_``, which is 99 ns at the nominal clocks.
The ring part does not depend on the hop. It is 7 periods for the request's bytes and the
node's request edge, 5 for the node registers that the request and the response pass between
them, 5 for the acknowledge synchronizer and the change to sending, and 6 for the response
bytes. The ``clk`` part is the request synchronizer and the loop partition's register block,
up to 8 cycles, and up to 2 more when a row access meets a load and a write-back.

6. Register map
===============

Every register is 32 bits wide. Unused bits read 0, and writes to read-only registers are
ignored. The registers are listed below.

=====  ====  ===========  =====================  =======  =====================================
Hop    Addr  Name         Access                 Reset    Content
=====  ====  ===========  =====================  =======  =====================================
all    0x00  ID           read only                       {8'h43, 8'h50, KIND, REVISION}
0      0x01  GRANT_DROPS  read, write clears     0        [15:0] dropped grants
0      0x02  BURSTS       read, write clears     0        [15:0] legal grants accepted
1..4   0x01  CLIP_COUNT   read, write clears     0        [15:0] beats with a clipped component
5      0x01  LOOP_CTRL    read, write            0x03     loop control, below
5      0x02  ONU_SEL      read, write            0        [7:0] ONU for addresses 0x03 to 0x0A
5      0x03  DESC         read, write                     descriptor row of ONU_SEL, below
5      0x04  STATE_A_LO   read, write                     SRAM A row of ONU_SEL, bits [31:0]
5      0x05  STATE_A_HI   read, write                     SRAM A row of ONU_SEL, bits [63:32]
5      0x06  STATE_B_LO   read, write                     SRAM B row, bits [31:0]
5      0x07  STATE_B_HI   read, write                     SRAM B row, bits [63:32]
5      0x08  STATE_C_LO   read, write                     SRAM C row, bits [31:0]
5      0x09  STATE_C_HI   read, write                     SRAM C row, bits [63:32]
5      0x0A  STATE_VALID  read, write            0        [0] state-valid bit of ONU_SEL
5      0x0B  CORRECTIONS  read, write clears     0        [15:0] quadrant corrections
=====  ====  ===========  =====================  =======  =====================================

KIND is 0 at the top, 1 in a lane group and 2 in the loop partition. REVISION is 0x01 in
every node of the base and rounding revisions. The counters saturate
at 0xFFFF. CLIP_COUNT counts the cycles in which some active lane of the group in stage 6 has
a soft-symbol component clipped by the 8-bit saturation. The rows have no reset value, and a
row that was never written reads an unknown value.

A CLIP_COUNT access acts in one of two ``clk`` cycles, set by the node's handshake. Let
the request's last byte be on ``ring_in_`` in ring cycle k. The node of hop h takes that byte
at the end of ring cycle k+h and raises its request at the ``ring_clk`` edge that starts ring
cycle k+h+2. With c the first ``clk`` cycle that starts at or after that edge, the first
synchronizer stage takes the request at the start of cycle c, or of c+1 when it resolves
late. The second stage and the edge register add one cycle each, so the register block sees
the request for one cycle only, c+2 or c+3. A write clears the counter in that cycle, so
clips of cycle c+1 and earlier are lost and clips from cycle c+4 on are counted. A read
returns the count as it stands in that cycle, which includes every clip up to cycle c+1 and
none from c+4 on. The clip of the beat on ``sym_in_data`` in cycle t falls in cycle t+6. The
cycle of the access therefore starts 2 to 4 ``clk`` periods after the request edge, and that
edge comes h+1 ring periods after the end of ring cycle k (16 ns for lane group 2).

The same cycle holds for every register of the top and the lane groups. The loop partition's
registers act one cycle later (c+3 or c+4), because its register block first registers the
request, and a row, descriptor or STATE_VALID access waits one cycle more for each load or
write-back cycle that it meets. GRANT_DROPS and BURSTS count a grant accepted in cycle t in
cycle t+1, and CORRECTIONS counts a correction in the cycle of its update.

LOOP_CTRL holds the fields below. Bit 2 is reserved in the base revision and carries the
rounding mode after the rounding change.

=======  =============  =========================================================================
Bits     Field          Meaning
=======  =============  =========================================================================
[0]      unwrap_en      1 enables quadrant corrections (reset 1)
[1]      lms_en         1 enables the tap update (reset 1)
[2]      round_zero     1 selects rounding toward zero for the loop filter's P and I terms
                        (reset 0). Reserved in the base revision, where it reads 0 and ignores
                        writes
[7:3]    reserved       read 0, writes ignored
=======  =============  =========================================================================

Bits 0 and 1 act on every update from the cycle after the write lands. Bit 2 is read at a
burst's load, in cycle tB-7, and holds for the whole burst, so a write that lands in cycle
tB-8 or earlier applies to that burst (specification, section 11.1). A core reset clears bit 2
and a ring reset alone keeps it. The descriptor row holds the fields below.

=======  ========  ==================================================================
Bits     Field     Meaning
=======  ========  ==================================================================
[11:0]   seed      pilot LFSR seed
[15:12]  sp        proportional gain shift
[19:16]  si        integral gain shift
[23:20]  mu_p      LMS step shift on pilot beats
[27:24]  mu_d      LMS step shift on decision-directed beats
[28]     mod       0 16QAM, 1 64QAM
[29]     err_mode  0 pilot LMS only, 1 pilot and decision-directed beats alternate
[31:30]  reserved  not stored, read 0
=======  ========  ==================================================================

The state rows are laid out as follows. Taps are 16 bits with 1.0 = 16384.

======  ===========  ===========  ===========  ===========
SRAM    [15:0]       [31:16]      [47:32]      [63:48]
======  ===========  ===========  ===========  ===========
A       hxx_i        hxx_q        hxy_i        hxy_q
B       hyx_i        hyx_q        hyy_i        hyy_q
C       acc[15:0]    acc[31:16]   F[15:0]      F[31:16]
======  ===========  ===========  ===========  ===========

A write to a ``_LO`` address stages 32 bits in one staging register shared by A, B and C. A
write to a ``_HI`` address writes the whole row as {written data, staged data} to the SRAM
named by the address. A read of either half reads the row from the SRAM and returns that
half. Ring writes to rows never change the state-valid bit.

7. Resets
=========

7.1 Core reset alone
--------------------

The internal core reset is active in the cycles given by the rule of the specification
(section 2.2), two cycles after ``rst_n`` falls until four cycles after its last low cycle.
During those cycles the following holds.

* ``grant_ready`` is 0 and every output on ``sym_out_`` is 0.
* The grant queue is emptied and L_prev is forgotten. The next grant has no gap condition.
* Every burst accepted before the reset is dropped. Its beats that have not yet left
  ``sym_out_`` never appear, and its write-back happens only if its cycle tA+10 is not later
  than the first reset cycle.
* The state-valid register is cleared. Every ONU starts its next burst from identity taps
  and zero phase and frequency.
* GRANT_DROPS, BURSTS, CLIP_COUNT and CORRECTIONS return to 0, LOOP_CTRL to 0x03 and ONU_SEL
  to 0.
* The ring keeps running. ID requests are answered with status 1 and every other request
  with status 2, and no register or row changes apart from that write-back and a ring
  write already in flight (section 8).

The descriptor and state rows and the row staging register keep their contents. Note that a
grant accepted in the cycle in which ``rst_n`` falls or in the next one, before the internal
reset starts, is dropped by the reset.

7.2 Ring reset alone
--------------------

While the internal ring reset is active, every node is reset and ``ring_in_`` is ignored.
``ring_out_frame`` is 0 from the second cycle of the internal ring reset, because the last
node's output register is cleared by that reset itself. A packet anywhere on the ring is lost and no response comes out for
it. A write whose request the core had already seen may or may not land (the order is free),
and a read is lost. The master must send the request again after the reset. The core
registers, the bursts and the symbol stream are not affected.

Resetting both domains together has the effects of both resets.

7.3 Minimum lengths
-------------------

The minimum lengths and their reasons are given below. A pin pulse of L cycles keeps the
internal reset active for L+2 cycles.

============  ========================================  ==========================================
Reset         Minimum time low                          Binding reason
============  ========================================  ==========================================
rst_n         32 clk cycles and 5 ring_clk periods      ring nodes must see the core reset
ring_rst_n    5 ring_clk periods                        crossing returns to idle on both sides
============  ========================================  ==========================================

Every control register in the core has a synchronous clear from its level's internal reset,
and every level is reset in the same cycles. The flags of every pipeline stage are cleared
together, and one reset cycle clears the pipelines, the queue, the loop's burst window and
the SRAM access control. The length of ``rst_n`` is set by the crossing. Each node sees the
core reset through a two-flop ``ring_clk`` synchronizer and is certain to see it within 3
periods. In the next period it answers a waiting request with status 2 and drops its
request, and the drop reaches the core side through a two-flop ``clk`` synchronizer within 3
cycles. Five ``ring_clk`` periods (20 ns) cover these 4 periods and 3 cycles, so the
crossing is idle on both sides when the core leaves reset. At the nominal clocks 5 periods
are 28 ``clk`` cycles, and 32 cycles is the round figure above them. The ``ring_clk``
condition binds only when ``ring_clk`` runs slower than 250 MHz.

The internal ring reset lasts at least 7 periods. Its control registers clear in one cycle,
and the node's request drops at the first reset edge. The core side sees the drop and clears
its acknowledge within 4 ``clk`` cycles, well under one ``ring_clk`` period, while the
node's acknowledge synchronizer is held clear. Both sides of the crossing are therefore idle
when the ring reset ends.

7.4 First cycle after a reset
-----------------------------

With ``rst_n`` high from cycle r on, the internal core reset is inactive from cycle r+4. In
that cycle ``grant_ready`` is 1 when the queue has room, and a grant accepted then follows
the rules of section 4 without a gap condition. Each ring node sees the end of the core
reset up to 3 ``ring_clk`` periods later, so a request that reaches its node in that time
may still be answered with status 2. Later requests are served.

With ``ring_rst_n`` high from ring cycle r on, the internal ring reset is inactive from ring
cycle r+4. A node takes a packet when the byte before its first byte was idle. The first
packet may start in ring cycle r+4. ``ring_in_frame`` must be 0 in ring cycle r+3, because
the reset clears each node's record of the previous byte. The bytes of a packet that runs
into r+4 from an earlier cycle are otherwise taken as a new packet from r+4 on.

7.5 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The table gives the state
of each top interface.

=============  ===============================================  ===========================
Interface      Core reset                                       Ring reset
=============  ===============================================  ===========================
grant\_        ``grant_ready`` 0, no grant accepted             not affected
sym_in\_       no symbol is taken, no burst exists              not affected
sym_out\_      every output 0                                   not affected
ring_in\_      packets forwarded, core requests get status 2    ignored
ring_out\_     core requests answered with status 2             frame 0 from 2nd cycle
=============  ===============================================  ===========================

Every partition is reset in the same cycles as the top, and the flags on ``lane_in_``,
``grad_``, ``tap_``, ``burst_`` and ``desc_`` are 0 in reset.

8. Requests that meet
=====================

The ring and the bursts share the SRAMs, the state-valid register and the counters. SRAM
accesses never share a cycle, because a ring access to any SRAM waits for a cycle with no
load or write-back. A ring write takes effect in the cycle in which it lands, and that cycle
depends on the crossing, so its order against a burst access close in time is free. The
outcome of every case in which two requests meet on one resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Ring write to an ONU's state row and a burst of that ONU
     - A write that lands before the load (tB-8) is loaded, when the state-valid bit is set.
       One that lands between the load and the write-back (tA+10) is overwritten by the
       write-back. One that lands later is loaded by the next burst.
   * - Ring write to an ONU's descriptor during its burst
     - The descriptor is read only at the load. The write takes effect at the ONU's next burst.
   * - Ring read of a row or descriptor during a burst
     - Returns the stored row, not the live loop state. The state rows change only at the
       write-back.
   * - Ring reads of the two halves of one row
     - Each read reads the row again. A write-back or ring write between them gives halves of
       two versions.
   * - Ring writes of rows A, B and C of one ONU
     - Each row is written whole by its ``_HI`` write, but the three rows are written apart. A
       load between them sees some rows new and others old. To change an ONU's state
       consistently, write it while no grant of that ONU is queued.
   * - ``_HI`` write after a ``_LO`` write to another row
     - The staging register is shared, and the row takes the last staged value of any row.
       After power-up it is unknown until the first ``_LO`` write. A core reset keeps it.
   * - ``ONU_SEL`` written between ``_LO`` and ``_HI``
     - The ``_HI`` write goes to the row of the new ONU_SEL, with the staged value.
   * - STATE_VALID write and a load or write-back of that ONU
     - The load reads the bit as it stands in tB-8. The write-back sets it in tA+10, even if
       the ring cleared it during the burst. When a ring write lands in the same cycle as the
       load or the write-back, the order is free.
   * - Two bursts of one ONU at the minimum gap
     - The second load (tB-8 >= tA+24) comes after the first write-back (tA+10), so the
       second burst loads exactly the state the first wrote, with its valid bit set.
   * - Grant while the queue is full
     - ``grant_ready`` is 0 and no handshake happens. The grant waits, is not counted, and its
       delay counts from the cycle in which it is finally accepted.
   * - Grant in the cycle an entry is freed
     - The entry of a burst is free in b1+3, and ``grant_ready`` is 1 in that cycle if the
       queue was full.
   * - Illegal grant between two legal ones
     - It is dropped and leaves L_prev as the previous legal grant set it.
   * - LOOP_CTRL write during a burst
     - Bits 0 and 1 act from the cycle after the write lands. The burst in flight keeps the
       rounding pairs registered at its load, and bit 2 applies from the next load. A write
       that lands in cycle tB-8 of a burst or earlier applies to that burst.
   * - Counter increment and ring clear in the same cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - Clips around a CLIP_COUNT write
     - The write clears the counter once, in cycle c+2 or c+3 of its request (section 6).
       Clips up to cycle c+1 are lost and clips from c+4 on are counted.
   * - Ring access while the core is in reset
     - Status 2 at once (status 1 for ID), and nothing changes.
   * - Ring access while the ring is in reset
     - Ignored. No response comes out.
   * - Ring write in flight when the core reset starts
     - Status 1 when the acknowledge reached the node before the node saw the reset, and the
       write has landed. Status 2 otherwise, and a write to a descriptor or state row may or
       may not have landed. Registers return to their reset values in either case.
   * - Ring write in flight when the ring reset starts
     - No response. A write that the core had already seen lands, otherwise it is lost. The
       order is free.
   * - Write-back in flight when the core reset starts
     - It lands if tA+10 is not later than the first reset cycle, otherwise not, because the
       write-back strobe is registered before the reset. The state-valid bit is cleared by the
       reset in either case.

9. Lane group ports
===================

The ports of ``cpr_lane_group`` are listed below. Every output is driven from a register and
every input goes straight to a register through buffers only. Times are in the loop
numbering for the beat m that the port carries.

==================  ===  =====  ========  =========================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  =========================================================
clk, ring_clk       in   1                clocks
rst_n               in   1      clk       core reset from the top, registered once
ring_rst_n          in   1      ring_clk  ring reset from the top, registered once
lane_in_data        in   128    clk       lanes 4g to 4g+3, lane j at [32j+31:32j], beat m in m
lane_in_valid       in   1      clk       beat has an active lane
lane_in_pilot_beat  in   1      clk       beat has an active pilot lane
lane_in_last        in   1      clk       burst's last beat
lane_in_mask        in   4      clk       bit j set when lane j is active
lane_in_pilot       in   4      clk       bit j set when lane j is an active pilot
lane_in_pilot_sym   in   4      clk       {b3, b2, b1, b0} of the beat's pilot, unused without one
lane_out_data       out  128    clk       soft symbols ``sat_8(y)``, unmasked, beat m in m+3
grad_pe             out  22     clk       group phase-error sum, beat m in m+5
grad_corr           out  48     clk       {CY_q, CY_i, CX_q, CX_i}, 12 bits each
grad_g              out  192    clk       {Gyy_q, Gyy_i, Gyx_q, Gyx_i, Gxy_q, Gxy_i, Gxx_q, Gxx_i},
                                          24 bits each
grad_quad           out  2      clk       quadrant tag of the tap set that beat m used
grad_valid          out  1      clk       ``lane_in_valid`` of beat m
grad_pilot          out  1      clk       ``lane_in_pilot_beat`` of beat m
grad_last           out  1      clk       ``lane_in_last`` of beat m
tap_h               in   96     clk       {hyy_q, hyy_i, hyx_q, hyx_i, hxy_q, hxy_i, hxx_q, hxx_i},
                                          12 bits each, 1.0 = 1024, set for beat m in m-1
tap_cos, tap_sin    in   10     clk       cosine and sine of the group phase, 1.0 = 256
tap_mod             in   1      clk       0 16QAM, 1 64QAM
tap_err_mode        in   1      clk       0 pilot LMS only, 1 pilot and decision-directed
tap_quad            in   2      clk       quadrant tag Q of the set
ring_in_data        in   8      ring_clk  ring byte from the previous node
ring_in_frame       in   1      ring_clk  frame bit from the previous node
ring_out_data       out  8      ring_clk  ring byte to the next node
ring_out_frame      out  1      ring_clk  frame bit to the next node
scan_en             in   1                scan shift enable
scan_in, scan_out   i/o  8                chains 0 to 6 on clk, 7 on ring_clk
==================  ===  =====  ========  =========================================================

10. Loop partition ports
========================

The ports of ``cpr_loop`` are listed below, with N = 0 to 3 for the lane group. The same
register rule applies as in the lane group.

==================  ===  =====  ========  =========================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  =========================================================
clk, ring_clk       in   1                clocks
rst_n               in   1      clk       core reset from the top, registered once
ring_rst_n          in   1      ring_clk  ring reset from the top, registered once
gradN_pe            in   22     clk       from lane group N, input register holds beat m in m+6
gradN_corr          in   48     clk       as ``grad_corr``
gradN_g             in   192    clk       as ``grad_g``
gradN_quad          in   2      clk       as ``grad_quad``
gradN_valid         in   1      clk       as ``grad_valid``
gradN_pilot         in   1      clk       as ``grad_pilot``
gradN_last          in   1      clk       as ``grad_last``
tapN_h              out  96     clk       as ``tap_h``, output register holds the set for m in m-2
tapN_cos, tapN_sin  out  10     clk       as ``tap_cos``, ``tap_sin``
tapN_mod            out  1      clk       as ``tap_mod``
tapN_err_mode       out  1      clk       as ``tap_err_mode``
tapN_quad           out  2      clk       as ``tap_quad``
burst_load          in   1      clk       load request, one cycle, in the top's register in tB-9
burst_onu           in   8      clk       ONU of the load request
desc_seed           out  12     clk       descriptor seed read with the load, in tB-6
desc_valid          out  1      clk       1 for one cycle with ``desc_seed``, in tB-6
ring_in_data        in   8      ring_clk  ring byte from u_lane_group_3
ring_in_frame       in   1      ring_clk  frame bit from u_lane_group_3
ring_out_data       out  8      ring_clk  ring byte to the top's ``ring_out_``
ring_out_frame      out  1      ring_clk  frame bit to the top's ``ring_out_``
scan_en             in   1                scan shift enable
scan_in, scan_out   i/o  6                chains 0 to 4 on clk, 5 on ring_clk
==================  ===  =====  ========  =========================================================

In the RTL every partition's ``scan_out`` is tied to 0, since the chains are stitched in the
layout.

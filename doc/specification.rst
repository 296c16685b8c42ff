.. ============================================================================
.. specification.rst
.. Port tracker specification, floorplan and clocking
.. ============================================================================

=======================================
CPR port tracker specification
=======================================

1. Design
=========

The CPR port tracker is the pilot-aided carrier-phase and polarization tracker of one 200G
coherent PON OLT receive port. It takes 16 dual-polarization symbols per cycle from the
equalizer on its west side at 1.4 GHz (22.4 GBd), removes the polarization mixing and the
carrier phase of the burst in flight, and hands soft symbols tagged with their ONU to the
demapper on its east side. Bursts come from up to 256 ONUs in 16QAM or 64QAM. Each
polarization carries a QPSK pilot every 32 symbols.

Each lane group passes its four symbols through a 2x2 one-tap complex butterfly whose taps
already carry the group's carrier phase. It slices the result and forms the phase error, the
pilot correlation and the LMS gradient. The loop partition sums these over the 16 lanes,
runs a second-order phase loop, a pilot-referenced quadrant unwrap and an LMS tap update,
rotates the taps by each group's phase and sends them back. The tracking state of every ONU
is kept in SRAM between its bursts. The top turns grants into bursts, generates the pilot
pattern, aligns the lanes, assembles the output and carries the register ring.

Every symbol leaves 9 cycles after it enters, in the lane it entered. An error measured on
one beat is applied to the taps and phase of the beat that enters the butterfly 14 cycles
later. The ports, the register map and the behaviour seen at them are specified in the
interface document (doc/interface.rst).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, which every level, constraint file and limits file names in the
same way.

==========  ===========================  ======================================
Clock       Period                       Use
==========  ===========================  ======================================
clk         0.714 ns (1.4 GHz)           core logic of every level
ring_clk    4.0 ns (250 MHz)             register ring, asynchronous to clk
==========  ===========================  ======================================

Two modes are timed. In ``func`` the clocks run at the periods above with ``scan_en`` low.
In ``shift`` both clocks run at 10 ns with ``scan_en`` high.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the top pins. Each passes a
two-flop reset synchronizer (``cpr_reset_sync``, asynchronous assert, synchronous release)
in its own clock domain and then one top register. That register drives the reset port of
every partition and a second top register. Each partition registers its reset port once. At
every level the internal reset is therefore two registers behind the synchronizer, and all
levels enter and leave reset in the same cycle.

With a(t) the value of the ``rst_n`` pin during cycle t, the internal core reset is active
during cycle t exactly when a(t-2), a(t-3) or a(t-4) is 0. A pin pulse of L cycles keeps the
internal reset active for L+2 cycles, from two cycles after the pin falls to four cycles
after its last low cycle. The ring reset follows the same rule in ``ring_clk`` cycles.

The minimum pulse lengths are given below. The interface document (section 7) gives the
reasons and the behaviour at every port.

============  ================================================
Reset         Minimum time low
============  ================================================
rst_n         32 clk cycles and 5 ring_clk periods
ring_rst_n    5 ring_clk periods
============  ================================================

Control state (valid flags, state machines, counters, handshakes and configuration that
gates behaviour) takes a synchronous clear from its level's internal reset, because no ASAP7
scan flop has an asynchronous clear. Data registers (samples, taps, accumulators, the row
staging register) and the SRAM contents carry no reset. Only ``cpr_reset_sync`` has an
asynchronous clear.

2.3 Clock-domain crossings
--------------------------

Signals cross between ``clk`` and ``ring_clk`` only inside the ring nodes. A node holds the
address, data and direction of a request steady while a four-phase request and acknowledge
pass through two-flop synchronizers (``cpr_sync``), which makes the crossing a qualified
one. Each node also sees its level's internal core reset through a ``ring_clk``
synchronizer, so that it can answer at once while the core is in reset.

3. Partitions and units
=======================

The block has three hardened levels. The package ``cpr_pkg`` fixes ``LANES = 4`` lanes per
group, ``GROUPS = 4`` and ``SYMBOLS = 16``, and no partition instance overrides a parameter.
The levels and their units are listed below.

===============  ===========================  ===================================================
Level            Instances                    Units
===============  ===========================  ===================================================
cpr_top          1                            ingress registers, grant queue and scheduler,
                                              pilot locator and generator, lane aligner, output
                                              assembler, reset synchronizers, ring node (hop 0)
cpr_lane_group   u_lane_group_0 to _3         per lane: butterfly, sample de-rotation, slicer,
                                              error, phase error, pilot correlation, gradient.
                                              Per group: lane sums, tap fan-out, clip counter,
                                              ring node (hops 1 to 4)
cpr_loop         u_loop                       16-lane reduce, quadrant unwrap, loop filter,
                                              phase and frequency accumulators, group phases
                                              and sine table, LMS tap update, tap rotation,
                                              state store, descriptor store, ring node (hop 5)
===============  ===========================  ===================================================

Lane group g carries lanes 4g to 4g+3 of the symbol bus. Macros, kit cells and synchronizer
flops appear only inside the wrappers ``cpr_sram_256x64`` (fakeram_256x64, 16.72 x 42.0 um,
no write mask), ``cpr_sram_256x32`` (fakeram7_256x32, 8.36 x 42.0 um), ``cpr_clock_gate``
(ICGx1_ASAP7_75t_R), ``cpr_sync`` and ``cpr_reset_sync``. Both SRAM views are typical only
(218 ps clock to output, 50 ps setup and hold). Sign-off derates their delays by 10%, but not
their setup and hold checks, and every SRAM timing figure is an estimate.

4. Pipeline
===========

4.1 West-to-east stages
-----------------------

Beat t is the 16-symbol word on ``sym_in_data`` in cycle t, and the stage k register holds
beat t during cycle t+k. The latency is 9 cycles in every lane. The stages and their places
are listed below. Groups 0 and 2 are the west column and groups 1 and 3 the east column.

=====  ==========  ===============================  =================================
Stage  Level       Place                            Register contents
=====  ==========  ===============================  =================================
1      top         ingress strip                    ``sym_in_`` capture
2      top         ingress strip (west groups),     lane aligner (beat and pilot
                   centre channel (east groups)     flags, pilot symbol, ONU tag)
3      lane group  west edge                        ``lane_in_`` port register
4      lane group  butterfly rows                   butterfly and de-rotation products
5      lane group  butterfly rows                   butterfly output y, de-rotated xr
6      lane group  east edge                        ``lane_out_`` port register (soft symbol)
7      top         centre channel (west groups),    egress register
                   egress strip (east groups)
8      top         egress strip                     output assembler (mask, flags, ONU tag)
9      top         east edge                        ``sym_out_`` port register
=====  ==========  ===============================  =================================

4.2 Loop cycles
---------------

Cycle 0 of a beat is the cycle in which it sits in the ``lane_in_`` port register, three
cycles after it was on ``sym_in_data``. From here on a beat is named by its cycle 0. Beat m
was thus on ``sym_in_data`` in cycle m-3, the first beat of a burst is beat tB and the last
is beat tA. The state registers R of the loop are named by the cycle in which they hold a
value. Beat m is multiplied with the tap set formed from R(m-5), and the update of beat n is
applied in cycle n+8 to give R(n+9). Beat n+14 is the first to use it. The 14 cycles are
laid out as follows.

=====  ==========  ===================================================  =============  ======
Cycle  Level       Work                                                 Register       Holds
=====  ==========  ===================================================  =============  ======
0      lane group  butterfly and de-rotation products                   stage 4        m+1
1      lane group  butterfly sums, y and xr rounding                    stage 5        m+2
2      lane group  slicer, reference d, error e, soft symbol            ``lane_out_``  m+3
3      lane group  phase error, correlation and gradient products,      products       m+4
                   carry-save over the lanes
4      lane group  carry-propagate add                                  ``grad_``      m+5
5      crossing    wire and buffers only                                ``gradN_``     m+6
6      loop        reduce over the four groups                          sums           m+7
7      loop        quadrant, discard, unwrap, P and I terms, LMS step   terms          m+8
8      loop        acc, F, Q and tap update                             R              m+9
9      loop        group phases, sine and cosine                        trig           m+10
10     loop        tap rotation products                                products       m+11
11     loop        tap rotation sums, saturation                        ``tapN_``      m+12
12     crossing    wire and buffers only                                ``tap_``       m+13
13     lane group  fan-out to the lane tap registers                    lane taps      m+14
14     lane group  beat m+14 enters the butterfly with the update
=====  ==========  ===================================================  =============  ======

The work may be moved between cycles inside a partition, but never across a crossing, and no
timing exception is placed on a loop path. Cycles 9 to 11 may start from look-ahead values
as long as the tap set is the one formed from R(m-5).

5. Number formats and lane arithmetic
=====================================

5.1 Formats
-----------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, ``sat_N`` clamps
to N bits and "rounded half up by k" means ``(v + 2^(k-1)) >>> k``. The formats are listed
below with the bound that sizes each sum. Every width holds its bound, and no sum before the
loop filter can overflow.

=====================  ====  ================  ==============================================
Quantity               Bits  Scale             Formation and bound
=====================  ====  ================  ==============================================
sample x               8     1 LSB             input component
stored tap h           16    1.0 = 16384       loop state, ``sat_16`` after each update
rotated tap            12    1.0 = 1024        ``sat_12`` of h(c - js) rounded half up by 12
cos, sin               10    1.0 = 256         sine table (section 6.5)
butterfly sum v        22    exact             four 12 x 8 products, abs(v) <= 2^20 + 512
y                      10    sample units      ``sat_10`` of v rounded half up by 10
xr                     10    sample units      x(c - js) rounded half up by 8, abs <= 256
d                      8     sample units      slicer level or pilot, abs <= 112
e                      11    sample units      y - d, abs <= 624
soft symbol            8     sample units      ``sat_8(y)``
grad_pe                22    exact             4 lanes x 229,376 = 917,504
grad_corr part         12    exact             one pilot lane, abs <= 1,024
grad_g part            24    exact             4 lanes x 319,488 = 1,277,952
PE                     24    exact             4 groups, abs <= 3,670,016
CX, CY part            14    exact             abs <= 1,024
G_ab part              26    exact             4 groups, abs <= 5,111,808
Pterm, Iterm           24    PE / 2^s          rounded once with the sign-selected pair
acc                    32    turn = 2^32       modulo 2^32, never rounded
F                      32    acc units/symbol  modulo 2^32, never rounded
phase word             16    turn = 2^16       acc[31:16]
table index k          10    1024 per turn     group phase bits [15:6]
LMS step delta         26    G units           G, or G rounded half up by mu
=====================  ====  ================  ==============================================

Rounding happens at y, xr, the rotated taps, the loop-filter terms and the LMS step.
Saturation happens at y, the soft symbol, the rotated taps and the stored taps. The
accumulators are double length and the terms that feed them are rounded once, as the
reference on filter structures recommends for recursions ("Digital filter structures",
section 3.8) and as the essay on fixed-point recursions models them ("Zero in, and not zero
out", section "Where the rounding goes, and where the gain goes").

5.2 Lane operations
-------------------

For each lane, with polarizations P in {X, Y}, the lane group computes the following, all
for the tap set and configuration that its beat uses.

* The butterfly forms ``y_X = hxx x_X + hxy x_Y`` and ``y_Y = hyx x_X + hyy x_Y`` (complex).
  Each component is an exact sum v, rounded to y.
* The de-rotation forms ``xr_P = x_P (c - js)``, that is ``xr_i = x_i c + x_q s`` and
  ``xr_q = x_q c - x_i s``.
* The slicer works on each component v of y. For 64QAM
  ``d = 16 clamp(2(v >>> 5) + 1, -7, 7)`` gives the levels 16, 48, 80 and 112 of either
  sign. For 16QAM ``d = 32 clamp(2(v >>> 6) + 1, -3, 3)`` gives 32 and 96 of either sign. On
  a pilot lane d is +64 or -64 per pilot bit (bit 1 gives -64).
* The error is ``e_P = y_P - d_P``, and the soft symbol is ``sat_8(y)``, unmasked.
* An active non-pilot lane gives the phase error ``pe = sum over P of (y_q d_i - y_i d_q)``.
* The active pilot lane gives the correlation ``C_i = y_i sg_i + y_q sg_q`` and
  ``C_q = y_q sg_i - y_i sg_q`` per polarization, with sg = +1 or -1 per pilot bit.
* A lane adds to the gradient when
  ``gen = active and (pilot lane or (err_mode = 1 and not pilot beat))``. It then adds
  ``e_a conj(xr_b)`` to G_ab for the pairs (a, b) = (X, X), (X, Y), (Y, X) and (Y, Y), with
  ``re = e_i xr_i + e_q xr_q`` and ``im = e_q xr_i - e_i xr_q``.

The group sums on ``grad_`` are the sums of these terms over the group's four lanes. Lanes
that do not contribute add zero. Because xr is de-rotated by the same group phase as the
taps, every group's gradient is in the frame of the unrotated taps and the four groups can
be summed directly at any frequency offset.

6. Loop algorithm
=================

6.1 Reduce
----------

In cycle 6 the loop partition sums the four groups: PE (24 bits), CX and CY (14 bits a
component) and the four complex G_ab (26 bits a component). The beat flags and the quadrant
tag of the beat are taken from group 0.

Groups 0 and 2 enter on the west half of the band and groups 1 and 3 on the east half, with
the SRAM row between them. Each half sums its pair first, and the two pair sums are added, all
within cycle 6, so only one sum a field crosses the SRAM row. All sums wrap at the widths
above, so the order of the additions does not change any result. With the four groups summed
at once, two groups' words (534 wires) crossed the row and the port registers of groups 0 and
2 stood 130 um from their pins, which missed setup by 111 ps (R06, R07).

6.2 Loop filter
---------------

The proportional and integral terms are formed from PE with the gain shifts sp and si of the
burst's descriptor. Each term adds one constant of a pair, chosen by the sign of PE, and is
shifted once.

::

   Pterm = (PE + (PE < 0 ? negP : posP)) >>> sp
   Iterm = (PE + (PE < 0 ? negI : posI)) >>> si

   acc(t+1) = acc + (F << 4) + (Pterm << 8) + (correct << 30)    modulo 2^32
   F(t+1)   = F + Iterm                                          modulo 2^32
   Q(t+1)   = Q + correct                                        modulo 4

``F << 4`` advances the phase by the 16 symbols of one beat, and ``correct << 30`` is a
quarter turn for each quadrant step of the unwrap. The constant pair for a shift s is set by
the rounding mode below. Both pairs are registered at burst load from sp, si and the mode,
so cycle 7 sees only a sign select between two registers.

=====================================  ===============  ================  =======================
Rounding mode                          Positive PE      Negative PE       Term is zero for
=====================================  ===============  ================  =======================
to nearest, ties away from zero        2^(s-1)          2^(s-1) - 1       abs(PE) <= 2^(s-1) - 1
toward zero (LOOP_CTRL bit 2, ECO)     0                2^s - 1           abs(PE) <= 2^s - 1
=====================================  ===============  ================  =======================

At s = 0 both constants are 0 in either mode.

6.3 Phase detector and loop gains
---------------------------------

With correct decisions and a residual phase error theta, each active non-pilot lane and
polarization adds ``abs(d)^2 sin(theta)`` to PE. A beat without a pilot has 32 such
lane-polarizations and a pilot beat has 30. For 64QAM the component levels 16, 48, 80 and
112 have a mean square of 5,376, which makes the mean ``abs(d)^2`` 10,752. The phase
detector gain is therefore

::

   Kd = 32 x 10,752 = 344,064, about 3.44e5 per radian (64QAM)
   Kd = 32 x 10,240 = 327,680, about 3.28e5 per radian (16QAM)

One unit of Pterm moves acc by 2^8 of a 2^32 turn, which is ``2 pi 2^-24 = 3.745e-7`` rad,
once. One unit of Iterm raises F by one, which advances acc by 16 units a beat,
``2 pi 2^-28 = 2.341e-8`` rad a beat from then on. With Kd for 64QAM the loop gains in
radians per beat for each radian of phase error are

::

   Kp = Kd 2 pi 2^-(24+sp) = 0.1289 x 2^-sp
   Ki = Kd 2 pi 2^-(28+si) = 8.053e-3 x 2^-si   (per beat, per beat)

One unit of F is 22.4 GHz / 2^32 = 5.22 Hz of carrier offset, the frequency word F[31:16]
counts in steps of 342 kHz, and F spans plus and minus 11.2 GHz.

A linear model of the loop with its 14-cycle delay has the characteristic equation
``z^13 (z - 1)^2 + Kp (z - 1) + Ki = 0``. Its roots lie inside the unit circle for sp = 1 or
2 with si >= sp + 1, and for sp >= 3 with si >= sp. It is unstable for sp = 0 at every si.
Descriptors should use gains inside this region.

6.4 Dead band
-------------

A term is zero whenever PE lies inside its dead band. A steady phase error inside the band
of sp gets no proportional correction, and one inside the band of si leaves F unchanged. The
band doubles with each step of s, while the loop bandwidth halves. This is the dead-band
effect of a rounded recursion described in the thesis on quantization law digital filters
(section 1.5, "The Deadband Effect - Limit Cycle Oscillations"), and it widens as the loop
corner falls further below the update rate ("Zero in, and not zero out", sections "Fed
nothing, and not settling to nothing" and "What oversampling sells").

The table gives the band of each gain setting in PE units and in milliradians of phase
error, using Kd for a 64QAM beat without a pilot, together with the loop gains of section
6.3. On a pilot beat the radian figures are 32/30 as large. Noise on PE spreads the band in
practice.

==  =============  =============  ==============  ==============  ==========  ==========
s   Nearest, PE    Nearest, mrad  Toward 0, PE    Toward 0, mrad  Kp (sp=s)   Ki (si=s)
==  =============  =============  ==============  ==============  ==========  ==========
0   0              0              0               0               1.289e-1    8.053e-3
1   0              0              1               0.0029          6.443e-2    4.027e-3
2   1              0.0029         3               0.0087          3.221e-2    2.013e-3
3   3              0.0087         7               0.0203          1.611e-2    1.007e-3
4   7              0.0203         15              0.0436          8.053e-3    5.033e-4
5   15             0.0436         31              0.0901          4.027e-3    2.517e-4
6   31             0.0901         63              0.1831          2.013e-3    1.258e-4
7   63             0.1831         127             0.3691          1.007e-3    6.292e-5
8   127            0.3691         255             0.7411          5.033e-4    3.146e-5
9   255            0.7411         511             1.485           2.517e-4    1.573e-5
10  511            1.485          1,023           2.973           1.258e-4    7.865e-6
11  1,023          2.973          2,047           5.950           6.292e-5    3.932e-6
12  2,047          5.950          4,095           11.90           3.146e-5    1.966e-6
13  4,095          11.90          8,191           23.81           1.573e-5    9.831e-7
14  8,191          23.81          16,383          47.62           7.865e-6    4.915e-7
15  16,383         47.62          32,767          95.24           3.932e-6    2.458e-7
==  =============  =============  ==============  ==============  ==========  ==========

The sine table resolves the phase in steps of 2 pi / 1024 = 6.14 mrad, which is wider than
the band for s up to 11. At low gains the band, and not the table, limits how closely the
loop settles. Rounding toward zero never increases the magnitude of a term, so the rounding
alone cannot keep the integrator moving at zero error, at the price of a band twice as wide
("Zero in, and not zero out", section "What a designer would do about it").

6.5 Group phase and sine table
------------------------------

Beat m uses R(m-5). Group g takes the phase ``phi_g = acc[31:16] + 4 g F[31:16]`` (modulo
2^16) and the table index ``k = phi_g[15:6]``. The table holds
``QS(n) = round(256 sin(pi n / 512))`` for n = 0 to 256, rounded half away from zero and
computed once by the table generator. The quadrants are folded as follows.

=================  ==================
Index k            SIN(k)
=================  ==================
0 to 255           QS(k)
256 to 511         QS(512 - k)
512 to 767         -QS(k - 512)
768 to 1023        -QS(1024 - k)
=================  ==================

``COS(k) = SIN((k + 256) mod 1024)``. Each stored tap h is rotated to
``rot_i = h_i c + h_q s`` and ``rot_q = h_q c - h_i s``, then rounded half up by 12 and
saturated to 12 bits. The tap set to group g also carries cos, sin, the quadrant tag Q and
the burst's modulation and error mode.

6.6 Quadrant unwrap
-------------------

On a beat with valid = 1 and pilot = 1, the quadrant of each reduced correlation C (CX for
X, CY for Y) is taken relative to the phase that the beat used, as follows.

===================================  ===
Condition                            q
===================================  ===
abs(C_i) >= abs(C_q), C_i >= 0       0
abs(C_i) >= abs(C_q), C_i < 0        2
abs(C_i) < abs(C_q), C_q > 0         1
abs(C_i) < abs(C_q), C_q <= 0        3
===================================  ===

The update of cycle t then applies three rules.

* Pilot gradient discard. If qX = qY and both are nonzero, the beat's gradient is discarded,
  so pilots measured against an uncorrected phase do not pull the taps.
* Effective quadrant. ``qe_P = (q_P + quad_beat - Q(t)) mod 4``, where quad_beat is the tag
  of the tap set that the beat used. Corrections made after that beat entered the butterfly
  are thereby not counted again.
* Consecutive pilots. A pilot beat is consistent when qeX = qeY and both are nonzero. A
  consistent beat with qe equal to the candidate increments the counter. A consistent beat
  with another qe makes qe the candidate and sets the counter to 1. Any other pilot beat
  clears the counter, and non-pilot beats leave counter and candidate unchanged. When the
  counter would reach 8 and LOOP_CTRL unwrap_en is 1, ``correct = qe``, the counter clears
  and CORRECTIONS counts one. With unwrap_en = 0 the counter is cleared on every pilot beat
  and no correction is made.

A first burst that locks a half turn away is thus corrected after eight consistent pilot
beats (about sixteen beats), and a single disturbed pilot or a disagreement between the
polarizations never turns the phase.

6.7 Tap update
--------------

The taps follow the LMS rule ``h - mu grad``. With ``mu = mu_p`` on a pilot beat and
``mu_d`` otherwise, ``delta = G`` when mu = 0 and G rounded half up by mu otherwise. Each of
the eight tap components becomes ``sat_16(h - delta)`` when LOOP_CTRL lms_en is 1 and the
beat is not discarded. G is zero when no lane contributed, and the taps then hold.

6.8 Pilot sequence
------------------

The top generates the pilot symbols with a 15-bit LFSR s, loaded with
``{seed[11:0], 3'b101}`` at each burst from the descriptor's seed. One step is
``nb = s[14] xor s[13]``, ``s = {s[13:0], nb}``, with nb as output. Each pilot position of
the burst takes four steps, whether its lane is active or not, and its outputs b0 to b3 give
the signs of X in-phase, X quadrature, Y in-phase and Y quadrature in that order. A 1 is -64
and a 0 is +64.

6.9 Known limit
---------------

All four lanes of a group share the group phase of its first lane. Lane j of a group
therefore lags by j F, where F is the carrier phase step of one symbol (0.028 rad for every
100 MHz of offset). The taps are trained on the pilot lane while the phase detector weighs
every data lane, so the settled phase lies between the pilot lane and the middle of the
group. When the pilots fall in the first or last lane of a group, the farthest lane is up to
2.25 F from the settled phase at the target edges below (offset range lane spread check, over
the bursts with F preset), against 1.5 F for a phase centred on the group. The target range
is derived with 2.2 F, which is 0.062 rad for every 100 MHz.

Without noise, the corner points of 64QAM cross a decision boundary at 0.134 rad and those of
16QAM at 0.295 rad, which the farthest lane reaches at 218 and 477 MHz. The SNR is Es/N0 of
each polarization as set in the channel model. The testbench cases use 24 dB. 64QAM misses
the symbol error limit at 24 dB even without offset, because its decision distance is half
that of 16QAM at nearly the same power and the noise alone gives an SER of 1.9e-3. 64QAM is
therefore rated at 30 dB, where its corner points lie 6.9 standard deviations from the
boundary, close to the 7.1 of 16QAM at 24 dB. The farthest lane's corner points are held
3.2 standard deviations from the boundary. They then add less than 1e-4 to the SER, a tenth
of the limit, because the limit allows one error in a half burst.

The limit is an SER of at most 1e-3 over the 1,984 data symbols in the second half of a
4,095-symbol burst, where a symbol is in error when any of its four components is decided
wrong. The derivation and the target range are given in the table below (standard deviation
per component in slicer units, at the slicer).

=========  ======  =========  ============  ==================  ==============  ============
Format     SNR     Std. dev.  Noise-free    Held 3.2 std. dev.  Steady state,   Target range
                              crossing      from the boundary   2.2 F
=========  ======  =========  ============  ==================  ==============  ============
16QAM      24 dB   4.5        0.295 rad     0.169 rad           274 MHz         +-75 MHz
64QAM      30 dB   2.3        0.134 rad     0.074 rad           120 MHz         +-60 MHz
=========  ======  =========  ============  ==================  ==============  ============

The block does not meet the target range from a first burst. A first burst starts from
identity taps and acc = F = 0 (section 7.1), and from there the loop filter acquires only a
small frequency offset. Later bursts of the ONU load the F that the one before wrote back and
miss as well (runs/r20_offset_acquisition.rst), and the block has no frequency acquisition
aid. For an ONU whose offset f has been calibrated, software can preset its state over the
ring before its first burst, while no grant of the ONU is queued (interface, section 8). The
writes are as follows.

1. ONU_SEL is written with the ONU.
2. STATE_A_LO is written with 0x00004000 and STATE_A_HI with 0 (hxx = 1.0, hxy = 0).
3. STATE_B_LO is written with 0 and STATE_B_HI with 0x00004000 (hyx = 0, hyy = 1.0).
4. STATE_C_LO is written with 0, since the carrier phase is not known, and STATE_C_HI with
   the frequency word ``F = round(f / 22.4 GHz x 2^32) mod 2^32``.
5. STATE_VALID is written with 1.

The ranges met from a first burst and with this preset are given below. Each is the largest
offset tried at which all 480 bursts of 60 edge trains meet the limit, and the last column
gives the nearest settings tried that miss, with the bursts of 480 that meet them. The edge
trains of ``model/check_algorithm.py`` hold bursts at plus and minus the offset with the pilots
in each lane position of a group, descriptor sp 2, si 5, mu_p 2, mu_d 8, err_mode 0, samples
at 0.62 of the slicer scale, polarization turned by 0.3 rad with 0.4 rad of phase, and the
carrier 0.5 rad from acc at the start of each burst. With F preset, every burst of the edge
trains that misses at the settings tried, the target edges included, has an offset of the
opposite sign to its carrier's start phase (minus the offset, carrier at +0.5 rad).
``make model-check`` checks the ranges met over the 480 bursts, and ``check_algorithm.py
--edges`` with ``--preset-error`` and ``--trains 60`` gave the settings that miss
(runs/r21_offset_ranges.rst).

=========  ======  ==========================  ===========  ===================================
Format     SNR     Start of the first burst    Range met    Nearest settings that miss
=========  ======  ==========================  ===========  ===================================
16QAM      24 dB   state-valid 0               +-1.2 MHz    +-1.25 MHz, 479 of 480
64QAM      30 dB   state-valid 0               +-0.25 MHz   +-0.3 MHz, 479 of 480
16QAM      24 dB   preset, F within 0.25 MHz   +-27.5 MHz   +-30 MHz, 479 of 480;
                                                            +-45 MHz, 476 of 480
64QAM      30 dB   preset, F within 0.1 MHz    +-20 MHz     +-22.5 MHz, 478 of 480;
                                                            +-35 MHz, 470 of 480;
                                                            F 0.15 MHz off at +-20 MHz, 479 of
                                                            480
=========  ======  ==========================  ===========  ===================================

At the target edges no first burst of the 96 meets the limit in either format. With F preset
at the exact offset and acc = 0, 93 of 96 bursts meet it at 16QAM and 85 of 96 at 64QAM
(``make model-check``, listed in signoff/pending). There the farthest lane's corner points
still lie 6.1 (16QAM) and 5.1 (64QAM) standard deviations from the boundary, so acquisition
and not the lane spread sets the ranges met.

Every range above is measured with the carrier 0.5 rad from acc at the start of the burst.
With the start phase of each burst drawn at random, first bursts miss the limit even without
offset, 10 of 96 at 16QAM and 20 of 96 at 64QAM. Nine of the ten 16QAM misses start 2.2 to
2.6 rad from acc in either direction, and the 64QAM misses start 2.2 to 3.0 or 0.8 to 1.1 rad
from it (``make model-check``, checks offset range first burst with random phase, listed in
signoff/pending). At the preset ranges with F 0.1 MHz off, 400 of 480 bursts meet the limit
at 16QAM and 404 of 480 at 64QAM (``check_algorithm.py --edges 27.5 20 --preset-error 0.1
--random-phase 1 --trains 60``).

The DR-5 runs at 0.5 and 1 GHz (16QAM at 24 dB, with the descriptor, sample level and start
phase of the edge trains) lie beyond every range. From a first burst their taps end at -10.3
and -12.7 dB of crosstalk, and the SER in the second half is 0.985 and 0.977. With F preset
and acc = 0 the taps converge (-36.2 and -39.0 dB), and the SER is 0.404 and 0.399
(``make model-check``).

7. Bursts and state
===================

7.1 Timeline
------------

A grant accepted in cycle c with delay D and length N starts at symbol ``16c + D``. Its
first beat is ``b0 = c + (D >> 4)`` and its last beat ``b1 = (16c + D + N - 1) >> 4``, so
``tB = b0 + 3`` and ``tA = b1 + 3``. The events of one burst are listed below.

================  =================================================================
Cycle             Event
================  =================================================================
c                 grant accepted (``grant_valid`` and ``grant_ready``)
c+1               the grant's queue entry is in use
b0-6 = tB-9       ``burst_load`` and ``burst_onu`` in the top's ``burst_`` register
b0-5 = tB-8       loop input register holds the request, SRAMs A, B, C and the
                  descriptor SRAM are read at row onu, the state-valid bit is read
b0-3 = tB-6       state registers hold the loaded state R(tB-6), rounding pairs
                  registered, ``desc_seed`` with ``desc_valid`` on ``desc_``,
                  first update
b0-2 = tB-5       top ``desc_`` register holds the seed, LFSR loaded
b0                first beat on ``sym_in_data``
tB                first beat in cycle 0, multiplied with the set from R(tB-5)
b0+9              first beat on ``sym_out_data``
tA = b1+3         last beat in cycle 0, queue entry no longer in use
tA+8              last update applied
tA+10             SRAMs A, B, C written with R(tA+9) at row onu, state-valid set
================  =================================================================

The update runs in every cycle from tB-6 to tA+8, including cycles whose beat has no active
lane (the phase then still advances by ``F << 4``). R holds after tA+8. When the ONU's
state-valid bit is 0 at load, the state starts from identity taps (hxx = hyy = 16384, hxy =
hyx = 0) and acc = F = 0. Q, the unwrap counter and the candidate start at 0 in every burst.

7.2 Minimum lead
----------------

The load path fixes the last six cycles before b0. ``burst_load`` must be registered in b0-6
so that the state is loaded at tB-6, the first beat's taps are formed from R(tB-5), and the
seed reaches the LFSR in b0-2. The grant is in the queue from c+1 and the scheduler needs a
further cycle to register ``burst_load``, so the path alone allows a lead of 8 cycles (128
symbols). The minimum lead is set at 16 cycles (256 symbols), which leaves room to pipeline
the start comparison and reduces the check to delay bits [11:8] not all zero. The 12-bit
delay then reaches at most 255 cycles ahead.

7.3 Minimum gap
---------------

The next burst's load must read the rows after the previous burst's write-back, so
``tB - 8 > tA + 10``, which needs ``tB >= tA + 19``. The gap rule ``b0 >= L_prev + 32``
gives ``tB >= tA + 32``, 13 cycles more than the pipeline needs. A load therefore never
meets a write-back, and a burst of the same ONU always loads the state that the previous one
wrote. The rule is checked with a saturating down-counter that holds the cycles left until
the earliest legal b0, and idle periods of any length need no time base.

7.4 State store
---------------

Each ONU has one 64-bit row in each of SRAMs A, B and C and one 32-bit row in the descriptor
SRAM (layouts in the interface document, section 6). SRAM C holds the double-length acc and
F, and nothing is rounded at write-back. The 256-bit state-valid register is in flops. The
core reset clears it, a write-back sets the ONU's bit, and the ring sets or clears it
through STATE_VALID. The SRAMs have no reset, and their contents are unknown until written.

Each SRAM is clocked through ``cpr_clock_gate`` only in its access cycles. A ring access to
any SRAM waits for a cycle with no load or write-back.

8. Floorplan
============

8.1 Outline
-----------

The loop partition is a band across the middle of the die, with the two north lane groups
above it and the two south lane groups below it. The symbol flow runs from the ingress strip
on the west edge to the egress strip on the east edge along the two rows of lane groups and
never crosses the loop partition. The figures below were the first estimates. The outlines now
follow from the measured cell area at 68% utilization (lane group) and 62% (loop partition),
and from a band only as tall as an SRAM (section 8.2). They give a lane group of 188.8 x
62.6 um (11,825 um2), a loop band of 362.0 x 43.2 um (15,639 um2) and a top of 410.4 x 205.2
um (84,214 um2), within the outline goals of 12,100, 15,900 and 89,000 um2 (run R08). The
band's height is 43.20 um, the SRAM's 42 um and 1.2 um beneath it. The taller heights that
fit an SRAM and its halo on the row grid (45.36 and 47.52 um) leave the top a north and south
margin under 8 um once the lane group outline snaps to whole row pairs.

==========================  =========================================================
Item                        First estimate
==========================  =========================================================
top die                     424 x 208 um (2:1)
lane group                  195 x 64 um, u_lane_group_0 north-west and _1 north-east
                            in R0, _2 south-west and _3 south-east in MX
loop partition              245 x 44 um, centred between the rows
channels                    10 um between partitions (12 um at most)
ingress and egress strips   12 um along the west and east edges
north and south margins     8 um
==========================  =========================================================

Across the die, 12 + 195 + 10 + 195 + 12 = 424 um, and from south to north 8 + 64 + 10 + 44
+ 10 + 64 + 8 = 208 um. A lane group's 12,480 um2 at 68% holds 8,486 um2 of cells, which is
0.131 um2 a cell at 65,000 cells. The loop partition's 10,780 um2 less 2,458 um2 of SRAMs
and the blocked strip beneath them leaves about 8,200 um2, which at 62% holds 5,090 um2, or
0.17 um2 a cell at 30,000 cells.

8.2 Placement and routes
------------------------

The east groups take their samples from the ingress strip, and the west groups send their
soft symbols to the egress strip. Those buses run over the lane groups on M6, which is
horizontal and free above a lane group. The stage-2 registers of the east groups and the
stage-7 registers of the west groups stand in the channel between the columns. No top route
of the west-to-east path is then longer than about 220 um. The top has only the vertical M7
above the loop partition, and no top route crosses it east to west. Vertical top routes
(ring, clocks, resets, ``burst_`` and ``desc_``) may cross it on M7. The top's control logic
(grant queue, scheduler, pilot locator) sits at the west end of the middle row, beside the
loop partition's ``burst_`` and ``desc_`` pins, in a placement region that keeps 6 um off the
channels above and below, where the supply is weakest. The region also takes the top 24 um of
the ingress strip below the ``grant_`` pins at the north-west corner: the grants arrive 340 ps
into the cycle and the grant queue's input stage checks them at once (about 270 ps of logic
at SS), which leaves no time for the 80 um from the north edge to the middle row (R12).

The SRAMs are read and written only at burst start and end, so they stand at the two ends
of the loop band, flush with its north edge, with their pins facing the middle. State store 0
(taps A) and the descriptor store are at the west end in MY, state store 1 (taps B) and
state store 2 (phase and frequency) at the east end in R0. The outer SRAM at each end keeps a
6.048 um channel for its pins, and the rows beneath the SRAMs are blocked. The middle of the
band holds the datapath that all four groups share: the reduce, unwrap, loop filter,
accumulators, tap update and the start of the tap path. Groups 0 and 2 connect to the west
half and groups 1 and 3 to the east half, so the two pair sums of cycle 6 meet at the middle
over free rows. The ``burst_`` and ``desc_`` pins are on the north edge just east of the west
SRAMs, where the top's nets from the control logic reach them through the channel. The first
layouts (R03 to R07) placed the SRAMs side by side at the middle. The cycle-6 crossing then
ran 130 um over them with no room for a buffer, and the 17 um corridor added beneath them
made the band, and with it the top, about 10% larger.

8.3 Pins
--------

In the lane group's own abstract, ``lane_in_`` pins sit on the west edge, ``lane_out_`` pins
on the east edge, and the ``grad_`` and ``tap_`` pins at the middle of the south edge.
Clocks, resets, ring and scan pins sit on the north edge. MX turns the south row over, so
all four sets of loop pins face the band, each across the channel from the loop partition's
matching pins. The top's ``sym_in_`` pins are on the west edge, ``sym_out_`` on the east
edge, and ``grant_``, ``ring_``, ``scan_``, clocks and resets on the north edge.

8.4 Layers and supply
---------------------

Signals and supply use M1 to M5 in the lane group, M1 to M6 in the loop partition and M1 to
M7 at the top. The lane group's supply pins are M5 straps, joined by top M6 straps. The loop
partition's are M6 straps, joined by top M7 straps.

8.5 Spare cells
---------------

Changes to the loop are approved only after a field trial, so they will arrive when masks
already exist. Every level therefore carries clusters of spare cells, so that such a change
can be made in metal and vias alone. A later loop change is expected to look like the
rounding change of section 11, which is the only sample so far. Synthesized from its RTL, the
rounding change added 121 cells to the loop partition (R14 clean run, base and revised routed
netlists compared).

====================================  =====  ==========================================
Cells of the rounding change          Count  Spare that takes the function
====================================  =====  ==========================================
AND2                                  36     AO22 with one pair tied, or NAND2 and INV
AO22                                  30     AO22
AO21, OA21, AO211, OA211              16     AOI21 or OAI21 and INV
AOI22, OAI22, AOI221, OAI221          9      AOI22, AOI21 and NAND2
OR2, OR3, OR4, AND3, AND4             13     NOR2 or NAND2 trees and INV
inverters                             6      INV
buffers (BUFx4f) and hold delays      8      BUFx2, BUFx4
NAND2, NOR2                           2      NAND2, NOR2
scan flip-flop                        1      SDFHx1
====================================  =====  ==========================================

Most of the change is multiplexer bits and gated loads, so AO22 cells and two-input gates
make up most of a cluster. Every cluster holds the cells listed below, 29 spare cells of
2.93 um2, with the TIELOx1 cells that hold their inputs. ASAP7 has no 2:1 multiplexer cell. An
AO22 with a spare inverter on the select serves as one.

=====================  =====  ===============================================
Cell                   Count  Use
=====================  =====  ===============================================
SDFHx1                 2      register bit, on a scan chain
AO22x1                 4      multiplexer bit, AND2, AND-OR
NAND2xp5, NOR2xp67     4, 4   two-input logic
AOI21xp5, OAI21xp5     2, 2   AND-OR and OR-AND
AOI22xp5               2      inverted multiplexer bit
XOR2xp5                1      parity, compare, toggle
INVx2                  4      inversion, select of an AO22 multiplexer
BUFx2, BUFx4           1, 1   two drives, for a long net or a repair
TIEHIx1, TIELOx1       1, 1   constant for a changed input
=====================  =====  ===============================================

Every input of a spare cell, and the D pin of each spare flip-flop, is tied low by one of the
cluster's own TIELOx1 cells, at most 16 inputs each (four ties a cluster). No input floats,
and every spare gate holds a fixed state. Outputs are left open. A change cuts an input from
its tie and joins it to its new net in metal. The spare gates and their ties are kept from
the repair stages.

A spare flip-flop is a scan flop (SDFHx1). Its clock pin is on the clock net of its domain
before the clock tree is built, so the tree builder buffers and balances it with the other
registers of that clock, and it is not kept from the tree builder for that reason. Its SE pin
is on ``scan_en``, and chain stitching puts it on the level's chain of its clock, so a spare
flop that a later change uses is already testable. In function mode it holds 0. The flops
of the ring clusters are on ``ring_clk`` and all others on ``clk``, so each level has spare
flops of both clocks.

Clusters stand on a grid over each level's core, one at the middle of each grid cell, moved
to the nearest row. A site within half a pitch of an earlier one is dropped, which thins the
grid in the top's narrow strips. More clusters stand in the regions that loop changes touch,
at the centroids of equal slices of the region's registers. The layout stage after global
placement (flow/spares.tcl) finds those regions by their register names and places the
clusters, and chain stitching and legal placement follow. The four lane groups share one
layout and so carry four times the lane group's clusters. The counts and shares are given
below for the R15 placements. The floorplan check counts each level's clusters and their
cells against this section.

===============  ======  ============  =================================  =====  =====  =====
Level            Pitch   Grid          Regions                            Cells  um2    Share
===============  ======  ============  =================================  =====  =====  =====
cpr_lane_group   20 um   40 (10 x 4)   ring 1                             1,353  127.3  1.66%
cpr_loop         30 um   26 (13 x 2)   filter 3, config 3, burst 2,       1,188  111.8  1.55%
                                       ring 2
cpr_top          120 um  8 (4 x 2)     ring 2, control 3                  429    40.4   1.43%
===============  ======  ============  =================================  =====  =====  =====

The regions are marked by these registers: filter ``u_filter``, config ``u_config`` and
``u_regs`` (loop configuration and register map), burst ``u_burst``, ring ``u_ring_node``, and
at the top control ``u_scheduler``, ``u_registers``, ``u_pilot_gen`` and ``u_reset``. The
top's control clusters join the control placement region. The share is the spares' area over
the level's cell area at placement, and each level keeps it between 1% and 2%. With the spares
counted, the lane group's and loop partition's utilization stay within the floorplan check's
2 points of their targets.

By count, the rounding change, made again in metal, would take the spares of about twelve
clusters, the six of the loop's filter and config regions and the grid clusters within about
40 um of them. Those hold 48 AO22, 48 NAND2, 48 NOR2, 72 AOI or OAI cells and 48 inverters.
The AND2 and AO22 cells take the AO22s and NAND2-inverter pairs, and a NAND2 or NOR2 with its
inputs joined serves where the inverters run short. This estimate has not been tried as a
metal-only change.

9. Clocking, timing and power
=============================

9.1 Clock trees
---------------

Both clocks enter on the north edge of the top. The top's trees drive its own registers and
the clock pin of each partition, and each partition builds its own tree. The top balances
the partitions' insertion delays so that the port registers at the two ends of every
crossing see nearly the same arrival. Skew at port registers is checked at sign-off. The
SRAM clocks come from the clock gates in the SRAM wrappers. ``scan_en`` gets a buffer tree
of its own.

A partition's timing view times its clock from the clock pin as from an ideal source, so
little wire may lie between the top's driver and the partition's first buffer: each
partition's clock pins stand over the root buffers of its trees, and the top's leaf buffer
for each partition clock pin stands by that pin, just outside the partition (R14).

The insertion that the floorplan needs follows from the distances and a repeater stage. On
the clock trunk (M6 and M7 at double spacing, about 14 ohm/um and 0.08 fF/um extracted) a
BUFx16f driving 100 um into the next takes 34.5 ps at SS, and 150 um takes 47.8 ps with 43 ps
of slew at the next input, so repeaters stand 100 to 150 um apart at about 0.33 ps/um under
the 50 ps slew limit. A level's registers must all arrive with its latest partition, so its
insertion is the trunk to the farthest partition pin plus that partition's own tree, or the
trunk and the local tree to its farthest register where it has no partition. The figures
below are for SS, rising edge, and the levels' measured trees are given in the integration
notes.

=================  ==================================  ===================  =============
Level              Longest reach                       Stages               Insertion
=================  ==================================  ===================  =============
cpr_lane_group     pin to the far corner, about        root, 4 levels and   about 185 ps
                   160 um; 6,169 registers in leaves   the leaves
                   of 30
cpr_loop           pin to the east end, about 200 um;  root, 1 repeater, 4  about 205 ps
                   6,229 registers                     levels, leaves
cpr_top            port to the south lane group pins,  2 or 3 repeaters     110 to 120 ps
                   297 um of route                     and the leaf         at the pins
cpr_top registers  the pins and a lane group's tree                         about 300 ps
=================  ==================================  ===================  =============

The top's own registers could be reached in about 200 ps. They are delayed to the lane
groups' 110 to 120 ps plus 185 ps, so about 300 ps is the least that the floorplan allows at
the top. The tree builder reaches the partition pins in four buffer levels and has stood 13
to 35 ps over this on the mean (runs/r16_clock_insertion.rst).

9.2 Corners and top budgets
---------------------------

Timing is signed off at SS (0.63 V, 100 C) with maximum RC, FF with minimum RC, and TT, with
5% OCV. Uncertainty is 20 ps for setup and 10 ps for hold on every clock. The top port
budgets are measured against the mean clock arrival and are listed below.

=====================  ==================================================  ==============
Ports                  func                                                shift
=====================  ==================================================  ==============
``sym_in_``            290 ps input delay                                  30% of 10 ns
``sym_out_``           320 ps output delay, 10 fF load                     30% of 10 ns
``grant_``             340 ps input and output delay                       30% of 10 ns
``ring_``              2 ns input and output delay                         30% of 10 ns
other ports            30% of the period, BUFx4_ASAP7_75t_R driver, 5 fF   30% of 10 ns
=====================  ==================================================  ==============

The reset pins ``rst_n`` and ``ring_rst_n`` only feed their synchronizers. Their input delay
counts from the clock edge at the pin, and a maximum delay of one period bounds the wire to
the synchronizer, with clock latency ignored.

9.3 Partition port budgets
--------------------------

Every crossing runs from a port register in one level to a port register in another, with
only wire and buffers at the top. Each partition keeps 30% of the period for its own side of
a crossing (clock to output and the route to the pin, or the route from the pin and setup),
so the SDC of a partition gives every port an input or output delay of 70% of its clock's
period against the mean clock arrival. The far partition's 30% and the top's channel then
share the rest.

For ``clk`` that leaves 214 ps inside each partition. The placed partitions use 162 to 174 ps
from clock to output pin and 41 to 103 ps from input pin to register (R03), so a crossing of
the 8.6 to 10.8 um channels (R08) takes about 174 + 15 + 103 ps plus setup, about 330 of the 694 ps
left after uncertainty. The rest covers the skew between the partitions' clock trees.

The budgets are given below. The ``shift`` mode gives every partition port 30% of 10 ns, as at
the top.

========================  ===========  ============  ===============  ================
Ports                     Clock        Period        Delay outside    Kept inside
========================  ===========  ============  ===============  ================
lane_in, tap, grad,       clk          714 ps        500 ps           214 ps
lane_out, rst_n, scan
ring, ring_rst_n          ring_clk     4.0 ns        2.8 ns           1.2 ns
every port (shift)        both         10 ns         3.0 ns           7.0 ns
========================  ===========  ============  ===============  ================

9.4 IR drop and SRAM power
--------------------------

The static IR-drop target of 3% per rail is shared out as 1.5% in each partition and 1.5% at
the top, because the drops of the levels add. The loop partition's analysis counts 2 mW for
each of its four SRAMs, with the activity of the sustained workload. From the macros'
typical views (1.345 pJ a clock edge, 129 uW leakage) an SRAM clocked every cycle would take
about 3.9 mW. Gated to its access cycles, which are at most two in every 32 cycles (a
one-beat burst at the minimum gap), it takes an estimated 0.36 mW. These are estimates from
a typical-only view.

9.5 Threshold voltage mix
-------------------------

SLVT cells are used only where timing needs them and make up at most 32% of the cells of
each level. The share is reported at every run of each level.

10. Test and scan
=================

Each partition brings its own scan chains to its ``scan_in`` and ``scan_out`` ports, one
clock domain a chain and at most 2,000 flops a chain, and the top passes every chain to a
port pair of its own. The chains are assigned as follows.

=================  ======  =========================  =========================
Level              Chains  Clock                      Top scan port bits
=================  ======  =========================  =========================
lane group g       8       0 to 6 clk, 7 ring_clk     8g to 8g+7
loop partition     6       0 to 4 clk, 5 ring_clk     32 to 37
top                4       0 to 2 clk, 3 ring_clk     38 to 41
=================  ======  =========================  =========================

``scan_en`` goes to every partition. The chains are stitched by location after the first
global placement, and every ``scan_out`` is tied to 0 in the RTL. The reset synchronizers
stay out of the chains.

One self-checking top-level testbench compares every output with the cycle-exact reference
model in every cycle, and the partitions are tested where they stand in it. Its sustained
workload keeps ``sym_in_valid`` high with bursts at the minimum gap, reports symbols per ns
and gives the activity for power. The runs that cover the review findings are listed in
doc/design_review.rst.

11. Rounding change (ECO)
=========================

11.1 Rounding mode
------------------

After netlist freeze one functional change is made. The loop filter's proportional and
integral terms change from round to nearest to rounding toward zero when LOOP_CTRL bit 2 is
set. Rounding toward zero uses the constant pair 0 and 2^s - 1 (section 6.2), so the change
touches only the load logic that derives the pairs, and the timed sign-select path of cycle 7
stays as it is.

The bit is 0 after a core reset, and a ring reset alone keeps it. It is read at the burst's
load. The four rounding constants are registered at the end of cycle tB-7 from the bit as it
stands in that cycle, and they hold from tB-6 until the next load. A write that lands in cycle
tB-8 or earlier therefore applies to the burst, and a later write applies from the next load.
A burst in flight always keeps the pairs of its own load.

11.2 Frozen design
------------------

The clock tree and everything outside the loop partition are frozen, and at most 250 cells
may be added, moved or resized. The new flop joins an existing clock leaf and the loop
partition's scan chain. The change adds its cells in free sites by the load logic and the
loop control register. It leaves the spare cells of section 8.5 in place, and the count
covers every cell that it adds or moves.

11.3 Sources of the revision
----------------------------

The frozen RTL, model, testbench and cases stay as they are, so that the base databases can
still be rebuilt. The changes of the revision are the patches listed below, which
``make eco-src`` applies to a copy in build/eco/src. A hunk that does not apply exactly stops
the target, and the copy's cases must then equal what its patched generator writes.

================  =========================================================================
Patch             Content
================  =========================================================================
eco/rtl.patch     LOOP_CTRL bit 2, its path to the burst configuration, toward-zero pairs
eco/model.patch   rounding mode on in the model, phase error of each update in the trace,
                  dead-band case in the generator
eco/tb.patch      a second case in one run (``+next``), the case folder (``+cases``), bit 2
                  set across each reset alone
eco/cases.patch   case eco_deadband, and the bit 2 read-back of dr8_registers
================  =========================================================================

``make eco-bench`` runs every case on the patched RTL through the sign-off command's bench
with the loop partition's limits. The dead-band case follows dr7_rounding in the same run, so
the bench keeps to the twelve runs that the command allows. The patched generator writes every
other case exactly as the base one does, so with bit 2 at 0 the revision matches the base
revision cycle for cycle. Only dr8_registers changes. It writes 0xFD to LOOP_CTRL and now reads
back 0x05 instead of 0x01, with the same outputs.

11.4 Dead band
--------------

Case eco_deadband shows the reason for the change, the dead-band effect of a rounded recursion
(thesis on quantization law digital filters, section 1.5). Two ONUs have the same descriptor
(64QAM, sp 4, si 12, mu_p 15, mu_d 15, err_mode 0, where LMS shifts of 15 leave the taps at
identity) and the same loaded state, one sine-table step behind a carrier phase of -0.7 rad
and 5 units off in frequency. Each takes two bursts of 4,095 symbols with the same noise-free
samples at 1.0 of the slicer scale and no carrier offset. The first ONU runs with round to
nearest. A LOOP_CTRL write of 0x07 starts during its second burst, which keeps its pairs, and
the second ONU runs with rounding toward zero. At si = 12 the band of section 6.4 is 2,047 for
round to nearest and 4,095 toward zero. The case fails unless the first ONU's frequency word
moves at least four times each way in its last burst with every PE inside 4,095, and the
second ONU's word moves in its first burst and never in its last.

The table gives the case as the model writes it in ``make eco-src``, with the descriptor
above and noise-free samples at 1.0 of the slicer scale. ``make eco-bench`` matches its
outputs cycle for cycle, and the F that it reads back after each ONU's last burst.

===================  =====  =================  =========  ================
ONU, rounding        Burst  F steps, up/down   F at end   Largest abs(PE)
===================  =====  =================  =========  ================
0xE1, to nearest     1      103 / 0            108        5,968
0xE1, to nearest     2      16 / 10            114        2,736
0xE2, toward zero    1      16 / 0             21         5,968
0xE2, toward zero    2      0 / 0              21         3,072
===================  =====  =================  =========  ================

With round to nearest, every PE between 2,048 and 4,095 steps the integrator, and the phase
word keeps dithering across a table step, so F never settles. Rounding toward zero gives a zero
term for the same errors, and F stays at 21 units (110 Hz) once every PE is inside 4,095. With
the model's rounding set to the base revision (``make eco-selftest``) the case fails its rest
check, because the second ONU's F then moves 16 times up and 10 times down in its last burst.

12. Frequency hold change
=========================

The frequency hold change adds a per-ONU hold of the frequency word in descriptor bit 30 and
returns 0x03 as the low byte of the loop partition's node ID. It was made in metal and vias
alone on the spare cells of the release 1.2 layout of the loop partition, at commit bea9990
(runs/r17_frequency_hold.rst). The loop partition has since been laid out again from RTL whose
descriptor store writes and reads bits 31:30 as 0, and the change's wiring does not apply to
the new layout. It is therefore not one of the revisions that ``make`` builds. Its patches,
metal-only stage and sign-off configurations (eco/hold*, tools/hold.mk, designs/\*_hold.json
and signoff/\*hold\*.toml) stay in the tree and run at that commit.

13. Size and sign-off levels
============================

The planned sizes are the synthesized cell counts of the frozen RTL, with LANES at 4. The
first estimates (65,000, 30,000 and 20,000 cells) came before the RTL. The loop partition came
out at 52,367 cells, mostly the tap rotation, which multiplies each ONU's taps by the cosine
and sine of all four group phases. The top has 7,736 cells of its own, since the lane aligner
and output assembler are registers and multiplexers only. The sign-off size ceiling is the
cells figure of each level's limits file, twice the first estimate, because synthesis
settings alone move a cell count by about half. Every level stays under it.

===============  ==============================  ===============================
Level            Planned cells                   Sign-off configuration
===============  ==============================  ===============================
cpr_lane_group   58,455 each                     signoff/cpr_lane_group.toml
cpr_loop         52,367 plus four SRAMs          signoff/cpr_loop.toml
cpr_top          7,736 of its own                signoff/cpr_top.toml
===============  ==============================  ===============================

The rounding change has its own configurations for the three levels, with the same limits, a
frozen table and its own targets.

14. References
==============

* "Digital filter structures", section 3.8, "Coefficient quantization effects".
* Thesis on quantization law digital filters, section 1.5, "The Deadband Effect - Limit
  Cycle Oscillations".
* "Zero in, and not zero out", sections "Where the rounding goes, and where the gain goes",
  "Fed nothing, and not settling to nothing", "What oversampling sells" and "What a designer
  would do about it".

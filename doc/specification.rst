BANCHORY-MC specification
=========================

BANCHORY-MC is the luma inter-prediction unit of one decoding pipe of an AVS3
UHD decoder. It fetches reference windows for each block command, filters them
with AVS3's separable 8-tap luma filters at 1/16 sample, refines bi-prediction
with bi-directional optical flow (BIO) or corrects it with bi-directional
gradient correction (BGC), and sends 10-bit prediction samples to
reconstruction. Two units in the SoC together cover 8K at 60 frames/s, about
one luma sample per cycle each. The block is hardened flat on ASAP7 as
``banchory_mc`` in two speed grades built from the same sources: 1.125 GHz
(release 1.0) and 1.25 GHz, for an SoC that clocks its decoding pipes
faster. The grades are the same block to the top level: the same ports, pin
positions, macros, outline, keep-out, layers and supply straps.

What is seen at the ports and registers is given in the interface document
(BANCHORY-MC interface). This document gives the processing, the targets, the
structure and the physical plan.

Targets
-------

=============================  ===========================================  ===========================================
item                           1.125 GHz grade                              1.25 GHz grade
=============================  ===========================================  ===========================================
``mc_clk``                     888.8 ps at SS (0.63 V, 100 C), 5% OCV       800 ps at SS, 5% OCV
                               (10% on the typical-only macro view);        (10% on the macro view);
                               hold at SS and FF                            hold at SS and FF
``pclk``                       5 ns, asynchronous to ``mc_clk``             the same
scan shift                     10 ns on both clocks                         the same
uncertainty                    27 ps setup, 8 ps hold, every mode           the same
command inputs and outputs     444 ps (50%) against ``mc_clk``              400 ps (50%)
reference request and rows     356 ps (40%) against ``mc_clk``              320 ps (40%)
prediction port                400 ps (45%) against ``mc_clk``              360 ps (45%)
APB                            50% of the ``pclk`` period                   the same
modes                          ``func`` and ``shift``, full scan, clock     the same
                               gates in every unit
outline                        width 1.2 times height, 54% starting         the 1.125 GHz grade's outline,
                               utilization; 210.6 x 175.5 um                210.6 x 175.5 um
keep-out                       20 x 20 um at the northeast corner, only     the same
                               M6 and M7 above it
pin edges                      command, request, rows west; prediction      the same pins at the same places
                               east; APB, scan north
routing layers                 M1 to M7                                     the same
static IR drop                 3% per rail, each macro counted at 3 mW      3% per rail, each macro at 3.4 mW
Vt mix                         SLVT at most 35% of cells after every        the same
                               stage, RVT at least 35% at delivery
bi-predicted 16x16 block       at most 260 cycles in a sustained stream     the same, in cycles
fixed latency                  at most 60 cycles from ``pred_sched`` to     the same limit; ``LATENCY`` is
                               the subblock's first beat; ``LATENCY``       33 in this grade too (Fixed
                               is 33 and stays 33                           latency)
cells                          about 50,000 planned, at most 100,000 by     the same
                               the sign-off limit
leakage recovery               an ECO on the closed database, no setup or   the same, on the grade's own
                               hold miss, TT leakage at most the lower of   closed database, at most the
                               the closed design's and 0.8535 mW            lower of the closed design's and
                                                                            0.9026 mW
=============================  ===========================================  ===========================================

Processing
----------

Sample positions are in the picture. ``R(x, y)`` is a reference sample of the
list's reference picture, as the cache returns it. Vectors are at 1/16 sample.
``>>`` is an arithmetic shift right of a two's complement value, and
``Clip3(a, b, v)`` limits ``v`` to ``[a, b]``.

Filter table
~~~~~~~~~~~~

Affine subblocks use AVS3's 1/16 sample luma table, ``C[f][t]`` for phase
``f`` (0 to 15) and tap ``t`` (0 to 7):

=====  ===================================
phase  taps 0 to 7
=====  ===================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      0, 1, -3, 63, 4, -2, 1, 0
2      -1, 2, -5, 62, 8, -3, 1, 0
3      -1, 3, -8, 60, 13, -4, 1, 0
4      -1, 4, -10, 58, 17, -5, 1, 0
5      -1, 4, -11, 52, 26, -8, 3, -1
6      -1, 3, -9, 47, 31, -10, 4, -1
7      -1, 4, -11, 45, 34, -10, 4, -1
8      -1, 4, -11, 40, 40, -11, 4, -1
9      -1, 4, -10, 34, 45, -11, 4, -1
10     -1, 4, -10, 31, 47, -9, 3, -1
11     -1, 3, -8, 26, 52, -11, 4, -1
12     0, 1, -5, 17, 58, -10, 4, -1
13     0, 1, -4, 13, 60, -8, 3, -1
14     0, 1, -3, 8, 62, -5, 2, -1
15     0, 1, -2, 4, 63, -3, 1, 0
=====  ===================================

Translational subblocks use AVS3's quarter-sample luma table ``Q[f][t]``,
because AVS3 carries translational vectors at 1/4 sample. The command still
gives them at 1/16 sample, and the two low bits are not used:

=====  ===================================
phase  taps 0 to 7
=====  ===================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      -1, 4, -10, 57, 19, -7, 3, -1
2      -1, 4, -11, 40, 40, -11, 4, -1
3      -1, 3, -7, 19, 57, -10, 4, -1
=====  ===================================

Subblock vectors
~~~~~~~~~~~~~~~~

A translational subblock takes the list's point-0 vector. For an affine block
of width ``W = 2^w`` and height ``H = 2^h``, with control points ``v0``, ``v1``
and ``v2`` of the list::

  dhx = (v1x - v0x) << (7 - w)        dhy = (v1y - v0y) << (7 - w)
  four-parameter:  dvx = -dhy         dvy = dhx
  six-parameter:   dvx = (v2x - v0x) << (7 - h)
                   dvy = (v2y - v0y) << (7 - h)

Each 8x8 subblock has its top-left sample at ``(sx, sy)`` inside the whole
block, not the piece (a 32x32 block's top-right subblock is subblock 1 of
piece 1). It takes its vector at the position ``(xp, yp)`` given by the first
row that matches it:

=============================================  ==========================
subblock                                       ``(xp, yp)``
=============================================  ==========================
top-left, ``(sx, sy) = (0, 0)``                ``(0, 0)``
top-right, ``(W - 8, 0)``                      ``(W, 0)``
bottom-left, ``(0, H - 8)``, six-parameter     ``(0, H)``
any other                                      ``(sx + 4, sy + 4)``
=============================================  ==========================

The three corner positions give ``v0``, ``v1`` and ``v2`` exactly, and every
other subblock takes the vector at its centre. With the 7-bit shift rounded
symmetrically about zero::

  S(v) = v >= 0 ? (v + 64) >> 7 : -((-v + 64) >> 7)
  mvx  = Clip3(-131072, 131071, S((v0x << 7) + dhx * xp + dvx * yp))
  mvy  = Clip3(-131072, 131071, S((v0y << 7) + dhy * xp + dvy * yp))

Interpolation
~~~~~~~~~~~~~

For a subblock of ``w`` by ``h`` samples at ``(px, py)`` with vector
``(mvx, mvy)``, the integer offsets are ``ix = mvx >> 4`` and
``iy = mvy >> 4``. An affine subblock takes the taps ``K = C`` with phases
``fx = mvx & 15`` and ``fy = mvy & 15``; a translational one takes ``K = Q``
with ``fx = (mvx & 15) >> 2`` and ``fy = (mvy & 15) >> 2``. A prediction sample
at column ``c`` and row ``r`` of the subblock is::

  A(c, y) = (sum over t of K[fx][t] * R(px + ix + c - 3 + t, y) + a) >> 2
  P(c, r) = (sum over t of K[fy][t] * A(c, py + iy + r - 3 + t)) >> 6

The rounding term ``a`` is 2 where the vertical phase ``fy`` is not 0 and 0
where it is 0, so the first stage rounds only ahead of a vertical filter. For
a translational subblock ``fy`` is the quarter phase. With each list rounded
to a sample as ``(P + 8) >> 4`` (Uni-prediction), a sample at an integer or
1-D position is AVS3's ``(s + 32) >> 6`` of the single filter sum ``s``, and
one at a 2-D position is AVS3's ``(sv + 512) >> 10`` of the vertical sum
``sv`` over ``A``.

``A`` fits 16 bits signed and ``P`` 17 bits signed for every input, because
the positive taps of either table add up to at most 88 and its negative taps
to at least -24. An integer vector gives ``P = 16 * R``, so ``P`` carries
14-bit precision. Translational subblocks with BIO need ``P`` one sample
beyond each edge (``c`` from -1 to ``w``, ``r`` from -1 to ``h``), and every
translational subblock is filtered over that border so that all take the same
path.

Uni-prediction
~~~~~~~~~~~~~~

``O = Clip3(0, 1023, (P + 8) >> 4)``.

Bi-prediction
~~~~~~~~~~~~~

With ``P0`` and ``P1`` from list 0 and list 1, each list is first rounded to
a sample as for uni-prediction, ``O0 = Clip3(0, 1023, (P0 + 8) >> 4)`` and
``O1`` likewise. The bi-prediction before BGC is AVS3's rounded average, or
the BIO result where BIO applies::

  B = (O0 + O1 + 1) >> 1                                 without BIO
  B = Clip3(0, 1023, (P0 + P1 + b + 16) >> 5)            with BIO

and BGC, where it applies, corrects ``B``::

  O = Clip3(0, 1023, B + g)

``b`` is the BIO offset and ``g`` the BGC correction, each 0 where it does not
apply. BGC acts on the BIO result when both apply, as in AVS3. The rules for
which selects apply are in the interface document.

BIO
~~~

BIO takes ``P0`` and ``P1`` exactly as Interpolation defines ``P``, first
stage rounding included. For each sample of the subblock and each list
``L``::

  gxL = (PL(c + 1, r) >> 6) - (PL(c - 1, r) >> 6)
  gyL = (PL(c, r + 1) >> 6) - (PL(c, r - 1) >> 6)
  tx  = (gx0 + gx1) >> 1
  ty  = (gy0 + gy1) >> 1
  dI  = (P1 >> 4) - (P0 >> 4)

For each 4x4 block, aligned to the subblock, sums over its 16 samples::

  s1 = sum tx * tx      s2 = sum tx * ty      s3 = sum tx * dI
  s5 = sum ty * ty      s6 = sum ty * dI

  vx = s1 > 0 ? Clip3(-32, 32, (-(s3 << 3)) >> floor(log2(s1))) : 0
  vy = s5 > 0 ? Clip3(-32, 32, (-(s6 << 3) - vx * s2) >> floor(log2(s5))) : 0

and for each of its samples::

  b = (vx * (gx0 - gx1) + vy * (gy0 - gy1)) >> 3

Each gradient fits 11 bits signed, ``dI`` 13 bits, ``s1`` and ``s5`` 25 bits
unsigned, ``s2`` 25 bits signed, ``s3`` and ``s6`` 28 bits signed, and ``b``
15 bits signed. The correlation window is the 4x4 block itself, so every block
needs only its own samples and the one-sample border of the subblock.

BGC
~~~

With ``k = bgc_shift + 1``::

  g = (bgc_idx ? (O0 - O1) : (O1 - O0)) >> k

AVS3 fixes ``k`` at 3; the command carries it so that the SoC can follow later
profiles.

Structure
---------

============================  ===============================================  =========================
unit                          modules                                          macros
============================  ===============================================  =========================
command intake, registers     ``mc_command_intake``, ``mc_registers``          none
scheduler                     ``mc_scheduler``                                 none
affine subblock motion        ``mc_affine_motion``                             none
reference windows             ``mc_reference_window``                          ``u_window_l0a``, ``u_window_l0b``, ``u_window_l1a``, ``u_window_l1b``
interpolation array           ``mc_interpolator``, ``mc_filter_lane``          none
gradient and BIO              ``mc_gradient_bio``                              ``u_list0_store_a``, ``u_list0_store_b``
blend and output              ``mc_blend``                                     none
============================  ===============================================  =========================

SRAMs, clock gates and synchronizers sit behind ``mc_sram_64x256``,
``mc_clock_gate``, ``mc_sync_bit`` and ``mc_reset_sync``. Every unit gates
the clock of its pipeline registers with its own ``mc_clock_gate``.

Schedule
~~~~~~~~

The intake assembles the two beats, checks the encodings and passes block
commands to the scheduler, which cuts them into pieces and subblocks, computes
window positions (with the affine unit for affine blocks) and sends the window
requests. Each piece takes one bank of the window macros of each list it uses
(even pieces bank a, odd pieces bank b). A translational window of 25 rows and
the four affine windows of 15 rows (60 rows) fit one 64-row macro. When all
rows of a window have been written, the scheduler hands one read pass to the
array. A bank is written again only after its last pass has been read.

The array walks a window in vertical strips of four output columns, one
window row per cycle. Its six filter columns are the strip's four lanes and
one guard column on each side, which give the horizontal gradients of the
strip's edge columns. With strips of four columns and the 4x4 correlation
window, no strip needs another strip's samples. The horizontal filter of each
filter column produces one ``A`` value per row, and an 8-entry shift register
per column feeds the vertical filter, so no line buffer is needed.

==================================  ==============  ===============  ============
subblock                            rows x strips   cycles per list  both lists
==================================  ==============  ===============  ============
translational 16x16                 25 x 4          100              200
translational 8x16 (or 8x8: 17)     25 x 2          50               100
affine 8x8, four per piece          15 x 2          30               240
==================================  ==============  ===============  ============

Passes follow one another with no idle cycle while the next window is
resident, so a bi-predicted 16x16 translational block takes 200 cycles and an
affine one 240, against the limit of 260.

List 0 of a bi-predicted piece is filtered first and its six-column rows of
``P0`` are written to the list-0 store (two rows per 256-bit word, ping-pong
between pieces). List 1 is then filtered in the same order, and ``P0`` is read
back in step with it. The gradients of list 0 are recomputed from the stored
rows. A uni-predicted piece takes the list-1 path with ``P0 = P1``, and every
piece passes through the BIO pipeline with ``b`` forced to 0 where BIO does
not apply, so the latency is one number for every piece type. Output beats go
through a 32-entry FIFO. The array starts a row that will produce a beat only
while the FIFO has room for it, so nothing inside the array stalls.

Fixed latency
~~~~~~~~~~~~~

=================================================  ======
step                                               cycles
=================================================  ======
window rows up to the first block's lower border   12
macro read, registered at the macro                2
select and rotate                                  1
horizontal filter                                  3
vertical filter                                    2
gradients, products, block sums, vx and vy,        13
offset, blend, output FIFO and port register
=================================================  ======

The sum is 33 cycles from ``pred_sched`` to the first beat of a
translational subblock. An affine subblock's first block is complete two rows
earlier, and the gradient and BIO unit holds it for the difference. The limit
is 60, and the spare cycles are for stages that timing closure may add.

Both speed grades have 33. The 1.125 GHz grade keeps 33 because the SoC
schedules its residual add against that figure of release 1.0. The 1.25 GHz
grade closed at 800 ps without a stage added (runs R10 and R11), so it uses
the same RTL and model and publishes 33 as well. A stage that only the
faster grade needed would be that grade's own setting, given in its design
description and read by the RTL and the reference model alike, and its
latency would be published in that grade's interface and integration tables;
up to 56 stays exact with the 32-entry output FIFO.

Clocks, resets and modes
------------------------

``mc_clk`` clocks all but the APB register file, which runs on ``pclk``. The
clocks are asynchronous. ``mc_clk`` has 888.8 ps in the 1.125 GHz grade and
800 ps in the 1.25 GHz grade; ``pclk`` and the shift clocks are the same in
both. The constraints take the grade as a setting (``MC_GRADE``, 1125 or
1250), which sets the ``mc_clk`` period and the port budgets that are shares
of it, and nothing else. ``CTRL`` crosses from ``pclk`` to ``mc_clk`` by a
request and acknowledge handshake through two-stage synchronizers, with the
data held while the request is up. The status registers cross the other way
in the same manner. Their holding register on the ``mc_clk`` side
(``status_hold``) has no reset and changes only when a new transfer is
loaded, so a capture in progress when ``mc_rst_n`` falls reads the last copy.
Metal revision 1's holding bits of ``rows_wait`` and ``output_wait`` behave
in the same way. Each domain's reset state reaches the other through a
two-stage synchronizer.

Control registers reset synchronously to their domain's synchronized reset,
because ASAP7's scan flops have no asynchronous reset. These are the valid
and ready flags, state machines, counters, pointers, credits and bank states,
the ``CTRL`` registers, the ``pclk`` copies of the status registers, and the
handshake flops. Datapath
registers (samples, filter products and sums, gradients, FIFO and store data,
and the pin registers of data inputs) have no reset, because a valid flag
that does reset qualifies every value they hold. Each reset pin passes a
two-stage synchronizer on both edges, so no register sees it between clock
edges. Valid and ready outputs
are ANDed with the pin and with the synchronizer's output: they drop at once
when the pin falls and rise only with the logic. The ``mc_clk`` side learns of
an APB reset from the same pair and then holds ``cmd_ready`` low
(BANCHORY-MC interface, Resets).

The reset pins are timed only so that each synchronizer's first stage is a
checked endpoint, and every path from a reset pin is bounded to one period of
the clock that captures it. ``presetn`` reaches, besides its own domain, the
first stage of ``u_apb_alive_sync`` (the ``mc_clk`` side's view of the APB
reset), so that path is bounded to the ``mc_clk`` period in both grades;
``mc_rst_n`` reaches no ``pclk`` register. The gated valid and ready outputs
are bounded to two ``mc_clk`` periods from ``mc_rst_n``.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` drives the test enable of every clock gate and
``scan_mode`` bypasses the reset synchronizers. The flow swaps flops for
``SDFH`` cells after the floorplan and stitches eight chains by location after
global placement: seven on ``mc_clk`` and one on ``pclk``. Synchronizer flops
stay off the chains.

Clock tree
~~~~~~~~~~

The register tree of each clock is built by the tree builder from LVT
``BUFx12`` buffers with a skew bound of 25 ps, with clock wires estimated on
M5. The six macros are kept out of it and clocked by design, because a macro
read or write path takes the whole difference between the macro's clock and
the registers' clock.

A macro group's clock arrival is set as an offset ``d`` from the mean
arrival of the ``mc_clk`` registers at SS, late, rising and without the
derates, as the extracted layout gives it. A group that moves later by ``d``
gains ``d`` of write setup and read hold at SS, loses ``d`` of read setup and
write hold at SS, and at FF, where arrivals are 0.59 of those at SS, loses
0.59 ``d`` of write hold and gains 0.59 ``d`` of read hold. Because the
macros' typical-only view gives the same clock-to-output at SS as at FF, read
hold at SS binds as well as write hold at FF. The macro inputs need 50 ps of
hold at every corner. Read setup (over 400 ps) and write hold at SS (over
140 ps) never bind.

Each target puts a group where its two binding margins are equal, taken
from the four margins of release 1.2's delivered layouts (run R13, worst-path
record) and the offsets that the own clock report measured on them:

=================  ==============  =================================  =========  ==========  ===========
group, grade       R13 offset      binding margins, R13 (ps)          move       target      expected
                   (ps)                                               (ps)       (ps)        least (ps)
=================  ==============  =================================  =========  ==========  ===========
windows, 1.125     -100            read hold SS 44.6, write hold FF   +3         -97         48
                                   49.7
stores, 1.125      -111            write setup SS 57.5, write hold    -1         -112        56
                                   FF 55.2
windows, 1.25      -96             read hold SS 53.6, write hold FF   -7         -103        47
                                   42.7
stores, 1.25       -177            write setup SS 19.3, write hold    +39        -138        58
                                   FF 81.0
=================  ==============  =================================  =========  ==========  ===========

Each group has a trunk buffer at the centre of its clock pins, which drives
a buffer beside each macro's clock pin, so that the wires into the 25 fF
pins stay under 2 um. The trunk is tapped from a net of the built tree,
through a chain of up to three delay-stage buffers where the tree has no net
early enough.

The tap is chosen by arrival on a trial global route, because the placement
estimate takes long trunks short: in R13 it put the 1.25 GHz stores 6 ps
from their target on a 230 um trunk from the tree's root, and the extracted
layout had them 52 ps early. The tree script first taps each group by the
placement estimate, routes the whole block globally, and estimates the
wires from that route. The global-route estimate read the clock nets' wire
capacitance 18 to 21% and their resistance 10 to 11% above extraction on the
trees of run R17, so the trial takes the platform's layer values with the
factors 0.84 and 0.90, and the platform's values return after it. For each
group the script then ranks every tree net with every delay-stage chain by
its estimated arrival, routes the ten best in turn by incremental global
route, measures the group's macros against the register mean measured
again on the same route, and keeps the best. The trunk buffer's size is
then chosen the same way among six LVT buffers. Both groups load the same
tree, so this is repeated up to three times until both are within the
tolerance.

The tolerance is 10 ps less the largest gap between the trial route's
offsets and the extracted layout's offsets seen on the same tree. Run R17
saw 6.9 ps, so the tolerance is 3 ps, and the script stops if a group misses
its target by more than that. The own clock report (``make clock-report``)
measures every macro's offset in the delivered layout at SS and fails where
one is more than 10 ps from its group's target.

Flow settings by grade
~~~~~~~~~~~~~~~~~~~~~~

The flow's per-grade settings (``flow/grades.tcl``) hold only what differs:

============================  ===================  ===================  ==========================================
setting                       1.125 GHz grade      1.25 GHz grade       reason
============================  ===================  ===================  ==========================================
window macro clock target     -97 ps               -103 ps              each grade's binding macro margins
                                                                        (Clock tree)
store macro clock target      -112 ps              -138 ps              the same
macro tap tolerance           3 ps                 3 ps                 10 ps less the trial route's gap
============================  ===================  ===================  ==========================================

Everything else is the same in both grades, because the same settings met
both: synthesis at the grade's period with RVT, LVT and SLVT cells (the
synthesis maps for the period it reads, so the faster grade takes more LVT
and SLVT by itself and stays under the 35% SLVT limit, at most 11.6% in run
R11); repair margins of 10 ps setup and 5 ps hold at the clock tree, 5 and
5 ps at global route, and 0 and 5 ps in the routed timing ECO, which repairs
only where setup misses or extracted hold is under 5 ps; the slew margins;
the leakage ECO's rule; placement density and the decoupling plan.

The leakage ECO swaps LVT and SLVT logic cells off the clock network to RVT
in steps of falling slack (150, 100, 60 and 30 ps). A step's swaps stand if
setup at SS keeps 10 ps (sign-off extracts the wires afresh), hold at SS and
FF stays met, and every macro input keeps 50 ps of setup slack at SS, or its
closed figure where that is less, so that the margins that set the macro
clock targets hold. Where a step misses, swaps on the failing paths are taken
back, and a step that still misses is tried again in halves, cells of more
slack first, down to groups of 250 (run R18). Its leakage goal is the lower
of the grade's closed figure and release 1.2's delivered figure (0.8535 mW
at 1.125 GHz, 0.9026 mW at 1.25 GHz).

Floorplan
---------

Both speed grades use the floorplan below unchanged: outline, macro
places and orientations, pins, keep-out, power grid and supply pins, and the
decoupling plan. Only the netlist placed in it differs, since each grade is
synthesized and repaired at its own period.

The die is 1.2 times as wide as tall and was fixed at RTL freeze from the
synthesis of the frozen RTL (run R05). Its 10,110 um2 of cells and the six
macros (33.25 x 46.8 um each, 9,337 um2) need 36,012 um2 of core at 54%
utilization. With a margin of four rows (1.08 um) on each side, the height
comes to 175.2 um and is rounded up to a whole number of row pairs, 175.5 um,
so the die is 210.6 x 175.5 um, the core 208.44 x 173.34 um (36,131 um2) and
the starting utilization 53.8%. Later netlists are placed in this outline. The four window macros
stand in two columns along the south edge and face a 27 um channel, which
holds the read registers and the rotator: list 0 flush with the west edge,
mirrored so that its pins face east, and list 1 across the channel with its
pins west. The list-0 store macros stand along the south edge east of the
filter lanes, pins west, 27 um short of the east edge so that the blend and
output registers can sit between them and the east pins. The west pins lie
above the window macros, next to the command intake and the request and row
registers. The logic is placed by the timing-driven placer without fences.
The keep-out at the northeast corner holds no cells, macros or pins, and
blocks M1 to M5.

The power grid has the platform's M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, and M7 straps at a 10.8 um pitch that are the block's supply
pins for the SoC's M8. M5 straps cross each macro to its M4 supply pins. Rails
and straps stop at the keep-out, so the M7 straps end at its south edge.
Sign-off checks the static drop at the workload's average power. Dynamic
drop is not measured by sign-off or by the flow.

Decoupling cells (RVT ``DECAPx1`` to ``DECAPx10``) are placed before detailed
routing, in two places where the supply current changes fastest. Up to two
``DECAPx10`` widths (2.4 um) of free sites on either side of every clock
buffer and clock gate are filled, because these cells switch their full load
on every edge. In every 10.8 um bin whose standard-cell area is at least 60%
filter lane and BIO logic, half of each free row segment is filled, kept two
sites clear of the cells on either side. The rest of the free sites take plain
fill and stay open for the timing ECO. A cell's capacitance is estimated
from its fins at the 0.103 fF a fin of ``INVx1``'s input (6.2 fF for
``DECAPx10``). The kit's timing and power views do not include these cells, so
their leakage (gate leakage only, since no channel joins the rails) is not
counted in any power figure. The figures of the delivered layout are in the
run record of the run that introduced them (run R08).

Spare cells
-----------

Both grades carry spare cells in their base layers, so that a change that
arrives after the base masks are made can be made in the metal and via layers
alone. The cells are grouped. A group holds 15 RVT cells (7.4 um of row, about
2.0 um2):

=============================  =====  ===================================================
cells                          count  use in a change
=============================  =====  ===================================================
``SDFHx1``                     2      a register, with ``D`` tied low and ``QN`` on the
                                      scan chain; a load enable uses the group's ``AO22x1``
``NAND2x1``, ``NOR2x1``        2, 2   any two-input function, wide ORs as a tree
``INVx2``                      2      inversions, ``QN`` to ``Q``
``AOI22x1``, ``OAI21x1``       1, 1   complex gates for clears and read data terms
``XOR2x1``                     1      comparisons
``AO22x1``                     1      a multiplexer, select and inverted select
``BUFx4f``, ``BUFx2``          1, 1   a long net, or in series a hold delay
``TIELOx1``                    1      holds every spare input of the group low
=============================  =====  ===================================================

RVT is used because a change is expected off the critical paths, and it keeps
the spares' leakage least. Gate outputs are left open.

Grid
~~~~

Groups stand on a grid of 16.2 um pitch (60 rows, 300 sites) in both
directions, anchored half a pitch in from the core's northeast corner so that
the last row and column of groups clear the north and east pin bands. The
core's 24,684 um2 of rows outside the macros hold about 94 grid points, and
the largest distance from a point of the rows to its nearest grid point is
half the diagonal, 11.5 um. A grid point inside a macro's 2.16 um halo, the
keep-out with its halo or the first 5 um inside the west, north and east
edges is dropped. A group that would reach into one of these, or over a tap
cell, moves to the nearest free place within a fifth of the pitch (3.24 um),
so groups beside the window macros and the channel edges are kept. The
placement of the first layout with spares (run R13) gave the groups below, by
the regions of the floorplan's macro columns. The north-west band above the
window macros is split at its mid-height (y 136.7 um) into the port-register
band and the command and register band, and the east band runs up to the
core's top edge.

=======================================  ==========  ========  ========  ======  ==========
region                                   rows (um2)  share     expected  groups  worst (um)
=======================================  ==========  ========  ========  ======  ==========
read channel between the window columns  2,216       9.0%      9.5       12      10.3
lanes and BIO                            4,929       20.0%     21.2      18      11.2
east band, beside the output pins        4,100       16.6%     17.6      21      10.9
port-register band                       3,367       13.6%     14.5      18      11.7
command and register band                3,525       14.3%     15.1      12      11.5
north band east of the window columns    6,547       26.5%     28.1      25      11.4
total                                    24,684      100%      106       106
=======================================  ==========  ========  ========  ======  ==========

The expected count is the region's share of the 106 groups. The worst
distance is the largest distance from a point of the region's rows (sampled
on a 2 um grid) to the centre of its nearest group. Every region is within
two thirds and three halves of its share. The 106 groups add 1,590 cells and
212 um2, 0.59% of the core. The own spare check holds every delivered layout
to these targets: 85 to 115 groups, each complete and fixed, every region
within that range of its share, at least four groups in the read channel and
10 to 16 in the command and register band, at most 13 um from any point of the
rows to a group, and none in the keep-out, a macro halo or a pin band.

Clocks and scan
~~~~~~~~~~~~~~~

Spare flops are clocked from the ungated root of their region's clock, so a
change never edits the clock tree: ``mc_clk`` everywhere, and the second flop
of each group in the command and register band on ``pclk`` (12 ``pclk``
spares). A change that needs a load enable builds it with the group's
multiplexer. The flops are inserted before the chains are stitched and join
them by location like every other flop, 2 x 106 of them, with ``SE`` on
``scan_en``. Full scan and the shift simulation include them, and a metal
change keeps their chain wiring.

Insertion
~~~~~~~~~

The floorplan stage is unchanged. The placement stage inserts the groups after
the first global placement, at their grid points, on legal sites, and fixes
them (``FIRM``). The timing-driven placement, legalization, the tree, repair
and the leakage ECO then place and size the logic around them and neither move
nor swap a spare. Spare gates and the tie nets are ``dont_touch`` from
insertion. The flops are not, so that the tree builder takes them as sinks;
the tree stage marks them ``dont_touch`` once the tree is built. Equivalence
and sign-off see the spares as cells without a functional output.

Metal-only changes
------------------

A change that arrives once the base masks are made is built from the spare
cells and their wiring alone, on each grade's delivered database, and
released as a metal revision. The
interface document gives what each revision shows at the registers.

Metal revision 1
~~~~~~~~~~~~~~~~

The first change adds two ``STATUS`` bits that tell which side stalls the
pipe and counts the revision in ``ID``:

==================  ================  ================================================================
register            base              metal revision 1
==================  ================  ================================================================
``ID``              ``0x4D43_0100``   ``0x4D43_0101``
``STATUS`` bit 1    0                 ``rows_wait``: ``u_scheduler.rows_outstanding`` is not zero
``STATUS`` bit 2    0                 ``output_wait``: a register copy of ``pred_valid``, and not
                                      ``beat_credit``
==================  ================  ================================================================

``output_wait`` needs a register of its own, because ``pred_valid`` and
``beat_credit`` alone read 1 in the first cycle of every beat after an idle
cycle. Both bits are taken from registers, not from the ports, since
``pred_ready`` has the least input slack. They travel with ``busy`` through
the status handshake: a holding bit beside ``status_hold`` on ``mc_clk``,
loaded as it is and with no reset, and a copy beside ``copy_busy`` on
``pclk``, loaded and cleared as it is.
``apb_prdata`` is registered in the APB setup phase and its flops keep their
inputs, so the new read data bits (``ID`` bit 0, ``STATUS`` bits 1 and 2) get
registers of their own, loaded on the same condition, and are ORed into the
port. The change takes eight flops and 37 gates:

============================  ==============  ===========================================================
groups                        region          function
============================  ==============  ===========================================================
``spare_76``                  port band       OR of the eight ``rows_outstanding`` bits, beside them
``spare_66``                  port band       ``pred_valid`` copy (``mc_clk``, two buffers of hold
                                              delay) and ``output_wait``, beside the output FIFO's flops
``spare_39``, ``spare_38``    command band    holding bits of ``rows_wait`` and ``output_wait``
                                              (``mc_clk``), their read data registers (``pclk``) and the
                                              ORs into ``apb_prdata[1]`` and ``apb_prdata[2]``
``spare_45``, ``spare_44``    command band    ``pclk`` copies of both bits
``spare_40``                  command band    the read decode of ``ID`` and ``STATUS``, the ``ID`` bit 0
                                              register and the OR into ``apb_prdata[0]``
============================  ==============  ===========================================================

A load-enabled bit uses its group's ``AOI22x1`` as the multiplexer on the
ungated clock, selected by the enable of the clock gate of the register it
follows, so the change never edits the clock tree. The clears of the ``pclk``
copies need no reset net of their own. While the status gate's enable is
high and ``mc_alive`` is 1, the ``D`` input of ``status_ack`` equals the
synchronized APB reset, and the two give the clear of ``copy_busy``.

Method
~~~~~~

The change is written as a patch to the RTL and to the testbench in ``eco/``,
which make applies to copies (``build/metal_src``). The patched copy is
synthesized only to find the changed cones. The cones are mapped by hand onto
named spares in ``eco/metal_1_table.txt``, one line per spare pin with the
net it joins: a new net, the net on a named pin of a register, clock gate or
port of the base, or an output port that moves to the spare. Only names that
synthesis and layout keep in both grades are used, so one table serves both.

``scripts/metal_netlist.py`` applies the table to the base's synthesized
netlist, which gives the metal revision's netlist for sign-off's equivalence.
Make proves it equal to the patched RTL in two steps, the patched RTL against
the patched copy's synthesized netlist and that netlist against the metal
netlist, since a single proof of the RTL against the base netlist's cells
left up to 1,029 points undecided.

The layout stage ``metal_eco`` applies the same table by query to the grade's
leakage ECO database and adds, moves and resizes no cell. The router moves
neighbouring wires and clock trunks when it routes an ECO, so ``metal_route``
routes only the changed nets (the new nets, nets that gain or lose a pin, the
spares' tie nets and the moved ports' nets) in a scratch session from the
patched DEF, and splices their wiring into the patched DEF. The splice fails
on any wire outside M2 to M5, on any unrouted net, and on any other net whose
wiring differs from the patched DEF. A net that gains a pin and already had
wiring on M1 or M6 keeps it, and the new pin is joined by a branch. Every
port keeps the buffer that the base put between it and the logic: a spare
that reads an input port joins the net behind the port's buffer, and a spare
that drives an output port drives that port's buffer (run R14). The finish
stage then writes the revision's DEF, netlist, parasitics, constraints and
GDS as for the base, and the views are written from it (``make
DELIVERY=metal views``).

Routing with the clock rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the scratch session every other net stays a regular net with its wiring
fixed. Release 1.2 held them as special wiring instead: the global route
then planned the new wire on M2 to M5 as now, but the detailed router lifted
nearly every M2 and M3 guide segment to M4 and M5 (96% of the new wire, about
1,000 vias a grade), and the clock nets lost their double-spacing rule, so a
new M4 wire sat 0.024 um from ``pclk``'s root where the rule asks 0.048 um
(one place at 1.125 GHz, two at 1.25 GHz). Held as fixed wiring, the clock
nets keep their rule only in part, so each held clock shape on M2 to M5 is
also an obstruction with the rule's spacing, except M2 over the clock net's
own pins. A branch whose anchor pin carries the parent's V1 via ends on that
via, which becomes the branch's own metal in the session: otherwise the via
shuts in a narrow pin such as a clock gate's enable. In run R18 the new
wiring follows its guides (63 to 65% of it on M4 and M5, as the global route
plans), with about 810 vias a grade.

``make clock-spacing`` measures every wire of the nets with the clock rule
against other nets' wiring, special wiring, ports and cell pins at the
rule's spacing per layer (0.036 um on M2 and M3, 0.048 um on M4 and M5,
0.064 um on M6 and M7). Tapered wire within 0.1 um of the clock net's own
pins, where the router steps down to the default spacing to reach the pin,
is let off. The check runs on the delivered base and the metal revision of
each grade and fails on any place closer than the rule, as it does on a
copy with one wire of another net on the track beside a clock wire.
Sign-off holds nets with a non-default rule to the LEF's spacing, so this
check is the only one of the rule.

Held layers
~~~~~~~~~~~

The change leaves every cell, the clock tree, the pins and the layers M1, V5,
M6, V6 and M7 as they are. Each grade's metal configuration keeps ports,
pins, pin order, outline, base layers and the clock tree against the leakage
ECO's database and names M1, V5 and M6 to M9 under its held layers.

A metal revision may redraw V1, M2, V2, M3, V3, M4, V4 and M5 and no other
layer. Every other layer of its GDS is a held mask: the front-end layers, V0
and M1 below V1, V5 and all layers above M5, and the marker layers, each with
its pin and label datatypes. The layer numbers are those of the LEF/DEF layer
map in the ASAP7 platform's KLayout technology, with which the GDS is written.
``make metal-masks`` compares the base and metal GDS files layer by layer,
with shapes and labels flattened into the top cell's coordinates, and lists
the masks that differ. It fails, naming each layer, when a held mask differs
in any shape or label, and when the base has no shapes on V0, M1, V5, M6, V6
or M7. The comparison is confined to the places where the top cells' own
shapes or their instances differ. A layer is compared whole where a cell below
the top differs on it or where those places are many, so an unchanged layer
is compared exactly in either case. ``make metal-masks-bad`` shows the check
failing on three copies of the metal GDS: one with a rectangle added on M1,
one with a rectangle added on M6 (both in the keep-out), and one cut short at
1 MB.

Sign-off's layer comparison counts a via with each layer it joins, so the M1
landing of every new V1 via counts as an M1 change (79 at 1.125 GHz and 85
at 1.25 GHz in run R18), although the landing lies inside the pin and the M1 mask is
unchanged. The landings are on nets that the change extends (the
``rows_outstanding`` flops, ``pred_valid``, the clock gate enables, the tie
nets) as well as on new nets. An exception of the new nets therefore cannot
clear the item, and an exception of every changed net would also free their
M6 and M7 wiring. The item is listed as a fault of the sign-off command, and
the held-mask check stands in for it.

Internal interfaces
-------------------

Every unit takes ``clk`` (``mc_clk``), ``rst_n`` (the synchronizer's output,
used as a synchronous reset) and ``scan_en`` (test enable of its clock gates).
Input ports are captured into pin registers in every cycle, data without an
enable, together with a flag that is valid and ready; a ready output is a flop
that is high only when the beat can be taken. The types are in ``mc_pkg``.

Scheduler to reference windows:

=======================  =====  =====================================================
signal                   dir    meaning
=======================  =====  =====================================================
``row_write_valid``      in     write one window row this cycle (registered)
``row_write_list``       in     window list
``row_write_bank``       in     window bank
``row_write_addr``       in     row address in the macro (6 bits)
``row_write_data``       in     25 samples (250 bits)
``pass``                 in     ``pass_t`` of the next read pass
``pass_valid``           in     all rows of the pass's window are written
``pass_ready``           out    pass taken by the read sequencer
``bank_release_valid``   out    a pass with ``release_bank`` has read its last row
``bank_release_list``    out    list of the released bank
``bank_release_bank``    out    released bank
=======================  =====  =====================================================

``pass_t`` fields: ``affine`` (15-row subblock window, 2 strips, rows 0 to 7
produced) or translational (25 or 17 rows, ``wide`` gives 4 strips else 2,
``tall`` 25 rows else 17, rows -1 to ``h`` produced); ``list_id`` and ``bank``
select the window macro and ``base_addr`` its first row; ``frac_x`` and
``frac_y`` are the phases; ``last_list`` marks the pass whose rows make beats;
``bipred`` says that the list-0 store holds ``P0`` for this piece (set on both
passes of a bi-predicted piece); ``release_bank`` marks the last pass that
reads its bank for this piece; ``bio_on``, ``bgc_on``, ``bgc_idx`` and
``bgc_shift`` are the refinements that apply; ``tag``, ``piece`` and
``subblock`` go into the beats; ``piece_last`` marks the last-list pass of the
piece's last subblock and ``cu_last`` that of the block's last piece.

Reference windows to interpolator: ``row_valid``, ``row_info`` (``row_info_t``)
and ``taps``, eight 10-bit samples for each of the six filter columns. Filter
column ``n`` of strip ``s`` takes window samples ``4s + n + t`` (translational)
or ``4s + n - 1 + t`` (affine), ``t`` from 0 to 7, with 0 outside the row.
The read sequencer also keeps the output credit count (start at
``OUTPUT_DEPTH``, one taken for each row of a ``last_list`` pass whose output
row lies in ``0 .. h-1``, one returned by ``beat_credit``) and raises
``pred_sched`` when it reads row 0 of a ``last_list`` pass.

Interpolator to gradient and BIO unit: ``row_valid``, ``row_info`` and six
17-bit predictions, one per filter column, for each output row
(``out_row`` from -1 to 16 on translational passes and 0 to 7 on affine
passes).

Blend to the rest: ``beat_credit`` (a beat left the output FIFO),
``piece_done`` (the last beat of a piece left) and ``busy``.

Verification
------------

The top-level testbench drives the ports with the command source, a model of
the reference cache and a reconstruction sink, and compares every request and
beat with the reference model. Each run is named by its plusargs.

=====================  ==================================================================
run                    content
=====================  ==================================================================
``test=workload``      sustained mix of BIO, BGC, affine, uni-predicted and plain 16x16
                       blocks with ``pred_ready`` high; measures the block interval and
                       gives the activity for power
``test=random``        random commands and CTU headers (seeds 1 and 2)
``test=large``         every piece type, width and height, whose latency must equal 33;
                       then 128-sample CUs at the picture's far corner
``test=affine``        four- and six-parameter blocks with extreme vectors
``test=edges``         reference pictures of only 0 and 1023 samples (random, checkered,
                       striped), every phase, both lists
``test=stalls``        gaps in the rows, stalled requests and ``pred_ready`` low 20% of
                       cycles (seed 3)
``test=errors``        malformed commands and selects that do not apply
``test=registers``     every register over APB, and each ``CTRL`` setting applied to the
                       commands that follow it
``test=reset_mc``      ``mc_rst_n`` alone in mid-command, mid-window and mid-beat, with
                       the output stalled through the reset, and a 2 ns pulse
``test=reset_apb``     ``presetn`` alone in mid-traffic, during a ``CTRL`` transfer and
                       for exactly two ``pclk`` cycles
``test=cases``         the four committed test cases, the AVS3 case last, compared with
                       their stored requests and beats
=====================  ==================================================================

The latency figure is printed only by runs with ``pred_ready`` high and no
reset, and the block interval only by the workload. The committed test cases
in ``tests/cases/`` are written by ``tests/generate_cases.sv`` from the
reference model. The AVS3 case's commands, picture and seven expected
requests and beats are written by hand in ``tests/cases/avs3/``, the values
from the AVS3 reference software (HPM) for the corner subblocks, the affine
vector rounding and both interpolation stages. The generator stops when the
model's requests and beats differ from them, and the bench holds the ports to
the stored requests and beats that it then writes.

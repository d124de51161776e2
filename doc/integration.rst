BANCHORY-MC integration notes
=============================

BANCHORY-MC is delivered as one hardened block, ``banchory_mc``, for each of
the SoC's two decoding pipes, in two speed grades: 1.125 GHz (release 1.0)
and 1.25 GHz. The grades are the same block to the top level: the same
ports, pin positions, six macros, outline, keep-out, layers and supply
straps, so the SoC floorplan is the same for either. These notes give what the top level needs to
place, connect, time, power and test it. The behaviour at the ports is in the
interface document (BANCHORY-MC interface), and the processing and plan in the
specification (BANCHORY-MC specification). Figures name the run that made
them; runs are recorded in ``runs/``.

Hand-off views
--------------

``make`` builds every view of each grade from the repository into
``build/1125/views/`` and ``build/1250/views/``, from that grade's database
after its leakage-recovery ECO, which is the signed-off delivery. Each grade
has the same set of files:

=====================================  ==========================================================
file                                   content
=====================================  ==========================================================
``banchory_mc.gds``                    layout, cells and macro abstracts merged
``banchory_mc.lef``                    abstract: outline, pins, obstructions on M1 to M7, with
                                       the keep-out open where the block has no shape
``banchory_mc_ss.lib``, ``_tt``,       timing views, each written in a session with only its
``_ff``                                own corner loaded
``banchory_mc.v``                      netlist with the scan chains stitched
``banchory_mc.spef``                   parasitics extracted from the delivered layout
``banchory_mc_func_ss.sdc`` and the    constraints of each mode (``func``, ``shift``) at each
five others                            corner, with the clock arrivals resolved to numbers
``banchory_mc_scan_chains.txt``        scan chains: clock, ports, flops in shift order, polarity
=====================================  ==========================================================

Each view is checked as follows.

- The abstract is read back into a fresh session by ``make abstract-report``,
  which lists, layer by layer, every obstruction inside the keep-out against
  the layout's own shapes there. It fails on an abstract that obstructs the
  whole block on every used layer (``make abstract-report-bad``).
- Each constraints file is read into a fresh session with the delivered
  database and parasitics by ``make sdc-view-check``, which compares the
  worst slack of every port group with that of the project's constraints at
  the same corner and mode. It fails on the fast corner's file timed at the
  slow corner (``make sdc-view-check-bad``).
- The timing views are compared with sign-off's timing of the same ports in
  the Liberty comparison below, and with each other by ``make
  view-corners``: every clock-to-output, combinational and clock-tree delay
  table must be smaller at FF than at TT, and at TT than at SS, at the points
  of the SS table's axes. A view written with several corners loaded would
  carry the slow corner's clock-to-output in the fast view and hide hold
  misses at the top level; the check fails on the SS view renamed as the FF
  view (``make view-corners-bad``: all 712 tables).
- The scan view is traced from the database by the script that writes it,
  and the chains it describes are shifted through in simulation by
  ``make own-checks``.

The window and store macros have only a typical timing view. Every figure
that involves a path through them, and their power, is an estimate.

Speed grades
------------

Figures of each grade's delivered database (after its leakage ECO): power,
leakage and drop on the workload at TT from the sign-offs of run R12, the
mean arrivals from the grade's constraints views and the threshold shares
from the flow's report of the same layout:

=====================================  ======================  ======================
item                                   1.125 GHz grade         1.25 GHz grade
=====================================  ======================  ======================
``mc_clk`` period                      888.8 ps                800 ps
``cmd_*``, ``ref_*``, ``pred_*``       444, 356, 400 ps        400, 320, 360 ps
budgets
``LATENCY``                            33 cycles               33 cycles
power on the workload                  66.10 mW                74.56 mW
of which the six macros                37.1 mW                 41.5 mW
leakage                                0.856 mW                0.895 mW
each macro in the drop analysis        3.0 mW                  3.4 mW
static drop (limit 3%)                 1.49% (10.5 mV)         1.55% (10.9 mV)
``mc_clk`` mean register arrival,      336 / 253 / 205 ps      326 / 243 / 196 ps
SS / TT / FF
cells, SLVT / LVT / RVT                6.9 / 13.8 / 79.2%      9.3 / 18.3 / 72.4%
views                                  ``build/1125/views/``   ``build/1250/views/``
=====================================  ======================  ======================

The 1.25 GHz grade draws more power because it switches more often, and
because its netlist, synthesized and repaired at 800 ps, holds more LVT and
SLVT cells and 2,230 more hold buffers than the 1.125 GHz grade's.

Revisions
---------

Each grade is delivered as a base layout and as metal revision 1 of it. The
base carries 106 groups of spare cells. Metal revision 1 adds the ``STATUS`` bits
``rows_wait`` and ``output_wait`` and reads ``ID`` 0x4D43_0101 (interface
document, Revisions). It changes only M2 to M5 and the vias V1 to V4: every
cell, pin, the outline, the supply straps, M6 and M7 and the clock tree are
those of the base, so the SoC takes either revision into the same floorplan
and the same grid.

=====================================  ==============================  ==============================
item                                   base                            metal revision 1
=====================================  ==============================  ==============================
views                                  ``build/GRADE/views/``          ``build/GRADE/metal_views/``
``ID``                                 0x4D43_0100                     0x4D43_0101
spare groups free                      106                             99 (45 cells of 7 groups used)
``apb_prdata[0]`` to ``[2]`` driver    output buffer                   spare ``NAND2x1`` /
                                                                       ``OAI21x1``
scan chains                            212 spare flops in the chains   the same chains and order
=====================================  ==============================  ==============================

The three read data bits that the revision ORs at the port are driven by
spare gates, so their clock-to-output in the revision's timing views differs
from the base's; the APB budget (50% of the ``pclk`` period) is met with more
than 2.2 ns to spare in both grades (run R14). The views of each revision are
written from its own database, one corner a session, as for the base.

Outline and pins
----------------

The block is 210.6 um wide and 175.5 um tall (1.2 to 1). The core was sized
from the synthesis of the delivered RTL for 54% utilization, with a margin of
four rows on each side (BANCHORY-MC specification, Floorplan).

=====  ========  ====================================================================
edge   layer     ports
=====  ========  ====================================================================
west   M4        ``mc_clk``, ``mc_rst_n``, ``cmd_*``, ``ref_req_*``, ``ref_row_*``, above
                 the window macros and next to the command and request registers
east   M4        ``pred_*``, below the keep-out
north  M5        ``pclk``, ``presetn``, ``apb_*``, ``scan_*``, west of the keep-out
=====  ========  ====================================================================

The northeast 20 x 20 um of the block is kept out for the SoC's process and
thermal monitor. It holds no cells, rows, macros, pins or supply straps of
the block, and the block's layout blocks placement and M1 to M5 over it. The
block's router may still cross its edge on M6 and M7, and the few such
shapes are obstructed in the abstract exactly where they lie
(``make abstract-report`` lists them). The abstract keeps the block's
outline as the full rectangle and leaves the rest of the keep-out open on
every layer. The top level places the monitor inside that rectangle with an
overlap exception for it, keeps its shapes clear of the obstructed ones, and
may route M6 and M7 across the open part. The block's routing stops at M7.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch,
VDD and VSS alternating, which end at the keep-out's south edge. The SoC's M8
straps are expected across them every 21.6 um. Sign-off feeds the block at
those crossings, 158 points for each net, which are listed in
``signoff/banchory_mc_sources.toml`` (written by the power grid script).
Inside, M5 and M6 straps at a 5.4 um pitch carry the supply down to the M1
and M2 rails, and M5 straps cross each macro to reach its M4 supply pins.

The specification allows the block 3% of static drop from the M8 crossings,
with each macro counted at 3 mW in the 1.125 GHz grade and 3.4 mW in the
1.25 GHz grade. The delivered layouts drop 1.49% (10.5 mV) in the
1.125 GHz grade and 1.55% (10.9 mV) in the 1.25 GHz grade on the workload's
power (run R12). The SoC's grid takes its own
share above the crossings. Dynamic drop was not analysed. Each grade holds
about 31 pF of decoupling cells beside its clock buffers and in its filter
and BIO arrays (BANCHORY-MC specification, Floorplan). Power on the workload
at TT is in the Speed grades table; the macros' share is an estimate from
their typical-only view.

Clocks and port budgets
-----------------------

``mc_clk`` (888.8 ps in the 1.125 GHz grade, 800 ps in the 1.25 GHz grade)
and ``pclk`` (5 ns) are asynchronous. Both must run at these frequencies
while the unit is in use, because the reset replay and ``CTRL`` changes
depend on them (BANCHORY-MC interface, Clocks). Port budgets
count from the mean arrival of each clock at the block's registers, so the
top level balances its own registers to that arrival. The timing views
include the block's insertion delay, and the constraints files give the
arrivals as numbers.

=====================  ===============  ===============  ===============
clock, grade           SS               TT               FF
=====================  ===============  ===============  ===============
``mc_clk``, 1.125 GHz  336 ps           253 ps           205 ps
``mc_clk``, 1.25 GHz   326 ps           243 ps           196 ps
``pclk``, 1.125 GHz    97 ps            70 ps            55 ps
``pclk``, 1.25 GHz     112 ps           82 ps            65 ps
=====================  ===============  ===============  ===============

These are the mean arrivals at the registers of the delivered layouts, as
the constraints views give them (run R12), midway between early and late.
The six macros are clocked ahead of the registers by design, by targets
that differ by grade (BANCHORY-MC specification, Clock tree), and are not
sinks of these means.

=====================================  ==========  ===============  ===============
ports                                  clock       1.125 GHz        1.25 GHz
=====================================  ==========  ===============  ===============
``cmd_*``                              ``mc_clk``  444 ps           400 ps
``ref_req_*``, ``ref_row_*``           ``mc_clk``  356 ps           320 ps
``pred_*``                             ``mc_clk``  400 ps           360 ps
``apb_*``                              ``pclk``    2.5 ns           2.5 ns
``scan_*`` (``shift`` only)            both        5 ns             5 ns
=====================================  ==========  ===============  ===============

The columns give the budget outside the block in each grade.

A budget is the time that the top level may spend outside the block: from
the mean clock arrival to an input, or from an output to the mean clock
arrival of the next edge. Inputs have 0 ps of hold budget.

Timing views
~~~~~~~~~~~~

The timing views are written from the constraints without their
``set_driving_cell`` lines. With a driving cell on the clock port, the
view would count that cell's delay into every arc and show the top level
more hold margin than the block has. Each view is written with only its
own corner loaded, so the fast view carries fast delays, and ``make
view-corners`` checks that every delay table is smaller at FF than at TT
and at TT than at SS.

Each view carries the block's on-chip variation in every arc, as the
block's own timing does: setup and hold arcs, clock-to-output and
reset-gating delays and the clock tree paths are derated late by 1.05 and
early by 0.95. The model writer derates only the setup and hold arcs, so
the view generation scales the other tables by the constraints' own
factors. The views include no clock uncertainty. The top level must
therefore not derate the block again, and keeps its own derates and
uncertainty for its own cells and wires:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */banchory_mc]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */banchory_mc]

Derated twice, every output would read about 5% late (30 ps at SS). The
block must be timed with propagated clocks, since the clock tree paths of
the views carry its insertion delay. The load axis of an output table is
the total load on the port's net, the port's own pin capacitance included.

``make view-ports`` times the routed block flat, under the conditions the
view was made with, at each index point of each table of the SS and FF
views (clock slew and output load set to that point), for every
constrained bit, late at SS and early at FF. It fails where a view is more
than 2 ps better than flat timing. In run R18 it passed on both grades'
bases and metal revisions, no arc more than 0.05 ps optimistic, and it failed
on release 1.2's eight views (352 arcs each, up to 44.8 ps at SS and
22.4 ps at FF), whose delay tables carried no derates. The bits without
arcs are the unconnected inputs ``apb_pwdata[31:2]`` and
``ref_row_data[255:250]`` and the outputs ``pred_data[63:60]``, which a
tie cell drives through a buffer. A view cannot hold the bound of the
reset ports, which ignores clock latency: the views give ``mc_rst_n`` and
``presetn`` plain setup arcs, and the top level applies that bound itself.

Release 1.2's guide asked the top level to add 22 ps to two outputs of the
1.125 GHz grade. That figure came from the old comparison, which looked the
view up at the 4 fF external load without the output pin's own
capacitance, and no margin is added to any arc of release 1.3's views.

The ports with the least margin at SS are ``pred_ready`` (setup slack on the
delivered base: 33.3 ps against the 400 ps budget in the 1.125 GHz grade,
63.2 ps against 360 ps in the 1.25 GHz grade; 32.6 and 62.8 ps in the metal
revisions) and ``pred_data`` (36.8 and 49.4 ps; 37.2 and 49.4 ps), from the
worst-path records of run R18.

Crossings and exceptions
------------------------

Every crossing between the two clocks goes through a two-stage synchronizer
or is held data qualified by one. The constraints bound these paths to one
``mc_clk`` period with ``set_max_delay -ignore_clock_latency`` and drop their
hold checks. Every path from ``mc_rst_n`` or ``presetn`` is bounded to one
period of the clock that captures it: ``presetn`` into the first stage of
``u_apb_alive_sync`` (the ``mc_clk`` side's view of the APB reset) by the
``mc_clk`` period of the grade, and into its own domain by the ``pclk``
period; ``mc_rst_n`` reaches only ``mc_clk`` registers. Their hold checks are
dropped because the synchronizers time their release, and the path from ``mc_rst_n`` to the four gated valid and
ready outputs is bounded to two ``mc_clk`` periods. The top level needs no
exception of its own for the block beyond treating the two clocks as
asynchronous.

Resets
------

Assert ``mc_rst_n`` together with the reset of the command source, the
reference cache and reconstruction. The interface document's Resets section
gives the outcome of each reset alone. Hold each reset low for at least two
cycles of its own clock. A shorter pulse is not allowed and may be missed,
because a pulse that spans no rising edge of the clock is not seen at all.
The logic takes each reset through a two-stage synchronizer on both edges,
and only the valid and ready outputs follow the pin at once. After either
reset, ``cmd_ready`` rises once the ``CTRL`` replay has arrived, within 64
``mc_clk`` cycles of the later release.

Latency and throughput
----------------------

``LATENCY`` is 33 ``mc_clk`` cycles from ``pred_sched`` to the subblock's
first beat in both speed grades (29.3 ns at 1.125 GHz, 26.4 ns at 1.25 GHz),
for every piece type, width and height, with ``pred_ready`` high.
Reconstruction schedules its residual add against that count.
Bi-predicted 16x16 blocks follow each other every 200 cycles (translational)
or 240 (affine) when the cache returns a row every cycle. Both figures are
from the bench's workload and large runs, which sign-off repeats for each
grade's design description (run R12).

Scan
----

The block is fully scanned, with its own eight chains, so the SoC's test
insertion connects their ports and adds nothing inside. In the ``shift`` mode
both clocks run at 100 MHz and ``scan_en`` and ``scan_mode`` are 1. Chains 0
to 6 run on ``mc_clk`` and hold 2,115 or 2,116 flops each; chain 7 runs on
``pclk`` and holds 140. Each chain has one clock, so no lockup latch is
needed inside the block. ``scan_mode`` bypasses the reset synchronizers, and
the tester holds both resets steady through the shift. Synchronizer flops
are on no chain.

The flops are ASAP7 scan flops with only an inverted output, so a chain
inverts the data of every other flop. ``banchory_mc_scan_chains.txt`` gives
each chain's flops in shift order, with the polarity of each against the bit
shifted in and against the bit seen at ``scan_out``, and whether the chain as
a whole inverts. A pattern generator reads it as the chain definition.

Threshold voltages and leakage
------------------------------

Cells are drawn from the RVT, LVT and SLVT libraries. SLVT stays below 35% of
the cells after every stage in both grades (at most 9.1% in the 1.125 GHz
grade and 11.6% in the 1.25 GHz grade, both after the clock tree, run R11).
The leakage-recovery ECO moves cells with setup slack to RVT on each grade's
closed database. The delivered shares are in the Speed grades table.
Leakage by flavour and cell class, before and after each grade's recovery,
is in the run record of run R11.

Estimates
---------

The following figures rest on a view that is not signed-off data:

- every timing figure of a macro read or write path, and the macro clock
  targets derived from them (typical-only macro view, derated 10%)
- the macros' power (typical-only view)
- the decoupling capacitance (from fin counts, no power view)
- the static drop, which counts each macro at the specification's 3 mW

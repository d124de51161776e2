BANCHORY-MC integration notes
=============================

BANCHORY-MC is delivered as one hardened block, ``banchory_mc``, for each of
the SoC's two decoding pipes. These notes give what the top level needs to
place, connect, time and power it. The behaviour at the ports is in the
interface document (BANCHORY-MC interface), and the processing and plan in the
specification (BANCHORY-MC specification). Figures name the run that made
them; runs are recorded in ``runs/``.

Hand-off views
--------------

``make`` builds every view from the repository into ``build/``:

===========================  =============================================================
file                         content
===========================  =============================================================
``views/banchory_mc.gds``    layout, cells and macro abstracts merged
``views/banchory_mc.lef``    abstract: outline, pins, obstructions on M1 to M7
``views/banchory_mc_*.lib``  timing views at SS, TT and FF, each written in its own session
``views/banchory_mc.v``      netlist with scan chains stitched
``views/banchory_mc.spef``   parasitics extracted from the delivered layout
``views/banchory_mc.sdc``    constraints of the ``func`` mode
===========================  =============================================================

The views come from the database after the leakage-recovery ECO. The window
and store macros have only a typical timing view, so every figure that
involves them is an estimate.

Outline and pins
----------------

The block is 210.6 um wide and 175.5 um tall (1.2 to 1). The core was sized
from the synthesis of the delivered RTL (10,110 um2 of cells and
9,337 um2 of macros, run R05) for 54% utilization, with a margin of four rows on each
side. The northeast 20 x 20 um holds no cells, macros or pins, and M1 to M5
are blocked over it; the top level may route M6 and M7 across it.

=====  =======================================================================
edge   ports
=====  =======================================================================
west   ``mc_clk``, ``mc_rst_n``, ``cmd_*``, ``ref_req_*``, ``ref_row_*``, above
       the window macros and next to the command and request registers
east   ``pred_*``, below the keep-out
north  ``pclk``, ``presetn``, ``apb_*``, ``scan_*``, west of the keep-out
=====  =======================================================================

Signal pins lie on M4 (west and east) and M5 (north). Routing inside the
block stops at M7.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch,
VDD and VSS alternating. They end at the keep-out's south edge. The SoC's M8
straps are expected across them every 21.6 um; the sign-off drop analysis
feeds the block at those crossings. Inside, M5 and M6 straps at a 5.4 um pitch
carry the supply down to the M1 and M2 rails, and M5 straps cross each macro
to reach its M4 supply pins. The specification allows 3% static drop for the
block alone; the SoC's own grid takes its share on top.

Clocks and timing
-----------------

``mc_clk`` (888.8 ps) and ``pclk`` (5 ns) are asynchronous. Port budgets count
from the mean arrival of the clock at the block's registers, which the
timing views include. In the delivered layout (run R06) the mean arrival of
``mc_clk`` at its registers is 316 ps at SS, with 40 ps of skew, and that of
``pclk`` 111 ps.

Every crossing between the two clocks goes through a two-stage synchronizer
or is held data qualified by one. The constraints bound these paths to one
``mc_clk`` period with ``set_max_delay -ignore_clock_latency`` and drop their
hold checks. ``mc_rst_n`` and ``presetn`` are bounded to one period of their
own clock.

In the ``shift`` mode both clocks run at 100 MHz, ``scan_en`` and
``scan_mode`` are 1, and the eight chains shift from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 run on ``mc_clk`` and hold 2,115 or 2,116
flops each; chain 7 runs on ``pclk`` and holds 140. The flops are ASAP7 scan
flops with only an inverted output, so a chain inverts the data of every
other flop; the chain list that the flow writes gives the order and the
polarity. Synchronizer flops are not on any chain.

Resets
------

Assert ``mc_rst_n`` together with the reset of the command source, the
reference cache and reconstruction; the interface document's Resets section
gives the outcome of each reset alone. Hold each reset for at least two
cycles of its own clock: the logic takes it through a two-stage synchronizer
on both edges, and only the valid and ready outputs follow the pin at once. After either reset, ``cmd_ready`` rises once the
``CTRL`` replay has arrived.

Latency and throughput
----------------------

``LATENCY`` is 33 ``mc_clk`` cycles from ``pred_sched`` to the subblock's
first beat, for every piece type, with ``pred_ready`` high. Reconstruction
schedules its residual add against that count. Bi-predicted 16x16 blocks
follow each other every 200 cycles (translational) or 240 (affine) when the
cache returns a row every cycle. Both figures are from the testbench's
workload run.

Threshold voltages
------------------

Cells are drawn from the RVT, LVT and SLVT libraries. SLVT stays below 35% of
the cells after every stage. The leakage-recovery ECO moves cells with setup
slack to RVT on the closed database, which also keeps RVT above 35%. In the
delivered netlist SLVT is 6.0%, LVT 14.6% and RVT 79.4%, as reported by
``scripts/vt_share.tcl`` (run R06).

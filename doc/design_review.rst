BANCHORY-MC design review
=========================

The plan was reviewed twice against the statement of work before the RTL was
written. The first round worked through the original plan (strip pairs, a
holding store and four lanes). The second round worked through this
specification, which replaces the strip pairs by six filter columns per strip.
A third round read the original plan again after the RTL freeze and raised
three cases on resets and latency; each was run on the frozen design. A
fourth round (DR-17 to DR-20) read the plan's section on the 1.25 GHz speed
grade, and a fifth (DR-21 to DR-24) its section on spare cells and metal-only
changes.
Each row gives the failing case, its severity, what was done, and the test or
run that covers it. The first round's rows keep the plan's numbers (DR-1 to
DR-16). Bench runs are named by their plusargs (``test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - strip pairs leave 8 of 16 BIO blocks spanning two pairs
     - serious
     - strips of four lanes plus two guard columns and a 4x4 window, so no block spans strips and no holding store is needed
     - ``test=workload``, ``test=random``
   * - DR-2
     - a uni-predicted piece had no ``pred_sched`` and no latency start
     - serious
     - latency starts at the first read of the last list the subblock uses
     - ``test=random`` (uni list 0 and list 1)
   * - DR-3
     - one vertical register per lane mixed two strips; intermediates of a 0/1023 edge overflow 14 bits
     - minor
     - strips are not interleaved; ``A`` is 16 bits and ``P`` 17 bits signed, from the tables' tap sums
     - ``test=edges``
   * - DR-4
     - latency table short; pieces without BIO had another latency
     - minor
     - one BIO pipeline for every piece, affine delayed to the same count
     - latency check on every subblock; ``test=large`` measures all 17 piece types, widths and heights at 33
   * - DR-5
     - a bi-predicted six-parameter command does not fit 256 bits
     - serious
     - CTU header command; block position inside the CTU in units of 8
     - ``test=affine``
   * - DR-6
     - ``mc_rst_n`` alone desynchronized the streaming ports
     - serious
     - ``mc_rst_n`` is the pipe's reset; valid and ready forced low from the reset pin at once
     - ``test=reset_mc``
   * - DR-7
     - configuration split between domains after a reset of one
     - serious
     - reset state crosses; mc-side reads return ``apb_pslverr`` in reset; ``CTRL`` replayed and ``cmd_ready`` held low until it arrives
     - ``test=reset_mc``, ``test=reset_apb``
   * - DR-8
     - a location-stitched chain can start or end inside a synchronizer
     - minor
     - synchronizer flops are kept off the chains and listed
     - crossings in both modes; scan shift simulation
   * - DR-9
     - BIO or BGC selected where it does not apply had no outcome
     - minor
     - ignored and counted in ``IGNORED``
     - ``test=errors``
   * - DR-10
     - figures printed in stall and reset runs fail the goals
     - minor
     - figures printed only with ``pred_ready`` high and no reset
     - ``test=stalls`` prints none
   * - DR-11
     - the window channel could not hold its cells
     - serious
     - a 27 um channel between the window macro columns, with the macros at the south edge
     - ``make region-density``: the channel is 53% full after global placement and 56% at delivery
   * - DR-12
     - lanes and BIO region over-full
     - serious
     - no fences; the core is sized for 54% from the first synthesis and the placer spreads the datapath
     - ``make region-density``: lanes and BIO 50% after global placement and 52% at delivery, no region above 58%; layout picture
   * - DR-13
     - locked ``cells`` of 100,000 read as a relaxed target
     - serious
     - not changed: the locked figure is a ceiling; the count is reported per unit at each synthesis
     - cell count per unit in runs/
   * - DR-14
     - stage budget of 750 ps too high for RVT flops
     - minor
     - 650 ps of logic and wire per stage
     - placed timing at SS
   * - DR-15
     - M7 supply pins crossed the keep-out
     - minor
     - M7 straps end at the keep-out's south edge
     - floorplan check script
   * - DR-16
     - only M6 crosses a macro west to east
     - minor
     - the window macros sit at the south edge, so the row bus and the read data reach the channel from the north and nothing needs to cross a macro
     - global-route congestion over the macros

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R2-1
     - a quarter-sample vector filtered with the 1/16 table gives 208 where AVS3 gives 224
     - serious
     - translational subblocks use AVS3's quarter-sample table, affine ones the 1/16 table
     - ``test=edges``, ``test=random``
   * - R2-2
     - bi-prediction averaged at 14 bits gives 100 where AVS3's per-list rounding gives 101
     - serious
     - each list is rounded and clipped, then averaged; BIO keeps the 14-bit form because it refines the unrounded predictions
     - ``test=random``, ``test=workload``
   * - R2-3
     - BIO and BGC both apply to a bi-predicted translational 16x16 block, while the statement of work says "or"
     - serious
     - not changed: AVS3 applies BGC to the BIO result; both are applied and the order is stated
     - ``test=workload`` (blocks with both)
   * - R2-4
     - five lanes would make 4x4 blocks span strips
     - serious
     - the array is fixed at four lanes; five would need sums carried across strips and do not shorten a 16-wide piece (4 strips either way)
     - not applicable
   * - R2-5
     - an ``mc_rst_n`` pulse of 1 ns can be missed by the ``pclk`` side and ``CTRL`` is never replayed
     - serious
     - the ``mc_clk`` side reports itself up only after the ``pclk`` side has seen it down, so the replay always follows
     - ``test=reset_mc`` (2 ns pulse), ``test=reset_apb`` (two ``pclk`` cycles)
   * - R2-6
     - status copies read stale values after a reset
     - minor
     - copies cleared in reset and read 0 until the first transfer; after ``presetn`` that transfer can carry the copy from before the reset, which the interface states (Registers)
     - ``test=reset_mc``, ``test=reset_apb``
   * - R2-7
     - affine subblocks reach their first block two rows earlier
     - minor
     - the BIO unit delays affine subblocks to the same latency
     - latency check on every subblock; per-type counts in ``test=large``
   * - R2-8
     - a 32-entry output FIFO keeps the latency exact only up to 56
     - minor
     - stated in the interface document; the design's latency, 33, is well below 56
     - latency figure in runs/
   * - R2-9
     - a bank chosen by the piece index within a block reuses bank a for every single-piece block
     - minor
     - the bank comes from a piece counter that runs across blocks
     - ``test=random`` (8x8 streams)
   * - R2-10
     - request fields not given as functions of the command
     - minor
     - formulas added to the interface document
     - request checks in the bench
   * - R2-11
     - a lone 16x16 block takes more than 260 cycles from its command
     - minor
     - the figure is the interval between blocks in a sustained stream, as the locked goal defines it
     - ``test=workload``

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R3-1
     - with ``pred_ready`` held low through a reset, clock gates that follow the pipeline enables give stalled stages no edge, and old beats come out after the reset
     - serious
     - already handled: every valid bit is on the free-running clock, and every gated register that has a reset also opens its gate while the reset is asserted
     - ``test=reset_mc``, stalled-output part
   * - R3-2
     - an ``mc_rst_n`` pulse that ends between two ``pclk`` edges is never seen on the ``pclk`` side, so no replay starts and ``cmd_ready`` stays low
     - serious
     - already handled: the ``mc_clk`` side holds itself down until the ``pclk`` side has seen it down (as R2-5)
     - ``test=reset_mc``, 2 ns part; ``test=reset_apb``, two-cycle part
   * - R3-3
     - pieces without BIO and single-strip CUs reach their first beat earlier than BIO pieces, and a bench that checks only the largest count passes them
     - minor
     - already handled: every piece passes the same BIO pipeline and affine subblocks are held to the same count; the bench requires exactly 33 for every subblock, and the smallest block is 8 wide (two strips)
     - ``test=large`` latency by type

Fourth round: the 1.25 GHz speed grade
---------------------------------------

The plan's section on the 1.25 GHz speed grade was reviewed against release
1.0's layout (run R08) before the new grade was laid out. Figures at 800 ps
on R08 come from the worst-path record (``make worst-paths``) of the R08
layout timed with the 1.25 GHz constraints; figures of the new grade come
from its routed layouts (runs R10 and R11).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-17
     - a clock gate is clocked about 167 ps before its registers and needs more setup than a flop, so an enable path has about 454 ps at 800 ps; at 888.8 ps two enables had less than 89 ps (``u_affine.u_clock_gate`` from ``u_scheduler.state[0]``, +49.1 ps, through two slew-repair buffers; ``u_window.u_pipeline_gate`` from ``u_window.row_select[2]``, +61.3 ps), and the R08 layout at 800 ps misses both (-39.7 and -27.5 ps)
     - serious (1.25 GHz)
     - faster cells: the 1.25 GHz grade is synthesized, placed and repaired at 800 ps with the gates' early clock in the timer, which maps and sizes the enable cones for it; no RTL change and no latency change. At 800 ps in R11's closed database the worst enables of those gates have +143.5 and +140.3 ps and the output FIFO's port gate (``pred_ready``, +41.7 ps on R08 at 800 ps) +123.6 ps; the leakage ECO, which moves cells with slack to RVT, leaves +132.3, +53.5 and +79.9 ps in the delivered database, and no enable misses
     - clock gate table of the worst-path record (every gate's worst enable path), before (R08 at 888.8 and 800 ps) and after (R10, R11); sign-off's slack check
   * - DR-18
     - the least write setup at 800 ps is on the list-0 stores (+4.7 ps on ``u_list0_store_a.addr_in[5]`` for R08 timed at 800 ps), which a later window target does not help; release 1.0's derivation left out read hold at SS (32 ps)
     - serious (1.25 GHz)
     - both groups derived again for the 1.25 GHz grade from its own routed paths (R10), with read and write setup at SS and read and write hold at SS and FF. Synthesis and repair at 800 ps left store write setup at +119 ps, so write setup no longer binds; read hold at SS and write hold at FF do, and both groups move earlier, not later as the plan first estimated. Targets -84 ps (windows) and -125 ps (stores) in the tree script's measure; the delivered R11 database's least macro margins are 47.0 ps (window write hold at FF) and 48.4 ps (store read hold at SS), against 39.7 ps in R10 and 32 ps in release 1.0 (BANCHORY-MC specification, Clock tree)
     - macro tables of the worst-path record at SS and FF, per macro, in both grades (R08, R10, R11 and the release run)
   * - DR-19
     - a stage added to the shared RTL moves the 1.125 GHz grade's latency from 33 to 34 while the SoC schedules at 33; the locked bench follows the model and would pass
     - serious
     - no stage was added: the 1.25 GHz grade closed at 800 ps with the RTL of release 1.0, so both grades have ``LATENCY`` = 33; the interface and integration documents give the latency of each grade, and a stage needed by one grade only would be that grade's setting (BANCHORY-MC specification, Fixed latency)
     - sign-off's bench check and latency goal in each grade's configuration: the bench's figure ``bench_list1_latency_cycles`` is 33 in both, equal to each grade's table
   * - DR-20
     - ``presetn`` reaches the first stage of ``u_apb_alive_sync`` on ``mc_clk`` and was bounded to the ``pclk`` period (4,984 ps required, 4,747.5 ps slack on R08), though the constraints state one period of the capturing clock
     - minor
     - every reset path is bounded to one period of its capturing clock: ``mc_rst_n`` and ``presetn`` to ``mc_clk`` registers by the ``mc_clk`` period, ``presetn`` to ``pclk`` registers by the ``pclk`` period, in both grades; ``mc_rst_n`` reaches no ``pclk`` register
     - reset rows of the worst-path record, which fail where a bound exceeds the capturing clock's period (seen to fail on R08 with release 1.0's constraints); sign-off's constrained and exceptions checks

Fifth round: spare cells and metal-only changes
-----------------------------------------------

The plan's section on spare cells and the first metal-only change was read
against release 1.1's RTL, constraints, flow and records before the spares
were inserted. The spare groups themselves (count, spacing, flops through
insertion, stitching, the tree and the leakage ECO, utilization, leakage and
timing of the new paths) were found sound by the same reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-21
     - ``output_wait`` as "a beat offered and not taken" needs ``pred_ready`` in the same cycle; ``pred_valid & !beat_credit`` from the existing registers reads 1 in the first cycle of every beat after an idle cycle, so a translational 16x16 piece with ``pred_ready`` high sets it up to 64 times; ``rows_wait`` has no one-bit source (``rows_outstanding`` has eight bits)
     - serious
     - a spare flop registers ``pred_valid``, and ``output_wait`` is that copy and not ``beat_credit``; ``rows_wait`` is the OR of the eight ``rows_outstanding`` bits. The change needs eight flops (the ``pred_valid`` copy, two holding bits, two ``pclk`` copies and three read data registers, since ``apb_prdata`` is registered) and 37 gates (BANCHORY-MC specification, Metal-only changes)
     - patched bench: ``test=registers`` holds ``pred_ready`` high through a sustained run and ``output_wait`` never reads 1, then low and it reads 1; a reference-cache stall sets ``rows_wait`` and it clears after; ``test=reset_mc`` and ``test=reset_apb`` reset in mid-stall
   * - DR-22
     - the crossing entry of the status handshake names ``u_registers.u_bridge.status_hold``; after the change the two new holding bits are spare instances, so the path from them into the ``pclk`` copies is an unlisted crossing and sign-off's crossings check fails in both grades
     - serious
     - each metal configuration adds a crossing entry that names the holding spares by instance (``spare_39_flop0``, ``spare_38_flop0``)
     - sign-off's crossings check of both metal configurations
   * - DR-23
     - the router moves neighbouring wires and clock trunks when it routes an ECO, and fixed wiring and ``dont_touch`` do not stop it; a keep list of cells and pins alone would pass a revision whose ``mc_clk`` trunk moved, while the 1.125 GHz base has about 5 ps of hold at FF and a metal revision has no free cells to repair with
     - serious
     - the changed nets are routed in a scratch session from the DEF with every other net held as special wiring, and their wiring is spliced into the patched DEF; the metal configurations keep ``clock_tree`` and ``base_layers`` and name M1, V5 and M6 to M9 under ``layers``
     - sign-off's frozen check of both metal configurations; the changed masks listed from the two GDS files of each grade
   * - DR-24
     - a metal revision whose sign-off netlist is a fresh synthesis of the patched RTL is compared with a netlist built independently, in which unchanged cones can be mapped differently; the delivered base already left 578 points undecided in a direct proof against the RTL (R08)
     - serious
     - the metal revision's netlist is the base's synthesized netlist with the change table applied by script, and make proves it equal to the patched RTL; the fresh synthesis of the patched RTL only finds the changed cones
     - the proof of each grade's metal netlist against the patched RTL (make and CI), and sign-off's equiv check of each metal configuration

The plan's corrections for release 1.3 (timing view accuracy, clock spacing of
the metal change's wiring, held masks, macro clock taps and the release run)
were read against release 1.2's records, constraints, flow and configurations
before any of them was made. The crossing entries of the holding spares, the
port-buffer rule of the metal stage, the single 4 fF output load, the spare
places, latency and Vt shares, static IR drop and store write hold at FF after
a correct retarget were found sound by the same reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-25
     - clearing sign-off's frozen M1 item with an exception of the change's new nets leaves it open, because the new V1 landings are also on existing nets that the change extends (``rows_outstanding`` flops, ``pred_valid``, clock gate enables, tie nets); an exception of every changed net would also free their M6 and M7 wiring; the mask listing that stood in names the changed masks and fails on none
     - serious
     - the 'tool:' rows of both metal configurations stand with that reason; the mask comparison holds every layer below V1 and from V5 up, with pin and label datatypes, and fails if one differs
     - ``make metal-masks`` on both grades' metal revisions, and ``make metal-masks-bad`` failing on copies with one M1 and one M6 rectangle added and on a cut GDS
   * - DR-26
     - a tap search by placement estimate with 25 ps of tolerance cannot hold a macro group within 10 ps: the estimate differed from extraction by 21 ps on a 79 um tap (R11) and 52 ps on the 230 um root tap of the 1.25 GHz stores (R13), and the register mean was measured once, before the taps loaded the tree
     - serious
     - each tap, delay stage and trunk size is chosen by arrival on a trial global route whose layer values are scaled to extraction; the register mean is measured again on each trial; the tolerance is 10 ps less the trial-to-extraction gap seen on the same tree (3 ps); the clock report fails a macro more than 10 ps from its target
     - run R17: every macro within 3.6 ps of its target extracted in both grades; the four margins of each macro at SS and FF before and after (``runs/excerpts/macro_margins_R17.txt``); ``make clock-report-bad`` with the targets moved 15 ps
   * - DR-27
     - a 2 ps bar on the timing views fails release 1.2's views where the old comparison did not look (``cmd_ready`` 8.4 ps short at 1.125 GHz, ``ref_req_valid`` 2.9 ps at 1.25 GHz), and the old comparison would fail a correct view: its figures depended on the look-up point, and it took the larger edge at FF, where the early sense and the smaller edge apply
     - serious
     - traced in run R18: the old comparison looked the view up at the 4 fF external load without the output pin's own capacitance (18 to 23 ps on the steep ``HB1xp67`` port buffers), and the model writer derated the setup and hold arcs but left the delay and clock tree tables bare; the view generation now scales those tables by the constraints' early and late factors, and the new comparison times the flat design at each view's own index points, late at SS and early with the smaller edge at FF, for every constrained bit, and fails where a view is more than 2 ps optimistic
     - ``make view-ports`` failing on release 1.2's eight views (352 arcs each) and passing on 1.3's, both grades, base and metal revision; ``make view-ports-bad`` failing on one bus bit moved 5 ps early
   * - DR-28
     - a five-hour release run does not fit a session: R16 took 4 h 21 min without the 1.125 GHz metal sign-off (about 55 min alone), two metal sign-offs side by side were killed for memory, and the corrections add trial routes and wider comparisons
     - serious
     - each sign-off, the build and each delivery's own checks record their wall time and peak memory; ``make signoff`` runs the steps of a schedule whose timeline ``make release-timeline`` computes from those figures, pairing runs only where peaks stay under 42 GiB and threads under 15, and fails if the run would end later than a session's seventh hour
     - the measured figures in ``runs/release_usage.csv`` and the release run against its timeline
   * - DR-29
     - taking each leakage ECO's goal from the new closed run lets the delivered leakage rise: a new layout alone moved the 1.25 GHz closed figure from 0.9126 to 0.9231 mW (R11 to R13), and a delay stage on the clock is not swapped by the ECO
     - moderate
     - each ECO's goal is the lower of its grade's new closed figure and release 1.2's delivered figure (0.8535 and 0.9026 mW)
     - sign-off's leakage goal in both leakage ECO configurations

The BIO arithmetic (4x4 window, filtered border, ``vx`` and ``vy`` limited to
±32) is the specification's own shift-based form. It was not compared with
the AVS3 reference decoder, and this stays open in the README.

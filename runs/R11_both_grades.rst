R11: both grades at their derived macro clock targets
=====================================================

Both speed grades built with eight threads from commit 79a72e6 (the
grade setting, the reset bounds of DR-20, and the 1.25 GHz macro clock
targets derived from R10: windows -84 ps, stores -125 ps in the tree
script's measure), and the 1.25 GHz grade's last stages again from commit
529a7dd, which repairs the routed database where extracted hold is under
5 ps. The 1.125 GHz grade keeps release 1.0's targets (-95 ps, -135 ps).

Synthesis reads the constraints, so the new reset bounds gave the 1.125 GHz
grade a new netlist (64,455 cells against 64,493 in release 1.0) and a new
layout; its flow settings are those of release 1.0.

Flow
----

Figures of the flow's reports, setup at SS and hold at FF (ps):

=====================  ==================  ==================
stage                  1.125 GHz           1.25 GHz
=====================  ==================  ==================
synthesis, cells       64,455 (SLVT 4.2%)  64,500 (SLVT 6.8%)
global placement       -255.0 (ideal)      -213.4 (ideal)
clock tree, repaired   +29.9 / +5.5        +20.8 / +5.2
global route           +18.6 / +6.5        +14.1 / +5.7
routed, extracted      +22.9 / +6.3        +12.7 / +0.9, then
                                           +12.7 / +7.2
leakage ECO            +10.0 / +6.2        +11.0 / +7.4
cells at delivery      75,035              76,920
cell area              21,634 um2, 60%     21,800 um2, 60%
SLVT, most after any   9.1% (tree)         11.6% (tree)
stage
RVT at delivery        79.2%               72.4%
router DRC             0                   0
=====================  ==================  ==================

The 1.25 GHz grade's first extracted routed database had 0.9 ps of hold at
FF, on ``scan_in[7]`` into a scan input of ``u_registers``, where the global
route's estimate had shown 5.7 ps. Sign-off's own extraction could have
turned it, so the timing ECO now repairs a routed database whose extracted
hold is under the 5 ps that the flow keeps in hand elsewhere. It inserted
2,230 hold buffers (mostly on scan hops whose hold had fallen under 5 ps)
and rerouted 4,497 nets; hold at FF rose to +7.2 ps and setup stayed at
+12.7 ps. The 1.125 GHz grade had +6.3 ps and was not touched.

Clock gate enables (DR-17)
--------------------------

Worst enable path of the gates that the review named, at SS (ps), from the
worst-path record:

==========================================  =========  =========  =========  =========  =========
gate                                        R08 at     R08 at     R11 1.25   R11 1.25   R11 1.125
                                            888.8      800        closed     delivered  delivered
==========================================  =========  =========  =========  =========  =========
``u_affine.u_clock_gate``                   +49.1      -39.7      +143.5     +132.3     +92.6
``u_window.u_pipeline_gate``                +61.3      -27.5      +140.3     +53.5      +13.5
``u_blend.u_output_fifo.u_port_gate``       +90.5      +41.7      +123.6     +79.9      +69.8
gates under the 800 ps miss line            2          2 (< 0)    0          0          2 (< 88.8)
==========================================  =========  =========  =========  =========  =========

Every gate's worst enable path is listed before, on R08 at 888.8 and at
800 ps (``excerpts/clock_gate_enables_R08.txt``), and after, on each grade's
delivered layout (``excerpts/worst_paths.txt``,
``excerpts/worst_paths_1250.txt``). At 888.8 ps the miss line is 88.8 ps of slack (an enable that would miss at
800 ps); at 800 ps it is 0. The 1.25 GHz grade's enables pass because its
netlist is mapped, placed and sized at 800 ps with the gates' early clock in
the timer: the fix is faster cells, with no RTL change.

Macro clocks (DR-18)
--------------------

Routed offsets and margins of the delivered databases, derates included,
least over each group (ps):

====================  =============  ==============  =============  ===============  ==============  ==============  =============
grade, group          offset SS      read setup SS   read hold SS   write setup SS   write hold SS   write hold FF   read hold FF
====================  =============  ==============  =============  ===============  ==============  ==============  =============
1.25 GHz, windows     -99 to -101    559.3           60.6           126.0            151.1           47.0            114.4
1.25 GHz, stores      -157, -159     367.3           48.4           58.2             182.6           67.6            101.6
1.125 GHz, windows    -109 to -111   658.2           43.8           115.6            159.1           58.2            102.6
1.125 GHz, stores     -184, -185     478.2           26.9           32.0             210.3           84.0            92.2
====================  =============  ==============  =============  ===============  ==============  ==============  =============

In the 1.25 GHz grade the tree script placed the window group 5 ps later
and the store group 11 ps earlier than their targets in its own measure; the
routed, derated offsets came out a further 20 ps (windows) and 21 ps
(stores) earlier. Its least margins, 47.0 ps and 48.4 ps, are close to the
derivation's 47 and 54 ps.

The 1.125 GHz grade kept release 1.0's targets, and its new netlist moved
them: the tree script put the windows 10 ps and the stores 10 ps later than
their targets in its measure, and the stores' tap is the root net, whose
long routed trunk came out 59 ps earlier than the script's estimate. Store
read hold at SS is now 26.9 ps, less than release 1.0's least macro margin
(32 ps on the windows). Sign-off passes, and the weakness is listed in the
README: the 1.125 GHz targets were not derived again, which the same method
as the 1.25 GHz grade's would do. Per
macro figures at SS and FF are in ``excerpts/worst_paths_1250.txt`` and
``excerpts/worst_paths.txt``.

Sign-off
--------

Each configuration was run through the checks that give the recorded
figures (bench, size, placement, routing, power, and the timing group:
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) with ``--record``, which wrote ``runs/signoff.csv``; the bench
was left out of the 1.125 GHz ECO run, since its figures follow the RTL,
which is unchanged. Every check run passed (SIGNOFF PARTIAL: the decks,
logic, function and project checks were left for the release run):

=====================  ==========  ==========  ==========  ==========
figure                 1.125 GHz   1.125 GHz   1.25 GHz    1.25 GHz
                       closed      ECO         closed      ECO
=====================  ==========  ==========  ==========  ==========
setup slack, SS        +28.3 ps    +13.4 ps     +16.8 ps    +16.8 ps
hold slack             +5.5 ps     +5.4 ps     +7.1 ps     +7.4 ps
power, TT workload     66.29 mW    66.10 mW     74.75 mW    74.56 mW
leakage, TT workload   0.8745 mW   0.8561 mW   0.9126 mW   0.8945 mW
=====================  ==========  ==========  ==========  ==========

The four record runs first ran side by side with a worst-path report. When
the machine's free memory fell to 0.6 GB, the report and the 1.125 GHz ECO's
record run were stopped; that run was started again 20 minutes later,
without the bench. The ECO goals
were set from the closed designs' leakage (0.874 and 0.912 mW). The constraint audits (sdc, constrained, exceptions) took about
50 minutes of each run. Leakage by flavour and class, before and after each
grade's recovery (``scripts/leakage_workload.py`` on these runs' per-instance
power):

=====================  ==========  ==========  ==========  ==========
class, mW              1.125 GHz   1.125 GHz   1.25 GHz    1.25 GHz
                       closed      ECO         closed      ECO
=====================  ==========  ==========  ==========  ==========
sequential             0.0285      0.0218      0.0452      0.0372
clock buffers, gates   0.0040      0.0040      0.0068      0.0068
combinational          0.0685      0.0569      0.0872      0.0771
macros (estimate)      0.7734      0.7734      0.7734      0.7734
SLVT cells             0.0728      0.0592      0.1062      0.0914
LVT cells              0.0210      0.0156      0.0263      0.0224
RVT cells              0.0073      0.0080      0.0068      0.0073
total                  0.8745      0.8561      0.9126      0.8945
=====================  ==========  ==========  ==========  ==========

The 1.25 GHz grade leaks 0.04 mW more than the 1.125 GHz grade before
recovery, nearly all in SLVT cells, which its 800 ps netlist holds more of;
the recovery takes 0.018 mW off each grade. Its power on the workload at
1.25 GHz is 74.6 mW delivered, 8.5 mW (13%) more than the 1.125 GHz grade
against the clock's 11%: the macros' share scales with the clock (37.1 to
41.5 mW), and the rest grows a little faster, with the larger netlist.

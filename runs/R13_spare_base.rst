R13: spare groups in both grades' base
======================================

Both speed grades laid out again from release 1.1's RTL and constraints with
the spare groups of the specification's section on spare cells (commit
80c4507 for the flow; the sign-off configurations of the leakage ECOs take
their goals from this run's closed figures). The 1.125 GHz grade's macro clock
targets were derived again from R11's four margins (windows -88 ps, stores
-107 ps in the tree script's measure); the 1.25 GHz grade keeps R10's
(-84 ps, -125 ps). Six threads each, the two grades side by side.

Synthesis did not run again: the RTL and the constraints are unchanged, so
the netlists are R11's (64,455 and 64,500 cells).

Spare insertion
---------------

The placement stage placed 106 groups (1,590 cells) after the first global
placement, in both grades at the same sites, and fixed them. A first try
anchored the grid at the core's south-west corner and dropped every point
whose group touched a macro halo, a tap or a pin band: 53 groups, none in the
lanes because rows are cut at the macros and the row search took the first
segment of each row. With rows found by both coordinates it gave 77, and with
groups moved up to a fifth of a pitch off a blocked point 106, but the grid's
top row then fell into the north pin band and crowded the north bands (18
groups in the command and register band). Anchoring the grid at the
north-east corner keeps the last row and column clear of the pin bands: 106
groups, 12 in the command and register band, 12 ``pclk`` spare flops, largest
distance from the rows to a group 11.7 um (own spare check, both grades).

==========================================  =========  =========
spare check (``make spare-check``)          1.125 GHz  1.25 GHz
==========================================  =========  =========
groups, complete and fixed                  106        106
read channel / lanes and BIO / east band    12/18/21   12/18/21
port band / command band / north-east       18/12/25   18/12/25
spare flops on the chains, ``pclk``         212, 12    212, 12
worst distance to a group                   11.7 um    11.7 um
==========================================  =========  =========

The check failed, as it must, on a copy without ``spare_55`` (worst distance
15.3 um, chains broken), with ``spare_55_nand0`` moved 3 um (off a row site,
overlapping) and with ``spare_55_nand0/A`` taken off its tie net.

Flow
----

Figures of the flow's reports, setup at SS and hold at FF (ps):

=====================  ==================  ==================
stage                  1.125 GHz           1.25 GHz
=====================  ==================  ==================
clock tree, repaired   +29.7 / +5.4        +14.8 / +5.3
routed, extracted      +18.8 / +6.2        +15.4 / +7.3
leakage ECO            +10.2 / +6.3        +10.3 / +7.4
cells at delivery      76,694              77,857
cell area              21,830 um2, 60%     22,024 um2, 61%
SLVT, most after any   8.4% (tree)         12.9% (tree)
stage
RVT at delivery        79.9%               73.0%
router DRC             0                   0
=====================  ==================  ==================

The 1.25 GHz grade's timing ECO repaired the routed database (extracted hold
under 5 ps) with 2,254 hold buffers, as in R11.

Cost of the spares
------------------

Sign-off figures of the closed databases, release 1.1 (R11) against this run:

=================================  ==================  ==================
figure                             1.125 GHz           1.25 GHz
                                   R11 -> R13          R11 -> R13
=================================  ==================  ==================
placed cells                       75,035 -> 76,694    76,920 -> 77,857
utilization                        59.9% -> 60.4%      60.3% -> 61.0%
setup slack, SS                    +28.3 -> +24.7 ps   +16.8 -> +20.3 ps
hold slack, FF                     +5.5 -> +5.8 ps     +7.1 -> +7.1 ps
leakage, TT, workload              0.8745 -> 0.8714    0.9126 -> 0.9231
                                   mW                  mW
power on the workload              66.29 -> 66.91 mW   74.75 -> 75.74 mW
static IR drop, worst rail         1.50% -> 1.20%      1.56% -> 1.51%
=================================  ==================  ==================

The spares themselves leak 0.205 uW at TT (sign-off's per-instance power),
as the plan estimated. Their 212 flops sit on the free-running roots and
draw 0.28 mW (1.125 GHz) and 0.31 mW (1.25 GHz) of clock power, which is most
of the rise in total power. The other changes of leakage, slack and drop
come from a new placement and tree, not from the spares' area: the 1.125 GHz
grade ends with fewer SLVT cells than in R11 (6,026 against 6,443 closed),
the 1.25 GHz grade with more.

Macro clock margins
-------------------

Four margins of each macro of the delivered layouts at SS and FF (ps), from
the worst-path record (``make worst-paths``), least of each group:

==================  ========  ========  ========  ========  ========  ========
group, grade, run   read      read      write     write     read      write
                    setup SS  hold SS   setup SS  hold SS   hold FF   hold FF
==================  ========  ========  ========  ========  ========  ========
stores, 1125, R11   478.2     26.9      32.0      210.3     92.2      84.0
stores, 1125, R13   424.2     95.7      57.5      153.0     132.0     55.2
windows, 1125, R11  658.2     43.8      115.6     159.1     102.6     58.2
windows, 1125, R13  654.7     44.6      114.9     160.7     106.7     49.7
stores, 1250, R11   367.3     48.4      58.2      182.6     101.6     67.6
stores, 1250, R13   409.2     23.1      19.3      204.5     89.7      81.0
windows, 1250, R11  559.3     60.6      126.0     151.1     114.4     47.0
windows, 1250, R13  578.1     53.6      56.5      145.8     108.3     42.7
==================  ========  ========  ========  ========  ========  ========

In the 1.125 GHz grade the new targets did what the derivation intended: the
stores moved later, their read hold at SS rose from 26.9 to 95.7 ps and their
write setup from 32.0 to 57.5 ps, and the least macro margin of the grade is
now 44.6 ps (window read hold at SS) against 26.9 ps in R11.

In the 1.25 GHz grade the stores came out about 50 ps earlier than intended,
and their write setup at SS fell from 58.2 to 19.3 ps and read hold at SS from
48.4 to 23.1 ps. The tree script tapped the stores' driver on the tree's root
net, 230 um away, whose arrival it estimated at 6 ps from the target; the
extracted layout has the stores 185 ps before the register mean, against 131
ps in the script's placement-based measure. In R11 the tap was a level-1 net
79 um away, and the two measures differed by 21 ps. Long trunks are
underestimated before routing, and the script's 25 ps tolerance does not see
it. Sign-off passes with these margins; the fix for the next base layout is
to bound the trunk's length in the tap search, which on this tree leaves no
tap within the tolerance, so the group would need a delay stage of its own.
This is listed as open in the README.

Clock gate enables
------------------

The least clock gate enable at SS of the delivered layouts is +24.2 ps in the
1.125 GHz grade (``u_affine.u_clock_gate``; the ``u_window`` pipeline gate,
+13.5 ps in R11, has +44.4 ps) and +88.4 ps in the 1.25 GHz grade.

Sign-off
--------

``signoff run`` of both closed configurations: 29 checks passed in each, and
only ``record`` failed, because the run's figures (more excepted endpoints,
from the spare flops' scan inputs) differ from release 1.1's record in
``runs/signoff.csv``. The record is written again for the release.

=======================  ==============  ==============
figure (sign-off)        1.125 GHz       1.25 GHz
=======================  ==============  ==============
setup slack              +24.7 ps        +20.3 ps
hold slack               +5.8 ps         +7.1 ps
static IR drop           1.20%           1.51%
power, workload          66.91 mW        75.74 mW
leakage, TT              0.8714 mW       0.9231 mW
=======================  ==============  ==============

Both leakage ECOs took their goals from these closed figures (0.871 and
0.923 mW). The 1.25 GHz ECO's whole run passed 30 checks and failed only
``record``: setup +16.1 ps, hold +7.3 ps, leakage 0.9231 -> 0.9026 mW, 5,890
cells swapped and none added or moved. The 1.125 GHz ECO's whole run was
killed by the kernel for memory (three sign-offs and a simulator build side
by side) after 21 checks had passed, among them slack, corners, frozen,
equiv, lvs, bench and rtl (hold +5.9 ps at FF in its timing reports). Of its
other checks, run again on their own, power, IR drop, exceptions, constrained, clocks and sdc passed, and mutants, drc and goals were still running when this record was written. Its leakage on the workload is
0.8535 mW by that run's power check, against 0.8714 mW closed.

R15: sign-off of the metal revisions and the record of release 1.2
==================================================================

Run R15 took the layouts of R13 (both grades' bases) and R14 (their second
metal layouts) as they were, with no stage of the flow run again, and gave
them what release 1.2 still lacked: a whole sign-off of each metal revision,
sign-off's record of every configuration's figures in ``runs/signoff.csv``,
the Liberty port comparison on the new layouts, and a new own check of the
timing views. Sign-off was version 1.6d. The project was at commit 6af7674
for the runs and a754248 for the later record runs.

The frozen M1 item, tried again
-------------------------------

The sign-off command's guide on closing was corrected after version 1.2, and
asks for every 'tool:' item to be tried again. ``signoff run --only frozen``
on both metal configurations gave the same result as in R14: 14 of 15 items
pass, and ``layer/M1`` counts 85 changes in each grade, all of them the M1
landing of a new V1 via on a rewired spare pin (``_0001_ (VIA12 new at 25.731
166.743)`` and 84 more). The mask listing still finds the M1 mask unchanged.
The two rows stay in ``signoff/pending``, now noting the retry.

The corrected guide also warns that a block's timing views written with
several corners loaded give the fast view the slow corner's clock-to-output.
The flow already writes each view in a session of its own with only its
corner defined (``flow/views.tcl``). R15 adds ``make view-corners`` to the
own checks: every clock-to-output, combinational and clock-tree delay table
of the three views must be smaller at FF than at TT, and at TT than at SS,
at the points of the SS table's axes. It passed on both grades' bases and
metal revisions (712 tables, 31,296 or 31,958 table points; the largest
FF/TT ratio is 0.82 and 0.84, on the clock tree path), and failed as it must
on the SS view renamed as the FF view (``make view-corners-bad``: 712 of 712
tables).

Whole sign-off of the metal revisions
-------------------------------------

``signoff run signoff/banchory_mc_metal.toml -j 7 --record`` and the same for
``banchory_mc_1250_metal`` (``excerpts/signoff_R15_banchory_mc_metal.txt``,
``excerpts/signoff_R15_banchory_mc_1250_metal.txt``):

===============================  ================  ================
figure (sign-off)                1.125 GHz metal   1.25 GHz metal
===============================  ================  ================
verdict                          SIGNOFF OPEN      SIGNOFF OPEN
checks passed                    29                29
open                             frozen (M1 item)  frozen (M1 item)
not applicable                   antenna, levels,  the same
                                 faults, record
setup slack at SS                +15.4 ps          +16.1 ps
hold slack                       +5.9 ps           +7.3 ps
power, TT workload               66.71 mW          75.53 mW
leakage, TT workload             0.8535 mW         0.9026 mW
static drop                      1.18%             1.51%
DRC beyond stock markers         0                 0
cells added / removed /          0 / 0 / 0 / 0     0 / 0 / 0 / 0
resized / moved
nets rerouted                    87                87
bench latency / bi-predicted     33 / 240 cycles   33 / 240 cycles
16x16 interval
mutants (all / control)          28 of 30 / 20 of  the same
                                 20 caught
===============================  ================  ================

``record`` is not applicable in a run that writes the record. Setup, hold,
leakage and drop equal those of each grade's delivered base, as R14 found
for the new paths.

Two of sign-off's mutants survive in both grades, within the bar (85%), and
are listed, not waived:

- Survivor 0: bit 2 of the reset value of ``revision_prdata`` (the metal
  revision's read data register) inverted. The register is loaded at the end
  of every read's setup phase, before a master takes ``apb_prdata``, so its
  reset value never reaches a master; no APB test can tell the two apart.
  The own mutants list the same class (the register's clear dropped) in
  ``eco/metal_1_mutants.txt``.
- Survivor 6: the output FIFO's write-pointer bit stuck at 1 in the enable
  of entry 10, the base's known survivor (no input reaches it).

The 1.25 GHz metal run was first started beside the 1.125 GHz one at 03:10
UTC. At 03:19 the Liberty port comparison was started beside them, and the
out-of-memory killer stopped the 1.25 GHz sign-off process (7 GB resident)
after 5 checks. It was started again at 03:58, beside two record runs but no
other whole run, and finished.

Record runs
-----------

The record check of R13's runs failed on ``excepted_endpoints`` alone (32,037
against release 1.1's 31,613: the spare flops' scan pins are excepted in
``func``); the other figures were within 2%. Each closed design and leakage
ECO was run through the checks that give the recorded figures other than the
bench and power (``--only size,placement,routing,slack,constrained,exceptions
--record``, ``-j 3``). The bench figures follow the RTL, which is release
1.1's, and the power figures were within 1.0 mW (1.3%) of the record in R13;
they keep release 1.1's rows. The metal configurations' whole runs wrote all
16 figures of their rows.

=====================  ============  ============  ============  ============
figure                 1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
                       closed        ECO           closed        ECO
=====================  ============  ============  ============  ============
setup slack, SS        +24.7 ps      +15.4 ps      +20.3 ps      +16.1 ps
hold slack             +5.8 ps       +5.9 ps       +7.1 ps       +7.3 ps
excepted endpoints     32,037        32,037        32,037        32,037
timed endpoints        78,826        78,826        78,826        78,826
cell area              12,365 um2    12,365 um2    12,559 um2    12,559 um2
wire length            445,787 um    445,787 um    452,705 um    452,705 um
run time               68 min        81 min        76 min        83 min
=====================  ============  ============  ============  ============

The constraint audits (``constrained``, ``exceptions``) took most of each
run: they run on one core for each mode and corner.

Liberty ports
-------------

``make liberty-ports`` on each grade's delivered base and metal revision
(``excerpts/liberty_ports*.txt``). Input setup in every view is 21 to 28 ps
shorter than sign-off's, which carries the 27 ps uncertainty, and 9 to 46 ps
longer than timing without derates and uncertainty. Clock-to-output is 15 to
52 ps shorter than sign-off's and within 3 ps of the timing without derates,
except two outputs of the 1.125 GHz grade, in the base and the metal
revision alike: ``ref_row_ready`` (21.3 ps shorter) and ``pred_data[3]``
(16.9 ps). In R11 every output was within 2.5 ps.

A probe session (not committed) timed both paths at SS with the views'
constraints, no derates and no clock slew, at the view's own load points:
the flat arrival of ``ref_row_ready`` is 563.3 ps at 2.33 fF and 652.8 ps at
11.52 fF against the view's 540.7 and 630.4 ps, and ``pred_data[3]``'s is
673.7 and 763.4 ps against about 655 (interpolated) and 745.4 ps. So the
view is short by 18 to 23 ps at its own table points, not by interpolation.
Both outputs leave through an ``HB1xp67`` delay cell that hold repair made
the port buffer. The cause inside the timing model was not traced; the
integration guide asks the top level to add 22 ps to these two arcs of the
1.125 GHz view. This is open.

Rebuild from a fresh clone
--------------------------

To learn what the release run needs, commit a754248 was cloned into an empty
build folder and built with the new ``make signoff`` order: the patched
sources first, then ``make -j2 all``, both grades side by side at eight
threads each (05:26:29 to 05:39:29 UTC, 13 minutes, beside the record runs).
The DEFs of both grades' closed designs, leakage ECOs and metal revisions
were byte for byte those of the development build. No sign-off ran on this
rebuild; the release run starts from its own fresh clone.

CI passed on a fresh clone of commit a754248 with an empty ``HOME``: 35
steps in 19 minutes (``excerpts/ci.txt``). The later commits of R15 change
only the record and documents.

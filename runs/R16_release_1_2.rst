R16: release 1.2
================

Release 1.2 was built from commit b6903c0 in a fresh clone with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``: the patched sources
of metal revision 1, then both speed grades side by side (synthesis, every
layout stage with the spare cells to GDS, both ECO stages, metal revision 1,
the hand-off views of each base and metal revision, the generated test cases
and the pictures), then the six whole sign-offs with the release bars, two at
a time (each grade's closed design beside its leakage ECO, then both metal
revisions), then the own checks of both grades' bases and metal revisions,
and last the verdict line of each sign-off. Sign-off was version 1.6d. The
run started at 05:59:34 UTC; the build ended and the first sign-offs started
at 06:10:40.

The rebuilt layouts are those of R13 and R14: the same build made in R15
from commit a754248 gave DEFs byte for byte equal to the development build,
and no build input changed between a754248 and b6903c0.

Verdicts
--------

Base configurations (``excerpts/signoff_R16_*.txt``, the metal ones too)::

  SIGNOFF PASS banchory_mc: 30 passed; not applicable: frozen, antenna,
    levels, faults (51 minutes)
  SIGNOFF PASS banchory_mc_eco: 31 passed; not applicable: antenna, levels,
    faults (53 minutes)
  SIGNOFF PASS banchory_mc_1250: 30 passed; not applicable: frozen,
    antenna, levels, faults (50 minutes)
  SIGNOFF PASS banchory_mc_1250_eco: 31 passed; not applicable: antenna,
    levels, faults (49 minutes)

Every figure that sign-off recorded came out within the record of R15 in
``runs/signoff.csv`` (``record``: 18 of 18 items in each run).

The two metal revisions' sign-offs started side by side at 08:02 UTC. At
08:02:39 the out-of-memory killer stopped the 1.125 GHz one's sign-off
process (6.6 GB resident) after 5 checks, while both runs were building
their benches. The 1.25 GHz run went on alone::

  SIGNOFF FAIL banchory_mc_1250_metal (not signed off): 30 passed; failed:
    frozen; not applicable: antenna, levels, faults

Its only failure is the frozen check's M1 item, the 'tool:' row of
``signoff/pending``, which the release bars count as a failure. The
1.125 GHz metal sign-off was started again at 08:56 in the same clone, with
the same flags and ``-j 4``, beside the own checks that ``make signoff`` ran
next; nothing was rebuilt. Since then ``make signoff`` runs the metal
sign-offs one at a time.

=========================  ============  ============  ============  ============
figure                     1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
                           closed        ECO           closed        ECO
=========================  ============  ============  ============  ============
setup slack, SS            +24.7 ps      +15.4 ps      +20.3 ps      +16.1 ps
hold slack                 +5.8 ps       +5.9 ps       +7.1 ps       +7.3 ps
power, TT workload         66.91 mW      66.71 mW      75.74 mW      75.53 mW
leakage, TT workload       0.8714 mW     0.8535 mW     0.9231 mW     0.9026 mW
static drop                1.20%         1.18%         1.51%         1.51%
DRC beyond stock markers   0             0             0             0
bench latency, cycles      33            33            33            33
bi-predicted 16x16         240           240           240           240
interval, cycles
core utilization           60.4%         60.4%         61.0%         61.0%
=========================  ============  ============  ============  ============

The ECO goals held: 0.8535 mW against 0.871 mW, and 0.9026 mW against
0.923 mW, with no setup or hold miss at either corner. These figures equal
those of R13's whole runs and R15's record runs, which the README gave.
Sign-off's mutants caught 29 of 30 in every base configuration; the survivor
is the known survivor 6 (the output FIFO's write-pointer bit in the enable
of entry 10).

Own checks
----------

After the sign-offs, ``make signoff`` ran the own checks of each delivery in
turn, on the databases of this run:

==============================  =========  =========  =========  =========
own check                       1.125 GHz  1.125 GHz  1.25 GHz   1.25 GHz
                                base       metal      base       metal
==============================  =========  =========  =========  =========
four-state run (400 beats)      pass       pass       pass       pass    
Vt shares                       pass       pass       pass       pass
floorplan and scan targets      pass       pass       pass       pass
spare check, and its three      pass       pass       pass       pass   
bad inputs failing
scan shift, every chain         pass       pass       pass       pass  
clock report, SS and FF         pass       pass       pass       pass   
abstract report, and the        pass       pass       pass       pass 
bloated abstract failing
view corners, and the SS view   pass       pass       pass       pass  
as FF failing (713 failures)
constraints views, both modes   pass       pass       pass       pass 
at SS, TT and FF
==============================  =========  =========  =========  =========

The constraints views' largest difference from the project's constraints
was at most 1.2 ps (the 1.125 GHz metal revision), against the check's 10 ps
tolerance.

The metal revisions' own checks also gave: the proof of the metal netlist
against the patched RTL in two steps, both EQUIVALENT in each grade; the
register mutants, 45 of 60 caught, the 15 survivors being those that
``eco/metal_1_mutants.txt`` lists; and
the mask listing, 8 masks changed (M2 to M5, V1 to V4) and 31 unchanged in
each grade.

Verdicts of the run
-------------------

``make signoff`` ended at 10:21:02 UTC, 4 hours 21 minutes after it started,
with the verdict line of each sign-off (``make signoff-verdicts``)::

  banchory_mc: SIGNOFF PASS banchory_mc: 30 passed
  banchory_mc_eco: SIGNOFF PASS banchory_mc_eco: 31 passed
  banchory_mc_metal: (the rerun still running: no verdict line yet)
  banchory_mc_1250: SIGNOFF PASS banchory_mc_1250: 30 passed
  banchory_mc_1250_eco: SIGNOFF PASS banchory_mc_1250_eco: 31 passed
  banchory_mc_1250_metal: SIGNOFF FAIL banchory_mc_1250_metal (not signed
    off): 30 passed; failed: frozen

and so exited with a failure, as it must while a metal configuration reads
FAIL. The 1.125 GHz metal revision's sign-off, run again alone from 08:56
beside the own checks at ``-j 4``, had not ended at 10:34 UTC and was
stopped then for lack of time: 22 checks had passed (lock, rebuilt, size,
structure, placement, design, lvs, crossings, equiv, electrical, parasitics,
slack, corners, grid, power, macros, coverage, routing, bench, rtl, ir and
gatesim; antenna not applicable) and ``frozen`` had failed on its M1 item
alone, as in the 1.25 GHz grade. Mutants, drc, clocks, sdc, constrained,
exceptions, goals and record did not finish in R16; they passed on the same
layout in R15's whole run. The own
checks' result lines are in ``excerpts/own_checks_R16.txt``.

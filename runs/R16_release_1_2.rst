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

Base configurations (``excerpts/signoff_R16_*.txt``)::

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

The record is completed when the run ends.

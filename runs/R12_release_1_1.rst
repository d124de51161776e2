R12: release 1.1
================

Release 1.1 was built from commit 16e7b53 in a fresh clone with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``: synthesis, every
layout stage to GDS, both ECO stages, the hand-off views, the generated test
cases and the pictures of both speed grades, then the four whole sign-offs
with the release bars, two at a time (each grade's closed design beside its
leakage ECO), then the own checks of both grades. It started at 17:42 UTC
and ended at 20:31 UTC.

The rebuilt layouts are those of R11: the synthesized netlists, the DEFs of
both grades' closed designs and leakage ECOs, the abstracts and the timing
views were byte for byte those of the R11 build, and the merged GDS files
have the same size and differ only inside the date fields of their library
and structure headers (1,560 and 1,506 bytes). Every figure that sign-off
recorded came out equal to R11's record runs, so each configuration's record
check passed against ``runs/signoff.csv``.

Verdicts (``excerpts/signoff_*.txt``)::

  SIGNOFF PASS banchory_mc: 30 passed; not applicable: frozen, antenna,
    levels, faults
  SIGNOFF PASS banchory_mc_eco: 31 passed; not applicable: antenna, levels,
    faults
  SIGNOFF PASS banchory_mc_1250: 30 passed; not applicable: frozen, antenna,
    levels, faults
  SIGNOFF PASS banchory_mc_1250_eco: 31 passed; not applicable: antenna,
    levels, faults

=========================  ============  ============  ============  ============
figure                     1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
                           closed        ECO           closed        ECO
=========================  ============  ============  ============  ============
setup slack, SS            +28.3 ps      +13.4 ps      +16.8 ps      +16.8 ps
hold slack                 +5.5 ps       +5.4 ps       +7.1 ps       +7.4 ps
power, TT workload         66.29 mW      66.10 mW      74.75 mW      74.56 mW
leakage, TT workload       0.8745 mW     0.8561 mW     0.9126 mW     0.8945 mW
static drop                1.50%         1.49%         1.56%         1.55%
DRC beyond stock markers   0             0             0             0
bench latency, cycles      33            33            33            33
bi-predicted 16x16         240           240           240           240
interval, cycles
=========================  ============  ============  ============  ============

The ECO goals held: 0.8561 mW against 0.874 mW, and 0.8945 mW against
0.912 mW, with no setup or hold miss at either corner. The bench's latency
figure is 33 in both grades, as both grades' interface and integration
tables state (DR-19).

Own checks
----------

After the sign-offs, ``make own-checks`` ran for each grade on its delivered
netlist and layout, and every check passed (``excerpts/own_checks.txt`` and
``excerpts/own_checks_1250.txt``): the four-state check; the Vt shares
(SLVT 6.9% and 9.3%, RVT 79.2% and 72.4%); the floorplan and scan targets
(die 210.6 x 175.5 um, 54% start, nothing in the keep-out, eight chains of
2,115 or 2,116 flops on ``mc_clk`` and 140 on ``pclk``, every flop but the 18
synchronizer flops on a chain); the scan shift through every chain in
simulation; the clock report at SS and FF (register skew 28.6 ps and
26.6 ps at SS, core utilization 59.9% and 60.3%); the density by region;
the abstract report, which also failed as it must on the bloated abstract;
and the constraints view check of both modes at SS, TT and FF (largest
difference 1.4 ps in either grade).

The release ended at 20:31 UTC, 2 hours 49 minutes after it started.


R09: release 1.0
================

Release 1.0 was built from commit 9fd78dc in a fresh clone with an empty
build folder, by ``make -j3 signoff SIGNOFF_FLAGS=--release``: synthesis,
every layout stage to GDS, both ECO stages, the hand-off views, the generated
test cases, both whole sign-offs with the release bars, and the own checks.

The rebuilt layout is the layout of R08: the DEF of the closed design and
that of the leakage ECO were byte for byte those of R08, and every figure
that sign-off recorded came out equal, so its record check passed against
``runs/signoff.csv`` without a new record. The README's table needed no
correction.

The first attempt ran the own checks beside the two sign-offs. The
constraints-view check's six sessions took the machine's memory with them,
and the kernel killed the ECO configuration's sign-off after about
55 minutes. The closed design's sign-off and every own check had passed by
then. The ECO configuration's sign-off was run again alone in the same
clone and build, from the same commit, and passed in about 50 minutes.
``make signoff`` now runs the own checks after the sign-offs (commit e3c79f8).

Verdicts::

  SIGNOFF PASS banchory_mc: 30 passed; not applicable: frozen, antenna,
    levels, faults
  SIGNOFF PASS banchory_mc_eco: 31 passed; not applicable: antenna, levels,
    faults

Own checks, in the same run: four-state check, Vt shares, floorplan and
scan targets, scan shift through all eight chains, clock report at SS and
FF, density by region, abstract report (and its failure on the fully
obstructed abstract), and the constraints views at every mode and corner
(largest difference 1.8 ps). All passed.

Delivered views in ``build/views/``: GDS, abstract, timing views at SS, TT
and FF, netlist, SPEF, constraints of ``func`` and ``shift`` at each corner,
and the scan chain list.

Not run in the release: CI (run on commit eef642f, which differs from the
release commit only in documents and excerpts, ``excerpts/ci.txt``), the
worst-path, Liberty-port and leakage reports (run on the R08 build, which the
release reproduced, ``excerpts/worst_paths.txt``, ``excerpts/liberty_ports.txt``,
``excerpts/leakage.txt``).

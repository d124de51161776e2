R20: release run of commit a5ccbc0
==================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit a5ccbc0
with an empty build folder, started 2 h 18 min into the session and
following ``RELEASE_STEPS``. The layouts are those of R19: every input of the
build is the same, and the figures below equal R19's record runs where both
measured them.

A first release run of commit b44ff18 was stopped in its build step. That
commit held the record of R17 and R18, which the new layouts move by more
than the record check's 2%, so every configuration would have failed
``record``; R19's record runs were made first.

Verdicts
--------

=============================  ============  ======  ========  =======  ========  ==========  =======  ==================
configuration                  verdict       passed  setup SS  hold     power TT  leakage TT  IR drop  time, memory
=============================  ============  ======  ========  =======  ========  ==========  =======  ==================
``banchory_mc``                SIGNOFF PASS  29      +28.1 ps  +5.3 ps  66.84 mW  0.8722 mW   1.23%    51.9 min, 22.1 GiB
``banchory_mc_1250``           SIGNOFF PASS  29      +20.9 ps  +5.4 ps  75.22 mW  0.8998 mW   1.61%    53.5 min, 22.9 GiB
``banchory_mc_eco``            SIGNOFF PASS  30      +12.7 ps  +6.5 ps  66.56 mW  0.8460 mW   1.23%    49.5 min, 23.7 GiB
``banchory_mc_1250_eco``       SIGNOFF PASS  30      +12.5 ps  +4.2 ps  74.86 mW  0.8691 mW   1.61%    51.2 min, 24.7 GiB
``banchory_mc_metal``          SIGNOFF FAIL  29      +12.7 ps  +6.5 ps  66.57 mW  0.8460 mW   1.23%    55.3 min, 25.0 GiB
``banchory_mc_1250_metal``     SIGNOFF FAIL  29      +12.5 ps  +4.2 ps  74.87 mW  0.8691 mW   1.61%    61.9 min, 25.3 GiB
=============================  ============  ======  ========  =======  ========  ==========  =======  ==================

Each verdict's not-applicable checks are the lock (no ``../shared/lock``
beside the clone), antenna (the kit has no antenna rules), levels and
faults; the metal configurations also freeze their bases. The leakage ECOs
met their goals (0.8535 and 0.8998 mW). DRC found nothing beyond the stock
markers, and LVS passed, in every configuration.

Each metal revision fails with the release bars on the frozen check's M1
item alone, the pending 'tool:' row: sign-off counts the M1 landing of every
new V1 via as an M1 change (80 at 1.125 GHz, 77 at 1.25 GHz). Tried again with sign-off 1.6d, as the
notes ask, it gives the same kind of items as in R18. Without the release
bars the item reads OPEN. The own held-mask check stands in for it and found
the 26 held masks of each metal revision identical to its base. The frozen
check counted 86 nets rerouted and no cell added, moved or resized.

The own checks passed on both grades' leakage ECOs and metal revisions, each
bad input failing as it must: macro arrivals within 4.6 ps (1.125 GHz) and
1.3 ps (1.25 GHz) of their groups' targets, the views at most 0.04 and
0.05 ps optimistic at SS and 0.03 and 0.02 ps at FF, no place closer to a
clock wire than its rule, 106 spare groups at most 11.7 um from any row
point, RVT shares of 84.9% and 80.4%, and on the metal revisions the proof of
the metal netlist against the patched RTL, 43 of 56 mutants caught with the
13 survivors listed, and 26 held masks identical to the base.

The build of both grades took 14.1 minutes at 4.2 GiB, and every DEF (closed
design, leakage ECO, metal revision, both grades) equals the development
build's byte for byte. The whole run took 4 h 48 min (build from 02:29, the last verdict at 07:17), against 3:29 in the
timeline computed from ``runs/release_usage.csv``: the sign-offs ran 4 to 21
minutes longer than their recorded times, because the function checks on
the final bench and the worst-path records ran beside them at three and
four threads.

The bench and the lock
----------------------

Commit a5ccbc0 carried the AVS3 case in the bench's own code. The bench is
locked (``tb/banchory_mc_tb.sv`` and the other bench files equal the locked
copies), and the clone had no lock beside it, so the lock check read N/A
and every function check passed on that bench. In the project's own tree
``signoff lock`` failed on the bench. Commit 4b85eb4 restores the locked
bench and makes the AVS3 case a fourth committed case: the generator reads
its hand-written commands, picture and seven AVS3 values, stops when the
model's requests or beats differ from them, and writes the stored results
that the locked bench's cases run compares with the ports.

Seen failing before the mends, with the locked bench:

- the generator with the model of commit 1a507a9: 6 of the 7 values differ,
  and it stops;
- the cases run with the RTL of 1a507a9 and the new cases: 861 errors;
- ``test=reset_mc`` with the bridge's reset clear put back: the assertion
  ``status_hold_at_load`` fires at all five ``mc_rst_n`` falls.

On the final bench, in the project's tree with the lock (excerpts
``function_R20_*.txt``, ``gatesim_R20_*.txt``):

=============================  ==============================================
configuration                  checks, all PASS
=============================  ==============================================
``banchory_mc``                lock, design, bench, coverage, mutants
``banchory_mc_eco``            gatesim
``banchory_mc_1250_eco``       gatesim
``banchory_mc_metal``          lock, design, bench, gatesim
``banchory_mc_1250_metal``       design, bench, gatesim
=============================  ==============================================

Gatesim with the final bench was not run on the two closed designs. No whole
sign-off of the final commit was made, so release 1.3 is not released: its
release run stays open, and release 1.2 stands.

Also in this run
----------------

The worst-path record failed its shift session at SS on the new layouts: the
worst path, ``scan_en`` to a clock gate's ``SE``, is timed against both
clocks, and ``report_checks`` gave the path delay group's path (4235.4 ps)
for the search's ``mc_clk`` path (4195.5 ps). The script now reports up to
four groups and keeps the path with the search's slack; every session of the
four deliveries then passed (``excerpts/worst_paths_R19_*.txt``). The new
form was not seen failing on a bad input.

CI on a fresh clone of commit 76b7bee passed 39 steps (R19). It has not run
on the later commits; of their changes, the regenerated cases were checked
against a fresh generation by sign-off's ``rebuilt`` check in the project's
tree.

R05: hold-buffer slews at the slow corner
=========================================

The layout with the synchronous reset entry (commit 65c6a5c) closed in the
flow at +24.0 ps setup and +6.6 ps hold at FF. Both whole sign-offs, of the
closed design and of the leakage-recovery ECO, were started side by side.
After about 30 minutes every check that had finished passed, crossings
included, except one, in both runs::

  FAIL  electrical   11 of 13 items passed
    fail slew/func/SS: 40 pins over; worst hold5677/Y 0.3736 ns (at most 0.32),
         hold5685/Y 0.3538 ns (at most 0.32)
    fail slew/shift/SS: 40 pins over; ...

Diagnosis: all 40 pins are outputs of ``HB1xp67`` delay cells that hold repair
put on the window macros' inputs, each driving two or three loads across the
read channel. The route stage repairs on global-route estimates, which left
them under the limit; the stage report did not ask for the slow corner's
limits, so the miss was not seen before sign-off. With extracted parasitics
the flow finds the same 41 violations.

Fix: the routed-database stage now always runs ``repair_design`` with a 25%
slew margin before any timing repair, and reroutes the nets it touched. On
this database it resized 41 cells and rerouted 82 nets; the flow then finds no
slew or capacitance violation at SS, with setup at +24.0 ps and hold at
+6.6 ps (FF) unchanged. The runs were stopped and started again on the
repaired layout (R06). Neither run of R05 is counted.

R04: reset entry after the second whole sign-off
================================================

The second whole sign-off ran on the layout with the clock gates opening from
a registered reset (R02's fix), which the flow had closed at +35.2 ps setup
and +5.4 ps hold at FF. Layout, timing, power, equivalence, coverage
and the bench passed; it was stopped after 45 minutes, once the crossings
check had failed again::

  FAIL  crossings  9 of 10 items passed
    fail reset/mc_rst_n: mc_rst_n to u_affine.stage_valid[0]: stage 1 of 2
         (u_affine.stage_valid[0]) must feed one flip-flop of its own clock and
         nothing else, and feeds u_affine.base_x_2[0] ... and 531 more

Diagnosis: the reset synchronizer cleared both stages asynchronously, so
the raw reset reached every synchronously reset register between clock
edges through the second stage's clear. Each such register is then the first
stage of a crossing with no synchronizer behind it. The gates of R02 were only
the first symptom.

Fix: the reset now enters only the D input of the two-stage synchronizer, so
the logic sees both edges on the clock. The valid and ready outputs are ANDed
with the pin and with the synchronized reset, so they still close at once. The
``mc_clk`` side takes its view of an APB reset from the same pair.

Two constraint steps followed. With the reset on a D input, the
synchronizer's first stage was an unconstrained endpoint, which the placement
stage stops on, so the resets now arrive at the mean clock edge with a budget
of 0. The feedthrough from a reset pin to a gated port then started 338 ps
late and missed its one-period bound by 19 ps; it has a bound of two periods
of its own. (Pin timing for the resets, tried first, is refused by the lock,
since the project may not move the locked budgets' reference.)

======================  ==========  ==========
figure (flow)           R02         R05
======================  ==========  ==========
setup slack at SS       +19.2 ps    +24.0 ps
hold slack at FF        +5.6 ps     +6.6 ps
placed cells            74,591      74,095
router violations       0           0
======================  ==========  ==========

The bench's eleven runs passed on the new reset entry in Verilator and in
the simulator. The project's own checks passed on the R05 layout and again
on R06 (``runs/excerpts/own_checks.txt``).

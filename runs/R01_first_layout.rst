R01: first layout of the full RTL
=================================

The first synthesis of the complete RTL gave 64,274 cells (interpolator
23,063, gradient and BIO 16,568, blend 12,137). The die came out at
210.6 x 175.5 um for 54% starting utilization. The flow ran to the clock tree
with the constraints as first committed.

Timing did not converge: after the tree the worst slow-corner slack was
-2,122 ps, and repair gave up on 17,840 endpoints (RSZ-9960). Every failing
path started at ``scan_en``::

  Startpoint: scan_en (input port clocked by pclk)
  Endpoint: u_window.u_gate.u_icg (ICG SE), Path Group: path delay
  input external delay 2500.00, data arrival 2834.29, required 761.78, slack -2072.5

The flow leaves ``scan_en`` free in its ``func`` view so that repair sees the
shift paths. The constraints gave it the shift budget of 50% of ``pclk``
(2,500 ps), and the ``pclk`` to ``mc_clk`` crossing bound of one ``mc_clk``
period then applied to every scan flop and clock gate. The path is not real:
``scan_en`` only changes with the clocks stopped, and its budget belongs to
the ``shift`` mode, which is timed on its own.

Fix: in the flow's ``func`` view ``scan_en`` arrives with the clock edge (no
crossing budget); sign-off's ``func`` mode still holds it at 0 and its
``shift`` mode keeps the 50% budget. With a local copy of that change the same
database reached -53 ps after the tree, and the next run (R02) closed.

Global route on the legalized placement showed no overflow; the tightest spot
was the window read channel (115% locally, 1.1% of the die above 100%).

R07: sign-off with the extended bench and the fixed outline
===========================================================

The floorplan stage now takes the outline fixed at RTL freeze instead of
deriving it from the netlist that it is given. On the frozen netlist both give
210.6 x 175.5 um, and the rebuilt floorplan database was identical to the one
of R06, so no later stage ran again and the layout is that of R06. The bench
gained a stalled-output reset, a 2 ns ``mc_rst_n`` pulse, a two-cycle
``presetn``, a latency sweep over every piece type, width and height, and a
replay of the committed test cases. Each passed on the frozen RTL, which is
unchanged.

Both configurations were signed off at commit 069fbb6, side by side with
seven jobs each (about 50 minutes)::

  SIGNOFF PASS banchory_mc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS banchory_mc_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The figures that both runs wrote to ``runs/signoff.csv`` equal those of R06,
so the file did not change. The bench check ran twelve runs (eleven before)
and still reports 33 cycles of latency and 240 cycles for a bi-predicted
16x16 block; coverage and mutants are unchanged.

======================================  ===============  ===============
figure (sign-off)                       closed design    after recovery
======================================  ===============  ===============
setup slack, SS                         +29.9 ps         +16.4 ps
hold slack, FF                          +6.6 ps          +6.6 ps
power on the workload                   66.66 mW         66.44 mW
bench runs                              12               12
======================================  ===============  ===============

``make own-checks`` passed on the delivered layout
(``excerpts/own_checks.txt``), now with the clock report and the placed
density by region. At SS the ``mc_clk`` registers see 307 to 350 ps of
insertion delay (42.6 ps of skew), and the six macro clock pins 199 to
333 ps, so the skew over registers and macros is 151 ps. The earliest macro
is clocked about 110 ps before the registers; sign-off's hold and setup
checks on the macro paths pass with it, and the typical-only macro view makes
those paths estimates. Core utilization at delivery is 59.8%.

Not run again: the layout flow beyond the floorplan stage (its inputs did
not change) and the timing views.

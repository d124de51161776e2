R06: delivery
=============

The layout of commit f65792c, with the timing ECO's slew repair (R05), was
signed off in both configurations, run side by side with four jobs each
(about 80 minutes)::

  SIGNOFF PASS banchory_mc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS banchory_mc_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Both runs wrote their main figures to ``runs/signoff.csv`` (``--record``).
Short excerpts of both reports are in ``runs/excerpts/``.

======================================  ===============  ===============
figure (sign-off)                       closed design    after recovery
======================================  ===============  ===============
setup slack, SS                         +29.9 ps         +16.4 ps
hold slack, FF                          +6.6 ps          +6.6 ps
hold slack, SS                          +15.9 ps         +20.4 ps
TT leakage on the workload              0.867 mW         0.848 mW
power on the workload                   66.66 mW         66.44 mW
static IR drop, worst rail              1.67% (11.7 mV)  1.65% (11.5 mV)
clock latency, skew                     316 ps, 40 ps    316 ps, 40 ps
DRC, router violations                  0, 0             0, 0
cells resized by the ECO                                 6,335
cells added, moved or removed                            0
======================================  ===============  ===============

The recovery changes only threshold flavours (the ``frozen`` check holds
logic, placement, pins, outline and the clock tree to the closed database),
and leakage falls 2.1%. The gain is small because repair had already left
RVT at 70.9% of the cells; the recovery raises it to 79.4%.

The project's own checks on the delivered netlist (``make own-checks``: the
four-state run, the Vt shares, the floorplan and scan targets, and the scan
shift through all eight chains) passed on this layout
(``runs/excerpts/own_checks.txt``): SLVT 6.0%, LVT 14.6%, RVT 79.4%.

IR drop was fed only where the SoC's M8 straps are expected to cross the M7
straps (every 21.6 um), as the specification's grid plan gives. The window
and store macros have a typical timing view only, so paths through them and
their 3 mW each are estimates.

R08: designed macro clocks and decoupling cells
================================================

Up to R07 the clock tree script hung each macro on the tree's nearest leaf
buffer. The macro clock pins then arrived anywhere from 199 to 349 ps at SS
against a register mean of 314 ps, and the two window macros that were
clocked on time had only 14 to 16 ps of hold on their write data at FF,
which hold buffers had made up. Nothing in the documents derived either
arrival.

The clock tree script now clocks each macro group by design. The targets
are offsets from the registers' mean arrival at SS: -95 ps for the four
window macros and -135 ps for the two list-0 stores, derived from R07's
routed macro paths (BANCHORY-MC specification, Clock tree). Each group has a
trunk buffer at the centre of its clock pins and a buffer beside each pin.
The script measures the arrival at every net of the built register tree and
connects the trunk to the candidates nearest the target in turn, keeping the
closest.

The route script now places decoupling cells before detailed routing: beside
every clock buffer and clock gate, and in half of the free sites of the bins
that the filter lanes and the BIO pipeline fill (BANCHORY-MC specification,
Floorplan). The timing ECO keeps them and replaces only the plain fill.

Two attempts failed on the way. A single trunk buffer driving all four
window clock pins put the pins 90 to 110 ps after its output, because the
40 um wires into 25 fF pins are slow on ASAP7's thin metal; the buffer beside
each pin fixed it. The first decoupling script keyed rows by their height
alone, so rows that a macro splits shared one key, and 5,744 cells landed
outside rows; each row now keeps its own extent.

Macro paths
-----------

From the routed final databases with the flow's extraction, project
constraints, late arrivals (``excerpts/macro_paths.txt``). Each figure is the
least over the group's macros, in ps.

=====================================  ==============  ==============  ==============  ==============
figure                                 window, R07     window, R08     stores, R07     stores, R08
=====================================  ==============  ==============  ==============  ==============
register mean arrival, SS              313.8           323.1           313.8           323.1
macro clock arrival, SS                238.4 to 349.1  214.7 to 215.8  208.9 to 240.4  181.9 to 183.1
target, SS                             none            228.1           none            188.1
write setup slack, SS                  197.3           196.3           158.4           124.3
read setup slack, SS                   568.1           678.2           420.5           452.5
write hold slack, FF                   13.8            63.9            51.6            71.1
read hold slack, FF                    119.3           98.1            126.4           107.4
read hold slack, SS                    69.5            32.2            78.1            51.3
=====================================  ==============  ==============  ==============  ==============

Both groups came out within 13 ps of their targets (the window group early,
because the placement estimate at the tree stage put it 9 ps early), and the
arrivals within each group match within 1.2 ps. Write hold at FF, the least
margin of R07 (14 ps), is now 64 ps. The derivation left out read hold at SS
(the read-hold row at SS is from ``make worst-paths``, added later): the
macros' typical-only view gives the same clock-to-output at SS as at FF, so
an early macro clock costs read hold at SS in full. It is now the least macro
margin, 32 ps on the window macros against 70 ps in R07. Sign-off passes, and
the weakness is listed in the README. With the macros off the
leaf buffers, the register skew at SS fell from 42.6 to 23.5 ps
(``excerpts/clock_report.txt``).

Layout
------

=====================================  ============  ============
figure (flow reports)                  R07           R08
=====================================  ============  ============
cells after routing                    74,095        73,615
setup slack, SS, closed design         +24.0 ps      +27.5 ps
setup slack, SS, after recovery        +10.3 ps      +10.5 ps
hold slack, FF                         +6.6 ps       +6.1 ps
router markers                         0             0
decoupling cells                       none          11,522
decoupling area, capacitance           none          1,808 um2, 31.2 pF
=====================================  ============  ============

Of the 31.2 pF, 3.6 pF stand beside the 1,267 clock buffers and gates (all
the free sites that touch them allowed) and 27.6 pF in 126 array bins. The
decoupling cells take no standard-cell area by sign-off's count, and no
leakage in any power figure, because the kit gives them no power view. The
delivered netlist has 333 fewer hold buffers (4,536) and 261 fewer setup
repair buffers (729) than R07's, and eight more clock buffers (the two
trunks and six pin buffers).

Not measured: dynamic drop, with or without the decoupling cells. Neither
sign-off nor the flow has a dynamic analysis.

Sign-off
--------

Both configurations were signed off at commit 616a85c, side by side with
seven jobs each (about 80 minutes), with ``--record``::

  SIGNOFF PASS banchory_mc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
  SIGNOFF PASS banchory_mc_eco: 30 passed; not applicable: antenna, levels,
    faults, record

Both runs include the outline goal (36,960 um2) and the rebuilt check of the
committed test cases and power sources, which the layout does not change.
The ECO run's leakage goal is now sign-off's own figure for the closed
database, 0.870 mW, and the ECO reached 0.852 mW.

======================================  ===============  ===============  ===============
figure (sign-off)                       R07, closed      R08, closed      R08, after ECO
======================================  ===============  ===============  ===============
setup slack, SS                         +29.9 ps         +34.6 ps         +14.9 ps
hold slack, FF                          +6.6 ps          +6.0 ps          +6.7 ps
hold slack, SS                          +15.9 ps         +21.4 ps         +20.7 ps
mean ``mc_clk`` arrival at SS           316 ps           325 ps           325 ps
register skew at SS, own clock report   42.6 ps          23.5 ps          23.5 ps
power on the workload                   66.66 mW         66.63 mW         66.45 mW
leakage at TT                           0.867 mW         0.870 mW         0.852 mW
static IR drop                          1.67%            1.67%            1.67%
======================================  ===============  ===============  ===============

The sign-off's rtl check now leaves 2,044 of 46,652 compare points (in
``u_affine.product_hx`` and others) to 20,000 random cycles, against 2,073 in
R07. CI proves the synthesized netlist equal to the RTL, and sign-off's
equiv check proves the final netlist equal to the synthesized one, so every
point is covered by a proof across the two steps. A direct proof of the
delivered netlist against the RTL was tried once and ended undecided after
its 900 s budget, with 578 compare points open.

Sign-off's rebuilt check was seen to fail once, in a scratch clone with one
committed test case edited (``excerpts/rebuilt_bad_case.txt``).

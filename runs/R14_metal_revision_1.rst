R14: metal revision 1 in both grades
====================================

Metal revision 1 (``ID`` 0x4D43_0101, ``STATUS`` bits ``rows_wait`` and
``output_wait``) made on R13's delivered databases of both grades, first from
commit 4bbf6bf (the change table, the layout stages and the netlist script)
and again from commit d966adb, which keeps the port buffers; one grade after
the other. The RTL and bench patches were
checked first on the simulator, and the metal netlist of each grade was
proved against the patched RTL before the layout stage ran.

Patched RTL and bench
---------------------

The patched bench runs the new sequences inside ``test=registers``,
``test=reset_mc`` and ``test=reset_apb``, since sign-off allows twelve runs
and the base already has twelve. All twelve runs pass on the patched RTL (3.5 s
together in the simulator that sign-off uses); the three changed runs fail on
the base RTL (59, 508 and 232 errors: the ``ID`` value and ``rows_wait``
reading 0).

``make metal-mutants`` wrote 60 mutants of the eight new registers (each bit
stuck at 0 and at 1, each load enable, clear and read gate inverted or
dropped) and ran the three changed runs on each. 45 were caught. The 15
survivors are listed with their reasons in ``eco/metal_1_mutants.txt``: the
``output_wait`` holding bit's enable inverted or dropped and its copy's enable
dropped (the bit only becomes newer than ``busy``, within the documented lag),
the copies' ``presetn`` clear dropped (``mc_alive`` clears them one cycle
later, while no read completes), and the read data registers' clear, respond
and write terms dropped (they change ``apb_prdata`` only outside a read's
access phase). Two survivors of the first bench (the copies' ``mc_alive``
clear dropped) are caught by a sweep of ``mc_rst_n`` over the six ``pclk``
cycles of the status transfer that was added to ``test=reset_mc``. The check
fails when a listed survivor is caught, when an edit's text is not found, and
when no mutant runs; each was seen.

Netlist and proof
-----------------

``scripts/metal_netlist.py`` applied the table (132 connections on 45 spares,
8 flops and 37 gates in 7 groups, 42 new nets, 3 ports moved) to each grade's
synthesized netlist in 11 s. ``make metal-equivalence``:

==============================================  ==========  ==========
proof                                           1.125 GHz   1.25 GHz
==============================================  ==========  ==========
patched RTL against its synthesized netlist     equivalent  equivalent
                                                44 s        42 s
that netlist against the metal netlist          equivalent  equivalent
                                                13 s        13 s
metal netlist with STATUS bits 1 and 2 swapped  refused     refused
                                                618 s       680 s
==============================================  ==========  ==========

Layout
------

``flow/metal_eco.tcl`` applied the same table by query to the leakage ECO's
database, and ``flow/metal_route.tcl`` routed the changed nets in a scratch
session from the patched DEF with every other net held as special wiring:

=============================================  ==================  ==================
figure                                         1.125 GHz           1.25 GHz
=============================================  ==================  ==================
nets held as special wiring                    77,358              78,520
nets rerouted (42 new, 7 tie, 3 moved ports,   78, and 1 joined    79
3 old port nets, the rest gaining a pin)       by a branch
new wiring M2 / M3 / M4 / M5 (um)              16 / 16 / 615 /     19 / 17 / 601 /
                                               377                 383
new vias V1 / V2 / V3 / V4                     275 / 269 / 232 /   276 / 269 / 230 /
                                               237                 201
scratch routing                                21 s, 0 violations  21 s, 0 violations
DRC of the final database                      0                   0
changed masks (``make metal-masks``)           M2 to M5, V1 to V4  M2 to M5, V1 to V4
unchanged masks                                M1, V0, V5, M6,     the same
                                               V6, M7, every base
                                               layer and pin
=============================================  ==================  ==================

In the 1.125 GHz grade ``beat_credit``'s net had an M6 jog, so it kept its
wiring and the new pin was joined by a branch to ``hold10042/A``. Two router
markers of the scratch session sat on that branch's anchor, where the base via
and the branch belong to different nets in that session only; the final
database is clean. ``make metal-bad`` saw each step fail once: the table
stage on a line that names no spare, the splice on an unrouted patched DEF,
and the mask listing on a GDS cut at 1 MB.

Two weaknesses were seen. Held as special wiring, the clock nets lose their
double-spacing rule in the router, and 45 new wires in each grade sit closer
to a clock wire than the rule (4 and 5 such places in the base). The
extracted coupling is in the timing below: some clock leaf nets gain up to
0.77 fF (21%), and hold at FF is unchanged. The router also leaves its M2 and
M3 guides and takes 97% of the new wire on M4 and M5, which costs about 1,000
vias a grade; the cause was not found.

New paths
---------

Worst path into each new endpoint from the worst-path record of each second
metal layout (``make DELIVERY=metal WORST_PATHS_STAGE=metal worst-paths``),
setup at SS and hold at FF in ``func`` (ps); the full paths are in
``runs/excerpts/worst_paths_metal*.txt``:

========================================  ================  ================
endpoint                                  1.125 GHz         1.25 GHz
                                          setup / hold      setup / hold
========================================  ================  ================
``spare_66_flop0/D`` (``pred_valid``      560.5 / 67.1      496.3 / 59.3
copy)
``spare_39_flop0/D`` (``rows_wait``       320.6 / 51.0      210.1 / 48.1
holding bit)
``spare_38_flop0/D`` (``output_wait``     309.6 / 49.7      205.6 / 51.6
holding bit)
``spare_45_flop1/D``, ``spare_44_flop1``  643.5 / 61.6      558.9 / 58.1
(copies, ``pclk``)
read data registers (``pclk``)            1,790.7 / 61.0    1,744.3 / 59.7
``apb_prdata[0]`` to ``[2]``              2,197.0 / 77.9    2,178.3 / 70.2
========================================  ================  ================

On the first layouts, where ``apb_paddr`` fed the decode ahead of its port
buffers, the read data registers had 34.9 ps of hold in both grades; behind
the buffers they have 61.0 and 59.7 ps.

The worst setup and hold of the whole design are those of the base in both
grades, and every session of the record passes.

First layouts and sign-off
--------------------------

The first metal layouts joined the spares straight to the ports: the
decode's inputs to the nets of ``apb_paddr[2]`` to ``[4]`` ahead of their
input buffers, and the three OR gates to ``apb_prdata[0]`` to ``[2]`` in place
of their output buffers. Sign-off's whole run of the 1.125 GHz metal
configuration then gave 28 checks passed, ``frozen`` open on the listed M1
item, and two failures:

::

    FAIL  electrical   12 of 13 items passed, 1195 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_paddr[2],
            apb_paddr[3], apb_paddr[4], apb_prdata[0], apb_prdata[1] and 1 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for banchory_mc_metal: run once with --record, and commit it

The 1.25 GHz run showed the same port failure and was stopped after 19
checks (the others passed) to make room for the fix. The layout stage now
keeps every port's buffer: a spare that reads an input port joins the net
behind the port's buffer, and a spare that drives an output port drives the
input of that port's buffer, whose old input net becomes the ``was_`` net.
The first try matched buffers by the name ``BUF*`` and found none, since hold
repair had made the APB port buffers ``HB1xp67`` delay cells; the rule now
takes either. The synthesized metal netlist has no port buffers and is
unchanged.

Sign-off of the second layouts
------------------------------

``signoff run`` with ``--only electrical,frozen,equiv,lvs,slack,crossings,structure,routing``
on each grade's second metal layout (a whole run did not fit in the time
left; the first 1.125 GHz run of this set was killed for memory beside CI and
ran again alone):

==============================  ================  ================
check (sign-off)                1.125 GHz         1.25 GHz
==============================  ================  ================
electrical (port buffers too)   pass, 13 of 13    pass, 13 of 13
equiv (metal netlist)           pass              pass
lvs                             pass              pass
slack, setup / hold             +15.4 / +5.9 ps   +16.1 / +7.3 ps
crossings (holding spares)      pass, 11 of 11    pass, 11 of 11
structure, routing              pass              pass
frozen                          open: M1 only     open: M1 only
cells added / removed /         0 / 0 / 0 / 0     0 / 0 / 0 / 0
resized / moved
nets rerouted                   87                87
M1 items (new V1 landings)      85                85
==============================  ================  ================

The slack of the metal revisions equals that of their bases, since no new path
comes near the base's worst. The first 1.125 GHz whole run, on the first
layout, also passed bench, coverage, mutants, gatesim, rtl, power, ir, drc,
sdc and the other timing checks, with setup +15.4 ps, hold +5.9 ps, 66.71 mW
on the workload, leakage 0.8535 mW and 1.18% static drop
(``runs/excerpts/signoff_R14_first_banchory_mc_metal.txt``).

The ``frozen`` check's M1 item counts the M1 landing of every new V1 via on a
spare's pin as an M1 change, although each landing lies inside the pin and
the M1 mask is unchanged by the mask listing. It stands in
``signoff/pending`` as a fault of the sign-off command, so the metal
configurations read SIGNOFF OPEN at best, not PASS.

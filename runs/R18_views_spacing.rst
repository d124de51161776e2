R18: timing views, clock spacing of the metal wiring, leakage ECO
==================================================================

Both grades laid out from release 1.1's RTL with the flow of R17 build 3 up
to the closed design (the same taps, trunks and delay stages, cell counts and
flow slack), then the leakage ECO, the views and metal revision 1 made again
with the changes below.

Timing views
------------

Release 1.2's port comparison showed the 1.125 GHz SS view's clock-to-output
of ``ref_row_ready`` and ``pred_data[3]`` 17 to 23 ps shorter than flat
timing without derates, ``cmd_ready`` 8.4 ps shorter, and the 1.25 GHz
view's ``ref_req_valid`` 2.9 ps shorter. The view was right in those terms.
The comparison had looked the view up at the 4 fF external load, while the
load axis of a view's output table is the total load on the port's net,
the output pin's own capacitance included. On the ``HB1xp67`` cells that
hold repair had put in as port buffers the delay rises steeply with load:

=========================  ========  ===========  ==============  ======
port, grade                pin cap   view at      view at 4 fF    error
                           (fF)      4 fF (ps)    + pin cap (ps)  (ps)
=========================  ========  ===========  ==============  ======
``ref_row_ready``, 1125    2.328     556.98       579.72          22.7
``pred_data[3]``, 1125     1.880     671.69       690.12          18.4
``cmd_ready``, 1125        1.025     565.81       575.88          10.1
``ref_req_valid``, 1250    0.402     576.11       579.99          3.9
=========================  ========  ===========  ==============  ======

Looked up at 4 fF plus the pin, ``ref_row_ready`` reads 579.72 ps against
579.71 ps of flat timing without derates. R15's probe had set the external
load to the index value and counted the pin twice.

Measured arc by arc, the model writer carries the constraints' derates in
the setup and hold arcs only (``cmd_valid`` setup at SS: -86.16 ps in the
view, -86.28 ps flat with derates, -108.41 ps without). Its clock-to-output,
reset-gating and clock tree tables are bare, late and early, so at FF the
view's minimum clock-to-output was 14 ps later than derated flat timing,
optimistic for hold at the top. The view generation now scales those tables
by the constraints' own factors (late 1.05, early 0.95, read back from the
timer) and stops if cell and wire derates differ. The top level must not
derate the block again (integration guide, Timing views).

``make view-ports`` times the flat layout at every index point of every
table of each constrained bit, late at SS and early at FF, under the view's
own conditions, and fails where a view is more than 2 ps optimistic:

=======================================  ==========================  ==========================
views                                    SS                          FF
=======================================  ==========================  ==========================
release 1.2, base and metal revision,    FAIL, 352 arcs each, worst  FAIL, 352 arcs each, worst
both grades (8 views)                    44.7 to 44.8 ps             21.8 to 22.4 ps
R18 bases, both grades                   PASS, worst 0.04, 0.05 ps   PASS, worst 0.03, 0.02 ps
R18 metal revisions, both grades         PASS, worst 0.04, 0.05 ps   PASS, worst 0.03, 0.02 ps
SS view with ``pred_data[37]`` 5 ps      FAIL on that bit only
early (``view-ports-bad``)
=======================================  ==========================  ==========================

A run of the check takes about 10 s a view in the router's timer and 10
minutes in OpenROAD, where each change of clock slew or load costs a full
update.

Metal route and the clock rule
------------------------------

In release 1.2 the scratch session held every other net as special wiring.
The global route planned the new wire on all four layers (M2 99 um, M3 161,
M4 512, M5 233 on the new 1.25 GHz base), but the detailed router lifted each
M2 guide segment to M4 and each M3 segment to M5 in its first pass, with no
violation to clear; the guides were byte-identical with the nets held as
fixed regular wiring, under which the router follows them. Held as special
wiring the clock nets also lost their double-spacing rule. Held as fixed
wiring they kept it only in part (one new M5 wire on the track beside
``clknet_0_pclk`` in a trial), so each held clock shape on M2 to M5 is now
also an obstruction at the rule's spacing. The splice fails if any held
net's wiring differs from the patched DEF (``metal-bad-held``: one wire
moved by one track).

On the new 1.125 GHz base the route first failed with no access point for
``u_registers.u_status_gate.u_icg/ENA``. The change gives that enable net a
branch from its new pins to the clock gate's enable pin, which is 18 nm
wide and carries the parent net's V1 via; in the scratch session that via
belonged to another net and shut the pin in. Handing only the via to the
branch made the router add a second V1 on the pin, 1 nm outside it, which
the held-mask check caught as an M1 change. The branch now ends on the
parent's via, which becomes the branch's own metal in the session.

=========================  ================  ===============  ================  ===============
new wiring                 1.2, 1.125 GHz    R18, 1.125 GHz   1.2, 1.25 GHz     R18, 1.25 GHz
=========================  ================  ===============  ================  ===============
M2 / M3 (um)               18.3 / 18.6       137.5 / 233.5    18.9 / 17.5       147.4 / 207.9
M4 / M5 (um)               615.5 / 368.1     479.5 / 143.7    601.4 / 375.5     474.4 / 180.4
share on M4 and M5         96.4%             62.7%            96.4%             64.8%
V1 / V2 / V3 / V4          290/283/249/239   293/299/152/66   291/283/251/205   298/305/140/66
vias                       1,061             810              1,030             809
=========================  ================  ===============  ================  ===============

The remaining share on M4 and M5 is the global route's own layer choice,
which plans 71 to 74% there.

Clock spacing
-------------

``make clock-spacing`` measures every wire of the nets with the tree's rule
(20 nets at 1.125 GHz, 22 at 1.25 GHz) against other nets' wiring, special
wiring, ports and cell pins, and lets off tapered wire within 0.1 um of the
clock net's own pins. On a second reading with KLayout's DEF reader of the
1.125 GHz metal revision of release 1.2, with every taper held, the same 22
places came out at the same distances.

=============================  =========  =========
layout                         1.125 GHz  1.25 GHz
=============================  =========  =========
release 1.2 base               0          0
release 1.2 metal revision     1 (FAIL)   2 (FAIL)
R18 base                       0          0
R18 metal revision             0          0
=============================  =========  =========

Each of release 1.2's places is new M4 wire of the status clock gate's
enable, 0.024 um from ``pclk`` or ``clknet_0_pclk`` where the rule asks
0.048 um. The plan's 45 places a grade do not follow from the rule: holding
every net of clock use, leaf nets without the rule included, to it gives
45 more places in the 1.125 GHz metal revision than in its base, and 41 at
1.25 GHz. The 4 and 5 places in the bases were not found: holding tapered
wire near the pins as well gives 0 and 5. Neither the router's check nor
sign-off measures the rule (sign-off holds such nets to the LEF's spacing
and says so).

Leakage ECO
-----------

The first whole sign-off of the 1.125 GHz leakage ECO on R17's base failed
its leakage goal (0.8562 mW against 0.8535 mW). The ECO's 60 ps and 30 ps
steps had swapped nothing: their 6,671 and 5,692 candidates, swapped at once,
missed timing beyond what eight rounds of take-backs mend, and the step was
undone whole. A step that misses is now tried again in halves, cells of more
slack first, down to groups of 250:

=====================  ==========================  ==========================
flow figures           1.125 GHz                   1.25 GHz
=====================  ==========================  ==========================
swaps at 60 / 30 ps    0 / 0, then 3,660 / 736     0 / 0, then 4,545 / 1,336
TT leakage after ECO   0.8510, then 0.8420 mW      0.8840, then 0.8700 mW
setup at SS after ECO  +10.5, then +10.0 ps        +10.0 ps
=====================  ==========================  ==========================

Slack kept at 10 ps by the ECO let it slow the paths into the macros: with
the halved steps the 1.125 GHz stores' write setup at SS fell from 47.6 to
29.2 ps (own worst-path record), on about ten cells of those paths. The ECO
now keeps every macro input at 50 ps of setup slack at SS, or at its closed
figure where that is less. The 1.125 GHz stores' write setup then reads
120.7 ps at the same flow leakage (0.8420 mW); in the 1.25 GHz grade the
floor did not bind (54.6 ps), and its ECO came out byte for byte as before.
Each macro's four margins after the final ECO are in
``excerpts/worst_paths_R18_eco*.txt``; the least are 44.2 ps (1.125 GHz
window read hold at SS) and 50.5 ps (1.25 GHz window read hold at SS), as
in R17.

Sign-off
--------

Whole runs at seven jobs, each beside own-check runs or CI at four threads
(development runs, without the release bars; excerpts in
``excerpts/signoff_R18_*.txt``):

============================  ============  ======  ========  =======  ========  ==========  =======  ==================
configuration                 verdict       passed  setup SS  hold     power TT  leakage TT  IR drop  time, memory
============================  ============  ======  ========  =======  ========  ==========  =======  ==================
``banchory_mc_eco``           SIGNOFF PASS  31      +13.9 ps  +5.9 ps  66.62 mW  0.8462 mW   1.45%    37.2 min, 24.4 GiB
``banchory_mc_1250_eco``      SIGNOFF PASS  31      +11.8 ps  +6.8 ps  75.28 mW  0.8758 mW   1.65%    29.9 min, 23.9 GiB
``banchory_mc_metal``, first  SIGNOFF OPEN  30      +13.9 ps  +5.8 ps  66.63 mW  0.8462 mW   1.45%    41.9 min, 23.5 GiB
``banchory_mc_metal``         SIGNOFF OPEN  30      +13.9 ps  +5.8 ps  66.63 mW  0.8462 mW   1.45%    36.3 min, 24.0 GiB
``banchory_mc_1250_metal``    SIGNOFF OPEN  30      +11.8 ps  +6.8 ps  75.28 mW  0.8758 mW   1.65%    41.4 min, 24.2 GiB
============================  ============  ======  ========  =======  ========  ==========  =======  ==================

The first 1.125 GHz metal layout was made on the ECO before its macro
floor. The delivered one, which differs from it only by the ECO's swaps on
the macro input paths, was signed off at the end of R18 on a quiet machine:
SIGNOFF OPEN, 30 passed, open only on the frozen item, with the same
figures (+13.9 ps setup, +5.8 ps hold, 0.8462 mW leakage; 36.3 minutes,
24.0 GiB). Each metal
configuration is open on the frozen M1 'tool:' item alone (79 landings at
1.125 GHz, 85 at 1.25 GHz), tried again with sign-off 1.6d.

The own checks (``make own-checks``, with ``DELIVERY=metal`` for the metal
revisions) passed on both grades' delivered bases and metal revisions,
each bad input failing as it must (the 1.125 GHz base's a second time, on
the ECO with its macro floor).

A build from a fresh clone of commit c1108eb, both grades side by side at
three threads each, took 9.4 minutes and gave DEFs byte for byte equal to
the development build's closed designs, leakage ECOs and metal revisions.

Release schedule
----------------

Each job's wall time and peak memory (resident, summed over its processes,
sampled every 2 s) were recorded as it ran: the sign-offs above beside
own-check runs or CI (the delivered 1.125 GHz metal revision alone), the build beside a sign-off and an own-check run, and the
closed designs in R17, each beside another sign-off. ``runs/release_usage.csv``
holds them, and ``make release-timeline`` computes the release run from them:

::

  step   start    end  peak GiB  threads  jobs
  1       0:15   0:24       3.8        6  build (9 min, 3.8 GiB, R18)
  2       0:24   1:19      40.3       14  banchory_mc (45 min, 19.8 GiB, R17), banchory_mc_1250 (55 min, 20.5 GiB, R17)
  3       1:19   1:56      34.5       11  banchory_mc_eco (37 min, 24.4 GiB, R18), own-1125-eco (17 min, 10.1 GiB, R18)
  4       1:56   2:26      34.2       11  banchory_mc_1250_eco (30 min, 23.9 GiB, R18), own-1250-eco (16 min, 10.3 GiB, R18)
  5       2:26   3:02      34.1       11  banchory_mc_metal (36 min, 24.0 GiB, R18), own-1125-metal (18 min, 10.1 GiB, R18)
  6       3:02   3:44      34.4       11  banchory_mc_1250_metal (41 min, 24.2 GiB, R18), own-1250-metal (20 min, 10.2 GiB, R18)
  end 3:44 after the session starts, bar 7:00
  release_timeline: PASS

``make signoff`` with ``RELEASE_STEPS`` cut to one step (the 1.125 GHz
base's own checks) and its verdict list cut to match ran the timeline, the
step and the verdicts through to a pass (15.2 minutes, 10.1 GiB); the whole
schedule has not run yet.

Two leakage ECOs side by side would peak at 48.3 GiB, over the bar of
42 GiB (48 GiB less a margin of 6), and are not paired
(``make release-timeline-bad`` shows that step failing). The schedule leaves
cores idle beside each leakage ECO and metal revision rather than run two
sign-offs at once.

Not run
-------

The TT views and the shift
mode's constraints were not compared with flat timing. The closed designs
were not signed off again: they come from the same flow and settings as
R17's build 3, with the same taps and trunks, cell counts and flow slack
(+21.2 and +21.4 ps setup, +6.0 and +7.2 ps hold at FF).


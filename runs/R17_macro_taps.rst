R17: macro clock taps by trial route
====================================

Both speed grades laid out again from release 1.1's RTL with the tree script
of commit 44d9cc2, which taps each macro group by its arrival on a trial
global route instead of the placement estimate, with targets set in the
extracted measure (offset from the ``mc_clk`` registers' mean arrival at SS,
late, rising, without derates). Three builds were made, each of both grades
side by side at six threads, into a scratch build folder.

Cause
-----

In release 1.2 (run R13's layout, rebuilt byte-identical in R16) the tree
script placed the 1.25 GHz stores 6 ps from their target, measured on
placement parasitics with the derates, by tapping the tree's root 230 um
away. The own clock report of the same layout, extracted and without
derates, has them 176 to 178 ps before the register mean, 52 ps earlier than
the target of -125 ps. The placement estimate takes the long trunk short, the
register mean was measured once, before the taps loaded the tree, and the
script accepted 25 ps of error.

A first build with a plain trial route (global route, then the estimate from
its wires) still missed: the trial read every clock arrival 9 to 12% late
against extraction, and the macro offsets differed from the extracted ones
by up to 11.4 ps. Comparing the trial route's SPEF with the extracted SPEF
of the same tree showed why:

=====================================  ==================  ==================
clock nets, trial against extraction   1.125 GHz           1.25 GHz
=====================================  ==================  ==================
nets compared                          796                 1,275
wire capacitance                       1.205               1.182
wire resistance                        1.110               1.105
register mean, trial / extracted       379.3 / 346.0 ps    388.7 / 345.4 ps
=====================================  ==================  ==================

The trial now takes the platform's layer values for M2 to M7 with the
factors 0.84 (capacitance) and 0.90 (resistance), and restores them after
the taps are chosen. With that the register mean of the trial came within
2 to 7 ps of extraction.

Taps
----

Each group's candidates are every net of the built tree with no stage or
with a chain of one to three ``BUFx2``, ``BUFx3``, ``BUFx4`` or ``BUFx12``
buffers beside the trunk driver, ranked by estimated arrival. The ten best
are routed in turn by incremental global route and measured, then the trunk
driver's size is chosen among six LVT buffers the same way. The two groups
load the same tree, so the search repeats up to three times.

============================  ===========  =============  ============  =============
build                         grade        trial offsets  extracted     largest gap
                                           (ps)           offsets (ps)  (ps)
============================  ===========  =============  ============  =============
1, no RC factors              1.125 GHz    window -97,    window -97,   10.9
                                           store -116     store -105
1, no RC factors              1.25 GHz     window -103,   window -92,   11.4
                                           store -135     store -132
2, RC factors                 1.125 GHz    window -94,    window -100,  6.9
                                           store -112     store -112
2, RC factors                 1.25 GHz     window -103,   window -100,  3.1
                                           store -138     store -138
3, tolerance 3 ps, trunk      1.125 GHz    window -98,    window -99,   1.7
sizes                                      store -112     store -111
3, tolerance 3 ps, trunk      1.25 GHz     window -103,   window -100,  3.1
sizes                                      store -138     store -138
============================  ===========  =============  ============  =============

The tolerance is 10 ps less the largest gap seen (6.9 ps in build 2), so
3 ps. In build 2 the 1.125 GHz window group missed it by 0.2 ps on the trial
route, and the script stopped; the trunk sizes and the ``BUFx3`` and mixed
chains of build 3 gave it a finer step. Build 3's taps:

=========  ========  =====================  ===============================  ==========
grade      group     tap                    delay stages                     trunk
=========  ========  =====================  ===============================  ==========
1.125 GHz  windows   ``clknet_1_0_0``       ``BUFx2``, ``BUFx4``             ``BUFx12``
1.125 GHz  stores    ``clknet_2_2__f``      none                             ``BUFx12``
1.25 GHz   windows   ``clknet_1_0__f``      three ``BUFx2``                  ``BUFx12``
1.25 GHz   stores    ``clknet_1_0__f``      none                             ``BUFx12``
=========  ========  =====================  ===============================  ==========

Every macro of build 3 arrives within 3.6 ps of its group's target in the
extracted delivered layout (own clock report). The 1.25 GHz grade's build 2
and build 3 chose the same taps and gave the same layout.

Macro margins
-------------

Worst-path record (``make worst-paths``) of the delivered layouts, least of
each group, release 1.2 against build 3 (ps):

==================  ========  ========  ========  ========  ========  ========
group, grade        read      read      write     write     read      write
                    setup SS  hold SS   setup SS  hold SS   hold FF   hold FF
==================  ========  ========  ========  ========  ========  ========
stores, 1125, 1.2   424.2     95.7      57.5      153.0     132.0     55.2
stores, 1125, R17   408.6     96.9      47.6      155.1     132.0     55.7
windows, 1125, 1.2  654.7     44.6      114.9     160.7     106.7     49.7
windows, 1125, R17  654.1     44.2      129.6     161.1     104.1     54.7
stores, 1250, 1.2   409.2     23.1      19.3      204.5     89.7      81.0
stores, 1250, R17   343.1     61.6      54.6      171.3     111.3     61.1
windows, 1250, 1.2  578.1     53.6      56.5      145.8     108.3     42.7
windows, 1250, R17  563.8     50.5      120.4     145.0     97.2      53.5
==================  ========  ========  ========  ========  ========  ========

The 1.25 GHz stores' write setup at SS rose from 19.3 to 54.6 ps and their
read hold at SS from 23.1 to 61.6 ps, near the 58 ps that the derivation
expects for both binding margins. The 1.125 GHz stores' write setup fell by
10 ps with the offset unchanged (-116 ps in the record's derated measure in
both), so the change is in the new layout's write paths, not the clock. The
least macro margin of each grade is 44.2 ps (1.125 GHz window read hold at SS)
and 50.5 ps (1.25 GHz window read hold at SS). Per-macro figures at SS and FF
are in ``runs/excerpts/macro_margins_R17.txt``.

Sign-off
--------

Whole sign-off runs of build 3's closed designs, at seven jobs each, side
by side with one other run (development runs, not with the release bars):

======================  ============  ======  ========  =======  ==========  =========  ==========
configuration           verdict       passed  setup SS  hold     power at    leakage    time, peak
                                                                 TT          at TT      memory
======================  ============  ======  ========  =======  ==========  =========  ==========
``banchory_mc``         SIGNOFF PASS  30      +28.6 ps  +5.9 ps  66.92 mW    0.8729 mW  45.3 min,
                                                                                        19.8 GiB
``banchory_mc_1250``    SIGNOFF PASS  30      +27.8 ps  +7.1 ps  75.58 mW    0.9076 mW  55.1 min,
                                                                                        20.5 GiB
======================  ============  ======  ========  =======  ==========  =========  ==========

Both closed figures of leakage lie above release 1.2's delivered ones
(0.8535 and 0.9026 mW), which are therefore the leakage ECOs' goals. The
leakage ECOs' sign-offs and the metal revisions on these bases belong to
run R18. The metal route of the 1.125 GHz grade failed on the new base
(the router found no access point for the status clock gate's enable pin
in the scratch session); R18 records its cause and fix.

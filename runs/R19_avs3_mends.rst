R19: both grades laid out again with the AVS3 mends
===================================================

The RTL and the reference model were mended in four places where they did
not follow the AVS3 decoding process or the status crossing's rule (commit
0629545), and both grades, their leakage ECOs and metal revision 1 were laid
out again from it with the flow of R18.

The mends
---------

================================  ==========================================  ==========================================
place                             before                                      after
================================  ==========================================  ==========================================
affine corner subblocks           every subblock took its vector at its       the top-left, top-right and (six
(``mc_affine_motion``)            centre ``(sx + 4, sy + 4)``                 parameters) bottom-left 8x8 subblocks take
                                                                              it at ``(0, 0)``, ``(W, 0)`` and ``(0, H)``,
                                                                              which give ``v0``, ``v1`` and ``v2``; the
                                                                              position registers are 8 bits wide
affine vector rounding            ``(v + 64) >> 7`` whatever the sign         ``(v + 63) >> 7`` for a negative sum, which is
                                                                              AVS3's ``-((-v + 64) >> 7)``
first stage of a 2-D              ``A = sum >> 2`` on every row               ``A = (sum + 2) >> 2`` where the vertical phase
interpolation (``mc_filter_lane``)                                            is fractional, ``sum >> 2`` where it is 0
status holding register           cleared at the third ``mc_clk`` edge after  no reset: loaded only when a transfer is
(``mc_register_bridge``)          ``mc_rst_n`` falls, while the ``pclk`` side  loaded, so a capture under way reads the last
                                  may still capture it                        copy; metal revision 1's two holding bits the
                                                                              same
================================  ==========================================  ==========================================

The reference model changed with the RTL, and the three committed cases were
written again by it. The cases run now ends with an AVS3 case whose seven
window requests and beats were typed in from the AVS3 reference software's
rules (HPM ``com_affine_mc_l``, ``com_mv_rounding_s32``, ``com_mc_l_nn`` and
``com_mc_l_n0``), so that the model is held to AVS3 as well as the ports to
the model. Before the mends six of the seven values were wrong, in the model
and at the ports alike (12 errors), and the new assertion that
``status_hold`` changes only at a load fired at each of the five ``mc_rst_n``
falls of ``test=reset_mc``; sign-off's bench step failed on both runs
(14 of 16 items). With the mends all twelve runs pass, in the simulator and
in sign-off's bench step, on the base and on metal revision 1's patched
copy. The same assertion on metal revision 1's ``wait_hold`` fired 20 times
in ``test=reset_mc`` on the old patch.

In the metal change table the two inverters that fed the holding bits'
multiplexers took their reset term from the ``D`` input of ``status_req``;
they now take the stall level on both inputs. The load-only assertion
catches both enable mutants of the ``output_wait`` holding bit, which had
been listed survivors: ``make metal-mutants`` gives 56 mutants, 43 caught,
13 survived and listed (``eco/metal_1_mutants.txt``).

Layout
------

Figures of the flow's own timing (SS setup, FF hold) after each stage:

=================  ============  ============  ============  ============  ============
grade              closed        leakage ECO   metal rev. 1  leakage TT    R17 closed
=================  ============  ============  ============  ============  ============
1.125 GHz          +23.6 / +5.4  +10.0 / +7.2  +10.0 / +7.1  0.8660 to     +21.2 / +6.0
                                                             0.8420 mW
1.25 GHz           +14.8 / +5.1  +10.0 / +4.6  +6.7 / +4.6   0.8920 to     +21.4 / +7.2
                                                             0.8640 mW
=================  ============  ============  ============  ============  ============

The 1.125 GHz grade's worst path now ends in a filter lane's column
register, through the first stage's rounding term; the 1.25 GHz metal
revision's in the affine unit's product register, whose position operand is
a bit wider. Synthesis gave 65,206 cells at 1.125 GHz (64,455 in R17) and
67,538 at 1.25 GHz (64,500), where it estimated the 800 ps clock missed by
95 ps before layout; the routed designs hold 77,548 and 79,053 cells.

The 1.25 GHz metal route stopped with DRT-0073 at first. In the new base the
scan nets of two spare flops and one port net, which metal revision 1
extends, have M6 wiring, so they keep their wiring and get a branch. Each
branch ends on a pin over the M2 pad of the net's V1 via, and the net's own
M2 wire covered that pad, so the router found no access point on any of the
three. The branch's pin now takes the net's M2 joined to the via and the
vias from it to M3 (two or three shapes more); the route then ended with no
violation, and the splice takes only the branch's new wiring, as before.
The 1.125 GHz change has no branch.

Record runs
-----------

The new layouts move sign-off's main figures by more than the record check's
2% (the 1.25 GHz grade's synthesized cells alone by 4.7%), so each of the six
configurations was run with ``--record`` over the checks that give those
figures (design, size, placement, routing, parasitics, corners, slack, power,
exceptions, constrained), at four jobs, three or four side by side. Each
took 45 to 55 minutes, most of it in the exceptions audit. Every check run
passed; the other checks were not run here.

=========================  ========  =======  ========  ==========  =============
configuration              setup SS  hold     power TT  leakage TT  synthesized /
                                                                    placed cells
=========================  ========  =======  ========  ==========  =============
``banchory_mc``            +28.1 ps  +5.3 ps  66.84 mW  0.8722 mW   65,200 /
                                                                    77,548
``banchory_mc_eco``        +12.7 ps  +6.5 ps  66.57 mW  0.8460 mW   65,200 /
                                                                    77,548
``banchory_mc_metal``      +12.7 ps  +6.5 ps  66.57 mW  0.8460 mW   65,245 /
                                                                    77,548
``banchory_mc_1250``       +20.9 ps  +5.4 ps  75.22 mW  0.8998 mW   67,532 /
                                                                    79,053
``banchory_mc_1250_eco``   +12.5 ps  +4.2 ps  74.86 mW  0.8691 mW   67,532 /
                                                                    79,053
``banchory_mc_1250_metal`` +12.5 ps  +4.2 ps  74.87 mW  0.8691 mW   67,577 /
                                                                    79,053
=========================  ========  =======  ========  ==========  =============

The 1.25 GHz closed design's leakage (0.8998 mW) is below release 1.2's
delivered figure, so its leakage ECO's goal is now 0.8998 mW; the 1.125 GHz
goal stays 0.8535 mW. Both ECOs are within them. The flow's own timing of
the 1.25 GHz metal revision (+6.7 ps) was 5.8 ps below sign-off's, which
extracts the whole layout; sign-off gives the same +12.5 ps as the ECO.

The coverage and mutant checks, run alone on the 1.125 GHz sources, passed
(survivor 6, the output FIFO pointer bit, as before). CI on a fresh clone of
commit 76b7bee with an empty ``HOME`` passed 39 steps in 21 minutes, beside
four record runs (``excerpts/ci.txt``).

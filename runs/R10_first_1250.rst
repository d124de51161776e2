R10: first layout of the 1.25 GHz grade
=======================================

The first layout of the 1.25 GHz speed grade, from release 1.0's RTL with
``mc_clk`` at 800 ps and the port budgets at the same shares of it (50%,
40%, 45%). It ran on commit 0cd8f10 with the grade setting in the working
tree: the constraints' grade setting, the build folder per grade, and the
macro clock targets of the plan's first estimate (windows -72 ps, stores
-91 ps from the register mean at SS). The reset bounds already took the
capturing clock's period, written with a loop that the view writer could not
replay; the form was changed before commit 5afa40a, with the same bounds.
The 1.125 GHz grade was rebuilt beside it with the same constraints.
It ran at seven threads, not the eight that the flow pins, so it is not
reproducible byte for byte; its figures decided the flow settings of R11.

Flow figures at SS (setup) and FF (hold), ps:

=====================  ================  ================
stage                  1.25 GHz          1.125 GHz
=====================  ================  ================
global placement       -270.2 (ideal)    -204.8 (ideal)
clock tree, repaired   +20.5 / +5.0      +25.8 / +5.2
global route           +16.0 / +6.1      +20.6 / +6.7
routed, extracted      +22.0 / +5.6      +24.9 / +6.2
=====================  ================  ================

The 1.25 GHz grade closed at 800 ps in the flow with no RTL change: 64,461
synthesized cells (SLVT 6.4%, LVT 19.2%), 74,286 after routing (SLVT 13.9%,
LVT 22.1%, RVT 64.0%). Synthesis at 800 ps maps and sizes the paths that the
plan expected to fail (the plan's table estimated them from R08 less
88.8 ps). The worst-path record of R10 (``make worst-paths`` form, SS, ps):

========================================  ==============  ==============  ==============
path kind                                 R08 at 888.8    R08 at 800      R10 at 800
========================================  ==============  ==============  ==============
register to register (BIO carry chain     +10.7           -78.1           +22.4 (a filter
in R08)                                                                   lane product)
register to clock gate enable             +49.1           -39.7           +116.1
input to register (``pred_ready``)        +22.2           -26.6           +112.2 (not
                                                                          ``pred_ready``)
register to macro write                   +93.5           +4.7            +119.4
clock gates with enable slack < 89 ps     2               4               0
========================================  ==============  ==============  ==============

"R08 at 800" is the release 1.0 layout timed with the 1.25 GHz constraints.
The flow's sign-off timing checks (parasitics, electrical, slack, corners)
passed on R10's closed layout; the run was stopped in its constraint audit
once R11 superseded the layout.

Macro margins
-------------

From the routed layout, derates included, least over each group (ps):

=========================  ==========  ==========  ==========  ==========  ==========  ==========
group                      offset SS   read setup  read hold   write       write hold  read hold
                                       SS          SS          setup SS    FF          FF
=========================  ==========  ==========  ==========  ==========  ==========  ==========
window macros (four)       -96         553         60.5        155         39.7        115
list-0 stores (two)        -129        347         75.1        119         42.3        120
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The targets were missed by the routed offsets (-24 ps windows, -38 ps stores
including a 12.5 ps miss of the tap), and the binding margins were read hold
at SS and write hold at FF, not store write setup. These figures gave the
1.25 GHz targets of R11 (BANCHORY-MC specification, Clock tree).

R03: leakage recovery
=====================

The recovery ECO swaps cells with setup slack to RVT on the closed database,
in steps of falling slack (150, 100, 60 and 30 ps), checks both corners after
each step, and takes back the swaps on any path that then misses.

Its first run on R02 changed nothing::

  eco_leakage: 0 of 2819 cells to RVT at 150 ps of slack
  eco_leakage: 0 of 4880 cells to RVT at 100 ps of slack

The take-back compared the timer's escaped instance names with database
names, found no swapped cell on any failing path, and after eight rounds
undid the whole step. With database names the same database moved 9,715
cells to RVT, with TT leakage from 0.868 to 0.841 mW and no miss, but the
setup slack fell to +0.7 ps by the flow's extraction, which leaves no room
for sign-off's.

The recovery now keeps 10 ps of setup slack: swaps stand only if the slow
corner stays at 10 ps or more, and paths under it are taken back. On the R04
database:

==============================  =======  =======
figure (flow extraction)        before   after
==============================  =======  =======
RVT cells                       70.1%    82.4%
SLVT cells                      9.0%     6.5%
setup slack at SS               +35.2    +10.3 ps
hold slack at FF                +5.4     +5.3 ps
TT leakage                      0.878    0.852 mW
==============================  =======  =======

The steps at 60 and 30 ps were undone whole: too many of their paths fell
under the 10 ps kept. The leakage gain is small because RVT already held 70%
of the cells after synthesis and repair. Where the remaining leakage sits was
not broken down.

Where the leakage sits (run R08)
--------------------------------

On the R08 layout, sign-off's power check gives TT leakage on the workload's
activity per instance, and ``make leakage-workload`` splits it by threshold
flavour and cell class (``excerpts/leakage.txt``). The ECO moved 6,620 cells
to RVT.

========================  ==============  ==============
TT leakage (mW)           closed design   after the ECO
========================  ==============  ==============
macros (six)              0.773           0.773
combinational cells       0.061           0.049
sequential cells          0.029           0.023
clock buffers and gates   0.007           0.007
total                     0.870           0.852
SLVT cells                0.066           0.053
LVT cells                 0.024           0.017
RVT cells                 0.007           0.008
========================  ==============  ==============

The six macros leak 89% of the total, and their figure comes from the
typical-only view, so it is an estimate. Of the standard cells' 0.097 mW,
SLVT cells (5.9% of the cells after the ECO) leak two thirds. The ECO took
18 uW, a fifth of the standard cells' leakage, and no swap at its 60 and
30 ps steps stood, because too many of those paths fell under the 10 ps of
setup slack that it keeps. Moving every remaining SLVT and LVT cell to RVT
would save at most about 0.06 mW (7% of the total), but those cells sit on
the paths with the least slack: the delivered layout has 14.9 ps of setup
slack at sign-off, and an RVT cell takes about 1.5 times the delay of its
SLVT twin at SS (``INVx2``, first row of the kit's tables). What stops further recovery is that slack, and no cell swap
reaches the macros' share. Decoupling cells, fill and taps have no power
view and are not counted.

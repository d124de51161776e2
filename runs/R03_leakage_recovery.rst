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

BANCHORY-MC design review
=========================

The plan was reviewed twice against the statement of work before the RTL was
written. The first round worked through the original plan (strip pairs, a
holding store and four lanes). The second round worked through this
specification, which replaces the strip pairs by six filter columns per strip.
Each row gives the failing case, its severity, what was done, and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First round
-----------

=====  ===============================================================  ========  ===================================================================  ==========================================
row    failing case                                                     severity  fix or reason                                                        covered by
=====  ===============================================================  ========  ===================================================================  ==========================================
R1-1   strip pairs leave 8 of 16 BIO blocks spanning two pairs           serious   strips of four lanes plus two guard columns and a 4x4 window, so     ``test=workload``, ``test=random``
                                                                                   no block spans strips and no holding store is needed
R1-2   a uni-predicted piece had no ``pred_sched`` and no latency start  serious   latency starts at the first read of the last list the subblock uses  ``test=random`` (uni list 0 and list 1)
R1-3   one vertical register per lane mixed two strips; intermediates   minor     strips are not interleaved; ``A`` is 16 bits and ``P`` 17 bits      ``test=edges``
       of a 0/1023 edge overflow 14 bits                                            signed, from the tables' tap sums
R1-4   latency table short; pieces without BIO had another latency      minor     one BIO pipeline for every piece, affine delayed to the same count   latency check in every run with
                                                                                                                                                        ``pred_ready`` high
R1-5   a bi-predicted six-parameter command does not fit 256 bits        serious   CTU header command; block position inside the CTU in units of 8      ``test=affine``
R1-6   ``mc_rst_n`` alone desynchronized the streaming ports             serious   ``mc_rst_n`` is the pipe's reset; valid and ready forced low by the  ``test=reset_mc``
                                                                                   asynchronously asserted reset
R1-7   configuration split between domains after a reset of one        serious   reset state crosses; mc-side reads return ``apb_pslverr`` in reset;  ``test=reset_mc``, ``test=reset_apb``
                                                                                   ``CTRL`` replayed and ``cmd_ready`` held low until it arrives
R1-8   a location-stitched chain can start or end inside a synchronizer  minor     synchronizer flops are kept off the chains and listed                crossings in both modes; scan shift
                                                                                                                                                        simulation
R1-9   BIO or BGC selected where it does not apply had no outcome        minor     ignored and counted in ``IGNORED``                                   ``test=errors``
R1-10  figures printed in stall and reset runs fail the goals            minor     figures printed only with ``pred_ready`` high and no reset           ``test=stalls`` prints none
R1-11  the window channel could not hold its cells                      serious   30 um channel between the window macro columns                       placed density map, runs/
R1-12  lanes and BIO region over-full                                   serious   regions sized from the first synthesis                               placed density, layout picture
R1-13  locked ``cells`` of 100,000 read as a relaxed target             serious   not changed: the locked figure is a ceiling; the count is reported   cell count per unit in runs/
                                                                                   per unit at each synthesis
R1-14  stage budget of 750 ps too high for RVT flops                     minor     650 ps of logic and wire per stage                                   placed timing at SS
R1-15  M7 supply pins crossed the keep-out                              minor     M7 straps end at the keep-out's south edge                           floorplan check script
R1-16  only M6 crosses a macro west to east                             minor     write bus enters the window channel from the south                   global-route congestion over the macros
=====  ===============================================================  ========  ===================================================================  ==========================================

Second round
------------

=====  ===============================================================  ========  ===================================================================  ==========================================
row    failing case                                                     severity  fix or reason                                                        covered by
=====  ===============================================================  ========  ===================================================================  ==========================================
R2-1   a quarter-sample vector filtered with the 1/16 table gives 208   serious   translational subblocks use AVS3's quarter-sample table, affine      ``test=edges``, ``test=random``
       where AVS3 gives 224                                                        ones the 1/16 table
R2-2   bi-prediction averaged at 14 bits gives 100 where AVS3's         serious   each list is rounded and clipped, then averaged; BIO keeps the       ``test=random``, ``test=workload``
       per-list rounding gives 101                                                 14-bit form because it refines the unrounded predictions
R2-3   BIO and BGC both apply to a bi-predicted translational 16x16     serious   not changed: AVS3 applies BGC to the BIO result; both are applied    ``test=workload`` (blocks with both)
       block, while the statement of work says "or"                                and the order is stated
R2-4   five lanes would make 4x4 blocks span strips                     serious   the array is fixed at four lanes; five would need sums carried       not applicable
                                                                                   across strips and do not shorten a 16-wide piece (4 strips either
                                                                                   way)
R2-5   an ``mc_rst_n`` pulse of 1 ns can be missed by the ``pclk`` side  serious   the ``mc_clk`` side reports itself up only after the ``pclk`` side   ``test=reset_mc``
       and ``CTRL`` is never replayed                                              has seen it down, so the replay always follows
R2-6   status copies read stale values after a reset                    minor     copies cleared in reset and read 0 until the first transfer          ``test=reset_mc``, ``test=reset_apb``
R2-7   affine subblocks reach their first block two rows earlier        minor     the BIO unit delays affine subblocks to the same latency             latency check on every subblock
R2-8   a 32-entry output FIFO keeps the latency exact only up to 56     minor     stated in the interface document; the design's latency is well      latency figure in runs/
                                                                                   below 56
R2-9   a bank chosen by the piece index within a block reuses bank a    minor     the bank comes from a piece counter that runs across blocks          ``test=random`` (8x8 streams)
       for every single-piece block
R2-10  request fields not given as functions of the command            minor     formulas added to the interface document                             request checks in the bench
R2-11  a lone 16x16 block takes more than 260 cycles from its command   minor     the figure is the interval between blocks in a sustained stream,     ``test=workload``
                                                                                   as the locked goal defines it
=====  ===============================================================  ========  ===================================================================  ==========================================

The BIO arithmetic (4x4 window, filtered border, ``vx`` and ``vy`` limited to
±32) is the specification's own shift-based form. It was not compared with
the AVS3 reference decoder, and this stays open in the README.

BANCHORY-MC interface
=====================

BANCHORY-MC takes block commands on ``cmd_*``, asks the reference cache for
windows on ``ref_req_*``, receives window rows on ``ref_row_*`` and sends
prediction beats on ``pred_*``. These four ports run on ``mc_clk``. The
register file is reached over APB3 on ``pclk``. This document gives what is
seen at the ports and registers, and is the basis of the testbench.

Ports
-----

Every valid/ready port transfers a word in each cycle in which both valid and
ready are high at the rising edge of its clock. Every output is driven from a
flop, except that ``apb_prdata`` bits 2 to 0 of metal revision 1 are the OR of
two flops (Revisions). Valid and ready outputs pass only through the gate that forces them low
while their domain is in reset. Outside a reset, a valid output stays high
with its word unchanged until the word is taken. An input's valid may fall
before its word is taken.

=================  ====  =====  ======================================================
port               dir   bits   function
=================  ====  =====  ======================================================
``mc_clk``         in    1      main clock, 1.125 GHz or 1.25 GHz by speed grade
``mc_rst_n``       in    1      main reset, active low, asynchronous
``cmd_valid``      in    1      command beat valid
``cmd_ready``      out   1      command beat accepted
``cmd_data``       in    128    command beat
``ref_req_valid``  out   1      window request valid
``ref_req_ready``  in    1      window request accepted
``ref_req_data``   out   64     window request
``ref_row_valid``  in    1      window row valid
``ref_row_ready``  out   1      window row accepted
``ref_row_data``   in    256    window row
``pred_valid``     out   1      prediction beat valid
``pred_ready``     in    1      prediction beat accepted
``pred_data``      out   64     prediction beat
``pred_sched``     out   1      pulse that starts the fixed latency of one subblock
``pclk``           in    1      APB clock, 200 MHz, asynchronous to ``mc_clk``
``presetn``        in    1      APB reset, active low, asynchronous
``apb_psel``       in    1      APB select
``apb_penable``    in    1      APB enable
``apb_pwrite``     in    1      APB write
``apb_paddr``      in    12     APB byte address
``apb_pwdata``     in    32     APB write data
``apb_prdata``     out   32     APB read data
``apb_pready``     out   1      APB ready
``apb_pslverr``    out   1      APB error
``scan_en``        in    1      scan shift enable, 0 in functional mode
``scan_mode``      in    1      scan test mode, 0 in functional mode
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
=================  ====  =====  ======================================================

Clocks
------

``mc_clk`` and ``pclk`` are asynchronous. Both run at their functional
frequencies while the unit is in use, and the bound on the ``CTRL`` replay
(Resets) and the 16-cycle wait after a ``CTRL`` change (Registers) hold only
then. A stopped ``pclk`` delays the replay after ``mc_rst_n``, and a stopped
``mc_clk`` delays a ``CTRL`` change.

Commands
--------

A command is two beats on ``cmd_data``, first beat then second beat. Bits
``[1:0]`` of the first beat give the kind. The second beat of a CTU header is
ignored.

CTU header (kind 0):

==========  =====  ====================================================
bits        name   meaning
==========  =====  ====================================================
``1:0``     kind   0
``14:2``    ctu_x  horizontal position of the CTU in samples (0 to 8191)
``27:15``   ctu_y  vertical position of the CTU in samples (0 to 8191)
``127:28``         ignored
==========  =====  ====================================================

Block command (kind 1), first beat:

==========  ===========  =============================================================
bits        name         meaning
==========  ===========  =============================================================
``1:0``     kind         1
``5:2``     x8           horizontal position inside the CTU, in units of 8 samples
``9:6``     y8           vertical position inside the CTU, in units of 8 samples
``12:10``   log2w_m3     log2 of the width less 3 (0 to 4: 8 to 128 samples)
``15:13``   log2h_m3     log2 of the height less 3 (0 to 4)
``17:16``   dir          1: list 0 only, 2: list 1 only, 3: both lists
``21:18``   ref_idx0     reference index of list 0
``25:22``   ref_idx1     reference index of list 1
``27:26``   affine       0: translational, 1: four-parameter, 2: six-parameter
``28``      bio_sel      BIO selected
``29``      bgc_sel      BGC selected
``30``      bgc_idx      BGC direction
``32:31``   bgc_shift    BGC shift less 1 (k = bgc_shift + 1)
``39:33``   tag          returned in every prediction beat of the block
``127:40``  vectors      bits 87:0 of the vector field
==========  ===========  =============================================================

The second beat holds bits 215:88 of the vector field. The field holds twelve
18-bit signed vectors at 1/16 sample. Vector ``n`` occupies bits
``18n+17:18n``, with ``n = 6 * list + 2 * point + component`` (component 0 is
horizontal). Point 0 is the top-left control point, point 1 the top-right and
point 2 the bottom-left. A translational block uses point 0 only.

A block command is dropped, and ``CMD_ERRORS`` counts it, when ``dir`` is 0,
``affine`` is 3, a size code is above 4, an affine block is narrower or lower
than 16 samples, or the kind is 2 or 3. A dropped command still takes two
beats, and its selects are not counted in ``IGNORED``.
The CTU position applies to every block command that follows it, until the
next header. After reset the CTU position is (0, 0).

Outside a reset, ``cmd_ready`` is high in the cycle after a first beat is
accepted, and then in every other cycle until the second beat is accepted. It
is low in the two cycles after a second beat, so a CTU header or a dropped
command offered without gaps takes four cycles. After a block command,
``cmd_ready`` rises in the cycle after ``ref_req_valid`` rises with that
block's last window request.

Pieces and subblocks
--------------------

A block of width ``W`` and height ``H`` at ``X = ctu_x + 8 * x8`` and
``Y = ctu_y + 8 * y8`` is cut into pieces of ``min(W, 16)`` by ``min(H, 16)``
samples, processed in raster order. The piece index counts from 0 in that
order. An affine piece (always 16 by 16) has four 8x8 subblocks in raster order.
A translational piece is its own subblock.

Window requests
---------------

For each piece the unit requests one window per list and subblock. A
bi-predicted piece requests the list-0 windows of all its subblocks in order,
then the list-1 windows in the same order. Each request is one 64-bit word:

==========  ========  ============================================================
bits        name      meaning
==========  ========  ============================================================
``15:0``    x         picture column of window sample 0, signed
``31:16``   y         picture row of window row 0, signed
``35:32``   ref_idx   reference index
``36``      list      reference list
``41:37``   rows      number of rows (15, 17 or 25)
``46:42``   width     samples used in each row (15, 17 or 25)
``63:47``   zero
==========  ========  ============================================================

For a translational piece of ``w`` by ``h`` samples at ``(px, py)`` with the
list's vector ``(mvx, mvy)``, the request has ``x = px + (mvx >> 4) - 4``,
``y = py + (mvy >> 4) - 4``, ``rows = h + 9`` and ``width = w + 9``. For an
affine subblock at ``(sx, sy)`` inside the block, with its own vector
``(mvx, mvy)`` (BANCHORY-MC specification, Subblock vectors), the request has
``x = X + sx + (mvx >> 4) - 3``, ``y = Y + sy + (mvy >> 4) - 3`` and
``rows = width = 15``.

The cache answers every request with exactly ``rows`` rows, in request order,
row 0 first. Sample ``j`` of a row is at bits ``10j+9:10j``; a row carries
samples 0 to 24 and the unit ignores samples at or beyond ``width`` and bits
255:250. The cache applies picture padding. ``ref_row_ready`` is high only
while the unit expects rows, and rows may arrive with any gaps.

Prediction beats
----------------

Each beat carries four samples of one row of one subblock:

==========  ==========  =====================================================
bits        name        meaning
==========  ==========  =====================================================
``39:0``    samples     sample ``i`` at bits ``10i+9:10i``, columns ``4g+i``
``46:40``   tag         tag of the block command
``52:47``   piece       piece index within the block
``56:53``   row         row within the piece (0 to 15)
``58:57``   group       column group ``g`` within the piece (0 to 3)
``59``      last        last beat of the block
``63:60``   zero
==========  ==========  =====================================================

Beats leave in this order: pieces in raster order, subblocks in raster order,
then column groups from left to right, then rows from top to bottom. A
translational piece of width 8 has groups 0 and 1. An affine subblock ``k``
has groups ``2 * (k mod 2)`` and ``2 * (k mod 2) + 1`` and rows
``8 * (k div 2)`` to ``8 * (k div 2) + 7``.

Fixed latency
-------------

``pred_sched`` pulses for one cycle once per subblock, when the unit starts to
read the window of the last list that the subblock uses (list 1 for a
bi-predicted block, the only list otherwise). With ``pred_ready`` held high,
the first beat of that subblock is valid exactly ``LATENCY`` cycles after the
pulse, for every kind of piece: affine subblocks reach their first 4x4 block
earlier than translational ones, and the unit delays them to
the same count. ``LATENCY`` is 33 in both speed grades (Speed grades) and
the specification's limit is 60. With the 32-entry output FIFO the latency stays
exact up to 56 cycles; a longer pipeline would need a deeper FIFO. While ``pred_ready`` is low, beats wait and the fixed latency is
not kept.

``pred_sched`` is not gated by the reset. It can still pulse up to the third
``mc_clk`` edge after ``mc_rst_n`` falls, for a subblock that the reset drops.

Throughput
----------

With the cache returning a row in every cycle and ``pred_ready`` high, a
stream of bi-predicted 16x16 blocks (translational, with or without BIO or
BGC) takes 200 cycles per block, and of affine 16x16 blocks 240. The
specification's limit for any bi-predicted 16x16 block is 260.

Speed grades
------------

The block comes in two speed grades with the same ports, pins, registers,
behaviour and latency. What differs at the interface:

==================================  ====================  ====================
item                                1.125 GHz grade       1.25 GHz grade
==================================  ====================  ====================
``mc_clk`` period                   888.8 ps              800 ps
``cmd_*`` budget outside the block  444 ps (50%)          400 ps (50%)
``ref_req_*``, ``ref_row_*``        356 ps (40%)          320 ps (40%)
``pred_*``                          400 ps (45%)          360 ps (45%)
``LATENCY``                         33 cycles             33 cycles
bi-predicted 16x16 interval         240 cycles (affine),  the same cycles
                                    200 (translational)
interval at the grade's clock       213 ns (affine)       192 ns (affine)
==================================  ====================  ====================

``pclk``, the APB budgets and the scan shift clocks are the same in both
grades. Power, supply drop and the views of each grade are in the
integration notes (BANCHORY-MC integration notes, Speed grades).

Registers
---------

Registers are 32 bits wide at word addresses, and unused bits read 0. An
access completes in its first access cycle, except that one starting in the
first two ``pclk`` cycles after ``presetn`` is released gets up to two wait
states.

==========  ==============  ======  ===========  =====================================================
address     name            access  side         content
==========  ==============  ======  ===========  =====================================================
``0x000``   ``ID``          RO      ``pclk``     ``0x4D43_0100`` in the base, ``0x4D43_0101`` in metal revision 1
``0x004``   ``CTRL``        RW      ``pclk``     bit 0 ``bio_enable`` (reset 1), bit 1 ``bgc_enable`` (reset 1)
``0x008``   ``STATUS``      RO      ``mc_clk``   bit 0 busy (a command, window or beat is in flight);
                                                 bits 1 and 2 in metal revision 1 only, see below
``0x00C``   ``PIECES``      RO      ``mc_clk``   pieces whose last beat has left, modulo 2^32
``0x010``   ``IGNORED``     RO      ``mc_clk``   selects that did not apply, modulo 2^32
``0x014``   ``CMD_ERRORS``  RO      ``mc_clk``   dropped block commands, modulo 2^32
``0x018``   ``RESETS``      RO      ``pclk``     bit 0 ``mc_clk`` domain in reset
==========  ==============  ======  ===========  =====================================================

An access to any other address, and a write to a read-only register, ends with
``apb_pslverr`` set and has no effect. An access that ends with
``apb_pslverr`` set returns data 0. ``IGNORED`` and ``CMD_ERRORS`` count a
command when its first beat is accepted.

The registers of the ``mc_clk`` side are copies, refreshed through a handshake
at least every 32 ``pclk`` cycles, and a read can lag the port event that it
counts by up to 32 ``pclk`` cycles. The first transfer after ``presetn`` can
carry a copy from before the reset, so a read that starts in the first 16
``pclk`` cycles after the release can also lag by the length of the reset. The
value that a transfer carries is held on the ``mc_clk`` side without a reset
and changes only when the next transfer is loaded, so a transfer under way when
``mc_rst_n`` falls still delivers a whole copy. The copies are cleared once the
``pclk`` side has seen the ``mc_clk`` domain in reset and by ``presetn``, and
read 0 until the first transfer after the reset has arrived.

Revisions
~~~~~~~~~

The block is delivered as a base layout and as metal revisions of it, which
change only metal and via layers. Software tells them apart by the low byte of
``ID``, which counts metal revisions. Metal revision 1 adds two ``STATUS``
bits that tell which side stalls the pipe. Both read 0 in the base.

=======  ================  ================================================================
bit      name              metal revision 1
=======  ================  ================================================================
1        ``rows_wait``     1 while rows of an accepted window request are still to arrive
                           on ``ref_row_*``
2        ``output_wait``   1 when a prediction beat was offered on ``pred_*`` in the
                           previous ``mc_clk`` cycle and not taken (``pred_valid`` high and
                           ``pred_ready`` low)
=======  ================  ================================================================

Both bits are levels sampled on ``mc_clk`` and copied with ``busy`` through the
status handshake, so a read can lag them by up to 32 ``pclk`` cycles, and a
stall shorter than that can be missed. They are taken from the unit's
registers, up to two ``mc_clk`` cycles after the ports show the stall. A bit
that reads 1 reads with ``busy`` at 1 in the same read, and ``output_wait``
never reads 1 while ``pred_ready`` is held high.

Under the resets both bits behave as ``busy`` (Resets). After ``mc_rst_n``
both bits are 0 in the first transfer, since the unit has dropped all that was
in flight. After ``presetn`` alone the ``mc_clk`` side has kept running, and
the first transfer can carry the bits from before the reset, as it can the
counts (Registers). The next transfer shows the stall as it then stands.

A change of ``CTRL`` reaches the ``mc_clk`` side through a handshake and
applies to block commands whose first beat is accepted after it arrives.
Software changes ``CTRL`` only while ``STATUS.busy`` is 0 and waits 16
``pclk`` cycles before the next command. A select that ``CTRL`` disables is
not applied and not counted.

BIO applies to a bi-predicted translational block whose ``bio_sel`` is set.
BGC applies to a bi-predicted block of 256 samples or more whose ``bgc_sel``
is set. A set select that does not apply is ignored, and ``IGNORED`` counts
one for it (two for a command with both).

Resets
------

``mc_rst_n`` resets the ``mc_clk`` domain, and ``presetn`` the ``pclk``
domain. Each pin may change at any time and must stay low for at least two
cycles of its clock. The logic sees it through a two-stage synchronizer in its
own domain, on both edges. The valid and ready outputs of a domain drop as soon
as its pin goes low and rise no earlier than the synchronized reset ends, so
no transfer completes on its ports while the domain is in reset.

``mc_rst_n`` is the decoding pipe's reset. The command source, the reference
cache and reconstruction are reset with it and drop all that is in flight.
Commands, windows and beats in the unit are lost. The counters return to 0.
The ``pclk`` domain keeps running and accepts writes to ``CTRL``. It sees the
reset within the first three ``pclk`` cycles after ``mc_rst_n`` falls. A read
that starts before then returns the last copy of ``STATUS``, ``PIECES``,
``IGNORED`` or ``CMD_ERRORS``, and ``RESETS`` bit 0 at 0. In a read that
starts after those three cycles, while the pin is low, ``RESETS``
bit 0 reads 1, and reads of ``STATUS``, ``PIECES``, ``IGNORED`` and
``CMD_ERRORS`` end with ``apb_pslverr`` set. ``RESETS`` bit 0 reads 0 again
before ``cmd_ready`` rises after the release.

``presetn`` resets ``CTRL`` to its reset value and ends any access. The
``mc_clk`` domain keeps running, finishes the commands it has accepted with
the settings they were accepted with, and holds ``cmd_ready`` low. Until the
``mc_clk`` side has seen the reset, ``cmd_ready`` can still be high, up to the
fourth ``mc_clk`` edge after ``presetn`` falls. A first beat accepted then
takes the ``CTRL`` that was in force before the reset. Reads of ``STATUS``,
``PIECES``, ``IGNORED`` and ``CMD_ERRORS`` in the first ``pclk`` cycles after
``presetn`` is released can end with ``apb_pslverr`` set until the
``mc_clk`` side is seen up again.

After either reset ends, the ``pclk`` side sends ``CTRL`` through the
handshake again, and ``cmd_ready`` stays low until that transfer has arrived.
The transfer arrives within 64 ``mc_clk`` cycles of the later release, however
short the reset was, and ``cmd_ready`` then follows the intake. The ``mc_clk``
side counts itself out of reset only after the ``pclk`` side has seen it in
reset, so a reset of ``mc_clk`` alone that ends between two ``pclk`` edges
still ends in a replay. An APB access may start in the first ``pclk`` cycle
after ``presetn`` is released, and a command beat may be offered in the first
``mc_clk`` cycle after ``mc_rst_n`` is released. The beat is accepted once
``cmd_ready`` rises.

Scan
----

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run
at 100 MHz. There are eight chains: ``scan_in[n]`` to ``scan_out[n]``, chains
0 to 6 on ``mc_clk`` and chain 7 on ``pclk``. ``scan_mode`` bypasses both reset
synchronizers. Synchronizer flops are not on the chains. In the functional
mode ``scan_out`` is undefined and ``scan_en`` and ``scan_mode`` must be 0.

Shared resources
----------------

Window requests and rows: rows always belong to the oldest request that has
not received all its rows. The unit holds at most eight requests in flight.

Two commands never meet on one register or memory word. Each piece's windows
go to one of two banks, chosen by a piece counter that runs across blocks from
reset (even pieces bank a, odd pieces bank b), and a bank is written again only
after its windows have been read. ``CTRL`` writes and the replay
after a reset meet on one handshake: the latest value written wins, and the
``mc_clk`` side applies the last transfer it has received.

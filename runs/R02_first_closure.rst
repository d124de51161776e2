R02: first closed layout and first whole sign-off
=================================================

With the ``scan_en`` constraint mended (R01), the flow ran from synthesis to
GDS and both ECO stages in about six minutes on eight threads. The flow's own
extraction gave +19.2 ps of setup slack at SS, +20.1 ps of hold at SS and
+5.6 ps at FF, no router violations and no overflow.

The first whole sign-off (``signoff run signoff/banchory_mc.toml``, 76
minutes) passed every check on its own terms; the checks listed as failing
failed only because their pending rows had nothing left under them. Setup
slack was +22.6 ps, hold +5.3 ps (FF), DRC 0 violations beyond the stock
markers, LVS clean, IR drop 1.23% (fed over all M7 pin shapes, since the feed
points were not yet in the configuration), power 66.3 mW on the workload.

Two checks found real faults::

  OPEN  crossings  6 of 10 items passed
    fail unlisted/func: u_registers.u_bridge.mc_up (mc_clk) to
         u_registers.u_mc_alive_sync.sync_stage1 (pclk), ...
    fail reset/mc_rst_n: mc_rst_n reaches u_affine.u_clock_gate.u_icg.ENA,
         which is no flip-flop, ...
  OPEN  structure  4 of 6 items passed
    fail constant_output: pred_data[60] ... pred_data[63]
    fail unread_input: apb_pwdata[10] ... and 31 more

Diagnosis: four clock gates opened on ``!rst_n`` so that the registers behind
them would take the synchronous reset. Through the reset synchronizer's
asynchronous clear, the raw reset then reached the gates' latches, where an
edge while the latch is transparent can pass a runt clock. The unlisted
crossing was the ``pclk`` side's echo of the ``mc_clk`` side's reset state,
which the configuration had under a wrong name. The structure items are the
beat bits and the input bits that the interface document leaves unused.

Fixes: each of the four gates now opens from a register that takes the reset
one cycle into it (the bench passed unchanged), the crossing entry names the
echo, and the structure allowances list the unused bits with their reasons.
These went into R04.

013: routed layouts of both levels and the first whole sign-off runs
====================================================================

Both levels were rebuilt from commit ``bcddde0`` (the slice without its ``test_mode``
pin, which the slice's structure check had found unread) through routing, fill and GDS,
and the slice's views were written for the top, one corner to a session. Each level then
had a whole ``signoff run`` with ``--record``, the slice first. The assertion guards in
the slice RTL came after these runs and change no synthesized logic.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice``
     - ``monza_rb``
   * - setup WNS at SS, flow
     - +71.6 ps
     - +166.1 ps
   * - hold WNS at FF, flow
     - +9.0 ps
     - +1.9 ps
   * - clock transition at TT
     - 24.3 ps
     - 28.0 ps
   * - cell area, hold buffers
     - 6,318 um2, 2.9%
     - 4,090 um2, 7.1%
   * - utilization, SLVT share
     - 53.0%, 3.4%
     - 0.5% SLVT
   * - sign-off verdict
     - FAIL: gatesim, ir
     - FAIL: gatesim, slack, electrical, levels

Slice, from the sign-off report::

    PASS  slack        36 of 36 items passed
    FAIL  gatesim      22 of 24 items passed
            fail final/test=reset: fails from ones: BENCH FAIL at edge 5610 (t0 + 2925): 0 of 192 tag strays placed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.80843 % (at most 0.75), 5.66 mV at g_bank[0].u_bank.u_sram.u_macro (162.888, 63.792)
            fail drop/VSS: 0.75414 % (at most 0.75), 5.28 mV at g_bank[0].u_bank.u_sram.u_macro (162.888, 63.408)
    figures: setup_slack_ns=0.083664 hold_slack_ns=0.008581 power_mw=36.045 synth_cells=35165

The drop peaks at the merge macro nearest the east edge, farthest from the M7 supply
pins, so the slice grid needs closer straps over the merge macros. The reset run from
the all-ones start places none of its tag strays in time, while the same run passes
from three random starts and on the RTL. Its cause is not found yet.

Top, from the sign-off report::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1840 ports meet logic with no buffer or pad between: pe0_desc_credit, ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.052665 ns (at least 0), rst_n to u_reset_sync.sync_first_q$_DFF_P_/D
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: rb_merge_bank.sv:444: Assertion failed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

The PE ports are unbuffered at the top by design, since they run from the slice pins
straight to the block's edge. In shift the input ``rst_n`` reaches the synchronizer
through one buffer, 385 ps after an external arrival that is timed against a clock
that reaches the flip-flops 385 ps late, so it needs a delay cell. The gate-level runs
of the top fail on the slices' RTL assertions, which fired before the top's reset had
reached the slices. With the assertions held off until the first reset, a rerun with
``--only gatesim`` still fails from seed 3 and from all ones in ``rb_result_queue``.
The top's IR figure comes from its straps, not yet from the bump map.

The scan shift simulation (``make scan-sim-slice``) passes 64 bits through each of the
slice's four chains of 2,102, 2,101, 2,101 and 2,101 flip-flops. It failed as it should
with a wrong chain length, with an SI pin reconnected past one flop, and with one
flop's SE tied low. ``scripts/check_figures.py`` passes both levels and fails on
``tests/cases/figures_bad``.

Unchecked in this run: flat timing across the hierarchy, the four-state reset check, the
B0 variant's cell count, and the scan shift of the top.

.. image:: 013-rb_slice-final.png

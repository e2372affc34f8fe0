014: slice grid, shift hold on rst_n, bump-map IR and the second whole sign-off runs
=====================================================================================

Run 013 left the slice short on IR drop and gate-level reset, and the top short on shift
hold, gate-level runs and its slice's verdict. Both levels were rebuilt from commit
``f9dd99b`` to GDS and their views, and each had a whole ``signoff run`` with
``--record``, the slice first. The project's own checks ran on the same layouts.

Causes and fixes
----------------

The slice's drop peaked at the merge macro by the east edge, whose M4 supply bars were
reached only by the core's M5 straps at 5.4 um. The macro grid now has its own M5 straps
at 2.7 um over every macro, and the M7 pins stand at 5.4 um instead of 10.8. The grid's
halo is 1 um, because at 2 um the rails beside the merge macros lost their vias to the
core straps.

In ``shift`` the top's ``rst_n`` is a synchronous input through the synchronizer bypass,
but the layout mode timed it as ``func`` does, with no hold relation, so no hold repair
reached it. The layout mode now gives it the shift mode's input delays.

Both gate-level failures lay outside the netlists. The slice's reset run from all ones
failed because the simulator that sign-off uses evaluates both sides of ``||`` in the
testbench, and its read of a missing entry of the rows table added that entry with the
start values. The bench now reads the table only after ``exists()``. The top's runs from
random starts tripped the result queue's credit assertion, whose guard took the slice
reset register's power-up low value for a reset while the top's credit path still held
its power-up ones. The guard now waits for four reset edges in a row.

The top's drop is fed from the bump map of the integration notes: 75 bumps at 45 um,
VDD and VSS alternating, each a 20 um pad on the M9 straps (536 feed points). The slice
SPEF's bracketed scan-input net names left 32 nets unannotated in flat timing, so the
scan stitch now names them without brackets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice`` 013
     - ``rb_slice`` 014
     - ``monza_rb`` 013
     - ``monza_rb`` 014
   * - setup WNS at SS, sign-off
     - +83.7 ps
     - +85.5 ps
     - +184.0 ps
     - +116.6 ps
   * - hold WNS, sign-off
     - +8.6 ps
     - +9.0 ps (FF)
     - -52.7 ps (shift, SS)
     - +0.3 ps (FF)
   * - static IR drop, VDD / VSS
     - 0.81% / 0.75%
     - 0.46% / 0.51%
     - straps, not bumps
     - 1.42% / 1.37% (bump map)
   * - power at TT
     - 36.0 mW
     - 36.0 mW
     - 292.2 mW
     - 291.6 mW
   * - clock transition at TT
     - 24.3 ps
     - 23.7 ps
     - 28.0 ps
     - 31.3 ps
   * - hold buffers, utilization
     - 2.9%, 53.0%
     - 2.9%, 52.9%
     - 7.1%
     - 8.0%
   * - sign-off verdict
     - FAIL: gatesim, ir
     - PASS
     - FAIL: gatesim, slack, electrical, levels
     - OPEN: electrical

Slice, from the sign-off report::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.085464 ns, g_bank[1].u_bank.u_add.small_q[1] to g_bank[1].u_bank.done_sum_slot[3][29]
            hold/func/FF: 0.008984 ns, g_bank[1].u_bank.part_value_slot[6][21] to part_value_slot[5][21]/SI
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.459 % (at most 0.75), 3.21 mV at g_bank[0].u_bank.u_sram.u_macro
            drop/VSS: 0.51029 % (at most 0.75), 3.57 mV at clkbuf_leaf_286_clk
    PASS  mutants      30 of 30 caught (2 others proved equivalent); control 19 of 20
    SIGNOFF PASS rb_slice-a0: 27 passed

Top, from the sign-off report::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1840 ports meet logic with no buffer or pad between [open]
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.11665 ns, u_collect.base_q[2] to u_collect.out_data_q[127]
            hold/func/FF: 0.000288 ns, pe6_part_data[15] to u_slice6/pe_part_data[15]
            hold/shift/SS: 0.021219 ns, u_collect.g_slice[7].g_entry[2].entry_q[50] to g_entry[0].entry_q[50]/SI
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4236 % (at most 2.25), 9.97 mV at u_slice0 (136.08, 636.468)
            drop/VSS: 1.3699 % (at most 2.25), 9.59 mV at u_slice7 (135.44, 41.076)
    PASS  drc          3 of 3 items passed, 3214 s
    PASS  levels       rb_slice: build/signoff/rb_slice/report.json says PASS
    SIGNOFF OPEN monza_rb-a0 (not signed off): 28 passed; open: electrical

The top's worst hold is on a PE input at FF, +0.3 ps, where the port runs straight into
the slice. Flat timing reads +5.2 ps there because it takes the port budget from another
reference register, and the B0 count reads +0.4 ps with 10 ps of uncertainty on the
top's views. The two readings differ by about 5 ps, so B0's hold on these inputs is not
shown to be met.

Own checks on the same layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - func setup +76.8 ps at SS (35.6 ps worse than the top on the slice views), hold +21.3 ps at SS and +5.2 ps at FF (3.9 ps worse inside the slices than alone, on the PE inputs); shift met
   * - ``make b0-count``
     - with 10 ps hold uncertainty and 110 ps transition: no hold endpoint fails, 13 pins (slice) and 10 (top) over 110 ps at SS; repair changes 7 of 41,878 and 4 of 24,300 cells; hold buffers stay at 2.9% and 8.0%
   * - ``make reset-x-slice``, ``reset-x-top``
     - no control output unknown over 400 cycles after reset (8 and 30 outputs); ``status_idle`` first high at t0 + 130 in the slice, ``s_axis_ptr_tready`` at t0 + 137 in the top
   * - ``make scan-sim-slice``, ``scan-sim-top``
     - 64 bits through each chain: 2,101 to 2,102 flip-flops in the slice, 18,550 to 18,559 at the top
   * - bad inputs
     - each check failed as it should: a flop cut off from its reset, a top chain one flop short and one with a broken link, and the verdict scripts' cases in ``tests/cases``

The B0 count repairs hold at -0.5 ps, because the hold repair at a margin of 0 also
buffers endpoints that already meet hold. The thinnest margin in every view is hold on
the PE inputs at FF: +5.2 ps flat, about +0.2 ps flat with B0's 10 ps.

.. image:: 014-rb_slice-final.png

.. image:: 014-monza_rb-final.png

017 and 018: input buffers at the slice's pins, B0 on the new A0, and the release runs
=======================================================================================

Run 015 left the slice's timing views up to 5.5 ps optimistic on PE input hold against
flat timing, so ``make flat-timing`` and ``make b0-count`` failed. Run 017 places every
input buffer of the slice at its pin, rebuilds both levels and their views, and run 018 is
the B0 ECO on it. Both were built from the flow files of commit ``accb986``, each level and
stepping had a whole ``signoff run`` with ``--record``, the slice first, and then a run with
``--release``. Every file that the runs read is unchanged at the commit that carries this
record, and every own check of ``make signoff`` ran on the same layouts.

The layouts were first rebuilt from commit ``8ad5a8e`` on an empty build folder. They came
out with run 015's and 016's figures (41,198 and 24,018 placed cells, slice setup +71.4 ps
in the flow's report, 29 and 148 cells added by B0), and the slice passed sign-off again in
both steppings, so the flow repeats from committed files at 8 threads.

Causes and fixes
----------------

A Liberty view carries the wire between a pin and the first cell behind it only as pin
capacitance on the driver outside. Timing-driven placement had put the input buffers of
about 36 PE inputs a slice 72 to 78 um from their pins, and the top read their hold up to
5.5 ps better on the views than flat. After global placement the slice now moves every
input's buffer into the row at its pin's height, against the pin's edge
(``flow/rb_slice/port_buffers.tcl``, 401 buffers, the farthest 77.8 um), and detailed
placement legalizes them. Each buffer then drives the long wire inside the slice, where the
view's arcs include it.

With the new views the top's final hold repair put one hold buffer behind the port buffer of
``pe0_part_data[33]``, in the strip. The top's floorplan check now follows such buffers to
the slice pin and fails on one west of the slice's edge.

``make check-views`` times each level's views against the routed level on every port, with
the budgets counted from the clock pin on both sides. It was written in the ``func`` mode
first, where it found the block's ``rst_n`` 230 to 377 ps apart. The views are written in
the layout mode, in which ``rst_n`` is a synchronous input, so the check now runs in that
mode. Views of the block written in ``func`` were tried and read every input 1.2 ps better
as well, so the layout mode stays.

Sign-off 1.6d was tried again on B0's limits. It still refuses a second ``max_slew_ns``, and
a ``[[timing.clock]]`` entry of the variant's with 20 ps of hold uncertainty passed the sdc
check on constraints that set 5 ps, even with the variant's file included first. The row
stays in the pending list, and ``make b0-limits`` checks the B0 runs' constraints.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice`` 015
     - ``rb_slice`` 017
     - ``monza_rb`` 015
     - ``monza_rb`` 017
   * - placed cells
     - 41,198
     - 41,240
     - 24,018
     - 23,803
   * - setup at SS (sign-off)
     - +79.3 ps
     - +68.4 ps
     - +57.0 ps
     - +83.0 ps
   * - hold at FF (sign-off)
     - +7.7 ps
     - +7.7 ps
     - +2.1 ps
     - +5.7 ps
   * - PE input hold at FF, views and flat
     -
     -
     - 16.5 and 13.3 ps
     - 6.3 and 6.3 ps (sign-off 6.2 ps)
   * - worst model error of the views against flat
     -
     -
     - +5.5 ps (PE inputs, SS hold)
     - +0.7 ps (collector outputs, SS hold)
   * - hold-buffer share of cell area
     - 3.02%
     - 3.06%
     - 3.82%
     - 3.02%
   * - IR drop
     - 0.37%
     - 0.37%
     - 1.42%
     - 1.43%
   * - power at TT
     - 35.7 mW
     - 35.9 mW
     - 289.7 mW
     - 290.9 mW

The slice's worst setup path is now inside ``u_diff`` (``length[195]`` to ``sum7[27]`` in
``u_slice2``, flat), 11 ps below run 015's worst. The top gained 26 ps of setup and 3.6 ps of
hold and has 215 fewer cells.

The 26 ps is a change of which path is worst, not a faster top. Run 015's worst setup path
ran from ``u_ingress.data_q[0]`` to ``u_dispatch.row_q[30]`` (+57.0 ps) through three hold
buffers (91.6 ps at SS) on the flip-flop's QN net ahead of its fanout. The final hold repair
had put them there for the scan shift path to the next flip-flop of chain 33,
``u_dispatch.row_base_q[1]``, so the functional path paid for them too. In run 017 the
stitch puts ``u_ingress.data_q[1]`` behind ``data_q[0]``, that shift path holds by 22.3 ps
without a buffer, and the functional path has +207.5 ps. Run 017's worst setup path is the
collector's own carry chain from ``u_collect.base_q[2]`` to ``u_collect.out_data_q[63]``
(+83.0 ps), which had +97.9 ps in run 015 and lost 15 ps to the new tree. The only input of
the top that changed is the slice's timing view, whose PE input pin capacitance fell from
13.3 to 0.7 fF once the input buffers stood at their pins. The top's synthesis reads that
view, so it built another netlist (15,515 cells against 15,562), and placement, chain order,
tree and hold repair followed from it. The gain is therefore not a margin that a later
rebuild can be expected to keep.

.. code-block:: text

   015 SS  u_ingress.data_q[0]/QN 502.8, hold7929/Y 536.2, hold7930/Y 566.5, hold7931/Y 594.6
   015 SS  arrival 1459.7 at u_dispatch.row_q[30], slack +57.0
   017 SS  u_ingress.data_q[0]/QN 501.3, slack +207.5
   015 SS  u_collect.base_q[2] to out_data_q[63]: arrival 1447.1, reconvergence 43.5, slack +97.9
   017 SS  the same: arrival 1440.0, reconvergence 24.3, slack +83.0

Hold also changed its worst path. Run 015 was limited by ``scan_in[25]`` into
``u_slice6/scan_in[1]`` (+2.1 ps at FF), which run 017 holds by 8.6 ps, because its port
buffer became a BUFx4 and the slice's ``clk`` pin arrives 3.6 ps earlier against the
reference register. Run 017 is limited by the top's own shift path from
``g_back[0].tap_result_q[33]`` to ``g_tap[2].tap_beat_q[122]`` (+5.7 ps). Of the 215 cells,
hold buffers on shift paths fell by 203 and on the top's register-to-register paths by 176,
while the clock tree grew by 166 buffers. Why the tree grew was not traced. These figures
come from both runs rebuilt from commits ``8ad5a8e`` and ``accb986`` and timed in OpenSTA
on sign-off's extraction and constraints, which gave sign-off's four slacks exactly.

B0 (run 018)
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice``
     - ``monza_rb``
   * - cells added, moved, removed
     - 46, 0, 0 (0.11% of 41,240)
     - 210, 0, 0 (0.88% of 23,803), 33 of them hold buffers
   * - frozen ports, pins, pin order, outline, clock tree, logic
     - 0 changes
     - 0 changes
   * - setup at SS, hold at FF with 10 ps
     - +68.6 ps, +2.7 ps
     - +83.0 ps, +0.7 ps
   * - max transition at SS (110 ps)
     - 98.7 ps
     - 108.2 ps
   * - hold-buffer share
     - 3.05%
     - 3.07%
   * - equivalence to A0 (register by register) and to the RTL
     - proved, proved
     - proved, proved, with the slices as boxes

The equivalence tool's verdicts are in ``tools/equiv-b0-018.txt``.

::

    b0 limits: 10 ps hold uncertainty and 110 ps transition read in every mode and corner of rb_slice-b0
    b0 limits: 10 ps hold uncertainty and 110 ps transition read in every mode and corner of monza_rb-b0
    check_flat_timing: func ff hold_wns_ps 0.7 flat, 0.7 top on slice views (+0.0), 1.3 inside the slices against 2.7 alone (-1.4) ok
    check_flat_timing: func ff PE input hold 1.3 flat, 1.3 on the slice views, within 1.0 ps ok

The B0 top's worst hold is the top's own spine path ``g_back[0].tap_result_q[33]`` to
``g_tap[2].tap_beat_q[122]``, at +5.7 ps in A0, which the ECO's 10 ps leaves at +0.7 ps.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - ``--record``
     - ``--release``
   * - ``rb_slice-a0``
     - SIGNOFF PASS, 14 min
     - SIGNOFF PASS, 12 min
   * - ``rb_slice-b0``
     - SIGNOFF PASS, 14 min
     - SIGNOFF PASS, 12 min
   * - ``monza_rb-a0``
     - SIGNOFF PASS, 45 min
     - SIGNOFF PASS, 44 min
   * - ``monza_rb-b0``
     - SIGNOFF PASS, 45 min
     - SIGNOFF PASS, 44 min

The release runs' verdicts, and some of the B0 top's checks:

::

    SIGNOFF PASS rb_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rb_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS monza_rb-a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS monza_rb-b0: 31 passed; not applicable: antenna, rebuilt, faults
    monza_rb-b0 --release: PASS  frozen       6 of 6 items passed, 105 s
    monza_rb-b0 --release: PASS  slack        36 of 36 items passed, 126 s
    monza_rb-b0 --release: PASS  drc          3 of 3 items passed, 2616 s
    monza_rb-b0 --release: PASS  levels       1 of 1 items passed, 0 s
    monza_rb-b0 --release: PASS  goals        3 of 3 items passed, 0 s
    monza_rb-b0 --release: PASS  record       29 of 29 items passed, 0 s

The layouts, views and ECOs of these runs were built target by target from an empty build
folder (``make final-slice abstract-slice final-top abstract-top``, then the ECO and view
targets of each level), and each sign-off run and own check was started on its own, two at
a time. Then ``make -k signoff`` ran from a clean clone of commit ``c769720``, one step at a
time on 8 threads, in about two hours, and a later run from a clean clone of ``b8d36de`` on
another machine of the same kind took 2 h 50 min, so the time is two to three hours. Every step passed (make's exit status 0), and each of
its four whole sign-off runs gave the same figures as these runs, all but the bench's wall
time. ``make -j`` is not supported: the stock flow's stages and the files that a stage
leaves have no rules of their own.

Own checks
----------

On both steppings: ``make flat-timing`` and ``flat-timing-b0`` (every class within 0.7 ps of
flat), ``make b0-count``, ``make check-views`` and ``check-views-b0`` (slice within 0.13 ps,
block within 1.2 ps), ``make scan-sim-slice``, ``scan-sim-top`` and the B0 runs (4 and 36
chains), ``make reset-x-slice``, ``reset-x-top`` and the B0 runs (8 and 30 outputs),
``make reset-x-bad`` and ``scan-sim-top-bad`` (each failing on its bad input),
``make check-floorplan-top``, the figures of both steppings, ``make bumps`` (the bump
sources unchanged) and ``make handoff`` (34 files for A0, 45 for B0). All pass.

Not checked
-----------

The block's own views read every port about 1.1 ps better for one check and worse for the
other than the routed block, as a later clock arrival in the views would. The ``clk`` pin
has about 60 um of wire to the tree's root buffer (``clkbuf_0_clk``), which a view holds only
as the pin's 9 fF, as it held the slice's long input wires. That is the likely cause, and a
root buffer at the pin would remove it, but it was not tried, since it changes the A0 tree
that B0 freezes. Sign-off's DRC ran on 36 of the slice's 180 windows and 327 of the block's 1,632,
and ASAP7 has no LVS deck, so no device was extracted. The SRAM macros have only a typical
Liberty and no layout.

019: the 1 GHz grade
====================

Run 019 lays out the RTL of release 1.0 again at 1.000 ns, with B0's 10 ps of hold
uncertainty and 110 ps transition limit, in A0's outline, pins and macro places. Both levels
were built with ``make g1000-final-slice g1000-abstract-slice g1000-final-top
g1000-abstract-top THREADS=8`` from commit ``3098add`` (the later commits change no file
that these targets read), and each had a whole ``signoff run`` with ``--record``, the slice
first.

Trial at 1.000 ns
-----------------

Before any layout was committed, the slice was synthesized, placed and repaired through the
clock tree at 1.000 ns with A0's layout settings and the grade's constraints, and the top on
the grade's slice views. The clock was met on estimated wires at both levels. The slice's
outline was not.

.. list-table::
   :header-rows: 1

   * - slice after the tree
     - A0 (run 017, 1.176 ns)
     - trial (1.000 ns)
     - grade (run 019, routed)
   * - setup, flow's estimate
     - +67.4 ps
     - +61.4 ps
     - +51.6 ps
   * - cell area
     - 6,227 um\ :sup:`2`
     - 6,652 um\ :sup:`2`
     - 6,286 um\ :sup:`2`
   * - utilization
     - 53.3%
     - 56.1%
     - 53.7%
   * - area that timing-driven placement added
     - 289 um\ :sup:`2` (+5.0%)
     - 527 um\ :sup:`2` (+9.0%)
     - 315 um\ :sup:`2` (+5.5%)
   * - hold buffers
     - 1,760 (2.3% of cell area)
     - 2,147 (2.7%)
     - 2,198 (2.5%)

The worst setup and hold slack by the unit in which a path ends (``flow/unit_paths.tcl``,
estimated wires after the tree, ``_unit_paths.txt`` beside each database), in ps:

.. list-table::
   :header-rows: 1

   * - slice unit
     - A0, 1.176 ns
     - trial, 1.000 ns
     - grade, routed
   * - ``u_in`` (spine ingress)
     - +156.4 / +31.8
     - +133.2 / +28.8
     - +140.8 / +32.4
   * - ``u_fifo`` (FIFO read)
     - +67.4 / +27.5
     - +71.6 / +25.9
     - +66.8 / +29.2
   * - ``u_diff``
     - +67.6 / +27.3
     - +61.4 / +24.2
     - +54.4 / +26.4
   * - ``u_cutter``
     - +84.3 / +24.1
     - +73.2 / +24.1
     - +55.1 / +26.6
   * - ``u_seq``
     - +161.9 / +22.1
     - +92.0 / +22.9
     - +118.5 / +28.4
   * - ``u_intake``
     - +117.3 / +23.2
     - +75.2 / +25.1
     - +76.8 / +26.0
   * - ``g_bank`` (merge loop)
     - +72.3 / +23.2
     - +71.1 / +19.4
     - +51.6 / +26.5
   * - ``u_results``
     - +358.7 / +25.6
     - +207.7 / +30.0
     - +224.1 / +29.9

.. list-table::
   :header-rows: 1

   * - top unit
     - A0 after the tree
     - grade after the tree
     - grade, routed
   * - ``u_ingress`` (ingress to dispatch)
     - +152.9
     - +52.4
     - +14.5
   * - ``u_dispatch``
     - +89.4
     - +106.2
     - +77.3
   * - ``u_spine.g_tap`` (spine stages)
     - +138.7
     - +50.2
     - +93.7
   * - ``u_spine.g_mid``
     - +400.2
     - +551.3
     - +556.3
   * - ``u_spine.g_back``
     - +649.7
     - +395.8
     - +451.9
   * - ``u_collect`` (collector)
     - +65.4
     - +45.8
     - +27.4

The top's hold after the tree reads negative because its hold is left to the final repair.
The top has no utilization limit, and its cell area after the tree rose from 3,907 to
4,177 um\ :sup:`2`. Because time was in hand at both levels and area was not, the work went
to the slice's area first.

Area
----

Three causes made up the slice's 425 um\ :sup:`2`, each found in the logs of the trial and
of a placement of A0's own netlist at 850 MHz with B0's limits, which came to 55.5% as well.

- Slew. At 110 ps the placement's repair buffered about 1,500 nets that the placement
  estimates put over the limit, where the routed A0 slice has 5 nets over 110 ps on its
  extracted wires (17 on the same layout's estimates). The grade repairs slew to 160 ps
  until the tree is built and to 110 ps from then on (``constraints/clock.sdc``). Area added
  in timing-driven placement fell from 527 to 259 um\ :sup:`2`.
- Hold. With 10 ps of uncertainty the hold repair took BUFx2 and BUFx4 cells for 3.7% of
  the cell area at global route. With the kit's delay cells HB1xp67 to HB4xp67 freed from the
  tree on, the same repair took 2.3%, and the slice reached 53.9% at global route.
- Synthesis. The default synthesis at 1.000 ns gave 5,104 um\ :sup:`2` with an estimate of
  -107 ps, and high effort 5,022 um\ :sup:`2` at -46 ps. A0's own netlist, at
  5,049 um\ :sup:`2`, needed 475 um\ :sup:`2` of upsizing after the tree at 1.000 ns and came
  to 55.5%.

The slice's core keeps A0's width (189.594 um) instead of the width that the outline script
would take from the grade's netlist, which had grown the core to 15,416 um\ :sup:`2`. A last
``repair_design`` after the final hold repair resized the three hold cells whose output slew
was 115 ps.

Views and the clock pin
-----------------------

With the delay cells free in placement, the hold repair had taken 17 of the slice's input
buffers for HB1xp67 cells and moved them up to 74 um from their pins, so that the slice's
views read PE input hold up to 3.6 ps better than the routed slice, and flat timing and the
views disagreed by 2.7 ps on it. Placement now keeps A0's cell list, the input buffers keep
their cells and places once they stand at their pins, and the slice's views agree with the
routed slice within 0.15 ps on every port.

The grade's top drives its tree from a BUFx12 at the ``clk`` pin (``flow/g1000/clock_pin.tcl``,
at x = 1.566 um, y = 339.12 um), placed after the tree is built and before the repair. The
block's views then agree with the routed block within 1.0 ps on every port but
``scan_in[15]`` (1.02 ps), where release 1.0's read every port about 1.1 ps off.

Attempts
--------

Both levels met 1.000 ns in sign-off on the first routed layout, so none of the plan's three
attempts was needed, and none was made.

1. Vt. No path was given SLVT by hand. The repairs' own Vt swaps left 4.8% SLVT in the slice
   and 1.1% in the top, against 25%.
2. Placement. Timing-driven placement at 1.000 ns is the flow's own, and no region guide was
   added.
3. Clock. No useful skew was set. The SRAM clock advance and the port registers' arrival are
   A0's.

The top's worst setup path carries four hold buffers at its input port (see Results).

Results
-------

Both levels passed their whole sign-off runs with ``--record`` at 1.000 ns, with 10 ps of
hold uncertainty and a 110 ps transition limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice`` 017 (A0, 1.176 ns)
     - ``rb_slice`` 019
     - ``monza_rb`` 017
     - ``monza_rb`` 019
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup at SS
     - +68.4 ps
     - +59.3 ps
     - +83.0 ps
     - +10.5 ps
   * - hold at FF
     - +7.7 ps (5 ps)
     - +7.5 ps (10 ps)
     - +5.7 ps (5 ps)
     - +7.0 ps (10 ps)
   * - worst transition at SS
     - 112.6 ps (160 ps)
     - 109.2 ps (110 ps)
     - 141.0 ps (160 ps)
     - 91.4 ps (110 ps)
   * - cells, synthesis
     - 34,782
     - 34,153
     - 15,515
     - 15,499
   * - cells, placed
     - 41,240
     - 41,433
     - 23,803
     - 27,407
   * - utilization
     - 53.6%
     - 53.7%
     -
     -
   * - clock transition at TT
     - 28.9 ps
     - 24.5 ps
     - 25.7 ps
     - 23.5 ps
   * - IR drop
     - 0.37%
     - 0.40%
     - 1.43%
     - 1.59%
   * - power at TT, workload
     - 35.9 mW
     - 39.9 mW
     - 290.9 mW (block)
     - 324.0 mW (block)

The slice's worst setup path is in the merge loop, from ``g_bank[1].u_bank.forward_none`` to
``g_bank[1].u_bank.u_add.small_q[0]`` (+59.3 ps), and its worst hold path is in
``u_intake`` (``lane_entry[0][1]`` to ``lane_entry[0][0]``, +7.5 ps at FF). The top's worst
setup path enters at ``s_axis_ptr_tlast`` and ends at ``u_ingress.state_q[0]`` (+10.5 ps),
an input with the block's 590 ps outside and the ingress decode inside, and its worst hold
path is the spine's credit from ``u_spine.mid_result_credit_q[0]`` to
``tap_result_credit_q[0]`` (+7.0 ps at FF). Flat, across both levels, setup is +8.7 ps on the
same ingress paths. The slice's worst setup path carries no hold buffer. The top's carries
four (``hold8485`` to ``hold8488``, 113 ps at SS) between the port and its input buffer,
ahead of the fanout, for the hold of the port's shortest path with 10 ps of uncertainty and
no delay outside. Setup still passes by 10.5 ps, so they stand. Moving them onto the short
branch alone is the first step if the ingress ever misses.

.. code-block:: text

   rb_slice-g1000  SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rb_slice-g1000  func SS setup 0.0593 slack (MET), func FF hold 0.0075 slack (MET)
   rb_slice-g1000  max slew hold8360/Y 0.110000 0.109245 0.000755 (MET)
   monza_rb-g1000  func SS setup s_axis_ptr_tlast -> u_ingress.state_q[0] 0.0105 slack (MET)
   monza_rb-g1000  func FF hold u_spine.mid_result_credit_q[0] -> tap_result_credit_q[0] 0.0070 slack (MET)
   monza_rb-g1000  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   monza_rb-g1000  drc: the deck ran on 327 of the die's 1632 windows
   monza_rb-g1000  ir: Percentage drop 1.59 % (VDD), 1.53 % (VSS)


Own checks
----------

Each check ran on the layouts of this run (``make g1000-...``, 4 threads).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``g1000-figures-slice``, ``g1000-figures-top``
     - pass: utilization 53.70%, SLVT 5.6% and 1.0%, hold buffers 2.44% and 6.82% of the
       cell area, clock transition at TT 25.5 and 24.5 ps, channels 4.06 um
   * - ``g1000-flat-timing``
     - pass: setup +8.7 ps flat at SS, hold +18.4 ps at SS and +7.0 ps at FF with 10 ps,
       PE input hold +10.8 ps at FF, flat and on the slice's views alike
   * - ``g1000-check-views`` (1.0 ps)
     - fails on one port: the block's SS view reads ``scan_in[15]``'s hold 1.02 ps better
       than the routed block. Every other port of the block is within 1.0 ps, and every
       port of the slice within 0.19 ps
   * - ``g1000-check-floorplan-top``
     - fails after routing: 210 of 1,840 PE port buffers stand 0.3 to 3.7 um off their
       pin's row. After placement all 1,840 stand within 0.17 um
   * - ``g1000-dropin``
     - pass: 574 and 2,331 pins, 7 and 8 macros, A0's outlines
   * - ``g1000-bumps``
     - pass: the committed bump sources lie on the grade's M9 straps
   * - ``g1000-equiv-slice``, ``g1000-equiv-top``
     - EQUIVALENT to the RTL, with ``scan_en`` at 0
   * - ``g1000-scan-sim-slice``, ``g1000-scan-sim-top``
     - pass: 4 and 36 chains, 64 bits each, no error or unknown
   * - ``g1000-reset-x-slice``, ``g1000-reset-x-top``
     - pass: 8 and 30 control outputs known over 400 cycles

The scan shift first failed on this layout, because ``scripts/scan_chains.py`` followed only
BUF cells along a chain and the grade's slice has HB delay cells on its chains. The tracer
now follows them too.

The PE port buffers of the top were also tried at BUFx2 throughout, swapped back when they
are placed in the strip and kept there. Setup at the top was the same (+13.3 ps in the
flow's report), and 186 buffers still stood off their rows after routing, so the change was
not kept. The buffers move between placement and the routed layout, in the legalization of
a later repair. Which cells push them was not traced.

A0 and B0
---------

A clean clone of commit ``9936669``, which holds every flow and constraint change of the
grade, rebuilt A0 and B0 with ``make final-slice abstract-slice final-top abstract-top
eco-b0-slice abstract-b0-slice eco-b0-top abstract-b0-top THREADS=8``. Every DEF, netlist,
LEF and Liberty view of both levels and both steppings (25 files) equals the one that runs
017 and 018 signed off, byte for byte, and each GDS equals it once the library and structure
dates are left out. ``make equiv-b0-slice equiv-b0-top`` proved both B0 netlists equivalent
to their A0 netlists register by register and to the RTL again. The commits after it change
only documents. The whole sign-off runs of A0 and B0 were not repeated, and ``make -k
signoff`` was not run from a clean clone.

Not checked
-----------

- A0 and B0 were rebuilt and compared file by file, and their ECO proofs repeated, but their
  whole sign-off runs were not repeated at the grade's commits, and ``make -k signoff`` was not
  run from a clean clone of them. The grade's runs with ``--release`` were not made.
- The plan's three attempts (SLVT by path, region guides, useful skew) were not made,
  because both levels met 1.000 ns without them.
- Two of the grade's own checks miss and stand in the pending list: the block's view of
  ``scan_in[15]`` (1.02 ps against 1.0 ps) and the 210 PE port buffers off their rows.
- The slice's worst transition is 109.2 ps against 110 ps, on the hold cell ``hold8360``.
- The first whole run of the top started while the slice's run was still writing its report,
  and its ``ir`` check stopped with ``there is no file build/signoff/rb_slice-g1000/report.json``.
  It was stopped and run again once the slice's run had ended.
- Figures that rest on the SRAM macros are estimates, since they have a typical Liberty
  only and no layout.

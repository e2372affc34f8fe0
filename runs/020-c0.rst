020: stepping C0 with spare cells
=================================

Run 020 lays out the RTL of release 1.0 again at 1.176 ns with B0's 10 ps of hold
uncertainty and 110 ps transition limit, in A0's outline, pins and macro places, with spare
islands at both levels. Both levels were built with ``make c0-final-slice c0-abstract-slice
c0-final-top c0-abstract-top THREADS=8`` from commit ``5d5a9b3``, and each had a whole
``signoff run`` with ``--record``, the slice first.

Trial
-----

The slice was synthesized at high effort and placed and repaired through the tree with
``STEPPING = c0``, once without spares (``SPARE_GRID`` empty) and once with the first grid of
32 islands. The top followed on the trial slice's views.

.. list-table::
   :header-rows: 1

   * - slice
     - without spares
     - 32 islands
     - 55 islands (routed, signed off)
   * - utilization after the tree
     - 52.7%
     - 53.1%
     - 53.4%
   * - utilization at global route
     - 53.1%
     -
     - 53.8%
   * - cell area after the tree
     - 6,145 um\ :sup:`2`
     - 6,197 um\ :sup:`2`
     - 6,249 um\ :sup:`2`
   * - hold buffers after the tree
     - 1,360 (1.75% of cell area)
     - 1,373 (1.70%)
     - 1,310 (1.69%)
   * - setup after the tree, flow's estimate
     - +97.2 ps
     - +94.5 ps
     - +84.8 ps routed

The slice without spares stood at 52.7%, under the 53.5% that the plan asks of the trial,
so the spacing was kept and the full mix of 13 cells an island. The worst setup and hold
slack by the unit in which a path ends (``flow/unit_paths.tcl``), in ps:

.. list-table::
   :header-rows: 1

   * - slice unit
     - trial without spares, after the tree
     - C0 after the tree
     - C0 routed
   * - ``u_in``
     - +277.5 / +31.9
     - +251.1 / +29.5
     - +252.6 / +28.6
   * - ``u_fifo``
     - +184.1 / +25.6
     - +136.0 / +27.2
     - +143.5 / +30.6
   * - ``u_diff``
     - +97.2 / +23.0
     - +105.3 / +20.4
     - +84.8 / +27.8
   * - ``u_cutter``
     - +111.8 / +25.3
     - +104.0 / +24.7
     - +103.6 / +26.3
   * - ``u_seq``
     - +238.8 / +22.2
     - +206.8 / +26.2
     - +204.7 / +28.1
   * - ``u_intake``
     - +135.6 / +25.3
     - +113.7 / +24.5
     - +119.2 / +28.4
   * - ``g_bank``
     - +108.7 / +18.6
     - +103.4 / +22.3
     - +100.5 / +24.7
   * - ``u_results``
     - +370.8 / +24.5
     - +365.5 / +22.2
     - +368.5 / +29.4

.. list-table::
   :header-rows: 1

   * - top unit
     - after the tree (hold left to the final repair)
     - routed
   * - ``u_ingress``
     - +208.7
     - +186.2 / +27.3
   * - ``u_dispatch``
     - +170.6
     - +164.1 / +24.3
   * - ``u_spine.g_tap``
     - +284.3
     - +531.8 / +20.7
   * - ``u_spine.g_mid``
     - +685.8
     - +700.0 / +26.0
   * - ``u_spine.g_back``
     - +602.9
     - +577.5 / +18.7
   * - ``u_collect``
     - +111.8
     - +115.9 / +15.5

Every mode and corner of both whole runs read 10 ps of hold uncertainty and a 110 ps
transition limit (their ``sdc`` checks against the locked C0 limits, and ``make c0-limits``).
Sign-off's ``equiv`` was not run on the trial's placed netlist. It ran on the routed
netlists of both levels with every spare flip-flop in them, and passed, as did ``rtl``.

Spare islands
-------------

The first grid put 32 islands in the slice, 8 by 4 at the centres of the grid's cells, and 85
in the top, the strip's 33 from 11 um inside each of its ends. The spare check
(``scripts/check_spares.py``) failed both layouts on the reach rule: 253 slice cells near the
corners and 26 PE port buffers at the strip's ends had their second island up to 31.7 and
29.8 um away. It also found 44 of the top's spare flip-flops resized to SDFHx2 and SDFHx4 by
the repairs, on the long links of the strip's chain. The slice's grid became 11 by 5 with the
outer islands 4 um from the core's edges, the strip's outer islands moved to 4 um from its
ends, and the spare flip-flops became dont_touch once the tree has clocked them. Both levels
then pass, with the second island at most 20.6 um (slice) and 24.0 um (top) from any cell.

A first whole run of the top failed one item:

.. code-block:: text

   FAIL  clocks  port_skew/func/SS/clk: 0.058967 ns (at most 0.0588), spare_86_flop/CLK at 0.3459, mean 0.4049

The strip's spare flip-flops had been stitched as one run at the end of the last chain, which
the stitch then turned so that the chain began in the strip's north end, 500 um from
``scan_in[35]`` and early on the tree. They now join the first chain in its middle, so no chain
ends in the strip. The PE port buffers, fixed in C0, first stood one row off their pins at 12
ports, because the strip's free space was cut at spare cells of the column in the same rows.
The strip now counts only its own cells.

Grade weaknesses
----------------

- Hold at the inputs. In the grade 53 of the top's port nets carried hold buffers,
  four of them (113 ps) on the trunk of ``s_axis_ptr_tlast`` ahead of its setup path into
  ``u_ingress.state_q[0]``. C0 makes every input port's own net dont_touch before the hold
  repairs (``flow/input_nets.tcl``), so the fixes go behind the input's buffer on the branches
  that need them. No port net of either level carries a hold cell, and ``u_ingress`` sets up
  by +186 ps.
- PE port buffers. The grade's buffers were moved by the legalizations of the tree stage
  (1,824 of 1,840 moved, 303 to another row, between ``3_place`` and ``4_cts``). C0 fixes them
  where they are placed, at their pins' rows, and keeps their cells. All 1,840 stand within
  0.14 um of their pin's height after routing (``make c0-check-floorplan-top``).
- Views. The grade's ``scan_in[15]`` read 1.02 ps optimistic. Its input buffer
  (``input1329``) stands 35 um east of the pin in the grade and in C0 alike, at the column's
  edge next to the slice that the chain enters, so the port's own net carries 35 um of M3 and
  M5 that a view holds only as pin capacitance. That wire is the likely cause, as the 60 um on
  release 1.0's ``clk`` pin was for its 1.1 ps, but no layout with the buffer at the pin was
  made to confirm it. C0 does not
  move the buffer. Its view of ``scan_in[15]`` reads 0.73 ps optimistic at SS, and every port of
  both levels is within 1.0 ps (``make c0-check-views``), the scan ports within 0.76 ps and
  ``rst_n`` within 0.63 ps. The margin is thin, so it stays a known weakness.
- Transition. The slice's last slew repair aims 10% under the limit. The worst pin in
  sign-off reads 98.6 ps against 110 ps, where the grade's read 109.2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice`` 019 (grade)
     - ``rb_slice`` 020
     - ``monza_rb`` 019 (grade)
     - ``monza_rb`` 020
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup at SS
     - +59.3 ps (1.000 ns)
     - +97.9 ps
     - +10.5 ps (1.000 ns)
     - +121.1 ps
   * - hold at FF, 10 ps
     - +7.5 ps
     - +7.5 ps
     - +7.0 ps
     - +6.8 ps
   * - worst transition at SS
     - 109.2 ps
     - 98.6 ps
     - 91.4 ps
     - 98.6 ps
   * - utilization
     - 53.7%
     - 53.8%
     -
     -
   * - cells, synthesis and placed
     - 34,153 and 41,433
     - 33,843 and 42,179
     - 15,499 and 27,407
     - 15,393 and 27,808
   * - clock transition at TT
     - 24.5 ps
     - 26.8 ps
     - 23.5 ps
     - 24.8 ps
   * - IR drop
     - 0.40%
     - 0.37%
     - 1.59%
     - 1.42%
   * - power at TT, workload
     - 39.9 mW
     - 35.6 mW
     - 324.0 mW (block)
     - 289.3 mW (block)

.. code-block:: text

   rb_slice-c0  SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rb_slice-c0  setup/func/SS 0.097877 ns, u_diff.length[33] to u_diff.sum3[31]
   rb_slice-c0  slew/func/SS 0 pins over; worst hold6156/Y 0.09861 ns (at most 0.11)
   monza_rb-c0  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   monza_rb-c0  setup/func/SS 0.12105 ns, u_collect.pick_second_q[32] to u_collect.out_data_q[127]
   monza_rb-c0  slew/func/SS 0 pins over; worst _23799_/CI 0.09856 ns (at most 0.11)
   monza_rb-c0  ir drop/VDD 1.4209 % (at most 2.25)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``c0-figures-slice``, ``c0-figures-top``
     - pass: utilization 53.8%, SLVT 5.9% and 1.6%, hold buffers 2.5% and 5.9% of the cell area, channels 4.06 um
   * - ``c0-check-spares-slice``, ``c0-check-spares-top``
     - pass: 55 islands (715 cells, 77.8 um\ :sup:`2`) and 87 islands (1,131 cells, 123.0 um\ :sup:`2`)
   * - ``c0-flat-timing``
     - pass: setup +95.9 ps flat at SS, hold +7.4 ps flat at FF with 10 ps, PE input hold +14.7 ps at FF, flat and on the views alike
   * - ``c0-check-views`` (1.0 ps)
     - pass on every port of both levels
   * - ``c0-check-floorplan-top``
     - pass: 1,840 PE buffers within 0.14 um of their pins' heights
   * - ``c0-dropin``
     - pass: 574 and 2,331 pins, 7 and 8 macros, A0's outlines
   * - ``c0-bumps``
     - pass: the committed bump sources lie on C0's M9 straps
   * - ``c0-equiv-slice``, ``c0-equiv-top``
     - EQUIVALENT to the RTL, with ``scan_en`` at 0
   * - ``c0-scan-sim-slice``, ``c0-scan-sim-top``
     - pass: 4 and 36 chains, 64 bits each, no error or unknown
   * - ``c0-reset-x-slice``, ``c0-reset-x-top``
     - pass: 8 and 30 control outputs known over 400 cycles

Rebuilds
--------

``make rebuild-check-a0``, ``rebuild-check-b0`` and ``rebuild-check-g1000`` rebuilt each
stepping in a clone of commit ``9181326``, which holds the C0 flow, and all 16 files of each
matched their manifests. The B0 manifest takes the SPEF that the current ECO writes, because
the SPEFs beside the B0 databases of run 018 came from an older extraction step with other
node numbers and the same parasitics.

Not checked
-----------

- Sign-off's ``equiv`` on the trial's placed netlist was not run (see Trial).
- The first whole run of the slice at commit ``5d5a9b3`` stopped with ``No space left on device``
  in several checks. Old clones were removed and the run was repeated.
- The whole runs with ``--release`` of ``rb_slice-c0`` and ``monza_rb-c0`` were not made.
- Figures that rest on the SRAM macros are estimates, since they have a typical Liberty
  only and no layout.

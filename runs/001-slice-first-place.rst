001: first placement of the slice
=================================

The first netlist of ``rb_slice`` went through synthesis, the floorplan, scan insertion
and placement (``make place-slice``) at the slow corner, with 5% OCV, 10% on the macros
and 35 ps of setup uncertainty, before any clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - cells
     - 38,617
     - 43,588 (and 2,416 taps)
   * - cell area
     - 5,634 um2 (6,315 um2 with SDFH)
     - 6,726 um2
   * - SLVT share
     - 3.6%
     - 3.3%
   * - setup WNS / TNS
     - -69 ps by ideal wires
     - +77 ps / 0
   * - utilization
     -
     - 51.3%

The netlist is half again as large as planned (26,000 cells, 3,640 um2 of scan
netlist), so the outline that the floorplan derives from it is 216.0 x 79.92 um of core
(217.08 x 81.0 um of die) instead of 145 x 80 um. About 9,000 of the cells are
inverters behind the DFFHQN flip-flops, which have QN only; building without
``-same_polarity`` gave the same count, so they come from the library and not from
that setting. Scan took 9,248 flip-flops into four chains of 2,312 each, all of even
length, so no chain inverts end to end (``build/rb_slice/scan_chains.txt``).

The worst path runs through the lane prefix sums of ``rb_diff``::

    Startpoint: u_diff.length[1]$_DFFE_PP_
    Endpoint: u_diff.out_sum[131]$_DFFE_PP_
      1002.11   data arrival time
      1117.64   data required time
        77.08   slack (MET)

An earlier run of the same netlist on a core 0.16 um narrower gave +115 ps, so the
placed slack moves by some 40 ps from run to run. ``ci-place`` passed in all three
modes (no query that matches nothing, no unconstrained endpoint, macros legal and
supplies connected), and ``check_floorplan.py`` passed on the placed DEF.

Not yet checked: the clock tree, hold with propagated clocks, routing and the
utilization on the routed layout, which is expected to rise from 51.3% towards the 54%
target as the tree and repair add cells.

023: stepping D0, the slice's clock gates
=========================================

Run 023 builds stepping D0 from C1's RTL with ``eco/d0/rtl.patch``, which gates the merge
banks' queue entries and loop stages and the FIFO's side fields (the specification's
*Slice clock gates*), lays both levels out afresh in C0's outline with C0's settings and
spare islands, and signs them off. The levers follow run 022's breakdown. Every layout and
check ran at 8 threads, own checks at 4, on commit ``81306ea`` or its flow.

Before the layout
-----------------

C0 and C1 were rebuilt from commit ``b238dca`` (release 1.2's last) in a clone with
``make rebuild-check-c1 THREADS=8`` before D0's layout began, and both matched their
manifests in all 16 files. C1's locked bench passed its 12 runs on D0's RTL in the
simulator before synthesis. D0's slice synthesizes to 27,110 cells and 4,420.6 um\ :sup:`2`,
against 33,798 cells and 4,972.8 um\ :sup:`2` for C1's RTL with the same settings, since each
gated group loses its hold multiplexer.

Trial
-----

``make d0-place-slice`` with the spare islands, and the same placement without them, then
``make d0-trial-slice`` on the placed slice (``flow/unit_paths.tcl`` and
``flow/power_estimate.tcl``). Sign-off's power check simulated the workload on the placed
netlist and then stopped at extraction, as it needs routed nets, so the estimate takes the
activity of that simulation with estimated wires and no clock tree.

.. list-table:: the placed slice
   :header-rows: 1

   * - figure
     - D0 without spares
     - D0 with 55 islands
     - C0 with spares (run 020)
   * - utilization
     - 47.4%
     - 48.0%
     - 52.1%
   * - worst setup, estimated wires
     - +88.5 ps
     - +86.8 ps (``u_diff.sum5``)
     - +116.2 ps
   * - power at TT, no tree
     -
     - 27.1 mW
     -

.. list-table:: worst setup and hold by unit, placed slice with spares, ps
   :header-rows: 1

   * - unit
     - setup
     - hold
   * - ``u_in``
     - +231.3
     - +12.8
   * - ``u_fifo``
     - +159.3
     - +23.2
   * - ``u_diff``
     - +86.8
     - +30.6
   * - ``u_cutter``
     - +120.3
     - +35.6
   * - ``u_seq``
     - +162.9
     - +35.8
   * - ``u_intake``
     - +101.2
     - +28.7
   * - ``g_bank``
     - +108.8
     - +28.9
   * - ``u_results``
     - +385.9
     - +39.5
   * - clock gate enables (147)
     - +227.8, ``u_fifo.g_macro[2].u_sram.u_read_gate`` from ``u_cutter.fill_next[2]``
     - +77.7

The new gates' enables come from stage valids and pointers and are not near critical. The
worst enable is a FIFO macro's read gate, which C0 has too. The gating was judged good here
and the layout went on without a change.

The tree
--------

After the tree the slice had 1,007 clock buffers against C0's 488, a latency of 251 to
267 ps against 198 to 211, and 24.4 mm of clock wire against 10.2. Each gated group's
registers are spread over their bank (a loop stage spans up to 109 by 58 um), so every gate
drives a tree of its own. The early split of gated and ungated branches leaves little common
path, and hold repair at 10 ps found 2,293 endpoints short (C0: 775), most of them scan
inputs between registers behind different gates, and took 5,359 buffers. At global route
setup stood at +41.2 ps and hold buffers at 6.5% of cell area, with no overflow.

.. list-table:: the routed slice (``make d0-final-slice``, flow's own reports)
   :header-rows: 1

   * - figure
     - D0
     - C0 (run 020)
   * - worst setup at SS
     - +44.7 ps
     - +84.8 ps
   * - worst hold at FF
     - +6.1 ps
     - +7.9 ps
   * - utilization
     - 51.6%
     - 53.8%
   * - hold buffers
     - 6,170, 6.81% of cell area
     - 2.56%
   * - clock transition at TT
     - 27.5 ps
     - 26.8 ps

The top's rst_n
---------------

The first D0 top passed its own reports but held ``u_collect.closing_q`` at -6.3 ps in
shift mode at FF, flat and on the slice's views alike, on a path from ``rst_n`` through the
reset synchronizer's bypass::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_collect.closing_q$_DFFE_PP_
     0.00  257.59 v input external delay
           307.41   data arrival time
           313.68   data required time
            -6.26   slack (VIOLATED)

The layout mode held ``test_mode`` at 0, so the bypass was never timed and hold repair
never saw the path. In C0 and C1 the same path met hold by chance. ``constraints/scan.sdc``
now leaves ``test_mode`` free in D0's layout mode, and the top keeps 20 ps of hold in hand
on ``rst_n`` (``flow/monza_rb/d0.mk``), since sign-off takes a reference register about
10 ps later than the layout's own sessions. The rerun top holds the path at +64.6 ps, and
its worst flat hold in shift at FF is +4.4 ps, on the same spine paths as in func. A first
rerun with the margin alone did not move the path (-5.2 ps), which showed that it was not
timed at all.

Power
-----

.. list-table:: workload power at TT, mW (``rb_slice-c1`` of run 021 and ``rb_slice-d0``)
   :header-rows: 1

   * - group
     - C1 slice
     - D0 slice
     - C1 top's own
     - D0 top's own
   * - clock
     - 3.638
     - 2.621
     - 1.441
     - 1.528
   * - sequential
     - 9.478
     - 4.547
     - 1.642
     - 1.631
   * - combinational
     - 1.924
     - 1.604
     - 1.292
     - 1.288
   * - macro, Liberty and allowance
     - 20.581
     - 20.581
     -
     -
   * - ``power_mw``
     - 35.621
     - 29.352
     - 4.376
     - 4.447
   * - ``workload_ns``
     - 3,770.3
     - 3,770.3
     - 3,770.3
     - 3,770.3
   * - ``workload_energy_nj``
     - 134.30
     - 110.66
     - 16.50
     - 16.76

The slice draws 6.27 mW (17.6%) less than C1's and meets its 32.0 mW goal and the 31.9 mW
aim. The gated groups save 6.71 mW between them (the specification's table), the 133 gates
draw 0.07 mW, and the ungated registers' share of the larger tree grew. The block is eight
slices and the top, 8 x 29.352 + 4.447 = 239.3 mW against 260.4 mW. The top's own power
grew by 0.071 mW: its clock tree draws 0.086 mW more, because the D0 slices' clock pins
reach their registers about 50 ps later and the top delays its own registers to match, and
its hold buffers 0.028 mW more. The review's aim that the top's own power not grow is
missed by 1.6%, and the block keeps 21 mW of margin.

.. list-table:: the slice by unit, mW of own power and of the clock tree below it
   :header-rows: 1

   * - unit
     - C1
     - D0
   * - merge banks (3)
     - 7.408 + 2.385
     - 2.751 + 0.873
   * - clock tree
     - 3.588
     - 2.506
   * - ``u_fifo``
     - 0.366 + 0.159
     - 0.053 + 0.142
   * - ``u_seq``
     - 0.681 + 0.266
     - 0.684 + 0.372
   * - ``u_diff``
     - 0.635 + 0.266
     - 0.627 + 0.349
   * - ``u_intake``
     - 0.682 + 0.179
     - 0.638 + 0.286
   * - hold buffers
     - 0.078
     - 0.103

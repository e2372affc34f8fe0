025: stepping E0, the gated tree rebuilt
========================================

Run 025 lays out stepping E0 from D0's RTL in C0's outline with the settings of
``flow/rb_slice/e0.mk`` and ``flow/monza_rb/e0.mk`` and signs both levels off. Every layout
ran at 8 threads, or at 3 or 4 in the trials; a trial repeated at 8 threads gave the same
figures. The trials were run from the flow of their time with their settings given on
make's command line, and two kinds of them used hooks that the released flow no longer
holds (extra tree options, and a setup margin at global route alone). Their databases were
not kept.

Clones counted on D0's placement
--------------------------------

``flow/gate_clones.tcl`` with ``GATE_CLONE_REPORT_ONLY`` on D0's placed slice found 69 of
the 133 register gates with registers in more than one cluster. The 64 FIFO side-field
gates hold five registers each and stay whole.

.. list-table::
   :header-rows: 1

   * - span (x plus y) and most registers of a cluster
     - 16 um, 16
     - 20 um, 24
     - 24 um, 32
     - 30 um, 40
     - 40 um, 64
   * - clones
     - 665
     - 444
     - 362
     - 267
     - 202

The written budget (E3) for clusters of 30 um and 40 registers was D0's 5,569
um\ :sup:`2` outside hold buffers, plus 267 clones of 0.262 um\ :sup:`2`, less about 280
of D0's clock buffers at 0.128 um\ :sup:`2` each, plus hold buffers at 4%: about 5,840
um\ :sup:`2` against the goal of 5,850. The released slice has 5,615.4 um\ :sup:`2`,
because synthesis gating removed 199 um\ :sup:`2` of logic (below).

Trials at the tree
------------------

Each trial was judged after the tree and at global route against D0, and the routed ones
by sign-off's power on the workload at TT (``signoff run ... --only power``). Setup is the
flow's own at SS, the last column sign-off's power.

.. list-table::
   :header-rows: 1

   * - trial
     - clones
     - clock buffers
     - latency after the tree, ps
     - clock wire, mm
     - ends short of hold
     - setup placed, tree, global route, routed, ps
     - hold buffers at global route
     - routed cell area, um\ :sup:`2`
     - power, mW
   * - D0 (run 023)
     - 0
     - 1,007
     - 251 to 267
     - 24.4
     - 2,293
     - +86.8, +36.5, +41.2, +44.7
     - 6.52%
     - 5,976.1
     - 29.35
   * - 1: 24 um, 24, ICGx4 gates, buffer at the pin
     - 431
     - 311
     - 249 to 272
     - 14.5
     - 796
     - +86.1, +40.9, +64.4, +68.5
     - 2.80%
     - 5,814.9
     - 29.90
   * - 2: 30 um, 40, ICGx1
     - 266
     - 731
     - 260 to 273
     - 15.9
     - 719
     - +87.5, +33.1, +33.1, +39.8
     - 2.91%
     - 5,819.6
     - 30.06
   * - 3: 40 um, 64, ICGx1
     - 204
     - 826
     - 224 to 244
     - 16.5
     - 861
     - +89.9, +35.9, +36.6, +48.2
     - 3.09%
     - 5,806.3
     - 29.82
   * - 4: 60 um, 128, ICGx1
     - 100
     - 544
     - 231 to 251
     - 16.9
     - 832
     - +91.3, +55.0, +54.4, +65.0
     - 3.09%
     - 5,770.9
     - 29.54
   * - 5: no clones, chains by gate
     - 0
     - 634
     - 251 to 269
     - 23.3
     - 735
     - +88.7, +36.3, +36.2, +45.1
     - 3.30%
     - 5,774.5
     - 29.17
   * - 6: as 4, synthesis gates
     - 101
     - 820
     - 235 to 250
     - 18.9
     - 832
     - +92.9, +73.2, +62.3, +67.2
     - 3.15%
     - 5,613.3
     - 28.46
   * - 7: as 1, synthesis gates
     - 472
     - 417
     - 239 to 259
     - 15.7
     - 825
     - +91.2, +59.5, +59.6, +68.6
     - 2.92%
     - 5,698.7
     - 29.35
   * - released: as 6, root at the pin
     - 101
     - 886
     - 242 to 253
     - 18.9
     - 822
     - +92.6, +74.5, +73.1, +74.7
     - 3.08%
     - 5,615.4
     - 28.67

Trial 1 met every timing and area aim at the tree but drew 29.90 mW, 0.55 mW over the
goal. Its clock network, split by ``scripts/power_breakdown.py``, put the cause in the
gates: D0's 147 gates drew 0.12 mW and E0's 578 drew 0.67 mW, because each gate's clock
pin (2.3 fF, whatever its drive) toggles at every edge, while the tree behind D0's gates,
which the clones replaced, drew only 0.69 mW at its enables' rates. The power of trials 1
to 5 falls with the count of clones, by 2 to 4 uW a clone, and only trial 5, without
clones, met the goal, at +45 ps of setup. Chains ordered by gate alone took the ends
short of hold from 2,293 to 735, so most of D0's hold cost was its scan order.

The other lever was the ungated registers that hold through a multiplexer. Synthesis
with ``set_clock_gating`` over sets of eight bits or more gated 1,653 of them behind 211
gates, ``u_diff``'s lengths and prefix sums and the intake's lanes first. That took 142
um\ :sup:`2` out at synthesis and 1.1 mW out of the slice on the workload (trial 4 against
6), and moved the worst placed path from +88 to +93 ps, since the prefix sums lost their
multiplexers. With that saving, clusters of 60 um and 128 registers keep the gates near
their leaves where a group spreads over a bank, at 28.46 mW, while clusters of 24 would
give 417 clock buffers at 29.35 mW, on the goal. The released slice moves the tree's root
buffer to the ``clk`` pin instead of adding a buffer there, which trial 1 did, and saves a
stage of 25 ps.

Four tries at the latency aim (C0's 211 ps plus 10) on trial 1's placement each missed or
cost setup: a BUFx24 root gave 219 to 240 ps but +34.6 ps at global route, buffers at
most 40 um apart 281 to 309 ps, 60 um apart 259 to 276 ps, and the root moved to the pin
with a setup margin of 65 ps at global route +106.5 ps for 74 um\ :sup:`2`. The released
tree reaches the registers 226 to 251 ps after the pin on the routed slice at SS (D0 247
to 264, C0 191 to 204, ``make clock-latencies``), so the aim stays missed by 30 ps. The
clock buffer aim (650) is missed too, at 886 against D0's 1,007, since each synthesis gate
of eight registers takes a buffer behind it.

The slice
---------

``rb_slice-e0`` passed whole with ``--record`` and with ``--release``, on the layout that
``make e0-final-slice`` rebuilt identically (``runs/manifests/e0.txt``).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=5615.4 ... power_mw=28.671 setup_slack_ns=0.082069 hold_slack_ns=0.007366
   SIGNOFF PASS rb_slice-e0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: the slice, D0 (run 023) against E0
   :header-rows: 1

   * - figure
     - D0
     - E0
   * - setup at SS, placed, after the tree, sign-off
     - +86.8, +36.5, +56.5 ps
     - +92.6, +74.5, +82.1 ps
   * - worst setup path in sign-off
     - ``u_diff.length[96]`` to ``sum5[27]``
     - ``g_bank[1].u_bank.forward_oldest`` to ``u_add.small_q[0]``, +82.1 ps; ``u_diff.length[33]`` to ``sum4[30]``, +83.6 ps
   * - hold at FF, worst path
     - +5.6 ps, ``u_add.exp_q[3]`` to ``write_data[10]``
     - +7.4 ps, ``read_row[24]`` to ``add_row[24]`` in bank 2
   * - cells: logic, spare, gates, clones, clock, hold (um\ :sup:`2`)
     - 5,319.8, 77.8, 44.7, 0, 126.7, 407.1
     - 5,120.4, 77.8, 100.1, 26.5, 116.1, 174.6
   * - ``cell_area_um2``
     - 5,976.1
     - 5,615.4
   * - shift paths between gated branches (``make e0-scan-hops``)
     - 4,389
     - 518
   * - clock gate enables, worst setup at SS
     - +75.3 ps (FIFO read gate)
     - written +125.8 ps (FIFO read gate), clones +345.5 ps, synthesis gates +161.0 ps
   * - utilization
     - 51.6%
     - 49.2%

The chains cross between gated branches of the tree (``make e0-scan-hops``, on the placed
slices) 1,354, 1,230, 983 and 822 times in D0's chains 0 to 3, and 95, 100, 215 and 108
times in E0's.

The tree's share of the loss from placement to sign-off is the 18.1 ps from placement to
the tree (+92.6 to +74.5 ps). From there routing and sign-off's extraction gave back 7.6
ps, as D0's gave 20 ps. The worst paths are the merge bank's FP32 add, launched from an
ungated register at the tree's depth and captured behind the finish stage's gate, and the
prefix sums of ``u_diff``, which are logic depth.

.. list-table:: workload power at TT, mW (``rb_slice-d0`` of run 023 and ``rb_slice-e0``)
   :header-rows: 1

   * - group
     - D0 slice
     - E0 slice
     - D0 top's own
     - E0 top's own
   * - clock
     - 2.621
     - 2.930
     - 1.528
     - 1.460
   * - sequential
     - 4.547
     - 3.683
     - 1.631
     - 1.665
   * - combinational
     - 1.604
     - 1.477
     - 1.288
     - 1.368
   * - macro, Liberty and allowance
     - 20.581
     - 20.580
     -
     -
   * - ``power_mw``
     - 29.352
     - 28.671
     - 4.447
     - 4.494
   * - ``workload_ns``
     - 3,770.3
     - 3,770.3
     - 3,770.3
     - 3,770.3
   * - ``workload_energy_nj``
     - 110.66
     - 108.10
     - 16.76
     - 16.94

.. list-table:: the slice's clock network, mW
   :header-rows: 1

   * - part
     - D0
     - E0
   * - tree ahead of the gates (cells)
     - 1.820 (313)
     - 1.775 (328)
   * - clock gates and clones (cells)
     - 0.116 (147)
     - 0.352 (459)
   * - tree behind the gates (cells)
     - 0.686 (680)
     - 0.803 (544)

.. list-table:: the slice by unit, mW of own power and of the clock tree below it
   :header-rows: 1

   * - unit
     - D0
     - E0
   * - merge banks (3)
     - 2.751 + 0.873
     - 2.781 + 1.123
   * - clock tree
     - 2.506
     - 2.578
   * - ``u_diff``
     - 0.627 + 0.349
     - 0.072 + 0.138
   * - ``u_results``
     - 0.263 + 0.122
     - 0.105 + 0.065
   * - ``u_seq``
     - 0.684 + 0.372
     - 0.622 + 0.357
   * - ``u_intake``
     - 0.638 + 0.286
     - 0.693 + 0.266
   * - hold buffers
     - 0.103
     - 0.067

The slice draws 0.68 mW less than D0's. The synthesis gates save about 1.0 mW in
``u_diff`` and ``u_results`` with the clock below them, and the clones, the larger trunk
and the merge banks' tree give back about 0.3 mW.

The top
-------

The first E0 top, laid out as D0's on the E0 slice's views, read +52.8 ps of setup in
sign-off's slack check at SS against the goal of +80 ps:

.. code-block:: text

   Startpoint: u_collect.base_q[2]$_DFFE_PP_   clock at 0.4767 ns (13 buffers and inverters deep)
   Endpoint: u_collect.out_data_q[63]$_DFF_P_  clock at 0.4132 ns, behind u_out_gate
     hold9186/Y  hold9187/Y  (0.040 ns ahead of D)
     0.0528   slack (MET)

The capture register sits behind the collector's output gate, 63 ps earlier in the tree
than the launching register, and the same endpoint carries two hold buffers for its skid
register. The D0 top read +81.0 ps on the same registers. A setup margin on every repair
from the tree on gave +133.5 ps but 230 um\ :sup:`2` of cells; a margin of 100 ps on the
last repair alone, on the extracted wires (``FINAL_SETUP_MARGIN``), gave +100.8 ps and
+1.9 ps of hold at FF for 40 um\ :sup:`2`, and is the released setting.

The released top passed whole with ``--record`` and with ``--release``:

.. code-block:: text

   PASS  goals        3 of 3 items passed
   figures: ... power_mw=233.86 setup_slack_ns=0.10085 hold_slack_ns=0.001917
   SIGNOFF PASS monza_rb-e0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is on the same collector paths, ``pick_first_q[32]`` and ``base_q[2]`` to
``out_data_q[62]`` and ``[127]``, at +100.8 ps, and its worst hold at FF is
``pick_first_q[32]`` to ``base_q[4]`` at +1.9 ps, where D0's top held by +4.4 ps on the
spine. The block draws 233.86 mW against D0's 239.26 and the goal of 239.3: eight slices
at 28.671 mW and 4.494 mW of the top's own. The top's own power misses the aim of C1's
4.376 mW (``e0_top_power``): its clock tree draws 1.427 mW against D0's 1.495, since the
E0 slices reach their registers sooner and the top delays its own less (412 to 481 ps
against 423 to 495 at SS), but the last repair's margin adds 0.081 mW of repair buffers.

Checks of the stepping
----------------------

Every own check of D0 ran on E0's routed levels (``make e0-...``, logs under
``build/e0``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``e0-check-views``
     - pass, within 1.0 ps: the slice's worst port is ``pe_desc_credit`` hold at +0.44 ps at
       SS, the top's ``s_axis_ptr_tdata[71]`` setup at +0.06 ps
   * - ``e0-flat-timing``
     - fail on one item: the PE inputs' hold at FF reads +13.1 ps flat and +10.7 ps on the
       slice views, 2.4 ps apart against 1.0 (``e0_flat_pe_inputs``); flat setup at SS
       +82.1 ps and flat hold at FF +1.9 ps, every class of slice pin within 1 ps of flat
   * - ``e0-port-arcs``
     - pass on E0 (11,964 cells on port paths, none with an arc between outputs), and D0's
       slice fails on ``_43899_ (FAx1_ASAP7_75t_L) times SN from CON``
   * - ``e0-gate-checks``
     - pass: 459 gate enables of the slice and 3,736 of the block known after reset, every
       gate's ``SE`` from ``scan_en``, and the bad copies of D0's named gates fail
   * - ``e0-scan-sim-slice``, ``e0-scan-sim-top``
     - pass on 4 and 36 chains
   * - ``e0-reset-x-slice``, ``e0-reset-x-top``
     - pass on 8 and 30 outputs
   * - ``e0-check-spares-slice``, ``e0-check-spares-top``, ``e0-dropin``, ``e0-bumps``
     - pass
   * - ``e0-figures-slice``
     - fail: utilization 49.2% against the project's band of 50 to 54% (``e0_utilization``);
       SLVT 5.0%, hold buffers 3.11%, clock transition 29.9 ps at TT
   * - ``e0-figures-top``
     - pass
   * - ``e0-check-floorplan-top``
     - fail on the routed top: 24 PE outputs carry a hold buffer between the slice pin and
       the port buffer, in the strip beside it, where the check follows repair buffers on
       inputs alone (``e0_pe_output_holds``); the placed top passes
   * - ``e0-equiv-top``
     - pass
   * - ``e0-equiv-slice``
     - inconclusive: 201 clock gates without a partner, with the synthesis hints
       (``e0_equiv_own``); sign-off's ``equiv`` and ``rtl`` pass on both levels, the latter
       with 96 of 26,442 points on 20,000 random cycles, as D0's with 99
   * - ``rebuild-check-e0``, ``d0``, ``g1000``, ``b0``, ``c1``
     - pass: every stepping, A0 and C0 included, matched its manifest in all 16 files in a
       clone of commit ``78260c7``, in 6, 5, 5, 8 and 20 minutes
       (``runs/025-rebuild-checks.txt``)
   * - ``e0-limits``, ``handoff-e0``
     - pass; the hand-off folder holds 35 files, judged by the ``--record`` runs

What failed or went unchecked
-----------------------------

The disk filled once during the top's first ``--record`` run, which then stopped with
errors. Two of the stepping's own checks had rebuilt both levels at that time, because
the synthesis script had changed, so both were laid out again from a clean folder, the
slice's ``--record`` run was made again on the new GDS (its DEF and the figures equalled
the first), and the top's runs followed.

026: derivative F0, the compact outline
======================================

Run 026 lays out derivative F0, E0's netlists in a narrower slice and block, with the
settings of ``flow/rb_slice/f0.mk`` and ``flow/monza_rb/f0.mk``, and signs both levels off.
The released layouts ran at 8 threads and the trials at 4; the clean-clone rebuild of F0 at
3 threads gave every file of the manifest as the 8-thread build did. The trials ran from the
flow of their time with their settings given on make's command line, each in a build folder
of its own, and their databases were not kept.

E0's open items, on E0's routed databases
-----------------------------------------

Before any F0 layout, E0's routed levels were read for the causes of three of its open items.

- ``e0_flat_pe_inputs``: the 2.4 ps compared two ports. Flat timing's worst PE input is
  ``pe1_part_data[96]`` at +13.07 ps at FF, which the views read at +13.08 ps. The views'
  worst is ``pe1_part_data[115]`` at +10.73 ps, which flat timing reads at +17.38 ps. On
  that path the slice's AO32 gate ``_41070_`` has two inputs on bit 115, one through a hold
  buffer. The layout tool, which wrote the views, times such inputs as switching together
  and gave the gate 12.2 ps at FF, where flat timing and sign-off time each input alone and
  give 18.7 ps, so the view's hold arc was 6.8 ps too large. Six bits of every slice, 48 PE
  inputs, read 2.1 to 6.7 ps pessimistic at FF and up to 10.7 ps at SS. With the views
  rewritten under sign-off's reading, every one of the 1,056 PE inputs read within 0.6 ps of
  flat timing, and nothing but the ``pe_part_*`` arcs and the clock's minimum period
  changed. CRPR, derates and the clock pin's slew played no part.
- ``e0_top_power``: the collector's output gate was not early. ``out_data_q`` and its 321
  launching registers arrive within 1 ps of each other at SS after the tree. The setup loss
  came from the tree they share: the launchers hang 115 um south under ``clkbuf_4_4_0`` and
  the gate 130 um north under ``clkbuf_4_5_0``, three levels in common, which leaves 20 ps
  of reconvergence credit where the launchers' own branch gives 46 to 51 ps. Moved onto its
  launchers' net, the gate's paths gained 19 ps after the tree with no cell added.
- ``e0_pe_output_holds``: the 24 outputs are ``pe_desc_data[80]`` to ``[95]`` of slices 4
  and 5, every slice's 16 shortest outputs (170 to 173 ps from the ``clk`` pin at FF in the
  view, all others 181 ps or more), which the slice padded only to its 15 ps margin. The
  top's tree reached those two slices' pins earliest (110.6 and 115.7 ps at FF, the others
  120.7 to 133.5 ps), 18.9 and 14.1 ps ahead of the top's mean arrival with the slice's own
  137.9 ps counted. Without hold buffers their worst slacks were -1.4 and +2.9 ps.

The same reading was tried on D0's routed levels for ``d0_flat_pe_inputs``. With D0's slice
views rewritten to read tied inputs alone, the worst PE-input hold on the views moves from
2.54 to 1.10 ps under flat timing at SS and from 1.16 to 1.10 ps at FF. The rest, 1.01 to
1.26 ps on every PE input and the same within 0.03 ps on every port of one slice, sits at
the slice's ``clk`` pin, where D0 has 5.7 ps of wire ahead of the root buffer; that was seen
on one path and not proven. D0's views stay as released.

The slice's trials
------------------

Each trial was judged after the tree and at global route against E0's released slice.

.. list-table::
   :header-rows: 1

   * - trial
     - clones
     - clock buffers
     - latency after the tree, ps
     - setup placed, tree, global route, ps
     - hold buffers at global route
     - cells at global route, um\ :sup:`2`
   * - E0 released (run 025)
     - 101
     - 886
     - 242 to 253
     - +92.6, +74.5, +73.1
     - 3.08%
     - 5,613.9
   * - 1: F0 outline, E0's clone span of 60 um
     - 108
     - 1,266
     - 247 to 262
     - +88.0, +61.2, +61.2
     - 3.37%
     - 5,656.6
   * - 2: as 1, tied inputs read jointly
     - 108
     - 1,266
     - 247 to 262
     - +54.3 at global route
     - 3.37%
     - 5,666.0
   * - 3: as 1, 18 um edge room
     - 108
     - 939
     - 242 to 257
     - +40.6 at global route
     - 3.14%
     - 5,628.2
   * - 4: as 1, setup margin of 15, 40 and 80 ps on the repairs
     - 108
     - 1,266
     - 247 to 262
     - +62.4, +66.2 and +100.7 at global route
     - 3.38%, 3.29% and 3.03%
     - 5,650.7, 5,801.3 and 5,902.2
   * - 5: as 1, clone span of 80 um
     - 73
     - 893
     - 250 to 266
     - +72.2, +93.8, +94.0
     - 3.30%
     - 5,623.2

Trial 1 missed the +65 ps that detailed routing waits for. Its worst path,
``g_bank[1].u_bank.forward_write`` to ``finish_count[21]``, launched from an ungated
register 269.8 ps into the tree and captured 46 ps earlier behind a clone of the finish
gate, and its tree took 380 more buffers than E0's for seven more clones, most of them
leaves of five to eight registers. Reading tied inputs jointly (trial 2) cost 7 ps more, and
the wider edge room (trial 3) gave a smaller tree but worse paths. A setup margin on the
repairs bought slack with area: 40 ps of margin put the cells over the 5,700 um\
:sup:`2` goal. Trial 5 clones a gate only where its registers spread wider than 80 um, which
in the narrower slice leaves 73 clones and a tree of E0's size, and it is the released
setting. Routed, it read +97.0 ps in the flow and drew 28.41 mW on the workload (``make
f0-trial-slice`` on its routed DEF, sign-off's power alone), where trial 1's power was
estimated at 28.89 mW on its global-routed wires from the same workload's activity, over
the 28.70 mW goal.

The congestion map of the released slice at global route (``scripts/congestion_map.py``,
``runs/026-rb_slice-f0-congestion.png``) has a median of 25.3% of the tracks and 23 gcells
over 90%, against E0's 22.5% and 24. Its hottest gcells lie in the merge banks' logic
around (88, 60) um, at up to 101%. Global routing ended with one track over the adjusted
capacity of one gcell edge, with free tracks under it (E0: 16), and detailed routing left no
violation.

.. image:: 026-rb_slice-f0-congestion.png

The slice
---------

``rb_slice-f0`` passed whole with ``--record`` and with ``--release``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... die_area_um2=14277 core_area_um2=14000 cell_area_um2=5624.7 ... power_mw=28.417 period_ns=1.176 setup_slack_ns=0.1004 hold_slack_ns=0.007576
   SIGNOFF PASS rb_slice-f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: the slice, E0 (run 025) against F0
   :header-rows: 1

   * - figure
     - E0
     - F0
   * - die, core
     - 190.67 x 81.00 um (15,444.6 um\ :sup:`2`), 189.59 x 79.92 um
     - 176.26 x 81.00 um (14,276.7 um\ :sup:`2`), 175.18 x 79.92 um
   * - utilization (sign-off)
     - 49.24%
     - 53.35%
   * - band between the macro columns
     - 120.2 um, edge room 18 um
     - 108.7 um, edge room 16.5 um
   * - congestion at global route: median, gcells over 90%, end overflow
     - 22.5%, 24, 16 tracks
     - 25.3%, 23, 1 track
   * - setup at SS: placed, after the tree, global route, routed, sign-off
     - +92.6, +74.5, +73.1, +74.7, +82.1 ps
     - +72.2, +93.8, +94.0, +96.8, +100.4 ps
   * - worst setup path in sign-off
     - ``g_bank[1].u_bank.forward_oldest`` to ``u_add.small_q[0]``, +82.1 ps
     - FIFO macro 1's read to ``u_diff.length[104]``, +100.4 ps; ``g_bank[2].u_bank.u_add.small_q[1]`` to ``write_data[29]``, +104.6 ps
   * - hold at FF, worst path
     - +7.4 ps
     - +7.6 ps, ``g_bank[1].u_bank.u_add.exp_q[1]`` to ``small_q[18]``
   * - cells: logic, spare, gates, clones, clock, hold (um\ :sup:`2`)
     - 5,120.4, 77.8, 100.1, 26.5, 116.1, 174.6
     - 5,138.9, 70.7, 100.1, 19.2, 108.5, 187.4
   * - ``cell_area_um2``, hold buffers
     - 5,615.4, 3.11%
     - 5,624.7, 3.33%
   * - clock latency from the pin at SS, clock buffers
     - 226 to 251 ps, 886
     - 239 to 267 ps, 893
   * - wire
     - 225.9 mm
     - 223.8 mm
   * - IR drop (sign-off)
     - 0.37%
     - 0.46%

The narrower band shortened the beat and bank paths, and the worst setup path is now the
FIFO macro's read into ``u_diff``'s lengths, which the 60 ps SRAM clock lead serves. The
slice gained 4 ps from global route to sign-off.

.. list-table:: the slice's workload power at TT, mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - group or part
     - E0
     - F0
   * - clock
     - 2.930
     - 2.667
   * - sequential
     - 3.683
     - 3.694
   * - combinational
     - 1.477
     - 1.475
   * - macro, Liberty and allowance
     - 20.580
     - 20.580
   * - ``power_mw``
     - 28.671
     - 28.417
   * - tree ahead of the gates (cells)
     - 1.775 (328)
     - 1.500 (293)
   * - clock gates and clones (cells)
     - 0.352 (459)
     - 0.337 (431)
   * - tree behind the gates (cells)
     - 0.803 (544)
     - 0.830 (586)
   * - merge banks (3), own and clock below
     - 2.781 + 1.123
     - 2.783 + 0.926
   * - ``u_seq``
     - 0.622 + 0.357
     - 0.622 + 0.330
   * - ``u_in``
     - 0.275 + 0.214
     - 0.275 + 0.182
   * - hold buffers
     - 0.067
     - 0.071

The slice draws 0.25 mW less than E0's, nearly all of it in the clock trunk ahead of the
gates, which is shorter in the narrower outline, and in the clones that F0 does not make.

The released slice is trial 5 with the PE outputs' hold margin raised to 25 ps (see the
top), which put 15 more hold buffers into the slice and left setup at +96.8 ps in the flow.

The top
-------

The top was laid out on the released slice's views with E0's settings, no setup margin on
the last repair, the gate branch step and the derived strip and scan settings. The tree
builder had already hung ``u_collect.u_out_gate`` on ``clknet_7_2__f_clk`` with its
launchers, which ``flow/monza_rb/gate_branches.tcl`` reported and kept, and the collector's
``out_data_q`` paths set up by +91 ps in the flow.

.. list-table:: the top's layouts
   :header-rows: 1

   * - layout
     - setup at global route, flow
     - after the last repair, flow
     - sign-off setup at SS
     - hold after the last repair
   * - E0 released (run 025), 100 ps margin on the last repair
     - +62.4 ps
     - +99.9 ps
     - +100.8 ps
     - 3,904 hold buffers
   * - 1: F0, no margin
     - +87.4 ps
     - +27.7 ps (``test_mode`` paths of the layout mode)
     - +78.9 ps
     - 3,406 hold buffers, 6.12%
   * - 2: nets kept free of fixes up to the register
     - +87.6 ps
     - hold -68.2 ps
     - not run
     - 2,158 hold buffers
   * - 3: released, nets kept free up to the first fork
     - +87.6 ps
     - +26.0 ps (``test_mode`` paths)
     - +100.5 ps
     - 3,492 hold buffers, 6.15%

The flow's own report counts the layout mode's paths from ``test_mode``, which it leaves
free so that hold repair sees the synchronizer's bypass. Sign-off holds ``test_mode`` by case
analysis in both modes, so those paths are not timed there.

Top 1 missed the +80 ps goal by 1.1 ps in sign-off (``signoff run --only slack``):

.. code-block:: text

   Startpoint: s_axis_ptr_tvalid (input port clocked by clk)
   Endpoint: u_spine.u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
    590.00 1050.25 ^ input external delay
     20.08 1071.72 ^ input1321/Y (BUFx2_ASAP7_75t_L)
     18.96 1090.68 ^ hold9165/Y (BUFx2_ASAP7_75t_L)
     18.56 1109.24 ^ hold9166/Y (BUFx2_ASAP7_75t_L)
     24.85 1134.09 ^ hold9167/Y (BUFx4_ASAP7_75t_L)
     27.64 1161.73 ^ _18568_/Y (AND2x2_ASAP7_75t_L)
   ...
     1.04 1494.54 ^ u_spine.u_root_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   figures: period_ns=1.176 setup_slack_ns=0.078912 hold_slack_ns=0.003646

The three hold buffers served ``u_ingress.flags_q[2]``, clocked 41 ps after the mean arrival
at FF and reached through the same AND gate, but they stood ahead of that gate, where
``s_axis_ptr_tvalid`` has a single load, and delayed the enable of the spine's root gate,
which is clocked 142 ps ahead of the reference register. ``flow/monza_rb/input_forks.tcl``
keeps the nets behind an input's buffer free of fixes up to the first that forks. Its first
version also kept the nets into registers, 1,324 of them, so the last repair could not fix
hold on those paths and left -68.2 ps (top 2). The released version stops ahead of a net
into a register or a slice and keeps 9 nets.

``monza_rb-f0`` passed whole with ``--record`` and with ``--release``.

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   figures: ... die_area_um2=1.487e+05 ... cell_area_um2=4360.5 ... power_mw=231.67 period_ns=1.176 setup_slack_ns=0.10054 hold_slack_ns=0.004272
   SIGNOFF PASS monza_rb-f0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: the top, E0 (run 025) against F0
   :header-rows: 1

   * - figure
     - E0
     - F0
   * - die
     - 233.75 x 677.97 um (158,478.7 um\ :sup:`2`)
     - 219.34 x 677.97 um (148,703.7 um\ :sup:`2`)
   * - congestion at global route: 99th percentile, highest, gcells over 90%
     - 71.0%, 106.5%, 130
     - 71.0%, 112.0%, 101
   * - setup at SS: placed, after the tree, global route, sign-off
     - +108.9, +66.6, +62.4, +100.8 ps
     - +98.7, +68.3, +87.6, +100.5 ps
   * - worst setup path in sign-off
     - ``u_collect.base_q[2]`` to ``skid_data_q``, kept by the repair's margin
     - ``u_collect.base_q[2]`` to ``skid_data_q[62]``, +100.5 ps; ``pick_first_q[32]`` to ``out_data_q[62]``, +101.4 ps
   * - hold at FF, worst path
     - +1.9 ps, collector
     - +4.3 ps, ``u_slice2`` to ``u_spine.g_back[2].tap_result_q[46]``
   * - cells (``cell_area_um2``), hold buffers
     - 4,439.9 um\ :sup:`2`, 3,904 (305.9 um\ :sup:`2`)
     - 4,360.5 um\ :sup:`2`, 3,492 (268.1 um\ :sup:`2`)
   * - PE outputs with a hold buffer ahead of their port buffer
     - 24
     - 0
   * - clock latency at SS: pin to the slices' pins, to the top's registers
     - 215 to 232 ps, 412 to 481 ps
     - 183 to 198 ps, 411 to 477 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 1.14%, 1.10%
     - 1.22%, 1.12%

The top's hottest gcells at global route lie along the column's east side, x 30 to 34 um,
over its whole height (``runs/026-monza_rb-f0-congestion.png``), so the column stays 34 um.

.. list-table:: the block's workload power at TT, mW
   :header-rows: 1

   * - part
     - E0
     - F0
   * - eight slices (macro share of the top's run)
     - 229.367
     - 227.333
   * - the top's clock
     - 1.460
     - 1.419
   * - the top's sequential
     - 1.665
     - 1.634
   * - the top's combinational
     - 1.368
     - 1.289
   * - the top's own, ``u_collect`` with the clock below it
     - 0.979 + 0.345
     - 0.953 + 0.375
   * - the top's repair and hold buffers
     - 0.519 + 0.104
     - 0.478 + 0.071
   * - the top's own
     - 4.494
     - 4.341
   * - ``power_mw``
     - 233.860
     - 231.674

The top's own power falls to 4.341 mW, under C1's 4.376 mW. With no margin on the last
repair the top has 79.4 um\ :sup:`2` fewer cells than E0's, 37.8 um\ :sup:`2` of them hold
buffers, and its repair and hold buffers draw 0.074 mW less.

Own checks
----------

Every own check of E0 ran on F0 and passed:

.. code-block:: text

   check_figures: rb_slice utilization_pct 53.40 (ss) within [50.0, 54.0] ok
   check_figures: monza_rb passes
   check_spares: 33739 standard cells, the second-nearest island at most 20.81 um away
   check_spares: 27865 standard cells, the second-nearest island at most 24.04 um away
   check_floorplan: 1840 of 1840 PE ports buffered in the strip, at most 4.46 um across and 0.14 um up or down from the pin, 0 with hold buffers behind in the strip
   port arcs: rb_slice 6_final, 11821 cells on port paths, 0 arcs from one output to another
   check_views: rb_slice monza_rb f0 views pass, tolerance 1.0 ps
   check_flat_timing: func ff hold pe_in views minus flat over 1056 pins: worst +0.4 ps (u_slice1/pe_desc_credit), typical +0.0 ps ... ok
   check_flat_timing: monza_rb flat passes
   scan chains: 36 chains of 74704 flip-flops, 67019 behind clock gates, 67019 gated flip-flops in the netlist
   reset x gates passed on 431 enables and 40 flip-flops with a reset value, of 7562 behind the gates
   reset x gates passed on 3512 enables and 320 flip-flops with a reset value, of 67019 behind the gates
   netlist sums: 3 files in build/f0 match runs/manifests/f0_netlists.txt

Flat timing at SS and FF with 10 ps (``make f0-flat-timing``) gives setup +100.4 ps at SS
and hold +4.2 ps at FF, and the PE inputs read within 0.5 ps between the slice views and flat
timing at both corners, where E0's read 2.4 ps apart. The 32 chains through the slices hold
2,114 flip-flops each and the top's four 1,764, and the strip's 35 spare flip-flops stand at
positions 882 to 916 of chain 32, as in E0.

Release runs and rebuilds
-------------------------

The runs with ``--release`` followed the recorded ones on the same layouts:

.. code-block:: text

   SIGNOFF PASS rb_slice-f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monza_rb-f0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make f0-limits`` found the 10 ps hold uncertainty and the 110 ps transition limit in every
mode and corner of both runs, and ``make handoff-f0`` wrote F0's folder of 35 files, every
GDS, DEF and slice view the one that its run judged. From commit ``829636e``, A0, B0, the
grade, C0, C1, D0, E0 and F0 each rebuilt in a clean clone and matched their manifests in all
16 files (``runs/026-rebuild-checks.txt``).

Not run
-------

The project's own equivalence proof of the routed levels was not run for F0: sign-off's
``equiv`` and ``rtl`` prove each routed level against D0's RTL, and E0's own proof of the
same netlist ended inconclusive (``e0_equiv_own``). ``make signoff`` and ``make release``
were not run whole: F0's parts were run one by one, and the older steppings stand on their
rebuild checks.

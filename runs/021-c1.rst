021: the metal change C1 on stepping C0
=======================================

Run 021 makes C1 on C0's routed databases with C0's spare cells and metal alone, and signs
off every level of C0 and C1 and the 1 GHz grade's release bars. The build folder was laid
anew: C0 was built again with ``make c0-final-slice c0-abstract-slice c0-final-top
c0-abstract-top THREADS=8`` from commit ``587e530`` and matched its manifest in all 16 files
(``scripts/manifest.py check c0``), so C1 starts on the C0 that run 020 signed off. C1 was
then built with ``make c1-sources c1-eco-slice c1-abstract-slice c1-flat-timing-slice
c1-eco-top c1-abstract-top THREADS=8``, the slice's flat timing with C0's top coming before
the top's ECO.

The change
----------

C1 is two patches on a copy of the released sources (``make c1-sources``, under
``build/c1``): ``eco/c1/rtl.patch`` and ``eco/c1/tb.patch``. The RTL patch

- sets ``DESC_CREDITS`` to 32 and widens ``u_seq.credits`` to six bits, whose zero test
  takes the new bit (``rtl/rb_pkg.sv``, ``rtl/rb_desc_seq.sv``);
- clears ``u_ingress.flags_q`` at the edge that accepts a configuration beat, as
  ``(config_taken ? 0 : flags_q) | flag_set``, with ``config_taken = accept & (state_q ==
  IDLE) & s_axis_ptr_tuser`` (``rtl/rb_ingress.sv``);
- makes each slice's ``status_stray`` a one-cycle report, since the top's flag 4 is the OR
  of the slices' reports and a sticky one would set it again after every clear
  (``rtl/rb_slice.sv``).

The testbench patch keeps every check of release 1.1 and adds, within the bench's 12 runs,
32 descriptors outstanding on a port with no 33rd, a flag set on the accepted configuration
beat itself, flags cleared between two ranges and kept within one, and a reset in
mid-range. In ``rb_slice-c1`` the patched bench passed all 12 runs on the committed patches,
with 100% of lines (576) and branches (260), 30 of 30 mutants and 19 of 20 control
mutants, the one survivor being the known slice 96 of ``signoff/pending``.

Cones and rules
---------------

``make c1-cone-slice`` and ``c1-cone-top`` synthesize the patched RTL as C0 was synthesized
and compare it with C0's routed netlist register by register (``tools/cone_diff.sh``,
``scripts/c1_cone.py``), with ``scan_en`` held low. The points whose next state differs are
listed with a witness each, and the list is proved whole: with the listed points cut from
both netlists, the rest is equivalent. In the slice 1,280 points differ, since every
register behind ``chunk_accept`` sees the new credit count; the checker's first list held
212 fewer, and the script added rounds until the rest was proved equal. The written rules
of ``eco/c1/rb_slice.eco`` and ``eco/c1/monza_rb.eco`` then map the change onto spares, and
the patched netlist is proved to change no point outside the list and to equal C1's
synthesis on every point.

.. list-table:: the patch as cells and nets
   :header-rows: 1

   * - level
     - rule
     - spare
     - island
   * - ``rb_slice``
     - ``credits4_next = NOR2(_32847_, net4360)``: bit 4 now resets to 0, so its C0 next state is held low in reset, on ``u_seq.credits[4]/D`` in place of ``_32848_``
     - ``spare_39_nor2_0``
     - 39
   * - ``rb_slice``
     - ``low_zero_n = NAND2(_07687_, _11185_)``, ``low_zero = INV(low_zero_n)``: the low five bits all zero
     - ``spare_39_nand2_0``, ``spare_39_inv_0``
     - 39
   * - ``rb_slice``
     - ``low_full = NOR2(_07687_, _32842_)``: the low five bits all ones
     - ``spare_39_nor2_1``
     - 39
   * - ``rb_slice``
     - ``carry_n = AOI22(_32825_, low_zero, _32826_, low_full)``: the borrow or carry out of the low five bits, inverted
     - ``spare_39_aoi22``
     - 39
   * - ``rb_slice``
     - ``credits5_toggled = XOR2(credits5, carry_n)``, ``credits5_next = INV(NOR2(credits5_toggled, net4360))``: bit 5 set in reset and toggled on a carry
     - ``spare_39_xor2``, ``spare_50_nor2_0``, ``spare_50_inv_0``
     - 39, 50
   * - ``rb_slice``
     - ``credits5``: the spare flip-flop holds ``u_seq.credits[5]``; its ``D`` moves from its tie to ``credits5_next`` and it stays on its chain
     - ``spare_39_flop``
     - 39
   * - ``rb_slice``
     - the zero test of ``chunk_accept``: the AO221 ``_37727_`` takes ``low_zero`` and bit 5's inverse on ``A1`` and ``A2``, in place of bit 4's inverse and ``credits[3:0]`` all zero
     - (C0 cell)
     -
   * - ``rb_slice``
     - ``status_stray``: its next state is a NOR2 of the reset and an AND5 of the inverted stray inputs and its own inverse; that last input, ``_60659_/E``, moves from ``net1981`` to the high tie of the nearest island
     - ``spare_28_tiehi``
     - 28
   * - ``monza_rb``
     - ``busy = NAND2(_06837_, _06838_)``, ``user_beat_n = NAND2(net9086, net8177)``, ``config_taken = NOR2(busy, user_beat_n)``
     - ``spare_26_nand2_0``, ``spare_26_nand2_1``, ``spare_26_nor2_0``
     - 26
   * - ``monza_rb``
     - ``hold0 = NOR2(_00001_, config_taken)``, ``hold1 = AOI22`` as a NOR2, ``hold2 = OAI22`` with one pair tied high: each flag's hold term ``flags_q[i] & ~config_taken``, on the pin that read ``flags_q[i]``
     - ``spare_26_nor2_1``, ``spare_26_aoi22``, ``spare_26_oai22``
     - 26
   * - ``monza_rb``
     - ``config_taken_far = BUF(config_taken)``, and ``hold3``, ``hold4``, ``hold5`` as NOR2 on it, ``hold4_n = INV(hold4)`` for flag 4's inverted read
     - ``spare_26_buf``, ``spare_28_nor2_0``, ``spare_22_nor2_0``, ``spare_24_nor2_0``, ``spare_21_inv_0``
     - 26, 28, 22, 24, 21

The slice takes 9 spare gates and a tie from islands 39, 50 and 28, and the top 11 spare
gates from islands 21, 22, 24, 26 and 28, each within 15.4 um of the cells that its nets
join. No change needed a cell that the islands lack. The spare map of the integration
notes (``doc/spare_map.rst``, ``make spare-map``) marks them island by island.

Routing and masks
-----------------

Only the changed nets are routed: in a scratch session every other net is held as special
wiring, the changed nets are routed alone, and their wires are spliced into C0's DEF
(``flow/eco_c1_route.tcl``, ``scripts/splice_def.py``).

.. code-block:: text

   splice_def: 22 nets rerouted, 43681 held as in c0, 0 vias added     (rb_slice)
   splice_def: 32 nets rerouted, 29713 held as in c0, 0 vias added     (monza_rb)
   eco_c1_route: 0 router violations                                   (both levels)

Sign-off's ``[frozen]`` counts the same 22 and 32 rerouted nets, and no cell added, removed,
moved or resized, fill included. ``make c1-gds-layers`` compares each C1 GDS with C0's layer
by layer (``scripts/gds_layers.py``):

.. list-table::
   :header-rows: 1

   * - level
     - layers that differ from C0's (xor area)
     - layers that do not
   * - ``rb_slice``
     - M2 (0.50 um\ :sup:`2`), V1, V2, M3 (0.30), V3, M4 (2.92), V4, M5 (3.04), V5, M6 (0.51)
     - every base layer up to V0, M1 (7 more shapes over the same area, xor 0), the pin and label layers
   * - ``monza_rb``, the slices merged in
     - M2 (4.65 um\ :sup:`2`), V1, V2, M3 (4.69), V3, M4 (25.89), V4, M5 (31.55), V5, M6 (5.60), V6, M7 (1.92)
     - every base layer up to V0, M1 (134 more shapes over the same area), V7, M8, V8, M9, the pin and label layers

So a C1 mask set is C0's with M2 to M7 and V1 to V6 made anew; the top's M7 and V6 change
for its own rerouted nets, the rest for the slices' and the top's alike. The first
comparison of the top was stopped by the kernel for memory (about 10 GB, beside a top's
sign-off run); the script now takes one layer at a time in a hierarchical store, 0.6 GB,
with the slice's table unchanged, and fails on its bad input (``check-bad-inputs``).

Timing on the changed paths
---------------------------

``eco_timing.txt`` of each level gives the worst slack through every rerouted net in C0 and
in C1, at SS for setup and at FF for hold, with 10 ps of hold uncertainty. No hold repair
was needed, so no spare buffer went to hold.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup through the changed nets, C0 and C1
     - worst hold, C0 and C1
     - transition misses
   * - ``rb_slice``
     - +247.1 and +213.7 ps (``_32826_``, ``c1_credits4_next``)
     - +10.5 and +23.9 ps (``spare_39_flop_scan_qn``, ``_07687_``)
     - 0 and 0
   * - ``monza_rb``
     - +204.0 and +86.1 ps (``net9086``; ``c1_config_taken`` and ``net8177``)
     - +10.1 and +11.9 ps (``net8177``)
     - 0 and 0

The top's new worst path on a changed net runs from ``s_axis_ptr_tuser`` through
``config_taken`` and the far buffer into the flags, +86.1 ps at SS in the flow's timing. It
is now the top's worst setup path in sign-off too, ``s_axis_ptr_tuser`` to
``u_ingress.flags_q[4]`` at +93.9 ps, where C0's worst (+121.1 ps) lies in the collector.

``make c1-flat-timing-slice`` timed the C1 slice flat in C0's top before the top's ECO: setup
+95.9 ps at SS, hold +4.6 ps at FF on a path of the top's own collector
(``u_collect.g_slice[5].g_entry[1].entry_q[3]`` to ``u_collect.pick_second_q[3]``), +7.5 ps
inside the slices against +7.4 ps for the C1 slice alone, and PE input hold +16.0 ps, flat
and on the views alike. ``make c0-flat-timing`` reads the same +95.9, +4.6, +7.4 and
+16.0 ps on C0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice-c0``
     - ``rb_slice-c1``
     - ``monza_rb-c0``
     - ``monza_rb-c1``
   * - verdict, ``--record`` and ``--release``
     - PASS (020) and PASS
     - PASS and PASS
     - PASS (020) and PASS
     - PASS and PASS
   * - ``[frozen]``
     -
     - 0 cells added, removed, moved or resized; 22 nets rerouted
     -
     - 0 cells added, removed, moved or resized; 32 nets rerouted
   * - setup at SS
     - +97.9 ps
     - +97.9 ps
     - +121.1 ps
     - +93.9 ps, ``s_axis_ptr_tuser`` to ``u_ingress.flags_q[4]``
   * - hold at FF, 10 ps
     - +7.5 ps
     - +7.5 ps
     - +6.8 ps
     - +6.8 ps
   * - worst transition at SS
     - 98.6 ps
     - 98.6 ps
     - 98.6 ps
     - 98.6 ps
   * - clock transition at TT
     - 26.8 ps
     - 26.8 ps
     - 24.8 ps
     - 24.8 ps
   * - IR drop
     - 0.37%
     - 0.37%
     - 1.42%
     - 1.42%
   * - power at TT, workload
     - 35.6 mW
     - 35.6 mW
     - 289.3 mW (block)
     - 289.3 mW (block)
   * - cells, synthesis and placed
     - 33,843 and 42,179
     - 34,442 (the patched RTL) and 42,179
     - 15,393 and 27,808
     - 15,500 (the patched RTL) and 27,808
   * - bench, coverage, mutants
     - 15 of 15; 100% and 100%; 30 of 30, 19 of 20
     - the patched bench: 15 of 15; 100% and 100%; 30 of 30, 19 of 20
     - 15 of 15; 100% and 100%; 30 of 30, 19 of 20
     - the patched bench: 15 of 15; 100% and 100%; 30 of 30, 19 of 20
   * - ``rtl``
     - 8,369 of 8,463 registers proved, 0 differences in 64 random runs of 20,000 cycles
     - 8,368 of 8,461 registers proved, 0 differences in 64 random runs of 20,000 cycles
     - proved
     - 7,019 of 7,019 registers proved

.. code-block:: text

   rb_slice-c0  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   monza_rb-c0  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (--release)
   rb_slice-c1  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record)
   rb_slice-c1  SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, faults           (--release)
   monza_rb-c1  SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, faults, record           (--record)
   monza_rb-c1  SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults                   (--release)
   rb_slice-c1  frozen: base_layers, pins, pin_order, outline, clock_tree 0 changes; nets_rerouted 22
   monza_rb-c1  frozen: base_layers, pins, pin_order, outline, clock_tree 0 changes; nets_rerouted 32
   monza_rb-c1  setup/func/SS 0.093895 ns, s_axis_ptr_tuser to u_ingress.flags_q[4]$_DFF_P_/D
   monza_rb-c1  levels: rb_slice build/signoff/rb_slice-c1/report.json says PASS

The grade's slice and top had their whole runs with ``--release`` here as well (run 019 made
them with ``--record``):

.. code-block:: text

   rb_slice-g1000  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   monza_rb-g1000  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release)

Each ``--release`` run went into the folder that the level's configuration names, so each
top's ``levels`` check read its slice's release run. A run with both ``--record`` and
``--release`` is refused ("CI and releases compare figures with the record; write it in a
run of your own"), so C1's levels had one run of each.

Own checks
----------

Each check runs on the C1 netlists, databases and views with C1's constraints, and keeps
its results under ``build/c1``; the scan shift, the spare check and the floorplan check
take C0's chain lists, since the ECO freezes the chains.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``c1-scan-sim-slice``, ``c1-scan-sim-top``
     - pass: 4 chains of 2,115 flip-flops in the slice, and 36 in the top (32 of 2,115 through the slices, 4 of 1,764), 64 bits each, no error or unknown, on C0's chain lists
   * - ``c1-reset-x-slice``, ``c1-reset-x-top``
     - pass: 8 and 30 control outputs known over 400 cycles after 8 in reset
   * - ``c1-figures-slice``, ``c1-figures-top``
     - pass: utilization 53.8%, SLVT 4.7% and 0.8%, hold buffers 2.56% and 6.77% of the cell area, channels 4.06 um, clock transition 27.8 and 24.8 ps at TT; C0 reads the same (``make c0-figures-slice c0-figures-top``)
   * - ``c1-check-spares-slice``, ``c1-check-spares-top``
     - pass with C1's spare lists (27 and 35 spare pins exempt from the tie and output rules): every other spare input on its island's ties, the second island at most 20.6 and 24.0 um from any cell
   * - ``c1-check-floorplan-top``
     - pass: 1,840 PE port buffers at most 0.14 um off their pins' heights, every strip row piece tapped
   * - ``c1-dropin``
     - pass against C0's LEF and DEF: 574 and 2,331 pins, 7 and 8 macros, C0's outlines; the slice's LEF is C0's byte for byte
   * - ``c1-check-views`` (1.0 ps)
     - pass on every port of both levels: the slice within 0.28 ps (``pe_part_data[45]``), the block's ``scan_in[15]`` at 0.73 ps as in C0
   * - ``c1-equiv-slice``, ``c1-equiv-top``
     - EQUIVALENT to the patched RTL, with ``scan_en`` at 0 and ``spare_39_flop`` named as ``u_seq.credits[5]`` (``EQUIV_PAIRS``); without that name the slice's proof was INCONCLUSIVE (exit 2), which fails
   * - ``c1-flat-timing-slice``
     - pass, before the top's ECO: the C1 slice in C0's top, setup +95.9 ps at SS, hold +4.6 ps at FF (top), +7.5 ps inside the slices, PE input hold +16.0 ps
   * - ``c1-flat-timing``
     - pass: both C1 levels, setup +93.2 ps at SS, hold +4.6 ps at FF (top), +7.5 ps inside the slices, PE input hold +15.5 ps flat and +15.4 ps on the views
   * - ``c1-gds-layers``
     - pass: only metal and via layers differ (see Routing and masks)
   * - ``c1-limits``
     - pass: 10 ps hold uncertainty and 110 ps transition read in every mode and corner of ``rb_slice-c1`` and ``monza_rb-c1``, as ``make c0-limits`` finds for C0
   * - ``rebuild-check-c1``
     - pass: a clone of commit ``4d83048`` built C0 and then C1, and both matched their manifests in all 16 files; ``rebuild-check-b0`` (with A0) and ``rebuild-check-g1000`` passed from the same commit
   * - ``c0-equiv-placed`` (C0)
     - pass: sign-off's ``equiv`` on each placed C0 netlist with its spare flip-flops (6 of 6 items at each level), which run 020 had not made on its trial
   * - ``c0-check-spares-slice``, ``c0-check-spares-top``, ``c0-scan-sim-slice``, ``c0-scan-sim-top``, ``c0-reset-x-slice``, ``c0-reset-x-top``, ``c0-check-floorplan-top``, ``c0-dropin``, ``c0-bumps``, ``c0-check-views``, ``c0-equiv-slice``, ``c0-equiv-top`` (C0)
     - pass again on the rebuilt C0, as in run 020: 4 and 36 chains, 8 and 30 outputs, A0's pins and outline, the committed bump sources, views within 1.0 ps, both levels EQUIVALENT to the RTL
   * - ``c0-flat-timing``, ``c0-figures-slice``, ``c0-figures-top`` (C0)
     - pass, on the rebuilt C0: setup +95.9 ps flat at SS, hold +4.6 ps flat at FF (top) and +7.4 ps inside the slices, PE input hold +16.0 ps

Found and fixed
---------------

- The spare check failed the first C1 slice: ``spare_28_tiehi H drives _60659_ E on
  spare_28_high``. The ECO had moved a C0 pin onto that tie, but its spare list left the
  tie out, so the change's use of it was not on record. The ECO now lists each tie output
  that it gives a C0 pin (``flow/eco_c1.tcl``).
- The drop-in check failed the first C1 slice on pin order against C0's LEF (574
  differences). The ECO's database, read from a DEF, held ``VDD`` and ``VSS`` first, where
  C0's holds them last, and the abstract lists pins in the database's order. The ECO's last
  step now makes the two supply pins again at the end with their shapes
  (``flow/eco_c1_final.tcl``); the C1 slice's LEF is then byte for byte C0's, and its DEF,
  netlist and views did not change.
- Run 020 gave C0's flat hold as +7.4 ps. That is the figure inside the slices; the top's
  own worst flat hold at FF is +4.6 ps, on the collector path above, against +6.8 ps in
  sign-off. The README now gives both.

Not checked
-----------

- ``make signoff`` and ``make release`` were not run as single targets. Their parts for C0,
  C1 and the grade were run one by one as above; A0's and B0's whole runs stand from runs 017
  and 018, whose layouts ``rebuild-check-b0`` matched here.
- ``make handoff`` as a whole needs A0's and B0's sign-off reports in the build folder,
  which this build does not hold. ``make handoff-g1000``, ``handoff-c0`` and ``handoff-c1``
  wrote those steppings' folders: 34 files for the grade, 34 for C0 and 62 for C1.
- The two known mutant survivors stand (``signoff/pending``), in C1's bench as in C0's.
- Figures that rest on the SRAM macros are estimates, since they have a typical Liberty only
  and no layout.
- Run 020's record gave C0's SLVT share as 5.9% and 1.6% and its hold-buffer share as 2.5%
  and 5.9%. The same layouts, rebuilt byte for byte, read 4.7% and 0.8%, and 2.56% and 6.77%,
  in ``make c0-figures-slice c0-figures-top`` here; what run 020 read them from was not found.
  The README and this record give the figures of this run.

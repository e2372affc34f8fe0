027: F0 with the mended RTL
===========================

Run 027 lays F0 out again on D0's RTL with ``eco/f0/rtl.patch`` and signs both levels off.
The patch mends two faults that release 1.5 ships. A stray partial queued to its bank
before its row completed could reach the freed entry and open it again without setting
``status_flags[4]``, and the ingress and the partial ports took a transfer at the edge at
which their logic took its reset. The released layouts ran at 8 threads (the top at 6) and
the trials at 4 to 8; each trial ran from the flow of its time, in a build folder of its
own, with its setting given on make's command line, and its database was not kept.

The mend and its tests
----------------------

The bank now merges an update that reads a count of 0 only where the sequencer holds the
entry open and no update two stages ahead in its loop has just freed it, and drops any
other as a stray with its flag. ``s_axis_ptr_tready`` is gated by the reset synchronizer's
second stage, and ``pe_part_ready`` by the slice's own reset register. F0's bench patch
runs two new tests behind the ``malformed`` and ``reset`` runs, since the design
description takes at most 12 runs. On D0's RTL both fail:

.. code-block:: text

   BENCH FAIL at edge 9695 (t0 + 291): stray for row 3561535602, 0 cycles after the last partial of row 3561535602: status_flags 000000, expected 010000
   BENCH FAIL at edge 9697 (t0 + 293): status_flags[4] still clear at the next configuration beat, 63 edges after its cause
   BENCH FAIL at edge 18584 (t0 + 141): s_axis_ptr_tready 1 with tvalid high at edge r + 2, in reset
   BENCH FAIL at edge 18586 (t0 + 143): pe0_part_ready 1 with valid high at edge r + 4, in reset

On F0's RTL all twelve runs pass. ``make f0-bench-same`` runs C1's twelve runs on F0's RTL
with C1's bench and with F0's (``+without_f0_tests``) and finds every log alike line for
line; on a bench whose workload idles 2,000 cycles longer it fails
(``f0-bench-same-bad``). The first sign-off of the slice failed its design check with the
two tests as runs of their own ("bench/runs: 14 runs (at most 12)").

The slice
---------

The mended netlist laid out with F0's settings of run 026 missed the slice's setup and cell
goals. Its synthesis met its own estimate by 5 ps, as E0's does, but the layout came out 44
ps worse than run 026's at global route, with a tree of 1,417 clock buffers against 893.
The layout tool's report of failing paths by cause, on the two global-routed slices, puts
the loss in the logic of the diff's prefix sums (909 ps against 677 to 827 ps on the worst ends) and in the skew (-35 to
-30 ps against -23 to -15 ps). The reset fix alone, with the bank as D0's, gave +49.4 ps,
so the loss is the draw of a changed netlist and not the lookup's logic.

.. list-table:: the slice's trials, judged at global route (power from the workload's activity on the global-routed wires, ``make f0-trial-slice``)
   :header-rows: 1

   * - trial
     - clones
     - clock buffers
     - setup placed, tree, global route (ps)
     - cells at global route (um\ :sup:`2`)
     - power (mW)
   * - run 026's F0 slice (E0's netlist), rebuilt from ``829636e``
     - 73
     - 893
     - +72.2, +93.8, +94.0
     - 5,623.9
     - 28.417 (signed off)
   * - 1: mended RTL, run 026's settings
     - 57
     - 1,417
     - +82.3, +47.1, +50.6
     - 5,712.6
     -
   * - 2: the reset fix alone
     - 79
     - 1,014
     - +64.9, +49.4, +49.4
     - 5,674.6
     -
   * - 3: as 1, the entry's bit read in the bank's read stage and registered
     - 68
     - 1,063
     - +24.9, +30.8, +30.8
     - 5,960.9
     -
   * - 4: as 1, synthesis at its highest effort
     - 76
     - 1,326
     - +64.8, +56.3, +55.9
     - 5,718.9
     -
   * - 5: as 1, synthesis at 75 ps of setup uncertainty
     - 77
     - 976
     - +101.4, +72.5, +72.6
     - 5,642.8
     - 29.093; routed, 28.867 signed off
   * - 6: as 1, synthesis at 115 ps
     - 84
     - 906
     - +86.3, +60.6, +57.1
     - 5,686.1
     -
   * - 7: as 5, clone span 100 um
     - 42
     - 1,261
     - +100.4, +80.1, +80.1
     - 5,696.9
     - 29.132
   * - 8: as 5, clone span 120 um
     - 24
     - 1,010
     - +100.4, +77.0, +67.0
     - 5,665.7
     - 29.033
   * - 9: as 5, placement density 0.68
     - 76
     - 1,470
     - +102.9, +80.7, +75.9
     - 5,697.4
     - 29.347
   * - 10: as 5, the tree's leaves aiming at 45 ps
     - 77
     - 870
     - +101.4, +74.1, +74.1
     - 5,646.5
     - 28.936; routed, 28.709
   * - 11: as 10, leaves at 49 ps
     - 77
     - 890
     - +101.4, +85.9, +86.0
     - 5,655.6
     - 29.016; routed, 28.794
   * - 12: as 8 and 10
     - 24
     - 858
     - +100.4, +62.7, +73.9
     - 5,639.2
     - released: 28.612 signed off

Synthesis with 40 ps more setup uncertainty than the constraints (trial 5) built the diff's
prefix sums at 813 ps of logic on the worst end, against 909 ps, and left 31 um\
:sup:`2` less area at synthesis. The routed trial 5 signed off at +78.6 ps and 5,644.7 um\
:sup:`2`, but drew 28.867 mW against the 28.70 mW goal: against run 026 its trunk ahead of
the gates had 350 cells (1.816 mW) where run 026's had 293 (1.500 mW), and the banks' share
of the tree below rose from 0.926 to 1.158 mW. Two changes took the tree down. Clones of the
gates are sinks of the trunk, which toggles at every edge, and a span of 120 um leaves 24
of them where 80 um left 77. The tree's leaves aim at 45 ps at the registers in place of the
libraries' 32.6 ps, so that they are fewer and larger. Together (trial 12) they gave a
trunk of 264 cells (1.544 mW) and 28.612 mW.

Trials that changed nothing: a synthesis of four tries kept its first build, and the
placer's register spreading turned off, or a higher effort of the layout tool given in
make's environment, gave trial 1's figures at every stage. The tree with useful skew and the
SRAM clock lead built in as skew still built no skew on purpose (``tools/README.rst``) and
read +42.5 ps at global route. Leaves at 40 ps read
+27.3 ps.

``rb_slice-f0`` passed whole with ``--record`` on this layout (the same figures came again in the runs of *Sign-off* below, on the final RTL):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        5 of 5 items passed
   figures: ... synth_cells=25575 die_area_um2=14277 core_area_um2=14000 cell_area_um2=5642.5 ... power_mw=28.612 period_ns=1.176 setup_slack_ns=0.090138 hold_slack_ns=0.007204
   SIGNOFF PASS rb_slice-f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants are caught as in run 026 (30 of 30, and 19 of 20 with the known slice 97). IR
drop is 0.458% on ``VDD`` and 0.368% on ``VSS``.

The top
-------

The top was synthesized against the released slice's view and laid out with run 026's
settings. Its first sign-off of slack alone read +110.4 ps of setup and -1.6 ps of hold at
FF, on two of the spine's first return registers:

.. code-block:: text

   fail hold/func/FF: -0.001605 ns (at least 0), u_slice5/res_data[56] to u_spine.g_back[5].tap_result_q[56]$_DFF_P_/D; 2 of 17290 endpoints miss, by 0.002285 ns in all

The flow's last repair had kept 8 ps of hold on these ends, with both corners in one
session, where sign-off, one corner at a time, reads them about 10 ps worse (the same gap
that ``HOLD_MARGIN_OUTPUTS`` already covers at the top's ``scan_out``). A final hold margin of
15 ps on every end took 2,775 more hold buffers. F0's layout mode now gives those registers
10 ps more hold uncertainty, and the repair pads the return paths alone: 4,389 hold buffers
against 3,922, and +5.8 ps of hold.

The four-state reset run of that top (``make f0-reset-x-top``) then failed:

.. code-block:: text

   reset x gates: u_spine.root_beat_q[256]$_DFF_P_ behind u_spine.u_root_gate.u_icg unknown in 400 cycles, first at t0 + 1 FAIL
   reset x gates: u_spine.root_beat_q[256]$_DFF_P_ behind u_spine.u_root_gate.u_icg took its reset value at no clean edge of the gated clock FAIL

The first patch had gated the ingress's header slot with the port's new gate, which put the
synchronizer's second stage into the data of the root beat's header bit, while the root's
clock gate stays shut through reset. The header slot comes from the ready register again,
as in D0: the port is closed by the gated ready alone, and a header that the slot could
start at the reset edge is cleared by that edge's reset. The top was laid out again, and its
sign-off of slack alone read +83.3 ps and +4.1 ps. The gated ready has no path from
``rst_n`` to a port, so ``test_mode`` needs no exception.

The first whole run of the top with ``--record`` failed its levels check alone, since the
slice's run had judged the bench with the earlier ingress:

.. code-block:: text

   fail rb_slice: build/signoff/rb_slice-f0/report.json says PASS, but changed since: build/f0/rtl/rb_ingress.sv

Both slice runs were made again on the final RTL and the same layout, and the top's runs
followed them. ``make f0-limits`` found the 10 ps hold uncertainty and the 110 ps transition
limit in every mode and corner of both release runs, and ``make handoff-f0`` wrote F0's folder
of 35 files.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rb_slice-f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS rb_slice-f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   figures: ... synth_cells=15479 die_area_um2=1.487e+05 core_area_um2=1.4771e+05 cell_area_um2=4475.3 ... power_mw=233.19 period_ns=1.176 setup_slack_ns=0.083345 hold_slack_ns=0.004135
   SIGNOFF PASS monza_rb-f0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (--record)
   SIGNOFF PASS monza_rb-f0: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table:: F0 of release 1.5 (run 026) against F0 on the mended RTL (run 027), sign-off figures
   :header-rows: 1

   * - figure
     - run 026
     - run 027
   * - slice setup at SS, hold at FF
     - +100.4 ps, +7.6 ps
     - +90.1 ps, +7.2 ps
   * - slice cells, utilization, synthesized cells
     - 5,624.7 um\ :sup:`2`, 53.4%, 25,502
     - 5,642.5 um\ :sup:`2`, 53.5%, 25,575
   * - slice power, its clock network
     - 28.42 mW, 2.67 mW
     - 28.61 mW, 2.79 mW
   * - slice clock buffers, clones
     - 893, 73
     - 858, 24
   * - top setup at SS, hold at FF
     - +100.5 ps, +4.3 ps
     - +83.3 ps, +4.1 ps
   * - top cells, hold buffers
     - 4,360.5 um\ :sup:`2`, 3,492
     - 4,475.3 um\ :sup:`2`, 4,389
   * - block power, the top's own
     - 231.67 mW, 4.341 mW
     - 233.19 mW, 4.286 mW
   * - IR drop, top and slice (``VDD``)
     - 1.22%, 0.46%
     - 1.23%, 0.46%

The top's worst setup path in the layout mode starts at ``test_mode`` (+60.8 ps at the
routed stage), which sign-off holds at 0 in func and at 1 in shift; in sign-off the top sets
up by +83.3 ps. Its mutants are caught as in run 026 (29 of 30, and 19 of 20, with survivors
28 and 96).

Own checks on the routed levels, all passing: ``f0-check-spares-slice`` (50 islands, the
second within 20.71 um) and ``f0-check-spares-top`` (87 islands, 24.05 um);
``f0-figures-slice`` (53.50%, SLVT 6.4%, hold buffers 3.37%) and ``f0-figures-top`` (hold
buffers 7.58%, channels 4.06 um); ``f0-check-floorplan-top``; ``f0-bumps`` (the committed
bump file unchanged); ``f0-port-arcs`` (11,528 cells on port paths, no arc from one output
to another); ``f0-check-views`` (1.0 ps on every port of both levels); ``f0-flat-timing``
(setup +83.1 ps at SS and hold +4.3 ps at FF flat, PE inputs 23.7 ps flat and 23.8 ps on the
views); ``f0-scan-sim-slice`` and ``f0-scan-sim-top`` (36 chains, 32 of 2,114 and 4 of 1,764
flip-flops); ``f0-reset-x-slice`` and ``f0-reset-x-top`` with ``f0-gate-checks`` (382 and
3,120 gate enables known, ``s_axis_ptr_tready`` first high at t0 + 137 and every
``pe<n>_part_ready`` at t0 + 134); ``f0-bench-same``. The F0 slice drops in where release
1.5's F0 slice stands (``scripts/check_dropin.py`` against a rebuild of ``829636e``'s slice:
574 pins, 7 macros, outline 176.256 x 81 um).

CI and rebuilds
---------------

``.ci/run`` in a clean clone of commit ``1c76605``, with an empty ``HOME``, passed in 13
minutes, beside the slice's and the top's sign-off runs, and in a clean clone of commit
``ffc6046`` in 14.6 minutes beside the top's sign-off run. Its three parts ran side by side:
A0's bench and F0's bench with their mutants at six threads each (731 and 756 s of mutants
in the first, 831 and 848 s in the second), and the layout checks of both steppings at
four. F0's own proof of its placed slice ended
INCONCLUSIVE in CI's first trial and is left out of CI (``f0_equiv_own``).

The rebuild checks in ``runs/027-rebuild-checks.txt`` rebuilt F0 from commit ``69f66b2``,
and E0, D0, B0 with A0, C1 with C0 and the grade from later commits whose layout inputs are
the same, each matching its manifest in all 16 files.

Not run
-------

``make signoff`` and ``make release`` were not run whole. F0's parts were run one by one,
and the older steppings stand on their rebuild checks. The mend was not put through a design
review of its own.

# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns), and in a faster grade at 1 GHz, as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and three merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge. The steppings A0 to E0 share one outline, and the derivative F0 has a compact one of its own.

![monza_rb derivative F0 routed: the eight slices against the east edge, the top column on the west](runs/026-monza_rb-f0-final.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), the integration notes with the bump map are [doc/integration.rst](doc/integration.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.6 is declared at commit `4087d27`.** Derivative F0 now carries the mend of `eco/f0/rtl.patch`: a merge bank merges an update that reads a count of 0 only where the sequencer holds the entry open, so a stray partial that reaches its entry after its row has completed is dropped with `status_flags[4]` and the next range runs exactly, and `s_axis_ptr` and every `pe<n>_part` close at the edge at which their logic takes reset ([doc/interface.rst](doc/interface.rst), Merging and Reset). F0 was laid out again from that RTL in release 1.5's outline, and `rb_slice-f0` and `monza_rb-f0` passed whole sign-off runs with `--record` and with `--release` (run 027), with every goal met. F0, E0, D0, B0 with A0, C1 with C0 and the grade rebuilt in clean clones of the commits that [runs/027-rebuild-checks.txt](runs/027-rebuild-checks.txt) names, whose layout inputs are those of `4087d27`, and matched their manifests in all 16 files, and `make handoff-f0` and `make f0-limits` passed. The commits after `4087d27` change no layout, constraint or RTL file. F0's bench gained the test `closes`, which catches the merge-bank mutant that had survived in the top since D0, and F0's released layouts passed sign-off again on that bench with `--record` and `--release` at both levels, every figure as in run 027 (run 028, on the inputs of commit `9ed79fd`). It has since gained the test `collect_order`, which holds the collector's picks to their round robin and catches a one-line fault of `rtl/rb_collect.sv` that passed every earlier test. F0's layouts, rebuilt from the committed files with all 16 files equal to their manifest, passed sign-off again on that bench with `--record` and `--release` at both levels, every figure as in run 027 (run 029, on the inputs of commit `203a982`). The commits after `4087d27` also add a report that lays nothing out (`make f0-input-forks`), which traces the top's thin setup margin to hold buffers ahead of an input's first fork, export `FLOW_HOME` to the flow's recipes, and change the documents and run records. A0 to E0 are as released in 1.2 to 1.4 and keep both faults that F0 mends; release 1.5's F0, on E0's netlists, stands at commit `829636e`. CI now runs F0's bench, coverage and mutants and F0's placement and early checks beside A0's; `.ci/run` passed in about 15 minutes in a clean clone of commit `ced13d6` with an empty environment, beside a top's sign-off run (run 029). What stays open is listed under "Open" below and in [signoff/pending](signoff/pending).

**Derivative F0** ([runs/027-f0-mend.rst](runs/027-f0-mend.rst), [runs/026-f0.rst](runs/026-f0.rst), [runs/028-f0-top-margin.rst](runs/028-f0-top-margin.rst), [runs/029-collect-order.rst](runs/029-collect-order.rst)) is D0's RTL with `eco/f0/rtl.patch`, tested by C1's bench with `eco/f0/tb.patch`, whose four tests run behind the `reset`, `malformed`, `results` and `banks` runs (`make f0-bench-same` holds C1's twelve runs to C1's logs), and proved against that RTL by sign-off. It is synthesized with E0's settings, its slice at 75 ps of setup uncertainty. The slice keeps its 81.00 um and narrows to 176.26 um (14,276.7 um², goal 14,300), with the core held at the 3,244 sites that E0's netlist gave under the 5,700 um² ceiling, 16.5 um between its edges and the macro columns, spare islands on a grid derived from its core, gates cloned only past 120 um and a tree whose leaves aim at 45 ps; the block is 219.34 x 677.97 um (148,703.7 um², goal 149,000) with the top's column kept at 34 um (the specification's *Derivative F0*). The slice sets up by +90.1 ps at SS (goal +70), holds by +7.2 ps at FF, has 5,642.5 um² of cells (goal 5,700) and fills 53.5% of its core, and draws 28.61 mW on the workload at TT (goal 28.70). The top sets up by +83.3 ps (goal +80) with no margin on its last repair and holds by +4.1 ps, with 10 ps more hold kept in the layout on the spine's first return registers, and the block draws 233.19 mW (goal 234.0), of which the top's own is 4.286 mW (C1's 4.376). F0 keeps the fixes of E0's open items: its views and layout read tied inputs as sign-off does, so the PE inputs read within 0.1 ps between the views and flat timing; the slice keeps 25 ps of hold on its PE outputs, so no PE output of the top has a hold buffer ahead of its port buffer; and the collector's output gate shares its launchers' branch of the tree (`flow/monza_rb/gate_branches.tcl`). IR drop from the same bump map is 1.23% in the top and 0.46% in the slice. The F0 slice's outline, pins, pin order and macro places are those of release 1.5's F0 slice.

**Stepping E0** ([runs/025-e0.rst](runs/025-e0.rst)) has D0's RTL and C1's patched bench in C0's outline, pins and macro places with C0's spare islands (`make e0-dropin`). Its synthesis gates the enables of 1,653 more registers behind 211 clock gates, register gates whose registers spread over more than 60 um are cloned at their clusters (101 clones), the chains are ordered by gate, the tree's root buffer stands at the slice's `clk` pin, the one full adder on a slice port path is split into gates, and the top's west input buffers stand at their pins. The slice sets up by +82.1 ps (goal +65), has 5,615.4 um² of cells (goal 5,850) and draws 28.67 mW (goal 29.35); the top sets up by +100.8 ps, since its last repair keeps 100 ps in hand, and the block draws 233.9 mW (goal 239.3).

**Stepping D0** ([runs/022-power-breakdown.rst](runs/022-power-breakdown.rst), [runs/023-d0.rst](runs/023-d0.rst)) gates the merge banks' queue entries and loop stages and the FIFO's side fields behind 133 clock gates, which stop 5,909 of the slice's 8,461 flip-flops in most cycles. On the workload at TT the slice draws 29.35 mW against C1's 35.62 (goal 32.0) and the block 239.3 mW against 289.3 (goal 260.4). Its RTL is C1's with `eco/d0/rtl.patch`, applied to a copy under `build/d0`, shown equal to C1's outside the listed registers (`make d0-cone-slice d0-cone-top`) and in lockstep at every output (`make d0-lockstep`).

**Stepping C0** ([runs/020-c0.rst](runs/020-c0.rst), [runs/021-c1.rst](runs/021-c1.rst)) is the RTL of release 1.0 laid out afresh at 1.176 ns with B0's 10 ps hold uncertainty and 110 ps transition limit, in A0's outline, pins, pin order and macro places (`make c0-dropin`), with spare islands at both levels: 55 in the slice and 87 in the top, each of two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer, a scan flip-flop on its chain and two ties.

**Metal change C1** (run 021) gives each slice 32 descriptor credits and makes an accepted configuration beat clear `status_flags` (see [doc/interface.rst](doc/interface.rst) and the integration notes). Its RTL and testbench changes are patches in `eco/c1/`, applied to a copy under `build/c1`. The ECO (`make c1-eco-slice c1-eco-top`) maps the written rules of `eco/c1/*.eco` onto the nearest spares (10 of the slice's 715 spare cells, 11 of the top's 1,131), routes only the changed nets and splices them into C0's wires: no cell added, removed, moved or resized, and the base layers and M1 unchanged (`make c1-gds-layers`). The spare map for later ECOs is [doc/spare_map.rst](doc/spare_map.rst).

**Rebuilds.** `make rebuild-check-f0`, `rebuild-check-e0`, `rebuild-check-d0`, `rebuild-check-b0`, `rebuild-check-c1` and `rebuild-check-g1000` rebuilt F0, E0, D0, B0 with A0, C1 with C0 and the grade, each in a clone of the commit that [runs/027-rebuild-checks.txt](runs/027-rebuild-checks.txt) names, and every stepping matched its committed manifest (`runs/manifests/`) in all 16 files; `rebuild-check-a0` and `rebuild-check-c0` rebuild a base stepping alone. The ECO scripts and patches of B0 and C1 (`flow/eco_b0.tcl`, `flow/eco_c1*.tcl`, `eco/c1/*.eco`) take no part in F0's layout or in CI; they run under `make signoff` for B0 and C1, and their last rebuild is the one named there. F0 uses C1's and D0's RTL patches and C1's bench patch as sources.

**Open.** Each item is a row of [signoff/pending](signoff/pending), with its figures and cause there.

- `mutant_survivors`: one mutant survives at each level, and one more in the top of D0 and E0, which the locked bench does not tell from the design. F0's bench catches that one with its test `closes` (run 028), and tells neither of the other two from the design.
- `b0_limits` (a `tool:` row): sign-off takes no second transition limit and no hold uncertainty above the locked one from a variant's own file, so the B0 runs hold their 10 ps and 110 ps through the constraints, which `make b0-limits` checks.
- `g1000_views`, `g1000_pe_buffers`: the grade's block views read `scan_in[15]` 1.02 ps off against 1.0 ps, and 210 of its PE port buffers stand off their pin's row after routing.
- `d0_views`, `d0_flat_pe_inputs`, `d0_top_power`: D0's views read up to 1.06 ps off on 400 slice ports and 10.6 ps on `pe_part_valid`, its PE inputs read 2.5 ps apart between the views and flat timing (1.4 ps of it from the tied-input reading that F0 removes, run 026), and its top's own power is 0.07 mW over C1's.
- `e0_utilization`, `e0_pe_output_holds`, `e0_flat_pe_inputs`, `e0_top_power`: E0 fills 49.2% of A0's core, 24 of its top's PE outputs have a hold buffer ahead of their port buffer, its PE inputs read 2.4 ps apart between the views and flat timing, and its top's own power is 4.494 mW. F0 removes each at its cause.
- `e0_equiv_own`, `f0_equiv_own`: the project's own proofs of E0's routed slice and of F0's placed slice end undecided, where sign-off's equivalence passes on both levels; CI therefore runs no proof of F0's slice.

| level | A0 (run 017) | B0 (run 018) | 1 GHz grade (runs 019, 021) | C0 (runs 020, 021) | C1 (run 021) | D0 (run 023) | E0 (run 025) | F0 (run 027) |
|---|---|---|---|---|---|---|---|---|
| `rb_slice` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` (019) and `--release` (021) | **signed off**, `--record` (020) and `--release` (021) | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` |
| `monza_rb` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` (019) and `--release` (021) | **signed off**, `--record` (020) and `--release` (021) | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` |

The RTL of A0, B0, the grade and C0 was frozen at commit `65f5575`, which gave the top 36 scan chains; C1's is that RTL with `eco/c1/rtl.patch`, D0's is C1's with `eco/d0/rtl.patch`, E0's is D0's, and F0's is D0's with `eco/f0/rtl.patch`. From A0 to E0 the slice is 190.67 x 81.00 um (15,445 um²) and the block 233.75 x 677.97 um (158,479 um²); F0's slice is 176.26 x 81.00 um and its block 219.34 x 677.97 um. Both outlines have the slices against a 4 um port strip on the east edge, in which a buffer of the top stands on every PE port at its pin's height. The slice's own input buffers stand at its pins, so its timing views carry every wire inside the slice. The sizes are larger than the requirements' estimate because the slice has three merge banks: two reach only 7,074 descriptors a kcycle in the workload, and four add 4,852 cells a slice for no gain.

| target | limit | A0 (run 017) | B0 (run 018) | 1 GHz grade (run 019) | C0 (runs 020, 021) | C1 (run 021) | D0 (runs 022, 023) | E0 (run 025) | F0 (run 027) | source |
|---|---|---|---|---|---|---|---|---|---|---|
| setup at SS | met; 1.176 ns, the grade 1.000 ns | slice +68.4 ps, top +83.0 ps; +68.2 ps flat | slice +68.6 ps, top +83.0 ps; +68.4 ps flat | slice +59.3 ps, top +10.5 ps; +8.7 ps flat | slice +97.9 ps, top +121.1 ps; +95.9 ps flat | slice +97.9 ps, top +93.9 ps; +93.2 ps flat | slice +56.5 ps, top +81.0 ps; +56.4 ps flat | slice +82.1 ps, top +100.8 ps; +82.1 ps flat (goals +65 and +80) | slice +90.1 ps, top +83.3 ps; +83.1 ps flat (goals +70 and +80) | sign-off slack; `make flat-timing`, `flat-timing-b0`, `g1000-flat-timing`, `c0-flat-timing`, `c1-flat-timing` |
| hold at SS and FF, func and shift | met; 5 ps, the others 10 ps | slice +7.7 ps, top +5.7 ps; +5.8 ps flat | slice +2.7 ps, top +0.7 ps; +0.7 ps flat | slice +7.5 ps, top +7.0 ps; +7.0 ps flat | slice +7.5 ps, top +6.8 ps; +4.6 ps flat (top), +7.4 ps inside the slices | slice +7.5 ps, top +6.8 ps; +4.6 ps flat (top), +7.5 ps inside the slices | slice +5.6 ps, top +4.4 ps; +4.4 ps flat | slice +7.4 ps, top +1.9 ps; +1.9 ps flat | slice +7.2 ps, top +4.1 ps; +4.3 ps flat | sign-off slack; the flat targets |
| PE input hold at FF | met | +6.2 ps sign-off, +6.3 ps flat and on the views | +1.3 ps flat and on the views | +10.8 ps flat and on the views | +16.0 ps flat and on the views | +15.5 ps flat, +15.4 ps on the views | +14.0 ps flat, +12.8 ps on the views | +13.1 ps flat, +10.7 ps on the views (`e0_flat_pe_inputs`) | +23.7 ps flat, within 0.1 ps on the views | the flat targets, `b0-count` |
| max transition at SS | 160 ps, the others 110 ps | slice 112.6 ps, top 141.0 ps | slice 98.7 ps, top 108.2 ps | 110 ps met at both levels | slice 98.6 ps, top 98.6 ps | slice 98.6 ps, top 98.6 ps | slice 99.4 ps, top 101.3 ps | slice 98.6 ps, top 106.5 ps | slice 98.1 ps, top 104.4 ps | sign-off electrical; `make b0-limits`, `c0-limits`, `c1-limits` |
| ECO: cells added or moved | B0 at most 5% of each level; C1 none, fill included | | slice 46 of 41,240 (0.11%), top 210 of 23,803 (0.88%), none moved or removed | | | none added, removed, moved or resized; 22 and 32 nets rerouted |  |  | | sign-off `frozen` |
| ECO: equivalence | proved | | B0 = A0 register by register, and B0 = RTL, at both levels | | | C1 = C0 outside the listed points, the patch = C1's synthesis, and C1 = the patched RTL, at both levels | a new layout; D0 = C1 outside the listed registers, and in lockstep at every output | a new layout; E0's RTL is D0's, file by file | a new layout of the mended RTL, proved against it by sign-off | `make equiv-b0-slice equiv-b0-top`; `c1-cone-slice`, `c1-eco-slice` and the same for the top; `c1-equiv-slice c1-equiv-top` |
| spare cells | two islands within 25 um of every standard cell | | | | slice 55 islands (715 cells, 77.8 um²), top 87 (1,131 cells, 123.0 um²); second island at most 20.6 and 24.0 um | 10 and 11 spare cells taken, every other spare as in C0 | as C0's, all free; second island at most 21.0 and 24.0 um | as C0's, all free | slice 50 islands (650 cells, 70.7 um²), top 87 (1,131 cells); second island at most 20.7 and 24.1 um | `make c0-check-spares-slice c0-check-spares-top`, `c1-check-spares-slice c1-check-spares-top` |
| hold buffers | at most 10% of cell area after B0 | slice 3.06%, top 3.02% | slice 3.05%, top 3.07% | slice 2.44%, top 6.82% | slice 2.56%, top 6.77% | the same cells | slice 6.81%, top 6.65% | slice 3.11%, top 6.89% | slice 3.37%, top 7.58% | `make figures-slice figures-top` and the stepping's own |
| slice utilization | 54% | 53.6% | 53.6% | 53.7% | 53.8% | 53.8% | 51.6% | 49.2% (`e0_utilization`) | 53.5% | sign-off placement |
| die area | slice at most 15,550 um², block at most 160,000 um² | 15,445 and 158,479 um² | frozen | A0's outline | A0's outline | frozen | A0's outline | A0's outline | slice 14,276.7 um² (goal 14,300), block 148,703.7 um² (goal 149,000) | sign-off goals, `g1000-dropin`, `c0-dropin`, `c1-dropin` |
| channels between slices | at most 10 um | 4.06 um | frozen | 4.06 um | 4.06 um | frozen | 4.06 um | 4.06 um | 4.06 um | `make figures-top` |
| clock transition at TT | at most 60 ps | slice 28.9 ps, top 25.7 ps | frozen tree | slice 24.5 ps, top 23.5 ps | slice 26.8 ps, top 24.8 ps | frozen tree: slice 26.8 ps, top 24.8 ps | slice 26.9 ps, top 25.3 ps | slice 29.6 ps, top 26.4 ps | slice 36.8 ps, top 31.7 ps | sign-off clocks |
| IR drop | slice 0.75%, top 2.25% from the bump map | slice 0.37%, top 1.43% | slice 0.37%, top 1.43% | slice 0.40%, top 1.59% | slice 0.37%, top 1.42% | slice 0.37%, top 1.42% | slice 0.37%, top 1.17% | slice 0.37%, top 1.14% | slice 0.46%, top 1.23% | sign-off ir |
| power at TT, workload | D0: slice 32.0 mW, block 260.4 mW | slice 35.9 mW, block 290.9 mW | slice 35.9 mW, block 290.9 mW | slice 39.9 mW, block 324.0 mW | slice 35.6 mW, block 289.3 mW | slice 35.6 mW, block 289.3 mW | slice 29.4 mW, block 239.3 mW (goals 32.0 and 260.4) | slice 28.7 mW, block 233.9 mW (goals 29.35 and 239.3) | slice 28.6 mW, block 233.2 mW (goals 28.70 and 234.0), the top's own 4.29 mW | sign-off power |
| SLVT share | at most 25% | slice 2.5%, top 1.0% | slice 2.5%, top 1.0% | slice 5.6%, top 1.0% | slice 4.7%, top 0.8% | the same cells | slice 3.7%, top 1.0% | slice 5.0%, top 2.5% | slice 6.4%, top 0.7% | `scripts/check_figures.py` |
| timing views against the routed level | | slice within 0.13 ps; block up to 1.2 ps optimistic at every port | the same | slice within 0.19 ps; block within 1.0 ps but `scan_in[15]` (1.02 ps) | within 1.0 ps on every port, `scan_in[15]` 0.73 ps | within 1.0 ps on every port, `scan_in[15]` 0.73 ps | slice 1.02 to 1.06 ps at FF on 400 ports, 10.6 ps on `pe_part_valid` at SS; top 1.19 ps on `scan_in[21]` (`d0_views`, causes in run 024) | within 0.44 ps on every slice port and 0.06 ps on every top port | within 1.0 ps on every port of both levels | `make check-views`, `check-views-b0`, `g1000-check-views`, `c0-check-views`, `c1-check-views` |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | same RTL | 11 cycles (11.0 ns), same RTL | same RTL | 11 cycles, asserted by the patched bench | 11 cycles, asserted by C1's bench | 11 cycles, asserted by C1's bench | 11 cycles, asserted by F0's bench | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 7,979 | same RTL | 7,979 | 7,979 | 7,979 | 7,979 | 7,979 | 7,979 | sign-off goal |
| cells, synthesis | slice 52,000, top 30,000 (estimates 26,000 and 15,000) | slice 34,782, top 15,515 | same netlists | slice 34,153, top 15,499 | slice 33,843, top 15,393 | slice 34,442, top 15,500 (the patched RTL, for the cones; the layout keeps C0's cells) | slice 27,110, top 15,428 | slice 25,502, top 15,454 | slice 25,575, top 15,479 | sign-off size |
| cells, placed | block about 223,000 and 64 SRAMs | slice 41,240, top 23,803, block 353,723 with 56 SRAMs (293,704 at synthesis) | slice 41,286, top 24,013, block 354,301 | slice 41,433, top 27,407, block 358,871 | slice 42,179, top 27,808, block 365,240 | C0's | slice 38,997, top 28,185, block 340,161 | slice 33,807, top 28,463 | slice 34,388, top 28,632 | sign-off placement, levels |
| scan shift | every chain | 36 top chains: 32 of 2,101 to 2,102 flip-flops through the slices, 4 of 1,742 to 1,743 | the same chains | all 36 chains | all 36 chains: 32 of 2,115 flip-flops through the slices, 4 of 1,764 | all 36 chains, on C0's chain lists | all 36 chains: 32 of 2,115 to 2,116 flip-flops, 4 of 1,764, with every gate open | all 36 chains: 32 of 2,115 to 2,116 flip-flops, 4 of 1,764, with every gate open | all 36 chains: 32 of 2,114 flip-flops, 4 of 1,764, with every gate open | `make scan-sim-slice scan-sim-top` and the stepping's own |
| four-state reset | no control output unknown | slice 8 and top 30 outputs known over 400 cycles | the same | the same | the same | the same | the same, and all 147 and 1,240 gate enables known | the same, and all 459 and 3,736 gate enables known | the same, and all 382 and 3,120 gate enables known | `make reset-x-slice reset-x-top` and the stepping's own |
| bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% | 15 of 15; 100% and 100%; 30 of 30 and 19 of 20 at each level | same | the same | the same | the patched bench: 15 of 15; 100% and 100%; 30 of 30 and 19 of 20 | C1's bench: 15 of 15; 100% and 100%; slice 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | C1's bench: 15 of 15; 100% and 100%; as D0 | F0's bench with `closes` and `collect_order` (runs 028, 029): 15 of 15; 100% and 100%; slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | sign-off |
| equivalence, routed netlists | proved | both levels | both levels | both levels | both levels | both levels, against the patched RTL | both levels, against D0's RTL | both levels, against D0's RTL (own proof of the slice inconclusive, `e0_equiv_own`) | both levels, against F0's RTL (own proof of the placed slice undecided, `f0_equiv_own`) | sign-off equiv and rtl; `make c0-equiv-slice c0-equiv-top`, `c1-equiv-slice c1-equiv-top` |

Weaknesses known: F0's top sets up by +83.3 ps against its +80 ps goal, on two paths from `s_axis_ptr_tvalid` through three hold buffers (88.8 ps at SS) that the final repair put on the fork behind the input's buffer, where the rule of `flow/monza_rb/input_forks.tcl` stops ([runs/028-f0-top-margin.rst](runs/028-f0-top-margin.rst)), and holds by +4.1 ps at FF, its slice's tree reaches the registers 200 to 267 ps after the `clk` pin at SS, a spread of 67 ps from leaves that aim at 45 ps, with `test_mode` high a pointer beat offered in the cycle that ends at the edge that first samples `rst_n` low still transfers and is dropped, since the top takes its reset from the pin at that edge, and its outline does not take the place of A0's. A0 to E0 keep both faults that F0 mends. The collector's round robin is held by F0's bench alone (`collect_order`): A0's locked bench and C1's bench, on which A0 to E0 are signed off, do not tell the fault of run 029 from the design, though every stepping has the same collector. E0's top holds by only +1.9 ps at FF, on a collector path (`pick_first_q[32]` to `base_q[4]`), since its last repair keeps 100 ps of setup in hand; E0's slice tree is 30 ps over its latency aim and its top's own power 0.12 mW over C1's, and its own checks that miss are listed above. D0's gated tree is twice C0's in buffers and 50 ps longer, so the D0 slice sets up by +56.5 ps against C0's +97.9 at SS and holds by +5.6 ps at FF, its hold buffers take 6.8% of the slice's cell area, and its views read up to 1.06 ps better than the routed slice on 400 ports at FF (`d0_views`), from the 4 ps of wire between the slice's `clk` pin and its root buffer. In D0's top the layout mode times the reset synchronizer's bypass from `rst_n`, which C0's and C1's layout mode left untimed; their sign-off runs timed it and met hold. The B0 top holds at FF by 0.7 ps with its 10 ps uncertainty, on a path of the top's own spine (`g_back[0].tap_result_q[33]` to `g_tap[2].tap_beat_q[122]`). Release 1.0's block views read every port about 1.1 ps better on one check and worse on the other than the routed block, because the `clk` pin has about 60 um of wire to the tree's root buffer, which a view holds only as pin capacitance. The grade and C0 remove that with a buffer at the pin. The grade's top has the thinnest setup margin of all: +10.5 ps in sign-off and +8.7 ps flat at SS, from `s_axis_ptr_tlast` through four hold buffers at the port into `u_ingress.state_q[0]`. C0 and C1 keep 35 um of wire on `scan_in[15]`'s port net ahead of its buffer, which reads 0.73 ps in their views. The views are written in the layout mode, so the chip must treat `rst_n` as asynchronous in its functional mode. The SRAM macros have only a typical Liberty and no layout, so figures that rest on them are estimates. ASAP7 has no LVS deck, so sign-off traced metal and vias to the cells' pins and extracted no device. Runs 001 to 016 are recorded in [runs/](runs/runs.csv).

## Building

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and the project's checks on bad inputs, then side by side the bench, coverage and mutants of A0's RTL and of F0's (F0's bench against C1's runs too, and on the collector fault of run 029), and A0's and F0's slices through global placement with their checks, A0's proof of that netlist, and the early sign-off of both levels of each |
| `make bench` | sign-off's bench and mutant checks on the RTL |
| `make model-test` | the reference model's tests |
| `make place-slice`, `make final-slice`, `make abstract-slice` | synthesis, floorplan and placement, tree, routing and GDS of the slice, and its views for the top |
| `make place-top`, `make final-top` | the same for the top, on the slice's views |
| `make eco-b0-slice`, `make abstract-b0-slice`, `make eco-b0-top`, `make abstract-b0-top` | the B0 ECO of each level on its routed A0 database, under `build/b0/`, and the B0 views |
| `make equiv-b0-slice`, `make equiv-b0-top` | each B0 netlist proved against its frozen A0 netlist and against the RTL |
| `make g1000-final-slice`, `g1000-abstract-slice`, `g1000-final-top`, `g1000-abstract-top` | the 1 GHz grade's layouts and views under `build/g1000`; any A0 stage or own check with the prefix `g1000-` runs on the grade |
| `make signoff-g1000` | the grade's whole sign-off runs and its own checks, among them `g1000-dropin` (A0's outline, pins and macro places) and `g1000-check-views` (1 ps) |
| `make -k signoff` | every level of A0, B0, the grade, C0, C1, D0, E0 and F0 from a clean checkout to GDS, the whole sign-off run of each, and the project's own checks on each |
| `make release` | `make signoff`, then the release bars (`signoff run --release`) on both levels of every stepping |
| `make flat-timing`, `make flat-timing-b0`, `make b0-count` | timing flat across both levels at SS and FF, against the top on the slice's views, and the changes B0's hold uncertainty and transition limit would need |
| `make check-views`, `make check-views-b0` | each level's Liberty views against its routed level, port by port |
| `make b0-limits` | that every mode and corner of each B0 sign-off run read B0's 10 ps hold uncertainty and 110 ps transition limit |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-x-slice`, `make reset-x-top` | scan shift through every chain and the four-state reset run of each routed level, with `reset-x-bad` and `scan-sim-top-bad` showing them fail; the same with `-b0-` on the B0 netlists |
| `make figures-slice`, `make figures-top`, `make figures-b0-slice`, `make figures-b0-top` | SLVT share, utilization, channels, hold-buffer share and clock transition of the routed layouts |
| `make check-floorplan-top` | the top's scan ports, PE port buffers, port strip and strip taps on its placed and routed layouts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and sign-off reports of both levels of every stepping, with B0's and C1's ECO scripts, patches, proofs and C1's changed-mask lists, in `build/handoff/` |
| `make handoff-g1000`, `handoff-c0`, `handoff-c1` | one stepping's folder of `make handoff` alone |
| `make c0-final-slice`, `c0-abstract-slice`, `c0-final-top`, `c0-abstract-top`, `signoff-c0` | stepping C0 under `build/c0` with its spare islands, its whole sign-off runs and its own checks, among them `c0-check-spares-slice`, `c0-check-spares-top`, `c0-dropin` and `c0-check-views` |
| `make c0-equiv-placed` | sign-off's `equiv` on each placed C0 netlist with its spare flip-flops |
| `make c1-sources`, `c1-eco-slice`, `c1-abstract-slice`, `c1-eco-top`, `c1-abstract-top` | C1's patched RTL and testbench under `build/c1`, its metal-only ECO on C0's routed levels, and its views |
| `make signoff-c1`, `c1-checks`, `c1-limits` | C1's whole sign-off runs and its own checks, among them `c1-flat-timing-slice` (the C1 slice in C0's top), `c1-check-spares-slice`, `c1-dropin` (against C0), `c1-check-views`, `c1-equiv-slice` and `c1-gds-layers` (the masks that differ from C0's) |
| `make spare-map`, `c1-pictures` | `doc/spare_map.rst` from C0's islands and C1's spare lists, and each C1 level's picture with the spares that it takes ringed |
| `make d0-sources`, `d0-final-slice`, `d0-abstract-slice`, `d0-final-top`, `d0-abstract-top`, `signoff-d0` | stepping D0 under `build/d0`: C1's RTL patched with `eco/d0/rtl.patch` (refused when a hunk leaves `rtl/`), its layouts, its whole sign-off runs on C1's patched bench, and its own checks, among them `d0-dropin` (against C0), `d0-check-spares-slice`, `d0-check-views`, `d0-flat-timing` and `d0-limits` |
| `make d0-trial-slice` | a placed or routed D0 slice's worst slack by unit, clock gate enables included, and its power estimated from the workload's activity (`D0_TRIAL_STAGE`) |
| `make d0-lockstep`, `d0-cone-slice`, `d0-cone-top`, `d0-bounded` | D0's RTL against C1's: every output in lockstep over C1's bench runs and random stimulus, the registers outside `eco/d0/narrowed.txt` proved equal, and the listed ones read only after they load; `d0-lockstep-bad` and `d0-cone-bad` show them fail |
| `make d0-gate-checks` | the four-state reset run with every clock gate's enable watched, and the scan shift through the gated flip-flops with each gate's test enable traced to `scan_en`, with their bad inputs |
| `make handoff-d0` | D0's hand-off folder, as `handoff-c0` with the spare map |
| `make d0-view-paths` | the paths behind `d0-check-views`' misses, on D0's routed levels and their views at SS and FF, with the slice's full-adder arc taken out once (`flow/view_paths.tcl`); it reports and judges nothing |
| `make e0-sources`, `e0-final-slice`, `e0-abstract-slice`, `e0-final-top`, `e0-abstract-top`, `signoff-e0` | stepping E0 under `build/e0`: D0's patched RTL copied and held to it file by file, its layouts with synthesis clock gates and gate clones, its whole sign-off runs on C1's patched bench, and its own checks with the prefix `e0-`, among them `e0-dropin` (against C0), `e0-check-views` (1 ps), `e0-flat-timing`, `e0-port-arcs` (no cell on a slice port path times one output from another, and D0's slice fails) and `e0-gate-checks` |
| `make e0-trial-slice`, `e0-scan-hops`, `clock-latencies` | a placed or routed E0 slice's worst slack by unit with its gate enables by kind, and its power estimate; the shift paths between gated branches of D0's and E0's chains; the clock latency of every stepping's routed levels |
| `make handoff-e0`, `e0-limits` | E0's hand-off folder, as D0's, and the check that every mode and corner of each E0 run read the 10 ps hold uncertainty and 110 ps limit |
| `make f0-sources`, `f0-final-slice`, `f0-abstract-slice`, `f0-final-top`, `f0-abstract-top`, `signoff-f0` | derivative F0 under `build/f0`: D0's RTL patched with `eco/f0/rtl.patch` and C1's bench with `eco/f0/tb.patch` (each refused when a hunk leaves its folder), its layouts in the compact outline, its whole sign-off runs, and its own checks with the prefix `f0-`, among them `f0-check-views` (1 ps), `f0-flat-timing`, `f0-port-arcs`, `f0-gate-checks`, `f0-check-floorplan-top`, `f0-bumps`, `f0-bench-same` (C1's twelve runs log alike on C1's bench and F0's, and `f0-bench-same-bad` shows it fail) and `f0-collect-order-fault` (`collect_order` fails on the order of the beats with the collector's pointer of `tests/cases/f0_collect_fault/rtl.patch`) |
| `make f0-trial-slice`, `f0-equiv-slice` | a placed, global-routed or routed F0 slice's worst slack by unit and its power on the workload, in `build/f0` or a trial folder under `build/` (`F0_DIR`); the project's own proof of the placed F0 slice against F0's RTL, which ends undecided (`f0_equiv_own`) |
| `make handoff-f0`, `f0-limits` | F0's hand-off folder, as E0's, and the check that every mode and corner of each F0 run read the 10 ps hold uncertainty and 110 ps limit |
| `make manifest-a0`, `manifest-b0`, `manifest-g1000`, `manifest-c0`, `manifest-c1`, `manifest-d0`, `manifest-e0`, `manifest-f0` | the checksums of a stepping's layouts, views, routed netlists and SPEFs in the current build, written to `runs/manifests/` by `scripts/manifest.py`, with the GDS dates and the SPEF and Liberty date fields left out |
| `make rebuild-check-a0`, `rebuild-check-b0`, `rebuild-check-g1000`, `rebuild-check-c0`, `rebuild-check-c1`, `rebuild-check-d0`, `rebuild-check-e0`, `rebuild-check-f0` | a clone of the committed HEAD under `build/rebuild/`, whose own build folder makes the stepping's layouts and views, checked file by file against its manifest |

`make signoff` runs the levels one after another. On this machine, with 8 threads, runs 021, 023, 025 and 027 took these times:

| stepping | layouts or ECO, and views | slice sign-off run | top sign-off run | own checks |
|---|---|---|---|---|
| A0, the grade, C0 (each) | 5 to 9 minutes | 12 to 17 minutes | about 47 minutes | 10 to 20 minutes |
| B0 | A0's, then 4 minutes | 12 to 17 minutes | about 47 minutes | 10 to 20 minutes |
| C1 | C0's, then 12 minutes | 12 to 17 minutes | about 48 minutes | about 20 minutes |
| D0 (run 023) | about 12 minutes for the slice, 5 for the top | 15 minutes | about 48 minutes | about 25 minutes |
| E0 (run 025) | about 3 minutes for the slice, 3 for the top | 15 minutes | about 50 minutes | about 20 minutes |
| F0 (run 027) | about 5 minutes for the slice and 3 for the top, synthesis included | 11 to 17 minutes | about 38 minutes | about 10 minutes |

So `make signoff` takes about 8 hours one run at a time, and `make release` about 14, since it repeats each whole run with the release bars. A top's sign-off run goes one at a time, since it can take 36 GB; a slice's run or a layout can go beside it, as in run 021.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | the testbench, the reference model and its tests |
| `constraints/` | the SDC of each level, by clock and interface |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, placement, ECO and check scripts |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | the table of runs and a record of each run that decided something |


# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns), and in a faster grade at 1 GHz, as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and three merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge.

![monza_rb routed at 1 GHz: the eight slices against the east edge, the top column on the west](runs/019-monza_rb-final.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), the integration notes with the bump map are [doc/integration.rst](doc/integration.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.1** (A0, B0 and the 1 GHz grade) stands as released. Release 1.2 is **not** declared: stepping C0 is signed off, and its metal change C1 is open.

**Stepping C0** (run 020, [runs/020-c0.rst](runs/020-c0.rst)) is the RTL of release 1.0 laid out afresh at 1.176 ns with B0's 10 ps hold uncertainty and 110 ps transition limit, in A0's outline, pins, pin order and macro places (`make c0-dropin`), with spare islands at both levels (55 in the slice, 87 in the top). `rb_slice-c0` and `monza_rb-c0` passed whole sign-off runs with `--record` on the layouts of commit `5d5a9b3`, which the later commits do not change. Their runs with `--release` were not made. Every own check of C0 passes: flat timing, views within 1.0 ps on every port, scan shift through all 36 chains, four-state reset, figures, the top's floorplan check with every PE port buffer on its pin's row, the bump map, equivalence of both routed levels to the RTL, `c0-limits` and the spare check (`make c0-check-spares-slice c0-check-spares-top`). The grade's weaknesses are gone in C0: no input port's own net carries a hold buffer, the PE port buffers are fixed where they are placed, and the slice's worst transition is 98.6 ps. The grade's `scan_in[15]` view error was traced to 35 um of wire on the port's net ahead of its buffer, which C0 keeps (0.73 ps in C0).

**Metal change C1** is open: it is built but not signed off (see [signoff/pending](signoff/pending)). Its function is stated in the interface document and the specification and taken by the reference model. Its RTL and testbench changes are patches in `eco/c1/`; the RTL patch also makes each slice's stray report a one-cycle pulse, because a sticky one set the top's flag 4 again after every clear, which the patched testbench caught. The metal-only ECO (`make c1-eco-slice`, `c1-eco-top`) compares the changed registers' cones with C0's netlist, maps the written rules of `eco/c1/*.eco` onto the nearest spares (9 in the slice, islands 39, 50 and a tie of 28; 11 in the top, islands 21, 22, 24, 26 and 28), routes only the changed nets and splices them into C0's wires. Partial sign-off runs (`frozen`, `equiv`, `rtl`, `slack`, `electrical`, `routing`, `structure`) passed on both levels with no cell added, removed, moved or resized, 22 nets rerouted in the slice and 32 in the top, setup +97.9 and +93.9 ps at SS and hold +7.5 and +6.8 ps at FF. The base layers are unchanged; the slice's GDS differs from C0's on M2 to M6 and V1 to V5, and the top's on M2 to M7 and V1 to V6 (`make c1-gds-layers`). No whole C1 sign-off run, C1 own check or C1 rebuild was made.

**Rebuilds.** `make rebuild-check-a0`, `rebuild-check-b0` and `rebuild-check-g1000` rebuilt each stepping in a clone of commit `9181326`, which holds the C0 flow, and matched its committed manifest (`runs/manifests/`) file by file. They were not repeated at the later commits, which change the C0 flow only where `STEPPING = c0` selects it, and C0's manifest was written from its signed-off build but not yet checked by a rebuild. `make signoff` now runs C0 and C1 after A0, B0 and the grade. On 8 threads each level's layout takes 2 to 5 minutes, a slice's whole sign-off run 11 minutes and a top's 40 minutes, so A0, B0, the grade and C0 need about 4 hours one run at a time.

| level | A0 (run 017) | B0 (run 018) | 1 GHz grade (run 019) | C0 (run 020) | C1 |
|---|---|---|---|---|---|
| `rb_slice` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` | **signed off**, `--record` (`rb_slice-c0`) | open |
| `monza_rb` | **signed off**, `--record` and `--release` | **signed off**, `--record` and `--release` | **signed off**, `--record` | **signed off**, `--record` (`monza_rb-c0`) | open |

The RTL was frozen again at commit `65f5575`, which gave the top 36 scan chains. The slice is 190.67 x 81.00 um (15,445 um²) and the block 233.75 x 677.97 um (158,479 um²), with the slices against a 4 um port strip on the east edge, in which a buffer of the top stands on every PE port at its pin's height. The slice's own input buffers stand at its pins, so its timing views carry every wire inside the slice. The sizes are larger than the requirements' estimate because the slice has three merge banks: two reach only 7,074 descriptors a kcycle in the workload, and four add 4,852 cells a slice for no gain.

| target | limit | A0 (run 017) | B0 (run 018) | 1 GHz grade (run 019) | source |
|---|---|---|---|---|---|
| setup at SS, C0 | met, 1.176 ns | | | | slice +97.9 ps, top +121.1 ps, +95.9 ps flat (run 020 sign-off, `make c0-flat-timing`) |
| hold at FF, C0 | met with 10 ps | | | | slice +7.5 ps, top +6.8 ps, +7.4 ps flat (run 020) |
| max transition, C0 | 110 ps | | | | slice 98.6 ps, top 98.6 ps (run 020 sign-off electrical) |
| utilization and spares, C0 | 54%; two islands within 25 um of every cell | | | | slice 53.8% with 55 islands (715 cells, 77.8 um²), top 87 islands (1,131 cells); second island at most 20.6 and 24.0 um (run 020, `make c0-check-spares-slice c0-check-spares-top`) |
| setup at SS | met; 1.176 ns, the grade 1.000 ns | slice +68.4 ps, top +83.0 ps; +68.2 ps flat | slice +68.6 ps, top +83.0 ps; +68.4 ps flat | slice +59.3 ps, top +10.5 ps; +8.7 ps flat | sign-off slack; `make flat-timing`, `flat-timing-b0`; `make g1000-flat-timing` |
| hold at SS and FF, func and shift | met; 5 ps, B0 and the grade 10 ps | slice +7.7 ps, top +5.7 ps; +5.8 ps flat | slice +2.7 ps, top +0.7 ps; +0.7 ps flat | slice +7.5 ps, top +7.0 ps; +7.0 ps flat, with 10 ps | sign-off slack; `make flat-timing`, `flat-timing-b0` |
| PE input hold at FF | met | +6.2 ps sign-off, +6.3 ps flat and on the views | +1.3 ps flat and on the views | +10.8 ps flat and on the views | sign-off slack; `make flat-timing`, `flat-timing-b0`, `b0-count` |
| max transition at SS | 160 ps, B0 and the grade 110 ps | slice 112.6 ps, top 141.0 ps | slice 98.7 ps, top 108.2 ps | 110 ps met at both levels | sign-off electrical; `make b0-limits` |
| B0 ECO: cells added or moved | at most 5% of each level | | slice 46 of 41,240 (0.11%), top 210 of 23,803 (0.88%), none moved or removed | | sign-off `frozen` and goal `eco_changed_pct` |
| B0 ECO: equivalence | proved | | B0 = A0 register by register, and B0 = RTL, at both levels | | `make equiv-b0-slice equiv-b0-top` |
| hold buffers | at most 10% of cell area after B0 | slice 3.06%, top 3.02% | slice 3.05%, top 3.07% | slice 2.44%, top 6.82% | `make figures-slice figures-top figures-b0-slice figures-b0-top`, `g1000-figures-slice g1000-figures-top` |
| slice utilization | 54% | 53.6% | 53.6% | 53.7% | sign-off placement |
| die area | slice at most 15,550 um², block at most 160,000 um² | 15,445 and 158,479 um² | frozen | 15,445 and 158,479 um², A0's outline | sign-off goals |
| channels between slices | at most 10 um | 4.06 um | frozen | 4.06 um | `make figures-top` |
| clock transition at TT | at most 60 ps | slice 28.9 ps, top 25.7 ps | frozen tree | slice 24.5 ps, top 23.5 ps | sign-off clocks |
| IR drop | slice 0.75%, top 2.25% from the bump map | slice 0.37%, top 1.43% | slice 0.37%, top 1.43% | slice 0.40%, top 1.59% | sign-off ir |
| power at TT, workload | | slice 35.9 mW, block 290.9 mW | slice 35.9 mW, block 290.9 mW | slice 39.9 mW, block 324.0 mW | sign-off power |
| SLVT share | at most 25% | slice 2.5%, top 1.0% | slice 2.5%, top 1.0% | slice 5.6%, top 1.0% | `scripts/check_figures.py` |
| timing views against the routed level | | slice within 0.13 ps; block up to 1.2 ps optimistic at every port | the same | slice within 0.19 ps; block within 1.0 ps but `scan_in[15]` (1.02 ps) | `make check-views`, `check-views-b0`, `g1000-check-views` |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | same RTL | 11 cycles (11.0 ns), same RTL | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 7,979 | same RTL | 7,979 | sign-off goal |
| cells, synthesis | slice 52,000, top 30,000 (estimates 26,000 and 15,000) | slice 34,782, top 15,515 | same netlists | slice 34,153, top 15,499 | sign-off size |
| cells, placed | block about 223,000 and 64 SRAMs | slice 41,240, top 23,803, block 353,723 with 56 SRAMs (293,704 at synthesis) | slice 41,286, top 24,013, block 354,301 | slice 41,433, top 27,407, block 358,871 | sign-off placement, levels |
| scan shift | every chain | 36 top chains: 32 of 2,101 to 2,102 flip-flops through the slices, 4 of 1,742 to 1,743 | the same chains | all 36 chains | `make scan-sim-slice scan-sim-top`, `scan-sim-b0-slice scan-sim-b0-top`, `g1000-scan-sim-slice g1000-scan-sim-top` |
| four-state reset | no control output unknown | slice 8 and top 30 outputs known over 400 cycles | the same | slice 8 and top 30 outputs known | `make reset-x-slice reset-x-top`, `reset-x-b0-slice reset-x-b0-top`, `g1000-reset-x-slice g1000-reset-x-top` |
| bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% | 15 of 15; 100% and 100%; 30 of 30 and 19 of 20 at each level | same | 15 of 15; 100% and 100%; 100% and 95% of the slice's mutants | sign-off |
| equivalence, routed netlists | proved | both levels | both levels | both levels, and `make g1000-equiv-slice g1000-equiv-top` | sign-off equiv and rtl |

Weaknesses known: the B0 top holds at FF by 0.7 ps with its 10 ps uncertainty, on a path of the top's own spine (`g_back[0].tap_result_q[33]` to `g_tap[2].tap_beat_q[122]`). Release 1.0's block views read every port about 1.1 ps better on one check and worse on the other than the routed block, because the `clk` pin has about 60 um of wire to the tree's root buffer, which a view holds only as pin capacitance. The grade removes that with a buffer at the pin. The grade's top has the thinnest setup margin of all: +10.5 ps in sign-off and +8.7 ps flat at SS, from `s_axis_ptr_tlast` through four hold buffers at the port into `u_ingress.state_q[0]`. The views are written in the layout mode, so the chip must treat `rst_n` as asynchronous in its functional mode. The SRAM macros have only a typical Liberty and no layout, so figures that rest on them are estimates. ASAP7 has no LVS deck, so sign-off traced metal and vias to the cells' pins and extracted no device. Runs 001 to 016 are recorded in [runs/](runs/runs.csv).

## Building

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, the slice through global placement with its checks, equivalence of that netlist, and the early sign-off of both levels |
| `make bench` | sign-off's bench and mutant checks on the RTL |
| `make model-test` | the reference model's tests |
| `make place-slice`, `make final-slice`, `make abstract-slice` | synthesis, floorplan and placement, tree, routing and GDS of the slice, and its views for the top |
| `make place-top`, `make final-top` | the same for the top, on the slice's views |
| `make eco-b0-slice`, `make abstract-b0-slice`, `make eco-b0-top`, `make abstract-b0-top` | the B0 ECO of each level on its routed A0 database, under `build/b0/`, and the B0 views |
| `make equiv-b0-slice`, `make equiv-b0-top` | each B0 netlist proved against its frozen A0 netlist and against the RTL |
| `make g1000-final-slice`, `g1000-abstract-slice`, `g1000-final-top`, `g1000-abstract-top` | the 1 GHz grade's layouts and views under `build/g1000`; any A0 stage or own check with the prefix `g1000-` runs on the grade |
| `make signoff-g1000` | the grade's whole sign-off runs and its own checks, among them `g1000-dropin` (A0's outline, pins and macro places) and `g1000-check-views` (1 ps) |
| `make -k signoff` | every level, both steppings and the grade from a clean checkout to GDS, the whole sign-off run of each, and the project's own checks on each |
| `make release` | `make signoff`, then the release bars (`signoff run --release`) on both levels and steppings |
| `make flat-timing`, `make flat-timing-b0`, `make b0-count` | timing flat across both levels at SS and FF, against the top on the slice's views, and the changes B0's hold uncertainty and transition limit would need |
| `make check-views`, `make check-views-b0` | each level's Liberty views against its routed level, port by port |
| `make b0-limits` | that every mode and corner of each B0 sign-off run read B0's 10 ps hold uncertainty and 110 ps transition limit |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-x-slice`, `make reset-x-top` | scan shift through every chain and the four-state reset run of each routed level, with `reset-x-bad` and `scan-sim-top-bad` showing them fail; the same with `-b0-` on the B0 netlists |
| `make figures-slice`, `make figures-top`, `make figures-b0-slice`, `make figures-b0-top` | SLVT share, utilization, channels, hold-buffer share and clock transition of the routed layouts |
| `make check-floorplan-top` | the top's scan ports, PE port buffers, port strip and strip taps on its placed and routed layouts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and both steppings, with the ECO script and its proofs and sign-off reports, in `build/handoff/` |
| `make c0-final-slice`, `c0-abstract-slice`, `c0-final-top`, `c0-abstract-top`, `signoff-c0` | stepping C0 under `build/c0` with its spare islands, its whole sign-off runs and its own checks, among them `c0-check-spares-slice`, `c0-check-spares-top`, `c0-dropin` and `c0-check-views` |
| `make c1-sources`, `c1-eco-slice`, `c1-eco-top` | C1's patched RTL and testbench under `build/c1`, and its metal-only ECO on C0's routed levels |
| `make manifest-a0`, `manifest-b0`, `manifest-g1000`, `manifest-c0` | the checksums of a stepping's layouts, views, routed netlists and SPEFs in the current build, written to `runs/manifests/` by `scripts/manifest.py`, with the GDS dates and the SPEF and Liberty date fields left out |
| `make rebuild-check-a0`, `rebuild-check-b0`, `rebuild-check-g1000` | a clone of the committed HEAD under `build/rebuild/`, whose own build folder makes the stepping's layouts and views, checked file by file against its manifest |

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

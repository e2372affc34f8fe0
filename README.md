# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns) as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and three merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge.

![monza_rb routed: the eight slices against the east edge, the top column on the west](runs/017-monza_rb-final.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), the integration notes with the bump map are [doc/integration.rst](doc/integration.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are signed off in both steppings. A0 is the routed layout of run 017 and B0 is its ECO (run 018). Both were built from the flow files of commit `accb986`, every file that their sign-off runs read is unchanged at the commit that carries this README, and the figures below come from those runs ([runs/017-release.rst](runs/017-release.rst)).

| level | A0 (run 017) | B0 (run 018) |
|---|---|---|
| `rb_slice` | **signed off**: SIGNOFF PASS with `--record`, and PASS again with `--release` | **signed off**: SIGNOFF PASS with `--record`, and PASS again with `--release` |
| `monza_rb` | **signed off**: SIGNOFF PASS with `--record`, and PASS again with `--release` | **signed off**: SIGNOFF PASS with `--record`, and PASS again with `--release` |

**Release 1.0** is declared on these runs. Its design and flow files are those of commit `accb986`, and the commits after it change no file that the sign-off runs read. Each level and stepping passed its whole run with `--record` and then its run with `--release`, which holds the figures to runs/signoff.csv and leaves nothing open. Every own check of `make signoff` passes on the layouts of both steppings, and `make -k signoff` from a clean clone of commit `c769720` rebuilt both levels and both steppings and passed every step in about two hours on 8 threads, with every sign-off figure equal to these runs'. What stays open is in [signoff/pending](signoff/pending): two surviving mutants that no legal stimulus tells apart from the design, and the B0 limits, which sign-off cannot take from the variant's own file, so the constraints carry them and `make b0-limits` checks every B0 run for them.

The RTL was frozen again at commit `65f5575`, which gave the top 36 scan chains. The slice is 190.67 x 81.00 um (15,445 um²) and the block 233.75 x 677.97 um (158,479 um²), with the slices against a 4 um port strip on the east edge, in which a buffer of the top stands on every PE port at its pin's height. The slice's own input buffers stand at its pins, so its timing views carry every wire inside the slice. The sizes are larger than the requirements' estimate because the slice has three merge banks: two reach only 7,074 descriptors a kcycle in the workload, and four add 4,852 cells a slice for no gain.

| target | limit | A0 (run 017) | B0 (run 018) | source |
|---|---|---|---|---|
| setup at SS | met | slice +68.4 ps, top +83.0 ps; +68.2 ps flat | slice +68.6 ps, top +83.0 ps; +68.4 ps flat | sign-off slack; `make flat-timing`, `flat-timing-b0` |
| hold at SS and FF, func and shift | met; 5 ps, B0 10 ps | slice +7.7 ps, top +5.7 ps; +5.8 ps flat | slice +2.7 ps, top +0.7 ps; +0.7 ps flat | sign-off slack; `make flat-timing`, `flat-timing-b0` |
| PE input hold at FF | met | +6.2 ps sign-off, +6.3 ps flat and on the views | +1.3 ps flat and on the views | sign-off slack; `make flat-timing`, `flat-timing-b0`, `b0-count` |
| max transition at SS | 160 ps, B0 110 ps | slice 112.6 ps, top 141.0 ps | slice 98.7 ps, top 108.2 ps | sign-off electrical; `make b0-limits` |
| B0 ECO: cells added or moved | at most 5% of each level | | slice 46 of 41,240 (0.11%), top 210 of 23,803 (0.88%), none moved or removed | sign-off `frozen` and goal `eco_changed_pct` |
| B0 ECO: equivalence | proved | | B0 = A0 register by register, and B0 = RTL, at both levels | `make equiv-b0-slice equiv-b0-top` |
| hold buffers | at most 10% of cell area after B0 | slice 3.06%, top 3.02% | slice 3.05%, top 3.07% | `make figures-slice figures-top figures-b0-slice figures-b0-top` |
| slice utilization | 54% | 53.6% | 53.6% | sign-off placement |
| die area | slice at most 15,550 um², block at most 160,000 um² | 15,445 and 158,479 um² | frozen | sign-off goals |
| channels between slices | at most 10 um | 4.06 um | frozen | `make figures-top` |
| clock transition at TT | at most 60 ps | slice 28.9 ps, top 25.7 ps | frozen tree | sign-off clocks |
| IR drop | slice 0.75%, top 2.25% from the bump map | slice 0.37%, top 1.43% | slice 0.37%, top 1.43% | sign-off ir |
| power at TT, workload | | slice 35.9 mW, block 290.9 mW | slice 35.9 mW, block 290.9 mW | sign-off power |
| SLVT share | at most 25% | slice 2.5%, top 1.0% | slice 2.5%, top 1.0% | `scripts/check_figures.py` |
| timing views against the routed level | | slice within 0.13 ps; block up to 1.2 ps optimistic at every port | the same | `make check-views`, `check-views-b0` |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | same RTL | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 7,979 | same RTL | sign-off goal |
| cells, synthesis | slice 52,000, top 30,000 (estimates 26,000 and 15,000) | slice 34,782, top 15,515 | same netlists | sign-off size |
| cells, placed | block about 223,000 and 64 SRAMs | slice 41,240, top 23,803, block 353,723 with 56 SRAMs (293,704 at synthesis) | slice 41,286, top 24,013, block 354,301 | sign-off placement, levels |
| scan shift | every chain | 36 top chains: 32 of 2,101 to 2,102 flip-flops through the slices, 4 of 1,742 to 1,743 | the same chains | `make scan-sim-slice scan-sim-top`, `scan-sim-b0-slice scan-sim-b0-top` |
| four-state reset | no control output unknown | slice 8 and top 30 outputs known over 400 cycles | the same | `make reset-x-slice reset-x-top`, `reset-x-b0-slice reset-x-b0-top` |
| bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% | 15 of 15; 100% and 100%; 30 of 30 and 19 of 20 at each level | same | sign-off |
| equivalence, routed netlists | proved | both levels | both levels | sign-off equiv and rtl |

Weaknesses known: the B0 top holds at FF by 0.7 ps with its 10 ps uncertainty, on a path of the top's own spine (`g_back[0].tap_result_q[33]` to `g_tap[2].tap_beat_q[122]`). The block's own timing views read every port about 1.1 ps better on one check and worse on the other than the routed block, as a later clock arrival would, likely because the `clk` pin has about 60 um of wire to the tree's root buffer, which a view holds only as pin capacitance. They are written in the layout mode, so the chip must treat `rst_n` as asynchronous in its functional mode. The SRAM macros have only a typical Liberty and no layout, so figures that rest on them are estimates. ASAP7 has no LVS deck, so sign-off traced metal and vias to the cells' pins and extracted no device. Runs 001 to 016 are recorded in [runs/](runs/runs.csv).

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
| `make -k signoff` | every level and both steppings from a clean checkout to GDS, the whole sign-off run of each, and the project's own checks on both steppings |
| `make release` | `make signoff`, then the release bars (`signoff run --release`) on both levels and steppings |
| `make flat-timing`, `make flat-timing-b0`, `make b0-count` | timing flat across both levels at SS and FF, against the top on the slice's views, and the changes B0's hold uncertainty and transition limit would need |
| `make check-views`, `make check-views-b0` | each level's Liberty views against its routed level, port by port |
| `make b0-limits` | that every mode and corner of each B0 sign-off run read B0's 10 ps hold uncertainty and 110 ps transition limit |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-x-slice`, `make reset-x-top` | scan shift through every chain and the four-state reset run of each routed level, with `reset-x-bad` and `scan-sim-top-bad` showing them fail; the same with `-b0-` on the B0 netlists |
| `make figures-slice`, `make figures-top`, `make figures-b0-slice`, `make figures-b0-top` | SLVT share, utilization, channels, hold-buffer share and clock transition of the routed layouts |
| `make check-floorplan-top` | the top's scan ports, PE port buffers, port strip and strip taps on its placed and routed layouts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and both steppings, with the ECO script and its proofs and sign-off reports, in `build/handoff/` |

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

# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns) as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and three merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge.

![monza_rb routed: the eight slices against the east edge, the top column on the west](runs/014-monza_rb-final.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), the integration notes with the bump map are [doc/integration.rst](doc/integration.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

Stepping A0. Both levels are synthesized at full size, placed, routed with no router violation and streamed to GDS at 1.176 ns, and each has had a whole sign-off run with its figures recorded. `rb_slice` is **signed off** (SIGNOFF PASS, run 014). `monza_rb` is **not signed off**: its whole run is SIGNOFF OPEN, with every check passed but `electrical` (the 1,840 PE ports run unbuffered from the slice pins to the block's edge, as the floorplan intends). Every open item is in [signoff/pending](signoff/pending). Layout and sign-off figures come from run 014 on commit `f9dd99b` ([runs/014-signoff.rst](runs/014-signoff.rst)); the project's own checks ran on the same layouts. B0 has not been built: its count of needed changes is measured on the A0 layouts, but no B0 ECO, GDS or sign-off exists yet.

The RTL is frozen at commit `443efa2`. Since then only `rb_result_queue`'s simulation-only assertion guard has changed (commit `ecaf1bc`), for the top's gate-level runs from random starts; the netlists are unchanged. The slice is 193.97 x 81.00 um (core 192.35 x 79.92 um, 52.9% utilized) and the top 233.05 x 677.97 um; the top's own logic fills its 34 um column. A later RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS | met | slice +85.5 ps, top +116.6 ps in sign-off; +76.8 ps flat across both levels | run 014, `make flat-timing` |
| hold at SS and FF, func and shift | met, 5 ps uncertainty | slice +9.0 ps, top +0.3 ps in sign-off (FF, `pe6_part_data[15]` into the slice); +5.2 ps flat at FF | run 014, `make flat-timing` |
| macro hold at FF with B0's 10 ps | met without hold buffers on macro inputs | +7.3 ps on the worst macro input | run 014 |
| B0: 10 ps hold uncertainty, 110 ps transition | at most 5% of cells changed, hold buffers at most 10% | no hold miss; 13 and 10 pins over 110 ps; 7 of 41,878 and 4 of 24,300 cells changed; hold buffers 2.9% and 8.0% | `make b0-count` on run 014 |
| clock transition at TT | at most 60 ps | slice 23.7 ps, top 31.3 ps | run 014 |
| IR drop, slice | at most 0.75% | 0.46% VDD, 0.51% VSS | run 014 |
| IR drop, top, from the bump map | at most 2.25% | 1.42% VDD, 1.37% VSS at 291.6 mW | run 014 |
| power at TT, workload | | slice 36.0 mW, block 291.6 mW | run 014 |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 7,979 | bench `workload` |
| slice cells (synthesis) | 52,000 (plan 26,000) | 35,165 at three banks | run 014 |
| top cells (synthesis) | 30,000 (plan 15,000) | 15,525 | run 014 |
| SLVT share | at most 25% | slice 2.3%, top 0.6% | run 014, `scripts/check_figures.py` |
| slice utilization | 54% on the routed layout | 52.9% | run 014 |
| hold buffers | at most 10% of cell area | slice 2.9%, top 8.0% | run 014 |
| channels between slices | at most 10 um | 4.06 um | run 014 |
| scan shift | every chain | slice 4 chains of 2,101 to 2,102 flops, top 4 chains of 18,550 to 18,559, 64 bits each | `make scan-sim-slice`, `make scan-sim-top` |
| four-state reset | no control output unknown after reset | slice 8 and top 30 outputs known over 400 cycles | `make reset-x-slice`, `make reset-x-top` |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12, 100% and 100% | `make bench` |
| mutants | 85% of all, 70% of control | slice 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20; the two survivors are equivalent | run 014 |
| equivalence, routed netlists | proved | proved at both levels | run 014 |

Weaknesses known: the thinnest margin is hold on the PE inputs at FF, +0.3 ps in the top's sign-off and +5.2 ps in flat timing, which references the port budgets to another register. With B0's 10 ps these inputs are not shown to hold (see the pending list). The top is timed in sign-off on the slice's views, which read setup 35.6 ps better than flat timing. The SRAM macros have only a typical Liberty, so figures that rest on them are estimates. The slice's figures at four banks (runs 001 to 009) and three banks (runs 010 to 014) are recorded apart in [runs/](runs/runs.csv).

## Building

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, the slice through global placement with its checks, equivalence of that netlist, and the early sign-off of both levels |
| `make bench` | sign-off's bench and mutant checks on the RTL |
| `make model-test` | the reference model's tests |
| `make place-slice`, `make final-slice`, `make abstract-slice` | synthesis, floorplan and placement, tree, routing and GDS of the slice, and its views for the top |
| `make place-top`, `make final-top` | the same for the top, on the slice's views |
| `make -k signoff` | every level from a clean checkout to GDS, the whole sign-off run of each, and the project's own checks |
| `make flat-timing`, `make b0-count` | timing flat across both levels at SS and FF, and the changes B0's hold uncertainty and transition limit would need |
| `make scan-sim-slice`, `make scan-sim-top`, `make reset-x-slice`, `make reset-x-top` | scan shift through every chain and the four-state reset run of each routed level, with `reset-x-bad` and `scan-sim-top-bad` showing them fail |
| `make figures-slice`, `make figures-top` | SLVT share, utilization, channels, hold-buffer share and clock transition of the routed layouts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | the testbench, the reference model and its tests |
| `constraints/` | the SDC of each level, by clock and interface |
| `flow/`, `scripts/` | floorplan, grid, pins, scan, placement and check scripts |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `runs/` | the table of runs and a record of each run that decided something |

# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns) as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and three merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge.

![monza_rb routed: the eight slices against the east edge, the top column on the west](runs/013-monza_rb-final.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

Stepping A0. Both levels are synthesized at full size, placed, routed with no router violation and streamed to GDS at 1.176 ns, and each has had one whole sign-off run. The design is **not signed off**: the slice's run fails `gatesim` (one reset run from the all-ones start) and `ir`, and the top's fails `gatesim`, `slack` (shift hold on `rst_n`), `electrical` (unbuffered PE ports) and `levels`. Every open item is in [signoff/pending](signoff/pending). Layout and sign-off figures come from run 013 on the RTL of commit `bcddde0` ([runs/013-signoff.rst](runs/013-signoff.rst)); the bench figures come from commit `443efa2`, whose only RTL change holds the slice's assertions off until the first reset.

The RTL is frozen at commit `443efa2`. The slice is 193.97 x 81.00 um (core 192.35 x 79.92 um, 53.0% utilized) and the top 233.05 x 677.97 um; the top's own logic fills its 34 um column. A later RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, slice | met | +71.6 ps in the flow, +83.7 ps in sign-off | run 013 |
| setup at SS, top | met | +166.1 ps | run 013 |
| hold, func | met, 5 ps uncertainty | slice +8.6 ps in sign-off, top +1.9 ps at FF in the flow | run 013 |
| hold, shift, top | met | -52.7 ps at SS on `rst_n` to the synchronizer | run 013 |
| macro hold at FF with B0's 10 ps | met without hold buffers on macro inputs | +7.7 ps on the worst macro input | run 013 |
| clock transition at TT | at most 60 ps | slice 24.3 ps, top 28.0 ps | run 013 |
| IR drop, slice | at most 0.75% | 0.81% VDD, 0.75% VSS | run 013 |
| IR drop, top | at most 2.25% | passes, fed from the top's straps, not the bump map | run 013 |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 7,979 | bench `workload` |
| slice cells (synthesis) | 52,000 (plan 26,000) | 35,165 at three banks | run 013 |
| top cells (synthesis) | 30,000 (plan 15,000) | 15,553 | run 006 |
| SLVT share | at most 25% | slice 3.4%, top 0.5% | run 013, `scripts/check_figures.py` |
| slice utilization | 54% on the routed layout | 53.0% | run 013 |
| hold buffers | at most 10% of cell area | slice 2.9%, top 7.1% | run 013 |
| channels between slices | at most 10 um | 4.06 um | run 013 |
| scan shift, slice | every chain | 4 chains of 2,101 to 2,102 flops, 64 bits each | `make scan-sim-slice` |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12, 100% and 100% | `make bench` |
| mutants | 26 of 30 and 14 of 20 caught | pass; top survivors 96 and 98, slice survivors 7, 96 and 105 | `make bench`, run 013 |
| equivalence, slice after global placement | proved | proved | `make equiv-slice` |

Not yet done: flat timing across the hierarchy, the four-state reset check, the B0 variant's cell count, the scan shift of the top, the top's IR drop from the bump map, the ECO for the shift hold on `rst_n`, and better tests for the mutant survivors. The slice's figures at four banks (runs 001 to 009) and three banks (runs 010 to 013) are recorded apart in [runs/](runs/runs.csv). Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Building

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, the slice through global placement with its checks, equivalence of that netlist, and the early sign-off of both levels |
| `make bench` | sign-off's bench and mutant checks on the RTL |
| `make model-test` | the reference model's tests |
| `make place-slice`, `make final-slice`, `make abstract-slice` | synthesis, floorplan and placement, tree, routing and GDS of the slice, and its views for the top |
| `make place-top`, `make final-top` | the same for the top, on the slice's views |
| `make -k signoff` | every level from a clean checkout to GDS, the whole sign-off run of each, the scan shift simulation and the figure checks |
| `make scan-sim-slice`, `make figures-slice`, `make figures-top` | the project's own checks on the routed layouts |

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

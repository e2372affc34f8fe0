# Monza-RB

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It takes a CSR row-pointer stream on a 256-bit AXI4-Stream port, cuts each range into chunks of C nonzeros (16 to 64) for eight PE clusters, one descriptor a cycle on each, and merges in FP32 the partial sums of the rows that a cut splits, returning them as 64-bit records on a 128-bit results port. It is built in ASAP7 at 850 MHz (1.176 ns) as eight identical hardened slices (`rb_slice`, each with a 64 x 256 FIFO on four SRAMs and four merge banks with an SRAM each) stacked against the block's east edge, and a flat top level (`monza_rb`) in a column along the west edge.

![monza_rb placed](runs/006-monza_rb-place.png)

The specification is [doc/spec.rst](doc/spec.rst), what is seen at the ports is [doc/interface.rst](doc/interface.rst), and the review findings and the tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

Stepping A0, trial netlist: both levels are synthesized at full size and placed at 1.176 ns. Nothing is routed yet, no whole sign-off run has been made, and the design is **not signed off**. Figures below come from commit `fac6cd5` unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, placed, slice | WNS no worse than -59 ps (5% of the period) | +92 ps, TNS 0 | run 004 |
| setup at SS, placed, top | WNS no worse than -59 ps | +71 ps, TNS 0 | run 006 |
| descriptor latency | at most 13 cycles | 11 cycles on every port, asserted by the bench | bench `latency` |
| workload throughput | at least 7,600 descriptors a kcycle | 6,307 | bench `workload` |
| slice cells (synthesis) | 52,000 (plan 26,000) | 38,157 at four banks | run 004 |
| top cells (synthesis) | 30,000 (plan 15,000) | 15,553 | run 006 |
| SLVT share | at most 25% | slice 4.1%, top 0.6% after placement | runs 004, 006 |
| slice utilization | 54% on the routed layout | 51.3% placed | run 004 |
| channels between slices | at most 10 um | 4 um | run 006 |
| bench | every run passes | 12 of 12 | `make bench` |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | `make bench` |

Open: routing, clock trees, the whole sign-off run of each level, IR drop, hold at B0, the workload throughput and the B0 ECO. The pending list is [signoff/pending](signoff/pending).

## Building

The project needs the sign-off command `signoff`, which judges every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants, the slice through global placement with its checks, equivalence of that netlist, and the early sign-off of both levels |
| `make bench` | sign-off's bench and mutant checks on the RTL |
| `make model-test` | the reference model's tests |
| `make place-slice`, `make abstract-slice`, `make place-top` | synthesis, floorplan and placement of each level, and the slice's views for the top |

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

024: release 1.3, rebuilds, hand-off and D0's view misses
==========================================================

Run 024 rebuilds every stepping from commit ``f2217e3`` in clean clones, writes D0's
hand-off folder, checks the limits that D0's sign-off runs read, and traces the paths behind
D0's view misses (``d0_views`` in ``signoff/pending``). Nothing was laid out again in the
working build: the layouts and sign-off runs of run 023 stand.

Rebuilds
--------

Each ``make rebuild-check-STEPPING THREADS=8`` clones the committed HEAD, ``f2217e3``, into
``build/rebuild/STEPPING``, builds the stepping's layouts and views there from an empty build
folder, and compares every file with its manifest in ``runs/manifests/``. Two ran side by
side at a time. Their summary lines are in ``runs/024-rebuild-checks.txt``.

.. list-table::
   :header-rows: 1

   * - command
     - steppings laid out
     - result
     - time
   * - ``make rebuild-check-b0``
     - A0, then B0's ECO on it
     - A0 and B0 each match in all 16 files
     - 5.6 minutes
   * - ``make rebuild-check-g1000``
     - the 1 GHz grade
     - all 16 files match
     - 4.5 minutes
   * - ``make rebuild-check-c1``
     - C0, then C1's ECO on it
     - C0 and C1 each match in all 16 files
     - 19.2 minutes
   * - ``make rebuild-check-d0``
     - D0
     - all 16 files match
     - 4.7 minutes

The commits after ``f2217e3`` change the README, the documents, the records, the pending
list and the view-path report below, which reads the routed databases and builds nothing.

Hand-off and limits
-------------------

``make handoff-d0`` wrote ``build/handoff/d0`` with 35 files: both levels' GDS, LEF, Liberty
at SS, TT and FF, routed netlists, nominal SPEF, SDC and the effective SDC of every mode and
corner, scan chains, sign-off reports and the spare map. It checked that ``rb_slice-d0`` and
``monza_rb-d0`` (run 023, ``--record``) say PASS and judged the same GDS, DEF and slice views.
``make d0-limits`` found the 10 ps hold uncertainty and the 110 ps transition limit in every
mode and corner of both runs.

D0's view misses
----------------

``make d0-view-paths`` reports, on the routed levels and on their views at SS and FF, the
worst path from each edge of a few ports (``flow/view_paths.tcl``, sourced at the end of
``flow/view_check.tcl`` with the same constraints and budgets from the ``clk`` pin). Slack in
ps, layout mode, with every line of the report in ``runs/024-view-paths.txt``:

.. list-table:: the slice's ``pe_part_valid``, setup from the rising edge
   :header-rows: 1

   * - corner
     - routed slice
     - view
     - routed, without ``_43899_`` CON to SN
   * - SS
     - 582.75
     - 598.96
     - 598.01
   * - FF
     - 611.28
     - 617.22
     - 616.17

The port's worst path runs through a full adder, ``_43899_`` (FAx1), from A to CON and on
from CON to SN, an arc from an output pin. With that arc taken out, the routed slice reads
what the view reads, less the offset that every port has. The view holds the path without
the arc, so it reads this port's rising setup 16.2 ps early at SS. The falling edge's worst
path stays the same with the arc taken out, and is 0.96 ps apart (592.35 against 593.31).

.. list-table:: the clock pin's net on the routed slice, SS
   :header-rows: 1

   * - stepping
     - ``clk`` net capacitance
     - wire to ``clkbuf_0_clk``
     - ``pe_part_data[8]`` falling, routed against view
   * - C0
     - 1.79 fF
     - 0.15 ps
     - 574.04 against 574.16
   * - D0
     - 8.67 fF
     - 4.02 ps
     - 615.63 against 616.59

D0's tree builder put the root buffer about 40 um from the ``clk`` pin, and a view holds that
wire only as the pin's capacitance. This is the 1.02 to 1.06 ps by which 400 of D0's slice ports
read better in the views at FF (0.96 ps at SS on ``pe_part_data[8]``). C0's root buffer stands at the pin. In the top, ``scan_in[15]``,
``scan_in[20]`` and ``scan_in[21]`` carry 6.1 to 6.9 fF of port wire, 3.4 to 3.6 ps at SS,
ahead of their input buffers, and their views read hold 1.16 to 1.19 ps better. ``scan_in[3]``
carries 3.45 fF and 1.17 ps. C0's ``scan_in[15]`` reads 0.73 ps for the same reason.

None of these paths is near a limit. ``pe_part_valid`` sets up by +582.75 ps at SS inside
the slice, and the PE inputs by +318.7 ps in flat timing (run 023). The top's scan inputs are timed with their wires
in the top's own sign-off, so their offset reaches only the chip that times the block by its
views. The misses stay open as ``d0_views`` and ``d0_flat_pe_inputs``. A later base-layer
stepping would put a buffer at the slice's ``clk`` pin, as the top has
(``CLOCK_PIN_BUFFER``). The full adder's arc is left out by the view writer, while the
layout tool's timer, on the same database, times it.

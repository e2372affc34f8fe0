Design review
=============

The specification was reviewed before design work with only the requirements at hand, read a second time later, and reviewed again for the changes after the first full pass of both levels. Each finding below gives the failing case, its severity, the fix that the specification now carries, and the bench run, layout run or check that covers it. Bench runs are named by their plusargs (``+test=NAME``), layout runs by their record in runs/, and checks by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Entry = (row / 4) mod 128 repeats every 512 rows, so a slice reaches only 16 of each bank's entries and each stripe waits for its predecessor's rows. A 5-nonzero stencil at C = 16 with a 40-cycle PE round trip runs at 0.5 descriptors a cycle.
     - high
     - Strict round-robin dispatch. Bank and entry come from the row's position in its range without the slice bits (four banks: bank p[1:0], entry {p[11:9], p[5:2]}).
     - ``light``: rows of 5 and 24 nonzeros at C = 16 with a PE latency of 60 to 150 cycles, rate printed
   * - R2
     - The merge macros are not reset. After a reset in mid-range and a resend, a row finds its old tag and count and merges a stale partial.
     - high
     - Every entry is written free after reset before any port accepts. Completion writes the entry free. A partial for an entry that is not open is dropped and flagged.
     - ``reset``: reset in mid-range, then the same matrix with exact sums, a stray partial, a transfer in the first cycle after reset
   * - R3
     - The header had no stripe length and the FIFO no tag bit, so a 101-pointer range waits for ever. One header register is overwritten while seven stripes queue, and a header without its own credit overflows the FIFO.
     - high
     - Headers are FIFO entries marked by a flag in flip-flops. The stripe's end and valid lanes travel with each beat. Dispatch waits for nine credits.
     - ``stripes``: row counts 1, 63, 64, 65 and 100, one slice's PE held until seven stripes queue, FIFO overflow assertion
   * - R4
     - A 23-bit tag leaves 9 count bits, so a 625-chunk row completes after 113 partials with a wrong sum.
     - high
     - 28-bit count, 4-bit check tag, one open row an entry.
     - ``long``: rows of 625 chunks at C = 16 and C = 64. The longest row (2\ :sup:`28` - 1 chunks) is not run, since it takes 2\ :sup:`28` cycles.
   * - R5
     - An early tlast or a bad C leaves ingress and drain waiting on each other until reset.
     - medium
     - A range ends at tlast or at its count. Surplus beats are dropped. Bad C and a zero count are rejected. Each sets a sticky flag.
     - ``malformed``: short range, long range, C of 0, 15 and 65, count 0, tlast on the configuration beat, a packet without configuration, each followed by an exact range
   * - R6
     - A partial two cycles behind another of the same row reads the macro at the edge of the first one's write and loses it.
     - high
     - Read, add, write loop with the whole entry forwarded from the write-back register and the two behind it.
     - ``spacing``: partials of one row 1, 2 and 3 cycles apart with a close and another row of the bank between
   * - R7
     - FP32 add and forward mux in one cycle need 1.0 to 1.3 ns at SS.
     - high
     - Two-stage add after a registered read, forward mux ahead of the first stage.
     - slice placement at SS with the merge paths reported (runs 001, 004); ``long``: one 256-chunk row with exact sums
   * - R8
     - A collector that grants one slice a cycle limits rows of 4.5 chunks to 4,500 descriptors a kcycle.
     - medium
     - Two slices a cycle, one-record beats when only one is ready.
     - ``results``: rows of 288 and 450 nonzeros at C = 64, records a cycle printed. ``collect_order`` (F0's bench, behind ``results``): the results port stalls while every slice completes more merged rows than the collector holds, then takes a beat a cycle, and sixteen beats must each take two slices in round robin from the slice after the last one taken, once for each slice taken last before the stall
   * - R9
     - Closes take bank slots, so 15-nonzero rows at C = 16 run at 0.71 descriptors a cycle on two banks.
     - medium
     - Partials first, closes in idle slots or with a partial of their row. The bank count is set by the workload (three banks, run 012).
     - ``banks``: the 15-nonzero stream and the 20, 4, 4, 4 pattern, rate printed. Other bank counts need a parameter override, which the bench may not make, so they were run outside it (run 012). ``closes`` (F0's bench, behind ``banks``): nine ranges of mostly split rows at C = 16, 24 and 32 with each row's partials spaced and late, so that closes wait behind other rows' partials and complete their rows alone, every record exact (run 028).
   * - R10
     - A run of one row's chunks merges one partial every two cycles, so 160-nonzero rows at C = 16 hold a slice near 0.5 descriptors a cycle.
     - medium
     - The specification states the envelope. The workload figure uses rows of four to eight chunks.
     - ``long``: heavy rows with their rate printed beside the workload figure
   * - R11
     - A tree built to 110 ps reads about 75 ps at the typical corner, above sign-off's 60 ps bar, and B0 freezes it.
     - medium
     - Both levels build their trees to 60 ps at the typical corner.
     - clocks check after the first clock tree, at both levels (not run yet)
   * - R12
     - Free-running macro clocks cost 4.6 mW a macro and push the top's drop near 4%.
     - high
     - Macro clocks gated by their enables in the wrappers. Bump pitch derived from the measured power.
     - slice workload power and the ir check at both levels (not run yet)
   * - R13
     - 110 x 80 um cannot hold 54%, since macros and scan cells already read 64.8%.
     - medium
     - Utilization counted as the tools count it, core sized from the scan netlist plus growth.
     - the floorplan check and sign-off's placement figures
   * - R14
     - If the SRAM clock advance just meets A0 hold, B0's extra 5 ps fails all 632 timed macro inputs of a slice.
     - medium
     - Tree, skew and SRAM clock advance sized for B0. A B0 timing run on each routed A0 database counts the ECO's cells.
     - B0 timing run on the routed A0 database (not run yet)

The first review also noted that a row-length pattern of 20, 4, 4, 4 nonzeros puts 1.5 operations a cycle on one bank. The per-bank queues absorb it, and ``banks`` runs it.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - C = 16, 1000 rows, tlast on the third pointer beat. A header sent ahead of stripe 0 says 63 rows, so the slice waits for five more beats and never drains. Holding the header until the stripe's end breaks the fixed latency.
     - high
     - The header carries no length. Each beat carries its stripe-end mark and valid lanes, kept in flip-flops beside the FIFO.
     - ``malformed``: tlast on the third beat of a 1000-row range, then an exact range
   * - S2
     - The last split row of range A returns its partials 100 cycles after its descriptors. FIFO credits and the results path look empty, so range B's base is applied and A's record is written into B's area.
     - high
     - Each slice reports a registered idle that covers its FIFO, pipeline, open entries, close queues, banks and result queue. A configuration waits for every slice's idle, every credit and an empty collector.
     - ``spacing``: a late partial of range A with range B on another base
   * - S3
     - Empty rows after the last cut of a stripe belong to no chunk, so their results keep stale values.
     - medium
     - An empty row at a cut belongs to the next chunk. A stripe whose rows after the last cut are all empty issues a zero-count descriptor spanning them, which the PE cluster accepts.
     - ``stripes``: a stripe of only empty rows, empty rows at a cut, and stripes that end in empty rows after a cut
   * - S4
     - m_axis_res_tlast had no meaning. A range with no split row gives no beat, and the collector cannot know its last record.
     - medium
     - One result packet a range, ended by a closing beat with tkeep 0, tlast 1 and the record count, once everything has drained. Record beats have tlast 0.
     - every run checks the closing beat of each accepted range

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - A stray partial reaches an entry that is open for a split row before that row's first update, or was queued before its row completed and reaches the freed entry. In the first case it is taken as the entry's first update and writes its own tag, so the row's own partials are then dropped as strays, the row never completes and the range does not drain until reset. In the second, A0 to E0 merge it into the freed entry without the flag, and the next row to open that entry takes its value into its sum or, with another tag, never completes.
     - medium
     - F0 closes the freed entry. Its banks merge a partial that reads a count of 0 only while the sequencer holds the entry open and no update ahead of it in the loop has just freed it, and drop any other as a stray with the flag. A0 to E0 merge such a partial into the freed entry without the flag. The open entry's case stays in every stepping, and the row's own partials set the flag. Its fix needs the tag at the entry's opening, either as an operation in the bank ahead of any partial or as a tag store of 1,536 flip-flops a slice, and only a faulty PE cluster reaches the case. The interface states the behaviour.
     - ``reset``: strays of every other kind, each dropped and flagged. ``strays`` (F0's bench): a stray with its row's tag or another, 0 to 10 idle cycles after the row's last partial, each dropped and flagged, and the next range over the same entries run exactly

After the first full pass
-------------------------

The first full pass signed off the slice and left the top open on its unbuffered PE ports. The changes that followed were reviewed before B0, which freezes the floorplan, pins and clock tree. They buffer the PE ports in a port strip, give each slice's chains ports of their own, and set goals on both outlines.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the slices' 2 um row halo and the tap rule's 14 um minimum row, a 4 um port strip keeps no row, so the 1,840 PE port buffers are placed in the west column, about 190 um from their pins (run 002: setup -342 ps). Rows kept in the strip would lie between two M5 pairs of the top's grid, 5.1 um apart, with their rails unconnected.
     - high
     - No row halo on the slices' east side. The strip's row pieces are kept, each with a tap, and the strip has M5 and M7 straps of its own where the grid has none in it. The strip is 5 um wide at most.
     - ``make check-floorplan-top``: every PE port buffer within 5 um of its pin, the strip's width, its taps. The top's whole sign-off run with ``--record``: ``electrical`` (``port_buffers``), ``grid`` and ``ir``.
   * - C2
     - The outline arithmetic left out the two 0.54 um die margins. 1.08 + 34 + 4 + 4 + 190.0 = 233.08 um gives 158,021 um\ :sup:`2`, over a goal of 158,000 um\ :sup:`2`, so the slice's and the block's goals could not both be met.
     - medium
     - Goals recomputed with the margins, the strip and the slice on its grid: the slice at most 15,550 um\ :sup:`2` and the block at most 160,000 um\ :sup:`2`.
     - The ``die_area_um2`` goals in the whole sign-off runs of both levels.
   * - C3
     - Sized at exactly 54%, the slice's unchanged netlist reads 53.96 to 54.06% on the routed layout, on the edge of the window of 50 to 54%, and B0 adds cells to a frozen outline.
     - medium
     - Core sized for 53.6%. Utilization is checked on the B0 layout as well.
     - Utilization in ``make figures-slice`` on A0 and on B0. The slice's ``die_area_um2`` goal.
   * - C4
     - 36 chains change the top's ports (``scan_in`` and ``scan_out`` from 4 to 36 bits), the testbench's ties, the interface tables, the scan shift check and the floorplan targets, while the RTL was declared frozen.
     - medium
     - The RTL changes for this finding, every dependent file follows, and RTL freeze is declared again on its commit.
     - ``make bench`` and the equivalence check on the new RTL. ``make scan-sim-top`` through 36 chains, and ``make scan-sim-top-bad`` failing on its bad input.
   * - C5
     - With a port of its own, ``scan_out[4n + j]`` is driven from a slice flip-flop through the top's port buffer and about 40 um of wire. The slice's 300 ps outside allow 841 ps inside the slice, where the block's 590 ps leave about 490 ps.
     - low
     - The slice's scan ports get a budget of their own, 650 ps outside in ``func`` and in the layout mode.
     - The slice's sign-off with the 650 ps scan budget. The top's sign-off on ``scan_out``.

The same review noted that the port buffers raise the top's placed cells to about 26,200, and that with the input buffers in place the PE inputs hold with B0's 10 ps by a few picoseconds only. Run 017 places 23,803 cells in the top, because its final hold repair keeps to the misses. Its PE inputs hold at FF by 6.3 ps flat, and the B0 layout of run 018 holds them by 1.3 ps with B0's 10 ps, flat and on the slice's views alike (``make flat-timing-b0``).

1 GHz grade
-----------

The grade's plan was reviewed against the requirements and release 1.0's figures before any layout of it was committed.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A0's slice holds 8,129 um\ :sup:`2` of cells, taps and macros in a 15,152 um\ :sup:`2` core (53.6%), so 54% leaves about 53 um\ :sup:`2`. Repair that grows the netlist by 13% reads 53.97%, by 14% 54.3%, in an outline that the drop-in cannot move. The top's middle rows are as full.
     - high
     - Both levels are placed and repaired at 1.000 ns with the grade's limits before any layout is committed, and area is added only within what 54% leaves.
     - Run 019's trial (``runs/019-g1000.rst``): worst paths by unit, repair area and utilization (56.1% with A0's settings). The grade's routed slice at 53.7% in ``make g1000-figures-slice``, and the ``die_area_um2`` goals of ``rb_slice-g1000`` and ``monza_rb-g1000``.
   * - G2
     - The locked limits of release 1.0 bind a longest period of 1.176 ns, 5 ps hold uncertainty and 160 ps transition, and a variant cannot tighten them, so a grade closed at any period up to 1.176 ns or with 5 ps of hold uncertainty would pass sign-off.
     - high
     - Locked limits of the grade's own (1.000 ns, 10 ps hold uncertainty, 110 ps transition, A0's outline goals), included by sign-off configurations of the grade's own.
     - Whole sign-off runs of ``rb_slice-g1000`` and ``monza_rb-g1000`` with ``--record`` (run 019).
   * - G3
     - Useful skew gives the top little. Its worst path started at an ingress port register, which sign-off holds near the mean clock arrival, and the SRAM clock advance is set by the macros' hold. The ingress path also carried three hold buffers for a short path from the same flip-flop.
     - medium
     - The SRAM advance is not a lever, port registers stay at the mean arrival, and a hold fix on a path that shares cells with a failing setup path goes on the short branch alone.
     - Run 019's record names the worst setup paths of each level and the step that closed them. Both levels met 1.000 ns without the Vt, placement and skew attempts, so none was made.
   * - G4
     - The period, the root buffer at ``clk`` or region guides, put into files that A0's build reads without a switch, rebuild a different A0. B0's ECO then replays on a database that it was never proved on, and the release's record check fails.
     - high
     - Every setting of the grade is selected by ``GRADE = g1000``, with A0's value as the default, and the grade builds under ``build/g1000``.
     - A0 and B0 rebuilt from a clean clone of commit ``9936669``, which holds every change of the grade (run 019's record): the same DEFs, netlists and views as runs 017 and 018, and the same GDS but for its dates. ``make signoff`` runs the grade after A0 and B0.

Stepping C0 and the metal change C1
------------------------------------

The plan of C0 and C1 was reviewed against the requirements and release 1.1's sources and records, for ordinary operation, for reset, scan and configuration, and against the area, timing and metal-only budgets, before any layout of C0 was committed.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - C1's function put as parameters into ``rtl/rb_desc_seq.sv``, ``rtl/rb_ingress.sv`` and ``tb/`` changes the sources that A0, B0, the grade and C0 are synthesized from, so C1's frozen start need not be the C0 that was taped out. An ECO's RTL and test changes belong in a patch applied to a copy, and sign-off's bench cannot override parameters.
     - high
     - ``rtl/`` and ``tb/`` stay as released. C1's changes are ``eco/c1/rtl.patch`` and ``eco/c1/tb.patch``, which ``make c1-sources`` applies to a copy under ``build/c1``, named by ``designs/rb_slice_c1.json`` and ``designs/monza_rb_c1.json``. C0 rebuilds byte for byte before C1 starts.
     - ``signoff lock`` in every run. ``make rebuild-check-a0``, ``rebuild-check-b0``, ``rebuild-check-g1000``, ``rebuild-check-c0`` and ``rebuild-check-c1`` against ``runs/manifests/``; C0 rebuilt and matched its manifest before C1 was built (run 021). The patched bench, coverage and mutants in ``rb_slice-c1`` and ``monza_rb-c1`` (run 021).
   * - S2
     - ``constraints/clock.sdc`` set 10 ps and 110 ps only for ``b0``, and the grade's repair settings followed ``GRADE = g1000``. With ``STEPPING = c0`` the layout would have been placed and repaired to A0's 5 ps and 160 ps and failed sign-off's sdc check against the locked c0 limits.
     - high
     - The constraints and the flow name ``c0`` and ``c1`` wherever they name ``b0`` or the grade, and an unknown stepping stops both.
     - The sdc check (22 items, every mode and corner) of ``rb_slice-c0`` and ``monza_rb-c0`` (runs 020 and 021) and of ``rb_slice-c1`` and ``monza_rb-c1`` (run 021), and ``make c0-limits c1-limits``.
   * - S3
     - Spare flip-flops on no chain fail the scan chain tracer at both levels. Stitching C1's flip-flop in by metal lengthens one chain a slice, flips its inversion and adds shift-mode hold paths that only spare buffers could fix.
     - medium
     - The islands are placed before the chains are stitched, so every spare flip-flop is on a chain with ``D`` tied in C0, and C1 rewires ``D`` alone.
     - ``make c0-check-spares-slice c0-check-spares-top`` (every spare flip-flop on the tree and on its chain), ``make c0-scan-sim-slice c0-scan-sim-top`` (run 020), ``make c1-check-spares-slice c1-check-spares-top`` and ``c1-scan-sim-slice c1-scan-sim-top`` with C0's chain lists, and ``[frozen]`` ``clock_tree`` in the C1 runs (run 021).
   * - S4
     - The slice core holds 8,182 um\ :sup:`2` at 54%. A0 leaves 53 um\ :sup:`2` and the grade 45 um\ :sup:`2`, and 30 islands take 43 um\ :sup:`2`, so C0 would stand at 53.9 to 54.0% before the spare flip-flops' tree load, where runs of one netlist differ by 0.1%.
     - high
     - C0 synthesizes at high effort. The trial must show the slice without spares at 53.5% or less, and the number of islands follows from the measured room, spacing kept first.
     - Run 020's trial: 52.7% without spares and 53.1% with 32 islands after the tree. The routed slice with 55 islands at 53.8% in ``make c0-figures-slice``, and the ``die_area_um2`` goal of ``rb_slice-c0``.
   * - S5
     - An incremental reroute on C0's database moves neighbouring wires and clock trunks, even for FIXED and dont_touch nets, while C0's hold margins at 10 ps are a few ps. Unchanged paths and the slice's clock delay at the top could fail hold, and every metal mask would change.
     - high
     - Only the changed nets are routed. Every other net is held as special wiring and spliced back into the DEF. C1's slice is timed flat with C0's top before the top's ECO.
     - ``nets_rerouted`` of ``[frozen]`` (22 and 32), ``make c1-gds-layers`` (base layers unchanged) in run 021's record, ``make c1-flat-timing-slice`` (the C1 slice flat in C0's top, before the top's ECO), and the whole runs of ``rb_slice-c1`` and ``monza_rb-c1`` (run 021).

Stepping D0
-----------

The plan of D0 was reviewed against the requirements, the whole plan, release 1.2's sources and records and the sign-off command's help, for ordinary operation, for reset, scan and the power measurement, and against the power, area and timing budgets, before any RTL of D0 was written.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With only a goal on ``power_mw``, a configuration could measure power on another bench run (``test=latency``), in shift mode (about 16 mW a slice), over the bench's quiet last 40 cycles (C1's ungated slice then reads 29.5 mW) or with the top's ``macro_mw.rb_slice = 0``, and meet the goal with nothing gated.
     - high
     - The locked limits fix ``power.mode = "func"``, ``power.corner = "TT"``, ``power.workload = "test=workload"`` and ``power.from_ns = 0``, and set a goal of at least 3,700 ns on ``workload_ns``. ``to_ns`` and the top's ``macro_mw`` stay unset, and the record compares ``workload_ns`` and ``workload_energy_nj`` with C1's.
     - The power and goals items of ``rb_slice-d0`` and ``monza_rb-d0`` (run 023), which name the run, mode and corner; C1's figures in run 022's breakdown and beside D0's in run 023.
   * - D2
     - ``signoff lock`` compares ``tb/`` and ``eco/c1/tb.patch``, but D0's design files could name a bench copy that D0's own patch edits. A hunk that idles the workload for 9,600 cycles after its last descriptor keeps 7,979 descriptors a kcycle and brings C1's ungated slice to about 31.0 mW.
     - medium
     - D0's design files name C1's patched bench under ``build/c1``, which is made from locked files alone. D0's patch touches ``rtl/`` alone, and ``make d0-sources`` fails on any other hunk before it applies a patch. F0's bench is C1's with ``eco/f0/tb.patch``, whose tests run behind the ``reset``, ``malformed``, ``results`` and ``banks`` runs, and each of C1's twelve runs must log alike on F0's RTL with C1's bench and with F0's.
     - ``signoff lock`` in every run; ``scripts/check_patch.py`` on ``tests/cases/d0_patch_bad/rtl.patch`` (a testbench hunk) in ``make check-bad-inputs``; ``make f0-bench-same`` in CI, and ``f0-bench-same-bad`` (a workload that idles 2,000 cycles longer) in ``make check-bad-inputs``.
   * - D3
     - C1 loads the forwarding copies (``write_older_data``, ``write_oldest_data`` and their entry, 135 registers a bank) at every edge, and D0 gates them on their stage's valid. A register-paired proof of D0 against C1 finds a cycle with the valid low and other data, and reports them different, although no reader selects them before they load.
     - medium
     - D0 is compared with C1 by C1's cone method: ``eco/d0/narrowed.txt`` lists the registers whose load condition narrows, the rest are proved equal with those cut, and each listed group is shown to be read only after it loads, by a bounded proof and by lockstep simulation of D0 and C1 at every output.
     - ``make d0-cone-slice d0-cone-top`` and ``d0-cone-bad``; ``make d0-lockstep`` (C1's bench on both RTL sets, and random stimulus at the slice) and ``d0-lockstep-bad``; ``make d0-bounded``.
   * - D4
     - The block's 260.4 mW is eight slices at 32.0 mW and 4.4 mW of the top's own, and C1's top draws 4.376 mW. With every slice at 32.0 mW, a top at 4.41 mW fails the block while each slice passes.
     - low
     - The slices aim at 31.9 mW or less, and the top's own power may not grow.
     - The power of ``rb_slice-d0`` and ``monza_rb-d0`` and the top's own share (run 023): the slice's 29.35 mW meets the aim, and the top's own 4.447 mW misses it by 0.071 mW, which stays open as ``d0_top_power`` in the pending list.

The review also estimated, from the RTL and the workload, that the bank queues, the FIFO side fields, the occupancy bits and the forwarding copies stop about 4,300 flip-flop clocks a cycle, 3.7 to 5.5 mW a slice against the 3.6 mW that the goal needs. Run 022 measured 6.1 mW for the same groups once the leaf buffers are counted, and D0 gates the queues, the loop stages and the side fields, which run 023 measures at 6.3 mW less for the slice.

Stepping E0
-----------

The plan of E0 was reviewed against the requirements, the whole plan, release 1.3's specification and records and the sign-off command's help, for ordinary operation, for scan, reset and mode changes, and against the area, power and setup budgets, before any layout of E0 was made.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A slice setup goal of +75 ps cannot be met by the tree alone. D0's placed slice reads +86.8 ps, repair adds no slack, and C0's tree cost 18 ps from placement to sign-off, so a C0-like tree ends near +68.5 ps. A top goal of +75 ps would let the top give back 6 ps of D0's +81.0 ps.
     - high
     - Slice ``setup_slack_ns`` at least 0.065 ns and the top's at least 0.080 ns. The record splits the slice's loss from placement to sign-off into the tree's part and the rest.
     - Whole runs of ``rb_slice-e0`` (+82.1 ps) and ``monza_rb-e0`` (+100.8 ps, with the last repair keeping 100 ps in hand; the first E0 top read +52.8 ps); run 025's setup from placement to sign-off: +92.6 ps placed, +74.5 ps after the tree, +73.1 ps at global route, +82.1 ps in sign-off.
   * - E2
     - Written from a list of keys, E0's limits would leave out the macro allowances (13.5 mW a slice, so a slice would read 15.9 mW) and the top's port budgets, whose loosening lifts the top's setup slack.
     - high
     - E0's locked files are copies of D0's with only the goals changed, and a configuration cannot set a macro allowance of its own.
     - ``signoff lock`` in every run; ``signoff validate`` refused a copy of ``signoff/rb_slice_e0.toml`` with ``[power] macro_mw`` set ("already set, to another value, by an included file", run 025).
   * - E3
     - A slice area goal of 5,800 um\ :sup:`2` equals D0's 5,569 um\ :sup:`2` outside hold buffers with hold at 4%, so a good tree with hold at 4.5% fails, and each clone (0.262 um\ :sup:`2`) needs a clock buffer saved to pay for it.
     - high
     - Goal at 5,850 um\ :sup:`2`. The clones are counted from D0's placement and the area budget is written before the tree.
     - Run 025's budget (5,569 um\ :sup:`2` outside hold, plus clones, less clock buffers saved, plus hold at 4%) against ``cell_area_um2`` of ``rb_slice-e0``, 5,615.4 um\ :sup:`2`.
   * - E4
     - Detailed routing once the figures beat D0's admits +42 ps at global route, which ends near +57 ps in sign-off.
     - low
     - Detailed routing only with no overflow, at least +55 ps at global route and hold buffers at most 4.5%.
     - Run 025's trials: each routed layout had +55 ps or more at global route; the released one +73.1 ps with 3.08% of hold buffers and no overflow.
   * - E5
     - A block goal of 240.5 mW lets an improved tree's saving go, and the top's own 4.5 mW in it is above D0's 4.447 mW.
     - low
     - Goals at D0's figures, 29.35 mW a slice and 239.3 mW the block; the top's own power, from the breakdown, aims at C1's 4.376 mW or less.
     - Power of ``rb_slice-e0`` (28.67 mW) and ``monza_rb-e0`` (233.86 mW) and the top's own share in run 025 (4.494 mW, which misses the aim and stays open as ``e0_top_power``).
   * - E6
     - A latency aim of C0's plus 15 ps costs the top about 0.03 mW of the 0.07 mW that it must recover.
     - low
     - Aim at C0's 211 ps plus 10 ps.
     - Run 025's latency after the tree, 241.6 to 253.2 ps, which misses the aim, and ``make clock-latencies`` on the routed levels.
   * - E7
     - An enable floor of +150 ps tests nothing, since D0's +227.8 ps was a FIFO macro's read gate, which E0 does not clone.
     - low
     - The record gives the worst enable slack of the 133 gates and of their clones.
     - ``flow/unit_paths.tcl`` on the routed slice (run 025): the written gates +125.8 ps (a FIFO macro's read gate), the clones +345.5 ps, the synthesis gates +161.0 ps.
   * - E8
     - D0's bad-input test names ``g_bank[0].u_bank.u_issue_gate.u_icg``, and a clone scheme that renames every gate loses its target.
     - low
     - The original gate instance keeps its name and its clones stand beside it; the gate checks find clones by their cell.
     - ``make e0-gate-checks``: the reset run watches all 459 gate enables, the shift run traces every gate's ``SE`` to ``scan_en``, and the bad copies of the named gates fail as in D0 (run 025).
   * - E9
     - With setup a goal, a slice configuration could loosen the slice's own port budgets.
     - low
     - The slice keeps D0's port budgets, and flat timing across both levels holds them to the real paths.
     - ``signoff/rb_slice_e0.toml`` with D0's budgets; ``make e0-flat-timing`` at SS and FF (run 025: flat setup +82.1 ps at SS and hold +1.9 ps at FF meet their limits; the PE inputs' hold reads 2.4 ps apart from the views, open as ``e0_flat_pe_inputs``).

The review found the levers sound on the common cases: equivalence pairs registers behind clones as behind gates, the reset and test-enable checks of the gates hold for clones, and the SRAM gates and their 60 ps lead are untouched, since only gates of registers are cloned. The synthesis clock gates came later, from run 025's power trials, and were held to the same checks.

Derivative F0
-------------

The plan of F0 was reviewed against the requirements, the whole plan, release 1.4's specification, its outline, macro, pin, strip and synthesis scripts and records, and the sign-off command's help, for ordinary operation of the narrower floorplan, for scan, hold and tool failures, and against the area, power, setup and supply budgets, before any layout of F0 was made.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A slice sized at exactly 54% (173.8 um wide, a core of 13,804 um\ :sup:`2`) holds E0's own cells, taps and macros at 54.02%, and a slice at the 5,700 um\ :sup:`2` cell goal at 54.6%, both over the band of 50 to 54%.
     - high
     - The core is sized for the cell goal, (5,700 + 66 + 1,779) / 0.54 = 13,972 um\ :sup:`2`, with E0's scan netlist, E0's growth of 1.1615 and a sizing figure of 0.533 in the outline script (the specification's *F0 outline*).
     - ``make f0-figures-slice``: the routed slice reads 53.50% with 5,642.5 um\ :sup:`2` of cells (53.40% with 5,624.7 in run 026), where E0's cells read 53.3% and the ceiling 53.9%; ``die_area_um2`` of ``rb_slice-f0`` 14,276.7 um\ :sup:`2` against 14,300 (run 027).
   * - F2
     - The synthesis script reads the slice's view into the top's synthesis and sets high effort only for the steppings that it names, so an F0 synthesis would not give E0's netlists, and a byte-for-byte check would fail on its first build.
     - high
     - F0 synthesizes its own RTL, D0's with ``eco/f0/rtl.patch``, with E0's settings and high effort, and its slice core is held at the 3,244 sites that E0's netlist gave, so that the outline does not follow the netlist. Release 1.5's F0 (commit ``829636e``) took E0's netlists and held them to their checksums.
     - Sign-off's ``equiv`` and ``rtl`` on both routed F0 levels against F0's RTL, and ``die_area_um2`` 14,276.7 um\ :sup:`2` (run 027).
   * - F3
     - Eight slices at the 28.70 mW goal and E0's top at 4.494 mW give 234.09 mW, over the block's 234.0 mW, so every slice can pass and the block fail.
     - low
     - The top's own power is held to 4.40 mW or less by fixing ``e0_top_power`` at its cause: the collector's output gate joins its launchers' branch of the tree, and the last repair keeps no setup margin.
     - Power of ``rb_slice-f0`` (28.61 mW) and ``monza_rb-f0`` (233.19 mW) and the top's own share from ``scripts/power_breakdown.py`` (4.286 mW, against C1's 4.376; run 027).
   * - F4
     - C0's settings, which E0 inherits, fix the strip's spare islands at x 233.172, the east scan threshold at x 229.0 and the slice's island grid to A0's core. In a block about 219 um wide the strip's islands are pushed or lost, and its 35 spare flip-flops fall into the column's serpentine.
     - low
     - The slice's island grid is computed from its core (``SPARE_GRID_CORE``), the strip's island column from the core's east edge (``SPARE_STRIP``) and the scan threshold from the placed slices' east edge (``SCAN_EAST_OF_SLICES``).
     - ``make f0-check-spares-slice`` (50 islands, second island within 20.8 um), ``f0-check-spares-top`` (87 islands, 24.0 um), the top's chain list (the strip's 35 spare flip-flops at positions 882 to 916 of chain 32) and ``f0-check-floorplan-top`` (run 026; in run 027 the second island within 20.7 and 24.1 um, and the same positions).
   * - F5
     - An aim that narrows the top's column on the congestion map alone ignores the specification's floors from the column's cells (30.5 um) and wires (32 um).
     - low
     - The column narrows only above those floors and only where the congestion map at global route shows room.
     - The top's congestion map at global route (``runs/026-monza_rb-f0-congestion.png``): the hottest gcells, up to 112% of their tracks, lie along the column's east side over its whole height, so the column stays 34 um (run 026).

The review found sound the two die goals together (a 14,300 um\ :sup:`2` slice gives a block of about 148,900 um\ :sup:`2`), the pin density on both edges with the height kept, the band between the macro columns, the supply shares and the setup goals. Found later, on E0's routed databases and on F0's first top, and fixed at their causes: the slice's views read tied inputs as switching together (``make f0-flat-timing`` and ``f0-check-views``, PE inputs within 0.5 ps), E0's slices 4 and 5 were clocked ahead of the top's registers with a 15 ps hold margin on their shortest PE outputs (``make f0-check-floorplan-top``, no hold buffer ahead of a PE port buffer), and F0's first top put three hold buffers ahead of an input's first fork, on the enable of the spine's root clock gate (``monza_rb-f0`` setup, +78.9 ps before and +100.5 ps after; run 026).

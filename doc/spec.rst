Monza-RB specification
======================

Monza-RB is the sparse-matrix row balancer of a sparse AI accelerator. It turns a CSR row-pointer stream into work chunks of equal nonzero count for eight PE clusters, and merges the partial sums of the rows that it splits. It is built in ASAP7 at 850 MHz (1.176 ns) as eight identical hardened slices, ``rb_slice``, and a flat top level, ``monza_rb``. What is seen at the ports is in the interface document, and this document covers the structure inside, its sizes and its margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - requirements' estimate
     - synthesis cells (run 017)
     - placed cells (run 017)
     - SRAMs
   * - top
     - ``monza_rb``
     - 1
     - 15,000 cells
     - 15,515
     - 23,803
     - none of its own
   * - slice
     - ``rb_slice``
     - ``u_slice0`` (north) to ``u_slice7`` (south)
     - 26,000 cells
     - 34,782
     - 41,240
     - 7 (4 FIFO, 3 merge)
   * - block
     - 
     - 
     - 223,000 placed cells, 64 SRAMs
     - 293,704
     - 353,723
     - 56

Placed cells are the standard cells of the routed layout without fill, decap and taps.

Planned size
~~~~~~~~~~~~

The block has 56 SRAMs where the requirements estimate 64, because each slice has three merge banks instead of four (see Bank count). Two banks reach only 7,074 descriptors a kcycle in the workload, below the 7,600 that one descriptor a cycle a slice needs, and no queue depth mends that. Four banks add 4,852 cells a slice and no throughput.

The cell counts are larger than the estimate at both levels. The slice's merge banks keep their queues, row numbers and forwarding copies in flip-flops, and each of the slice's 8,405 flip-flops needs an inverter behind its QN-only output. Placement adds 19% to the slice and 53% to the top (run 017). In the top the difference is mostly buffers, in run 014: 4,020 hold buffers, 3,880 repair buffers on the spine and result nets, which run up to 340 um along the column, 432 clock buffers and 418 port buffers (run 014). The port buffers of the PE ports and of the slices' scan ports (see Port strip and Scan and clock gating) add 1,904 cells to the top, which has 23,803 placed cells in run 017. These are the sizes that the function needs, with nothing added or left out to meet the estimate. The ``cells`` limits of the sign-off configuration (52,000 a slice and 30,000 for the top, at synthesis) are unchanged.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, and one reset, ``rst_n``. The top synchronizes ``rst_n`` in two stages in ``rb_reset_sync``, which ``test_mode`` bypasses, and sends a registered synchronous reset to each slice. Each slice registers its ``rst_n`` pin once more. The slice has no ``test_mode`` pin: its reset register is an ordinary scan flip-flop, controlled through its chain in test. All other flip-flops have a synchronous reset or none, because ASAP7's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.176 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 1
     - 1

Reset sequence
~~~~~~~~~~~~~~

With t\ :sub:`0` the first edge at which ``rst_n`` is sampled high, the synchronizer's second stage rises at t\ :sub:`0` + 1 and the top's flip-flops load their first values at t\ :sub:`0` + 2. The slice reset register in the top rises at t\ :sub:`0` + 2 and the slice's own at t\ :sub:`0` + 3, so slice flip-flops load their first values at t\ :sub:`0` + 4. Each merge bank then writes its 128 entries free at edges t\ :sub:`0` + 4 to t\ :sub:`0` + 131. ``pe_part_ready`` and the slice's ``status_idle`` rise once every bank of the slice has finished, and the ingress opens once every slice reports idle through the spine.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rb_ingress``
     - port registers, configuration decode, row count, pointer order check, packet state
   * - ``rb_dispatch``
     - stripes, header beats, FIFO credits per slice, drain
   * - ``rb_spine``
     - root, two mid registers at the quarter heights, a tap register beside each slice; credits, idle and merged rows return on the same stages
   * - ``rb_collect``
     - merged rows of the eight slices with credits, two a cycle in round robin, result address, record and closing beats
   * - ``rb_reset_sync``
     - two-stage reset synchronizer with test bypass
   * - ``rb_clock_gate``
     - wrapper of the kit's integrated clock gate

Spine beats
~~~~~~~~~~~

The spine carries one beat a cycle to one slice. A stripe starts with a header beat, followed by its pointer beats. Each beat carries three side fields, which the slice keeps in flip-flops beside its FIFO macros.

.. list-table:: Spine side fields
   :header-rows: 1

   * - signal
     - meaning
   * - ``sp_header``
     - the beat is a header
   * - ``sp_end``
     - the pointer beat is the last of its stripe
   * - ``sp_lanes``
     - valid lanes of the pointer beat, minus 1

.. list-table:: Header beat (``sp_data``)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - stripe's first pointer (pointer 64s - 1 of the range, or pointer 0 for stripe 0)
   * - 63:32
     - row number of lane 0 of the stripe's first beat, ``first_row - 1 + 64s``
   * - 95:64
     - ``first_row - 1``, the range's row base
   * - 105:96
     - s[9:0], the stripe's number in its range
   * - 112:106
     - C
   * - 113
     - first stripe of the range (lane 0 of its first beat is no row)

The header does not carry the stripe's length, which is not known when it is sent. ``sp_end`` marks the stripe's last beat instead, which is its eighth beat or the range's last one. Row p of the range lies at lane offset p[5:0] of stripe p[...:6], so the slice takes p as {s, offset} and the row number as the header's row plus the offset.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rb_slice_in``
     - input registers, FIFO credit return
   * - ``rb_ptr_fifo``
     - 64 x 256 FIFO on four ``rb_sram_64x64``, side fields in flip-flops
   * - ``rb_diff``
     - eight row lengths, clamped at 0, and their lane prefix sums
   * - ``rb_cutter``
     - running offset, cut selection, one chunk a cycle; holds the FIFO while a beat holds more cuts. Keeps the row base and slice number for the merge intake, which are reset because a stray partial can arrive before the first header
   * - ``rb_desc_seq``
     - descriptor register, credit counter, occupancy bits, entry allocation, close operations
   * - ``rb_merge_intake``
     - partial port register, row to bank and entry, stray check, lane registers that push into the bank queues
   * - ``rb_merge_bank``
     - partial, close and merged-row queues, ``rb_sram_128x64``, ``rb_fp32_add``, forwarding, completion, sweep after reset
   * - ``rb_result_queue``
     - merged rows of the banks to the top, with credits, taking the first ready bank after the one taken last in cyclic order

``rb_slice`` is delivered as a partition of its own and builds for two to four merge banks (``NUM_BANKS``).

.. list-table:: ``rb_slice`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's slice reset register, registered once more in the slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the slice's four chains
   * - ``sp_valid``, ``sp_data``, ``sp_header``, ``sp_end``, ``sp_lanes``
     - in
     - 1, 256, 1, 1, 3
     - spine beat (see Spine beats), each beat costing one of 64 FIFO credits
   * - ``sp_credit``
     - out
     - 1
     - one FIFO credit back for each cycle high
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - one merged row a cycle, the FP32 sum in bits 31:0 and the row number in bits 63:32, each costing one of 4 result credits
   * - ``res_credit``
     - in
     - 1
     - one result credit back for each cycle high
   * - ``status_idle``
     - out
     - 1
     - high while the slice holds no work
   * - ``status_stray``
     - out
     - 1
     - high for the cycle after the slice drops a stray (A0 to C0: from the first stray until reset)
   * - ``pe_desc_data``, ``pe_desc_valid``, ``pe_desc_credit``
     - out, out, in
     - 96, 1, 1
     - descriptor port, as ``pe<n>_desc``
   * - ``pe_part_data``, ``pe_part_keep``, ``pe_part_valid``, ``pe_part_ready``
     - in, in, in, out
     - 128, 2, 1, 1
     - partial port, as ``pe<n>_part``

With u the first edge at which the slice samples its ``rst_n`` high, ``status_idle`` is first high in the cycle that ends at u + 130 and ``pe_part_ready`` in the cycle that ends at u + 131. With v the first edge at which the slice samples ``rst_n`` low, ``pe_part_ready`` takes no transfer from edge v + 1 in F0, where the slice's reset register gates it, and from edge v + 2 in A0 to E0.

Merge entry
~~~~~~~~~~~

.. list-table:: Merge entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - FP32 sum
   * - 59:32
     - count: partials added minus the row's chunk count once closed
   * - 63:60
     - tag
   * - 
     - a free entry is all zeros

A partial adds 1 to the count and its value to the sum. A close subtracts the row's chunk count N. Before the close the count is the number of partials added, between 1 and N, and after it the count is between 1 - N and 0, reaching 0 exactly when every partial is in. An update that leaves the count at 0 therefore completes the row without a separate close flag, and an update that reads a count of 0 is the row's first and writes its tag (in F0 only where the sequencer holds the entry open, see the interface's Merging). The count is kept modulo 2\ :sup:`28`, which is exact for rows of up to 2\ :sup:`28` - 1 chunks. That is the longest row that the block merges. Only a row of more than 2\ :sup:`32` - 32 nonzeros at C = 16 is longer.

Merge loop
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - issue register drives the read address
   * - 1
     - macro read; read data registered
   * - 2
     - forwarding multiplexer, first add stage, count and completion
   * - 3
     - second add stage; write-back register
   * - 4
     - write-back register drives the macro write

Two operations on one entry issued d cycles apart meet the second's read against the first's write. The issue stage holds d = 1. For d = 2, 3 and 4 the second takes the whole entry from the write-back register and the two registers behind it, the newest first, and from d = 5 on it reads the macro. A read and a write of one address at one edge are never relied on.

Merge queues
~~~~~~~~~~~~

Each bank keeps three queues in flip-flops. Partials and closes wait ahead of the issue stage, and merged rows wait behind the write-back for the result queue. The space signals are registered.

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - space when
     - reason
   * - partials
     - 8 (``PART_DEPTH``)
     - one slot is free
     - the intake pushes at most one partial a bank a cycle
   * - closes
     - 4
     - two slots are free
     - a close reaches the queue one cycle after the sequencer tests the space
   * - merged rows
     - 4
     - tested at issue
     - every operation in the loop may complete a row

The partial queue is sized for the run of one row. While the slice issues a descriptor a cycle, a row of m chunks returns its m partials at up to one a cycle, and its entry takes one every second cycle, so about m/2 of them are waiting when the run ends. The run drains in about 2m cycles. With four banks the next row of the same bank (row p + 4) returns its first partial after about 3m cycles, so five slots carry rows of up to eight chunks at full rate. With three banks it returns after about 2m cycles, while the bank still holds up to m/2 partials of the first row and closes take their slots too, so the queue holds eight.

A full partial queue costs more than its own bank's cycles. Its space signal holds the partial port for every bank, and the PE cluster's waiting partials then leave two to a beat. Two partials of one row go to one bank, so the intake takes them in two cycles, and the port falls to about one partial a cycle. Rows of four to eight chunks return 1.1 to 1.25 partials a descriptor, so once the port has refused, the PE cluster's buffering fills and descriptors wait for credits until the range ends.

Latency
-------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - t
     - ingress register takes the beat
     - top, west edge
   * - t + 1
     - decode and dispatch
     - top, column middle
   * - t + 2
     - spine mid register
     - top
   * - t + 3
     - spine tap register
     - top, beside the slice
   * - t + 4
     - slice input register
     - slice, west edge
   * - t + 5
     - FIFO write
     - slice
   * - t + 6
     - FIFO read
     - slice
   * - t + 7
     - row lengths
     - slice
   * - t + 8
     - lane prefix sums
     - slice
   * - t + 9
     - cut
     - slice
   * - t + 10
     - descriptor register
     - slice, east edge

The descriptor register loads at t + 10 and the PE cluster takes the descriptor at t + 11, so the latency is 11 cycles against the limit of 13. The two spare cycles are kept for timing. A header beat costs the ingress one cycle, and it takes its own slot through the same stages.

Throughput
----------

A slice issues at most one descriptor a cycle, so the block's peak is 8,000 descriptors a kcycle. The rates below bound it for other row shapes. In each, m is the number of chunks of a split row.

.. list-table::
   :header-rows: 1

   * - limit
     - arithmetic
     - bound
   * - ingress
     - a stripe of 64 pointers takes 8 beats and one header cycle
     - 64/9 = 7.1 rows a cycle for the block
   * - cutter and sequencer
     - one chunk a cycle a slice
     - 8 descriptors a cycle
   * - one row's merge
     - one entry takes an update every second cycle
     - a run of one row's chunks: 0.5 descriptors a cycle once the PE cluster's buffering fills
   * - bank slots
     - each chunk of a split row returns one partial to that row's bank, and each split row needs one close unless it rides with a partial
     - three banks: at most (m + 1)/m operations a descriptor spread over three banks
   * - results port
     - one record a split row, two records a beat
     - 2m descriptors a cycle for the block, so rows of fewer than four chunks are held by the port
   * - partial port
     - two partials a beat when they fall in different banks
     - one beat a cycle

Rows of four to eight chunks therefore run at the cutter's rate, since each bank's partial queue holds the run of one such row (see Merge queues). Light rows (under C nonzeros) are held by the ingress at 7.1 rows a cycle, and so give 7.1 x (rows' nonzeros / C) descriptors a cycle at most. With fewer than four banks, closes compete with partials for slots. Light split rows then run below one descriptor a cycle: rows of 15 nonzeros at C = 16 give 28 partials and 14 closes for 15 chunks, which two banks take in 21 cycles (0.71 descriptors a cycle) when no close rides with a partial.

Bank count
~~~~~~~~~~

The number of merge banks moves the slice's size most, and the RTL builds for two, three or four. The figures below are synthesis at SS and the bench's workload run, each bank count with the partial queue depth that its workload needs.

.. list-table::
   :header-rows: 1

   * - banks
     - partial queue
     - slice cells
     - workload, descriptors a kcycle
   * - 2
     - 5
     - 24,985
     - 7,074
   * - 3
     - 5
     - 32,006
     - 7,603 to 7,635 over six seeds
   * - 3
     - 8
     - 34,600
     - 7,979
   * - 4
     - 5
     - 39,452
     - 7,979

Two banks cannot carry the workload whatever their queues, because each bank then takes every second row, and a row of m chunks keeps its entry busy for 2m cycles of the 2m in which the slice issues that row and the next. Three banks with eight-slot queues carry it at full rate with the fewest cells, so the design is built with three.

The workload is one range of 4,096 rows of 4C to 7C nonzeros at C = 32, so that a row spans four to eight chunks. The testbench runs it with PE clusters that take each descriptor at once while they hold fewer than 96 partials and return its partials 24 cycles later, and with a results port that is always ready. The workload figure counts descriptors issued by all slices per thousand cycles after the pipeline has primed and before it flushes (VERTIPH, a visual language for streamed FPGA image processing, section 2.1.3), from the edge at which the last slice issues its first descriptor to the edge at which the first slice issues its last. The limit is 7,600.

Floorplan
---------

The block is a rectangle. The slices stand in a column against the east edge, ``u_slice0`` at the north, with channels of 4 um between them (10 um at most). The top logic and the spine take a 34 um column along the west edge, with the ingress and results pins at its middle, so that the spine's root sits at the middle and every slice is the same number of stages away. Between the slices and the east edge the top keeps a port strip, where a buffer of the top stands at every PE port. Each slice's PE pins lie on the block's east edge within that slice's height.

Top column
~~~~~~~~~~

The column's width is set by the wires that run along it and by the cells that gather at its middle. The top's total cell area would not set it, since 4,151 um\ :sup:`2` of cells (run 014) fill only 17% of the column's 24,271 um\ :sup:`2` of rows.

The wires along the column use the vertical layers M3, M5 and M7. The top routes M2 to M7, and M1 belongs to the cells. The densest cut across the column is just north of the middle, where the spine's root sends the beat north, the merged rows of the four northern slices come in to the collector, and the ingress nets run from their pins above the middle to the ingress and dispatch. Elsewhere a cut carries only the spine and the returns of the slices beyond it. Clock wires count as two tracks, because the tree's nondefault rule doubles their spacing.

.. list-table:: Vertical wires across the middle of the column
   :header-rows: 1

   * - signals
     - wires from the structure
     - run 014, 19 um north of the middle
   * - spine beat (256 data bits, 5 side fields) and 4 valids, root to the north mid register
     - 265
     - 318
   * - merged rows of four slices (62 bits and valid) with their FIFO credit, idle, stray and result credit
     - 4 x 67 = 268
     - 138
   * - ingress, dispatch and collector nets
     - up to 260
     - 352
   * - clock tree trunks
     - two tracks a wire
     - 60 tracks (30 wires)
   * - top scan chains, scan enable and slice resets
     - about 10
     - 38
   * - total
     - about 800 and the clock
     - 966 (M3 409, M5 333, M7 224)

The measured count takes every wire west of the slices, the channel included, at the worst cut over the column's height. Run 014 still had the scan chains' links between slices in the column. At the other slice boundaries the measured cuts carry 350 to 500 wires.

.. list-table:: Vertical tracks in 34 um
   :header-rows: 1

   * - layer
     - pitch
     - tracks
     - under supply straps
     - free
     - used at the worst cut (run 014)
   * - M3
     - 0.036 um
     - 945
     - 0
     - 945
     - 43%
   * - M5
     - 0.048 um
     - 709
     - 63
     - 646
     - 52%
   * - M7
     - 0.064 um
     - 531
     - 61
     - 470
     - 48%
   * - all
     - 
     - 2,185
     - 124
     - 2,061
     - 47%

The worst cut should use no more than about half of the free tracks, because the rest serve the local nets of the cells under it and the vias to the horizontal layers. With 60.6 free tracks a micron, 966 wires need at least 32 um. With the slices' chains on ports of their own (run 015), the worst cut carries 845 wires, 41% of the free tracks.

The cells set a similar width. Of the top's cells in run 014, 3,016 um\ :sup:`2` (73%) lie within one slice height (85 um) of the middle, next to the ingress and results pins, and fill those rows to 50% (54% north of the middle), against a placement density of 55%. At 55% they need 32.4 um of rows. The rows reach 1.86 um into the channel, up to the slices' 2 um row halo, so the column must be at least 30.5 um wide. A narrower column spreads these cells further along it, which lengthens the root's paths.

The column is 34 um, 2 um over the larger of the two needs. The horizontal layers are not a limit. Each slice height carries about 340 west pins of its slice across the channel (374 to 516 wires measured at 37 um, run 014) against about 5,000 horizontal tracks on M2, M4 and M6. The slices' scan ports (see Scan and clock gating) add 8 horizontal wires a slice height and take the chains' links between slices out of the column.

Block outline
~~~~~~~~~~~~~

The block is as wide as its two 0.54 um margins, the top column, the channel to the slices, the slice and the port strip, and as tall as its margins and eight slices at a pitch of 85.056 um (81.0 um and a 4 um channel, rounded up to the 0.192 um grid).

.. list-table::
   :header-rows: 1

   * - part
     - width
   * - margins
     - 2 x 0.54 um
   * - top column
     - 34.0 um
   * - channel
     - 4.0 um
   * - slice
     - 191.98 um at most (15,550 um\ :sup:`2` at 81.0 um)
   * - port strip
     - 4.0 um (5.0 um at most)
   * - block
     - 236.00 um at most (160,000 um\ :sup:`2`), 677.97 um tall

The height is 2 x 0.54 + 7 x 85.056 + 81.0 + 0.5 = 677.97 um, where the 0.5 um covers the slices' grid and the rows' own. With the slice at its limit and a 4 um strip the block is 159,361 um\ :sup:`2`, under its limit of 160,000 um\ :sup:`2`. The two limits hold together for a strip of up to 4.9 um. The slices stand on the 0.192 um grid, so the channel and the strip share up to 0.192 um of rounding and the block's width does not change. With the slice outline below (190.67 um) and a 4 um strip the block is 233.75 x 677.97 um, 158,478 um\ :sup:`2` (run 015).

Port strip
~~~~~~~~~~

Every digital port of the block has a buffer of the top between the port and the logic behind it, the PE ports included. Chip integration then sees drivers and loads that the block's own views state, and a slice rebuilt later cannot change what the chip sees. The 1,840 PE port buffers stand in a strip between the slices' east edges and the block's east edge, each at its pin's height, between the port and the slice pin across from it, so that neither wire is longer than the strip is wide.

The strip is 4 um wide (5 um at most) and has rows, taps and supply of its own. The slices keep no row halo on their east side, so the strip's rows run from the slice's edge to the core's. These row pieces are shorter than the 14 um below which the tap rule drops a row, so the top's tap script makes them itself, each with a tap at its east end, within the kit's tap distance. The slices cut every strap of the top's grid that would cross them, and the grid's M5 pairs leave 5.1 um between them, more than the strip's width, so a strip's rails could lie between two pairs and reach neither. Where the grid's pitch leaves no M5 or M7 pair inside the strip, the strip gets a pair of its own.

An input buffer adds its delay to the hold path of the PE inputs at FF, which had the thinnest margin of run 014 (+0.3 ps with the port straight into the slice). An output buffer adds its delay to the setup path of the PE outputs at SS. The slice's PE budget keeps 60 ps for the buffer and the strip's wire (see Slice port budgets). A buffer in the west column instead (run 002) stood about 190 um from its pin, and setup failed by 342 ps.

Slice outline
~~~~~~~~~~~~~

A slice is 296 rows (79.92 um) tall, which sets the block's height, and as wide as its area needs. Utilization is counted as the tools count it: standard cells, taps and macros over the core area, without fill and decap. The core is sized from the scan netlist's cell area A\ :sub:`s` (each flip-flop counted as its scan twin), the growth g that the tree and repair add, and the macro area A\ :sub:`m`:

   core area = (A\ :sub:`s` x g + A\ :sub:`m`) / 0.536

The growth is run 014's, from 5,690 um\ :sup:`2` of scan netlist to 6,380 um\ :sup:`2` of cells and taps on the routed layout (g = 1.12). The core is sized for 53.6% instead of the 54% that the requirements set, because B0 freezes the outline and then adds cells. Sized at exactly 54%, the same netlist would read 53.96 to 54.06% on the routed layout, on the edge of the window of 50 to 54% that the layout checks hold it to. Run 015 grew by 1.12 and reads 53.6%, which leaves 53 um\ :sup:`2` below 54%, room for about 730 buffers of the smallest drive (BUFx2, 0.073 um\ :sup:`2`). The B0 ECO adds 29 cells and reads 53.7% (run 016).

The macros are four FIFO macros of 8.36 x 28.0 um and three merge macros of 8.36 x 33.6 um, 1,779 um\ :sup:`2` in all. The FIFO macros sit toward the west edge and the merge macros toward the east edge, in back-to-back pairs flush with the north and south edges, each with its pin edge facing the logic that drives it. The band across the middle stays free of macros for the 256-bit beat path and the PE paths. An 18 um strip between each macro column and the outline keeps the port registers near their pins, and keeps the row pieces there above the 14 um below which they get no tap.

.. list-table::
   :header-rows: 1

   * - figure
     - run 014, sized for 54%
     - run 015, sized for 53.6%
   * - scan netlist cell area
     - 5,690 um\ :sup:`2`
     - 5,662 um\ :sup:`2`
   * - cells, taps and macros, routed
     - 8,159 um\ :sup:`2`
     - 8,129 um\ :sup:`2`
   * - core
     - 192.89 x 79.92 um
     - 189.59 x 79.92 um
   * - die
     - 193.97 x 81.00 um, 15,711 um\ :sup:`2`
     - 190.67 x 81.00 um, 15,445 um\ :sup:`2`
   * - utilization, routed
     - 52.9%
     - 53.6%

Run 014's own routed area at 53.6% gives a core of 190.46 um and a die of 191.54 x 81.00 um (15,515 um\ :sup:`2`). The slice's limit of 15,550 um\ :sup:`2` holds either.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Slices route signals on M1 to M6 and the top on M1 to M7, with the router starting at M2 above the cells' own M1 pins and rails. A slice's grid has M1 and M2 rails, M5 and M6 straps and M7 straps, which are its supply pins. The bands between the outer macro columns and the slice's edges, where the port registers sit on row pieces fed from one side, get M5 straps at half the pitch: without them the first 53.6% slice dropped 0.84% on VDD at a clock leaf buffer east of the merge macros, and with them 0.37% (run 015). The top's grid lands M8 and M9 on them and feeds the top column down to M1. The 3% IR-drop limit is shared out as 2.25% for the top, from the chip's bumps to the slice pins, and 0.75% for the slice, from its pins to its cells, because the two drops add.

The block is fed from a bump array over its whole area, VDD and VSS alternating in both directions at a pitch of 45 um, the first bump VDD at (22.5, 22.5) um, each with a 20 um pad on the M9 straps of its net. The top's drop grows with the power density times the square of the pitch between bumps of one net. The measured density is 1.85 W/mm\ :sup:`2` (292 mW over 0.158 mm\ :sup:`2`, run 013), below the 3 W/mm\ :sup:`2` for which the pitch was chosen. The top's drop from this map is 1.42% on VDD and 1.37% on VSS (run 014). The integration notes state the map for the package plan, and ``scripts/bump_sources.py`` turns it into sign-off's feed points on the routed M9 straps.

Slice port budgets
------------------

The slice is timed alone, with a budget outside each port that the top must meet on its side.

The slice's west ports face the spine's tap registers, which sit in the top column beside the slice, within about 40 um of the slice's pins. A tap register's clock-to-output and that wire take under 150 ps at SS, so these ports keep 300 ps outside. A PE port has the block's 470 ps beyond the top's port buffer in the strip. At SS an input buffer, which drives only the strip's wire and the slice pin, takes about 25 ps, and an output buffer, which drives the block's 10 fF load, takes 45 to 50 ps as a BUFx2. With 10 ps for the strip's wire the slice keeps 530 ps outside its PE ports. The top's sign-off times these paths whole, through the slice's timing view. A scan port has the block's 590 ps beyond the top's port buffer on the west edge, and the buffer and about 40 um of wire across the column take up to 60 ps at SS, so the slice keeps 650 ps outside. At 300 ps the path from a slice flip-flop to ``scan_out`` could take 841 ps inside the slice, where the block's 590 ps leave about 490 ps. The budgets hold in ``func`` and in the layout mode that repair uses. In ``shift`` every port has half the period outside.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the slice (``func``)
     - inside, less 35 ps setup uncertainty
   * - ``sp_*``, ``res_*``, ``status_*``, ``rst_n``, ``scan_en``
     - 0 to 300 ps
     - 841 ps
   * - ``pe_*``
     - 0 to 530 ps
     - 611 ps
   * - ``scan_in``, ``scan_out``
     - 0 to 650 ps
     - 491 ps

Every input is driven by a BUFx4_ASAP7_75t_L and every output loaded with 10 fF.

Timing views
~~~~~~~~~~~~

The top is timed on the slice's Liberty views, one a corner, written from the routed slice on the same extraction as sign-off's and without the ports' driving cell. A view holds the wire between a pin and the first cell behind it only as pin capacitance on the driver outside. The slice's input buffers are therefore placed at their pins after global placement, against the edge that the pin is on, and drive the long wires inside the slice themselves, where the view's arcs include them. With the buffers placed by timing alone (run 015), about 36 PE inputs a slice had their buffer 72 to 78 um from the pin, and the top read their hold up to 5.5 ps better on the views than flat.

The model error is the views' slack less the flat slack on the paths that cross each class of slice pins, with each slice linked to its routed netlist and extraction (``make flat-timing``, run 017). A positive error is optimistic.

.. list-table::
   :header-rows: 1

   * - slice pins
     - pins (8 slices)
     - setup at SS
     - hold at SS
     - hold at FF
   * - spine inputs (``sp_*``, ``res_credit``, ``rst_n``)
     - 2,112
     - +0.0 ps
     - +0.0 ps
     - +0.0 ps
   * - collector outputs (``sp_credit``, ``res_*``, ``status_*``)
     - 528
     - +0.1 ps
     - +0.7 ps
     - +0.4 ps
   * - PE inputs
     - 1,056
     - +0.0 ps
     - +0.0 ps
     - +0.0 ps
   * - PE outputs
     - 784
     - -0.2 ps
     - +0.1 ps
     - +0.0 ps
   * - scan ports
     - 64
     - +0.0 ps
     - +0.1 ps
     - +0.0 ps

The flat worst paths are setup at SS inside ``u_slice2`` (``u_diff.length[195]`` to ``u_diff.sum7[27]``, +68.2 ps) and hold at FF in the top's spine (``g_back[0].tap_result_q[33]`` to ``g_tap[2].tap_beat_q[122]``, +5.8 ps), The setup path lies inside a slice, which the slice alone times alike, and the top on the views reads the same hold. Against the routed slice alone, with the budgets counted from the clock pin on both sides, the views agree within 0.13 ps on every port (``make check-views``).

Scan and clock gating
---------------------

Scan is full, with SDFH flip-flops (QN only, so a chain inverts at every stage) and a buffered ``scan_en`` tree. The layout swaps every DFFHQN for its SDFH twin after the floorplan and stitches the chains by location after global placement, four chains a level balanced within one flip-flop. The RTL ties each level's own ``scan_out`` ports low, and the stitch replaces the tie.

The block has 36 chains, each with its own ports on the west edge and a buffer of the top at each port. Chain 4n + j is slice n's chain j, on ``scan_in[4n + j]`` and ``scan_out[4n + j]`` at slice n's height, straight across from the slice's own scan pins. Where the ingress and results pins cover a slice's height, its scan ports stand just outside that band. Chains 32 to 35 run through the top's own flip-flops, all but the two stages of the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops a chain
     - ports
   * - 4n to 4n + 3 (slice n)
     - 2,101 to 2,102 (run 014)
     - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``, at slice n's height
   * - 32 to 35 (top)
     - 1,742 to 1,743 (run 017)
     - ``scan_in[35:32]``, ``scan_out[35:32]``, with ``scan_en`` and ``test_mode`` above the ingress pins

A pattern takes as many shift cycles as the longest chain has flip-flops. With four chains through all eight slices and the top (run 014), each chain held 18,550 to 18,559 flip-flops, and a pattern took 186 us to shift at 100 MHz. With 36 chains the longest is a slice chain of 2,102 flip-flops, and a pattern takes 21.0 us. Because the slices are identical, the tester can shift the same patterns into the eight slices' chains side by side and compare each ``scan_out`` on its own, and a break in one slice's chain leaves the other slices testable. The cost is 36 scan ports in each direction instead of 4, and 64 more port buffers in the top.

Clock gates are ICG cells behind ``rb_clock_gate``, with the test enable driven by ``scan_en``. The SRAM wrappers gate each macro's read and write clocks by their enables, because the macros' Liberty charges 1.345 pJ on every clock edge.

Clock tree and timing
---------------------

Each slice builds its own tree from its ``clk`` pin, and the top's tree starts at the ``clk`` pin on the west edge and reaches the eight slice clock pins and the top's own registers, allowing for each slice's insertion delay from its timing view. Both levels build their trees to a transition of at most 60 ps at the typical corner (about 85 ps at SS), which is the sign-off bar on ASAP7 and also meets B0's 110 ps, because B0 freezes the tree.

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets, 10% on the macros, whose only timing view is typical, and 35 ps setup and 5 ps hold uncertainty (10 ps in B0). Cells are LVT, with SLVT on at most 25% of them.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Write data, write address and read address reach the macros straight from registers, so hold at a macro pin is the launching register's clock-to-output against the macro's hold. With the macro's 50 ps hold derated by 10%, B0's 10 ps uncertainty and about 25 ps of minimum clock-to-output for a DFFHQN at FF, the macro clock must arrive at least 55 + 10 - 25 = 40 ps before the clock of the registers that drive it. The tree therefore hangs each macro's clock gate ahead of the register leaves, for an advance of 40 to 60 ps. The same advance gives the read path 40 ps more, and costs the write path 40 ps, which its single register stage leaves room for. The advance is sized for B0 in A0, because B0 cannot change the tree.

1 GHz grade
-----------

The grade is the same RTL laid out afresh for 1.000 ns, as a drop-in for A0. It keeps A0's outline, pins, pin order and macro places, and carries B0's 10 ps hold uncertainty and 110 ps transition limit from the start, because it follows the fast-part correlation. Scan shift stays at 10 ns. The constraints and the layout take the grade from ``GRADE = g1000``, and every file reads as for A0 when it is not set, so A0 and B0 rebuild unchanged. The grade builds under ``build/g1000`` and is signed off as ``rb_slice-g1000`` and ``monza_rb-g1000``.

.. list-table::
   :header-rows: 1

   * - setting
     - A0
     - grade
   * - ``clk`` in ``func`` and the layout mode
     - 1.176 ns
     - 1.000 ns
   * - hold uncertainty, transition limit
     - 5 ps, 160 ps
     - 10 ps, 110 ps
   * - synthesis effort
     - default
     - high
   * - slice core width
     - from the netlist's area
     - A0's, 189.594 um
   * - slew repair before the tree
     - 160 ps
     - 160 ps, and 110 ps from the tree on
   * - hold cells in the slice
     - BUFx2 to BUFx4
     - HB1xp67 to HB4xp67 as well, from the tree on
   * - slice input buffers
     - placed at their pins
     - placed at their pins, and kept at their cells
   * - top's clock tree
     - root buffer placed by the tree builder
     - BUFx12 at the ``clk`` pin ahead of the tree

Grade area
~~~~~~~~~~

The slice's outline holds 8,182 um\ :sup:`2` of cells, taps and macros at 54%, which leaves 6,335 um\ :sup:`2` for standard cells beside 1,779 um\ :sup:`2` of macros and 68 um\ :sup:`2` of taps. A0 uses 6,275 um\ :sup:`2`. Placed and repaired at 1.000 ns with A0's settings, the slice met its clock on estimated wires but reached 6,652 um\ :sup:`2` (56.1%) after the tree. Three causes account for the difference. Repair to 110 ps during placement buffered every net that the placement estimates put over the limit, about 1,500 of them, where the routed A0 slice has 5. Hold with 10 ps of uncertainty took BUFx2 and BUFx4 cells for 3.7% of the cell area. The default synthesis at 1.000 ns gave 5,175 um\ :sup:`2`. The grade therefore repairs slew to 160 ps until the tree is built and to 110 ps from then on, where the estimates follow the routes, frees the kit's hold cells in the slice, and synthesizes at high effort (5,022 um\ :sup:`2`, with its estimate 61 ps nearer the clock). The routed slice then holds 6,286 um\ :sup:`2` (53.7%, run 019).

The top has no utilization limit of its own. Its cell area rises from 4,030 um\ :sup:`2` in A0 to 4,482 um\ :sup:`2` (run 019), most of it hold buffers for the 10 ps uncertainty, within the top column's rows.

Grade port budgets
~~~~~~~~~~~~~~~~~~

The block's budgets outside its ports stay 590 ps on the west edge and 470 ps at the PE ports, because the chip's wires and registers outside do not speed up with the block's clock. Inside the block a west port keeps 410 ps and a PE port 530 ps, less the 35 ps of setup uncertainty. The slice's budgets outside its own ports are built from the same parts as at 850 MHz (a tap register and 40 um of wire, the top's PE port buffer and the strip's wire, the block's 590 ps with the top's scan buffer and wire), none of which scales with the period, so they stay as they are and the time inside the slice shrinks by 176 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the slice (``func``)
     - inside at 1.000 ns, less 35 ps setup uncertainty
   * - ``sp_*``, ``res_*``, ``status_*``, ``rst_n``, ``scan_en``
     - 0 to 300 ps
     - 665 ps
   * - ``pe_*``
     - 0 to 530 ps
     - 435 ps
   * - ``scan_in``, ``scan_out``
     - 0 to 650 ps
     - 315 ps

Latency stays 11 cycles, now 11.0 ns, and the workload's throughput stays 7,979 descriptors a kcycle, which is 18% more a second.

Stepping C0
-----------

C0 is the block's next base-layer stepping. It is the RTL of release 1.0 laid out afresh at 1.176 ns in A0's outline, pins, pin order and macro places, with B0's 10 ps hold uncertainty and 110 ps transition limit bound by locked limits of its own, and with spare cells at both levels so that a later functional change can be made in metal alone. ``STEPPING = c0`` selects every setting, A0's values stay the default, and an unknown stepping stops the constraints and the make files. C0 builds under ``build/c0`` and is signed off as ``rb_slice-c0`` and ``monza_rb-c0``.

.. list-table::
   :header-rows: 1

   * - setting
     - A0
     - C0
   * - hold uncertainty, transition limit
     - 5 ps, 160 ps
     - 10 ps, 110 ps, and 160 ps before the tree
   * - synthesis effort
     - default
     - high
   * - slice core width
     - from the netlist's area
     - A0's, 189.594 um
   * - hold cells in the slice
     - BUFx2 to BUFx4
     - HB1xp67 to HB4xp67 as well, from the tree on
   * - slice input buffers
     - placed at their pins
     - placed at their pins, and kept at their cells
   * - hold fixes at an input
     - anywhere on the path
     - behind the input's buffer, on the branches that need them
   * - last slew repair of the slice
     - none
     - to 99 ps, 10% under the limit
   * - PE port buffers
     - placed in the strip and legalized with the rest
     - fixed where they are placed, at their pins' rows
   * - top's clock tree
     - root buffer placed by the tree builder
     - BUFx12 at the ``clk`` pin ahead of the tree
   * - spare cells
     - none
     - islands on a grid at both levels

Spare cells
~~~~~~~~~~~

Each island holds one fixed mix of LVT cells at drive x1 or above, with a TIELO and a TIEHI cell that drive every spare input. Outputs are left open. Gates and ties are fixed and dont_touch. The flip-flop is left free until the tree has clocked it, and is then dont_touch too. Its ``D`` is tied, ``SE`` is on ``scan_en``, and it is stitched into a chain, because the islands are placed after global placement and before the chains are stitched. A metal change then rewires ``D`` alone, and the chains' lengths, order and inversion are those of C0. Every spare instance is named ``spare_N_KIND``, and the ties drive ``spare_N_low`` and ``spare_N_high``.

.. list-table:: Island mix (1.41 um\ :sup:`2`)
   :header-rows: 1

   * - cells
     - kind
     - inputs tied to
   * - 2 NAND2x1
     - ``nand2_0``, ``nand2_1``
     - high
   * - 2 NOR2x1
     - ``nor2_0``, ``nor2_1``
     - low
   * - 2 INVx1
     - ``inv_0``, ``inv_1``
     - low
   * - AOI22x1
     - ``aoi22``
     - high
   * - OAI22x1
     - ``oai22``
     - low
   * - XOR2x2
     - ``xor2``
     - high
   * - BUFx2
     - ``buf``
     - low
   * - SDFHx1
     - ``flop``
     - ``D`` low
   * - TIELOx1, TIEHIx1
     - ``tielo``, ``tiehi``
     - 

Every standard cell must have at least two islands within 25 um, centre to centre. In the slice the islands stand on a grid of 11 by 5, 18.2 um by 18.1 um apart, with the outer ones 4 um in from the core's edges, so that a cell in a corner has its second island within 22 um. A first grid of 8 by 4, with each island at the centre of its grid cell, left 253 cells near the corners up to 31.7 um from their second island. In the top one column of islands runs along the column's rows, 16 um apart, which keeps two within 25 um of the column's far edge, with a second column beside the ingress, dispatch and collector between 255 and 425 um. The port strip holds its own islands against its taps, 19.7 um apart with the outer ones 4 um from the strip's ends, each in three rows of at most 2 um so that the PE port buffers keep the rest of those rows. The strip's spare flip-flops come last in their chain, in one run from south to north, so that the chain crosses the slices twice and not at every row.

.. list-table:: Spare cells of C0 (run 020)
   :header-rows: 1

   * - level
     - islands
     - cells
     - area
     - share of the core
     - farthest second island
   * - ``rb_slice``
     - 55
     - 715 (110 NAND2, 110 NOR2, 110 INV, 55 each of AOI22, OAI22, XOR2, BUFx2, SDFHx1, TIELO, TIEHI)
     - 77.8 um\ :sup:`2`
     - 0.51 points of the slice's 53.8%
     - 20.6 um
   * - ``monza_rb``
     - 87 (52 in the column, 35 in the strip)
     - 1,131 (174 NAND2, 174 NOR2, 174 INV, 87 each of the rest)
     - 123.0 um\ :sup:`2`
     - 0.08% of the top's core, 2.6% of its cell area
     - 24.0 um

C0's slice synthesizes at high effort to make room. Placed and repaired through the tree without spares, it stood at 52.7%, and with the first 32 islands at 53.1% (run 020's trial). The routed slice with 55 islands holds 53.8%, against the limit of 54%.

Metal change C1
---------------

C1 changes the function in two places, as *Monza-RB interface* states: each slice holds 32 descriptor credits after reset, and an accepted configuration beat clears ``status_flags`` at its edge while a flag set at the same edge stays set. The second change reaches into the slices, because each slice kept its own stray flag until reset and would set the top's flag 4 again at every edge after a clear. In C1 the slice reports a stray partial for one cycle, and the top alone keeps the flag. ``rtl/`` and ``tb/`` stay as released, so that A0, B0, the grade and C0 rebuild from unchanged sources. C1's RTL and testbench changes are the patches ``eco/c1/rtl.patch`` and ``eco/c1/tb.patch``, which ``make c1-sources`` applies to a copy under ``build/c1``, and C1's design files name that copy.

.. list-table::
   :header-rows: 1

   * - register
     - C0
     - C1
   * - ``u_seq.credits`` (each slice)
     - 5 bits, 16 after reset
     - 6 bits, 32 after reset; bit 5 is a spare flip-flop near ``u_seq``, and the zero test of ``chunk_accept`` takes it
   * - ``status_stray`` (each slice)
     - set by a stray partial and kept until reset
     - high for the cycle after a stray partial, so that the top's flag 4 can be cleared
   * - ``u_ingress.flags_q`` (top)
     - ``flags_q | flag_set``
     - ``(config_taken ? 0 : flags_q) | flag_set``, with ``config_taken = accept & (state_q == IDLE) & s_axis_ptr_tuser``

The change is made on C0's routed databases as a scripted metal-only ECO. Every C0 cell, spare or not, keeps its master and place, fill included, and no cell is added or removed. Only the changed nets are routed, and every other net keeps its wires. Hold on a changed path is fixed with spare buffers only. Since the slice's pins do not move, the top's C1 is its own ECO on the C1 slice's views, once C1's slice has been timed flat with C0's top.

Stepping D0
-----------

D0 is the base-layer stepping after C1. It carries C1's function, C0's limits, outline, pins, pin order, macro places and spare islands, and gates the slice's clock wherever a group of registers loads on one condition, so that a slice draws at most 32.0 mW and the block at most 260.4 mW on the workload at TT, 10% under C1. ``STEPPING = d0`` selects C0's settings, and D0 builds under ``build/d0`` and is signed off as ``rb_slice-d0`` and ``monza_rb-d0``. Its RTL is the released RTL with ``eco/c1/rtl.patch`` and then ``eco/d0/rtl.patch`` applied to a copy by ``make d0-sources``, which refuses a D0 patch with a hunk outside ``rtl/``. D0's design files name C1's patched testbench under ``build/c1``, so D0 runs exactly C1's bench. The top's RTL is C1's.

Slice clock gates
~~~~~~~~~~~~~~~~~

Each gated group sits behind its own ``rb_clock_gate``, which is transparent while ``scan_en`` is high, and has lost its hold multiplexer. Every enable comes from registers through at most a comparator and a gate, and none comes from the cutter's offset loop or from the merge loop's adder. The load share is the share of the workload's clock edges with the enable high, from the activity of sign-off's power run, and the saving is the group's flip-flop power and the clock buffers below it, C1's less D0's, in the same run.

.. list-table::
   :header-rows: 1

   * - group (each merge bank)
     - registers
     - gates
     - enable
     - load share
     - saving, 3 banks
   * - partial queue entries
     - ``g_part[e].row_q``, ``value_q``, ``entry_q``, ``tag_q`` (75 bits each)
     - 8
     - ``part_valid && part_write == e``
     - 4.2%
     - 2.27 mW
   * - close queue entries
     - ``g_close[e].row_q``, ``entry_q``, ``tag_q``, ``count_q`` (71 bits each)
     - 4
     - ``close_valid && close_write == e``
     - 1.3%
     - 1.22 mW
   * - done queue entries
     - ``g_done[e].row_q``, ``sum_q`` (64 bits each)
     - 4
     - ``done_push && done_write == e``
     - 1.3%
     - 1.05 mW
   * - issue register
     - ``issue_part``, ``issue_close``, ``issue_entry``, ``issue_tag``, ``issue_row``, ``issue_value``, ``issue_addend`` (105 bits)
     - 1
     - ``part_head || close_head``
     - 67.8%
     - 0.08 mW
   * - read stage
     - ``read_*`` (105 bits)
     - 1
     - ``issue_valid``
     - 39.2%
     - 0.24 mW
   * - add stage
     - ``stored``, ``add_*`` (169 bits)
     - 1
     - ``read_valid``
     - 39.2%
     - 0.40 mW
   * - finish stage and the adder's first stage
     - ``finish_*``, ``u_add.*_q`` (138 bits)
     - 1
     - ``add_valid``
     - 39.2%
     - 0.37 mW
   * - write-back register
     - ``write_entry``, ``write_data`` (71 bits)
     - 1
     - ``finish_valid``
     - 39.2%
     - 0.21 mW
   * - forwarding copies
     - ``write_older_entry``, ``write_older_data`` (71 bits); ``write_oldest_data`` (64 bits)
     - 2
     - ``write_valid``; ``write_older_valid``
     - 39.2%
     - 0.38 mW
   * - FIFO side fields (``u_fifo``, one gate an entry)
     - ``g_side[e].header_q``, ``end_q``, ``lanes_q`` (5 bits each, 64 entries)
     - 64
     - ``write_valid && write_pointer[5:0] == e``
     - 0.04%
     - 0.48 mW

The 133 gates gate 5,909 of the slice's 8,461 flip-flops and draw 0.07 mW. A loop stage or forwarding copy may hold a stale value while its stage is empty, because every reader selects it only behind the valid that loaded it: the read stage takes the issue register only after an issue, a forwarding select needs the matching write valid, and the done and free outputs follow ``finish_valid``. ``eco/d0/narrowed.txt`` lists these registers with their C1 names and enables. The bank's four forwarding selects (``forward_write`` to ``forward_none``) still load at every edge, but they compare the held ``read_entry``, so they can differ from C1's while the add stage is empty, where nothing reads them.

Registers that stay clocked at every edge are the pointers, counters and valids, the cutter's running offset and chunk registers, the descriptor sequencer (``u_seq.pe_desc_data`` loads on 87% of the edges, and the 384 ``u_seq.occupied`` bits load on as many conditions), the merge intake's lanes, which load on most edges, the slice's input register ``u_in.beat_data``, which is a port register, and ``u_diff``'s lengths and prefix sums. The last load on 2.3% of the edges, but their load condition comes from the cutter's ready in the same cycle, inside the offset loop, and the slice meets its goal without them.

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

The tree builder treats each gate as a node of the tree and balances the gated leaves against the ungated ones, with the SRAM gates' lead of 60 ps kept as in C0. The gated groups are spread over their banks (a loop stage's registers span up to 109 um of the slice's 190 um), so the slice's tree has about twice C0's clock buffers, 1,007 against 488, and reaches the registers 50 ps later. The early split of gated and ungated branches leaves less common clock path, so hold repair at 10 ps took 6.8% of the slice's cell area against C0's 2.6%. Both stay within the 10% that the specification allows.

Stepping E0
-----------

E0 is the base-layer stepping after D0. It has D0's RTL and function, C0's limits, outline, pins, pin order, macro places and spare islands, and a slice tree built so that the gated and ungated registers share most of their clock path. Its goals are D0's power (a slice at most 29.35 mW, the block at most 239.3 mW), a slice's cells at most 5,850 um\ :sup:`2`, and setup slack of at least +65 ps in the slice and +80 ps in the top. ``STEPPING = e0`` selects D0's settings and E0's own, and E0 builds under ``build/e0`` and is signed off as ``rb_slice-e0`` and ``monza_rb-e0``. ``make e0-sources`` copies D0's patched RTL and holds the copy to it file by file (``scripts/same_sources.py``), so E0 has no RTL patch of its own, and its design files name C1's patched testbench under ``build/c1``.

E0 differs from D0 in its netlist and layout settings alone:

.. list-table::
   :header-rows: 1

   * - step
     - setting
     - where
   * - slice synthesis
     - register enables of eight bits or more become clock gates (``ICGx1``), which take out their hold multiplexers
     - ``E0_SYNTH_SETTINGS_rb_slice`` in ``flow/e0.mk``
   * - slice placement
     - the synthesis gates' test enables join ``scan_en``; full adders on port paths are split; register gates are cloned at the clusters of their registers; the chains are ordered by gate
     - ``flow/rb_slice/e0.mk``
   * - slice tree
     - the tree's root buffer moves to the ``clk`` pin
     - ``flow/clock_root.tcl``
   * - top placement
     - every west input's buffer stands at its pin, ``scan_in`` included
     - ``flow/monza_rb/e0.mk``
   * - top final repair
     - setup kept 100 ps in hand on the extracted wires
     - ``FINAL_SETUP_MARGIN``

Synthesis clock gates
~~~~~~~~~~~~~~~~~~~~~

Synthesis gives 211 more gates to 1,653 registers whose enables D0 left as hold multiplexers: ``u_diff``'s lengths and prefix sums, the intake's beat and lane registers, the result slots, the descriptor register and the cutter's chunk fields. Each gate holds seven or eight bits. The slice loses 142 um\ :sup:`2` at synthesis and ``u_diff`` draws 0.07 mW on the workload against D0's 0.63 mW. The worst of their enables starts at ``u_cutter.fill_next[1]`` and has +161 ps of setup slack at SS in the routed slice. Synthesis ties the test enables of its gates low, and ``flow/gate_test_enables.tcl`` connects each of them to the net that drives the written gates' ``SE`` from ``scan_en``.

Gate clones
~~~~~~~~~~~

After global placement ``flow/gate_clones.tcl`` finds every register clock gate by its cell, leaving out the SRAM gates, which drive macros alone. It groups the gate's registers into clusters no wider than 60 um (x plus y) and of at most 128 registers, with the fewest clusters that keep both limits, and puts a copy of the gate at the centre of each cluster, with the gate's clock, enable and test enable. The cluster nearest the gate keeps the gate under its own name. The FIFO's side fields and all but three synthesis gates stay in one cluster.

.. include:: e0_gate_clones.rst

Each clone's clock pin (2.3 fF) toggles at every edge, so clones cost power ahead of the gates. Clusters of at most 24 registers gave 472 clones and 417 clock buffers but 0.9 mW more a slice, and 101 clones keep the power goal.

Tree and scan order
~~~~~~~~~~~~~~~~~~~

The tree builder takes each gate and clone as a node and balances it with the ungated leaves, and the SRAM gates keep their 60 ps lead. After the tree is built ``flow/clock_root.tcl`` moves its root buffer beside the ``clk`` pin, so that no wire stands between the pin and the root in any view. The routed slice reaches its registers 226 to 251 ps after its ``clk`` pin at SS (D0 247 to 264, C0 191 to 204).

The chains are stitched by location as in D0, but all registers behind one gate or clone lie together in the order, at the place of the group's middle register. The four chains of 2,115 or 2,116 flip-flops then cross between gated branches of the tree 518 times, against 4,389 in D0 (``make e0-scan-hops``), and hold repair at FF with 10 ps found 822 endpoints short before repair against D0's 2,293.

Port paths
~~~~~~~~~~

A full adder times its sum from its own carry output (``CON`` to ``SN``), and a block's timing view leaves out arcs that start at an output pin. ``flow/port_adders.tcl`` splits each full adder on a path from an input port or to an output port of the slice into an inverting majority gate and two XOR gates. In E0 that is one adder, on ``pe_part_valid``'s path. ``make e0-port-arcs`` checks that no cell on a port path of the routed slice times one output from another.

Derivative F0
-------------

F0 is E0's design with the mend of ``eco/f0/rtl.patch`` in a narrower slice and a narrower block. Every stepping from A0 to E0 keeps A0's outline, so that each drops in where the others stand, and E0's slice, whose cells fell to 5,615 um\ :sup:`2`, fills only 49.2% of that core. F0 gives the area back. It does not drop in where A0 to E0 stand. Its goals are a slice of at most 14,300 um\ :sup:`2` and 5,700 um\ :sup:`2` of cells, a block of at most 149,000 um\ :sup:`2`, E0's power (28.70 mW a slice, 234.0 mW the block) and setup slack of at least +70 ps in the slice and +80 ps in the top. ``STEPPING = f0`` selects E0's settings and F0's own, and F0 builds under ``build/f0`` and is signed off as ``rb_slice-f0`` and ``monza_rb-f0``.

F0's RTL is D0's patched copy with ``eco/f0/rtl.patch``, which mends two faults of D0's RTL: a merge bank merges an update that reads a count of 0 only where the sequencer holds the entry open, and ``s_axis_ptr_tready`` and ``pe_part_ready`` are closed by the reset registers of their levels (see the interface's Merging and Reset). Its bench is C1's patched bench with ``eco/f0/tb.patch``, whose four tests run behind the ``reset``, ``malformed``, ``results`` and ``banks`` runs (``reset_ports``, ``strays``, ``collect_order`` and ``closes``), and ``make f0-bench-same`` holds C1's twelve runs to the logs of C1's bench. F0 synthesizes both levels with E0's settings, the top against the F0 slice's view. Sign-off proves each routed F0 level against F0's RTL. Release 1.5's F0, at commit ``829636e``, took E0's netlists instead.

.. list-table::
   :header-rows: 1

   * - step
     - F0 against E0
     - where
   * - slice outline
     - core of 3,244 sites, 175.18 x 79.92 um, sized once from E0's scan netlist with E0's own growth
     - ``SLICE_CORE_WIDTH`` in ``flow/rb_slice/f0.mk``
   * - slice synthesis
     - 75 ps of setup uncertainty in synthesis alone, in place of 35 ps
     - ``F0_SYNTH_SETTINGS_rb_slice`` in ``flow/f0.mk``
   * - slice macros
     - 16.5 um between the edges and the macro columns, in place of 18 um
     - ``MACRO_EDGE_ROOM``
   * - slice spares
     - a grid derived from the core, 10 by 5 islands
     - ``SPARE_GRID_CORE``
   * - slice clones
     - a gate is cloned where its registers spread wider than 120 um, in place of 60 um
     - ``GATE_CLONE_SPAN``
   * - slice tree
     - leaves aim at 45 ps at the registers, in place of the libraries' 32.6 ps
     - ``F0_SLICE_LOAD_RATIO`` in ``tools/tools.mk``
   * - slice port margins
     - PE outputs keep 25 ps of hold, PE inputs 15 ps
     - ``HOLD_MARGIN_PS``, ``HOLD_MARGIN_INPUT_PS``
   * - top spares and scan
     - the strip's island column at the core's east edge, and its spare flip-flops found east of the placed slices
     - ``SPARE_STRIP``, ``SCAN_EAST_OF_SLICES`` in ``flow/monza_rb/f0.mk``
   * - top tree
     - the collector's output gate on the branch of its launching registers
     - ``flow/monza_rb/gate_branches.tcl``
   * - top hold repair
     - fixes on an input past the first fork behind its buffer
     - ``flow/monza_rb/input_forks.tcl``
   * - top final repair
     - no setup margin (E0 100 ps), and 10 ps more hold on the spine's first return registers
     - ``FINAL_SETUP_MARGIN`` left out; ``constraints/monza_rb.sdc``
   * - timing in layout and views
     - each input of a gate with tied inputs timed alone, as in flat timing and sign-off
     - ``LAYOUT_TIMING_HOOK``

F0 outline
~~~~~~~~~~

The slice keeps its 296 rows (79.92 um of core, 81.00 um of die), which the top's slice pitch, the PE pins' heights and the 4 um channels fix, and only its width changes. Utilization is held to the band of 50 to 54% on the routed layout, counted as the tools count it (cells, taps and macros over the core). A core sized at exactly 54% fails that band with E0's own cells, so the core is sized for the cell ceiling:

   core area = (5,700 + 66 + 1,779) / 0.54 = 13,972 um\ :sup:`2`

with E0's 66 um\ :sup:`2` of taps and the 1,779 um\ :sup:`2` of macros. The outline script sizes a core from the scan netlist's area A\ :sub:`s` and a growth g, as for A0. F0's core was sized from E0's scan netlist (4,891.3 um\ :sup:`2`) and E0's own growth to its routed cells and taps (5,681.4 um\ :sup:`2`, g = 1.1615), so the sizing figure is (4,891.3 x 1.1615 + 1,779.0) / 13,972 = 0.5339, set to 0.533 so that rounding never takes the core under the ceiling's area. That gives 3,244 sites, a core of 175.18 x 79.92 um (14,000.1 um\ :sup:`2`) and a die of 176.26 x 81.00 um (14,276.7 um\ :sup:`2`), under the goal of 14,300 um\ :sup:`2`. In that core E0's cells read 53.3% and the ceiling 53.9%. The width is held at those 3,244 sites, so that F0's outline does not move with its own netlist. The routed F0 slice reads 53.5% with 5,642.5 um\ :sup:`2` of cells (run 027).

The macro columns stay as in A0: the FIFO pairs toward the west edge, the merge banks toward the east, each flush with the north or south edge and with its pin edge facing the logic that drives it. The room between each edge and its macro column holds the port registers and must keep the row pieces beside the macros at 14 um or more, below which they get no tap. In E0's 18 um the west strip held 464.6 um\ :sup:`2` of cells (638 flip-flops) and the east one 544.2 um\ :sup:`2` (935), which at the placement density of 0.62 need 9.4 and 11.0 um. The tap rule therefore sets the room: 14 um of row, the 2 um row halo and half a micron for the macros' grid, 16.5 um. The band between the columns narrows from 120.2 to 108.7 um, and the strips of the routed F0 slice are 37.0% (west) and 43.1% (east) full.

The block narrows by the slice's change: 2 x 0.54 + 34.0 + 4.0 + 176.256 + 4.0 = 219.336 um, a block of 219.34 x 677.97 um (148,704 um\ :sup:`2`, goal 149,000). The slices stand with 4.06 um channels and a port strip of 4.68 um, as in E0, and every pin keeps its height on both edges. The top's column could narrow to the specification's floors (30.5 um from its cells and 32 um from its wires) only where the congestion map at global route shows room, and F0's map puts the top's hottest gcells (up to 112% of their tracks) along the column's east side from 30 to 34 um over its whole height, so the column stays 34 um.

Settings that C0 fixed in A0's coordinates are derived in F0. The slice's spare grid is computed from the core: the outer islands stand 4 um in from its edges and the others at most 18.6 um apart, 10 by 5 islands (650 cells) 18.58 by 17.98 um apart, and every standard cell has its second-nearest island within 20.8 um (``make f0-check-spares-slice``). The top's strip islands stand in a column at the core's east edge, and ``flow/scan_stitch.tcl`` takes the strip's spare flip-flops as those east of the placed slices' east edge, so that they join chain 32 in one run (positions 882 to 916, as in E0).

F0 slice
~~~~~~~~

The slice's synthesis aims at 75 ps of setup uncertainty where the constraints give 35 ps. At 35 ps it meets its own estimate by 5 ps and stops, and on F0's netlist the diff's prefix sums came out at 909 ps of logic on their worst end and the slice read +50.6 ps at global route. At 75 ps they read 813 ps and the slice +72.6 ps, with 31 um\ :sup:`2` less at synthesis (run 027).

The clock network is most of what the slice's power can still give. Each clone of a register gate is a sink of the trunk, which toggles at every edge, so the slice clones a gate only where its registers spread wider than 120 um (x plus y), which leaves 24 clones, and the tree's leaves aim at a slew of 45 ps at the registers in place of the libraries' 32.6 ps, so that they are fewer and larger. With clones at 80 um and the libraries' slew the slice drew 28.87 mW against the 28.70 mW goal, its trunk ahead of the gates 350 cells and 1.82 mW; with both changes the trunk has 264 cells and 1.54 mW, and the slice draws 28.61 mW (run 027).

The slice's PE outputs keep 25 ps of hold in hand and its PE inputs 15 ps. E0's slices 4 and 5 were clocked up to 19 ps ahead of the top's own registers, and their shortest outputs (``pe_desc_data[80]`` to ``[95]``, about 172 ps from the ``clk`` pin at FF) took 24 hold buffers between the slice pins and the port buffers. F0 pads them inside the slice, and no PE output of the F0 top has a hold buffer ahead of its port buffer (``make f0-check-floorplan-top``).

Timing with tied inputs
~~~~~~~~~~~~~~~~~~~~~~~

The layout tool by default times two inputs of a gate on one net as switching together, where sign-off times each alone. E0's slice views were written with that reading, and on six bits of every slice (``pe_part_data[1]``, ``[18]``, ``[42]``, ``[91]``, ``[115]`` and ``[123]``) an AO32 gate with two inputs on one bit read 12.2 ps at FF where sign-off reads 18.7 ps. The views' hold arcs for those 48 PE inputs were up to 6.8 ps too large, and E0's views read the PE inputs' worst hold 2.4 ps below flat timing. F0's layout sessions, views and view checks read each input alone (``LAYOUT_TIMING_HOOK``), and F0's PE inputs read within 0.1 ps between the views and flat timing at SS and FF (``make f0-flat-timing``, run 027).

F0 top
~~~~~~

E0's top kept 100 ps of setup in hand on its last repair because the collector's output gate stood on another trunk than the registers that launch into ``out_data_q``, with which it shared three levels of the tree. Its paths then kept 20 ps of reconvergence credit at SS where the launchers' own branch gives 46 ps. After the tree ``flow/monza_rb/gate_branches.tcl`` finds each named gate by its instance and cell and connects its clock to the deepest net that clocks nine in ten of its launching registers, moving up while its registers are more than 10 ps later than the launchers. In F0 the tree builder hangs ``u_collect.u_out_gate`` on its launchers' branch by itself, which the script reports and keeps, so the last repair keeps no setup margin.

The top's hold repair puts fixes behind each input's buffer. ``flow/monza_rb/input_forks.tcl`` keeps the nets behind each input's buffer free of fixes up to the first that forks or drives a register or a slice, so that the fixes stand on the branches that need them. In release 1.5's F0 top, ``s_axis_ptr_tvalid`` drove a single AND gate behind its buffer, whose output fed both ``u_ingress.flags_q[2]``, clocked 41 ps after the mean arrival at FF, and the enable of the spine's root clock gate; three hold buffers (62 ps) ahead of that gate had left the enable's setup at +78.9 ps in sign-off against the goal of +80, and the rule moved them onto the branches (9 nets kept free, run 026). The rule stops at a fork. In the mended RTL, ``s_axis_ptr_tvalid``'s buffer drives two AND gates: one toward ``u_ingress.flags_q[1]`` and ``flags_q[2]``, the other toward ``u_dispatch.slice_q`` and the root gate's enable. The final repair put three hold buffers on that fork's net, ahead of both branches: 88.8 ps at SS and 45.5 ps at FF, where the branches keep 28.6 and 17.5 ps of hold with them. The paths from ``s_axis_ptr_tvalid`` through them to ``u_ingress.flags_q[1]`` and ``ready_q`` are the top's two worst in sign-off, +83.3 and +90.9 ps at SS, and the next is a collector path at +132.7 ps. The top laid out before the header slot's change, with no buffer ahead of ``s_axis_ptr_tvalid``'s first fork, read +110.2 ps. Fifteen inputs of F0's routed top carry hold buffers ahead of their first fork, and only ``s_axis_ptr_tvalid``'s bind the top's setup (``make f0-input-forks``, run 028).

The same final repair, with both corners in one session, reads the slices' results into the spine's first return registers (``u_spine.g_back[n].tap_result_q``) about 10 ps better at FF than sign-off does. The first top on the mended RTL held by -1.6 ps at FF on ``u_slice5/res_data[56]`` into ``g_back[5].tap_result_q[56]``. In F0's layout mode those registers keep 10 ps more hold uncertainty (``constraints/monza_rb.sdc``), which the repair pads on the return paths alone (4,389 hold buffers against 3,922), and the top holds by +4.1 ps (run 027).

F0 supply
~~~~~~~~~

The top's drop grows with the power density times the square of the pitch between bumps of one net. The block's density rises from 1.48 W/mm\ :sup:`2` in E0 (233.9 mW over 0.1585 mm\ :sup:`2`) to 1.57 W/mm\ :sup:`2` in F0 (233.2 mW over 0.1487 mm\ :sup:`2`), so E0's 1.14% at a pitch of 45 um becomes about 1.21%, inside the top's 2.25%. A pitch of 60 um would still read about 2.15%, too close to the limit for a plan that rests on the SRAMs' estimated power, so F0 keeps the pitch of 45 um, the first ``VDD`` bump at (22.5, 22.5) um and the 20 um pads. The narrower block still holds five columns of 15 bumps, the easternmost 16.8 um from its east edge. ``make f0-bumps`` places them on F0's routed M9 straps (``signoff/monza_rb_f0.bumps.toml``), and sign-off reads 1.23% on ``VDD`` and 1.12% on ``VSS`` in the top and 0.46% and 0.37% in the slice (run 027).

F0 figures
~~~~~~~~~~

.. list-table:: E0 (run 025), release 1.5's F0 on E0's netlists (run 026) and F0 on the mended RTL (run 027), sign-off figures
   :header-rows: 1

   * - figure
     - E0
     - F0, run 026
     - F0, run 027
     - F0 goal
   * - slice die
     - 15,444.6 um\ :sup:`2`
     - 14,276.7 um\ :sup:`2`
     - 14,276.7 um\ :sup:`2`
     - at most 14,300
   * - slice cells, utilization
     - 5,615.4 um\ :sup:`2`, 49.2%
     - 5,624.7 um\ :sup:`2`, 53.4%
     - 5,642.5 um\ :sup:`2`, 53.5%
     - at most 5,700; 50 to 54%
   * - slice setup at SS, hold at FF
     - +82.1 ps, +7.4 ps
     - +100.4 ps, +7.6 ps
     - +90.1 ps, +7.2 ps
     - at least +70 ps
   * - slice power on the workload at TT
     - 28.67 mW
     - 28.42 mW
     - 28.61 mW
     - at most 28.70
   * - block die
     - 158,478.7 um\ :sup:`2`
     - 148,703.7 um\ :sup:`2`
     - 148,703.7 um\ :sup:`2`
     - at most 149,000
   * - top setup at SS, hold at FF
     - +100.8 ps, +1.9 ps
     - +100.5 ps, +4.3 ps
     - +83.3 ps, +4.1 ps
     - at least +80 ps
   * - block power, the top's own
     - 233.86 mW, 4.494 mW
     - 231.67 mW, 4.341 mW
     - 233.19 mW, 4.286 mW
     - at most 234.0; 4.40
   * - IR drop, top and slice
     - 1.14%, 0.37%
     - 1.22%, 0.46%
     - 1.23%, 0.46%
     - 2.25%, 0.75%

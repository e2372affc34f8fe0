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
     - planned size
   * - top
     - ``monza_rb``
     - 1
     - 15,000 cells
   * - slice
     - ``rb_slice``
     - ``u_slice0`` (north) to ``u_slice7`` (south)
     - 26,000 cells and 7 SRAMs (plan: 8)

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

A partial adds 1 to the count and its value to the sum. A close subtracts the row's chunk count N. Before the close the count is the number of partials added, between 1 and N, and after it the count is between 1 - N and 0, reaching 0 exactly when every partial is in. An update that leaves the count at 0 therefore completes the row without a separate close flag, and an update that reads a count of 0 is the row's first and writes its tag. The count is kept modulo 2\ :sup:`28`, which is exact for rows of up to 2\ :sup:`28` - 1 chunks. That is the longest row that the block merges. Only a row of more than 2\ :sup:`32` - 32 nonzeros at C = 16 is longer.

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

The workload figure counts descriptors issued by all slices per thousand cycles after the pipeline has primed and before it flushes (VERTIPH, a visual language for streamed FPGA image processing, section 2.1.3), with rows of four to eight chunks. The limit is 7,600.

Floorplan
---------

The block is a rectangle. The slices stand in a column against the east edge, ``u_slice0`` at the north, with channels of 4 um between them (10 um at most). The top logic and the spine take a 34 um column along the west edge, with the ingress and results pins at its middle, so that the spine's root sits at the middle and every slice is the same number of stages away. Each slice's PE pins lie on the block's east edge within that slice's height, and the top leaves them unbuffered, since they run straight into the slice's registered ports across the edge.

Slice outline
~~~~~~~~~~~~~

A slice is 296 rows (79.92 um) tall, which sets the block's height, and as wide as its area needs. Utilization is counted as the tools count it: standard cells, taps and macros over the core area, without fill and decap. The core is sized from the scan netlist's cell area A\ :sub:`s` (each flip-flop counted as its scan twin), the growth g that the tree and repair add (8 to 24% on this kit, taken as 15%) and the macro area A\ :sub:`m`:

   core area = (A\ :sub:`s` x g + A\ :sub:`m`) / 0.54

The macros are four FIFO macros of 8.36 x 28.0 um and three merge macros of 8.36 x 33.6 um, 1,779 um\ :sup:`2` in all. The FIFO macros sit toward the west edge and the merge macros toward the east edge, in back-to-back pairs flush with the north and south edges, each with its pin edge facing the logic that drives it. The band across the middle stays free of macros for the 256-bit beat path and the PE paths. An 18 um strip between each macro column and the outline keeps the port registers near their pins, and keeps the row pieces there above the 14 um below which they get no tap.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first layout (run 004)
   * - slice cells after synthesis
     - 26,000
     - 38,157
   * - scan cell area
     - 3,640 um\ :sup:`2`
     - 6,315 um\ :sup:`2`
   * - slice core
     - 145 x 80 um
     - 214.49 x 79.92 um
   * - block outline
     - 185 x 670 um
     - 254.65 x 677.97 um

The slice's netlist is half again as large as planned, because the merge banks keep their queues, the row number and three forwarding copies in flip-flops, and each of about 9,000 flip-flops needs an inverter behind its QN-only output. The outline is re-derived from the netlist at RTL freeze.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Slices route signals on M1 to M6 and the top on M1 to M7, with the router starting at M2 above the cells' own M1 pins and rails. A slice's grid has M1 and M2 rails, M5 and M6 straps and M7 straps, which are its supply pins. The top's grid lands M8 and M9 on them and feeds the top column down to M1. The 3% IR-drop limit is shared out as 2.25% for the top, from the chip's bumps to the slice pins, and 0.75% for the slice, from its pins to its cells, because the two drops add.

The block is fed from a bump array over its whole area, VDD and VSS alternating in both directions at a pitch of 45 um, the first bump VDD at (22.5, 22.5) um, each with a 20 um pad on the M9 straps of its net. The top's drop grows with the power density times the square of the pitch between bumps of one net. The measured density is 1.85 W/mm\ :sup:`2` (292 mW over 0.158 mm\ :sup:`2`, run 013), below the 3 W/mm\ :sup:`2` for which the pitch was chosen. The top's drop from this map is 1.42% on VDD and 1.37% on VSS (run 014). The integration notes state the map for the package plan, and ``scripts/bump_sources.py`` turns it into sign-off's feed points on the routed M9 straps.

Slice port budgets
------------------

The slice's west ports face the spine's tap registers, which sit in the top column beside the slice, within about 40 um of the slice's pins. A tap register's clock-to-output and that wire take under 150 ps at SS, so the slice keeps 300 ps outside for its west inputs and outputs, which leaves 876 ps inside less uncertainty and derate. The PE ports run straight from the slice's pins to the block's east edge, so they keep the block's 470 ps. In ``shift`` every port has half the period outside.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the slice (``func``)
     - driver and load
   * - ``sp_*``, ``res_*``, ``status_*``, ``rst_n``, scan
     - 0 to 300 ps
     - BUFx4_ASAP7_75t_L, 10 fF
   * - ``pe_*``
     - 0 to 470 ps
     - BUFx4_ASAP7_75t_L, 10 fF

Scan and clock gating
---------------------

Scan is full, with SDFH flip-flops (QN only, so a chain inverts at every stage), four chains a level balanced within one flip-flop, and a buffered ``scan_en`` tree. The layout swaps every DFFHQN for its SDFH twin after the floorplan and stitches the chains by location after global placement. At the top, each chain runs from ``scan_in[j]`` through the eight slices' chain j in order and then through the top's own flip-flops to ``scan_out[j]``, so that the top's segment, not the south slice, drives the port at the middle of the west edge. Clock gates are ICG cells behind ``rb_clock_gate``, with the test enable driven by ``scan_en``. The SRAM wrappers gate each macro's read and write clocks by their enables, because the macros' Liberty charges 1.345 pJ on every clock edge.

Clock tree and timing
---------------------

Each slice builds its own tree from its ``clk`` pin, and the top's tree starts at the ``clk`` pin on the west edge and reaches the eight slice clock pins and the top's own registers, allowing for each slice's insertion delay from its timing view. Both levels build their trees to a transition of at most 60 ps at the typical corner (about 85 ps at SS), which is the sign-off bar on ASAP7 and also meets B0's 110 ps, because B0 freezes the tree.

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets, 10% on the macros, whose only timing view is typical, and 35 ps setup and 5 ps hold uncertainty (10 ps in B0). Cells are LVT, with SLVT on at most 25% of them.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Write data, write address and read address reach the macros straight from registers, so hold at a macro pin is the launching register's clock-to-output against the macro's hold. With the macro's 50 ps hold derated by 10%, B0's 10 ps uncertainty and about 25 ps of minimum clock-to-output for a DFFHQN at FF, the macro clock must arrive at least 55 + 10 - 25 = 40 ps before the clock of the registers that drive it. The tree therefore hangs each macro's clock gate ahead of the register leaves, for an advance of 40 to 60 ps. The same advance gives the read path 40 ps more, and costs the write path 40 ps, which its single register stage leaves room for. The advance is sized for B0 in A0, because B0 cannot change the tree.

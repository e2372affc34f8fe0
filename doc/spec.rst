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
     - 26,000 cells and 8 SRAMs

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, and one reset, ``rst_n``. The top synchronizes ``rst_n`` in two stages in ``rb_reset_sync``, which ``test_mode`` bypasses, and sends a registered synchronous reset to each slice. Each slice registers its ``rst_n`` pin once more. All other flip-flops have a synchronous reset or none, because ASAP7's scan flip-flops have no asynchronous reset.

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
     - running offset, cut selection, one chunk a cycle; holds the FIFO while a beat holds more cuts
   * - ``rb_desc_seq``
     - descriptor register, credit counter, occupancy bits, entry allocation, close operations
   * - ``rb_merge_intake``
     - partial port register, row to bank and entry, stray check, per-bank queues
   * - ``rb_merge_bank``
     - ``rb_sram_128x64``, ``rb_fp32_add``, forwarding, completion, sweep after reset
   * - ``rb_result_queue``
     - merged rows of the banks to the top, with credits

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
     - four banks: at most (m + 1)/m operations a descriptor spread over four banks
   * - results port
     - one record a split row, two records a beat
     - 2m descriptors a cycle for the block, so rows of fewer than four chunks are held by the port
   * - partial port
     - two partials a beat when they fall in different banks
     - one beat a cycle

Rows of four to eight chunks therefore run at the cutter's rate. Light rows (under C nonzeros) are held by the ingress at 7.1 rows a cycle, and so give 7.1 x (rows' nonzeros / C) descriptors a cycle at most. With fewer than four banks, closes compete with partials for slots. Light split rows then run below one descriptor a cycle: rows of 15 nonzeros at C = 16 give 28 partials and 14 closes for 15 chunks, which two banks take in 21 cycles (0.71 descriptors a cycle) when no close rides with a partial.

The workload figure counts descriptors issued by all slices per thousand cycles after the pipeline has primed and before it flushes (VERTIPH, a visual language for streamed FPGA image processing, section 2.1.3), with rows of four to eight chunks. The limit is 7,600.

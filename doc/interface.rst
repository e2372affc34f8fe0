Monza-RB interface
==================

Monza-RB takes a CSR row-pointer stream on one AXI4-Stream port, cuts each range into chunks of C nonzeros for eight PE clusters, and merges the partial sums of the rows that a cut splits. This document gives what is seen at the block's ports, fully enough to verify from. All ports are synchronous to ``clk`` except ``rst_n``. Bit 0 is the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - west
     - bypasses the reset synchronizer, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - west
     - scan chain inputs, bit k for chain k
   * - ``scan_out``
     - out
     - 36
     - west
     - scan chain outputs, bit k for chain k
   * - ``s_axis_ptr_tdata``
     - in
     - 256
     - west
     - configuration or eight row pointers
   * - ``s_axis_ptr_tvalid``
     - in
     - 1
     - west
     -
   * - ``s_axis_ptr_tready``
     - out
     - 1
     - west
     -
   * - ``s_axis_ptr_tlast``
     - in
     - 1
     - west
     - last beat of a range packet
   * - ``s_axis_ptr_tuser``
     - in
     - 1
     - west
     - marks the configuration beat
   * - ``m_axis_res_tdata``
     - out
     - 128
     - west
     - two result records
   * - ``m_axis_res_tvalid``
     - out
     - 1
     - west
     -
   * - ``m_axis_res_tready``
     - in
     - 1
     - west
     -
   * - ``m_axis_res_tlast``
     - out
     - 1
     - west
     - closing beat of a result packet
   * - ``m_axis_res_tkeep``
     - out
     - 16
     - west
     - 0xFFFF, 0x00FF or 0x0000
   * - ``status_flags``
     - out
     - 6
     - west
     - sticky error flags
   * - ``pe<n>_desc_data``
     - out
     - 96
     - east
     - descriptor for PE cluster n (n = 0 to 7)
   * - ``pe<n>_desc_valid``
     - out
     - 1
     - east
     -
   * - ``pe<n>_desc_credit``
     - in
     - 1
     - east
     - one descriptor credit returned per cycle high
   * - ``pe<n>_part_data``
     - in
     - 128
     - east
     - two partials
   * - ``pe<n>_part_keep``
     - in
     - 2
     - east
     - bit i marks partial i as present
   * - ``pe<n>_part_valid``
     - in
     - 1
     - east
     -
   * - ``pe<n>_part_ready``
     - out
     - 1
     - east
     -

Every port is registered inside the block. Each PE port passes through exactly one buffer of the top on its way to or from its slice. These buffers stand in a port strip along the east edge, each at its pin's height, so a PE port is driven or loaded by a buffer of the top and not by the slice. The block's timing views give each buffer's drive and pin capacitance. Between transfers, ``pe<n>_desc_data``, ``m_axis_res_tdata``, ``m_axis_res_tkeep`` and ``m_axis_res_tlast`` hold the values of the last descriptor or beat sent, and before the first one after reset they are undefined. ``s_axis_ptr``, ``m_axis_res`` and ``pe<n>_part`` follow AXI4-Stream rules: a transfer takes place at a rising edge of ``clk`` where valid and ready are both high, and a source never withdraws valid before its transfer.

Range packets
-------------

A range packet is one configuration beat (``tuser`` = 1) followed by pointer beats (``tuser`` = 0). The last pointer beat has ``tlast`` = 1. ``tuser`` is read only on the first beat of a packet; on later beats it is ignored.

.. list-table:: Configuration beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``first_row``
     - row number of the first row of the range
   * - 63:32
     - ``row_count``
     - N, the number of rows, 1 or more
   * - 95:64
     - ``result_base``
     - byte address of row 0 of the result vector
   * - 102:96
     - ``chunk_size``
     - C, 16 to 64 nonzeros
   * - 255:103
     - 
     - ignored

The pointer beats carry ``row_ptr[first_row]`` to ``row_ptr[first_row + N]``, that is N + 1 pointers, eight 32-bit pointers a beat, lane i in bits 32i + 31 to 32i. Pointer k of the range (k = 0 to N) is lane k mod 8 of pointer beat k div 8. Lanes past pointer N are ignored. Row p of the range (p = 1 to N) is row number ``first_row + p - 1`` (modulo 2\ :sup:`32`) and holds ``row_ptr[k] - row_ptr[k-1]`` nonzeros, with k = p. Pointers are compared as unsigned numbers. If a pointer is lower than the one before it, the row holds 0 nonzeros and ``status_flags[3]`` is set. Pointers are nonzero indices, and a chunk's nonzero start is counted from them.

A range ends at the beat with ``tlast`` or at the beat that carries pointer N, whichever comes first. Beats after pointer N are accepted and dropped up to and including the beat with ``tlast``.

``s_axis_ptr_tready`` is low for one cycle after the first beat of every packet, while it is decoded, whether or not that beat has ``tuser`` = 1, and for one cycle after the eighth pointer beat of each stripe that the range continues past, while the next stripe's header is sent. The header of stripe 0 goes out with the range's first pointer beat, so it costs no cycle. Beats that are dropped are accepted one a cycle: those after pointer N, and those after the first beat of a rejected packet or of a packet whose first beat has ``tuser`` = 0.

Stripes and slices
------------------

A range is cut into stripes of 64 pointers: stripe s holds pointers 64s to 64s + 63, which is eight pointer beats. Stripe 0 therefore holds rows 1 to 63, and stripe s > 0 holds rows 64s to 64s + 63. The last stripe of a range holds what remains. Stripe s goes to slice s mod 8, and descriptors of slice n leave on ``pe<n>_desc``, so the port of every descriptor is known from its rows. The order of stripes into the slices is strict: a slice that cannot take its next stripe holds the ingress.

Chunks
------

Chunks are cut inside each stripe. Let the rows of a stripe hold their nonzeros at positions counted from 0 at the stripe's first nonzero, so that a row holds positions s\ :sub:`r` to e\ :sub:`r` - 1. Chunk j of the stripe holds positions jC to jC + C - 1.

- A row with nonzeros belongs to every chunk that holds one of its positions. It is a split row when it belongs to more than one chunk.
- A row with no nonzeros belongs to chunk floor(s\ :sub:`r` / C). An empty row that starts exactly at a cut therefore belongs to the chunk after the cut.
- Every chunk but the last of a stripe holds exactly C nonzeros. The last chunk holds the rest, which is between 0 and C - 1. It is issued only if some row belongs to it, so a stripe whose rows end exactly at a cut issues no last chunk, and a stripe of empty rows, or one that ends in empty rows after a cut, issues a descriptor with a count of 0 that spans those rows. The PE cluster must accept such a descriptor and write 0 for each of its rows.

Chunks are issued in order of j, one a cycle at most.

Descriptors
-----------

.. list-table:: Descriptor (``pe<n>_desc_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``nz_start``
     - nonzero index of the chunk's first nonzero: the stripe's first pointer plus jC
   * - 63:32
     - ``first_row``
     - row number of the chunk's first row
   * - 70:64
     - ``nz_count``
     - nonzeros in the chunk, 0 to 64
   * - 77:71
     - ``row_span``
     - rows that belong to the chunk, 1 to 64
   * - 78
     - ``first_split``
     - the chunk's first row is a split row
   * - 79
     - ``last_split``
     - the chunk's last row is a split row
   * - 95:80
     - ``sequence``
     - descriptors sent on this port since reset, modulo 65,536, so that the PE cluster can tell that none was lost; the first is 0

The stripe's first pointer is pointer 64s - 1 of the range for s > 0, and pointer 0 for stripe 0. Where a negative difference was clamped, ``nz_start`` counts the clamped lengths from that pointer. Where ``row_span`` is 1 and the row is split, both flags are set and the chunk gives one partial.

For each chunk, the PE cluster returns one partial for each of its split rows: for the first row if ``first_split`` is set, and for the last row if ``last_split`` is set and ``row_span`` is more than 1. A partial is the FP32 sum of the products in the row's part of the chunk. The PE cluster finishes every other row of the chunk by itself.

Descriptor credits
------------------

Each slice holds 16 descriptor credits after reset. A descriptor costs one credit, and each cycle with ``pe<n>_desc_credit`` high returns one. The PE cluster must never hold more than 16 credits' worth of descriptors, and must not return a credit that it has not been given. The PE clusters are reset with the block, so credits restart at 16 after every reset.

In stepping C1 each slice holds 32 descriptor credits after reset, for PE clusters with a 32-entry descriptor queue. The PE cluster must then never hold more than 32 credits' worth of descriptors, and credits restart at 32 after every reset. A slice issues no descriptor while it holds no credit, so with 32 descriptors outstanding on a port and no credit returned, the 33rd waits until a credit comes back. Every other figure of this document is the same in C1.

Latency
-------

A pointer beat that completes a chunk, accepted at rising edge t when the slice is otherwise idle and holds a descriptor credit, gives that chunk's descriptor with ``pe<n>_desc_valid`` high for exactly the cycle that ends at rising edge t + 11. This figure is the same on every port and for every slice. A stripe's last beat completes its last chunk as well. A beat that completes several chunks gives one descriptor a cycle, the first at t + 11.

The figure holds when the slice's FIFO, cutter and sequencer hold nothing older, a credit is available, the entry of a new split row is free, and the bank of a split row that the chunk ends has room in its close queue. Otherwise the descriptor waits for those, and descriptors of one slice never overtake each other. A close queue holds four closes and has room while at least two of them are free. A close waits for a cycle in which its bank has no partial waiting, unless it leaves with a partial of its own row, so the queue fills while the bank takes a partial of other rows every cycle. The beats of one slice pass its cutter in order, each for one cycle for every chunk that it completes and for at least one cycle. A beat that completes k chunks therefore delays every later beat of its slice by k - 1 cycles, until a gap in that slice's beats takes the delay up. With beats back to back, for example, the beats behind one that completes three chunks give their descriptors at t + 13 from their own accepting edges.

Partials
--------

.. list-table:: Partial beat (``pe<n>_part_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - value 0
     - FP32 partial of lane 0
   * - 63:32
     - row 0
     - row number of lane 0
   * - 95:64
     - value 1
     - FP32 partial of lane 1
   * - 127:96
     - row 1
     - row number of lane 1

``pe<n>_part_keep`` bit i marks lane i as present. A beat with keep 0 is accepted and merges nothing. A row's partials may be returned in any order and any time after its descriptors. A PE cluster must return each partial without waiting for a later descriptor, because the first chunk of a split row, and every descriptor behind it, waits until the older row in its entry completes.

Merging
-------

Each slice has ``NUM_BANKS`` merge banks (3 in this design) of 128 entries. The bank, entry and check tag of row p of the range come from its position p (the slice bits p[8:6] are left out, since they are the same for every row of a slice):

.. list-table::
   :header-rows: 1

   * - banks
     - bank
     - entry
     - tag
   * - 4
     - p[1:0]
     - {p[11:9], p[5:2]}
     - p[15:12]
   * - 3
     - p[5:0] mod 3
     - {p[10:9], p[5:0] div 3}
     - p[14:11]
   * - 2
     - p[0]
     - {p[10:9], p[5:1]}
     - p[14:11]

The sequencer marks a split row's entry open when it issues the row's first chunk. It does not issue that chunk while the entry is still open for an older row, and descriptors behind it wait too. When it issues the row's last chunk it sends the bank a close operation with the number of chunks of the row. A row is complete when the close has been applied and one partial for each of its chunks has been added, whichever comes last. The operation that completes it sends the merged row to the results path and frees the entry.

A row's partials are added in the order in which they enter its bank. Within one partial beat lane 0 enters before lane 1, and beats enter in the order of their transfers. The sum starts at +0.0, so a row with partials a, b and c merges to ((+0.0 + a) + b) + c.

FP32 addition is IEEE 754 binary32 with rounding to nearest, ties to even, with these exceptions. A subnormal input is taken as a zero of the same sign, and a subnormal result is returned as a zero of the same sign. Any NaN input, and the sum of infinities of opposite sign, give the quiet NaN 0x7FC00000. A finite result too large for binary32 gives an infinity of its sign. The sum of two zeros of opposite sign is +0.0.

A partial is a stray, and is dropped and sets ``status_flags[4]``, when its row belongs to another slice's stripes (p[8:6] differs from the slice's number), when its entry is not open as the partial enters the slice, or when its bank finds the entry holding a row with another tag.

The tag is written by the first update of an entry, which is a partial or the row's close. A stray partial whose entry is still open as it enters the slice passes the intake's check and is queued to its bank, where it can reach the entry up to about ten cycles after the last partial of the entry's row has freed it. A0 to E0 take every update that reads a count of 0 as the entry's first, so such a partial is merged into the freed entry without setting ``status_flags[4]``. Its range drains, and the next row to open that entry takes the stray's value into its sum or, with another tag, has its own partials dropped and its range does not drain until reset. In F0 a partial that reads a count of 0 is merged only while the sequencer holds the entry open for a row and no update ahead of it in the bank's loop has just freed the entry, and is otherwise dropped as a stray. A partial that reaches its entry after the entry's row has completed is then dropped with ``status_flags[4]`` as long as the entry has not opened again, and the next range runs exactly.

In every stepping a wrong tag is seen only once the entry's own row has had an update. A stray partial (one with another tag, or an older row's partial after its entry has opened for a newer row) that reaches an open entry before the row's first update is taken as that entry's first update. The row's own partials and close are then dropped as strays and set ``status_flags[4]``, the row does not complete, and the range does not drain until reset. A PE cluster that returns only the partials that its descriptors ask for never meets these cases.

Each bank takes one operation a cycle. Partials are taken first, in arrival order. A close takes a cycle in which its bank has no partial waiting, or is applied together with a partial of the same row that finds the close waiting. A second operation on the same entry waits at least one cycle after the first, so one row merges at most one partial every two cycles. When both lanes of a beat go to the same bank, lane 1 enters one cycle after lane 0.

Results
-------

Each accepted range gives one result packet on ``m_axis_res``. It holds one 64-bit record for each split row of the range, and ends with a closing beat.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - record beat
     - closing beat
   * - 31:0
     - sum of record 0 (FP32)
     - number of records in the packet
   * - 63:32
     - address of record 0
     - 0
   * - 95:64
     - sum of record 1
     - 0
   * - 127:96
     - address of record 1
     - 0
   * - ``tkeep``
     - 0xFFFF, or 0x00FF with one record
     - 0x0000
   * - ``tlast``
     - 0
     - 1

The address is ``result_base + 4 x row`` (modulo 2\ :sup:`32`). A beat with one record carries zeros in bits 127:64. Records of rows that share a merge bank come in the order in which the rows complete. Records of different banks and of different slices come in no fixed order. The collector takes merged rows from up to two slices a cycle, in round robin starting after the last slice taken, and sends a beat with one record when only one is ready. The closing beat is sent once every slice and the collector hold nothing of the range.

A range with no split row gives a packet of only the closing beat, with a count of 0. A rejected configuration gives no packet.

Configuration and drain
-----------------------

A configuration beat is accepted only when the previous range has drained: every stripe has been dispatched, every slice is idle (FIFO, cutter, sequencer, open entries, close queues, merge banks and result queue all empty), every FIFO credit is back, the collector is empty and the previous packet's closing beat has been sent. ``s_axis_ptr_tready`` is low until then. The ingress clears its range state at the edge at which the closing beat transfers, and its ready register rises one edge later, so ``s_axis_ptr_tready`` is first high in the second cycle after that transfer and a configuration beat that waits is accepted at the second edge after it. A partial beat, even one with keep 0 or with stray partials alone, keeps its slice from being idle for at least the cycle in which the slice takes it in. It can therefore take ``s_axis_ptr_tready`` low at the fifth edge after its transfer, between ranges too, for a cycle for each such beat. Entries still open wait for their partials, so a late partial of range A is always merged and written with A's ``result_base``.

Malformed input
---------------

.. list-table:: Status flags (``status_flags``), sticky until reset (C1: until the next configuration beat)
   :header-rows: 1

   * - bit
     - set when
     - what happens
   * - 0
     - C outside 16 to 64, N = 0, or ``tlast`` on the configuration beat
     - the range is rejected and its beats are dropped up to ``tlast``; no packet
   * - 1
     - ``tlast`` before pointer N
     - the range ends at that beat; its last stripe ends there
   * - 2
     - a beat after pointer N is accepted
     - dropped up to ``tlast``
   * - 3
     - a pointer lower than the one before it
     - that row holds 0 nonzeros
   * - 4
     - a stray partial (see Merging)
     - the partial is dropped
   * - 5
     - a packet whose first beat has ``tuser`` = 0
     - the packet is dropped up to ``tlast``

Flags 1 and 2 are set at the edge that accepts the beat, and flags 0, 3 and 5 at the edge after that. Flag 4 is set at the fifth edge after the transfer of the partial's beat at the earliest, and later for a partial that its bank drops.

In stepping C1 the flags belong to the range in flight. The rising edge at which a configuration beat is accepted clears every flag, and a flag whose condition is met in the cycle that ends at that edge is set at the same edge, so it stays set. A configuration beat's own flag (bit 0) is set one edge after the clear, so it belongs to its range and is kept. Flags set during a range stay set until the next configuration beat is accepted or reset, so software reads the flags of the range in flight without resetting the block. A packet whose first beat has ``tuser`` = 0 is no configuration beat and clears nothing. A0, B0, the 1 GHz grade and C0 keep every flag until reset.

After any of these the next good range runs exactly, except after the stray partials that Merging names as taken into an entry. A configuration beat with ``tuser`` = 1 that arrives inside a packet is taken as a pointer beat, since only a packet's first beat is a configuration.

Reset
-----

The block has one clock domain and one reset. ``rst_n`` is synchronized in two stages (bypassed when ``test_mode`` is 1), and every flip-flop is reset synchronously from there. If ``rst_n`` is first sampled low at edge r, the top's flip-flops take reset at edge r + 2 and the slices' at edge r + 4 (r and r + 2 with ``test_mode`` high), so ``rst_n`` must be held low for at least five cycles. At power-up the outputs are unknown until then. Each port is closed from the edge that the table below gives, and takes no transfer from that edge on until it opens after reset. ``status_flags`` is 0 from the top's reset edge until a transfer sets a flag. A reset in mid-traffic drops every beat, descriptor, partial and record in flight, and the result packet in progress ends without its closing beat. Descriptor credits restart at 16, and at 32 from C1 on.

.. list-table:: Edge from which each port is closed, with ``rst_n`` first sampled low at edge r (``test_mode`` high in parentheses)
   :header-rows: 1

   * - port
     - A0 to E0
     - F0
   * - ``s_axis_ptr``
     - r + 3 (r + 1)
     - r + 2 (r + 1)
   * - ``pe<n>_part``
     - r + 5 (r + 3)
     - r + 4 (r + 2)
   * - ``m_axis_res``
     - r + 3 (r + 1)
     - r + 3 (r + 1)
   * - ``pe<n>_desc``
     - r + 5 (r + 3)
     - r + 5 (r + 3)

In A0 to E0 ``s_axis_ptr_tready`` and ``pe<n>_part_ready`` are registers that clear at the edge at which their level takes reset, so a beat can still transfer at that edge and is dropped. F0 gates ``s_axis_ptr_tready`` with the synchronizer's second stage and ``pe<n>_part_ready`` with the slice's reset register, which closes each input port at its level's reset edge. With ``test_mode`` high the top takes ``rst_n`` straight from the pin at edge r, which no register sees earlier, so in every stepping a pointer beat offered in the cycle that ends at r still transfers at r and is dropped.

The merge macros are not reset, so each bank writes every entry free after reset before the slice accepts a partial.

Let t\ :sub:`0` be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. ``pe<n>_part_ready`` is first high in the cycle that ends at edge t\ :sub:`0` + 134, and ``s_axis_ptr_tready`` in the cycle that ends at edge t\ :sub:`0` + 137. With ``test_mode`` high the synchronizer is bypassed and both figures are two cycles earlier. A beat offered from the first cycle after reset is accepted at that edge.

Scan
----

The block has 36 scan chains, which exist in the routed netlist alone. In the RTL ``scan_in`` is unused and ``scan_out`` is 0. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 are the slices' own: chain 4n + j is chain j of slice n (n = 0 to 7, j = 0 to 3) and holds no flip-flop of the top. Chains 32 to 35 hold the top's own flip-flops, every one of them except the reset synchronizer's two stages. Every scan port passes through a buffer of the top.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - flip-flops
     - length
     - pins on the west edge
   * - 0 to 3
     - 3:0
     - ``u_slice0``
     - about 2,100 each
     - within slice 0's height
   * - 4 to 7
     - 7:4
     - ``u_slice1``
     - about 2,100 each
     - within slice 1's height
   * - 8 to 11
     - 11:8
     - ``u_slice2``
     - about 2,100 each
     - within slice 2's height
   * - 12 to 15
     - 15:12
     - ``u_slice3``
     - about 2,100 each
     - within slice 3's height
   * - 16 to 19
     - 19:16
     - ``u_slice4``
     - about 2,100 each
     - within slice 4's height
   * - 20 to 23
     - 23:20
     - ``u_slice5``
     - about 2,100 each
     - within slice 5's height
   * - 24 to 27
     - 27:24
     - ``u_slice6``
     - about 2,100 each
     - within slice 6's height
   * - 28 to 31
     - 31:28
     - ``u_slice7``
     - about 2,100 each
     - within slice 7's height
   * - 32 to 35
     - 35:32
     - the top's
     - about 1,750 each
     - beside ``scan_en`` and ``test_mode``, north of the ingress pins

Slice n's height is the span of ``u_slice<n>`` on the block's y axis, slice 0 at the north, as for the PE ports of cluster n. The four chains of a level are balanced within one flip-flop. The exact length of each chain follows from the routed netlist.

While ``scan_en`` is 1, every rising edge of ``clk`` moves all 36 chains one stage toward ``scan_out``. ``scan_out[k]`` then shows the bit that entered ``scan_in[k]`` L edges earlier, where L is the length of chain k, inverted when L is odd, because the scan flip-flops have only an inverted output. The chains shift together, so a load or unload takes as many edges as the longest chain.

``test_mode`` is 1 for the whole of a scan test, shift and capture. It bypasses the reset synchronizer, whose two stages are on no chain, so ``rst_n`` reaches the top's reset registers directly in a capture cycle. In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored.

Sequences that meet on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two partials of one beat in one bank
     - lane 0 is added first; lane 1 enters the bank one cycle later
   * - two partials of one row
     - added in the order in which they enter the bank, the second at least two cycles after the first
   * - first chunk of a split row whose entry is open for an older row
     - the descriptor, and every later one of that slice, waits until the older row completes
   * - a close and a partial of one row
     - either order; the row completes with whichever comes last
   * - a close and partials of other rows in one bank
     - partials first; the close takes the first cycle in which the bank has no partial waiting
   * - merged rows of several slices
     - up to two a cycle, round robin; no fixed order between slices
   * - a configuration beat while a range is open
     - not accepted until the range has drained
   * - a beat with ``tuser`` = 1 inside a packet
     - taken as a pointer beat
   * - reset in mid-traffic
     - all in flight is dropped; credits restart; the figures above hold after it

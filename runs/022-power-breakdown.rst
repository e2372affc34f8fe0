022: where C1's power goes
==========================

Run 022 reads sign-off's power check of C1's routed levels, the whole ``rb_slice-c1`` and
``monza_rb-c1`` runs of run 021 with ``--release`` (SIGNOFF PASS), before any RTL of stepping
D0 is written. The workload is the bench's ``test=workload`` run in mode ``func`` at TT,
3,206 cycles at 1.176 ns (3,770.3 ns), and every pin's activity comes from that run on the
routed netlist. ``scripts/power_breakdown.py RUN LEVEL`` sums ``power/instances.tsv`` by
unit and by register group, puts each clock buffer's power on the registers and macros
below it, and reads each flip-flop's output changes from ``activity/activity.tcl``.
Synthesized gates carry no hierarchical name, so they go with the unit whose first named
register or macro their output reaches.

By group
--------

.. list-table:: power at TT on the workload, mW
   :header-rows: 1

   * - group
     - ``rb_slice-c1``
     - ``monza_rb-c1``, top's own
   * - clock
     - 3.638
     - 1.441
   * - sequential
     - 9.478
     - 1.642
   * - combinational
     - 1.924
     - 1.292
   * - macro, Liberty
     - 7.081
     - (eight slices at 35.621)
   * - macro allowance (4 x 1.5 and 3 x 2.5)
     - 13.500
     -
   * - internal / switching / leakage
     - 17.219 / 3.930 / 0.972
     - 2.688 / 1.639 / 0.049
   * - ``power_mw``
     - 35.621
     - 289.346 (4.376 own)
   * - ``workload_ns`` / ``workload_energy_nj``
     - 3,770.3 / 134.30
     - 3,770.3 / 1,090.91

The block is eight slices and the top's 4.376 mW, so the block's 260.4 mW holds exactly when
the slice draws 31.997 mW or less with the top's own power unchanged. The slice must lose
3.62 mW, and 3.72 mW to reach the 31.9 mW that it aims at. Of the slice's 35.6 mW, 13.5 mW
is the fixed allowance, and the 22.1 mW that the Liberty tables give is what scales with the
clock, as the plan estimated from the 1 GHz grade.

By unit
-------

.. list-table:: ``rb_slice-c1`` by unit, mW
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - own power
     - clock tree below it
   * - merge banks (3)
     - 20,204
     - 5,728
     - 7.408
     - 2.385
   * - merge macros (3)
     - 3
     -
     - 6.138
     -
   * - clock tree
     - 474
     -
     - 3.588
     -
   * - FIFO macros (4)
     - 4
     -
     - 0.943
     -
   * - ``u_intake``
     - 1,778
     - 421
     - 0.682
     - 0.179
   * - ``u_seq``
     - 2,504
     - 605
     - 0.681
     - 0.266
   * - ``u_diff``
     - 4,266
     - 574
     - 0.635
     - 0.266
   * - repair buffers
     - 4,068
     -
     - 0.521
     -
   * - ``u_fifo``
     - 1,608
     - 340
     - 0.366
     - 0.159
   * - ``u_cutter``
     - 1,894
     - 271
     - 0.342
     - 0.115
   * - ``u_in``
     - 266
     - 263
     - 0.276
     - 0.110
   * - ``u_results``
     - 923
     - 203
     - 0.267
     - 0.084
   * - hold buffers, port buffers, spares, other
     - 4,194
     - 55
     - 0.276
     - 0.026

The flip-flops are the slice's power. Fitted over its 7,638 SDFHx1 cells, a flip-flop draws
1.028 uW with its output still and 1.120 uW more when its output changes at every edge, and
the leaf buffers add 0.41 uW a flip-flop, so a flip-flop whose clock stops saves about
1.44 uW. The merge banks hold 5,728 of the slice's 8,451 flip-flops. The top's own 4.376 mW
is spread over its clock tree (1.409), collector (0.983), spine (0.730) and port and repair
buffers (0.760); its queues are gated already.

Register groups
---------------

Every register group of the slice is clocked at every edge. The share of edges at which a
group's output changes is a lower bound of the share at which it loads.

.. list-table:: the largest groups of ``rb_slice-c1``
   :header-rows: 1

   * - group
     - flip-flops
     - flip-flop mW
     - clock tree mW
     - output changes an edge, mean bit
   * - bank partial queues (``part_*_slot``)
     - 1,800
     - 1.845
     - 0.747
     - 0.012
   * - bank close queues (``close_*_slot``)
     - 852
     - 0.888
     - 0.354
     - 0.002
   * - bank done queues (``done_*_slot``)
     - 768
     - 0.782
     - 0.317
     - 0.004
   * - bank loop stages (issue, read, add, finish, write-back, forwarding copies, adder)
     - 2,169
     - 2.758
     - 0.905
     - 0.136
   * - ``u_diff`` lengths and prefix sums
     - 566
     - 0.599
     - 0.263
     - 0.003
   * - ``u_seq.occupied``
     - 384
     - 0.410
     - 0.162
     - 0.001
   * - ``u_fifo`` side fields
     - 320
     - 0.335
     - 0.149
     - 0.0002
   * - ``u_in.beat_data``
     - 256
     - 0.268
     - 0.107
     - 0.006
   * - ``u_intake`` lanes and spare beat
     - 384
     - 0.506
     - 0.164
     - 0.19 to 0.29

Each bank's loop stages are valid in 40% of the cycles (``issue_valid`` and the valids
behind it). A bank queue entry loads in 1 to 5% of the cycles (a bank pushes a partial in up to 40% of them, over eight entries), a FIFO side field in 1/64 of
the 2.3% of cycles that write a beat, and ``u_diff``'s registers at 2.3% of the cycles,
although ``u_diff.length_valid`` is high for 87% of them while the cutter works through a
beat. The merge intake's lanes change at a fifth of the edges and load at most of them.

Levers
------

A gated flip-flop saves its 1.44 uW in each cycle that it does not load, and its gate costs
about 0.5 uW (the top's ICGx1 gates read 0.51 uW each).

.. list-table:: estimated saving, largest first
   :header-rows: 1

   * - lever
     - flip-flops
     - load share
     - saving, mW
     - enable
   * - bank queues, a gate for each entry
     - 3,420
     - 1 to 5%
     - 4.78
     - push and write pointer, from registers
   * - bank loop stages, a gate for each stage
     - 2,169
     - 40%
     - 1.88
     - the stage's valid register
   * - ``u_diff`` lengths and sums
     - 566
     - 2.3%
     - 0.83
     - the cutter's ready, inside the offset loop
   * - ``u_seq.occupied``
     - 384
     - about 11%
     - 0.49
     - one condition for each bit
   * - FIFO side fields, a gate for each entry
     - 320
     - 0.04%
     - 0.47
     - write valid and pointer, from registers
   * - ``u_in.beat_data``, the slice's input register
     - 256
     - 2.3%
     - 0.36
     - a port
   * - still data ahead of the prefix sums and adders
     -
     -
     - under 0.1
     - ``u_diff.length`` already holds; the adder's inputs come from the add stage

The first, second and fifth levers give about 7.1 mW less their 130 gates (0.07 mW), twice
what the goal needs, with every enable taken from a register. The plan's estimate of 3.7 to
5.5 mW for the queues, side fields, occupancy bits and forwarding copies comes to 6.1 mW
here, since it left out the leaf buffers, which stop with their flip-flops. ``u_diff``'s
enable would come from the cutter's ready, which its offset loop computes in the same cycle,
so it stays ungated while the goal is met without it. The occupancy bits load on 384
conditions, one a bit, and the slice's input register is a port register, so both stay
ungated. Combinational power is 1.9 mW in all, and the registers ahead of the prefix sums
already hold, so still data is not a lever here. Leakage is 0.97 mW at TT, of which the
macros take 0.90, so threshold swaps give little.

What was not measured
---------------------

The load share of a group in C1 is not a signal of the netlist, so it is bounded here by the
output changes and the valids that gate it. D0's gates give it directly, as the share of
edges with the enable high, and the specification's table of gated groups takes those
figures. The macros' power rests on their typical-only Liberty and the fixed allowance.

012: cell counts and the number of merge banks
==============================================

The first synthesis of the full RTL (commit ``fd818c0``, four merge banks with four-slot partial queues) gave these counts at SS, with the SLVT share of the netlist:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - SLVT share
   * - ``rb_slice``
     - 38,617
     - 5,634 um\ :sup:`2`
     - 3.6%
   * - ``monza_rb`` (slices as black boxes)
     - 15,575
     - 2,721 um\ :sup:`2`
     - 0.3%

The slice is half again as large as the 26,000 cells planned. The bank count was then set from synthesis of each count and the bench's workload run (``+test=workload``, seed 1 unless noted), after the partial queues had been made exact (commit ``4e3872e``):

.. list-table::
   :header-rows: 1

   * - banks
     - partial queue
     - slice cells
     - SLVT share
     - workload, descriptors a kcycle
   * - 2
     - 5
     - 24,985
     - 6.0%
     - 7,074
   * - 3
     - 5
     - 32,006
     - 5.8%
     - 7,603 to 7,635 (seeds 1 to 6)
   * - 3
     - 7
     - 33,704
     - 4.1%
     - 7,890 to 7,979 (seeds 1, 4, 6)
   * - 3
     - 8
     - 34,600
     - 3.3%
     - 7,979 (seeds 1, 4, 6)
   * - 4
     - 5
     - 39,452
     - 3.6%
     - 7,979

Two banks come nearest 26,000 cells but miss the locked goal of 7,600 descriptors a kcycle, and no queue depth can mend that: each bank takes every second row, and a row of m chunks holds its entry for 2m cycles while the slice issues that row and the next in about 2m. Three banks meet the goal with queues of five by less than 0.5%, and at full rate with queues of eight. The design is built with ``NUM_BANKS`` = 3 and eight-slot partial queues, 34,600 cells a slice, 4,852 fewer than four banks.

With three banks the check tag is p[14:11], so rows 32,768 apart share an entry's tag, against 65,536 with four. The bench's tag strays were first written for the four-bank mapping, and its ``reset`` run failed at three banks on a stray 32,768 rows from its target, which the three-bank tag cannot tell apart. The bench now follows the specification's mapping for three banks.

At three banks, reads of per-bank vectors by a two-bit bank number could pass the end of the three-bit vectors. They are never reached, but the reference for equivalence read them as unknown and the slice's netlist stayed unproved after 20 minutes. With selection by comparison (commit ``022368e``) the synthesized slice is 35,005 cells and proves equivalent in 12 s.

Runs 001 to 011 were made with four banks.

029: a bench test for the collector's round robin, and F0 signed off on it
==========================================================================

Run 029 lays nothing out. It adds a test to F0's bench for the order in which the collector
takes merged rows from the slices, rebuilds F0's released layouts from the committed files,
signs them off again on the new bench, and tries the ``b0_limits`` row again.

The fault that no test saw
--------------------------

The collector takes merged rows from up to two slices a cycle, in round robin starting after
the last slice taken (the interface's Results). ``priority_q`` marks the slices after the
last one taken, ``~((latest << 1) - 1)`` for the one-hot ``latest``. With ``+ 1`` in place of
``- 1`` (``rtl/rb_collect.sv``, line 174) it marks every slice but slice 0 and the one after
``latest``, so while slices 1 and 2 have rows waiting they are taken at nearly every pick and
the other slices wait. No record is lost, changed or sent twice, a beat still carries two
records whenever two slices are waiting, and every range drains, so the sums, the record
counts, the closing beat, the order within a bank and the record rates that the bench checks
all stay as they were (in the run below, every failure of the changed RTL is one of order).
The one output that shows the fault is the order of records of different slices, which no
earlier test held to the round robin: the bench cannot see from the ports which slices have
rows waiting at a pick.

The test ``collect_order``
--------------------------

``collect_order`` (``eco/f0/tb.patch``, behind the ``results`` run unless
``+without_f0_tests``; ``+test=collect_order`` alone) makes that state known at the ports.
Each slice holds up to four merged rows in the collector (its four result credits), and the
collector holds three more beats in its pick, skid and output registers. For each slice L of
the eight, the bench:

- sends a range of 12 to 14 split rows a slice (17 to 40 nonzeros at C = 16), with every PE
  model parking its partials;
- releases the partials of one row of slice L with the results port open, so that L is the
  last slice taken;
- stalls the port, releases every other row's partials, and waits until no partial has
  moved for 300 cycles. It then requires every slice to hold at least 4 + 2 x 3 = 10 rows
  whose partials have all been taken, and no partial left in any PE model;
- opens the port to a beat a cycle and notes the slices of each beat's records.

The three beats held through the stall may have been picked while some slices had nothing waiting,
so the check starts at the fourth beat: each of the next 16 beats (four rounds) must carry
two records, from slice s and s + 1 modulo 8, with s the slice after the last one of the beat
before. The sums, counts and closing beat are checked as in every run.

In the ``results`` run on F0's RTL (seed 1) the fourth beat started at slice 0, 3, 2, 3, 4,
1, 6 and 7 for L = 0 to 7, so the check starts at even and odd slices and wraps from slice 7
to 0. A probe outside the bench printed ``u_collect.waiting`` at every pick of the eight
ranges, in the ``results`` run and in ``+test=collect_order`` alone: each pick with a slice
not waiting came after at least 43 beats had left, so the 16 checked beats (the 4th to the
19th) are picked with every slice waiting. The run's line for L = 0:

.. code-block:: text

   collect_order: slice 0 taken last, then 12 rows a slice behind the stalled port; beats after it (slices): 1:2 3:4 6:7 0:1 2:3 4:5 6:7 0:1 2:3 4:5 6:7 0:1 2:3 4:5 6:7 0:1 2:3 4:5 6:7; 16 beats checked

With line 174 changed to ``+ 8'd1`` in a copy of F0's RTL, the ``results`` run fails at the
first range's fourth beat, and in each range after it:

.. code-block:: text

   BENCH FAIL at edge 6988 (t0 + 859): collect order: beat 3 after the stall took slices 1 and 2 after slice 2, expected 3 and 4 (beats: 3:4 6:-1 1:2 1:2 1:2 1:2 1:2 4:5 3:4 3:4 3:4 3:6 1:2 1:2 1:2 1:2 4:5 3:4 3:4)

``make f0-collect-order-fault`` applies that line (``tests/cases/f0_collect_fault/rtl.patch``)
to a copy of F0's RTL, runs ``+test=collect_order`` on it and passes only where the bench
fails, at the fourth beat after the stall, and on order alone; CI runs it. On F0's own RTL
the same run logs ``BENCH PASS``, which fails the target.

Every stepping's RTL takes ``rb_collect.sv`` unchanged from ``rtl/``, and CI runs F0's bench
on it, so the fault now fails CI. The test stands in F0's bench alone: A0's bench is locked,
and C1's bench, on which C1, D0 and E0 are signed off, is not changed, so neither of them
tells the fault from the design.

F0's bench, in the simulator and in sign-off
--------------------------------------------

- ``+test=results`` on F0's RTL: ``BENCH PASS`` in the simulator, 12,595 cycles, the eight
  ranges of ``collect_order`` with 16 beats checked in each.
- ``make f0-bench`` (sign-off's lock, design, bench, coverage and mutants, at 6 threads):
  15 of 15 runs, coverage passed, mutants 2 of 2 with the control mutant 96 the only
  survivor, as in run 028.
- ``make f0-bench-same``: C1's twelve runs log alike on F0's RTL with C1's bench and F0's.

Rebuild and sign-off
--------------------

The F0 layouts were rebuilt from the committed files of commit ``4cb5ca8`` in the working
build (``make f0-final-slice f0-abstract-slice f0-final-top f0-abstract-top``, 4 threads),
and ``scripts/manifest.py check f0`` found all 16 files equal to ``runs/manifests/f0.txt``.
The commits of this run change only the bench patch and the documents, so these are release
1.6's layouts. Both levels were then signed off on the bench of commit ``203a982``:

.. code-block:: text

   SIGNOFF PASS rb_slice-f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record, 8 threads)
   SIGNOFF PASS rb_slice-f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, 12 threads)
   SIGNOFF PASS monza_rb-f0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (--record, 12 threads)
   SIGNOFF PASS monza_rb-f0: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release, 8 threads)

Every recorded figure came out as in runs 027 and 028, so ``runs/signoff.csv`` did not change:
the slice +90.1 ps, +7.2 ps, 5,642.5 um\ :sup:`2` and 28.612 mW, the top +83.3 ps, +4.1 ps,
4,475.3 um\ :sup:`2` of its own cells and 233.19 mW for the block. The slice's
mutants: 30 of 30 and 19 of 20, with the control mutant 97 the only survivor.
The top's: 30 of 30 and 19 of 20, with the control mutant 96 the only survivor. ``make
f0-limits`` found the 10 ps hold uncertainty and the 110 ps transition limit in every mode
and corner of both ``--release`` runs.

``.ci/run`` passed in a clean clone of commit ``ced13d6`` with an empty environment in
15 minutes 23 seconds, beside the top's ``--release`` run, ``make f0-collect-order-fault``
among its steps.

``b0_limits``, tried again
--------------------------

A configuration that includes the slice's locked limits and sets a transition limit of
110 ps was refused by ``signoff validate`` (1.6d) in the same words, and ``max_slew_ns``
under ``[limits]`` is unknown:

.. code-block:: text

   SIGNOFF ERROR: signoff/zz_try.toml: timing.max_slew_ns is already set, to another value, by an included file
   SIGNOFF ERROR: unknown limit max_slew_ns; 'signoff help limits' lists them

The row stays open.

028: the F0 top's setup margin, a bench test for lone closes, and checks after release 1.6
==========================================================================================

Run 028 lays nothing out. It reads release 1.6's routed F0 top (run 027, commit
``4087d27``) to find why its setup margin fell from +110.2 ps to +83.3 ps between the last
two tops of run 027, adds a test to F0's bench that catches the merge-bank mutant that
survived in the top since D0, signs F0's released layouts off again on that bench, checks
the flow against the corrected notes on writing a block's timing views, and tries the
``b0_limits`` row again. The reports ran at 8 threads on the working build's databases.

The top's setup margin
----------------------

Sign-off's two worst setup paths of the F0 top both start at ``s_axis_ptr_tvalid``
(``--release`` run of run 027, func, SS):

.. code-block:: text

   0.0833 s_axis_ptr_tvalid -> u_ingress.flags_q[1]$_DFF_P_/D
   0.0909 s_axis_ptr_tvalid -> u_ingress.ready_q$_DFF_P_/D
   0.1327 u_collect.base_q[2]$_DFFE_PP_ -> u_collect.out_data_q[63]$_DFF_P_

The worst of them, in part:

.. code-block:: text

                              0.5900    1.0904 v input external delay
     1    2.0328    0.0150    0.0260    1.1178 v input1321/Y (BUFx2_ASAP7_75t_L)
     1    0.5664    0.0127    0.0315    1.1493 v hold9514/Y (BUFx4_ASAP7_75t_L)
     1    0.6092    0.0127    0.0303    1.1796 v hold9515/Y (BUFx4_ASAP7_75t_L)
     2    2.2582    0.0158    0.0266    1.2062 v hold9516/Y (BUFx2_ASAP7_75t_L)
     6    3.8267    0.0233    0.0324    1.2386 v _18619_/Y (AND2x2_ASAP7_75t_L)
     ...
     1    0.6541    0.0154    0.0337    1.3825 v _18712_/Y (AO32x1_ASAP7_75t_L)
     1    0.7003    0.0129    0.0313    1.4138 v hold9660/Y (BUFx4_ASAP7_75t_L)
     1    0.6674    0.0129    0.0305    1.4443 v hold9661/Y (BUFx4_ASAP7_75t_L)
     1    0.6173    0.0128    0.0304    1.4748 v hold9662/Y (BUFx4_ASAP7_75t_L)
                                        0.0833   slack (MET)

``hold9660`` to ``hold9662`` serve the short path from ``s_axis_ptr_tlast`` into the AO32,
and stood in the earlier layout too (three buffers, 66 ps there). ``hold9514`` to
``hold9516`` are new: they stand on the net behind the input's own buffer, which in the
mended RTL forks to two AND gates, ``_18619_`` toward ``u_ingress.flags_q[1]`` and
``flags_q[2]``, and ``_18682_`` toward ``u_dispatch.slice_q`` and the enable of the spine's
root clock gate. ``flow/monza_rb/input_forks.tcl`` keeps the nets behind an input's buffer
free of hold fixes up to the first fork (run 026), so it keeps nothing here, and the final
repair padded the fork's net for both branches at once. ``make f0-input-forks``
(``flow/input_forks_report.tcl``, new in this run) lists every input whose buffers stand
between its own buffer and its first fork, with each branch's worst setup and hold from the
port, on the layout tool's extraction of the routed top. Its lines for
``s_axis_ptr_tvalid``:

.. code-block:: text

   # flow/input_forks_report.tcl: monza_rb 6_final ss func, slack in ps
   input fork: s_axis_ptr_tvalid behind input1321, 3 buffers (hold9514, hold9515, hold9516), 88.8 ps at max arrival, ahead of 2 loads
     branch _18619_/B (AND2x2_ASAP7_75t_L): setup 80.7 at u_ingress.flags_q[1]$_DFF_P_/D, hold 83.7 at u_ingress.flags_q[2]$_DFF_P_/D
     branch _18682_/B (AND2x2_ASAP7_75t_L): setup 159.2 at u_spine.u_root_gate.u_icg/ENA, hold 55.2 at u_dispatch.slice_q[2]$_DFFE_PP_/D
   # flow/input_forks_report.tcl: monza_rb 6_final ff func, slack in ps
   input fork: s_axis_ptr_tvalid behind input1321, 3 buffers (hold9514, hold9515, hold9516), 45.5 ps at max arrival, ahead of 2 loads
     branch _18619_/B (AND2x2_ASAP7_75t_L): setup 291.8 at u_ingress.flags_q[1]$_DFF_P_/D, hold 28.6 at u_ingress.flags_q[2]$_DFF_P_/D
     branch _18682_/B (AND2x2_ASAP7_75t_L): setup 330.1 at u_spine.u_root_gate.u_icg/ENA, hold 17.5 at u_dispatch.slice_q[2]$_DFFE_PP_/D

The 88.8 ps of the three buffers at SS are the difference between +83.3 ps and the next
path that does not pass them (+132.7 ps, the collector). At FF they give the branches 45.5
ps, of which the branches keep 28.6 and 17.5 ps, so both still need fixes of their own
without them; by those slacks, fixes on the ``_18619_`` branch alone would take about 17 ps
at FF in place of 45.5. That estimate is read off the slacks and was not laid out.

The same report on the second top of run 027, laid out before the header slot's change
with the constraints that the release keeps (+110.2 ps and +5.8 ps in sign-off's run of
slack alone; its database is kept in the working build, and no commit lays it out again),
lists six inputs, and ``s_axis_ptr_tvalid`` is not among them: no buffer stood between its
own buffer and its first fork. In the released top that buffer drives the fork itself, the
report's two branches, and the three buffers on the fork's net are the cause of the lost
margin.

Fifteen inputs of the released top carry hold buffers ahead of their first fork:
``m_axis_res_tready`` (85.7 ps at SS), eleven bits of ``s_axis_ptr_tdata`` (119.8 to 122.9
ps), ``s_axis_ptr_tuser`` (125.2 ps), ``s_axis_ptr_tvalid`` (88.8 ps) and ``test_mode``;
``scan_en`` has a repair buffer there. Every branch of them other than
``s_axis_ptr_tvalid``'s ``_18619_`` keeps at least 129.8 ps of setup at SS.

Left as it is: the top meets its goal of +80 ps, and F0 stands released at ``4087d27``. A
later layout of the top could keep a fork's net behind an input's buffer free as well, so
that each branch takes the fixes that its own hold needs; the tool may then buffer at the
gates' outputs, on nets that the ``_18619_`` branch shares with ``flags_q[1]``'s path, so
the gain is not known until it is laid out.

A test for lone closes
----------------------

Mutant 28 of the top's draw had survived every bench run of D0, E0 and F0:

.. code-block:: text

   28,all,survived,,"rb_merge_bank.sv:249: bit 0 of 'close_row_slot[close_read]' stuck at 0, in the logic of u_slice1.g_bank[2].u_bank.issue_row (Yosys's $not, pin Y, bit 0 of 2)"

The fault reads the wrong slot of one bank's close queue for the row number of a close that
leaves the queue alone. That row number is used only where the close completes its row,
that is where every partial of the row has merged before the close leaves. A close waits
for a cycle in which its bank has no partial waiting, so this needs a bank that takes
partials for many cycles while a close waits at the head of its queue behind a late row.

F0's bench gains the test ``closes``, written from the interface and the specification by
an author other than the RTL's, which runs behind ``banks`` (``+without_f0_tests`` leaves it
out, and ``make f0-bench-same`` still finds C1's twelve runs logged alike). It sends nine
ranges of 960 to 1,040 rows at C = 16, 24 and 32 in turn, 70% to 100% of whose rows hold
C/2 to 3C + 5 nonzeros and the rest 0 to 2, with pointer beats back to back. Every PE
cluster takes each descriptor at once and returns each partial 1 to 6 cycles after it is
due, two to a beat, with each row's partials spaced (the bench's ``spaced`` setting, which
starts them up to 23 cycles late and leaves 1 to 3 cycles between them). The records are
held to the bench's scoreboard. A lighter load (12% to 30% split rows, partials 1 to 6 cycles late and not spaced) left no
close to complete a row alone in these ranges, and did not catch the fault.

Two copies of F0's RTL with the fault written in by hand, in ``u_slice1.g_bank[2]`` alone
(the slot's bit 0 read as 1, and as 0), were the bad inputs. In the simulator both fail
``closes`` for seeds 1 to 3, with 5 to 8 errors before the bench stops, and 8 to 20 and 5 to
14 errors over seeds 1 to 8 with no error limit. F0's RTL passes for seeds 1 to 8. The first
lines on the copy that reads bit 0 as 1, seed 1:

.. code-block:: text

   BENCH FAIL at edge 1089 (t0 + 1071): row 122530040 (address 285d3695): sum 3f3df836, expected c7543c99
   BENCH FAIL at edge 1101 (t0 + 1083): second record for row 122530040

The ``banks`` run now takes 9,608 cycles (4,568 before) and 2.5 s in sign-off's simulator.
Its summary line:

.. code-block:: text

   closes: 9 ranges, 15026 descriptors, 7569 records, 14132 descriptors past the 11-cycle latency

Sign-off's own draw on F0's top with the new bench (``--only ... mutants``) catches mutant 28
in the ``banks`` run, and only the control mutant 96 survives (30 of 30, 19 of 20). The
slice's draw is unchanged: 30 of 30, and 19 of 20 with mutant 97.

Sign-off on the new bench
-------------------------

The bench is in the sign-off reports of both levels, so F0's released layouts were signed
off again on it, without a change to any layout, constraint or RTL file (``--record`` at 6
threads for the slice and 12 for the top, ``--release`` at 8):

.. code-block:: text

   SIGNOFF PASS rb_slice-f0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS rb_slice-f0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS monza_rb-f0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (--record)
   SIGNOFF PASS monza_rb-f0: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Every recorded figure came out as in run 027, so ``runs/signoff.csv`` did not change: the
slice +90.1 ps, +7.2 ps, 5,642.5 um\ :sup:`2` and 28.612 mW, the top +83.3 ps, +4.1 ps,
4,475.3 um\ :sup:`2` of its own cells and 233.19 mW for the block. The design check of
both levels read the same 12 runs, ``make f0-bench-same`` passed, and ``make f0-limits`` found
the 10 ps hold uncertainty and the 110 ps transition limit in every mode and corner of both
``--release`` runs.

``.ci/run`` stopped at ``equiv-slice`` in a clean clone run with an empty environment, since
``tools/equiv.sh`` reads ``FLOW_HOME`` from it; ``flow/flow.mk`` now exports it. In a clean
clone of commit ``e38196c``, with an empty environment and beside the top's ``--release``
run, ``.ci/run`` then passed in about 25 minutes, F0's mutants taking 916 s of it.

Timing views, one corner a session
----------------------------------

The corrected notes on the flow say that a block's timing views must each be written in a
session with one corner loaded, since with several loaded the fast view takes the slow
clock-to-output and hides hold at the top. The project's views are written that way:
``flow/abstract.tcl`` reads the libraries of ``CORNER_VIEW`` alone (``flow/libraries.tcl``)
and ``flow/flow.mk`` runs it once a corner, and the views' constraints leave out
``set_driving_cell``. The flat timing, the view checks and the stage reports run one corner
a session too. Only the layout's own repairs load both corners, which the notes ask for.
Nothing was changed.

``b0_limits``, tried again
--------------------------

A configuration that includes the slice's locked limits and B0's file and sets a
transition limit of 110 ps was refused by ``signoff validate`` (1.6d) in the same words:

.. code-block:: text

   SIGNOFF ERROR: signoff/zz_try.toml: timing.max_slew_ns is already set, to another value, by an included file

and under ``[limits]``: ``unknown limit max_slew_ns``. The row stays open.

Interface
---------

The interface's Latency section now names the last condition of the 11-cycle figure: the
bank of a split row that the chunk ends must have room in its close queue. No run was
needed for it.

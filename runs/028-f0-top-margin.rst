028: the F0 top's setup margin, and checks after release 1.6
==============================================================

Run 028 lays nothing out and signs nothing off. It reads release 1.6's routed F0 top (run
027, commit ``4087d27``) to find why its setup margin fell from +110.2 ps to +83.3 ps
between the last two tops of run 027, checks the flow against the corrected notes on
writing a block's timing views, and tries the ``b0_limits`` row again. The reports ran at
8 threads on the working build's databases.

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

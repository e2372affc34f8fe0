015: port strip, 36 scan chains, 53.6% slice and the whole A0 sign-off runs
==============================================================================

Run 014 left the top open on its 1,840 unbuffered PE ports. Run 015 puts a buffer of the
top on every PE port, in a port strip of its own between the slices and the block's east
edge, gives each slice's scan chains ports of their own (36 chains), narrows the slice to
53.6% for the die-area goals, and makes the slice's timing views on sign-off's own
extraction. Both levels were rebuilt to GDS and their views from the flow files of
commit ``91b3b51``, and each had a whole ``signoff run`` with ``--record``, the slice
first. Every file that the runs read (RTL, bench, constraints, netlists, DEF, GDS, views)
is unchanged at the commit that carries this record. The project's own checks ran on the same
layouts.

Causes and fixes
----------------

The strip is 4 um plus the grid rounding (4.68 um from the slice edge to the die edge).
The tap rule drops every row piece under 14 um, so the top's tap script makes the strip's
rows itself, from the slices' east edge with no halo, with a tap at the east end of each
of its 2,507 rows. The grid's M5 pairs stand 5.4 um apart and the slices cut every strap
that crosses them, so the strip gets an M5 pair of its own (the block's M7 pitch already
leaves a pair in it). After global placement each port buffer is placed in the strip row
at its pin's height.

The first slice at 53.6% dropped 0.84% on VDD at a clock leaf buffer on the row piece
east of the merge macros, fed from an M5 strap on one side only, 4.8 um away. The bands
between the outer macro columns and the slice's edges now get M5 straps at half the
pitch, and the drop is 0.37%.

The first top with the strip added 3,509 hold buffers in its final repair, 1,682 of them
after its worst slack was met, including two on each of 12 PE outputs of ``u_slice2``
between the port buffer and the port. The layout tool pads ends that already meet its
hold margin unless told to keep to the misses. The final repair now keeps to the misses,
at a margin of 8 ps, because sign-off read hold about 5 ps below the flow's two-corner
session in run 014. The same session read the hold of ``scan_out[34]`` and ``[35]`` 8.5 ps
better than the fast corner alone (-0.45 ps), so the top keeps 10 ps in hand there. The
top's PE output buffer takes 45 to 50 ps at SS into the block's 10 fF, so the slice's PE
budget outside became 530 ps.

The slice views were built on the layout tool's extraction, which puts the slice's clock
2.5 ps earlier at FF than sign-off's. Rebuilt on sign-off's extraction, run 014's top
misses PE input hold by 2.4 ps on the views and 2.5 ps flat, where its sign-off read
+0.3 ps. Flat timing and the B0 count now take sign-off's reference register and
extraction, and agree with it within 0.1 ps on run 014.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rb_slice`` 014
     - ``rb_slice`` 015
     - ``monza_rb`` 014
     - ``monza_rb`` 015
   * - die
     - 193.97 x 81.00 um, 15,711 um\ :sup:`2`
     - 190.67 x 81.00 um, 15,445 um\ :sup:`2`
     - 233.05 x 677.97 um
     - 233.75 x 677.97 um, 158,479 um\ :sup:`2`
   * - setup WNS at SS, sign-off
     - +85.5 ps
     - +79.3 ps
     - +116.6 ps
     - +57.0 ps
   * - hold WNS at FF, sign-off
     - +9.0 ps
     - +7.7 ps
     - +0.3 ps (views 2.5 ps optimistic)
     - +2.1 ps (``scan_in[25]`` into ``u_slice6``)
   * - PE inputs, hold at FF, flat / views
     - 
     - 
     - -2.5 / -2.4 ps (rebuilt views)
     - +13.3 / +16.5 ps
   * - PE outputs, setup at SS, flat
     - 
     - 
     - +350.4 ps
     - +360.8 ps
   * - static IR drop, VDD / VSS
     - 0.46% / 0.51%
     - 0.37% / 0.32%
     - 1.42% / 1.37%
     - 1.42% / 1.37%
   * - power at TT
     - 36.0 mW
     - 35.7 mW
     - 291.6 mW
     - 289.7 mW
   * - placed cells, utilization
     - 41,878, 52.9%
     - 41,198, 53.6%
     - 24,300
     - 24,018
   * - hold buffers, share of cell area
     - 2.9%
     - 3.0%
     - 8.0%
     - 3.8%
   * - sign-off verdict
     - PASS
     - PASS
     - OPEN: electrical
     - PASS

The top's hold buffers by the endpoints that they serve, from ``flow/flat_timing.tcl``'s
path lists (run 014 against run 015). None serves a slice pin.

.. list-table::
   :header-rows: 1

   * - served
     - run 014
     - run 015
   * - scan shift, top flip-flop to SI
     - 1,858 (3.63%)
     - 746 (1.50%)
   * - west inputs into ``u_ingress``
     - 1,669 (3.39%)
     - 927 (1.83%)
   * - top register to top register
     - 487 (0.92%)
     - 235 (0.47%)
   * - reset, ``scan_en``, output ports
     - 6
     - 7

Slice, from the sign-off report::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.079307 ns, g_bank[2].u_bank.u_add.small_q[0] to g_bank[2].u_bank.done_sum_slot[2][13]
            hold/func/FF: 0.007697 ns, g_bank[0].u_bank.part_tag_slot[3][3] to part_entry_slot[3][4]/SI
    PASS  ir           drop/VDD: 0.36771 % (at most 0.75); drop/VSS: 0.31829 %
    PASS  goals        die_area_um2 15445 (at most 15550)
    PASS  mutants      30 of 30 caught (2 others proved equivalent); control 19 of 20
    SIGNOFF PASS rb_slice-a0: 28 passed

Top, from the sign-off report::

    PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.057011 ns, u_ingress.data_q[0] to u_dispatch.row_q[30]
            hold/func/FF: 0.002143 ns, scan_in[25] to u_slice6/scan_in[1]
    PASS  ir           drop/VDD: 1.4239 % (at most 2.25) at u_slice0; drop/VSS: 1.366 % at u_slice7
    PASS  goals        bench_descriptors_per_kcycle 7979 (at least 7600); die_area_um2 1.5848e+05 (at most 1.6e+05)
    PASS  drc          the deck ran on 327 of the die's 1632 windows
    PASS  levels       rb_slice: build/signoff/rb_slice/report.json says PASS
    SIGNOFF PASS monza_rb-a0: 29 passed

The top's worst setup path carries three hold buffers on ``u_ingress.data_q[0]``, whose
output also feeds a short path, and it fell from +117.5 to +43.8 ps in the flow's report
when the final repair changed. It is met by 57 ps in sign-off.

The slice's release run (``signoff run --release``, 44 minutes) also gave SIGNOFF PASS,
with its figures within 2% of ``runs/signoff.csv``.

Own checks on the same layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan-top``
     - pass on the placed and routed top: 36 scan ports, none outside its slice's height; chains 32 to 35 of 1,742 to 1,743 flip-flops; 1,840 PE buffers in the strip, at most 4.46 um from the port and 0.18 um off the pin's height; 2,507 of 2,507 strip rows tapped
   * - ``make scan-sim-slice``, ``scan-sim-top``
     - 64 bits through each of 4 slice chains (2,101 to 2,102 flip-flops) and all 36 top chains (2,101 to 2,102 through the slices, 1,742 to 1,743 through the top)
   * - ``make reset-x-slice``, ``reset-x-top``
     - no control output unknown over 400 cycles (8 and 30 outputs); ``s_axis_ptr_tready`` first high at t0 + 137
   * - ``make figures-slice``, ``figures-top``
     - SLVT 2.2% and 1.3%, utilization 53.6%, hold buffers 3.0% and 3.8%, clock transition at TT 30.1 and 32.8 ps, channels 4.06 um
   * - ``make flat-timing``
     - **fails**: setup +53.6 ps at SS and hold +2.1 ps at FF flat, equal to the top on the views; but the views read PE input hold up to 5.5 ps better than flat at SS and 3.9 ps at FF, and 16.5 against 13.3 ps on the worst PE input at FF (tolerance 1 ps)
   * - ``make b0-count``
     - **fails** the same 1 ps agreement on PE input hold; with B0's limits the slice changes 3 and the top 111 of 24,018 cells, hold buffers 3.0% and 3.9%
   * - bad inputs
     - each check failed as it should on its case in ``tests/cases`` and the two broken scan netlists

The views' remaining error at the PE inputs lies in the slice's layout: about 36 PE
inputs a slice have the slice's own input buffer 72 to 78 um from the pin, a wire that a
Liberty view carries only as pin capacitance. The slice's input buffers belong at its
pins, as the top's are. That needs a new slice layout and was not done.

.. image:: 015-rb_slice-final.png

.. image:: 015-monza_rb-final.png

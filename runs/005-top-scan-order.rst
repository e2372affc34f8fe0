005 and 006: scan order at the top
==================================

Run 004 placed the slice from the RTL as it stood after the merge bank and the cutter
were revised: 38,157 cells from synthesis, 42,898 placed, a core of 214.49 x 79.92 um
at 51.3%, and +92 ps of setup slack, now on the merge bank's forwarding path::

    Startpoint: g_bank[0].u_bank.forward_oldest$_DFF_P_
    Endpoint: g_bank[0].u_bank.u_add.small_q[0]$_DFF_P_
              91.46   slack (MET)

With that slice's view, the top (run 005) missed by 8.5 ps on the four ``scan_out``
ports. The RTL runs each chain from ``scan_in`` through ``u_slice0`` to ``u_slice7``
and then to ``scan_out``, and the stitch had put the top's own segment ahead of
``u_slice0``, so the last slice drove the port at the middle of the west edge from the
south end of the block, 340 um away, within the 590 ps that a west port leaves::

     156.52  156.52 ^ u_slice7/scan_out[3] (rb_slice)
      ... nine buffers across the block ...
       0.86  559.48 ^ scan_out[3] (out)
     -590.00  551.00   output external delay
       -8.48   slack (VIOLATED)

The stitch now puts the top's segment last, between ``u_slice7`` and ``scan_out``, and
runs every chain so that it ends at the flop nearest its port. The long crossing is then
a path between two scan flip-flops with a whole period to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - 005
     - 006
   * - setup WNS
     - -8.5 ps
     - +70.8 ps
   * - setup TNS
     - -11.6 ps
     - 0
   * - worst path
     - ``u_slice7`` to ``scan_out[3]``
     - ``scan_in[1]`` to ``u_slice0``

The top's outline follows the slice: 254.65 x 677.97 um. ``check_floorplan.py`` passes
on both placed layouts (chains of 2,301 and 2,300 flops in the slice, 1,743 and 1,742 at
the top). ``signoff run --early`` passed lock, placement (taps), exceptions,
constrained and sdc on the top's placed DEF; on the slice it passed all but sdc, whose
items need the slice's own ``[[timing.port]]`` entries in its configuration, and with
those entries in a copy of the configuration it passed too.

002 and 003: PE ports of the top
================================

The top was placed with the slice's placed view (``make place-top``). In run 002 the
worst paths were all PE inputs::

    Startpoint: pe4_part_valid (input port clocked by clk)
    Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk)
     470.00  470.00 v input external delay
     268.39  772.12 v rebuffer2881/Y (BUFx3_ASAP7_75t_SL)
      51.62  823.73 v rebuffer4742/Y (BUFx16f_ASAP7_75t_SL)
     277.82 1101.55 v u_slice4/pe_part_valid (rb_slice)
    -342.20   slack (VIOLATED)

The port buffers of the stock flow could only be placed in the top's column on the
west edge, because the slices fill the block up to its east edge, so each PE signal
crossed the slice twice. The PE ports run straight into the slice's own registered
ports, which sit across the east edge from them, so the top now keeps those 1,840 nets
as they are (``flow/monza_rb/pe_ports.tcl``, before global placement).

.. list-table::
   :header-rows: 1

   * - figure
     - 002
     - 003
   * - setup WNS
     - -342 ps
     - +11 ps
   * - setup TNS
     - -120.3 ns
     - 0
   * - top cells
     - 24,079
     - 20,011

The worst path of run 003 is a slice's last scan flip-flop to ``scan_out``, which
crosses the block from ``u_slice7`` to the middle of the west edge. The outline is
256.16 x 677.97 um, set by the slice's width. Whether sign-off accepts a port whose
only buffer lies inside the slice is not yet checked.

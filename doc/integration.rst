Monza-RB integration notes
==========================

Monza-RB is delivered as a hardened block, ``monza_rb``, with the eight ``rb_slice`` instances inside it. The chip places four copies, one beside each sparse compute cluster, with the block's east edge facing the cluster's eight PE ports. What the block does at its ports is in the interface document; this note covers what the chip needs to place, feed and time it.

Deliverables
------------

``make handoff`` collects the views of both levels from the routed layouts into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``monza_rb.gds``, ``rb_slice.gds``
     - layout, with the slices' layout merged into the top's
   * - ``monza_rb.lef``, ``rb_slice.lef``
     - abstract with pins and obstructions
   * - ``monza_rb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, one corner each, written without the ports' driving cell
   * - ``monza_rb.v``, ``rb_slice.v``
     - routed netlists with scan
   * - ``monza_rb.spef``, ``rb_slice.spef``
     - extracted parasitics of the routed layouts
   * - ``monza_rb.sdc``, ``rb_slice.sdc``
     - constraints of each level, with ``SIGNOFF_MODE`` set to ``func`` or ``shift``

Outline and pins
----------------

The block is 233.048 x 677.972 um. The clock, reset, test and AXI4-Stream ports lie on the west edge around its middle, and the ports of PE cluster n lie on the east edge within slice n's height, slice 0 at the north. Signals are routed on M1 to M7 inside the block, and M8 and M9 carry its supply mesh.

The PE ports are not buffered inside the top: each runs on a short wire from the slice's own port register or port gate to the block's edge, and the PE cluster's inputs must face them directly. The slice keeps 470 ps of each 1.176 ns cycle for the PE cluster's side of these ports, and the west ports keep 590 ps.

Clock, reset and test
---------------------

``clk`` enters at the west edge and the block's tree reaches every register, including the slices' own trees. The timing views give the insertion delay, which the chip's tree balances against the PE clusters. ``rst_n`` is asynchronous at the pin and synchronized inside, so it needs no timing at chip level in functional mode. In shift mode (``test_mode`` = 1) it is a synchronous input with half the shift period outside, like the scan ports.

Each of the four scan chains runs from ``scan_in[j]`` through chain j of every slice and then the top's flip-flops to ``scan_out[j]``. Chains invert at every stage, because the scan flip-flops have only an inverted output.

Power and bumps
---------------

VDD and VSS are fed from a bump array laid over the whole block at a pitch of 45 um, with VDD and VSS alternating in both directions. The first bump is VDD at (22.5, 22.5) um from the block's south-west corner, and each bump lands on the block's M9 straps under a 20 um pad. The bump map is a requirement on the chip's package plan: a sparser array, or bumps off these positions, leaves the top's share of the drop unchecked. The IR-drop budget of 3% is shared as 2.25% from the bumps to the slice pins and 0.75% inside the slices.

009 and 010: SRAM clocks ahead of the registers
===============================================

Each SRAM clock pin is driven by its own clock gate (``rb_clock_gate`` in the wrappers),
and the macros ask 50 ps of hold at every corner. Their write data, addresses and
enables come from registers, mostly through one inverter behind the SDFH's QN, which at
FF gives about 47 ps from the register's clock to the macro pin. With B0's 10 ps of hold
uncertainty the macro's clock must therefore arrive some 10 ps before the clock of the
registers that write it, or every macro input needs hold buffers, which B0 cannot add
once the tree is frozen. The figure below is the worst hold slack at the timed macro
inputs (632, or 552 with three banks) at FF with 10 ps of hold uncertainty, on extracted
wires.

Run 008 built the tree for the registers alone, with the gates taken off the clock, and
then hung each gate (still ICGx1 from the RTL, sized to ICGx5) on the tree two levels
above the registers. Three faults showed:

- ICGx1 drives the macro's 25 fF clock pin with a 170 ps edge at TT, so every gate is
  resized in the layout (``SRAM_CLOCK_GATE``).
- In a rebuild of the same flow, a gate that placement had left far from its macro gave
  the pin a 59 ps edge at TT, against sign-off's 60 ps, so each gate now stands at its
  macro's clock pin.
- Taps on the upper levels load those nets with long branches. Three levels up (the
  trunk) the lead grew, but one quadrant buffer behind the trunk took 81 ps at FF
  instead of about 20, registers spread over 50 ps, and hold repair added 5,097 buffers.

The tree builder takes a latency set on a sink's clock pin as time spent inside that
sink. ``flow/pre_cts.tcl`` therefore leaves the gates in place, sizes them, moves them to
their pins and sets 60 ps of latency on the macro clock pins for the build only, so the
builder places the gates four levels from the root while the registers sit six levels
down. It also put a BUFx16f behind each gate for its own slew aim, which cost the macros
15 ps. ``flow/post_cts.tcl`` takes those buffers out: ICGx8DC alone gives the pin a 26 ps
edge at TT. A larger latency (100 ps) built the same tree.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM gates
     - macro hold, FF, 10 ps
     - clock at SS: first macro, last register, mean
     - hold buffers
   * - 008
     - ICGx5, two levels up, where placed
     - +7.8 ps
     - not measured
     - 2,502
   * - 009
     - ICGx8DC, on the trunk, at the pins
     - +13.1 ps
     - not measured (50 ps between registers at FF)
     - 5,097 (5.7% of cell area)
   * - 010
     - ICGx8DC, built into the tree with 60 ps of lead, buffers behind them removed
     - +7.0 ps
     - 169, 232, 221 ps
     - 1,507 (2.1%)

Runs 008 and 009 had four merge banks, run 010 the three of the revised RTL. On that RTL
the gates hung two levels up at their pins gave +8.7 ps, but the branches to them put
the port registers of ``u_in`` 46 ps behind the mean at SS and took 3,145 hold buffers
(4.1%). In run 010 the worst macro input is
``u_fifo.g_macro[2]`` ``wdata_in[57]`` from ``u_in.beat_data[185]``::

     82.24 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_L)
    107.28 ^ u_fifo.g_macro[2].u_sram.u_write_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    109.36 ^ u_fifo.g_macro[2].u_sram.u_macro/wclk (fakeregfile_64x64)
    ...
    117.52 ^ u_in.beat_data[185]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    165.27 v u_fifo.g_macro[2].u_sram.u_macro/wdata_in[57] (fakeregfile_64x64)
      7.02   slack (MET)

The lead at FF is 8 ps before CRPR. The builder will not place the gates higher, so the
margin for B0 is 7 ps, and no hold buffer stands on any macro input in A0. The macro
figures rest on the macros' typical-only Liberty and are estimates.

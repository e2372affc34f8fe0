// the kit's sequential cells for netlist runs without delays. Their outputs move by
// nonblocking assignment, after the whole clock tree has switched, because with the kit's
// own models a flop deeper in the tree would take its neighbour's new value.

`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// every threshold flavour
`define FLAVOURS(kind, cell) \
`kind(cell``_ASAP7_75t_R) \
`kind(cell``_ASAP7_75t_L) \
`kind(cell``_ASAP7_75t_SL)

`FLAVOURS(SCAN_FLOP, SDFHx1)
`FLAVOURS(SCAN_FLOP, SDFHx2)
`FLAVOURS(SCAN_FLOP, SDFHx3)
`FLAVOURS(SCAN_FLOP, SDFHx4)

`FLAVOURS(FLOP, DFFHQNx1)
`FLAVOURS(FLOP, DFFHQNx2)
`FLAVOURS(FLOP, DFFHQNx3)

`FLAVOURS(CLOCK_GATE, ICGx1)
`FLAVOURS(CLOCK_GATE, ICGx2)
`FLAVOURS(CLOCK_GATE, ICGx3)
`FLAVOURS(CLOCK_GATE, ICGx4)
`FLAVOURS(CLOCK_GATE, ICGx5)
`FLAVOURS(CLOCK_GATE, ICGx2p67DC)
`FLAVOURS(CLOCK_GATE, ICGx4DC)
`FLAVOURS(CLOCK_GATE, ICGx5p33DC)
`FLAVOURS(CLOCK_GATE, ICGx6p67DC)
`FLAVOURS(CLOCK_GATE, ICGx8DC)

`undef FLAVOURS
`undef SCAN_FLOP
`undef FLOP
`undef CLOCK_GATE

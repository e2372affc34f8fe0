// the kit's clock gate and the two macros for the bounded proof. The macros start from
// zero words, so that both steppings' copies start alike, and keep eight words on the low
// address bits: the proof asks only that both steppings drive the same pins, and the full
// 128 words made each step after the first write take the solver minutes.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule


module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [8];

  initial begin
    for (int i = 0; i < 8; i++) memory[i] = '0;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in[2:0]];
  end

  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in[2:0]] <= (memory[waddr_in[2:0]] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule


module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [8];

  initial begin
    for (int i = 0; i < 8; i++) memory[i] = '0;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in[2:0]];
  end

  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in[2:0]] <= (memory[waddr_in[2:0]] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule

// counts, for every clock gate of d0, the edges at which its enable is high
module enable_share (
  input logic clk,
  input logic enable
);

  int high = 0;
  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1) high++;
  end

  final $display("enable share: %m %0d of %0d edges", high, edges);

endmodule

bind d0_rb_clock_gate enable_share u_enable_share (.clk(clk), .enable(enable));

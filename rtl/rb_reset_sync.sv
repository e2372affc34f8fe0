module rb_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       rst_n_sync,
  output logic [7:0] slice_rst_n
);

  logic sync_first_q;
  logic sync_second_q;
  logic [7:0] slice_reset_q;

  // rst_n is sampled as data, because the scan flip-flops have no asynchronous reset
  always_ff @(posedge clk) begin
    sync_first_q <= rst_n;
    sync_second_q <= sync_first_q;
  end

  assign rst_n_sync = test_mode ? rst_n : sync_second_q;

  // One register for each slice, placed beside it. The eight are equal on purpose, so
  // synthesis must keep them apart.
  always_ff @(posedge clk) begin
    slice_reset_q <= {8{rst_n_sync}};
  end

  assign slice_rst_n = slice_reset_q;

endmodule

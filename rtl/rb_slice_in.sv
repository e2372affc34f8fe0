module rb_slice_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sp_valid,
  input  logic [255:0] sp_data,
  input  logic         sp_header,
  input  logic         sp_end,
  input  logic [2:0]   sp_lanes,
  output logic         sp_credit,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_header,
  output logic         beat_end,
  output logic [2:0]   beat_lanes,
  input  logic         freed
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      sp_credit <= 1'b0;
    end
    else begin
      beat_valid <= sp_valid;
      sp_credit <= freed;
    end
  end

  // the data registers load every cycle and are read only with beat_valid
  always_ff @(posedge clk) begin
    beat_data <= sp_data;
    beat_header <= sp_header;
    beat_end <= sp_end;
    beat_lanes <= sp_lanes;
  end

endmodule

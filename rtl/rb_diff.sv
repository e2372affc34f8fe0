module rb_diff (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [255:0]     in_data,
  input  logic             in_header,
  input  logic             in_end,
  input  logic [2:0]       in_lanes,
  output logic             in_ready,

  output logic             out_valid,
  output logic             out_header,
  output logic             out_end,
  output logic [2:0]       out_lanes,
  output logic [7:0][34:0] out_sum,
  input  logic             out_ready,

  output logic             busy
);

  logic [7:0][31:0] pointer;
  logic [7:0][31:0] previous;
  logic [7:0][32:0] difference;
  logic [7:0]       row_lane;
  logic [7:0][31:0] next_length;
  logic [31:0]      last_pointer;

  logic             length_valid;
  logic             length_header;
  logic             length_end;
  logic [2:0]       length_lanes;
  logic [7:0][31:0] length;
  logic             take_in;
  logic             take_length;

  // each sum is as wide as its lane count needs, so that no register bit is constant
  logic [31:0]      sum0;
  logic [32:0]      sum1;
  logic [33:0]      sum2;
  logic [33:0]      sum3;
  logic [34:0]      sum4;
  logic [34:0]      sum5;
  logic [34:0]      sum6;
  logic [34:0]      sum7;

  assign take_length = length_valid && (!out_valid || out_ready);
  assign in_ready = !length_valid || !out_valid || out_ready;
  assign take_in = in_valid && in_ready;

  // row lengths, clamped at 0
  assign pointer = in_data;

  always_comb begin
    previous[0] = last_pointer;
    for (int i = 1; i < 8; i++) begin
      previous[i] = pointer[i - 1];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      difference[i] = {1'b0, pointer[i]} - {1'b0, previous[i]};
      row_lane[i] = 3'(i) <= in_lanes;
    end
  end

  // a header rides through the length and sum registers unchanged
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (in_header)
        next_length[i] = pointer[i];
      else if (row_lane[i] && !difference[i][32])
        next_length[i] = difference[i][31:0];
      else
        next_length[i] = '0;
    end
  end

  // The header's first pointer stands before lane 0 of the stripe's first beat. In stripe 0
  // that lane is pointer 0 itself, so its length comes out as 0 and the cutter skips it.
  always_ff @(posedge clk) begin
    if (take_in) begin
      if (in_header)
        last_pointer <= pointer[0];
      else
        last_pointer <= pointer[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      length_valid <= 1'b0;
    else if (take_in)
      length_valid <= 1'b1;
    else if (take_length)
      length_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_in) begin
      length_header <= in_header;
      length_end <= in_end;
      length_lanes <= in_lanes;
      length <= next_length;
    end
  end

  // lane prefix sums
  logic [32:0] prefix1;
  logic [33:0] prefix2;
  logic [33:0] prefix3;
  logic [34:0] prefix4;
  logic [34:0] prefix5;
  logic [34:0] prefix6;
  logic [34:0] prefix7;

  assign prefix1 = 33'(length[0]) + 33'(length[1]);
  assign prefix2 = 34'(length[0]) + 34'(length[1]) + 34'(length[2]);
  assign prefix3 = 34'(length[0]) + 34'(length[1]) + 34'(length[2]) + 34'(length[3]);
  assign prefix4 = 35'(length[0]) + 35'(length[1]) + 35'(length[2]) + 35'(length[3])
                 + 35'(length[4]);
  assign prefix5 = 35'(length[0]) + 35'(length[1]) + 35'(length[2]) + 35'(length[3])
                 + 35'(length[4]) + 35'(length[5]);
  assign prefix6 = 35'(length[0]) + 35'(length[1]) + 35'(length[2]) + 35'(length[3])
                 + 35'(length[4]) + 35'(length[5]) + 35'(length[6]);
  assign prefix7 = 35'(length[0]) + 35'(length[1]) + 35'(length[2]) + 35'(length[3])
                 + 35'(length[4]) + 35'(length[5]) + 35'(length[6]) + 35'(length[7]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (take_length)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_length) begin
      out_header <= length_header;
      out_end <= length_end;
      out_lanes <= length_lanes;
      sum0 <= length[0];
      sum1 <= length_header ? 33'(length[1]) : prefix1;
      sum2 <= length_header ? 34'(length[2]) : prefix2;
      sum3 <= length_header ? 34'(length[3]) : prefix3;
      sum4 <= length_header ? 35'(length[4]) : prefix4;
      sum5 <= length_header ? 35'(length[5]) : prefix5;
      sum6 <= length_header ? 35'(length[6]) : prefix6;
      sum7 <= length_header ? 35'(length[7]) : prefix7;
    end
  end

  assign out_sum[0] = 35'(sum0);
  assign out_sum[1] = 35'(sum1);
  assign out_sum[2] = 35'(sum2);
  assign out_sum[3] = 35'(sum3);
  assign out_sum[4] = 35'(sum4);
  assign out_sum[5] = 35'(sum5);
  assign out_sum[6] = 35'(sum6);
  assign out_sum[7] = 35'(sum7);

  assign busy = length_valid || out_valid;

endmodule

module rb_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       result_valid,
  input  logic [7:0][61:0] result_data,
  output logic [7:0]       result_credit,

  input  logic             config_load,
  input  logic [31:0]      config_result_base,
  input  logic             drain,
  output logic             empty,
  output logic             close_done,

  output logic [127:0]     m_axis_res_tdata,
  output logic             m_axis_res_tvalid,
  input  logic             m_axis_res_tready,
  output logic             m_axis_res_tlast,
  output logic [15:0]      m_axis_res_tkeep
);

  localparam int unsigned DEPTH = rb_pkg::RES_CREDITS;
  localparam int unsigned INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS:0] WRAP = {1'b1, INDEX_BITS'(0)};

  logic [31:0]       base_q;

  logic [7:0][INDEX_BITS:0] write_q;
  logic [7:0][INDEX_BITS:0] read_q;
  logic [7:0]               waiting;
  logic [7:0][61:0]         head;

  logic [7:0] priority_q;
  logic [7:0] high;
  logic [7:0] first;
  logic [7:0] second;
  logic [7:0] latest;
  logic [61:0] first_record;
  logic [61:0] second_record;

  logic        closing_q;
  logic        close_ready;
  logic [31:0] records_q;

  logic        pick_valid_q;
  logic        pick_free;
  logic        pick_load;
  logic        pick_advance;
  logic        pick_clk;
  logic        pick_two_q;
  logic        pick_close_q;
  logic [61:0] pick_first_q;
  logic [61:0] pick_second_q;

  logic [31:0]  first_address;
  logic [31:0]  second_address;
  logic [127:0] beat_data;
  logic         beat_low;
  logic         beat_high;

  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_low_q;
  logic         out_high_q;
  logic         skid_load;
  logic         skid_clk;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_low_q;
  logic         skid_high_q;

  always_ff @(posedge clk) begin
    if (config_load) begin
      base_q <= config_result_base;
    end
  end

  // one buffer of merged rows per slice, as deep as the slice's result credits
  for (genvar n = 0; n < 8; n++) begin : g_slice
    logic [61:0] entries [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [61:0] entry_q;

      rb_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid[n] && write_q[n][INDEX_BITS-1:0] == INDEX_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= result_data[n];
      end

      assign entries[e] = entry_q;
    end

    assign waiting[n] = (write_q[n] != read_q[n]);
    assign head[n] = entries[read_q[n][INDEX_BITS-1:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q[n] <= '0;
        read_q[n] <= '0;
      end else begin
        if (result_valid[n]) begin
          write_q[n] <= write_q[n] + 1'b1;
        end
        if (result_credit[n]) begin
          read_q[n] <= read_q[n] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(result_valid[n] && write_q[n] == (read_q[n] ^ WRAP)))
          else $error("result buffer overflow on slice %0d", n);
      end
    end
  end

  // Two slices a cycle in round robin. priority_q marks the slices after the last one taken.
  // The waiting slices are laid out twice, those at or after the pointer first, and the first
  // and second set bits of that list are found by counting the set bits below each place.
  assign high = waiting & priority_q;

  always_comb begin
    logic [15:0] order;
    logic [15:0] first_order;
    logic [15:0] second_order;
    logic        one_below;
    logic        two_below;
    order = {waiting, high};
    one_below = 1'b0;
    two_below = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first_order[i] = order[i] & ~one_below;
      second_order[i] = order[i] & one_below & ~two_below;
      two_below = two_below | (one_below & order[i]);
      one_below = one_below | order[i];
    end
    first = first_order[15:8] | first_order[7:0];
    second = (second_order[15:8] | second_order[7:0]) & ~first;
  end

  assign latest = (|second) ? second : first;

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int n = 0; n < 8; n++) begin
      first_record = first_record | ({62{first[n]}} & head[n]);
      second_record = second_record | ({62{second[n]}} & head[n]);
    end
  end

  assign pick_free = ~pick_valid_q | ~skid_valid_q;
  assign pick_advance = pick_valid_q & ~skid_valid_q;
  assign close_ready = closing_q & ~(|waiting);
  assign pick_load = pick_free & ((|waiting) | close_ready);
  assign result_credit = pick_free ? (first | second) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 8'hff;
    end else if (pick_free && (|waiting)) begin
      priority_q <= ~((latest << 1) - 8'd1);
    end
  end

  // closing beat once the range has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_q <= 1'b0;
    end else if (drain) begin
      closing_q <= 1'b1;
    end else if (pick_free && close_ready) begin
      closing_q <= 1'b0;
    end
  end

  // records of the range, counted as they leave the pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_q <= 32'd0;
    end else if (pick_advance && pick_close_q) begin
      records_q <= 32'd0;
    end else if (pick_advance) begin
      records_q <= records_q + (pick_two_q ? 32'd2 : 32'd1);
    end
  end

  // pick register
  rb_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_two_q <= |second;
    pick_close_q <= ~(|waiting);
    pick_first_q <= first_record;
    pick_second_q <= second_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else if (pick_load) begin
      pick_valid_q <= 1'b1;
    end else if (pick_advance) begin
      pick_valid_q <= 1'b0;
    end
  end

  // result records, address in the upper word
  assign first_address = base_q + {pick_first_q[61:32], 2'b00};
  assign second_address = base_q + {pick_second_q[61:32], 2'b00};

  // tkeep is 0xffff, 0x00ff or 0 (closing beat), so two bits hold it and tlast
  always_comb begin
    if (pick_close_q) begin
      beat_data = {96'd0, records_q};
    end else if (pick_two_q) begin
      beat_data = {second_address, pick_second_q[31:0], first_address, pick_first_q[31:0]};
    end else begin
      beat_data = {64'd0, first_address, pick_first_q[31:0]};
    end
  end

  assign beat_low = ~pick_close_q;
  assign beat_high = ~pick_close_q & pick_two_q;

  // output register with a skid register behind it
  assign out_free = ~out_valid_q | m_axis_res_tready;
  assign out_load = out_free & (skid_valid_q | pick_advance);
  assign skid_load = ~out_free & pick_advance;

  rb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid_q) begin
      out_data_q <= skid_data_q;
      out_low_q <= skid_low_q;
      out_high_q <= skid_high_q;
    end else begin
      out_data_q <= beat_data;
      out_low_q <= beat_low;
      out_high_q <= beat_high;
    end
  end

  rb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat_data;
    skid_low_q <= beat_low;
    skid_high_q <= beat_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | pick_advance;
        skid_valid_q <= 1'b0;
      end else if (pick_advance) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  assign m_axis_res_tdata = out_data_q;
  assign m_axis_res_tvalid = out_valid_q;
  assign m_axis_res_tlast = ~out_low_q;
  assign m_axis_res_tkeep = {{8{out_high_q}}, {8{out_low_q}}};
  assign close_done = out_valid_q & ~out_low_q & m_axis_res_tready;

  // records arriving now count as held, since the idle flag that clears the drain
  // can come with the slice's last merged row
  always_ff @(posedge clk) begin
    empty <= ~(|waiting) & ~(|result_valid) & ~pick_valid_q;
  end

endmodule

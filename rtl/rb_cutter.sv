module rb_cutter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_header,
  input  logic             in_end,
  input  logic [2:0]       in_lanes,
  input  logic [7:0][34:0] in_sum,
  output logic             in_ready,

  output logic             chunk_valid,
  output logic [31:0]      chunk_nz_start,
  output logic [31:0]      chunk_first_row,
  output logic [6:0]       chunk_count,
  output logic [9:0]       chunk_stripe,
  output logic [5:0]       chunk_first,
  output logic [5:0]       chunk_last,
  output logic             chunk_continues,
  output logic             chunk_spills,
  input  logic             chunk_accept,

  output logic [15:0]      cfg_row_base,
  output logic [2:0]       cfg_slice,
  output logic             busy
);

  // Stripe state. fill is the point in the current beat's sums at which the open chunk
  // fills, and fill_next lies one chunk further; it is kept in a register so that no add
  // sits in the loop from one cut to the next.
  logic [6:0]  chunk_size;
  logic [31:0] nz_position;
  logic [35:0] fill;
  logic [35:0] fill_next;
  logic [5:0]  open_first;
  logic        open_continues;
  logic [2:0]  beat;
  logic [9:0]  stripe;
  logic [31:0] stripe_row;
  logic        in_stripe;

  // header fields
  logic [31:0] header_pointer;
  logic [31:0] header_row;
  logic [15:0] header_row_base;
  logic [9:0]  header_stripe;
  logic [6:0]  header_size;
  logic        header_first;

  assign header_pointer = in_sum[0][31:0];
  assign header_row = in_sum[1][31:0];
  assign header_row_base = in_sum[2][15:0];
  assign header_stripe = in_sum[3][9:0];
  assign header_size = in_sum[3][16:10];
  assign header_first = in_sum[3][17];

  // cut search
  logic [7:0]  reach;
  logic [7:0]  exact;
  logic [7:0]  cut_hot;
  logic [7:0]  lane_before_last;
  logic [2:0]  cut_lane;
  logic        found;
  logic        more;
  logic        row_spills;
  logic        rows_after;
  logic [5:0]  cut_offset;
  logic [5:0]  last_offset;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reach[i] = 36'(in_sum[i]) >= fill;
      exact[i] = 36'(in_sum[i]) == fill;
      lane_before_last[i] = 3'(i) < in_lanes;
    end
  end

  // the sums never fall across the lanes, so the first lane that reaches the fill point
  // is where reach steps up
  assign cut_hot = reach & ~{reach[6:0], 1'b0};
  assign found = reach[7];
  assign more = 36'(in_sum[7]) >= fill_next;
  assign row_spills = ~|exact;
  assign rows_after = row_spills || |(cut_hot & lane_before_last);

  always_comb begin
    cut_lane = '0;
    for (int i = 0; i < 8; i++) begin
      if (cut_hot[i])
        cut_lane = 3'(i);
    end
  end

  assign cut_offset = {beat, cut_lane};
  assign last_offset = {beat, in_lanes};

  // decisions
  logic pointer_beat;
  logic cut;
  logic last_chunk;
  logic emit;
  logic hold_beat;
  logic advance;
  logic step;
  logic take_header;

  assign pointer_beat = in_valid && !in_header;
  assign cut = pointer_beat && found;
  assign last_chunk = pointer_beat && !found && in_end;
  assign emit = cut || last_chunk;
  assign hold_beat = found && (more || (in_end && rows_after));
  assign advance = !chunk_valid || chunk_accept;
  assign step = pointer_beat && advance;
  assign take_header = in_valid && in_header;
  assign in_ready = in_header || (advance && !hold_beat);

  // the fill point of the next beat lies in 1..C, so 7 bits of it are computed
  logic [6:0]  carry_after_cut;
  logic [6:0]  carry_plain;
  logic [7:0]  carry_after_cut_next;
  logic [7:0]  carry_plain_next;
  logic [35:0] fill_after_next;
  logic [6:0]  rest;

  assign carry_after_cut = fill_next[6:0] - in_sum[7][6:0];
  assign carry_plain = fill[6:0] - in_sum[7][6:0];
  assign carry_after_cut_next = fill_next[7:0] + {1'b0, chunk_size} - in_sum[7][7:0];
  assign carry_plain_next = fill_next[7:0] - in_sum[7][7:0];
  assign fill_after_next = fill_next + 36'(chunk_size);
  assign rest = in_sum[7][6:0] + chunk_size - fill[6:0];

  always_ff @(posedge clk) begin
    if (take_header) begin
      fill <= 36'(header_size);
      fill_next <= 36'({header_size, 1'b0});
    end
    else if (step) begin
      if (found && hold_beat) begin
        fill <= fill_next;
        fill_next <= fill_after_next;
      end
      else if (found) begin
        fill <= 36'(carry_after_cut);
        fill_next <= 36'(carry_after_cut_next);
      end
      else begin
        fill <= 36'(carry_plain);
        fill_next <= 36'(carry_plain_next);
      end
    end
  end

  // open chunk
  always_ff @(posedge clk) begin
    if (take_header) begin
      chunk_size <= header_size;
      nz_position <= header_pointer;
      open_first <= {5'b0, header_first};
      open_continues <= 1'b0;
      beat <= '0;
      stripe_row <= header_row;
    end
    else if (step) begin
      if (cut) begin
        nz_position <= nz_position + 32'(chunk_size);
        open_continues <= row_spills;
        if (row_spills)
          open_first <= cut_offset;
        else
          open_first <= cut_offset + 6'd1;
      end
      if (!hold_beat)
        beat <= beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_stripe <= 1'b0;
    else if (take_header)
      in_stripe <= 1'b1;
    else if (step && !hold_beat && in_end)
      in_stripe <= 1'b0;
  end

  // a stray partial can reach the merge intake before the first header, so these are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe <= '0;
      cfg_row_base <= '0;
    end
    else if (take_header) begin
      stripe <= header_stripe;
      cfg_row_base <= header_row_base;
    end
  end

  assign cfg_slice = stripe[2:0];

  // chunk register
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_valid <= 1'b0;
    else if (advance)
      chunk_valid <= step && emit;
  end

  always_ff @(posedge clk) begin
    if (step && emit) begin
      chunk_nz_start <= nz_position;
      chunk_first_row <= stripe_row + 32'(open_first);
      chunk_count <= cut ? chunk_size : rest;
      chunk_stripe <= stripe;
      chunk_first <= open_first;
      chunk_last <= cut ? cut_offset : last_offset;
      chunk_continues <= open_continues;
      chunk_spills <= cut && row_spills;
    end
  end

  assign busy = in_stripe;

endmodule

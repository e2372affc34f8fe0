module rb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] s_axis_ptr_tdata,
  input  logic         s_axis_ptr_tvalid,
  output logic         s_axis_ptr_tready,
  input  logic         s_axis_ptr_tlast,
  input  logic         s_axis_ptr_tuser,

  input  logic         credit_ok,
  input  logic         quiet,
  input  logic         close_done,
  input  logic         stray,

  output logic         header_slot,
  output logic         header_go,
  output logic [31:0]  header_pointer,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [2:0]   beat_lanes,
  output logic         beat_end,
  output logic         beat_last,

  output logic         config_load,
  output logic [31:0]  config_first_row,
  output logic [31:0]  config_result_base,
  output logic [6:0]   config_chunk,

  output logic [5:0]   status_flags
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    RANGE,
    DROP
  } state_t;

  state_t       state_q;
  state_t       state_d;
  logic         ready_q;
  logic         ready_d;
  logic         accept;
  logic         take_pointer;
  logic         range_end;
  logic         open;

  logic         capture;
  logic         capture_clk;
  logic [255:0] data_q;
  logic         last_q;
  logic         user_q;

  logic         pointer_q;
  logic [2:0]   lanes_q;
  logic         end_q;
  logic         range_last_q;
  logic         first_q;

  logic         active_q;
  logic         surplus_q;
  logic [2:0]   slot_q;
  logic [28:0]  remaining_q;
  logic         holds_last;
  logic [2:0]   final_lanes_q;
  logic         start_q;

  logic         previous_clk;
  logic [31:0]  previous_q;

  logic [6:0]   chunk;
  logic [31:0]  rows;
  logic         config_good;
  logic [7:0]   lane_low;
  logic [5:0]   flag_set;
  logic [5:0]   flags_q;

  assign s_axis_ptr_tready = ready_q;
  assign accept = s_axis_ptr_tvalid & ready_q;
  assign take_pointer = accept & (state_q == RANGE);
  assign range_end = s_axis_ptr_tlast | holds_last;
  assign open = ~active_q & quiet;

  // A stripe's header enters the dispatch register at the edge that accepts the stripe's first
  // beat, which carries pointer 0 for stripe 0. header_slot marks the cycles in which that can
  // happen and comes from registers alone, to keep the wide header multiplexer off the tvalid pin.
  assign header_slot = ready_q & (state_q == RANGE) & (slot_q == 3'd0);
  assign header_go = s_axis_ptr_tvalid & header_slot;
  assign header_pointer = start_q ? s_axis_ptr_tdata[31:0] : previous_q;

  // port register
  assign capture = accept & (state_q != DROP);

  rb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data_q <= s_axis_ptr_tdata;
    last_q <= s_axis_ptr_tlast;
    user_q <= s_axis_ptr_tuser;
  end

  // configuration decode
  assign chunk = data_q[102:96];
  assign rows = data_q[63:32];
  assign config_good = user_q & ~last_q & (chunk >= 7'd16) & (chunk <= 7'd64) & (rows != 32'd0);
  assign config_load = (state_q == DECODE) & config_good;
  assign config_first_row = data_q[31:0];
  assign config_result_base = data_q[95:64];
  assign config_chunk = chunk;

  // packet state
  always_comb begin
    state_d = state_q;
    ready_d = ready_q;
    case (state_q)
      IDLE: begin
        if (accept) begin
          state_d = DECODE;
          ready_d = 1'b0;
        end else begin
          ready_d = open;
        end
      end
      DECODE: begin
        if (config_good) begin
          // every fifo credit is back before a configuration is taken
          state_d = RANGE;
          ready_d = 1'b1;
        end else if (last_q) begin
          state_d = IDLE;
          ready_d = open;
        end else begin
          state_d = DROP;
          ready_d = 1'b1;
        end
      end
      RANGE: begin
        if (take_pointer && range_end) begin
          state_d = s_axis_ptr_tlast ? IDLE : DROP;
          ready_d = ~s_axis_ptr_tlast;
        end else if (take_pointer) begin
          // no beat after a stripe's eighth, so the next header finds the dispatch register free
          ready_d = (slot_q != 3'd7);
        end else begin
          ready_d = (slot_q != 3'd0) | credit_ok;
        end
      end
      default: begin
        if (accept && s_axis_ptr_tlast) begin
          state_d = IDLE;
          ready_d = open;
        end else begin
          ready_d = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      ready_q <= ready_d;
    end
  end

  // range bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      surplus_q <= 1'b0;
      pointer_q <= 1'b0;
    end else begin
      if (config_load) begin
        active_q <= 1'b1;
      end else if (close_done) begin
        active_q <= 1'b0;
      end

      if (take_pointer && range_end && !s_axis_ptr_tlast) begin
        surplus_q <= 1'b1;
      end else if (state_q != DROP) begin
        surplus_q <= 1'b0;
      end

      pointer_q <= take_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      slot_q <= 3'd0;
      start_q <= 1'b1;
    end else if (take_pointer) begin
      slot_q <= slot_q + 3'd1;
      start_q <= 1'b0;
    end
  end

  // Pointer beats left before the one with pointer N. The count steps a cycle after each beat
  // to keep it off the tvalid pin.
  always_ff @(posedge clk) begin
    if (config_load) begin
      remaining_q <= rows[31:3];
      final_lanes_q <= rows[2:0];
    end else if (pointer_q) begin
      remaining_q <= remaining_q - 29'd1;
    end
  end

  assign holds_last = pointer_q ? (remaining_q == 29'd1) : (remaining_q == 29'd0);

  // side fields of the captured beat
  always_ff @(posedge clk) begin
    lanes_q <= holds_last ? final_lanes_q : 3'd7;
    end_q <= (slot_q == 3'd7) | range_end;
    range_last_q <= range_end;
    first_q <= start_q;
  end

  assign beat_valid = pointer_q;
  assign beat_data = data_q;
  assign beat_lanes = lanes_q;
  assign beat_end = end_q;
  assign beat_last = range_last_q;

  // lane 7 of the last pointer beat, for the order check and the next header
  rb_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (pointer_q),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= data_q[255:224];
  end

  // pointer order
  assign lane_low[0] = ~first_q & (data_q[31:0] < previous_q);
  for (genvar i = 1; i < 8; i++) begin : g_order
    assign lane_low[i] = (3'(i) <= lanes_q) & (data_q[32*i +: 32] < data_q[32*(i-1) +: 32]);
  end

  // sticky flags
  assign flag_set[0] = (state_q == DECODE) & user_q & ~config_good;
  assign flag_set[1] = take_pointer & s_axis_ptr_tlast & ~holds_last;
  assign flag_set[2] = accept & (state_q == DROP) & surplus_q;
  assign flag_set[3] = pointer_q & (|lane_low);
  assign flag_set[4] = stray;
  assign flag_set[5] = (state_q == DECODE) & ~user_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= 6'd0;
    end else begin
      flags_q <= flags_q | flag_set;
    end
  end

  assign status_flags = flags_q;

  // a header and a beat never meet in the dispatch register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_slot && beat_valid))
        else $error("header slot and pointer beat in one cycle");
    end
  end

endmodule

module rb_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         header_slot,
  input  logic         header_go,
  input  logic [31:0]  header_pointer,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [2:0]   beat_lanes,
  input  logic         beat_end,
  input  logic         beat_last,

  input  logic         config_load,
  input  logic [31:0]  config_first_row,
  input  logic [6:0]   config_chunk,

  input  logic [7:0]   root_valid,
  input  logic [7:0]   fifo_credit,
  input  logic [7:0]   slice_idle,
  input  logic         collect_empty,

  output logic         send_any,
  output logic [7:0]   send_valid,
  output logic [255:0] send_data,
  output logic         send_header,
  output logic         send_end,
  output logic [2:0]   send_lanes,

  output logic         credit_ok,
  output logic         quiet,
  output logic         drain
);

  localparam int unsigned STRIPE_CREDITS = rb_pkg::STRIPE_BEATS + 1;

  logic [31:0]  row_base_q;
  logic [31:6]  row_q;
  logic [9:0]   stripe_q;
  logic [2:0]   slice_q;
  logic [6:0]   chunk_q;
  logic         first_q;
  logic         header_sent_q;
  logic [31:0]  row_base;
  logic [255:0] header;

  logic [6:0]   credits_q [8];
  logic [7:0]   quiet_q;
  logic         sent_last_q;
  logic [1:0]   settle_q;

  // header beat, whose row number differs from the range's base by 64s and shares its low bits
  assign header = {142'd0, first_q, chunk_q, stripe_q, row_base_q, row_q, row_base_q[5:0], header_pointer};

  assign row_base = config_first_row - 32'd1;

  // the stripe fields step a cycle after the header leaves, to keep them off the tvalid pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent_q <= 1'b0;
    end else begin
      header_sent_q <= header_go;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      row_base_q <= row_base;
      row_q <= row_base[31:6];
      stripe_q <= 10'd0;
      chunk_q <= config_chunk;
      first_q <= 1'b1;
    end else if (header_sent_q) begin
      row_q <= row_q + 26'd1;
      stripe_q <= stripe_q + 10'd1;
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      slice_q <= stripe_q[2:0];
    end
  end

  // into the spine root
  assign send_valid = ({8{header_go}} & (8'd1 << stripe_q[2:0])) | ({8{beat_valid}} & (8'd1 << slice_q));

  assign send_any = header_go | beat_valid;
  assign send_data = header_slot ? header : beat_data;
  assign send_header = header_slot;
  assign send_end = ~header_slot & beat_end;
  assign send_lanes = header_slot ? 3'd0 : beat_lanes;

  // fifo credits, counted from the root register
  for (genvar n = 0; n < 8; n++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[n] <= 7'(rb_pkg::FIFO_DEPTH);
      end else begin
        credits_q[n] <= credits_q[n] - 7'(root_valid[n]) + 7'(fifo_credit[n]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(root_valid[n] && !fifo_credit[n] && credits_q[n] == 7'd0))
          else $error("fifo credit underflow on slice %0d", n);
        assert (!(fifo_credit[n] && !root_valid[n] && credits_q[n] == 7'(rb_pkg::FIFO_DEPTH)))
          else $error("fifo credit overflow on slice %0d", n);
      end
    end
  end

  assign credit_ok = credits_q[stripe_q[2:0]] >= 7'(STRIPE_CREDITS);

  // Credits and idle come back through the same spine stages. The idle sample used here
  // is one cycle newer than the count it is paired with, which can only delay the drain.
  for (genvar n = 0; n < 8; n++) begin : g_quiet
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quiet_q[n] <= 1'b0;
      end else begin
        quiet_q[n] <= (credits_q[n] == 7'(rb_pkg::FIFO_DEPTH)) & slice_idle[n];
      end
    end
  end

  assign quiet = &quiet_q;

  // The last beat's credit is taken one edge after it is sent and reaches quiet_q one edge
  // later. The drain check therefore waits two cycles after the send.
  assign drain = sent_last_q & settle_q[1] & quiet & collect_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last_q <= 1'b0;
      settle_q <= 2'd0;
    end else if (drain) begin
      sent_last_q <= 1'b0;
      settle_q <= 2'd0;
    end else if (beat_valid && beat_last) begin
      sent_last_q <= 1'b1;
      settle_q <= 2'd0;
    end else if (sent_last_q && !settle_q[1]) begin
      settle_q <= settle_q + 2'd1;
    end
  end

endmodule

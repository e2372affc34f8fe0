module rb_spine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              send_any,
  input  logic [7:0]        send_valid,
  input  logic [255:0]      send_data,
  input  logic              send_header,
  input  logic              send_end,
  input  logic [2:0]        send_lanes,
  output logic [7:0]        root_valid,

  output logic [7:0]        sp_valid,
  output logic [7:0][255:0] sp_data,
  output logic [7:0]        sp_header,
  output logic [7:0]        sp_end,
  output logic [7:0][2:0]   sp_lanes,
  input  logic [7:0]        sp_credit,
  input  logic [7:0]        status_idle,
  input  logic [7:0]        status_stray,
  input  logic [7:0]        res_valid,
  // the top two bits of a row number fall out of its byte address, so they are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0]  res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        res_credit,

  output logic [7:0]        fifo_credit,
  output logic [7:0]        slice_idle,
  output logic [7:0]        slice_stray,
  output logic [7:0]        result_valid,
  output logic [7:0][61:0]  result_data,
  input  logic [7:0]        result_credit
);

  localparam int unsigned BEAT_BITS = 261;

  logic [7:0]           root_valid_q;
  logic                 root_clk;
  logic [BEAT_BITS-1:0] root_beat_q;

  logic [1:0][3:0]           mid_valid_q;
  logic [1:0][BEAT_BITS-1:0] mid_beat;

  logic [7:0]                tap_valid_q;

  logic [7:0]       tap_credit_q;
  logic [7:0]       tap_idle_q;
  logic [7:0]       tap_stray_q;
  logic [7:0]       tap_result_valid_q;

  logic [7:0]       mid_credit_q;
  logic [7:0]       mid_idle_q;
  logic [7:0]       mid_stray_q;
  logic [7:0]       mid_result_valid_q;

  logic [7:0] root_result_credit_q;
  logic [7:0] mid_result_credit_q;
  logic [7:0] tap_result_credit_q;

  // root
  rb_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (send_any),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_beat_q <= {send_lanes, send_end, send_header, send_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid_q <= 8'd0;
    end else begin
      root_valid_q <= send_valid;
    end
  end

  assign root_valid = root_valid_q;

  // mid registers, north for slices 0 to 3 and south for 4 to 7
  for (genvar h = 0; h < 2; h++) begin : g_mid
    logic                 mid_clk;
    logic [BEAT_BITS-1:0] mid_beat_q;

    rb_clock_gate u_gate (
      .clk         (clk),
      .enable      (|root_valid_q[4*h +: 4]),
      .test_enable (scan_en),
      .gated_clk   (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      mid_beat_q <= root_beat_q;
    end

    assign mid_beat[h] = mid_beat_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mid_valid_q[h] <= 4'd0;
      end else begin
        mid_valid_q[h] <= root_valid_q[4*h +: 4];
      end
    end
  end

  // taps; only the addressed slice's tap is clocked
  for (genvar n = 0; n < 8; n++) begin : g_tap
    logic                 tap_clk;
    logic [BEAT_BITS-1:0] tap_beat_q;

    rb_clock_gate u_gate (
      .clk         (clk),
      .enable      (mid_valid_q[n/4][n%4]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_beat_q <= mid_beat[n/4];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid_q[n] <= 1'b0;
      end else begin
        tap_valid_q[n] <= mid_valid_q[n/4][n%4];
      end
    end

    assign sp_valid[n] = tap_valid_q[n];
    assign sp_data[n] = tap_beat_q[255:0];
    assign sp_header[n] = tap_beat_q[256];
    assign sp_end[n] = tap_beat_q[257];
    assign sp_lanes[n] = tap_beat_q[260:258];
  end

  // slice status and merged rows, tap then mid
  for (genvar n = 0; n < 8; n++) begin : g_back
    logic        tap_result_clk;
    logic [61:0] tap_result_q;
    logic        mid_result_clk;
    logic [61:0] mid_result_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_credit_q[n] <= 1'b0;
        tap_idle_q[n] <= 1'b0;
        tap_stray_q[n] <= 1'b0;
        tap_result_valid_q[n] <= 1'b0;
        mid_credit_q[n] <= 1'b0;
        mid_idle_q[n] <= 1'b0;
        mid_stray_q[n] <= 1'b0;
        mid_result_valid_q[n] <= 1'b0;
      end else begin
        tap_credit_q[n] <= sp_credit[n];
        tap_idle_q[n] <= status_idle[n];
        tap_stray_q[n] <= status_stray[n];
        tap_result_valid_q[n] <= res_valid[n];
        mid_credit_q[n] <= tap_credit_q[n];
        mid_idle_q[n] <= tap_idle_q[n];
        mid_stray_q[n] <= tap_stray_q[n];
        mid_result_valid_q[n] <= tap_result_valid_q[n];
      end
    end

    rb_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (res_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (tap_result_clk)
    );

    always_ff @(posedge tap_result_clk) begin
      tap_result_q <= res_data[n][61:0];
    end

    rb_clock_gate u_mid_gate (
      .clk         (clk),
      .enable      (tap_result_valid_q[n]),
      .test_enable (scan_en),
      .gated_clk   (mid_result_clk)
    );

    always_ff @(posedge mid_result_clk) begin
      mid_result_q <= tap_result_q;
    end

    assign result_data[n] = mid_result_q;
  end

  assign fifo_credit = mid_credit_q;
  assign slice_idle = mid_idle_q;
  assign slice_stray = mid_stray_q;
  assign result_valid = mid_result_valid_q;

  // result credits out to the slices, root then mid then tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_result_credit_q <= 8'd0;
      mid_result_credit_q <= 8'd0;
      tap_result_credit_q <= 8'd0;
    end else begin
      root_result_credit_q <= result_credit;
      mid_result_credit_q <= root_result_credit_q;
      tap_result_credit_q <= mid_result_credit_q;
    end
  end

  assign res_credit = tap_result_credit_q;

endmodule

`timescale 1ns/1ps

module slice_random_tb;

  localparam realtime PERIOD = 1.176ns;
  localparam int FIFO_CREDITS = 64;
  localparam int STRIPE_CREDITS = 9;
  localparam int RESULT_CREDITS = 4;
  localparam int DRAIN_LIMIT = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_in = '0;
  logic         sp_valid = 1'b0;
  logic [255:0] sp_data = '0;
  logic         sp_header = 1'b0;
  logic         sp_end = 1'b0;
  logic [2:0]   sp_lanes = '0;
  logic         res_credit = 1'b0;
  logic         pe_desc_credit = 1'b0;
  logic [127:0] pe_part_data = '0;
  logic [1:0]   pe_part_keep = '0;
  logic         pe_part_valid = 1'b0;

  wire [3:0]    scan_out;
  wire          sp_credit;
  wire          res_valid;
  wire [63:0]   res_data;
  wire          status_idle;
  wire          status_stray;
  wire [95:0]   pe_desc_data;
  wire          pe_desc_valid;
  wire          pe_part_ready;

  // scan_en stays low: it opens every clock gate, which is the shift mode's business
  rb_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sp_valid       (sp_valid),
    .sp_data        (sp_data),
    .sp_header      (sp_header),
    .sp_end         (sp_end),
    .sp_lanes       (sp_lanes),
    .sp_credit      (sp_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (res_credit),
    .status_idle    (status_idle),
    .status_stray   (status_stray),
    .pe_desc_data   (pe_desc_data),
    .pe_desc_valid  (pe_desc_valid),
    .pe_desc_credit (pe_desc_credit),
    .pe_part_data   (pe_part_data),
    .pe_part_keep   (pe_part_keep),
    .pe_part_valid  (pe_part_valid),
    .pe_part_ready  (pe_part_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  // own generator, so that two runs with one seed draw alike in any simulator
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    logic [63:0] z;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int below(int limit);
    return (limit <= 1) ? 0 : int'(random64() % 64'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = random64()[31:0];
    case (below(8))
      0: return 32'h0000_0000;
      1: return {value[31], 8'hFF, value[22:0]};
      2: return {value[31], 8'd1 + 8'(value[24:23]), value[22:0]};
      default: return {value[31], 8'd112 + 8'(value[30:23] % 32), value[22:0]};
    endcase
  endfunction

  // outputs as they stood in the cycle that an edge ends
  logic seen_sp_credit, seen_res_valid, seen_idle, seen_desc_valid, seen_part_taken;
  logic [95:0] seen_desc;

  always @(posedge clk) begin
    seen_sp_credit = sp_credit;
    seen_res_valid = res_valid;
    seen_idle = status_idle;
    seen_desc_valid = pe_desc_valid;
    seen_desc = pe_desc_data;
    seen_part_taken = pe_part_valid && pe_part_ready;
  end

  // handshake state
  typedef struct {
    int          due;
    logic [31:0] row;
    logic [31:0] value;
  } partial_t;

  partial_t    outbox [$];
  int          fifo_credits;
  int          desc_owed;
  int          results_owed;
  int          stripe_beats;
  int          stripes_left;
  int          drain_wait;
  bit          in_stripe;
  bit          draining;
  logic [31:0] range_base;
  logic [31:0] pointer;
  logic [6:0]  chunk;
  logic [2:0]  slice;
  logic [9:0]  stripe;
  int          step_limit;

  function automatic void clear_handshake();
    outbox.delete();
    fifo_credits = FIFO_CREDITS;
    desc_owed = 0;
    results_owed = 0;
    in_stripe = 1'b0;
    stripes_left = 0;
    draining = 1'b1;
    drain_wait = 0;
  endfunction

  function automatic void queue_partial(int now, logic [31:0] row);
    partial_t partial;
    int position;
    partial.due = now + between(2, 40);
    partial.row = row;
    partial.value = random_value();
    position = outbox.size();
    while (position > 0 && outbox[position - 1].due > partial.due) position--;
    outbox.insert(position, partial);
  endfunction

  // the partials that a descriptor asks for: its first row if split, and its last if split and distinct
  function automatic void answer(int now, logic [95:0] descriptor);
    logic [31:0] first_row;
    logic [6:0]  span;
    first_row = descriptor[63:32];
    span = descriptor[77:71];
    if (descriptor[78]) queue_partial(now, first_row);
    if (descriptor[79] && span > 7'd1) queue_partial(now, first_row + 32'(span) - 32'd1);
  endfunction

  function automatic void new_range();
    range_base = random64()[31:0];
    chunk = 7'(between(16, 64));
    slice = 3'(below(8));
    stripe = 10'(slice);
    pointer = random64()[31:0];
    stripes_left = between(1, 4);
    step_limit = below(3) == 0 ? 8 : 2 * int'(chunk);
  endfunction

  // header beat as the top's dispatch builds it
  function automatic logic [255:0] header_beat();
    logic [31:0] row;
    row = range_base + {stripe, 6'd0};
    return {142'd0, stripe == 10'd0, chunk, stripe, range_base, row, pointer};
  endfunction

  // lane 0 of stripe 0's first beat repeats the header's pointer 0, and is no row
  function automatic logic [255:0] pointer_beat(int lanes);
    logic [255:0] data;
    data = random256();
    for (int lane = 0; lane < lanes; lane++) begin
      if (stripe == 10'd0 && stripe_beats == 1 && lane == 0) ;
      else if (below(64) == 0) pointer = pointer - 32'(below(100));
      else pointer = pointer + 32'(below(step_limit + 1));
      data[32 * lane +: 32] = pointer;
    end
    return data;
  endfunction

  // the top's side of the spine, results and descriptor credits, and the PE cluster's side
  // of the partial port, answering each descriptor's split rows
  function automatic void drive_handshake(int now);
    if (seen_sp_credit) fifo_credits++;
    if (seen_res_valid) results_owed++;
    if (seen_desc_valid) begin
      desc_owed++;
      answer(now, seen_desc);
    end

    // credits come back one a cycle, at random
    pe_desc_credit = desc_owed > 0 && below(4) != 0;
    if (pe_desc_credit) desc_owed--;
    res_credit = results_owed > 0 && below(3) != 0;
    if (res_credit) results_owed--;

    // partials: a beat stays offered until it is taken
    if (seen_part_taken) pe_part_valid = 1'b0;
    if (!pe_part_valid && below(4) != 0) begin
      pe_part_data = random256()[127:0];
      pe_part_keep = 2'b00;
      if (below(500) == 0) begin
        pe_part_data[63:0] = {random64()[31:0], random_value()};
        pe_part_keep = 2'b01;
        pe_part_valid = 1'b1;
      end else if (outbox.size() > 0 && outbox[0].due <= now) begin
        partial_t first;
        first = outbox.pop_front();
        pe_part_keep = below(2) ? 2'b01 : 2'b10;
        if (outbox.size() > 0 && outbox[0].due <= now && below(2)) begin
          partial_t second;
          second = outbox.pop_front();
          pe_part_data = {second.row, second.value, first.row, first.value};
          pe_part_keep = 2'b11;
        end else if (pe_part_keep == 2'b01) begin
          pe_part_data[63:0] = {first.row, first.value};
        end else begin
          pe_part_data[127:64] = {first.row, first.value};
        end
        pe_part_valid = 1'b1;
      end else if (below(50) == 0) begin
        pe_part_valid = 1'b1;
      end
    end

    // spine: a stripe starts with nine credits in hand and has eight beats unless it is the
    // range's last, and a range waits for the slice to drain
    sp_valid = 1'b0;
    sp_header = 1'b0;
    sp_end = 1'b0;
    sp_lanes = 3'(below(8));
    sp_data = random256();
    if (draining) begin
      drain_wait++;
      // idle is registered behind the input stage, so it is read only once the credits are back
      if (drain_wait > 4 && fifo_credits == FIFO_CREDITS && seen_idle && outbox.size() == 0 && !pe_part_valid
          && desc_owed == 0 && results_owed == 0) draining = 1'b0;
    end else if (!in_stripe && stripes_left == 0) begin
      new_range();
    end else if (!in_stripe && fifo_credits >= STRIPE_CREDITS && below(2)) begin
      sp_valid = 1'b1;
      sp_header = 1'b1;
      sp_lanes = 3'd0;
      sp_data = header_beat();
      in_stripe = 1'b1;
      stripe_beats = 0;
      fifo_credits--;
    end else if (in_stripe && fifo_credits > 0 && below(4) != 0) begin
      stripe_beats++;
      sp_valid = 1'b1;
      sp_end = stripe_beats == 8 || (stripes_left == 1 && below(6) == 0);
      sp_lanes = sp_end ? 3'(below(8)) : 3'd7;
      sp_data = pointer_beat(int'(sp_lanes) + 1);
      fifo_credits--;
      if (sp_end) begin
        in_stripe = 1'b0;
        stripe = stripe + 10'd8;
        stripes_left--;
        if (stripes_left == 0) begin
          draining = 1'b1;
          drain_wait = 0;
        end
      end
    end
  endfunction

  function automatic void drive_random();
    sp_valid = random64()[0];
    sp_data = random256();
    sp_header = random64()[0];
    sp_end = random64()[0];
    sp_lanes = random64()[2:0];
    res_credit = random64()[0];
    pe_desc_credit = random64()[0];
    pe_part_data = random256()[127:0];
    pe_part_keep = random64()[1:0];
    pe_part_valid = random64()[0];
  endfunction

  string mode = "handshake";
  int    seed = 1;
  int    cycles = 20000;
  int    reset_rate = 5000;
  int    resets = 0;
  int    descriptors = 0;
  int    results = 0;
  int    strays = 0;
  int    stalls = 0;

  initial begin
    int reset_left;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    if (mode != "random" && mode != "handshake") $fatal(1, "slice random: unknown mode %s", mode);
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    clear_handshake();
    new_range();

    reset_left = 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = random64()[3:0];

      // rare resets of 5 to 12 cycles, and one when a range has not drained
      if (reset_left == 0 && cycle > 0 && (below(reset_rate) == 0 || drain_wait > DRAIN_LIMIT)) begin
        reset_left = between(5, 12);
        if (drain_wait > DRAIN_LIMIT) stalls++;
        resets++;
      end
      rst_n = reset_left == 0;
      if (reset_left > 0) begin
        reset_left--;
        clear_handshake();
      end

      if (mode == "random") drive_random();
      else if (!rst_n) begin
        sp_valid = 1'b0;
        pe_part_valid = 1'b0;
        pe_desc_credit = 1'b0;
        res_credit = 1'b0;
      end else drive_handshake(cycle);

      if (rst_n && seen_desc_valid) descriptors++;
      if (rst_n && seen_res_valid) results++;
      if (rst_n && status_stray === 1'b1) strays++;
    end
    $display("slice random: mode %s, seed %0d, %0d cycles, %0d resets (%0d after a range that did not drain), %0d descriptors, %0d results, %0d stray reports",
             mode, seed, cycles, resets, stalls, descriptors, results, strays);
    $finish;
  end

endmodule

module rb_result_queue #(
  parameter int unsigned NUM_BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_BANKS-1:0]    done_valid,
  input  logic [NUM_BANKS*32-1:0] done_row,
  input  logic [NUM_BANKS*32-1:0] done_sum,
  output logic [NUM_BANKS-1:0]    done_ready,
  output logic                    res_valid,
  output logic [63:0]             res_data,
  input  logic                    res_credit,
  output logic                    idle
);

  import rb_pkg::*;

  localparam int unsigned DEPTH = 2;
  localparam int unsigned BANK_BITS = NUM_BANKS > 2 ? 2 : 1;

  // credits
  logic       credit_in;
  logic [2:0] credits;
  logic       send;

  // queue
  logic [63:0] slot [DEPTH];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  held;
  logic        take;

  // round robin over the banks, starting after the last one served
  logic [BANK_BITS-1:0] last;
  logic [BANK_BITS-1:0] pick;
  logic                 found;

  always_comb begin
    pick = last;
    found = 1'b0;
    for (int step = 1; step <= NUM_BANKS; step++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!found && done_valid[b] && (int'(last) + step) % NUM_BANKS == b) begin
          pick = BANK_BITS'(b);
          found = 1'b1;
        end
      end
    end
  end

  assign take = found && (held != 2'(DEPTH) || send);

  // picked bank's row and sum
  logic [63:0] picked;

  always_comb begin
    done_ready = '0;
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick == BANK_BITS'(b)) begin
        done_ready[b] = take;
        picked = {done_row[32*b +: 32], done_sum[32*b +: 32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot[write_slot] <= picked;
    end
  end

  // output register loads only for a new transfer, and never at a reset edge
  assign send = held != 2'd0 && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (send && rst_n) begin
      res_data <= slot[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 3'(RES_CREDITS);
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      held <= '0;
      last <= BANK_BITS'(NUM_BANKS - 1);
      res_valid <= 1'b0;
    end else begin
      credit_in <= res_credit;
      credits <= credits - 3'(send) + 3'(credit_in);
      write_slot <= write_slot ^ take;
      read_slot <= read_slot ^ send;
      held <= held + 2'(take) - 2'(send);
      if (take) begin
        last <= pick;
      end
      res_valid <= send;
    end
  end

  assign idle = held == 2'd0 && !res_valid;

  // invariants
`ifndef SYNTHESIS
  // The credit check starts after four reset edges in a row. At power-up this reset register
  // and the three ahead of it in the top hold arbitrary values, so up to three low edges can
  // come before the top's credit path has been reset.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end else begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(credit_in && credits == 3'(RES_CREDITS) && !send));
    end
  end
`endif

endmodule

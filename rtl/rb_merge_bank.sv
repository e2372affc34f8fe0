module rb_merge_bank #(
  parameter int unsigned PART_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        part_valid,
  input  logic [31:0] part_row,
  input  logic [31:0] part_value,
  input  logic [6:0]  part_entry,
  input  logic [3:0]  part_tag,
  output logic        part_space,
  input  logic        close_valid,
  input  logic [31:0] close_row,
  input  logic [6:0]  close_entry,
  input  logic [3:0]  close_tag,
  input  logic [27:0] close_count,
  output logic        close_space,
  output logic        free_valid,
  output logic [6:0]  free_entry,
  output logic        done_valid,
  output logic [31:0] done_row,
  output logic [31:0] done_sum,
  input  logic        done_ready,
  output logic        stray,
  output logic        idle,
  output logic        swept
);

  localparam int unsigned PART_INDEX = $clog2(PART_DEPTH);
  localparam int unsigned PART_COUNT = $clog2(PART_DEPTH + 1);
  localparam int unsigned CLOSE_DEPTH = 4;
  localparam int unsigned DONE_DEPTH = 4;

  // partial queue
  logic [31:0] part_row_slot [PART_DEPTH];
  logic [31:0] part_value_slot [PART_DEPTH];
  logic [6:0]  part_entry_slot [PART_DEPTH];
  logic [3:0]  part_tag_slot [PART_DEPTH];
  logic [PART_INDEX-1:0] part_write;
  logic [PART_INDEX-1:0] part_read;
  logic [PART_COUNT-1:0] part_held;
  logic                  part_pop;
  logic [PART_COUNT-1:0] part_held_next;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      part_row_slot[part_write] <= part_row;
      part_value_slot[part_write] <= part_value;
      part_entry_slot[part_write] <= part_entry;
      part_tag_slot[part_write] <= part_tag;
    end
  end

  assign part_held_next = part_held + PART_COUNT'(part_valid) - PART_COUNT'(part_pop);

  // the intake pushes at most one partial a cycle, so space needs one free slot only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_write <= '0;
      part_read <= '0;
      part_held <= '0;
      part_space <= 1'b0;
    end else begin
      if (part_valid) begin
        part_write <= part_write == PART_INDEX'(PART_DEPTH - 1) ? '0 : part_write + 1'b1;
      end
      if (part_pop) begin
        part_read <= part_read == PART_INDEX'(PART_DEPTH - 1) ? '0 : part_read + 1'b1;
      end
      part_held <= part_held_next;
      part_space <= part_held_next != PART_COUNT'(PART_DEPTH);
    end
  end

  // the head is selected by a loop so that no read index passes the last slot
  logic [31:0] part_head_row;
  logic [31:0] part_head_value;
  logic [6:0]  part_head_entry;
  logic [3:0]  part_head_tag;

  always_comb begin
    part_head_row = part_row_slot[0];
    part_head_value = part_value_slot[0];
    part_head_entry = part_entry_slot[0];
    part_head_tag = part_tag_slot[0];
    for (int i = 1; i < PART_DEPTH; i++) begin
      if (part_read == PART_INDEX'(i)) begin
        part_head_row = part_row_slot[i];
        part_head_value = part_value_slot[i];
        part_head_entry = part_entry_slot[i];
        part_head_tag = part_tag_slot[i];
      end
    end
  end

  // close queue
  logic [31:0] close_row_slot [CLOSE_DEPTH];
  logic [6:0]  close_entry_slot [CLOSE_DEPTH];
  logic [3:0]  close_tag_slot [CLOSE_DEPTH];
  logic [27:0] close_count_slot [CLOSE_DEPTH];
  logic [1:0]  close_write;
  logic [1:0]  close_read;
  logic [2:0]  close_held;
  logic        close_pop;
  logic [2:0]  close_held_next;

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_row_slot[close_write] <= close_row;
      close_entry_slot[close_write] <= close_entry;
      close_tag_slot[close_write] <= close_tag;
      close_count_slot[close_write] <= close_count;
    end
  end

  assign close_held_next = close_held + 3'(close_valid) - 3'(close_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_write <= '0;
      close_read <= '0;
      close_held <= '0;
      close_space <= 1'b0;
    end else begin
      close_write <= close_write + 2'(close_valid);
      close_read <= close_read + 2'(close_pop);
      close_held <= close_held_next;
      close_space <= close_held_next <= 3'(CLOSE_DEPTH - 2);
    end
  end

  // loop stage valids and done queue fill, needed by the issue check
  logic       issue_valid;
  logic       read_valid;
  logic       add_valid;
  logic       finish_valid;
  logic       finish_complete;
  logic [2:0] done_held;

  // issue
  logic [6:0]  issue_entry;
  logic        part_head;
  logic        close_head;
  logic        part_waits;
  logic        close_waits;
  logic        rides;
  logic        done_room;
  logic        issue;

  assign part_head = part_held != '0;
  assign close_head = close_held != 3'd0;

  // every operation in flight may complete a row, so the done queue must hold them all
  assign done_room = 4'(issue_valid) + 4'(read_valid) + 4'(add_valid) + 4'(finish_valid && finish_complete) + 4'(done_held) < 4'(DONE_DEPTH);

  // a second operation on one entry waits a cycle, since the loop forwards from distance 2 on
  assign part_waits = issue_valid && part_head_entry == issue_entry;
  assign close_waits = issue_valid && close_entry_slot[close_read] == issue_entry;
  assign rides = close_head && close_entry_slot[close_read] == part_head_entry && close_tag_slot[close_read] == part_head_tag;

  always_comb begin
    part_pop = 1'b0;
    close_pop = 1'b0;
    if (done_room) begin
      if (part_head) begin
        part_pop = !part_waits;
        close_pop = !part_waits && rides;
      end else if (close_head) begin
        close_pop = !close_waits;
      end
    end
  end

  assign issue = part_pop || close_pop;

  // issue register drives the read address
  logic        issue_part;
  logic [31:0] issue_row;
  logic [31:0] issue_value;
  logic [3:0]  issue_tag;
  logic        issue_close;
  logic [27:0] issue_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  // a close adds the inverted chunk count and a carry; a close alone adds -0, which leaves every sum as it was
  always_ff @(posedge clk) begin
    issue_part <= part_head;
    issue_close <= close_pop;
    issue_entry <= part_head ? part_head_entry : close_entry_slot[close_read];
    issue_tag <= part_head ? part_head_tag : close_tag_slot[close_read];
    issue_row <= part_head ? part_head_row : close_row_slot[close_read];
    issue_value <= part_head ? part_head_value : 32'h80000000;
    issue_addend <= close_pop ? ~close_count_slot[close_read] : 28'd0;
  end

  // macro
  logic        write_valid;
  logic [6:0]  write_entry;
  logic [63:0] write_data;
  logic [7:0]  sweep;
  logic        sweeping;
  logic [63:0] read_data;

  assign sweeping = !sweep[7];
  assign swept = sweep[7];

  // the macro is not reset, so every entry is written free before the first partial
  rb_sram_128x64 u_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (issue_valid),
    .read_addr    (issue_entry),
    .read_data    (read_data),
    .write_enable (write_valid || sweeping),
    .write_addr   (sweeping ? sweep[6:0] : write_entry),
    .write_data   (sweeping ? 64'd0 : write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else if (sweeping) begin
      sweep <= sweep + 8'd1;
    end
  end

  // macro read
  logic        read_part;
  logic        read_close;
  logic [6:0]  read_entry;
  logic [3:0]  read_tag;
  logic [31:0] read_row;
  logic [31:0] read_value;
  logic [27:0] read_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_part <= issue_part;
    read_close <= issue_close;
    read_entry <= issue_entry;
    read_tag <= issue_tag;
    read_row <= issue_row;
    read_value <= issue_value;
    read_addend <= issue_addend;
  end

  // forward selection for distances 2, 3 and 4, newest first
  logic        write_older_valid;
  logic [6:0]  write_older_entry;
  logic        finish_drop;
  logic [6:0]  finish_entry;
  logic        forward_write;
  logic        forward_older;
  logic        forward_oldest;
  logic        forward_none;
  logic        match_write;
  logic        match_older;
  logic        match_oldest;

  assign match_write = finish_valid && !finish_drop && finish_entry == read_entry;
  assign match_older = write_valid && write_entry == read_entry;
  assign match_oldest = write_older_valid && write_older_entry == read_entry;

  always_ff @(posedge clk) begin
    forward_write <= match_write;
    forward_older <= match_older && !match_write;
    forward_oldest <= match_oldest && !match_older && !match_write;
    forward_none <= !match_oldest && !match_older && !match_write;
  end

  // read data registered
  logic [63:0] stored;
  logic        add_part;
  logic        add_close;
  logic [6:0]  add_entry;
  logic [3:0]  add_tag;
  logic [31:0] add_row;
  logic [31:0] add_value;
  logic [27:0] add_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    stored <= read_data;
    add_part <= read_part;
    add_close <= read_close;
    add_entry <= read_entry;
    add_tag <= read_tag;
    add_row <= read_row;
    add_value <= read_value;
    add_addend <= read_addend;
  end

  // forwarding multiplexer
  logic [63:0] write_older_data;
  logic [63:0] write_oldest_data;
  logic [63:0] current;

  // the selects are exclusive, so the multiplexer is a flat and-or
  assign current = ({64{forward_write}} & write_data) | ({64{forward_older}} & write_older_data) | ({64{forward_oldest}} & write_oldest_data) | ({64{forward_none}} & stored);

  // count and tag check
  logic [27:0] count_next;
  logic [27:0] carry_save_sum;
  logic [27:0] carry_save_carry;
  logic [27:0] carry_in;
  logic        count_zero;
  logic        first;
  logic        drop;
  logic        complete;

  assign count_next = current[59:32] + add_addend + 28'(add_close) + 28'(add_part);

  // the completion test runs beside the add: a sum is zero when every bit equals the carry into it
  assign carry_save_sum = current[59:32] ^ add_addend ^ 28'(add_part);
  assign carry_save_carry = {(current[58:32] & add_addend[26:0]) | ((current[58:32] | add_addend[26:0]) & 27'(add_part)), 1'b0};
  assign carry_in = {carry_save_sum[26:0] | carry_save_carry[26:0], add_close};
  assign count_zero = (carry_save_sum ^ carry_save_carry) == carry_in;

  assign first = current[59:32] == 28'd0;
  assign drop = !first && current[63:60] != add_tag;
  assign complete = !drop && count_zero;

  // add, first stage here and second in the next cycle
  logic [31:0] sum;

  rb_fp32_add u_add (
    .clk (clk),
    .a   (current[31:0]),
    .b   (add_value),
    .sum (sum)
  );

  logic [27:0] finish_count;
  logic [3:0]  finish_tag;
  logic [31:0] finish_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_drop <= drop;
    finish_complete <= complete;
    finish_entry <= add_entry;
    finish_tag <= add_tag;
    finish_count <= count_next;
    finish_row <= add_row;
  end

  // write-back register; a dropped update leaves the entry as it was and writes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_older_valid <= 1'b0;
      free_valid <= 1'b0;
      stray <= 1'b0;
    end else begin
      write_valid <= finish_valid && !finish_drop;
      write_older_valid <= write_valid;
      free_valid <= finish_valid && finish_complete;
      stray <= finish_valid && finish_drop;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= finish_entry;
    write_data <= finish_complete ? 64'd0 : {finish_tag, finish_count, sum};
    write_older_entry <= write_entry;
    write_older_data <= write_data;
    write_oldest_data <= write_older_data;
  end

  assign free_entry = write_entry;

  // done queue
  logic [31:0] done_row_slot [DONE_DEPTH];
  logic [31:0] done_sum_slot [DONE_DEPTH];
  logic [1:0]  done_write;
  logic [1:0]  done_read;
  logic        done_push;
  logic        done_pop;

  assign done_push = finish_valid && finish_complete;
  assign done_pop = done_valid && done_ready;

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_row_slot[done_write] <= finish_row;
      done_sum_slot[done_write] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write <= '0;
      done_read <= '0;
      done_held <= '0;
    end else begin
      done_write <= done_write + 2'(done_push);
      done_read <= done_read + 2'(done_pop);
      done_held <= done_held + 3'(done_push) - 3'(done_pop);
    end
  end

  assign done_valid = done_held != 3'd0;
  assign done_row = done_row_slot[done_read];
  assign done_sum = done_sum_slot[done_read];

  assign idle = swept && part_held == '0 && close_held == 3'd0 && !issue_valid && !read_valid && !add_valid && !finish_valid && !write_valid && done_held == 3'd0;

  // invariants, from the first reset on. The slice's reset pin comes from a register of
  // the top, which can power up high, so rst_n alone does not show that reset has acted.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(part_valid && part_held == PART_COUNT'(PART_DEPTH)));
      assert (!(close_valid && close_held == 3'(CLOSE_DEPTH)));
      assert (!(done_push && done_held == 3'(DONE_DEPTH)));
      assert (!(part_valid && !swept));
      assert (!(close_valid && !swept));
      assert (!(read_valid && add_valid && read_entry == add_entry));
    end
  end
`endif

endmodule

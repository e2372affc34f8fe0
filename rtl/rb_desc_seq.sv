module rb_desc_seq #(
  parameter int unsigned NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       chunk_valid,
  input  logic [31:0]                chunk_nz_start,
  input  logic [31:0]                chunk_first_row,
  input  logic [6:0]                 chunk_count,
  input  logic [9:0]                 chunk_stripe,
  input  logic [5:0]                 chunk_first,
  input  logic [5:0]                 chunk_last,
  input  logic                       chunk_continues,
  input  logic                       chunk_spills,
  output logic                       chunk_accept,

  output logic [95:0]                pe_desc_data,
  output logic                       pe_desc_valid,
  input  logic                       pe_desc_credit,

  output logic [NUM_BANKS*128-1:0]   occupied,
  input  logic [NUM_BANKS-1:0]       free_valid,
  input  logic [NUM_BANKS*7-1:0]     free_entry,

  output logic [NUM_BANKS-1:0]       close_valid,
  output logic [31:0]                close_row,
  output logic [6:0]                 close_entry,
  output logic [3:0]                 close_tag,
  output logic [27:0]                close_count,
  input  logic [NUM_BANKS-1:0]       close_space,

  output logic                       busy
);

  import rb_pkg::*;

  localparam int unsigned BANK_BITS = NUM_BANKS > 2 ? 2 : 1;

  // split rows of the chunk; a row alone in its chunk carries both flags when it is split
  logic                 single_row;
  logic [6:0]           span;
  logic [15:0]          sequence_number;
  logic                 first_split;
  logic                 last_split;
  logic                 opens_last;
  logic                 grows_row;
  logic                 closes_first;
  logic [15:0]          first_position;
  logic [15:0]          last_position;
  logic [BANK_BITS-1:0] open_bank;
  logic [6:0]           open_entry;
  logic [BANK_BITS-1:0] close_bank;

  assign single_row = chunk_first == chunk_last;
  assign span = 7'(chunk_last) - 7'(chunk_first) + 7'd1;
  assign first_split = chunk_continues || (single_row && chunk_spills);
  assign last_split = chunk_spills || (single_row && chunk_continues);
  assign opens_last = chunk_spills && !(single_row && chunk_continues);
  assign grows_row = chunk_spills && single_row && chunk_continues;
  assign closes_first = chunk_continues && !(single_row && chunk_spills);

  assign first_position = {chunk_stripe, chunk_first};
  assign last_position = {chunk_stripe, chunk_last};
  assign open_bank = BANK_BITS'(bank_of(last_position, NUM_BANKS));
  assign open_entry = entry_of(last_position, NUM_BANKS);
  assign close_bank = BANK_BITS'(bank_of(first_position, NUM_BANKS));

  logic                 credit_return;
  logic [4:0]           credits;
  logic [27:0]          row_chunks;
  logic [27:0]          row_chunks_next;
  logic                 entry_taken;
  logic                 close_blocked;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= pe_desc_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 5'(DESC_CREDITS);
    else if (chunk_accept && !credit_return)
      credits <= credits - 5'd1;
    else if (!chunk_accept && credit_return)
      credits <= credits + 5'd1;
  end

  // the entry's bit and the queue's room, by comparison over the banks, so that no read
  // passes the end with three banks
  logic open_taken;
  logic close_room;

  always_comb begin
    open_taken = 1'b0;
    close_room = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (open_bank == BANK_BITS'(b))
        open_taken = occupied[ENTRIES*b + int'(open_entry)];
      if (close_bank == BANK_BITS'(b))
        close_room = close_space[b];
    end
  end

  // a new split row needs its entry free, and a close needs room in its bank's queue
  assign entry_taken = opens_last && open_taken;
  assign close_blocked = closes_first && !close_room;
  assign chunk_accept = chunk_valid && credits != 5'd0 && !entry_taken && !close_blocked;

  // descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_desc_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      pe_desc_valid <= chunk_accept;
      if (chunk_accept)
        sequence_number <= sequence_number + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_accept) begin
      pe_desc_data[31:0] <= chunk_nz_start;
      pe_desc_data[63:32] <= chunk_first_row;
      pe_desc_data[70:64] <= chunk_count;
      pe_desc_data[77:71] <= span;
      pe_desc_data[78] <= first_split;
      pe_desc_data[79] <= last_split;
      pe_desc_data[95:80] <= sequence_number;
    end
  end

  // chunks of the open split row
  assign row_chunks_next = row_chunks + 28'd1;

  always_ff @(posedge clk) begin
    if (chunk_accept) begin
      if (opens_last)
        row_chunks <= 28'd1;
      else if (grows_row)
        row_chunks <= row_chunks_next;
    end
  end

  // close operation
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n)
        close_valid[b] <= 1'b0;
      else
        close_valid[b] <= chunk_accept && closes_first && close_bank == BANK_BITS'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_accept && closes_first) begin
      close_row <= chunk_first_row;
      close_entry <= entry_of(first_position, NUM_BANKS);
      close_tag <= tag_of(first_position, NUM_BANKS);
      close_count <= row_chunks_next;
    end
  end

  // occupancy, set when a split row's first chunk is issued and cleared by its bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!rst_n)
          occupied[b*ENTRIES + e] <= 1'b0;
        else if (chunk_accept && opens_last && open_bank == BANK_BITS'(b) && open_entry == 7'(e))
          occupied[b*ENTRIES + e] <= 1'b1;
        else if (free_valid[b] && free_entry[b*7 +: 7] == 7'(e))
          occupied[b*ENTRIES + e] <= 1'b0;
      end
    end
  end

  assign busy = pe_desc_valid || |close_valid || |occupied;

endmodule

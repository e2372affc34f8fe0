module rb_merge_intake #(
  parameter int unsigned NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [127:0]               pe_part_data,
  input  logic [1:0]                 pe_part_keep,
  input  logic                       pe_part_valid,
  output logic                       pe_part_ready,
  input  logic [15:0]                cfg_row_base,
  input  logic [2:0]                 cfg_slice,
  input  logic [NUM_BANKS*128-1:0]   occupied,
  input  logic                       enable,
  output logic [NUM_BANKS-1:0]       push_valid,
  output logic [NUM_BANKS*32-1:0]    push_row,
  output logic [NUM_BANKS*32-1:0]    push_value,
  output logic [NUM_BANKS*7-1:0]     push_entry,
  output logic [NUM_BANKS*4-1:0]     push_tag,
  input  logic [NUM_BANKS-1:0]       part_space,
  output logic                       stray,
  output logic                       idle
);

  import rb_pkg::*;

  localparam int unsigned BANK_BITS = NUM_BANKS > 2 ? 2 : 1;

  // port register, with a second slot that catches the beat accepted while the first one waits
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_keep;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [1:0]   spare_keep;
  logic         accept;
  logic         advance;
  logic         beat_free;
  logic         enabled;

  assign accept = pe_part_valid && pe_part_ready;
  assign beat_free = !beat_valid || advance;

  always_ff @(posedge clk) begin
    if (beat_free) begin
      beat_data <= spare_valid ? spare_data : pe_part_data;
      beat_keep <= spare_valid ? spare_keep : pe_part_keep;
    end
    if (!spare_valid) begin
      spare_data <= pe_part_data;
      spare_keep <= pe_part_keep;
    end
  end

  // ready is registered, so it promises room for one beat whatever the lanes do next cycle
  logic [1:0] held_next;

  assign held_next = 2'(beat_valid) + 2'(spare_valid) + 2'(accept) - 2'(beat_valid && advance);

  // enable is registered once more here, which puts the first ready in the cycle that ends at t0 + 134
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
      pe_part_ready <= 1'b0;
      enabled <= 1'b0;
    end else begin
      beat_valid <= beat_free ? spare_valid || accept : 1'b1;
      spare_valid <= beat_free ? 1'b0 : spare_valid || accept;
      pe_part_ready <= enabled && held_next <= 2'd1;
      enabled <= enable;
    end
  end

  // lane decode and stray check
  logic [1:0]           decode_good;
  logic [1:0]           decode_bad;
  logic [BANK_BITS-1:0] decode_bank [2];
  logic [6:0]           decode_entry [2];
  logic [3:0]           decode_tag [2];

  for (genvar i = 0; i < 2; i++) begin : g_decode
    logic [15:0] position;

    assign position = beat_data[64*i+32 +: 16] - cfg_row_base;
    assign decode_bank[i] = BANK_BITS'(bank_of(position, NUM_BANKS));
    assign decode_entry[i] = entry_of(position, NUM_BANKS);
    assign decode_tag[i] = tag_of(position, NUM_BANKS);
    // the entry's bit, by comparison over the banks, so that no read passes the end with three banks
    logic open;

    always_comb begin
      open = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (decode_bank[i] == BANK_BITS'(b))
          open = occupied[128*b + int'(decode_entry[i])];
      end
    end

    assign decode_good[i] = beat_keep[i] && open && position[8:6] == cfg_slice;
    assign decode_bad[i] = beat_keep[i] && !decode_good[i];
  end

  // lane registers
  logic [1:0]           lane_valid;
  logic [31:0]          lane_row [2];
  logic [31:0]          lane_value [2];
  logic [BANK_BITS-1:0] lane_bank [2];
  logic [6:0]           lane_entry [2];
  logic [3:0]           lane_tag [2];
  logic [1:0]           lane_push;

  // space of each lane's bank, by comparison, so that no read passes the end with three banks
  logic [1:0] lane_space;

  always_comb begin
    lane_space = '0;
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (lane_bank[i] == BANK_BITS'(b))
          lane_space[i] = part_space[b];
      end
    end
  end

  // lane 1 follows lane 0 into the same bank one cycle later
  assign lane_push[0] = lane_valid[0] && lane_space[0];
  assign lane_push[1] = lane_valid[1] && lane_space[1] && !(lane_valid[0] && lane_bank[0] == lane_bank[1]);
  assign advance = (lane_push | ~lane_valid) == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      stray <= 1'b0;
    end else begin
      lane_valid <= advance ? decode_good & {2{beat_valid}} : lane_valid & ~lane_push;
      stray <= advance && beat_valid && decode_bad != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 2; i++) begin
        lane_row[i] <= beat_data[64*i+32 +: 32];
        lane_value[i] <= beat_data[64*i +: 32];
        lane_bank[i] <= decode_bank[i];
        lane_entry[i] <= decode_entry[i];
        lane_tag[i] <= decode_tag[i];
      end
    end
  end

  // pushes into the bank queues
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic from_second;
      from_second = lane_push[1] && lane_bank[1] == BANK_BITS'(b);
      push_valid[b] = (lane_push[0] && lane_bank[0] == BANK_BITS'(b)) || from_second;
      push_row[32*b +: 32] = from_second ? lane_row[1] : lane_row[0];
      push_value[32*b +: 32] = from_second ? lane_value[1] : lane_value[0];
      push_entry[7*b +: 7] = from_second ? lane_entry[1] : lane_entry[0];
      push_tag[4*b +: 4] = from_second ? lane_tag[1] : lane_tag[0];
    end
  end

  assign idle = !beat_valid && !spare_valid && lane_valid == 2'b00;

  // invariants
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept && spare_valid));
      assert (!(lane_push[0] && lane_push[1] && lane_bank[0] == lane_bank[1]));
    end
  end
`endif

endmodule

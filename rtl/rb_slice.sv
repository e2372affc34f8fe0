module rb_slice #(
  parameter int unsigned NUM_BANKS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan chains are stitched in the layout, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         sp_valid,
  input  logic [255:0] sp_data,
  input  logic         sp_header,
  input  logic         sp_end,
  input  logic [2:0]   sp_lanes,
  output logic         sp_credit,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_credit,

  output logic         status_idle,
  output logic         status_stray,

  output logic [95:0]  pe_desc_data,
  output logic         pe_desc_valid,
  input  logic         pe_desc_credit,
  input  logic [127:0] pe_part_data,
  input  logic [1:0]   pe_part_keep,
  input  logic         pe_part_valid,
  output logic         pe_part_ready
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // spine input
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_header;
  logic         beat_end;
  logic [2:0]   beat_lanes;
  logic         fifo_freed;
  logic         fifo_empty;

  rb_slice_in u_in (
    .clk         (clk),
    .rst_n       (reset_n),
    .sp_valid    (sp_valid),
    .sp_data     (sp_data),
    .sp_header   (sp_header),
    .sp_end      (sp_end),
    .sp_lanes    (sp_lanes),
    .sp_credit   (sp_credit),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_header (beat_header),
    .beat_end    (beat_end),
    .beat_lanes  (beat_lanes),
    .freed       (fifo_freed)
  );

  // pointer fifo
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_header;
  logic         head_end;
  logic [2:0]   head_lanes;
  logic         head_ready;

  rb_ptr_fifo u_fifo (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .write_valid  (beat_valid),
    .write_data   (beat_data),
    .write_header (beat_header),
    .write_end    (beat_end),
    .write_lanes  (beat_lanes),
    .read_valid   (head_valid),
    .read_data    (head_data),
    .read_header  (head_header),
    .read_end     (head_end),
    .read_lanes   (head_lanes),
    .read_ready   (head_ready),
    .freed        (fifo_freed),
    .empty        (fifo_empty)
  );

  // row lengths and prefix sums
  logic             sum_valid;
  logic             sum_header;
  logic             sum_end;
  logic [2:0]       sum_lanes;
  logic [7:0][34:0] sum;
  logic             sum_ready;
  logic             diff_busy;

  rb_diff u_diff (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (head_valid),
    .in_data    (head_data),
    .in_header  (head_header),
    .in_end     (head_end),
    .in_lanes   (head_lanes),
    .in_ready   (head_ready),
    .out_valid  (sum_valid),
    .out_header (sum_header),
    .out_end    (sum_end),
    .out_lanes  (sum_lanes),
    .out_sum    (sum),
    .out_ready  (sum_ready),
    .busy       (diff_busy)
  );

  // cutter
  logic        chunk_valid;
  logic [31:0] chunk_nz_start;
  logic [31:0] chunk_first_row;
  logic [6:0]  chunk_count;
  logic [9:0]  chunk_stripe;
  logic [5:0]  chunk_first;
  logic [5:0]  chunk_last;
  logic        chunk_continues;
  logic        chunk_spills;
  logic        chunk_accept;
  logic [15:0] cfg_row_base;
  logic [2:0]  cfg_slice;
  logic        cutter_busy;

  rb_cutter u_cutter (
    .clk               (clk),
    .rst_n             (reset_n),
    .in_valid          (sum_valid),
    .in_header         (sum_header),
    .in_end            (sum_end),
    .in_lanes          (sum_lanes),
    .in_sum            (sum),
    .in_ready          (sum_ready),
    .chunk_valid       (chunk_valid),
    .chunk_nz_start    (chunk_nz_start),
    .chunk_first_row   (chunk_first_row),
    .chunk_count       (chunk_count),
    .chunk_stripe      (chunk_stripe),
    .chunk_first       (chunk_first),
    .chunk_last        (chunk_last),
    .chunk_continues   (chunk_continues),
    .chunk_spills      (chunk_spills),
    .chunk_accept      (chunk_accept),
    .cfg_row_base      (cfg_row_base),
    .cfg_slice         (cfg_slice),
    .busy              (cutter_busy)
  );

  // descriptor sequencer
  logic [NUM_BANKS*128-1:0] occupied;
  logic [NUM_BANKS-1:0]     free_valid;
  logic [NUM_BANKS*7-1:0]   free_entry;
  logic [NUM_BANKS-1:0]     close_valid;
  logic [31:0]              close_row;
  logic [6:0]               close_entry;
  logic [3:0]               close_tag;
  logic [27:0]              close_count;
  logic [NUM_BANKS-1:0]     close_space;
  logic                     sequencer_busy;

  rb_desc_seq #(
    .NUM_BANKS (NUM_BANKS)
  ) u_seq (
    .clk               (clk),
    .rst_n             (reset_n),
    .chunk_valid       (chunk_valid),
    .chunk_nz_start    (chunk_nz_start),
    .chunk_first_row   (chunk_first_row),
    .chunk_count       (chunk_count),
    .chunk_stripe      (chunk_stripe),
    .chunk_first       (chunk_first),
    .chunk_last        (chunk_last),
    .chunk_continues   (chunk_continues),
    .chunk_spills      (chunk_spills),
    .chunk_accept      (chunk_accept),
    .pe_desc_data      (pe_desc_data),
    .pe_desc_valid     (pe_desc_valid),
    .pe_desc_credit    (pe_desc_credit),
    .occupied          (occupied),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .close_valid       (close_valid),
    .close_row         (close_row),
    .close_entry       (close_entry),
    .close_tag         (close_tag),
    .close_count       (close_count),
    .close_space       (close_space),
    .busy              (sequencer_busy)
  );

  // merge intake
  logic [NUM_BANKS-1:0]    push_valid;
  logic [NUM_BANKS*32-1:0] push_row;
  logic [NUM_BANKS*32-1:0] push_value;
  logic [NUM_BANKS*7-1:0]  push_entry;
  logic [NUM_BANKS*4-1:0]  push_tag;
  logic [NUM_BANKS-1:0]    part_space;
  logic                    intake_stray;
  logic                    intake_idle;
  logic [NUM_BANKS-1:0]    bank_swept;

  rb_merge_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_intake (
    .clk           (clk),
    .rst_n         (reset_n),
    .pe_part_data  (pe_part_data),
    .pe_part_keep  (pe_part_keep),
    .pe_part_valid (pe_part_valid),
    .pe_part_ready (pe_part_ready),
    .cfg_row_base  (cfg_row_base),
    .cfg_slice     (cfg_slice),
    .occupied      (occupied),
    .enable        (&bank_swept),
    .push_valid    (push_valid),
    .push_row      (push_row),
    .push_value    (push_value),
    .push_entry    (push_entry),
    .push_tag      (push_tag),
    .part_space    (part_space),
    .stray         (intake_stray),
    .idle          (intake_idle)
  );

  // merge banks
  logic [NUM_BANKS-1:0]    done_valid;
  logic [NUM_BANKS*32-1:0] done_row;
  logic [NUM_BANKS*32-1:0] done_sum;
  logic [NUM_BANKS-1:0]    done_ready;
  logic [NUM_BANKS-1:0]    bank_stray;
  logic [NUM_BANKS-1:0]    bank_idle;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rb_merge_bank u_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .test_enable  (scan_en),
      .part_valid   (push_valid[b]),
      .part_row     (push_row[32*b +: 32]),
      .part_value   (push_value[32*b +: 32]),
      .part_entry   (push_entry[7*b +: 7]),
      .part_tag     (push_tag[4*b +: 4]),
      .part_space   (part_space[b]),
      .close_valid  (close_valid[b]),
      .close_row    (close_row),
      .close_entry  (close_entry),
      .close_tag    (close_tag),
      .close_count  (close_count),
      .close_space  (close_space[b]),
      .free_valid   (free_valid[b]),
      .free_entry   (free_entry[7*b +: 7]),
      .done_valid   (done_valid[b]),
      .done_row     (done_row[32*b +: 32]),
      .done_sum     (done_sum[32*b +: 32]),
      .done_ready   (done_ready[b]),
      .stray        (bank_stray[b]),
      .idle         (bank_idle[b]),
      .swept        (bank_swept[b])
    );
  end

  // merged rows to the top
  logic queue_idle;

  rb_result_queue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_results (
    .clk        (clk),
    .rst_n      (reset_n),
    .done_valid (done_valid),
    .done_row   (done_row),
    .done_sum   (done_sum),
    .done_ready (done_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .idle       (queue_idle)
  );

  // Idle is taken from the registers that hold work at this edge, unit by unit, so a beat
  // or row that moves between units at an edge is seen on one side or the other.
  logic idle_now;

  assign idle_now = !beat_valid
                 && fifo_empty
                 && !diff_busy
                 && !cutter_busy
                 && !chunk_valid
                 && !sequencer_busy
                 && intake_idle
                 && &bank_idle
                 && &bank_swept
                 && queue_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_idle <= 1'b0;
      status_stray <= 1'b0;
    end
    else begin
      status_idle <= idle_now;
      status_stray <= status_stray || intake_stray || |bank_stray;
    end
  end

endmodule

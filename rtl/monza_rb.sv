module monza_rb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // chains 4n to 4n + 3 are slice n's own, and 32 to 35 are stitched through the top's
  // flip-flops in the layout, which replaces the tie
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,

  input  logic [255:0] s_axis_ptr_tdata,
  input  logic         s_axis_ptr_tvalid,
  output logic         s_axis_ptr_tready,
  input  logic         s_axis_ptr_tlast,
  input  logic         s_axis_ptr_tuser,

  output logic [127:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  input  logic         m_axis_res_tready,
  output logic         m_axis_res_tlast,
  output logic [15:0]  m_axis_res_tkeep,

  output logic [5:0]   status_flags,

  output logic [95:0]  pe0_desc_data,
  output logic         pe0_desc_valid,
  input  logic         pe0_desc_credit,
  input  logic [127:0] pe0_part_data,
  input  logic [1:0]   pe0_part_keep,
  input  logic         pe0_part_valid,
  output logic         pe0_part_ready,

  output logic [95:0]  pe1_desc_data,
  output logic         pe1_desc_valid,
  input  logic         pe1_desc_credit,
  input  logic [127:0] pe1_part_data,
  input  logic [1:0]   pe1_part_keep,
  input  logic         pe1_part_valid,
  output logic         pe1_part_ready,

  output logic [95:0]  pe2_desc_data,
  output logic         pe2_desc_valid,
  input  logic         pe2_desc_credit,
  input  logic [127:0] pe2_part_data,
  input  logic [1:0]   pe2_part_keep,
  input  logic         pe2_part_valid,
  output logic         pe2_part_ready,

  output logic [95:0]  pe3_desc_data,
  output logic         pe3_desc_valid,
  input  logic         pe3_desc_credit,
  input  logic [127:0] pe3_part_data,
  input  logic [1:0]   pe3_part_keep,
  input  logic         pe3_part_valid,
  output logic         pe3_part_ready,

  output logic [95:0]  pe4_desc_data,
  output logic         pe4_desc_valid,
  input  logic         pe4_desc_credit,
  input  logic [127:0] pe4_part_data,
  input  logic [1:0]   pe4_part_keep,
  input  logic         pe4_part_valid,
  output logic         pe4_part_ready,

  output logic [95:0]  pe5_desc_data,
  output logic         pe5_desc_valid,
  input  logic         pe5_desc_credit,
  input  logic [127:0] pe5_part_data,
  input  logic [1:0]   pe5_part_keep,
  input  logic         pe5_part_valid,
  output logic         pe5_part_ready,

  output logic [95:0]  pe6_desc_data,
  output logic         pe6_desc_valid,
  input  logic         pe6_desc_credit,
  input  logic [127:0] pe6_part_data,
  input  logic [1:0]   pe6_part_keep,
  input  logic         pe6_part_valid,
  output logic         pe6_part_ready,

  output logic [95:0]  pe7_desc_data,
  output logic         pe7_desc_valid,
  input  logic         pe7_desc_credit,
  input  logic [127:0] pe7_part_data,
  input  logic [1:0]   pe7_part_keep,
  input  logic         pe7_part_valid,
  output logic         pe7_part_ready
);

  logic               rst_n_sync;
  logic [7:0]         slice_rst_n;

  logic               credit_ok;
  logic               quiet;
  logic               drain;
  logic               close_done;
  logic               collect_empty;

  logic               header_slot;
  logic               header_go;
  logic [31:0]        header_pointer;
  logic               beat_valid;
  logic [255:0]       beat_data;
  logic [2:0]         beat_lanes;
  logic               beat_end;
  logic               beat_last;

  logic               config_load;
  logic [31:0]        config_first_row;
  logic [31:0]        config_result_base;
  logic [6:0]         config_chunk;

  logic               send_any;
  logic [7:0]         send_valid;
  logic [255:0]       send_data;
  logic               send_header;
  logic               send_end;
  logic [2:0]         send_lanes;
  logic [7:0]         root_valid;

  logic [7:0]         fifo_credit;
  logic [7:0]         slice_idle;
  logic [7:0]         slice_stray;
  logic [7:0]         result_valid;
  logic [7:0][61:0]   result_data;
  logic [7:0]         result_credit;

  logic [7:0]         sp_valid;
  logic [7:0][255:0]  sp_data;
  logic [7:0]         sp_header;
  logic [7:0]         sp_end;
  logic [7:0][2:0]    sp_lanes;
  logic [7:0]         sp_credit;
  logic [7:0]         status_idle;
  logic [7:0]         status_stray;
  logic [7:0]         res_valid;
  logic [7:0][63:0]   res_data;
  logic [7:0]         res_credit;

  rb_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync),
    .slice_rst_n (slice_rst_n)
  );

  rb_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .s_axis_ptr_tdata   (s_axis_ptr_tdata),
    .s_axis_ptr_tvalid  (s_axis_ptr_tvalid),
    .s_axis_ptr_tready  (s_axis_ptr_tready),
    .s_axis_ptr_tlast   (s_axis_ptr_tlast),
    .s_axis_ptr_tuser   (s_axis_ptr_tuser),
    .credit_ok          (credit_ok),
    .quiet              (quiet),
    .close_done         (close_done),
    .stray              (|slice_stray),
    .header_slot        (header_slot),
    .header_go          (header_go),
    .header_pointer     (header_pointer),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_lanes         (beat_lanes),
    .beat_end           (beat_end),
    .beat_last          (beat_last),
    .config_load        (config_load),
    .config_first_row   (config_first_row),
    .config_result_base (config_result_base),
    .config_chunk       (config_chunk),
    .status_flags       (status_flags)
  );

  rb_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .header_slot      (header_slot),
    .header_go        (header_go),
    .header_pointer   (header_pointer),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_lanes       (beat_lanes),
    .beat_end         (beat_end),
    .beat_last        (beat_last),
    .config_load      (config_load),
    .config_first_row (config_first_row),
    .config_chunk     (config_chunk),
    .root_valid       (root_valid),
    .fifo_credit      (fifo_credit),
    .slice_idle       (slice_idle),
    .collect_empty    (collect_empty),
    .send_any         (send_any),
    .send_valid       (send_valid),
    .send_data        (send_data),
    .send_header      (send_header),
    .send_end         (send_end),
    .send_lanes       (send_lanes),
    .credit_ok        (credit_ok),
    .quiet            (quiet),
    .drain            (drain)
  );

  rb_spine u_spine (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .send_any      (send_any),
    .send_valid    (send_valid),
    .send_data     (send_data),
    .send_header   (send_header),
    .send_end      (send_end),
    .send_lanes    (send_lanes),
    .root_valid    (root_valid),
    .sp_valid      (sp_valid),
    .sp_data       (sp_data),
    .sp_header     (sp_header),
    .sp_end        (sp_end),
    .sp_lanes      (sp_lanes),
    .sp_credit     (sp_credit),
    .status_idle   (status_idle),
    .status_stray  (status_stray),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .fifo_credit   (fifo_credit),
    .slice_idle    (slice_idle),
    .slice_stray   (slice_stray),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit)
  );

  rb_collect u_collect (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_credit      (result_credit),
    .config_load        (config_load),
    .config_result_base (config_result_base),
    .drain              (drain),
    .empty              (collect_empty),
    .close_done         (close_done),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tready  (m_axis_res_tready),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tkeep   (m_axis_res_tkeep)
  );

  assign scan_out[35:32] = '0;

  rb_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .sp_valid       (sp_valid[0]),
    .sp_data        (sp_data[0]),
    .sp_header      (sp_header[0]),
    .sp_end         (sp_end[0]),
    .sp_lanes       (sp_lanes[0]),
    .sp_credit      (sp_credit[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_credit     (res_credit[0]),
    .status_idle    (status_idle[0]),
    .status_stray   (status_stray[0]),
    .pe_desc_data   (pe0_desc_data),
    .pe_desc_valid  (pe0_desc_valid),
    .pe_desc_credit (pe0_desc_credit),
    .pe_part_data   (pe0_part_data),
    .pe_part_keep   (pe0_part_keep),
    .pe_part_valid  (pe0_part_valid),
    .pe_part_ready  (pe0_part_ready)
  );

  rb_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .sp_valid       (sp_valid[1]),
    .sp_data        (sp_data[1]),
    .sp_header      (sp_header[1]),
    .sp_end         (sp_end[1]),
    .sp_lanes       (sp_lanes[1]),
    .sp_credit      (sp_credit[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_credit     (res_credit[1]),
    .status_idle    (status_idle[1]),
    .status_stray   (status_stray[1]),
    .pe_desc_data   (pe1_desc_data),
    .pe_desc_valid  (pe1_desc_valid),
    .pe_desc_credit (pe1_desc_credit),
    .pe_part_data   (pe1_part_data),
    .pe_part_keep   (pe1_part_keep),
    .pe_part_valid  (pe1_part_valid),
    .pe_part_ready  (pe1_part_ready)
  );

  rb_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .sp_valid       (sp_valid[2]),
    .sp_data        (sp_data[2]),
    .sp_header      (sp_header[2]),
    .sp_end         (sp_end[2]),
    .sp_lanes       (sp_lanes[2]),
    .sp_credit      (sp_credit[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_credit     (res_credit[2]),
    .status_idle    (status_idle[2]),
    .status_stray   (status_stray[2]),
    .pe_desc_data   (pe2_desc_data),
    .pe_desc_valid  (pe2_desc_valid),
    .pe_desc_credit (pe2_desc_credit),
    .pe_part_data   (pe2_part_data),
    .pe_part_keep   (pe2_part_keep),
    .pe_part_valid  (pe2_part_valid),
    .pe_part_ready  (pe2_part_ready)
  );

  rb_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .sp_valid       (sp_valid[3]),
    .sp_data        (sp_data[3]),
    .sp_header      (sp_header[3]),
    .sp_end         (sp_end[3]),
    .sp_lanes       (sp_lanes[3]),
    .sp_credit      (sp_credit[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_credit     (res_credit[3]),
    .status_idle    (status_idle[3]),
    .status_stray   (status_stray[3]),
    .pe_desc_data   (pe3_desc_data),
    .pe_desc_valid  (pe3_desc_valid),
    .pe_desc_credit (pe3_desc_credit),
    .pe_part_data   (pe3_part_data),
    .pe_part_keep   (pe3_part_keep),
    .pe_part_valid  (pe3_part_valid),
    .pe_part_ready  (pe3_part_ready)
  );

  rb_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .sp_valid       (sp_valid[4]),
    .sp_data        (sp_data[4]),
    .sp_header      (sp_header[4]),
    .sp_end         (sp_end[4]),
    .sp_lanes       (sp_lanes[4]),
    .sp_credit      (sp_credit[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .res_credit     (res_credit[4]),
    .status_idle    (status_idle[4]),
    .status_stray   (status_stray[4]),
    .pe_desc_data   (pe4_desc_data),
    .pe_desc_valid  (pe4_desc_valid),
    .pe_desc_credit (pe4_desc_credit),
    .pe_part_data   (pe4_part_data),
    .pe_part_keep   (pe4_part_keep),
    .pe_part_valid  (pe4_part_valid),
    .pe_part_ready  (pe4_part_ready)
  );

  rb_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .sp_valid       (sp_valid[5]),
    .sp_data        (sp_data[5]),
    .sp_header      (sp_header[5]),
    .sp_end         (sp_end[5]),
    .sp_lanes       (sp_lanes[5]),
    .sp_credit      (sp_credit[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .res_credit     (res_credit[5]),
    .status_idle    (status_idle[5]),
    .status_stray   (status_stray[5]),
    .pe_desc_data   (pe5_desc_data),
    .pe_desc_valid  (pe5_desc_valid),
    .pe_desc_credit (pe5_desc_credit),
    .pe_part_data   (pe5_part_data),
    .pe_part_keep   (pe5_part_keep),
    .pe_part_valid  (pe5_part_valid),
    .pe_part_ready  (pe5_part_ready)
  );

  rb_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .sp_valid       (sp_valid[6]),
    .sp_data        (sp_data[6]),
    .sp_header      (sp_header[6]),
    .sp_end         (sp_end[6]),
    .sp_lanes       (sp_lanes[6]),
    .sp_credit      (sp_credit[6]),
    .res_valid      (res_valid[6]),
    .res_data       (res_data[6]),
    .res_credit     (res_credit[6]),
    .status_idle    (status_idle[6]),
    .status_stray   (status_stray[6]),
    .pe_desc_data   (pe6_desc_data),
    .pe_desc_valid  (pe6_desc_valid),
    .pe_desc_credit (pe6_desc_credit),
    .pe_part_data   (pe6_part_data),
    .pe_part_keep   (pe6_part_keep),
    .pe_part_valid  (pe6_part_valid),
    .pe_part_ready  (pe6_part_ready)
  );

  rb_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .sp_valid       (sp_valid[7]),
    .sp_data        (sp_data[7]),
    .sp_header      (sp_header[7]),
    .sp_end         (sp_end[7]),
    .sp_lanes       (sp_lanes[7]),
    .sp_credit      (sp_credit[7]),
    .res_valid      (res_valid[7]),
    .res_data       (res_data[7]),
    .res_credit     (res_credit[7]),
    .status_idle    (status_idle[7]),
    .status_stray   (status_stray[7]),
    .pe_desc_data   (pe7_desc_data),
    .pe_desc_valid  (pe7_desc_valid),
    .pe_desc_credit (pe7_desc_credit),
    .pe_part_data   (pe7_part_data),
    .pe_part_keep   (pe7_part_keep),
    .pe_part_valid  (pe7_part_valid),
    .pe_part_ready  (pe7_part_ready)
  );

endmodule

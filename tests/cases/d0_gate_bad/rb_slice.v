module rb_slice (clk,
    pe_desc_credit,
    pe_desc_valid,
    pe_part_ready,
    pe_part_valid,
    res_credit,
    res_valid,
    rst_n,
    scan_en,
    sp_credit,
    sp_end,
    sp_header,
    sp_valid,
    status_idle,
    status_stray,
    pe_desc_data,
    pe_part_data,
    pe_part_keep,
    res_data,
    scan_in,
    scan_out,
    sp_data,
    sp_lanes);
 input clk;
 input pe_desc_credit;
 output pe_desc_valid;
 output pe_part_ready;
 input pe_part_valid;
 input res_credit;
 output res_valid;
 input rst_n;
 input scan_en;
 output sp_credit;
 input sp_end;
 input sp_header;
 input sp_valid;
 output status_idle;
 output status_stray;
 output [95:0] pe_desc_data;
 input [127:0] pe_part_data;
 input [1:0] pe_part_keep;
 output [63:0] res_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [255:0] sp_data;
 input [2:0] sp_lanes;

 wire reset_qn;
 wire reset_n;
 wire valid_qn;
 wire valid;
 wire valid_hold;
 wire valid_d;
 wire held_qn;
 wire held_d;
 wire scan_en_n;
 wire side_enable;
 wire side_scan_en;
 wire side_clk;
 wire [3:0] side_qn;

 SDFHx1_ASAP7_75t_L \reset_n$_DFF_P_  (.CLK(clk),
    .QN(reset_qn),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L reset_inv (.A(reset_qn),
    .Y(reset_n));
 SDFHx1_ASAP7_75t_L \u_in.valid_q$_DFF_P_  (.CLK(clk),
    .QN(valid_qn),
    .D(valid_d),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L valid_inv (.A(valid_qn),
    .Y(valid));
 OR2x2_ASAP7_75t_L valid_or (.A(valid),
    .B(sp_valid),
    .Y(valid_hold));
 AND2x2_ASAP7_75t_L valid_and (.A(reset_n),
    .B(valid_hold),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_L \u_fifo.held_q$_DFF_P_  (.CLK(clk),
    .QN(held_qn),
    .D(held_d),
    .SE(scan_en),
    .SI(scan_in[2]));
 AND2x2_ASAP7_75t_L held_and (.A(reset_n),
    .B(valid),
    .Y(held_d));
 INVx1_ASAP7_75t_L scan_inv (.A(scan_en),
    .Y(scan_en_n));
 AND2x2_ASAP7_75t_L side_and (.A(valid),
    .B(scan_en_n),
    .Y(side_enable));
 BUFx2_ASAP7_75t_L side_scan_buffer (.A(scan_en),
    .Y(side_scan_en));
 ICGx1_ASAP7_75t_L \u_fifo.g_side[0].u_gate.u_icg  (.ENA(side_enable),
    .GCLK(side_clk),
    .SE(side_scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \u_fifo.g_side[0].lanes_q[0]$_DFF_P_  (.CLK(side_clk),
    .QN(side_qn[0]),
    .D(sp_lanes[0]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_fifo.g_side[0].lanes_q[1]$_DFF_P_  (.CLK(side_clk),
    .QN(side_qn[1]),
    .D(sp_lanes[1]),
    .SE(scan_en),
    .SI(side_qn[0]));
 SDFHx1_ASAP7_75t_L \u_fifo.g_side[0].lanes_q[2]$_DFF_P_  (.CLK(side_clk),
    .QN(side_qn[2]),
    .D(sp_lanes[2]),
    .SE(scan_en),
    .SI(side_qn[1]));
 SDFHx1_ASAP7_75t_L \u_fifo.g_side[0].header_q$_DFF_P_  (.CLK(side_clk),
    .QN(side_qn[3]),
    .D(sp_header),
    .SE(scan_en),
    .SI(side_qn[2]));
 BUFx2_ASAP7_75t_L output_sp_credit (.A(valid),
    .Y(sp_credit));
 BUFx2_ASAP7_75t_L output_res_valid (.A(valid),
    .Y(res_valid));
 BUFx2_ASAP7_75t_L output_pe_desc_valid (.A(valid),
    .Y(pe_desc_valid));
 BUFx2_ASAP7_75t_L output_status_idle (.A(valid_qn),
    .Y(status_idle));
 BUFx2_ASAP7_75t_L output_pe_part_ready (.A(valid_qn),
    .Y(pe_part_ready));
 INVx1_ASAP7_75t_L output_status_stray (.A(held_qn),
    .Y(status_stray));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(reset_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(valid_qn),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(held_qn),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(side_qn[3]),
    .Y(scan_out[3]));
endmodule

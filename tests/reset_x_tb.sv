// a data output is judged only in cycles where its valid is high
module reset_x_watch #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter bit CONTROL = 1'b1
) (
  input  logic             clk,
  input  logic             active,
  input  logic             done,
  input  logic             qualified,
  input  logic [WIDTH-1:0] value,
  output logic             failed,
  output logic             unknown_at_start
);

  int cycle;
  int checked;
  int unknown;
  int first_unknown = -1;
  int first_high = -1;

  initial begin
    failed = 1'b0;
    #1 unknown_at_start = $isunknown(value);
  end

  // sampled between edges, so cycle n is the one that ends at edge t0 + n + 1
  always @(negedge clk) begin
    if (active) begin
      if (qualified === 1'b1) begin
        checked++;
        if ($isunknown(value)) begin
          unknown++;
          if (first_unknown < 0) first_unknown = cycle;
        end
      end
      if (!$isunknown(value) && value != '0 && first_high < 0) first_high = cycle;
      cycle++;
    end
  end

  always @(posedge done) begin
    if (CONTROL) begin
      failed = unknown > 0 || checked == 0;
      if (failed) begin
        $display("reset x: %s: %0d cycles, unknown in %0d, first at t0 + %0d FAIL",
                 NAME, checked, unknown, first_unknown + 1);
      end else if (first_high < 0) begin
        $display("reset x: %s: %0d cycles, unknown in 0, never high ok", NAME, checked);
      end else begin
        $display("reset x: %s: %0d cycles, unknown in 0, first high at t0 + %0d ok",
                 NAME, checked, first_high + 1);
      end
    end else begin
      failed = unknown > 0;
      if (failed) begin
        $display("reset x: %s: %0d cycles with valid high, unknown in %0d, first at t0 + %0d FAIL",
                 NAME, checked, unknown, first_unknown + 1);
      end else begin
        $display("reset x: %s: %0d cycles with valid high, unknown in 0 ok", NAME, checked);
      end
    end
  end

endmodule


module reset_x_slice_tb;

  localparam realtime PERIOD = 10ns;
  localparam int OUTPUTS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic done = 1'b0;

  wire [3:0] scan_out;
  wire sp_credit;
  wire res_valid;
  wire [63:0] res_data;
  wire status_idle;
  wire status_stray;
  wire [95:0] pe_desc_data;
  wire pe_desc_valid;
  wire pe_part_ready;

  rb_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .sp_valid(1'b0),
    .sp_data(256'b0),
    .sp_header(1'b0),
    .sp_end(1'b0),
    .sp_lanes(3'b0),
    .sp_credit(sp_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(1'b0),
    .status_idle(status_idle),
    .status_stray(status_stray),
    .pe_desc_data(pe_desc_data),
    .pe_desc_valid(pe_desc_valid),
    .pe_desc_credit(1'b0),
    .pe_part_data(128'b0),
    .pe_part_keep(2'b0),
    .pe_part_valid(1'b0),
    .pe_part_ready(pe_part_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  wire [OUTPUTS-1:0] failed;
  wire [OUTPUTS-1:0] unknown_at_start;

  // control outputs
  reset_x_watch #(.NAME("sp_credit")) u_sp_credit (
    clk, active, done, 1'b1, sp_credit, failed[0], unknown_at_start[0]);
  reset_x_watch #(.NAME("res_valid")) u_res_valid (
    clk, active, done, 1'b1, res_valid, failed[1], unknown_at_start[1]);
  reset_x_watch #(.NAME("status_idle")) u_status_idle (
    clk, active, done, 1'b1, status_idle, failed[2], unknown_at_start[2]);
  reset_x_watch #(.NAME("status_stray")) u_status_stray (
    clk, active, done, 1'b1, status_stray, failed[3], unknown_at_start[3]);
  reset_x_watch #(.NAME("pe_desc_valid")) u_pe_desc_valid (
    clk, active, done, 1'b1, pe_desc_valid, failed[4], unknown_at_start[4]);
  reset_x_watch #(.NAME("pe_part_ready")) u_pe_part_ready (
    clk, active, done, 1'b1, pe_part_ready, failed[5], unknown_at_start[5]);

  // data outputs
  reset_x_watch #(.NAME("res_data"), .WIDTH(64), .CONTROL(1'b0)) u_res_data (
    clk, active, done, res_valid, res_data, failed[6], unknown_at_start[6]);
  reset_x_watch #(.NAME("pe_desc_data"), .WIDTH(96), .CONTROL(1'b0)) u_pe_desc_data (
    clk, active, done, pe_desc_valid, pe_desc_data, failed[7], unknown_at_start[7]);

  int hold = 8;
  int cycles = 400;

  initial begin
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("cycles=%d", cycles));
    if (hold < 5 || cycles < 1) $fatal(1, "reset x: hold %0d must be 5 or more and cycles %0d positive", hold, cycles);

    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    active = 1'b1;
    repeat (cycles) @(posedge clk);
    active = 1'b0;
    done = 1'b1;
    #1;

    // a start without X would let a missing reset pass
    if (unknown_at_start == '0) $fatal(1, "reset x: no output was unknown at the start");
    if (failed != '0) begin
      $fatal(1, "reset x failed on %0d of %0d outputs", $countones(failed), OUTPUTS);
    end
    $display("reset x passed on %0d outputs over %0d cycles after %0d in reset, %0d unknown at the start",
             OUTPUTS, cycles, hold, $countones(unknown_at_start));
    $finish;
  end

endmodule


module reset_x_top_tb;

  localparam realtime PERIOD = 10ns;
  localparam int SLICES = 8;
  localparam int OUTPUTS = 3 * SLICES + 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic done = 1'b0;

  wire [35:0] scan_out;
  wire s_axis_ptr_tready;
  wire [127:0] m_axis_res_tdata;
  wire m_axis_res_tvalid;
  wire m_axis_res_tlast;
  wire [15:0] m_axis_res_tkeep;
  wire [5:0] status_flags;
  wire [95:0] desc_data [SLICES];
  wire [SLICES-1:0] desc_valid;
  wire [SLICES-1:0] part_ready;

  monza_rb dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'b0),
    .scan_out(scan_out),
    .s_axis_ptr_tdata(256'b0),
    .s_axis_ptr_tvalid(1'b0),
    .s_axis_ptr_tready(s_axis_ptr_tready),
    .s_axis_ptr_tlast(1'b0),
    .s_axis_ptr_tuser(1'b0),
    .m_axis_res_tdata(m_axis_res_tdata),
    .m_axis_res_tvalid(m_axis_res_tvalid),
    .m_axis_res_tready(1'b1),
    .m_axis_res_tlast(m_axis_res_tlast),
    .m_axis_res_tkeep(m_axis_res_tkeep),
    .status_flags(status_flags),
    .pe0_desc_data(desc_data[0]),
    .pe0_desc_valid(desc_valid[0]),
    .pe0_desc_credit(1'b0),
    .pe0_part_data(128'b0),
    .pe0_part_keep(2'b0),
    .pe0_part_valid(1'b0),
    .pe0_part_ready(part_ready[0]),
    .pe1_desc_data(desc_data[1]),
    .pe1_desc_valid(desc_valid[1]),
    .pe1_desc_credit(1'b0),
    .pe1_part_data(128'b0),
    .pe1_part_keep(2'b0),
    .pe1_part_valid(1'b0),
    .pe1_part_ready(part_ready[1]),
    .pe2_desc_data(desc_data[2]),
    .pe2_desc_valid(desc_valid[2]),
    .pe2_desc_credit(1'b0),
    .pe2_part_data(128'b0),
    .pe2_part_keep(2'b0),
    .pe2_part_valid(1'b0),
    .pe2_part_ready(part_ready[2]),
    .pe3_desc_data(desc_data[3]),
    .pe3_desc_valid(desc_valid[3]),
    .pe3_desc_credit(1'b0),
    .pe3_part_data(128'b0),
    .pe3_part_keep(2'b0),
    .pe3_part_valid(1'b0),
    .pe3_part_ready(part_ready[3]),
    .pe4_desc_data(desc_data[4]),
    .pe4_desc_valid(desc_valid[4]),
    .pe4_desc_credit(1'b0),
    .pe4_part_data(128'b0),
    .pe4_part_keep(2'b0),
    .pe4_part_valid(1'b0),
    .pe4_part_ready(part_ready[4]),
    .pe5_desc_data(desc_data[5]),
    .pe5_desc_valid(desc_valid[5]),
    .pe5_desc_credit(1'b0),
    .pe5_part_data(128'b0),
    .pe5_part_keep(2'b0),
    .pe5_part_valid(1'b0),
    .pe5_part_ready(part_ready[5]),
    .pe6_desc_data(desc_data[6]),
    .pe6_desc_valid(desc_valid[6]),
    .pe6_desc_credit(1'b0),
    .pe6_part_data(128'b0),
    .pe6_part_keep(2'b0),
    .pe6_part_valid(1'b0),
    .pe6_part_ready(part_ready[6]),
    .pe7_desc_data(desc_data[7]),
    .pe7_desc_valid(desc_valid[7]),
    .pe7_desc_credit(1'b0),
    .pe7_part_data(128'b0),
    .pe7_part_keep(2'b0),
    .pe7_part_valid(1'b0),
    .pe7_part_ready(part_ready[7])
  );

  always #(PERIOD / 2) clk = ~clk;

  wire [OUTPUTS-1:0] failed;
  wire [OUTPUTS-1:0] unknown_at_start;

  // control outputs
  reset_x_watch #(.NAME("s_axis_ptr_tready")) u_tready (
    clk, active, done, 1'b1, s_axis_ptr_tready, failed[0], unknown_at_start[0]);
  reset_x_watch #(.NAME("m_axis_res_tvalid")) u_tvalid (
    clk, active, done, 1'b1, m_axis_res_tvalid, failed[1], unknown_at_start[1]);
  reset_x_watch #(.NAME("status_flags"), .WIDTH(6)) u_status_flags (
    clk, active, done, 1'b1, status_flags, failed[2], unknown_at_start[2]);

  // tlast and tkeep are undefined until the first beat after reset, like tdata
  reset_x_watch #(.NAME("m_axis_res_tlast"), .CONTROL(1'b0)) u_tlast (
    clk, active, done, m_axis_res_tvalid, m_axis_res_tlast, failed[3], unknown_at_start[3]);
  reset_x_watch #(.NAME("m_axis_res_tkeep"), .WIDTH(16), .CONTROL(1'b0)) u_tkeep (
    clk, active, done, m_axis_res_tvalid, m_axis_res_tkeep, failed[4], unknown_at_start[4]);
  reset_x_watch #(.NAME("m_axis_res_tdata"), .WIDTH(128), .CONTROL(1'b0)) u_tdata (
    clk, active, done, m_axis_res_tvalid, m_axis_res_tdata, failed[5], unknown_at_start[5]);

  for (genvar n = 0; n < SLICES; n++) begin : g_pe
    localparam int BASE = 6 + 3 * n;

    reset_x_watch #(.NAME($sformatf("pe%0d_desc_valid", n))) u_desc_valid (
      clk, active, done, 1'b1, desc_valid[n], failed[BASE], unknown_at_start[BASE]);
    reset_x_watch #(.NAME($sformatf("pe%0d_part_ready", n))) u_part_ready (
      clk, active, done, 1'b1, part_ready[n], failed[BASE + 1], unknown_at_start[BASE + 1]);
    reset_x_watch #(.NAME($sformatf("pe%0d_desc_data", n)), .WIDTH(96), .CONTROL(1'b0)) u_desc_data (
      clk, active, done, desc_valid[n], desc_data[n], failed[BASE + 2], unknown_at_start[BASE + 2]);
  end

  int hold = 8;
  int cycles = 400;

  initial begin
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("cycles=%d", cycles));
    if (hold < 5 || cycles < 1) $fatal(1, "reset x: hold %0d must be 5 or more and cycles %0d positive", hold, cycles);

    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    active = 1'b1;
    repeat (cycles) @(posedge clk);
    active = 1'b0;
    done = 1'b1;
    #1;

    if (unknown_at_start == '0) $fatal(1, "reset x: no output was unknown at the start");
    if (failed != '0) begin
      $fatal(1, "reset x failed on %0d of %0d outputs", $countones(failed), OUTPUTS);
    end
    $display("reset x passed on %0d outputs over %0d cycles after %0d in reset, %0d unknown at the start",
             OUTPUTS, cycles, hold, $countones(unknown_at_start));
    $finish;
  end

endmodule

module scan_shift_top_tb;

  localparam int CHAINS = 36;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  monza_rb dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_ptr_tdata(256'b0),
    .s_axis_ptr_tvalid(1'b0),
    .s_axis_ptr_tready(),
    .s_axis_ptr_tlast(1'b0),
    .s_axis_ptr_tuser(1'b0),
    .m_axis_res_tdata(),
    .m_axis_res_tvalid(),
    .m_axis_res_tready(1'b0),
    .m_axis_res_tlast(),
    .m_axis_res_tkeep(),
    .status_flags(),
    .pe0_desc_data(),
    .pe0_desc_valid(),
    .pe0_desc_credit(1'b0),
    .pe0_part_data(128'b0),
    .pe0_part_keep(2'b0),
    .pe0_part_valid(1'b0),
    .pe0_part_ready(),
    .pe1_desc_data(),
    .pe1_desc_valid(),
    .pe1_desc_credit(1'b0),
    .pe1_part_data(128'b0),
    .pe1_part_keep(2'b0),
    .pe1_part_valid(1'b0),
    .pe1_part_ready(),
    .pe2_desc_data(),
    .pe2_desc_valid(),
    .pe2_desc_credit(1'b0),
    .pe2_part_data(128'b0),
    .pe2_part_keep(2'b0),
    .pe2_part_valid(1'b0),
    .pe2_part_ready(),
    .pe3_desc_data(),
    .pe3_desc_valid(),
    .pe3_desc_credit(1'b0),
    .pe3_part_data(128'b0),
    .pe3_part_keep(2'b0),
    .pe3_part_valid(1'b0),
    .pe3_part_ready(),
    .pe4_desc_data(),
    .pe4_desc_valid(),
    .pe4_desc_credit(1'b0),
    .pe4_part_data(128'b0),
    .pe4_part_keep(2'b0),
    .pe4_part_valid(1'b0),
    .pe4_part_ready(),
    .pe5_desc_data(),
    .pe5_desc_valid(),
    .pe5_desc_credit(1'b0),
    .pe5_part_data(128'b0),
    .pe5_part_keep(2'b0),
    .pe5_part_valid(1'b0),
    .pe5_part_ready(),
    .pe6_desc_data(),
    .pe6_desc_valid(),
    .pe6_desc_credit(1'b0),
    .pe6_part_data(128'b0),
    .pe6_part_keep(2'b0),
    .pe6_part_valid(1'b0),
    .pe6_part_ready(),
    .pe7_desc_data(),
    .pe7_desc_valid(),
    .pe7_desc_credit(1'b0),
    .pe7_part_data(128'b0),
    .pe7_part_keep(2'b0),
    .pe7_part_valid(1'b0),
    .pe7_part_ready()
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int bits = 64;
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  int cycles;
  int failed;
  int value;

  initial begin
    void'($value$plusargs("bits=%d", bits));
    if (!$value$plusargs("chains=%d", value) || value != CHAINS) begin
      $fatal(1, "the chain arguments are not for %0d scan chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for scan chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no inversion for scan chain %0d", chain);
      end
      invert[chain] = value[0];
      cycles = (length[chain] + bits > cycles) ? length[chain] + bits : cycles;
      first_error[chain] = -1;
    end

    // inputs move on the falling edge, and scan_out is read just before
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - length[chain];
        if (age >= 0 && age < bits) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (sent[chain][age] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = age;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0) begin
        $display("scan chain %0d: length %0d invert %0d bits %0d errors 0 unknown 0 ok",
                 chain, length[chain], invert[chain], bits);
      end else begin
        failed++;
        $display("scan chain %0d: length %0d invert %0d bits %0d errors %0d unknown %0d first at bit %0d FAIL",
                 chain, length[chain], invert[chain], bits, errors[chain], unknown[chain], first_error[chain]);
      end
    end
    if (failed) $fatal(1, "scan shift failed on %0d of %0d chains", failed, CHAINS);
    $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule

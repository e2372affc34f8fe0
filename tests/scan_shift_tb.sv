module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rb_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pe_desc_credit(1'b0),
    .pe_desc_valid(),
    .pe_desc_data(),
    .pe_part_valid(1'b0),
    .pe_part_ready(),
    .pe_part_data(128'b0),
    .pe_part_keep(2'b0),
    .res_credit(1'b0),
    .res_valid(),
    .res_data(),
    .sp_valid(1'b0),
    .sp_credit(),
    .sp_header(1'b0),
    .sp_end(1'b0),
    .sp_data(256'b0),
    .sp_lanes(3'b0),
    .status_idle(),
    .status_stray()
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

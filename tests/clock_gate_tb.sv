module clock_gate_tb;

  localparam int CELLS = 30;
  localparam string CELL [CELLS] = '{
    "ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_SL",
    "ICGx2_ASAP7_75t_R", "ICGx2_ASAP7_75t_L", "ICGx2_ASAP7_75t_SL",
    "ICGx3_ASAP7_75t_R", "ICGx3_ASAP7_75t_L", "ICGx3_ASAP7_75t_SL",
    "ICGx4_ASAP7_75t_R", "ICGx4_ASAP7_75t_L", "ICGx4_ASAP7_75t_SL",
    "ICGx5_ASAP7_75t_R", "ICGx5_ASAP7_75t_L", "ICGx5_ASAP7_75t_SL",
    "ICGx2p67DC_ASAP7_75t_R", "ICGx2p67DC_ASAP7_75t_L", "ICGx2p67DC_ASAP7_75t_SL",
    "ICGx4DC_ASAP7_75t_R", "ICGx4DC_ASAP7_75t_L", "ICGx4DC_ASAP7_75t_SL",
    "ICGx5p33DC_ASAP7_75t_R", "ICGx5p33DC_ASAP7_75t_L", "ICGx5p33DC_ASAP7_75t_SL",
    "ICGx6p67DC_ASAP7_75t_R", "ICGx6p67DC_ASAP7_75t_L", "ICGx6p67DC_ASAP7_75t_SL",
    "ICGx8DC_ASAP7_75t_R", "ICGx8DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_SL"
  };

  logic clk = 1'b0;
  logic enable;
  logic scan_enable;
  wire [CELLS-1:0] gated;

`define GATE(index, name) name u_cell``index (.GCLK(gated[index]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  `GATE(0, ICGx1_ASAP7_75t_R)
  `GATE(1, ICGx1_ASAP7_75t_L)
  `GATE(2, ICGx1_ASAP7_75t_SL)
  `GATE(3, ICGx2_ASAP7_75t_R)
  `GATE(4, ICGx2_ASAP7_75t_L)
  `GATE(5, ICGx2_ASAP7_75t_SL)
  `GATE(6, ICGx3_ASAP7_75t_R)
  `GATE(7, ICGx3_ASAP7_75t_L)
  `GATE(8, ICGx3_ASAP7_75t_SL)
  `GATE(9, ICGx4_ASAP7_75t_R)
  `GATE(10, ICGx4_ASAP7_75t_L)
  `GATE(11, ICGx4_ASAP7_75t_SL)
  `GATE(12, ICGx5_ASAP7_75t_R)
  `GATE(13, ICGx5_ASAP7_75t_L)
  `GATE(14, ICGx5_ASAP7_75t_SL)
  `GATE(15, ICGx2p67DC_ASAP7_75t_R)
  `GATE(16, ICGx2p67DC_ASAP7_75t_L)
  `GATE(17, ICGx2p67DC_ASAP7_75t_SL)
  `GATE(18, ICGx4DC_ASAP7_75t_R)
  `GATE(19, ICGx4DC_ASAP7_75t_L)
  `GATE(20, ICGx4DC_ASAP7_75t_SL)
  `GATE(21, ICGx5p33DC_ASAP7_75t_R)
  `GATE(22, ICGx5p33DC_ASAP7_75t_L)
  `GATE(23, ICGx5p33DC_ASAP7_75t_SL)
  `GATE(24, ICGx6p67DC_ASAP7_75t_R)
  `GATE(25, ICGx6p67DC_ASAP7_75t_L)
  `GATE(26, ICGx6p67DC_ASAP7_75t_SL)
  `GATE(27, ICGx8DC_ASAP7_75t_R)
  `GATE(28, ICGx8DC_ASAP7_75t_L)
  `GATE(29, ICGx8DC_ASAP7_75t_SL)
`undef GATE

  int checks [string];
  int wrong [CELLS];
  int failed;
  int phases;

  // every cell against the expected gated clock, in one phase
  task automatic check_phase(string group, logic value);
    #1;
    checks[group]++;
    for (int index = 0; index < CELLS; index++) begin
      if (gated[index] !== value) begin
        if (wrong[index] == 0) begin
          $display("clock gate model: %s: %s gives %b, not %b", CELL[index], group, gated[index], value);
        end
        wrong[index]++;
      end
    end
  endtask

  // one clock cycle, low then high, with the enables set in the low phase
  task automatic clock_cycle(string group, logic scan, logic next, logic high);
    clk = 1'b0;
    scan_enable = scan;
    enable = next;
    check_phase(group, 1'b0);
    #4 clk = 1'b1;
    check_phase(group, high);
    #4;
  endtask

  initial begin
    // shift: the clock passes whatever the enable
    for (int n = 0; n < 4; n++) begin
      clock_cycle("SE high, ENA low", 1'b1, 1'b0, 1'b1);
      clock_cycle("SE high, ENA unknown", 1'b1, 1'bx, 1'b1);
      clock_cycle("SE high, ENA high", 1'b1, 1'b1, 1'b1);
      clock_cycle("SE high, ENA toggling", 1'b1, n[0], 1'b1);
    end

    // function: the enable decides
    for (int n = 0; n < 4; n++) begin
      clock_cycle("SE low, ENA low", 1'b0, 1'b0, 1'b0);
      clock_cycle("SE low, ENA high", 1'b0, 1'b1, 1'b1);
    end

    // the latch holds through the high phase
    clock_cycle("SE low, ENA high", 1'b0, 1'b1, 1'b1);
    enable = 1'b0;
    check_phase("ENA falling while the clock is high", 1'b1);
    #4 clock_cycle("SE low, ENA low", 1'b0, 1'b0, 1'b0);
    enable = 1'b1;
    check_phase("ENA rising while the clock is high", 1'b0);
    scan_enable = 1'b1;
    check_phase("SE rising while the clock is high", 1'b0);
    #4;

    foreach (checks[group]) phases += checks[group];
    foreach (CELL[index]) begin
      if (wrong[index] == 0) begin
        $display("clock gate model: %s: %0d phases in %0d cases, wrong in 0 ok", CELL[index], phases, checks.num());
      end else begin
        failed++;
        $display("clock gate model: %s: %0d phases in %0d cases, wrong in %0d FAIL", CELL[index], phases, checks.num(),
                 wrong[index]);
      end
    end
    if (failed) $fatal(1, "clock gate model failed on %0d of %0d cells", failed, CELLS);
    $display("clock gate model passed on %0d cells", CELLS);
    $finish;
  end

endmodule

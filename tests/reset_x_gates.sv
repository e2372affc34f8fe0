// FLOPS lists the gated flip-flops with the reset in the cone of D. One whose D is known
// at the last edge in reset has a reset value, so it must be known after reset, and must
// have taken that D at a clean rising edge of its gated clock. The cell models also clock
// a flop on an edge to X, which would hide a gate that stayed shut through reset.
module reset_x_gates #(
  parameter int GATES = 1,
  parameter int BEHIND = 0,
  parameter int FLOPS = 0,
  parameter string GATE_NAME [GATES] = '{default: ""},
  parameter string FLOP_NAME [FLOPS > 0 ? FLOPS : 1] = '{default: ""},
  parameter int FLOP_GATE [FLOPS > 0 ? FLOPS : 1] = '{default: 0}
) (
  input logic                               clk,
  input logic                               rst_n,
  input logic                               active,
  input logic                               done,
  input logic [GATES-1:0]                   enable,
  input logic [GATES-1:0]                   gated_clk,
  input logic [(FLOPS > 0 ? FLOPS : 1)-1:0] flop_d,
  input logic [(FLOPS > 0 ? FLOPS : 1)-1:0] flop_q
);

  int cycle;
  int unknown [GATES];
  int first_unknown [GATES];
  int unknown_at_start;
  logic [GATES-1:0] last_clk;

  bit reset_known [FLOPS > 0 ? FLOPS : 1];
  bit loaded [FLOPS > 0 ? FLOPS : 1];
  int reset_flops [$];
  int flop_unknown [int];
  int flop_first [int];

  initial begin
    for (int gate = 0; gate < GATES; gate++) first_unknown[gate] = -1;
    @(posedge clk);
    for (int gate = 0; gate < GATES; gate++) unknown_at_start += $isunknown(enable[gate]);
  end

  // D at each edge in reset, before the flops take it
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      for (int flop = 0; flop < FLOPS; flop++) reset_known[flop] = !$isunknown(flop_d[flop]);
    end
  end

  always @(gated_clk) begin
    if (rst_n === 1'b0) begin
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (last_clk[FLOP_GATE[flop]] === 1'b0 && gated_clk[FLOP_GATE[flop]] === 1'b1
            && !$isunknown(flop_d[flop])) begin
          loaded[flop] = 1'b1;
        end
      end
    end
    last_clk = gated_clk;
  end

  always @(posedge active) begin
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (reset_known[flop]) begin
        reset_flops.push_back(flop);
        flop_unknown[flop] = 0;
        flop_first[flop] = -1;
      end
    end
  end

  // sampled between edges, as the outputs are
  always @(negedge clk) begin
    if (active) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(enable[gate])) begin
          unknown[gate]++;
          if (first_unknown[gate] < 0) first_unknown[gate] = cycle;
        end
      end
      foreach (reset_flops[n]) begin
        if ($isunknown(flop_q[reset_flops[n]])) begin
          flop_unknown[reset_flops[n]]++;
          if (flop_first[reset_flops[n]] < 0) flop_first[reset_flops[n]] = cycle;
        end
      end
      cycle++;
    end
  end

  always @(posedge done) begin
    int failed_gates;
    int first;
    int unknown_flops;
    int unclocked_flops;
    int first_flop;
    int first_unclocked;
    int failed_flops;
    int flop;

    // after the outputs' own lines
    #0;
    first = -1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (unknown[gate] > 0) begin
        failed_gates++;
        if (first < 0 || first_unknown[gate] < first_unknown[first]) first = gate;
      end
    end
    $display("reset x gates: %0d gate enables watched over %0d cycles, %0d unknown at the start, %0d unknown after reset",
             GATES, cycle, unknown_at_start, failed_gates);
    if (first >= 0) begin
      $display("reset x gates: enable of %s unknown in %0d cycles, first at t0 + %0d FAIL",
               GATE_NAME[first], unknown[first], first_unknown[first] + 1);
    end

    first_flop = -1;
    first_unclocked = -1;
    foreach (reset_flops[n]) begin
      flop = reset_flops[n];
      if (flop_unknown[flop] > 0 || !loaded[flop]) failed_flops++;
      if (flop_unknown[flop] > 0) begin
        unknown_flops++;
        if (first_flop < 0) first_flop = flop;
      end
      if (!loaded[flop]) begin
        unclocked_flops++;
        if (first_unclocked < 0) first_unclocked = flop;
      end
    end
    $display("reset x gates: %0d flip-flops behind the gates, %0d with the reset in the cone of D, %0d with a reset value, %0d of them unknown after reset, %0d not loaded at a clean edge in reset",
             BEHIND, FLOPS, reset_flops.size(), unknown_flops, unclocked_flops);
    if (first_flop >= 0) begin
      $display("reset x gates: %s behind %s unknown in %0d cycles, first at t0 + %0d FAIL",
               FLOP_NAME[first_flop], GATE_NAME[FLOP_GATE[first_flop]], flop_unknown[first_flop],
               flop_first[first_flop] + 1);
    end
    if (first_unclocked >= 0) begin
      $display("reset x gates: %s behind %s took its reset value at no clean edge of the gated clock FAIL",
               FLOP_NAME[first_unclocked], GATE_NAME[FLOP_GATE[first_unclocked]]);
    end

    if (unknown_at_start == 0) $fatal(1, "reset x gates: no gate enable was unknown at the start");
    if (failed_gates > 0 || failed_flops > 0) begin
      $fatal(1, "reset x gates failed on %0d of %0d enables and %0d of %0d flip-flops with a reset value",
             failed_gates, GATES, failed_flops, reset_flops.size());
    end
    $display("reset x gates passed on %0d enables and %0d flip-flops with a reset value, of %0d behind the gates",
             GATES, reset_flops.size(), BEHIND);
  end

endmodule

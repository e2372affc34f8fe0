module monza_rb (clk);
  input clk;
endmodule

module rb_slice (clk);
  input clk;
endmodule

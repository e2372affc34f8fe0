package rb_pkg;

  localparam int unsigned ENTRIES = 128;
  localparam int unsigned DESC_CREDITS = 16;
  localparam int unsigned RES_CREDITS = 4;
  localparam int unsigned FIFO_DEPTH = 64;
  localparam int unsigned STRIPE_BEATS = 8;

  // bank, entry and tag of row position p; the slice bits p[8:6] are left out
  function automatic logic [1:0] bank_of(input logic [15:0] p, input int unsigned banks);
    logic [5:0] low;
    low = p[5:0];
    if (banks == 4)
      return p[1:0];
    else if (banks == 3)
      return 2'(low % 6'd3);
    else
      return {1'b0, p[0]};
  endfunction

  function automatic logic [6:0] entry_of(input logic [15:0] p, input int unsigned banks);
    logic [5:0] low;
    low = p[5:0];
    if (banks == 4)
      return {p[11:9], p[5:2]};
    else if (banks == 3)
      return {p[10:9], 5'(low / 6'd3)};
    else
      return {p[10:9], p[5:1]};
  endfunction

  function automatic logic [3:0] tag_of(input logic [15:0] p, input int unsigned banks);
    if (banks == 4)
      return p[15:12];
    else
      return p[14:11];
  endfunction

endpackage

module rb_ptr_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_header,
  input  logic         write_end,
  input  logic [2:0]   write_lanes,

  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         read_header,
  output logic         read_end,
  output logic [2:0]   read_lanes,
  input  logic         read_ready,

  output logic         freed,
  output logic         empty
);

  import rb_pkg::*;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] fill;
  logic       stored;
  logic       fetch;

  logic [FIFO_DEPTH-1:0]       side_header;
  logic [FIFO_DEPTH-1:0]       side_end;
  logic [FIFO_DEPTH-1:0][2:0]  side_lanes;

  assign fill = write_pointer - read_pointer;
  assign stored = write_pointer != read_pointer;

  // the macros' read data is the head register, so a read waits until the head is taken
  assign fetch = stored && (!read_valid || read_ready);
  assign freed = fetch;
  assign empty = !stored && !read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      if (write_valid)
        write_pointer <= write_pointer + 7'd1;
      if (fetch)
        read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (fetch)
      read_valid <= 1'b1;
    else if (read_ready)
      read_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && write_valid)
      assert (fill != 7'(FIFO_DEPTH))
        else $error("pointer fifo overflow");
  end
`endif

  // beat, 64 bits to a macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    rb_sram_64x64 u_sram (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (fetch),
      .read_addr    (read_pointer[5:0]),
      .read_data    (read_data[64*m +: 64]),
      .write_enable (write_valid),
      .write_addr   (write_pointer[5:0]),
      .write_data   (write_data[64*m +: 64])
    );
  end

  // side fields
  always_ff @(posedge clk) begin
    if (write_valid) begin
      side_header[write_pointer[5:0]] <= write_header;
      side_end[write_pointer[5:0]] <= write_end;
      side_lanes[write_pointer[5:0]] <= write_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_header <= side_header[read_pointer[5:0]];
      read_end <= side_end[read_pointer[5:0]];
      read_lanes <= side_lanes[read_pointer[5:0]];
    end
  end

endmodule

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  // the library has no clock multiplexer, so a logic mux of drive 2 is the
  // root and the tree builder buffers behind it
  sky130_fd_sc_hd__mux2_2 mux_cell (
    .A0(clk_func),
    .A1(clk_scan),
    .S(select_scan),
    .X(clk_out)
  );

endmodule

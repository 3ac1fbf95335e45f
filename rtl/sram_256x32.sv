module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic select_n;
  logic write_n;

  // deselected in test mode so that scan shift never writes the array
  assign select_n = !(enable && !test_mode);
  assign write_n = !write_enable;

  // port 1 is unused and held deselected with its clock low
  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0(clk),
    .csb0(select_n),
    .web0(write_n),
    .wmask0(write_mask),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1('0),
    .dout1()
  );

endmodule

module crc32_advance (
  input  logic [31:0] crc_in,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int ZERO_BITS = 384;

  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? POLYNOMIAL : 32'h0);
  endfunction

  // column j of A^384 is A^(384+j) applied to bit 0, so one walk of 415 steps
  // gives every column
  function automatic logic [31:0][31:0] advance_columns();
    logic [31:0][31:0] columns;
    logic [31:0]       state;
    state = 32'h1;
    for (int step = 0; step < ZERO_BITS; step++)
      state = shift_zero(state);
    for (int column = 0; column < 32; column++) begin
      columns[column] = state;
      state = shift_zero(state);
    end
    return columns;
  endfunction

  localparam logic [31:0][31:0] COLUMNS = advance_columns();

  for (genvar row = 0; row < 32; row++) begin : g_row
    logic [31:0] mask;
    for (genvar column = 0; column < 32; column++) begin : g_column
      assign mask[column] = COLUMNS[column][row];
    end
    assign crc_out[row] = ^(crc_in & mask);
  end

endmodule

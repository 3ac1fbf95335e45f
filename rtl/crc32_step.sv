module crc32_step #(
  parameter int WIDTH = 16
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  always_comb begin
    logic [31:0] state;
    logic        feedback;
    state = crc_in;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      feedback = state[31] ^ data[bit_index];
      state = {state[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    crc_out = state;
  end

endmodule

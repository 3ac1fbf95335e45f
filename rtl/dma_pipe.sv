module dma_pipe (
  input  logic         clk,
  input  logic [143:0] dma_in_data,
  output logic [143:0] dma_out_data
);

  logic [143:0] north_stage;
  logic [143:0] south_stage;

  always_ff @(posedge clk) begin
    north_stage <= dma_in_data;
    south_stage <= north_stage;
  end

  assign dma_out_data = south_stage;

endmodule

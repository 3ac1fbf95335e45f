module pkt_in_port #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_ready,

  input  logic [31:0]                       pkt_in_data,
  input  logic                              pkt_in_valid,
  output logic                              pkt_in_ready,
  input  logic                              pkt_in_first,
  input  logic                              pkt_in_last,
  input  logic [1:0]                        pkt_in_bytes,
  input  logic [7:0]                        pkt_in_vc,
  input  logic [7:0]                        pkt_in_uu,

  output logic                              wr_en,
  output logic [51:0]                       wr_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]   wr_free,
  input  logic                              wr_flushing
);

  localparam int FREE_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic        ready;
  logic        accept;
  logic        stage_valid;
  logic [51:0] stage_word;
  logic [FREE_WIDTH+1:0] room_needed;

  // Ready comes from a flop so that the port sees no logic behind the FIFO's
  // pointers. It is granted only while the FIFO can take the staged word, the
  // word accepted at this edge and one more. The flush term is kept outside
  // the flop so that no word is accepted once the flush is seen.
  assign pkt_in_ready = ready && !wr_flushing;
  assign accept = pkt_in_valid && pkt_in_ready;
  assign room_needed = (FREE_WIDTH + 2)'(1) + (FREE_WIDTH + 2)'(stage_valid) + (FREE_WIDTH + 2)'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ready <= core_ready && ({2'b00, wr_free} >= room_needed);
      stage_valid <= accept;
    end
  end

  // input stage
  always_ff @(posedge clk) begin
    if (accept) begin
      stage_word <= {pkt_in_first, pkt_in_last, pkt_in_bytes, pkt_in_vc, pkt_in_uu, pkt_in_data};
    end
  end

  assign wr_en = stage_valid;
  assign wr_data = stage_word;

endmodule

module pkt_out_port #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                              clk,
  input  logic                              rst_n,

  output logic                              rd_en,
  input  logic [55:0]                       rd_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]   rd_count,
  input  logic                              rd_flushing,

  output logic [31:0]                       pkt_out_data,
  output logic                              pkt_out_valid,
  input  logic                              pkt_out_ready,
  output logic                              pkt_out_first,
  output logic                              pkt_out_last,
  output logic [1:0]                        pkt_out_bytes,
  output logic [7:0]                        pkt_out_vc,
  output logic [3:0]                        pkt_out_queue,
  output logic [7:0]                        pkt_out_uu,
  output logic                              pkt_out_error
);

  localparam int FIRST = 55;
  localparam int LAST = 54;

  logic        out_valid;
  logic [55:0] out_word;
  logic        out_error;
  logic        skid_valid;
  logic [55:0] skid_word;
  logic        frame_open;
  logic [7:0]  frame_vc;
  logic [3:0]  frame_queue;
  logic        flushing_seen;

  logic        out_taken;
  logic        out_free;
  logic        pop;
  logic        flush_start;
  logic        open_after;
  logic [7:0]  close_vc;
  logic [3:0]  close_queue;

  assign out_taken = out_valid && pkt_out_ready;
  assign out_free = !out_valid || pkt_out_ready;
  assign pop = (rd_count != '0) && !skid_valid;
  assign rd_en = pop;

  // frame state as the neighbour sees it, after this edge's transfer
  assign open_after = out_taken ? (out_word[FIRST] ? !out_word[LAST] : (frame_open && !out_word[LAST])) : frame_open;
  assign close_vc = out_taken ? out_word[51:44] : frame_vc;
  assign close_queue = out_taken ? out_word[43:40] : frame_queue;

  // A core reset is seen as the start of a read-side flush. Words already
  // taken from the FIFO are withdrawn, and a frame open on the port is closed
  // by a beat with last and error that stays until the neighbour takes it.
  assign flush_start = rd_flushing && !flushing_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_error <= 1'b0;
      skid_valid <= 1'b0;
      frame_open <= 1'b0;
      flushing_seen <= 1'b1;
    end else begin
      flushing_seen <= rd_flushing;
      frame_open <= open_after;
      if (flush_start) begin
        out_valid <= open_after;
        out_error <= open_after;
        skid_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= skid_valid || pop;
        out_error <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || pop;
      end
    end
  end

  // frame identity
  always_ff @(posedge clk) begin
    if (out_taken && out_word[FIRST]) begin
      frame_vc <= out_word[51:44];
      frame_queue <= out_word[43:40];
    end
  end

  // output and skid words
  always_ff @(posedge clk) begin
    if (flush_start) begin
      out_word <= {1'b0, 1'b1, 2'b00, close_vc, close_queue, 8'h00, 32'h0000_0000};
    end else if (out_free && (skid_valid || pop)) begin
      out_word <= skid_valid ? skid_word : rd_data;
    end
    if (!out_free && pop) begin
      skid_word <= rd_data;
    end
  end

  // the framing bits have no reset, so they are shown only with valid
  assign pkt_out_valid = out_valid;
  assign pkt_out_first = out_valid && out_word[FIRST];
  assign pkt_out_last = out_valid && out_word[LAST];
  assign pkt_out_bytes = out_word[53:52];
  assign pkt_out_vc = out_word[51:44];
  assign pkt_out_queue = out_word[43:40];
  assign pkt_out_uu = out_word[39:32];
  assign pkt_out_data = out_word[31:0];
  assign pkt_out_error = out_error;

endmodule

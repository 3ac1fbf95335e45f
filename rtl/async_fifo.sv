module async_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 48,
  parameter bit PEER_CLEARS_WRITE_CODE = 1'b0
) (
  input  logic                         test_mode,
  input  logic                         scan_en,

  input  logic                         wr_clk,
  input  logic                         wr_rst_n,
  input  logic                         wr_peer_rst_n,
  input  logic                         wr_en,
  input  logic [WIDTH-1:0]             wr_data,
  output logic [$clog2(DEPTH+1)-1:0]   wr_free,
  output logic                         wr_flushing,

  input  logic                         rd_clk,
  input  logic                         rd_rst_n,
  input  logic                         rd_peer_rst_n,
  input  logic                         rd_en,
  output logic [WIDTH-1:0]             rd_data,
  output logic [$clog2(DEPTH+1)-1:0]   rd_count,
  input  logic                         rd_flush_hold,
  output logic                         rd_flushing
);

  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] OFFSET = POINTER_WIDTH'((2 ** (POINTER_WIDTH - 1)) - DEPTH);
  localparam logic [POINTER_WIDTH-1:0] OFFSET_GRAY = OFFSET ^ (OFFSET >> 1);

  // Pointers count 0 to 2*DEPTH-1 and cross as the Gray code of pointer + OFFSET, a window
  // centred on the code's mirror line, so the wrap changes one bit (the top one) like every step.
  // xoring with the code of OFFSET sends pointer zero as zero, the synchronizers' reset value
  function automatic logic [POINTER_WIDTH-1:0] encode(input logic [POINTER_WIDTH-1:0] pointer);
    logic [POINTER_WIDTH-1:0] position;
    position = pointer + OFFSET;
    return position ^ (position >> 1) ^ OFFSET_GRAY;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] decode(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH-1:0] gray;
    logic [POINTER_WIDTH-1:0] position;
    gray = code ^ OFFSET_GRAY;
    position[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      position[bit_index] = position[bit_index+1] ^ gray[bit_index];
    end
    return position - OFFSET;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] distance(input logic [POINTER_WIDTH-1:0] ahead,
                                                      input logic [POINTER_WIDTH-1:0] behind);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + (POINTER_WIDTH + 1)'(2 * DEPTH);
    end
    return COUNT_WIDTH'(difference);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_of(input logic lap, input logic [INDEX_WIDTH-1:0] index);
    return (lap ? POINTER_WIDTH'(DEPTH) : POINTER_WIDTH'(0)) + POINTER_WIDTH'(index);
  endfunction

  logic                     wr_peer_released;
  logic                     wr_peer_in_reset;
  logic                     wr_read_flush_done;
  logic [POINTER_WIDTH-1:0] wr_read_code;
  logic [POINTER_WIDTH-1:0] wr_read_pointer;
  logic [POINTER_WIDTH-1:0] wr_pointer;
  logic [COUNT_WIDTH-1:0]   wr_used;
  logic                     wr_push;
  logic [INDEX_WIDTH-1:0]   wr_index;
  logic                     wr_lap;
  logic [INDEX_WIDTH-1:0]   wr_next_index;
  logic                     wr_next_lap;
  logic [POINTER_WIDTH-1:0] wr_code;
  logic                     wr_code_rst_n;

  logic                     rd_peer_released;
  logic                     rd_peer_in_reset;
  logic                     rd_flush_pending;
  logic                     rd_flush_request;
  logic                     rd_peer_flush_done;
  logic [POINTER_WIDTH-1:0] rd_write_code;
  logic [POINTER_WIDTH-1:0] rd_write_pointer;
  logic [POINTER_WIDTH-1:0] rd_pointer;
  logic [COUNT_WIDTH-1:0]   rd_available;
  logic                     rd_pop;
  logic [INDEX_WIDTH-1:0]   rd_index;
  logic                     rd_lap;
  logic [INDEX_WIDTH-1:0]   rd_next_index;
  logic                     rd_next_lap;
  logic [POINTER_WIDTH-1:0] rd_code;

  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         storage [2**INDEX_WIDTH];

  // write side crossings
  reset_sync write_peer_reset (
    .clk(wr_clk),
    .arst_n(wr_peer_rst_n),
    .test_mode(test_mode),
    .rst_n(wr_peer_released)
  );

  sync_2ff read_flush_done_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_peer_flush_done),
    .q(wr_read_flush_done)
  );

  sync_2ff #(.WIDTH(POINTER_WIDTH)) read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_code),
    .q(wr_read_code)
  );

  // The peer reset is registered before it reaches the status outputs, so every flop that uses
  // wr_free sees one value at an edge. The synchronized pointer goes stale no sooner than this.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_peer_in_reset <= 1'b1;
    end else begin
      wr_peer_in_reset <= !wr_peer_released;
    end
  end

  // write side status
  // The write side also waits for the read side to report that it has applied
  // a flush for this side's reset, because a held flush can end long after the
  // write reset has been released.
  assign wr_flushing = wr_peer_in_reset || !wr_read_flush_done;
  assign wr_read_pointer = decode(wr_read_code);
  assign wr_pointer = pointer_of(wr_lap, wr_index);
  assign wr_used = distance(wr_pointer, wr_read_pointer);
  assign wr_free = wr_flushing ? '0 : COUNT_WIDTH'(DEPTH) - wr_used;
  assign wr_push = wr_en && (wr_free != '0);

  // write pointer
  assign wr_next_index = (wr_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : wr_index + 1'b1;
  assign wr_next_lap = (wr_index == INDEX_WIDTH'(DEPTH - 1)) ? !wr_lap : wr_lap;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_index <= '0;
      wr_lap <= 1'b0;
    end else if (wr_flushing) begin
      wr_index <= '0;
      wr_lap <= 1'b0;
    end else if (wr_push) begin
      wr_index <= wr_next_index;
      wr_lap <= wr_next_lap;
    end
  end

  // With PEER_CLEARS_WRITE_CODE the peer reset also clears the code at once, so a read side
  // that leaves its reset while wr_clk is held still sees no words. The code reaches only the
  // read side's synchronizer, which that reset clears as well. Index and lap keep the
  // registered flush, so wr_free and the entry enables still change only at a wr_clk edge.
  assign wr_code_rst_n = PEER_CLEARS_WRITE_CODE ? (wr_rst_n && wr_peer_released) : wr_rst_n;

  always_ff @(posedge wr_clk or negedge wr_code_rst_n) begin
    if (!wr_code_rst_n) begin
      wr_code <= '0;
    end else if (wr_flushing) begin
      wr_code <= '0;
    end else if (wr_push) begin
      wr_code <= encode(pointer_of(wr_next_lap, wr_next_index));
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    assign entry_write[entry] = wr_push && (wr_index == INDEX_WIDTH'(entry));

    clock_gate entry_gate (
      .clk(wr_clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clock[entry]) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // the read mux is padded to a power of two so that every index reads a defined value
  for (genvar entry = DEPTH; entry < 2**INDEX_WIDTH; entry++) begin : gen_padding
    assign storage[entry] = '0;
  end

  // read side crossings
  reset_sync read_peer_reset (
    .clk(rd_clk),
    .arst_n(rd_peer_rst_n),
    .test_mode(test_mode),
    .rst_n(rd_peer_released)
  );

  sync_2ff #(.WIDTH(POINTER_WIDTH)) write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_code),
    .q(rd_write_code)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_peer_in_reset <= 1'b1;
    end else begin
      rd_peer_in_reset <= !rd_peer_released;
    end
  end

  // held peer flush
  assign rd_flush_request = rd_peer_in_reset || rd_flush_pending;
  assign rd_flushing = rd_flush_request && !rd_flush_hold;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_flush_pending <= 1'b0;
    end else begin
      rd_flush_pending <= rd_flush_hold && rd_flush_request;
    end
  end

  // Cleared at once by the peer reset and set one edge after the pointer has
  // been cleared for it, so the write side sees the cleared pointer first.
  always_ff @(posedge rd_clk or negedge rd_peer_released) begin
    if (!rd_peer_released) begin
      rd_peer_flush_done <= 1'b0;
    end else begin
      rd_peer_flush_done <= !rd_flush_pending;
    end
  end

  // read side status
  // While a peer flush is held, the synchronized write pointer is not valid,
  // so no word is reported and pops are taken on trust for the words of the
  // transfer that the reader has already started.
  assign rd_write_pointer = decode(rd_write_code);
  assign rd_pointer = pointer_of(rd_lap, rd_index);
  assign rd_available = distance(rd_write_pointer, rd_pointer);
  assign rd_count = rd_flush_request ? '0 : rd_available;
  assign rd_pop = rd_en && !rd_flushing && ((rd_available != '0) || rd_flush_request);

  // read pointer
  assign rd_next_index = (rd_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : rd_index + 1'b1;
  assign rd_next_lap = (rd_index == INDEX_WIDTH'(DEPTH - 1)) ? !rd_lap : rd_lap;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index <= '0;
      rd_lap <= 1'b0;
      rd_code <= '0;
    end else if (rd_flushing) begin
      rd_index <= '0;
      rd_lap <= 1'b0;
      rd_code <= '0;
    end else if (rd_pop) begin
      rd_index <= rd_next_index;
      rd_lap <= rd_next_lap;
      rd_code <= encode(pointer_of(rd_next_lap, rd_next_index));
    end
  end

  assign rd_data = storage[rd_index];

endmodule

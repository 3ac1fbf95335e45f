module frame_reader #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                core_ready,
  input  logic [5:0]                          phase,

  // buffer manager state
  input  logic [15:0][7:0]                    queue_head,
  input  logic [15:0][8:0]                    queue_count,
  input  logic [31:0]                         link_q,
  input  logic [191:0]                        bank_q,

  // buffer manager requests
  output logic                                fr_link_req,
  output logic                                fr_link_we,
  output logic [3:0]                          fr_link_mask,
  output logic [7:0]                          fr_link_addr,
  output logic [31:0]                         fr_link_wdata,
  output logic                                fr_bank_req,
  output logic                                fr_bank_we,
  output logic [8:0]                          fr_bank_addr,
  output logic                                fr_free,
  output logic [7:0]                          fr_free_head,
  output logic [7:0]                          fr_free_tail,
  output logic [8:0]                          fr_free_count,
  output logic                                fr_free_tx,
  output logic [1:0]                          fr_free_phy,
  output logic                                fr_queue_pop,
  output logic [3:0]                          fr_queue_pop_queue,
  output logic [7:0]                          fr_queue_pop_next,

  // packet-out FIFO, write side
  output logic                                wr_en,
  output logic [55:0]                         wr_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]     wr_free,
  input  logic                                wr_flushing,

  // statistics
  output logic                                fr_frames_event,
  output logic                                fr_drop_reset_event
);

  // round robin over queues with frames, chosen one cycle ahead
  logic [3:0] last_queue;
  logic [3:0] next_queue;
  logic       next_valid;
  logic [3:0] candidate_queue;
  logic       candidate_valid;

  always_comb begin
    logic [3:0] queue;
    next_queue = 4'd0;
    next_valid = 1'b0;
    for (int offset = 16; offset >= 1; offset--) begin
      queue = last_queue + 4'(offset);
      if (queue_count[queue] != 9'd0) begin
        next_queue = queue;
        next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_queue <= 4'd0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_queue <= next_queue;
      candidate_valid <= next_valid;
    end
  end

  // frame state
  logic        active;
  logic        dropping;
  logic        window;
  logic        first_cell;
  logic        last_cell;
  logic        frame_done;
  logic        pending;
  logic        start;
  logic        proceed;
  logic [3:0]  frame_queue;
  logic [7:0]  frame_head;
  logic [7:0]  slot;
  logic [7:0]  next_slot;
  logic [8:0]  cells;
  logic [7:0]  frame_vc;
  logic [1:0]  frame_bytes;
  logic [11:0] last_word;
  logic [11:0] word_index;
  logic [31:0] pending_data;
  logic [191:0] row0;
  logic [13:0] link_length;
  logic        link_last;
  logic [7:0]  start_slot;
  logic        push_phase;
  logic [3:0]  push_index;
  logic [31:0] push_data;
  logic [11:0][31:0] cell_words;
  logic        push_word;
  logic        push_last;
  logic        hold_last;
  logic        push_pending;
  logic        push;
  logic        flush_cut;

  assign link_length = link_q[22:9];
  assign link_last = link_q[8];
  assign start_slot = queue_head[candidate_queue];

  assign start = phase == 6'd27 && core_ready && !active && candidate_valid && !wr_flushing && wr_free >= 12;
  assign proceed = phase == 6'd27 && active && (dropping || wr_free >= 12);

  // pushes at phases 31 to 42, words 0 to 5 from row 0, 6 to 11 from the capture register
  assign push_phase = window && phase >= 6'd31 && phase <= 6'd42;
  assign push_index = 4'(phase - 6'd31);
  assign cell_words = {row0, bank_q};
  always_comb begin
    push_data = 32'd0;
    if (push_index <= 4'd11)
      push_data = cell_words[4'd11 - push_index];
  end
  assign push_pending = push_phase && pending && phase == 6'd31;
  assign push_word = push_phase && !pending && word_index <= last_word;
  assign push_last = push_word && word_index == last_word;
  assign hold_last = push_last && !last_cell;
  assign push = !dropping && !wr_flushing && (push_pending || (push_word && !hold_last));
  assign flush_cut = active && !dropping && !frame_done && wr_flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      dropping <= 1'b0;
      window <= 1'b0;
      first_cell <= 1'b0;
      last_cell <= 1'b0;
      frame_done <= 1'b0;
      pending <= 1'b0;
      last_queue <= 4'd15;
      frame_queue <= 4'd0;
      frame_head <= 8'd0;
      slot <= 8'd0;
      next_slot <= 8'd0;
      cells <= 9'd0;
      word_index <= 12'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        dropping <= 1'b0;
        frame_done <= 1'b0;
        pending <= 1'b0;
        first_cell <= 1'b1;
        last_queue <= candidate_queue;
        frame_queue <= candidate_queue;
        frame_head <= start_slot;
        slot <= start_slot;
        cells <= 9'd0;
        word_index <= 12'd0;
      end else if (proceed) begin
        slot <= next_slot;
      end

      if (start || proceed)
        window <= 1'b1;
      else if (phase == 6'd42)
        window <= 1'b0;

      if (window && phase == 6'd30) begin
        next_slot <= link_q[7:0];
        cells <= cells + 9'd1;
        last_cell <= link_last;
      end

      if (window && phase == 6'd42)
        first_cell <= 1'b0;

      if (flush_cut)
        dropping <= 1'b1;

      if (push_phase && !pending)
        word_index <= word_index + 12'd1;

      if (hold_last && !dropping && !wr_flushing)
        pending <= 1'b1;
      else if (push_pending)
        pending <= 1'b0;

      if ((push && (push_last || push_pending)) || (window && phase == 6'd42 && last_cell))
        frame_done <= 1'b1;

      if (window && phase == 6'd42 && last_cell)
        active <= 1'b0;
    end
  end

  // frame fields from the first slot
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (window && phase == 6'd30 && first_cell),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    frame_vc <= link_q[30:23];
    frame_bytes <= link_length[1:0];
    last_word <= 12'((link_length + 14'd3) >> 2) - 12'd1;
  end

  logic row0_clk;

  clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (window && phase == 6'd30 && !dropping),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0 <= bank_q;
  end

  // last word held for the trailer cell
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (hold_last),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= push_data;
  end

  // pin 28 link and row 0, pin 29 row 1, pin 31 free, phase 31 queue pop
  always_comb begin
    fr_link_req = 1'b0;
    fr_link_addr = 8'd0;
    fr_bank_req = 1'b0;
    fr_bank_addr = 9'd0;
    fr_free = 1'b0;
    fr_free_head = 8'd0;
    fr_free_tail = 8'd0;
    fr_free_count = 9'd0;
    fr_queue_pop = 1'b0;
    fr_queue_pop_queue = 4'd0;
    fr_queue_pop_next = 8'd0;
    if (start || proceed) begin
      fr_link_req = 1'b1;
      fr_link_addr = start ? start_slot : next_slot;
      fr_bank_req = !(proceed && dropping);
      fr_bank_addr = {start ? start_slot : next_slot, 1'b0};
    end
    if (window && phase == 6'd28 && !dropping) begin
      fr_bank_req = 1'b1;
      fr_bank_addr = {slot, 1'b1};
    end
    if (window && phase == 6'd30 && link_last) begin
      fr_free = 1'b1;
      fr_free_head = frame_head;
      fr_free_tail = slot;
      fr_free_count = cells + 9'd1;
    end
    if (window && phase == 6'd31 && last_cell) begin
      fr_queue_pop = 1'b1;
      fr_queue_pop_queue = frame_queue;
      fr_queue_pop_next = next_slot;
    end
  end

  assign fr_link_we = 1'b0;
  assign fr_link_mask = 4'h0;
  assign fr_link_wdata = 32'd0;
  assign fr_bank_we = 1'b0;
  assign fr_free_tx = 1'b0;
  assign fr_free_phy = 2'd0;

  // packet-out word
  assign wr_en = push;
  assign wr_data[55] = push_pending ? last_word == 12'd0 : word_index == 12'd0;
  assign wr_data[54] = push_pending || push_last;
  assign wr_data[53:52] = (push_pending || push_last) ? frame_bytes : 2'd0;
  assign wr_data[51:44] = frame_vc;
  assign wr_data[43:40] = frame_queue;
  assign wr_data[39:32] = (push_pending || push_last) ? bank_q[63:56] : 8'd0;
  assign wr_data[31:0] = push_pending ? pending_data : push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_frames_event <= 1'b0;
      fr_drop_reset_event <= 1'b0;
    end else begin
      fr_frames_event <= push && (push_last || push_pending);
      fr_drop_reset_event <= flush_cut;
    end
  end

endmodule

module segmenter #(
  parameter int COUNT_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             phase,
  input  logic                   core_ready,

  input  logic [51:0]            rd_data,
  input  logic [COUNT_WIDTH-1:0] rd_count,
  input  logic                   rd_flushing,
  output logic                   rd_en,

  input  logic [7:0]             free_head,
  input  logic [8:0]             free_count,
  input  logic [8:0]             tx_used,
  input  logic [3:0][8:0]        phy_used,
  input  logic [8:0]             tx_quota,
  input  logic [3:0][8:0]        phy_limit,
  input  logic [31:0]            ctxt_q,

  output logic                   seg_link_req,
  output logic                   seg_link_we,
  output logic [3:0]             seg_link_mask,
  output logic [7:0]             seg_link_addr,
  output logic [31:0]            seg_link_wdata,
  output logic                   seg_ctxt_req,
  output logic                   seg_ctxt_we,
  output logic [7:0]             seg_ctxt_addr,
  output logic [31:0]            seg_ctxt_wdata,
  output logic                   seg_bank_req,
  output logic                   seg_bank_we,
  output logic [8:0]             seg_bank_addr,
  output logic [191:0]           seg_bank_wdata,
  output logic                   seg_pop,
  output logic [1:0]             seg_pop_phy,
  output logic                   seg_free,
  output logic [7:0]             seg_free_head,
  output logic [7:0]             seg_free_tail,
  output logic [8:0]             seg_free_count,
  output logic                   seg_free_tx,
  output logic [1:0]             seg_free_phy,

  output logic                   tx_packets_event,
  output logic                   tx_drop_off_event,
  output logic                   tx_drop_long_event,
  output logic                   tx_drop_buf_event,
  output logic                   tx_drop_orphan_event,
  output logic                   tx_drop_reset_event
);

  localparam logic [5:0] PHASE_PLAN = 6'd8;
  localparam logic [5:0] PHASE_CONTEXT_READ = 6'd9;
  localparam logic [5:0] PHASE_ROOM = 6'd11;
  localparam logic [5:0] PHASE_DECIDE = 6'd12;
  localparam logic [5:0] PHASE_SECOND_ROW = 6'd13;
  localparam logic [5:0] PHASE_APPEND = 6'd14;
  localparam logic [5:0] PHASE_CONTEXT_WRITE = 6'd15;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_OPEN,
    MODE_DISCARD,
    MODE_RESYNC
  } mode_t;

  mode_t             mode;
  logic              in_valid;
  logic [31:0]       in_data;
  logic              in_first;
  logic              in_last;
  logic [1:0]        in_bytes;
  logic [7:0]        in_vc;
  logic [7:0]        in_uu;
  logic              input_clk;

  logic              flush_seen;
  logic              flush_request;
  logic              flush_action;
  logic              packet_open;
  logic              consume;
  logic              start_packet;
  logic              data_word;
  logic              pad_word;
  logic              word_write;
  logic              orphan_word;
  logic              orphan_close;
  logic              packet_done;

  logic [3:0]        write_index;
  logic [3:0]        word_index;
  logic              full;
  logic              final_cell;
  logic              padding;
  logic              trailer_placed;
  logic [31:0]       byte_mask;
  logic [31:0]       data_value;
  logic [2:0]        data_bytes;
  logic [31:0]       pad_value;
  logic [31:0]       word_value;
  logic [11:0]       staging_load;
  logic [11:0][31:0] staging;
  logic [191:0]      first_row;
  logic [191:0]      second_row;

  logic [31:0]       crc_seed;
  logic [31:0]       crc_next;
  logic [31:0]       packet_crc;
  logic [13:0]       packet_length;
  logic [7:0]        packet_uu;
  logic [7:0]        packet_vc;
  logic [1:0]        packet_phy;
  logic              crc_clk;
  logic              length_clk;
  logic              uu_clk;
  logic              vc_clk;

  logic [7:0]        cells;
  logic [7:0]        chain_head;
  logic [7:0]        chain_tail;
  logic [7:0]        packet_head;
  logic              chain_clk;
  logic              chain_load;

  logic              commit;
  logic              window_end;
  logic              room_ok;
  logic              chain_full;
  logic              accept;
  logic              accepted;
  logic [7:0]        new_slot;
  logic [31:0]       context_word;
  logic [8:0]        queued;
  logic              decision_clk;
  logic              decide;

  logic              free_pending;
  logic              pending_load;
  logic [7:0]        pending_head;
  logic [7:0]        pending_tail;
  logic [7:0]        pending_count;
  logic [1:0]        pending_phy;
  logic              pending_clk;
  logic              drop_free;
  logic              pending_free;

  logic              first_row_write;
  logic              second_row_write;
  logic              new_link_write;
  logic              previous_link_write;
  logic              append_link_write;
  logic              context_read;
  logic              context_write;
  logic [31:0]       new_link_word;
  logic [31:0]       new_context;

  // input word
  assign flush_request = rd_flushing || flush_seen;
  assign flush_action = flush_request && !commit;
  assign consume = in_valid && core_ready && !full && !padding && !flush_request;
  assign rd_en = core_ready && !flush_request && (rd_count != '0) && (!in_valid || consume);

  clock_gate input_gate (
    .clk(clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_first <= rd_data[51];
    in_last <= rd_data[50];
    in_bytes <= rd_data[49:48];
    in_vc <= rd_data[47:40];
    in_uu <= rd_data[39:32];
    in_data <= rd_data[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (flush_action) begin
      in_valid <= 1'b0;
    end else if (rd_en) begin
      in_valid <= 1'b1;
    end else if (consume) begin
      in_valid <= 1'b0;
    end
  end

  // word classification
  assign start_packet = consume && in_first;
  assign data_word = consume && (in_first || (mode == MODE_OPEN));
  assign orphan_word = consume && !in_first && (mode == MODE_IDLE);
  assign orphan_close = start_packet && (mode == MODE_OPEN);
  assign pad_word = padding && core_ready && !full && !flush_request;
  assign word_write = data_word || pad_word;
  assign word_index = start_packet ? 4'd0 : write_index;
  assign packet_done = pad_word && (write_index == 4'd11) && trailer_placed;
  assign packet_open = (mode == MODE_OPEN) || padding || full;

  // word value
  always_comb begin
    case (in_bytes)
      2'd1: byte_mask = 32'hFF00_0000;
      2'd2: byte_mask = 32'hFFFF_0000;
      2'd3: byte_mask = 32'hFFFF_FF00;
      default: byte_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign data_value = in_last ? (in_data & byte_mask) : in_data;
  assign data_bytes = (in_last && (in_bytes != 2'd0)) ? {1'b0, in_bytes} : 3'd4;

  always_comb begin
    if (write_index == 4'd10) begin
      pad_value = {packet_uu, 8'h00, 2'b00, packet_length};
    end else if ((write_index == 4'd11) && trailer_placed) begin
      pad_value = ~packet_crc;
    end else begin
      pad_value = 32'h0;
    end
  end

  assign word_value = pad_word ? pad_value : data_value;

  // staging cell, word w of a row goes to bank w
  for (genvar word = 0; word < 12; word++) begin : gen_staging
    logic staging_clk;

    assign staging_load[word] = word_write && (word_index == 4'(word));

    clock_gate staging_gate (
      .clk(clk),
      .enable(staging_load[word]),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging[word] <= word_value;
    end
  end

  for (genvar bank = 0; bank < 6; bank++) begin : gen_row
    assign first_row[191-32*bank -: 32] = staging[bank];
    assign second_row[191-32*bank -: 32] = staging[6+bank];
  end

  // running crc, length and trailer fields
  assign crc_seed = start_packet ? 32'hFFFF_FFFF : packet_crc;

  crc32_step #(
    .WIDTH(32)
  ) crc_word (
    .crc_in(crc_seed),
    .data(word_value),
    .crc_out(crc_next)
  );

  clock_gate crc_gate (
    .clk(clk),
    .enable(word_write),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    packet_crc <= crc_next;
  end

  clock_gate length_gate (
    .clk(clk),
    .enable(data_word),
    .test_enable(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk) begin
    packet_length <= (start_packet ? 14'd0 : packet_length) + 14'(data_bytes);
  end

  clock_gate uu_gate (
    .clk(clk),
    .enable(data_word && in_last),
    .test_enable(scan_en),
    .gated_clk(uu_clk)
  );

  always_ff @(posedge uu_clk) begin
    packet_uu <= in_uu;
  end

  clock_gate vc_gate (
    .clk(clk),
    .enable(start_packet),
    .test_enable(scan_en),
    .gated_clk(vc_clk)
  );

  always_ff @(posedge vc_clk) begin
    packet_vc <= in_vc;
  end

  assign packet_phy = packet_vc[7:6];

  // packet and staging state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_RESYNC;
      write_index <= 4'd0;
      full <= 1'b0;
      final_cell <= 1'b0;
      padding <= 1'b0;
      trailer_placed <= 1'b0;
    end else if (flush_action) begin
      mode <= MODE_RESYNC;
      write_index <= 4'd0;
      full <= 1'b0;
      final_cell <= 1'b0;
      padding <= 1'b0;
      trailer_placed <= 1'b0;
    end else if (window_end) begin
      full <= 1'b0;
      final_cell <= 1'b0;
      if (!accepted) begin
        padding <= 1'b0;
        trailer_placed <= 1'b0;
        if (mode == MODE_OPEN) begin
          mode <= MODE_DISCARD;
        end
      end
    end else begin
      if (data_word && in_last) begin
        mode <= MODE_IDLE;
        padding <= 1'b1;
      end else if (start_packet) begin
        mode <= MODE_OPEN;
      end else if (consume && in_last && (mode == MODE_DISCARD)) begin
        mode <= MODE_IDLE;
      end

      if (word_write) begin
        write_index <= (word_index == 4'd11) ? 4'd0 : word_index + 4'd1;
        full <= (word_index == 4'd11);
      end

      if (pad_word && (write_index == 4'd10)) begin
        trailer_placed <= 1'b1;
      end

      if (packet_done) begin
        padding <= 1'b0;
        trailer_placed <= 1'b0;
        final_cell <= 1'b1;
      end
    end
  end

  // private chain of the open packet
  assign chain_load = window_end && accepted;
  assign packet_head = (cells == 8'd0) ? new_slot : chain_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= 8'd0;
    end else if (flush_action || start_packet) begin
      cells <= 8'd0;
    end else if (window_end) begin
      cells <= (accepted && !final_cell) ? cells + 8'd1 : 8'd0;
    end
  end

  clock_gate chain_gate (
    .clk(clk),
    .enable(chain_load),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_head <= packet_head;
    chain_tail <= new_slot;
  end

  // dropped chain waiting for a free cycle
  // A packet closed outside the window has its slots freed in a later window.
  // No cell is committed while such a free waits, so at most one is pending.
  assign pending_load = (orphan_close || flush_action) && (cells != 8'd0);

  clock_gate pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_head <= chain_head;
    pending_tail <= chain_tail;
    pending_count <= cells;
    pending_phy <= packet_phy;
  end

  assign pending_free = !commit && free_pending && core_ready && (phase == PHASE_APPEND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (pending_load) begin
      free_pending <= 1'b1;
    end else if (pending_free) begin
      free_pending <= 1'b0;
    end
  end

  // segmenter window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      if (phase == PHASE_PLAN) begin
        commit <= full && !free_pending && !flush_request && core_ready;
      end else if (window_end) begin
        commit <= 1'b0;
      end
      flush_seen <= flush_request && commit;
    end
  end

  assign window_end = commit && (phase == PHASE_CONTEXT_WRITE);

  always_ff @(posedge clk) begin
    if (commit && (phase == PHASE_ROOM)) begin
      room_ok <= (free_count != 9'd0) && (tx_used < tx_quota) && (phy_used[packet_phy] < phy_limit[packet_phy]);
      chain_full <= (cells == 8'd255);
    end
  end

  assign decide = commit && (phase == PHASE_DECIDE);
  assign accept = decide && ctxt_q[31] && !chain_full && room_ok;

  clock_gate decision_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    accepted <= accept;
    new_slot <= free_head;
    context_word <= ctxt_q;
  end

  assign queued = context_word[24:16];

  // requests to the buffer manager
  assign context_read = commit && (phase == PHASE_CONTEXT_READ);
  assign first_row_write = accept;
  assign new_link_write = accept;
  assign second_row_write = commit && accepted && (phase == PHASE_SECOND_ROW);
  assign previous_link_write = second_row_write && (cells != 8'd0);
  assign append_link_write = commit && accepted && final_cell && (queued != 9'd0) && (phase == PHASE_APPEND);
  assign context_write = commit && accepted && final_cell && (phase == PHASE_CONTEXT_WRITE);
  assign drop_free = commit && !accepted && (cells != 8'd0) && (phase == PHASE_APPEND);

  assign new_link_word = {1'b0, packet_vc, 14'd0, final_cell, 8'd0};
  assign new_context = {context_word[31:25], queued + 9'd1, new_slot, (queued == 9'd0) ? packet_head : context_word[7:0]};

  always_comb begin
    seg_link_req = new_link_write || previous_link_write || append_link_write;
    seg_link_we = seg_link_req;
    seg_link_mask = 4'h0;
    seg_link_addr = 8'd0;
    seg_link_wdata = 32'h0;
    if (new_link_write) begin
      seg_link_mask = 4'hF;
      seg_link_addr = free_head;
      seg_link_wdata = new_link_word;
    end else if (previous_link_write) begin
      seg_link_mask = 4'h1;
      seg_link_addr = chain_tail;
      seg_link_wdata = {24'd0, new_slot};
    end else if (append_link_write) begin
      seg_link_mask = 4'h1;
      seg_link_addr = context_word[15:8];
      seg_link_wdata = {24'd0, packet_head};
    end
  end

  assign seg_ctxt_req = context_read || context_write;
  assign seg_ctxt_we = context_write;
  assign seg_ctxt_addr = seg_ctxt_req ? packet_vc : 8'd0;
  assign seg_ctxt_wdata = context_write ? new_context : 32'h0;

  always_comb begin
    seg_bank_req = first_row_write || second_row_write;
    seg_bank_we = seg_bank_req;
    seg_bank_addr = 9'd0;
    seg_bank_wdata = 192'd0;
    if (first_row_write) begin
      seg_bank_addr = {free_head, 1'b0};
      seg_bank_wdata = first_row;
    end else if (second_row_write) begin
      seg_bank_addr = {new_slot, 1'b1};
      seg_bank_wdata = second_row;
    end
  end

  assign seg_pop = accept;
  assign seg_pop_phy = accept ? packet_phy : 2'd0;

  always_comb begin
    seg_free = drop_free || pending_free;
    seg_free_tx = seg_free;
    seg_free_head = 8'd0;
    seg_free_tail = 8'd0;
    seg_free_count = 9'd0;
    seg_free_phy = 2'd0;
    if (drop_free) begin
      seg_free_head = chain_head;
      seg_free_tail = chain_tail;
      seg_free_count = {1'b0, cells};
      seg_free_phy = packet_phy;
    end else if (pending_free) begin
      seg_free_head = pending_head;
      seg_free_tail = pending_tail;
      seg_free_count = {1'b0, pending_count};
      seg_free_phy = pending_phy;
    end
  end

  // statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_packets_event <= 1'b0;
      tx_drop_off_event <= 1'b0;
      tx_drop_long_event <= 1'b0;
      tx_drop_buf_event <= 1'b0;
      tx_drop_orphan_event <= 1'b0;
      tx_drop_reset_event <= 1'b0;
    end else begin
      tx_packets_event <= context_write;
      tx_drop_off_event <= decide && !ctxt_q[31];
      tx_drop_long_event <= decide && ctxt_q[31] && chain_full;
      tx_drop_buf_event <= decide && ctxt_q[31] && !chain_full && !accept;
      tx_drop_orphan_event <= orphan_word || orphan_close;
      tx_drop_reset_event <= flush_action && packet_open;
    end
  end

endmodule

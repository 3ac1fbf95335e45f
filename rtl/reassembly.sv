module reassembly #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                core_ready,
  input  logic [5:0]                          phase,

  // receive cell FIFO, read side
  input  logic [19:0]                         rd_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]     rd_count,
  input  logic                                rd_flushing,
  output logic                                rd_en,

  // configuration
  input  logic                                rx_enable,
  input  logic [3:0][7:0]                     vpi,
  input  logic [3:0][15:0]                    vci_base,
  input  logic [8:0]                          rx_quota,
  input  logic [2:0]                          tick_count,

  // buffer manager state
  input  logic [31:0]                         ctxa_q,
  input  logic [31:0]                         ctxb_q,
  input  logic [7:0]                          free_head,
  input  logic [8:0]                          free_count,
  input  logic [8:0]                          rx_used,

  // buffer manager requests
  output logic                                rx_link_req,
  output logic                                rx_link_we,
  output logic [3:0]                          rx_link_mask,
  output logic [7:0]                          rx_link_addr,
  output logic [31:0]                         rx_link_wdata,
  output logic                                rx_ctxa_req,
  output logic                                rx_ctxa_we,
  output logic [7:0]                          rx_ctxa_addr,
  output logic [31:0]                         rx_ctxa_wdata,
  output logic                                rx_ctxb_req,
  output logic                                rx_ctxb_we,
  output logic [7:0]                          rx_ctxb_addr,
  output logic [31:0]                         rx_ctxb_wdata,
  output logic                                rx_bank_req,
  output logic                                rx_bank_we,
  output logic [8:0]                          rx_bank_addr,
  output logic [191:0]                        rx_bank_wdata,
  output logic                                rx_pop,
  output logic                                rx_free,
  output logic [7:0]                          rx_free_head,
  output logic [7:0]                          rx_free_tail,
  output logic [8:0]                          rx_free_count,
  output logic                                rx_free_tx,
  output logic [1:0]                          rx_free_phy,
  output logic                                rx_relink,
  output logic [3:0]                          rx_relink_queue,
  output logic [7:0]                          rx_relink_head,
  output logic [7:0]                          rx_relink_tail,

  // statistics
  output logic                                rx_cells_event,
  output logic                                rx_frames_event,
  output logic                                rx_crc_err_event,
  output logic                                rx_len_err_event,
  output logic                                rx_abort_event,
  output logic                                rx_oversize_event,
  output logic                                rx_drop_err_event,
  output logic                                rx_drop_vc_event,
  output logic                                rx_drop_off_event,
  output logic                                rx_drop_buf_event,
  output logic                                rx_drop_reset_event
);

  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;
  localparam logic [4:0]  CELL_WORDS = 5'd27;

  // fifo word
  logic        word_err;
  logic        word_soc;
  logic [1:0]  word_phy;
  logic [15:0] word_data;

  assign word_err = rd_data[19];
  assign word_soc = rd_data[18];
  assign word_phy = rd_data[17:16];
  assign word_data = rd_data[15:0];

  // staging buffer fill
  logic [4:0]   word_count;
  logic         cell_err;
  logic         staged;
  logic         partial;
  logic         take;
  logic         restart;
  logic         release_cell;
  logic [11:0]  header0;
  logic [15:1]  header1;
  logic [1:0]   header_phy;
  logic [191:0] row0;
  logic [191:0] row1;
  logic [31:0]  partial_crc;
  logic [31:0]  partial_crc_next;
  logic [31:0]  partial_crc_start;
  logic         header0_load;
  logic         header1_load;
  logic         row0_load;
  logic         row1_load;
  logic         crc_load;
  logic         header0_clk;
  logic         header1_clk;
  logic         row0_clk;
  logic         row1_clk;
  logic         crc_clk;

  assign staged = (word_count == CELL_WORDS);
  assign partial = (word_count != 5'd0) && !staged;
  assign rd_en = core_ready && !rd_flushing && !staged && (rd_count != '0);
  assign take = rd_en && (word_soc || word_count != 5'd0);
  assign restart = rd_en && word_soc && partial;

  assign header0_load = take && (word_soc || word_count == 5'd0);
  assign header1_load = take && !restart && word_count == 5'd1;
  assign row0_load = take && !restart && word_count >= 5'd3 && word_count <= 5'd14;
  assign row1_load = take && !restart && word_count >= 5'd15;
  assign crc_load = row0_load || row1_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 5'd0;
      cell_err <= 1'b0;
    end else if (release_cell) begin
      word_count <= 5'd0;
      cell_err <= 1'b0;
    end else if (rd_flushing && partial) begin
      word_count <= 5'd0;
      cell_err <= 1'b0;
    end else if (header0_load) begin
      word_count <= 5'd1;
      cell_err <= word_err;
    end else if (take) begin
      word_count <= word_count + 5'd1;
      cell_err <= cell_err | word_err;
    end
  end

  clock_gate u_header0_gate (
    .clk         (clk),
    .enable      (header0_load),
    .test_enable (scan_en),
    .gated_clk   (header0_clk)
  );

  always_ff @(posedge header0_clk) begin
    header0 <= word_data[11:0];
    header_phy <= word_phy;
  end

  clock_gate u_header1_gate (
    .clk         (clk),
    .enable      (header1_load),
    .test_enable (scan_en),
    .gated_clk   (header1_clk)
  );

  always_ff @(posedge header1_clk) begin
    header1 <= word_data[15:1];
  end

  // payload rows, first word ends up in the top bits
  clock_gate u_row0_gate (
    .clk         (clk),
    .enable      (row0_load),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0 <= {row0[175:0], word_data};
  end

  clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (row1_load),
    .test_enable (scan_en),
    .gated_clk   (row1_clk)
  );

  always_ff @(posedge row1_clk) begin
    row1 <= {row1[175:0], word_data};
  end

  // partial crc of the payload, from zero
  // The word is registered before the crc step to keep the FIFO's read
  // multiplexer out of the crc path. The crc ends one cycle after the 27th word,
  // still two cycles before the receive window uses it.
  logic        crc_pending;
  logic        crc_restart;
  logic [15:0] crc_word;
  logic        crc_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
      crc_restart <= 1'b0;
    end else begin
      crc_pending <= crc_load;
      crc_restart <= crc_load && (word_count == 5'd3);
    end
  end

  clock_gate u_crc_word_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_word_clk)
  );

  always_ff @(posedge crc_word_clk) begin
    crc_word <= word_data;
  end

  assign partial_crc_start = crc_restart ? 32'h0 : partial_crc;

  crc32_step #(
    .WIDTH (16)
  ) u_partial_step (
    .crc_in  (partial_crc_start),
    .data    (crc_word),
    .crc_out (partial_crc_next)
  );

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_pending),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    partial_crc <= partial_crc_next;
  end

  // vc lookup
  logic [7:0]  header_vpi;
  logic [15:0] header_vci;
  logic [2:0]  header_pti;
  logic [15:0] vci_offset;
  logic        lookup_ok;
  logic [7:0]  lookup_vc;
  logic        lookup_last;

  assign header_vpi = header0[11:4];
  assign header_vci = {header0[3:0], header1[15:4]};
  assign header_pti = header1[3:1];
  // the window of 64 VCIs wraps past 0xFFFF
  assign vci_offset = header_vci - vci_base[header_phy];

  // registered every cycle, so it is valid from the cycle after word 2 is taken
  always_ff @(posedge clk) begin
    lookup_ok <= (header_vpi == vpi[header_phy]) && (vci_offset[15:6] == 10'd0) && !header_pti[2];
    lookup_vc <= {header_phy, vci_offset[5:0]};
    lookup_last <= header_pti[0];
  end

  // slot check ahead of the decision
  logic slot_available;

  always_ff @(posedge clk) begin
    slot_available <= (rx_used < rx_quota) && (free_count != 9'd0);
  end

  // receive window
  logic window_open;
  logic commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      commit <= 1'b0;
    end else begin
      if (phase == 6'd47)
        window_open <= core_ready && word_count >= 5'd3;
      if (phase == 6'd0)
        commit <= window_open && staged;
      else if (phase == 6'd5)
        commit <= 1'b0;
    end
  end

  assign release_cell = commit && phase == 6'd3;

  // decision at phase 2
  logic [7:0]  context_head;
  logic [7:0]  context_tail;
  logic [7:0]  context_count;
  logic [3:0]  context_queue;
  logic        context_enable;
  logic [2:0]  context_time;
  logic        known;
  logic        eligible;
  logic        oversize;
  logic        accept;
  logic        drop_buf;
  logic        close_chain;
  logic        chain_open;
  logic [31:0] crc_advanced;
  logic [31:0] crc_new;
  logic        decide;

  assign context_head = ctxb_q[7:0];
  assign context_tail = ctxb_q[15:8];
  assign context_count = ctxb_q[23:16];
  assign context_queue = ctxb_q[27:24];
  assign context_enable = ctxb_q[28];
  assign context_time = ctxb_q[31:29];

  assign decide = commit && phase == 6'd2;
  assign chain_open = context_count != 8'd0;
  assign known = !cell_err && lookup_ok;
  assign eligible = known && rx_enable && context_enable;
  assign oversize = eligible && context_count == 8'hFF;
  assign accept = eligible && !oversize && slot_available;
  assign drop_buf = eligible && !oversize && !slot_available;

  // a cell that is refused for a known vc takes the open chain with it
  assign close_chain = known && chain_open && !accept;

  crc32_advance u_advance (
    .crc_in  (chain_open ? ctxa_q : CRC_PRESET),
    .crc_out (crc_advanced)
  );

  assign crc_new = crc_advanced ^ partial_crc;

  // window state for phases 3 to 5
  logic        win_accept;
  logic        win_free_chain;
  logic        win_last;
  logic        window_clk;
  logic [7:0]  win_vc;
  logic [7:0]  win_slot;
  logic [7:0]  win_head;
  logic [7:0]  win_tail;
  logic [8:0]  win_cells;
  logic [3:0]  win_queue;
  logic [31:0] win_crc;
  logic [15:0] win_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_accept <= 1'b0;
      win_free_chain <= 1'b0;
      win_last <= 1'b0;
    end else if (decide) begin
      win_accept <= accept;
      win_free_chain <= close_chain;
      win_last <= lookup_last;
    end else if (phase == 6'd5) begin
      win_accept <= 1'b0;
      win_free_chain <= 1'b0;
      win_last <= 1'b0;
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // an accepted cell keeps the new slot and the old tail, a dropped one the old chain
  always_ff @(posedge window_clk) begin
    win_vc <= lookup_vc;
    win_slot <= free_head;
    win_head <= (accept && !chain_open) ? free_head : context_head;
    win_tail <= context_tail;
    win_cells <= accept ? {1'b0, context_count} + 9'd1 : {1'b0, context_count};
    win_queue <= context_queue;
    win_crc <= crc_new;
    win_length <= row1[47:32];
  end

  // trailer checks at phase 3
  logic [16:0] length_sum;
  logic [13:0] chain_bytes;
  logic        check_abort;
  logic        check_crc;
  logic        check_length;
  logic        frame_pass;
  logic        frame_fail;

  assign length_sum = {1'b0, win_length} + 17'd8;
  assign chain_bytes = {win_cells, 5'd0} + {1'b0, win_cells, 4'd0};

  always_ff @(posedge clk) begin
    if (phase == 6'd3) begin
      check_abort <= win_length == 16'd0;
      check_crc <= win_crc == CRC_RESIDUE;
      check_length <= (length_sum > {3'd0, chain_bytes} - 17'd48) && (length_sum <= {3'd0, chain_bytes});
    end
  end

  assign frame_pass = win_accept && win_last && !check_abort && check_crc && check_length;
  assign frame_fail = win_accept && win_last && !frame_pass;

  // requests by pin cycle
  always_comb begin
    rx_link_req = 1'b0;
    rx_link_we = 1'b0;
    rx_link_mask = 4'h0;
    rx_link_addr = 8'd0;
    rx_link_wdata = 32'd0;
    rx_ctxa_req = 1'b0;
    rx_ctxa_we = 1'b0;
    rx_ctxa_addr = 8'd0;
    rx_ctxa_wdata = 32'd0;
    rx_ctxb_req = 1'b0;
    rx_ctxb_we = 1'b0;
    rx_ctxb_addr = 8'd0;
    rx_ctxb_wdata = 32'd0;
    rx_bank_req = 1'b0;
    rx_bank_we = 1'b0;
    rx_bank_addr = 9'd0;
    rx_bank_wdata = 192'd0;
    rx_pop = 1'b0;
    rx_free = 1'b0;
    rx_free_head = 8'd0;
    rx_free_tail = 8'd0;
    rx_free_count = 9'd0;
    rx_relink = 1'b0;
    rx_relink_queue = 4'd0;
    rx_relink_head = 8'd0;
    rx_relink_tail = 8'd0;

    case (phase)
      // pin 0, context reads
      6'd47: begin
        if (core_ready && word_count >= 5'd3 && lookup_ok) begin
          rx_ctxa_req = 1'b1;
          rx_ctxa_addr = lookup_vc;
          rx_ctxb_req = 1'b1;
          rx_ctxb_addr = lookup_vc;
        end
      end

      // pin 3, pop, new slot, contexts, row 0
      6'd2: begin
        if (decide && accept) begin
          rx_pop = 1'b1;
          rx_ctxa_req = 1'b1;
          rx_ctxa_we = 1'b1;
          rx_ctxa_addr = lookup_vc;
          rx_ctxa_wdata = crc_new;
          rx_link_req = 1'b1;
          rx_link_we = 1'b1;
          rx_link_mask = 4'hF;
          rx_link_addr = free_head;
          rx_link_wdata = {1'b0, lookup_vc, 14'd0, lookup_last, 8'd0};
          rx_bank_req = 1'b1;
          rx_bank_we = 1'b1;
          rx_bank_addr = {free_head, 1'b0};
          rx_bank_wdata = row0;
        end
        // a closed chain leaves head, tail and count at zero
        if (decide && (accept || close_chain)) begin
          rx_ctxb_req = 1'b1;
          rx_ctxb_we = 1'b1;
          rx_ctxb_addr = lookup_vc;
          rx_ctxb_wdata[28:24] = {context_enable, context_queue};
          rx_ctxb_wdata[31:29] = accept ? tick_count : context_time;
          if (accept && !lookup_last) begin
            rx_ctxb_wdata[7:0] = chain_open ? context_head : free_head;
            rx_ctxb_wdata[15:8] = free_head;
            rx_ctxb_wdata[23:16] = context_count + 8'd1;
          end
        end
      end

      // pin 4, append to the old tail, row 1
      6'd3: begin
        if (commit && win_accept) begin
          rx_bank_req = 1'b1;
          rx_bank_we = 1'b1;
          rx_bank_addr = {win_slot, 1'b1};
          rx_bank_wdata = row1;
          if (win_cells != 9'd1) begin
            rx_link_req = 1'b1;
            rx_link_we = 1'b1;
            rx_link_mask = 4'h1;
            rx_link_addr = win_tail;
            rx_link_wdata = {24'd0, win_slot};
          end
        end
      end

      // pin 5, frame length into the first slot
      6'd4: begin
        if (commit && frame_pass) begin
          rx_link_req = 1'b1;
          rx_link_we = 1'b1;
          rx_link_mask = 4'hE;
          rx_link_addr = win_head;
          rx_link_wdata = {1'b0, win_vc, win_length[13:0], win_cells == 9'd1, 8'd0};
        end
      end

      // pin 6, relink or free
      6'd5: begin
        if (commit && frame_pass) begin
          rx_relink = 1'b1;
          rx_relink_queue = win_queue;
          rx_relink_head = win_head;
          rx_relink_tail = win_slot;
        end else if (commit && frame_fail) begin
          rx_free = 1'b1;
          rx_free_head = win_head;
          rx_free_tail = win_slot;
          rx_free_count = win_cells;
        end else if (commit && win_free_chain) begin
          rx_free = 1'b1;
          rx_free_head = win_head;
          rx_free_tail = win_tail;
          rx_free_count = win_cells;
        end
      end

      default: begin
      end
    endcase
  end

  assign rx_free_tx = 1'b0;
  assign rx_free_phy = 2'd0;

  // cells lost to a flush, the partial cell and every cell the fifo showed
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_words;
  logic                            flush_seen;
  logic [6:0]                      partial_rest;
  logic [6:0]                      words_behind;
  logic [2:0]                      cells_behind;
  logic [2:0]                      flush_losses;
  logic [2:0]                      reset_losses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_words <= '0;
      flush_seen <= 1'b0;
    end else begin
      fifo_words <= rd_flushing ? '0 : rd_count - {{($bits(rd_count)-1){1'b0}}, rd_en};
      flush_seen <= rd_flushing;
    end
  end

  assign partial_rest = partial ? 7'(CELL_WORDS - word_count) : 7'd0;
  assign words_behind = (7'(fifo_words) > partial_rest) ? 7'(fifo_words) - partial_rest : 7'd0;
  assign cells_behind = 3'((words_behind + 7'd26) / 7'd27);

  assign flush_losses = (rd_flushing && !flush_seen) ? {2'd0, partial} + cells_behind : 3'd0;

  // one event a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_losses <= 3'd0;
    else
      reset_losses <= reset_losses - {2'd0, reset_losses != 3'd0} + {2'd0, restart} + flush_losses;
  end

  // statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cells_event <= 1'b0;
      rx_frames_event <= 1'b0;
      rx_crc_err_event <= 1'b0;
      rx_len_err_event <= 1'b0;
      rx_abort_event <= 1'b0;
      rx_oversize_event <= 1'b0;
      rx_drop_err_event <= 1'b0;
      rx_drop_vc_event <= 1'b0;
      rx_drop_off_event <= 1'b0;
      rx_drop_buf_event <= 1'b0;
      rx_drop_reset_event <= 1'b0;
    end else begin
      rx_cells_event <= decide && accept;
      rx_drop_err_event <= decide && cell_err;
      rx_drop_vc_event <= decide && !cell_err && rx_enable && !lookup_ok;
      rx_drop_off_event <= decide && !cell_err && (!rx_enable || (lookup_ok && !context_enable));
      rx_oversize_event <= decide && oversize;
      rx_drop_buf_event <= decide && drop_buf;
      rx_frames_event <= commit && phase == 6'd5 && frame_pass;
      rx_abort_event <= commit && phase == 6'd5 && frame_fail && check_abort;
      rx_crc_err_event <= commit && phase == 6'd5 && frame_fail && !check_abort && !check_crc;
      rx_len_err_event <= commit && phase == 6'd5 && frame_fail && !check_abort && check_crc;
      rx_drop_reset_event <= reset_losses != 3'd0;
    end
  end

endmodule

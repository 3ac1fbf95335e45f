module cell_scheduler #(
  parameter int COUNT_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             phase,
  input  logic                   core_ready,
  input  logic                   tx_enable,

  input  logic [7:0]             slot_vc,
  input  logic                   slot_enable,
  input  logic [3:0][7:0]        vpi,
  input  logic [3:0][15:0]       vci_base,

  input  logic [31:0]            ctxt_q,
  input  logic [31:0]            link_q,
  input  logic [191:0]           bank_q,

  output logic                   sch_link_req,
  output logic                   sch_link_we,
  output logic [3:0]             sch_link_mask,
  output logic [7:0]             sch_link_addr,
  output logic [31:0]            sch_link_wdata,
  output logic                   sch_ctxt_req,
  output logic                   sch_ctxt_we,
  output logic [7:0]             sch_ctxt_addr,
  output logic [31:0]            sch_ctxt_wdata,
  output logic                   sch_bank_req,
  output logic                   sch_bank_we,
  output logic [8:0]             sch_bank_addr,
  output logic                   sch_free,
  output logic [7:0]             sch_free_head,
  output logic [7:0]             sch_free_tail,
  output logic [8:0]             sch_free_count,
  output logic                   sch_free_tx,
  output logic [1:0]             sch_free_phy,

  input  logic [3:0]             phy_room,
  input  logic [3:0]             phy_done,

  input  logic [COUNT_WIDTH-1:0] wr_free,
  input  logic                   wr_flushing,
  output logic                   wr_en,
  output logic [18:0]            wr_data,

  output logic                   tx_cells_event
);

  localparam logic [5:0] PHASE_ENTRY = 6'd16;
  localparam logic [5:0] PHASE_CONTEXT_READ = 6'd17;
  localparam logic [5:0] PHASE_CHECK = 6'd19;
  localparam logic [5:0] PHASE_CHOOSE = 6'd20;
  localparam logic [5:0] PHASE_SECOND_ROW = 6'd21;
  localparam logic [5:0] PHASE_RETURN = 6'd23;
  localparam logic [5:0] PHASE_LAST_ROW = 6'd24;
  localparam logic [4:0] CELL_WORDS = 5'd27;

  logic [7:0]        entry_vc;
  logic              entry_enable;
  logic              entry_clk;
  logic [1:0]        entry_phy;

  logic [3:0]        room_synced;
  logic [3:0]        done_synced;
  logic [3:0]        done_seen;
  logic [3:0]        done_change;
  logic [3:0]        busy;

  logic              ready;
  logic              choose;
  logic              sending;
  logic [31:0]       context_word;
  logic              context_clk;
  logic [8:0]        queued;
  logic              context_read;
  logic              returning;

  logic [191:0]      first_row;
  logic [191:0]      second_row;
  logic              first_row_clk;
  logic              second_row_clk;
  logic [31:0][15:0] cell_words;

  logic              pushing;
  logic              word_taken;
  logic              word_load;
  logic [4:0]        word_count;
  logic [15:0]       vci;
  logic [15:0]       header_first;
  logic [15:0]       header_second;
  logic [15:0]       cell_word;
  logic              word_clk;

  // calendar entry
  clock_gate entry_gate (
    .clk(clk),
    .enable(phase == PHASE_ENTRY),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_vc <= slot_vc;
    entry_enable <= slot_enable;
  end

  assign entry_phy = entry_vc[7:6];

  // phy status from the cell domain
  sync_2ff #(
    .WIDTH(4)
  ) room_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_room),
    .q(room_synced)
  );

  sync_2ff #(
    .WIDTH(4)
  ) done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(phy_done),
    .q(done_synced)
  );

  assign done_change = done_synced ^ done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 4'd0;
    end else begin
      done_seen <= done_synced;
    end
  end

  // A flushed transmit FIFO has lost the cells that the busy bits wait for.
  for (genvar phy = 0; phy < 4; phy++) begin : gen_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[phy] <= 1'b0;
      end else if (wr_flushing) begin
        busy[phy] <= 1'b0;
      end else if (choose && (entry_phy == 2'(phy))) begin
        busy[phy] <= 1'b1;
      end else if (done_change[phy]) begin
        busy[phy] <= 1'b0;
      end
    end
  end

  // slot decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      sending <= 1'b0;
    end else begin
      if (phase == PHASE_CHECK) begin
        ready <= core_ready && tx_enable && entry_enable && room_synced[entry_phy] && !busy[entry_phy] && !pushing && !wr_en && !wr_flushing;
      end
      if (phase == PHASE_CHOOSE) begin
        sending <= choose;
      end else if (phase == PHASE_LAST_ROW) begin
        sending <= 1'b0;
      end
    end
  end

  assign choose = ready && (phase == PHASE_CHOOSE) && ctxt_q[31] && (ctxt_q[24:16] != 9'd0);

  clock_gate context_gate (
    .clk(clk),
    .enable(choose),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_word <= ctxt_q;
  end

  assign queued = context_word[24:16] - {8'd0, link_q[8]};
  assign returning = sending && (phase == PHASE_RETURN);
  assign context_read = core_ready && tx_enable && entry_enable && (phase == PHASE_CONTEXT_READ);

  // requests to the buffer manager
  assign sch_ctxt_req = context_read || returning;
  assign sch_ctxt_we = returning;
  assign sch_ctxt_addr = sch_ctxt_req ? entry_vc : 8'd0;
  assign sch_ctxt_wdata = !returning ? 32'h0 : (queued == 9'd0) ? {context_word[31:25], 25'd0} : {context_word[31:25], queued, context_word[15:8], link_q[7:0]};

  assign sch_link_req = choose;
  assign sch_link_we = 1'b0;
  assign sch_link_mask = 4'h0;
  assign sch_link_addr = choose ? ctxt_q[7:0] : 8'd0;
  assign sch_link_wdata = 32'h0;

  assign sch_bank_req = choose || (sending && (phase == PHASE_SECOND_ROW));
  assign sch_bank_we = 1'b0;
  assign sch_bank_addr = choose ? {ctxt_q[7:0], 1'b0} : sending ? {context_word[7:0], 1'b1} : 9'd0;

  assign sch_free = returning;
  assign sch_free_tx = returning;
  assign sch_free_head = returning ? context_word[7:0] : 8'd0;
  assign sch_free_tail = sch_free_head;
  assign sch_free_count = {8'd0, returning};
  assign sch_free_phy = returning ? entry_phy : 2'd0;

  // cell rows
  clock_gate first_row_gate (
    .clk(clk),
    .enable(returning),
    .test_enable(scan_en),
    .gated_clk(first_row_clk)
  );

  // the header is built once per cell, to keep the VCI sum out of the word select
  always_ff @(posedge first_row_clk) begin
    first_row <= bank_q;
    header_first <= {4'h0, vpi[entry_phy], vci[15:12]};
    header_second <= {vci[11:0], 2'b00, link_q[8], 1'b0};
  end

  clock_gate second_row_gate (
    .clk(clk),
    .enable(sending && (phase == PHASE_LAST_ROW)),
    .test_enable(scan_en),
    .gated_clk(second_row_clk)
  );

  always_ff @(posedge second_row_clk) begin
    second_row <= bank_q;
  end

  // utopia words
  assign vci = vci_base[entry_phy] + {10'd0, entry_vc[5:0]};

  assign cell_words[0] = header_first;
  assign cell_words[1] = header_second;
  assign cell_words[2] = 16'h0000;

  for (genvar bank = 0; bank < 6; bank++) begin : gen_payload
    assign cell_words[3+2*bank] = first_row[191-32*bank -: 16];
    assign cell_words[4+2*bank] = first_row[175-32*bank -: 16];
    assign cell_words[15+2*bank] = second_row[191-32*bank -: 16];
    assign cell_words[16+2*bank] = second_row[175-32*bank -: 16];
  end

  assign cell_words[31:27] = '0;
  assign cell_word = cell_words[word_count];

  // The cell's words enter the FIFO as room appears, like the receive side
  // takes them out, so a cell is chosen while the one before it is still
  // leaving on UTOPIA. A word is offered on wr_en and wr_data until the FIFO
  // takes it (wr_free not zero), and the next one is loaded at that edge.
  // The slot check waits for the last word, because the cell rows are
  // loaded again at the slot's return. utopia_tx still starts a cell only
  // with all 27 words in the FIFO. A cell cut by a flush is not resumed, so
  // the FIFO never holds a runt.
  assign word_taken = wr_en && (wr_free != '0);
  assign word_load = pushing && (!wr_en || word_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushing <= 1'b0;
      word_count <= 5'd0;
      wr_en <= 1'b0;
    end else if (wr_flushing) begin
      pushing <= 1'b0;
      wr_en <= 1'b0;
    end else if (returning) begin
      pushing <= 1'b1;
      word_count <= 5'd0;
      wr_en <= 1'b0;
    end else if (word_load) begin
      wr_en <= 1'b1;
      word_count <= word_count + 5'd1;
      pushing <= (word_count != CELL_WORDS - 5'd1);
    end else if (word_taken) begin
      wr_en <= 1'b0;
    end
  end

  clock_gate word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= {word_count == 5'd0, entry_phy, cell_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_cells_event <= 1'b0;
    end else begin
      tx_cells_event <= returning;
    end
  end

endmodule

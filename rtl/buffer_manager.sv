module buffer_manager (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // cell time
  output logic [5:0]          phase,
  output logic [5:0]          slot_index,
  output logic                core_ready,

  // capture registers and list state
  output logic [31:0]         link_q,
  output logic [31:0]         ctxa_q,
  output logic [31:0]         ctxb_q,
  output logic [31:0]         ctxt_q,
  output logic [7:0]          free_head,
  output logic [8:0]          free_count,
  output logic [8:0]          rx_used,
  output logic [8:0]          tx_used,
  output logic [3:0][8:0]     phy_used,
  output logic [15:0][7:0]    queue_head,
  output logic [15:0][8:0]    queue_count,

  // payload buffer request
  output logic                bank_req,
  output logic                bank_we,
  output logic [8:0]          bank_addr,
  output logic [191:0]        bank_wdata,

  // receive
  input  logic                rx_link_req,
  input  logic                rx_link_we,
  input  logic [3:0]          rx_link_mask,
  input  logic [7:0]          rx_link_addr,
  input  logic [31:0]         rx_link_wdata,
  input  logic                rx_ctxa_req,
  input  logic                rx_ctxa_we,
  input  logic [7:0]          rx_ctxa_addr,
  input  logic [31:0]         rx_ctxa_wdata,
  input  logic                rx_ctxb_req,
  input  logic                rx_ctxb_we,
  input  logic [7:0]          rx_ctxb_addr,
  input  logic [31:0]         rx_ctxb_wdata,
  input  logic                rx_bank_req,
  input  logic                rx_bank_we,
  input  logic [8:0]          rx_bank_addr,
  input  logic [191:0]        rx_bank_wdata,
  input  logic                rx_pop,
  input  logic                rx_free,
  input  logic [7:0]          rx_free_head,
  input  logic [7:0]          rx_free_tail,
  input  logic [8:0]          rx_free_count,
  input  logic                rx_free_tx,
  input  logic [1:0]          rx_free_phy,
  input  logic                rx_relink,
  input  logic [3:0]          rx_relink_queue,
  input  logic [7:0]          rx_relink_head,
  input  logic [7:0]          rx_relink_tail,

  // segmenter
  input  logic                seg_link_req,
  input  logic                seg_link_we,
  input  logic [3:0]          seg_link_mask,
  input  logic [7:0]          seg_link_addr,
  input  logic [31:0]         seg_link_wdata,
  input  logic                seg_ctxt_req,
  input  logic                seg_ctxt_we,
  input  logic [7:0]          seg_ctxt_addr,
  input  logic [31:0]         seg_ctxt_wdata,
  input  logic                seg_bank_req,
  input  logic                seg_bank_we,
  input  logic [8:0]          seg_bank_addr,
  input  logic [191:0]        seg_bank_wdata,
  input  logic                seg_pop,
  input  logic [1:0]          seg_pop_phy,
  input  logic                seg_free,
  input  logic [7:0]          seg_free_head,
  input  logic [7:0]          seg_free_tail,
  input  logic [8:0]          seg_free_count,
  input  logic                seg_free_tx,
  input  logic [1:0]          seg_free_phy,

  // cell scheduler
  input  logic                sch_link_req,
  input  logic                sch_link_we,
  input  logic [3:0]          sch_link_mask,
  input  logic [7:0]          sch_link_addr,
  input  logic [31:0]         sch_link_wdata,
  input  logic                sch_ctxt_req,
  input  logic                sch_ctxt_we,
  input  logic [7:0]          sch_ctxt_addr,
  input  logic [31:0]         sch_ctxt_wdata,
  input  logic                sch_bank_req,
  input  logic                sch_bank_we,
  input  logic [8:0]          sch_bank_addr,
  input  logic                sch_free,
  input  logic [7:0]          sch_free_head,
  input  logic [7:0]          sch_free_tail,
  input  logic [8:0]          sch_free_count,
  input  logic                sch_free_tx,
  input  logic [1:0]          sch_free_phy,

  // frame reader
  input  logic                fr_link_req,
  input  logic                fr_link_we,
  input  logic [3:0]          fr_link_mask,
  input  logic [7:0]          fr_link_addr,
  input  logic [31:0]         fr_link_wdata,
  input  logic                fr_bank_req,
  input  logic                fr_bank_we,
  input  logic [8:0]          fr_bank_addr,
  input  logic                fr_free,
  input  logic [7:0]          fr_free_head,
  input  logic [7:0]          fr_free_tail,
  input  logic [8:0]          fr_free_count,
  input  logic                fr_free_tx,
  input  logic [1:0]          fr_free_phy,
  input  logic                fr_queue_pop,
  input  logic [3:0]          fr_queue_pop_queue,
  input  logic [7:0]          fr_queue_pop_next,

  // timeout scanner
  input  logic                to_ctxb_req,
  input  logic                to_ctxb_we,
  input  logic [7:0]          to_ctxb_addr,
  input  logic [31:0]         to_ctxb_wdata,
  input  logic                to_free,
  input  logic [7:0]          to_free_head,
  input  logic [7:0]          to_free_tail,
  input  logic [8:0]          to_free_count,
  input  logic                to_free_tx,
  input  logic [1:0]          to_free_phy,

  // register port
  input  logic                csr_link_req,
  input  logic                csr_link_we,
  input  logic [3:0]          csr_link_mask,
  input  logic [7:0]          csr_link_addr,
  input  logic [31:0]         csr_link_wdata,
  input  logic                csr_ctxa_req,
  input  logic                csr_ctxa_we,
  input  logic [7:0]          csr_ctxa_addr,
  input  logic [31:0]         csr_ctxa_wdata,
  input  logic                csr_ctxb_req,
  input  logic                csr_ctxb_we,
  input  logic [7:0]          csr_ctxb_addr,
  input  logic [31:0]         csr_ctxb_wdata,
  input  logic                csr_ctxt_req,
  input  logic                csr_ctxt_we,
  input  logic [7:0]          csr_ctxt_addr,
  input  logic [31:0]         csr_ctxt_wdata
);

  localparam int LINK = 0;
  localparam int CTXA = 1;
  localparam int CTXB = 2;
  localparam int CTXT = 3;

  // cell-time counter and initialization pass
  logic       initializing;
  logic [7:0] init_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_index <= 8'd0;
      core_ready <= 1'b0;
    end else if (initializing) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        initializing <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      slot_index <= 6'd0;
    end else if (core_ready) begin
      if (phase == 6'd47) begin
        phase <= 6'd0;
        slot_index <= slot_index + 6'd1;
      end else begin
        phase <= phase + 6'd1;
      end
    end
  end

  // engine windows, by the phase in which a request is presented
  logic rx_window;
  logic seg_window;
  logic sch_window;
  logic fr_window;
  logic to_window;
  logic csr_window;

  assign rx_window = core_ready && (phase == 6'd47 || phase <= 6'd5);
  assign seg_window = core_ready && phase >= 6'd9 && phase <= 6'd15;
  assign sch_window = core_ready && phase >= 6'd17 && phase <= 6'd23;
  assign fr_window = core_ready && phase >= 6'd27 && phase <= 6'd31;
  assign to_window = core_ready && phase >= 6'd35 && phase <= 6'd38;
  assign csr_window = core_ready && phase >= 6'd40 && phase <= 6'd43;

  // list requests of the engine in its window
  logic       pop;
  logic       push;
  logic [7:0] push_head;
  logic [7:0] push_tail;
  logic [8:0] push_count;
  logic       push_tx;
  logic [1:0] push_phy;
  logic       relink;
  logic       queue_pop;

  always_comb begin
    push = 1'b0;
    push_head = 8'd0;
    push_tail = 8'd0;
    push_count = 9'd0;
    push_tx = 1'b0;
    push_phy = 2'd0;
    if (rx_window) begin
      push = rx_free;
      push_head = rx_free_head;
      push_tail = rx_free_tail;
      push_count = rx_free_count;
      push_tx = rx_free_tx;
      push_phy = rx_free_phy;
    end else if (seg_window) begin
      push = seg_free;
      push_head = seg_free_head;
      push_tail = seg_free_tail;
      push_count = seg_free_count;
      push_tx = seg_free_tx;
      push_phy = seg_free_phy;
    end else if (sch_window) begin
      push = sch_free;
      push_head = sch_free_head;
      push_tail = sch_free_tail;
      push_count = sch_free_count;
      push_tx = sch_free_tx;
      push_phy = sch_free_phy;
    end else if (fr_window) begin
      push = fr_free;
      push_head = fr_free_head;
      push_tail = fr_free_tail;
      push_count = fr_free_count;
      push_tx = fr_free_tx;
      push_phy = fr_free_phy;
    end else if (to_window) begin
      push = to_free;
      push_head = to_free_head;
      push_tail = to_free_tail;
      push_count = to_free_count;
      push_tx = to_free_tx;
      push_phy = to_free_phy;
    end
  end

  assign pop = (rx_window && rx_pop) || (seg_window && seg_pop);
  assign relink = rx_window && rx_relink;
  assign queue_pop = fr_window && fr_queue_pop;

  // free list
  logic [7:0] free_tail;
  logic       free_list_clk;

  clock_gate u_free_list_gate (
    .clk         (clk),
    .enable      (pop || push),
    .test_enable (scan_en),
    .gated_clk   (free_list_clk)
  );

  always_ff @(posedge free_list_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= 8'd0;
      free_tail <= 8'd255;
      free_count <= 9'd256;
    end else if (pop) begin
      free_head <= link_q[7:0];
      free_count <= free_count - 9'd1;
    end else begin
      if (free_count == 9'd0)
        free_head <= push_head;
      free_tail <= push_tail;
      free_count <= free_count + push_count;
    end
  end

  // slot accounting
  logic       accounting_clk;
  logic [8:0] rx_release;
  logic [8:0] tx_release;

  assign rx_release = (push && !push_tx) ? push_count : 9'd0;
  assign tx_release = (push && push_tx) ? push_count : 9'd0;

  clock_gate u_accounting_gate (
    .clk         (clk),
    .enable      (pop || push),
    .test_enable (scan_en),
    .gated_clk   (accounting_clk)
  );

  always_ff @(posedge accounting_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_used <= 9'd0;
      tx_used <= 9'd0;
      phy_used <= '0;
    end else begin
      rx_used <= rx_used + {8'd0, rx_window && rx_pop} - rx_release;
      tx_used <= tx_used + {8'd0, seg_window && seg_pop} - tx_release;
      for (int phy = 0; phy < 4; phy++) begin
        phy_used[phy] <= phy_used[phy]
                         + {8'd0, seg_window && seg_pop && seg_pop_phy == 2'(phy)}
                         - ((push_phy == 2'(phy)) ? tx_release : 9'd0);
      end
    end
  end

  // output queues
  logic [15:0][7:0] queue_tail;

  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic       queue_relink;
    logic       queue_take;
    logic       queue_clk;
    logic [7:0] head;
    logic [7:0] tail;
    logic [8:0] frames;

    assign queue_relink = relink && rx_relink_queue == 4'(queue);
    assign queue_take = queue_pop && fr_queue_pop_queue == 4'(queue);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_relink || queue_take),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= 8'd0;
        tail <= 8'd0;
        frames <= 9'd0;
      end else if (queue_relink) begin
        if (frames == 9'd0)
          head <= rx_relink_head;
        tail <= rx_relink_tail;
        frames <= frames + 9'd1;
      end else begin
        head <= fr_queue_pop_next;
        frames <= frames - 9'd1;
      end
    end

    assign queue_head[queue] = head;
    assign queue_tail[queue] = tail;
    assign queue_count[queue] = frames;
  end

  // link writes for pushes and relinks onto a list that is not empty
  logic       list_write;
  logic [7:0] list_write_addr;
  logic [7:0] list_write_head;

  always_comb begin
    list_write = 1'b0;
    list_write_addr = free_tail;
    list_write_head = push_head;
    if (push) begin
      list_write = free_count != 9'd0;
    end else if (relink) begin
      list_write = queue_count[rx_relink_queue] != 9'd0;
      list_write_addr = queue_tail[rx_relink_queue];
      list_write_head = rx_relink_head;
    end
  end

  // request selection by window
  logic [3:0]       next_req;
  logic [3:0]       next_we;
  logic [3:0][3:0]  next_mask;
  logic [3:0][7:0]  next_addr;
  logic [3:0][31:0] next_wdata;

  always_comb begin
    next_req = '0;
    next_we = '0;
    next_mask = '0;
    next_addr = '0;
    next_wdata = '0;

    if (initializing) begin
      next_req = 4'hF;
      next_we = 4'hF;
      next_mask = {4{4'hF}};
      next_addr = {4{init_index}};
      next_wdata[LINK] = {24'd0, init_index + 8'd1};
    end else begin
      // link RAM, list writes and free-head reads before the engines
      if (list_write) begin
        next_req[LINK] = 1'b1;
        next_we[LINK] = 1'b1;
        next_mask[LINK] = 4'h1;
        next_addr[LINK] = list_write_addr;
        next_wdata[LINK] = {24'd0, list_write_head};
      end else if (core_ready && (phase == 6'd47 || phase == 6'd9)) begin
        next_req[LINK] = 1'b1;
        next_addr[LINK] = free_head;
      end else if (rx_window) begin
        next_req[LINK] = rx_link_req;
        next_we[LINK] = rx_link_we;
        next_mask[LINK] = rx_link_mask;
        next_addr[LINK] = rx_link_addr;
        next_wdata[LINK] = rx_link_wdata;
      end else if (seg_window) begin
        next_req[LINK] = seg_link_req;
        next_we[LINK] = seg_link_we;
        next_mask[LINK] = seg_link_mask;
        next_addr[LINK] = seg_link_addr;
        next_wdata[LINK] = seg_link_wdata;
      end else if (sch_window) begin
        next_req[LINK] = sch_link_req;
        next_we[LINK] = sch_link_we;
        next_mask[LINK] = sch_link_mask;
        next_addr[LINK] = sch_link_addr;
        next_wdata[LINK] = sch_link_wdata;
      end else if (fr_window) begin
        next_req[LINK] = fr_link_req;
        next_we[LINK] = fr_link_we;
        next_mask[LINK] = fr_link_mask;
        next_addr[LINK] = fr_link_addr;
        next_wdata[LINK] = fr_link_wdata;
      end else if (csr_window) begin
        next_req[LINK] = csr_link_req;
        next_we[LINK] = csr_link_we;
        next_mask[LINK] = csr_link_mask;
        next_addr[LINK] = csr_link_addr;
        next_wdata[LINK] = csr_link_wdata;
      end

      // receive context A
      if (rx_window) begin
        next_req[CTXA] = rx_ctxa_req;
        next_we[CTXA] = rx_ctxa_we;
        next_addr[CTXA] = rx_ctxa_addr;
        next_wdata[CTXA] = rx_ctxa_wdata;
      end else if (csr_window) begin
        next_req[CTXA] = csr_ctxa_req;
        next_we[CTXA] = csr_ctxa_we;
        next_addr[CTXA] = csr_ctxa_addr;
        next_wdata[CTXA] = csr_ctxa_wdata;
      end

      // receive context B
      if (rx_window) begin
        next_req[CTXB] = rx_ctxb_req;
        next_we[CTXB] = rx_ctxb_we;
        next_addr[CTXB] = rx_ctxb_addr;
        next_wdata[CTXB] = rx_ctxb_wdata;
      end else if (to_window) begin
        next_req[CTXB] = to_ctxb_req;
        next_we[CTXB] = to_ctxb_we;
        next_addr[CTXB] = to_ctxb_addr;
        next_wdata[CTXB] = to_ctxb_wdata;
      end else if (csr_window) begin
        next_req[CTXB] = csr_ctxb_req;
        next_we[CTXB] = csr_ctxb_we;
        next_addr[CTXB] = csr_ctxb_addr;
        next_wdata[CTXB] = csr_ctxb_wdata;
      end

      // transmit context
      if (seg_window) begin
        next_req[CTXT] = seg_ctxt_req;
        next_we[CTXT] = seg_ctxt_we;
        next_addr[CTXT] = seg_ctxt_addr;
        next_wdata[CTXT] = seg_ctxt_wdata;
      end else if (sch_window) begin
        next_req[CTXT] = sch_ctxt_req;
        next_we[CTXT] = sch_ctxt_we;
        next_addr[CTXT] = sch_ctxt_addr;
        next_wdata[CTXT] = sch_ctxt_wdata;
      end else if (csr_window) begin
        next_req[CTXT] = csr_ctxt_req;
        next_we[CTXT] = csr_ctxt_we;
        next_addr[CTXT] = csr_ctxt_addr;
        next_wdata[CTXT] = csr_ctxt_wdata;
      end

      // context writes are whole words
      next_mask[CTXA] = 4'hF;
      next_mask[CTXB] = 4'hF;
      next_mask[CTXT] = 4'hF;
    end
  end

  // payload banks
  always_comb begin
    bank_req = 1'b0;
    bank_we = 1'b0;
    bank_addr = 9'd0;
    bank_wdata = 192'd0;
    if (rx_window) begin
      bank_req = rx_bank_req;
      bank_we = rx_bank_we;
      bank_addr = rx_bank_addr;
      bank_wdata = rx_bank_wdata;
    end else if (seg_window) begin
      bank_req = seg_bank_req;
      bank_we = seg_bank_we;
      bank_addr = seg_bank_addr;
      bank_wdata = seg_bank_wdata;
    end else if (sch_window) begin
      bank_req = sch_bank_req;
      bank_we = sch_bank_we;
      bank_addr = sch_bank_addr;
    end else if (fr_window) begin
      bank_req = fr_bank_req;
      bank_we = fr_bank_we;
      bank_addr = fr_bank_addr;
    end
  end

  // request registers beside the macros, macros and capture registers
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] captured;

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic        pin_req;
    logic        pin_we;
    logic [3:0]  pin_mask;
    logic        read_pending;
    logic [7:0]  pin_addr;
    logic [31:0] pin_wdata;
    logic        request_clk;
    logic        capture_clk;
    logic [31:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_req <= 1'b0;
        pin_we <= 1'b0;
        pin_mask <= 4'h0;
        read_pending <= 1'b0;
      end else begin
        pin_req <= next_req[ram];
        pin_we <= next_we[ram];
        pin_mask <= next_mask[ram];
        read_pending <= pin_req & ~pin_we;
      end
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (next_req[ram]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      pin_addr <= next_addr[ram];
      pin_wdata <= next_wdata[ram];
    end

    sram_256x32 u_ram (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (pin_req),
      .write_enable (pin_we),
      .write_mask   (pin_mask),
      .address      (pin_addr),
      .write_data   (pin_wdata),
      .read_data    (read_data[ram])
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data[ram];
    end

    assign captured[ram] = capture;
  end

  assign link_q = captured[LINK];
  assign ctxa_q = captured[CTXA];
  assign ctxb_q = captured[CTXB];
  assign ctxt_q = captured[CTXT];

endmodule

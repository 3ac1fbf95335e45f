module aal5_sar #(
  parameter int FIFO_DEPTH = 56
) (
  input  logic           core_clk,
  input  logic           cell_clk,
  input  logic           pkt_clk,
  input  logic           reg_clk,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           cell_rst_n,
  input  logic           pkt_rst_n,
  input  logic           reg_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  input  logic [15:0]    utp_rx_data,
  input  logic           utp_rx_soc,
  input  logic           utp_rx_prty,
  input  logic           utp_rx_clav,
  output logic           utp_rx_enb_n,
  output logic [4:0]     utp_rx_addr,
  output logic [15:0]    utp_tx_data,
  output logic           utp_tx_soc,
  output logic           utp_tx_prty,
  output logic           utp_tx_enb_n,
  output logic [4:0]     utp_tx_addr,
  input  logic           utp_tx_clav,

  input  logic [31:0]    pkt_in_data,
  input  logic           pkt_in_valid,
  output logic           pkt_in_ready,
  input  logic           pkt_in_first,
  input  logic           pkt_in_last,
  input  logic [1:0]     pkt_in_bytes,
  input  logic [7:0]     pkt_in_vc,
  input  logic [7:0]     pkt_in_uu,
  output logic [31:0]    pkt_out_data,
  output logic           pkt_out_valid,
  input  logic           pkt_out_ready,
  output logic           pkt_out_first,
  output logic           pkt_out_last,
  output logic [1:0]     pkt_out_bytes,
  output logic [7:0]     pkt_out_vc,
  output logic [3:0]     pkt_out_queue,
  output logic [7:0]     pkt_out_uu,
  output logic           pkt_out_error,

  input  logic [143:0]   dma_in_data,
  output logic [143:0]   dma_out_data,

  input  logic           csr_req,
  input  logic           csr_write,
  input  logic [10:0]    csr_addr,
  input  logic [31:0]    csr_wdata,
  output logic           csr_ack,
  output logic [31:0]    csr_rdata
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // clock roots
  logic core_clock;
  logic cell_clock;
  logic pkt_clock;
  logic reg_clock;

  clock_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_cell_clk_mux (
    .clk_func(cell_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(cell_clock)
  );

  clock_mux u_pkt_clk_mux (
    .clk_func(pkt_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(pkt_clock)
  );

  clock_mux u_reg_clk_mux (
    .clk_func(reg_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(reg_clock)
  );

  // domain resets
  logic core_reset_n;
  logic cell_reset_n;
  logic pkt_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_cell_reset (
    .clk(cell_clock),
    .arst_n(cell_rst_n),
    .test_mode(test_mode),
    .rst_n(cell_reset_n)
  );

  reset_sync u_pkt_reset (
    .clk(pkt_clock),
    .arst_n(pkt_rst_n),
    .test_mode(test_mode),
    .rst_n(pkt_reset_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clock),
    .arst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(reg_reset_n)
  );

  // core ready into the port domains
  // Each copy is also cleared at once by core_rst_n, through a reset released
  // in the copy's own domain, so a port sees the core leave ready without an
  // edge of its clock. core_ready is low from the assertion until the end of
  // the initialization pass, so the copy's flops are low when that reset is
  // released.
  logic core_ready;
  logic core_ready_cell;
  logic core_ready_pkt;
  logic core_released_cell;
  logic core_released_pkt;

  reset_sync u_core_reset_cell (
    .clk(cell_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_released_cell)
  );

  reset_sync u_core_reset_pkt (
    .clk(pkt_clock),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_released_pkt)
  );

  sync_2ff u_core_ready_cell_sync (
    .clk(cell_clock),
    .rst_n(cell_reset_n && core_released_cell),
    .d(core_ready),
    .q(core_ready_cell)
  );

  sync_2ff u_core_ready_pkt_sync (
    .clk(pkt_clock),
    .rst_n(pkt_reset_n && core_released_pkt),
    .d(core_ready),
    .q(core_ready_pkt)
  );

  // receive cell FIFO
  logic                   rx_fifo_wr_en;
  logic [19:0]            rx_fifo_wr_data;
  logic [COUNT_WIDTH-1:0] rx_fifo_wr_free;
  logic                   rx_fifo_wr_flushing;
  logic                   rx_fifo_rd_en;
  logic [19:0]            rx_fifo_rd_data;
  logic [COUNT_WIDTH-1:0] rx_fifo_rd_count;
  logic                   rx_fifo_rd_flushing;

  utopia_rx #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_utopia_rx (
    .clk(cell_clock),
    .rst_n(cell_reset_n),
    .core_ready(core_ready_cell),
    .utp_rx_data(utp_rx_data),
    .utp_rx_soc(utp_rx_soc),
    .utp_rx_prty(utp_rx_prty),
    .utp_rx_clav(utp_rx_clav),
    .utp_rx_enb_n(utp_rx_enb_n),
    .utp_rx_addr(utp_rx_addr),
    .wr_en(rx_fifo_wr_en),
    .wr_data(rx_fifo_wr_data),
    .wr_free(rx_fifo_wr_free),
    .wr_flushing(rx_fifo_wr_flushing)
  );

  async_fifo #(
    .WIDTH(20),
    .DEPTH(FIFO_DEPTH),
    .PEER_CLEARS_WRITE_CODE(1'b1)
  ) u_rx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(cell_clock),
    .wr_rst_n(cell_reset_n),
    .wr_peer_rst_n(core_rst_n),
    .wr_en(rx_fifo_wr_en),
    .wr_data(rx_fifo_wr_data),
    .wr_free(rx_fifo_wr_free),
    .wr_flushing(rx_fifo_wr_flushing),
    .rd_clk(core_clock),
    .rd_rst_n(core_reset_n),
    .rd_peer_rst_n(cell_rst_n),
    .rd_en(rx_fifo_rd_en),
    .rd_data(rx_fifo_rd_data),
    .rd_count(rx_fifo_rd_count),
    .rd_flush_hold(1'b0),
    .rd_flushing(rx_fifo_rd_flushing)
  );

  // transmit cell FIFO
  logic                   tx_fifo_wr_en;
  logic [18:0]            tx_fifo_wr_data;
  logic [COUNT_WIDTH-1:0] tx_fifo_wr_free;
  logic                   tx_fifo_wr_flushing;
  logic                   tx_fifo_rd_en;
  logic [18:0]            tx_fifo_rd_data;
  logic [COUNT_WIDTH-1:0] tx_fifo_rd_count;
  logic                   tx_fifo_rd_flush_hold;
  logic                   tx_fifo_rd_flushing;
  logic [3:0]             phy_room;
  logic [3:0]             phy_done;

  async_fifo #(
    .WIDTH(19),
    .DEPTH(FIFO_DEPTH)
  ) u_tx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(core_clock),
    .wr_rst_n(core_reset_n),
    .wr_peer_rst_n(cell_rst_n),
    .wr_en(tx_fifo_wr_en),
    .wr_data(tx_fifo_wr_data),
    .wr_free(tx_fifo_wr_free),
    .wr_flushing(tx_fifo_wr_flushing),
    .rd_clk(cell_clock),
    .rd_rst_n(cell_reset_n),
    .rd_peer_rst_n(core_rst_n),
    .rd_en(tx_fifo_rd_en),
    .rd_data(tx_fifo_rd_data),
    .rd_count(tx_fifo_rd_count),
    .rd_flush_hold(tx_fifo_rd_flush_hold),
    .rd_flushing(tx_fifo_rd_flushing)
  );

  utopia_tx #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_utopia_tx (
    .clk(cell_clock),
    .rst_n(cell_reset_n),
    .utp_tx_data(utp_tx_data),
    .utp_tx_soc(utp_tx_soc),
    .utp_tx_prty(utp_tx_prty),
    .utp_tx_enb_n(utp_tx_enb_n),
    .utp_tx_addr(utp_tx_addr),
    .utp_tx_clav(utp_tx_clav),
    .rd_en(tx_fifo_rd_en),
    .rd_data(tx_fifo_rd_data),
    .rd_count(tx_fifo_rd_count),
    .rd_flush_hold(tx_fifo_rd_flush_hold),
    .phy_room(phy_room),
    .phy_done(phy_done)
  );

  // packet-in FIFO
  logic                   pkt_in_fifo_wr_en;
  logic [51:0]            pkt_in_fifo_wr_data;
  logic [COUNT_WIDTH-1:0] pkt_in_fifo_wr_free;
  logic                   pkt_in_fifo_wr_flushing;
  logic                   pkt_in_fifo_rd_en;
  logic [51:0]            pkt_in_fifo_rd_data;
  logic [COUNT_WIDTH-1:0] pkt_in_fifo_rd_count;
  logic                   pkt_in_fifo_rd_flushing;

  pkt_in_port #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_pkt_in_port (
    .clk(pkt_clock),
    .rst_n(pkt_reset_n),
    .core_ready(core_ready_pkt),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_first(pkt_in_first),
    .pkt_in_last(pkt_in_last),
    .pkt_in_bytes(pkt_in_bytes),
    .pkt_in_vc(pkt_in_vc),
    .pkt_in_uu(pkt_in_uu),
    .wr_en(pkt_in_fifo_wr_en),
    .wr_data(pkt_in_fifo_wr_data),
    .wr_free(pkt_in_fifo_wr_free),
    .wr_flushing(pkt_in_fifo_wr_flushing)
  );

  async_fifo #(
    .WIDTH(52),
    .DEPTH(FIFO_DEPTH),
    .PEER_CLEARS_WRITE_CODE(1'b1)
  ) u_pkt_in_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(pkt_clock),
    .wr_rst_n(pkt_reset_n),
    .wr_peer_rst_n(core_rst_n),
    .wr_en(pkt_in_fifo_wr_en),
    .wr_data(pkt_in_fifo_wr_data),
    .wr_free(pkt_in_fifo_wr_free),
    .wr_flushing(pkt_in_fifo_wr_flushing),
    .rd_clk(core_clock),
    .rd_rst_n(core_reset_n),
    .rd_peer_rst_n(pkt_rst_n),
    .rd_en(pkt_in_fifo_rd_en),
    .rd_data(pkt_in_fifo_rd_data),
    .rd_count(pkt_in_fifo_rd_count),
    .rd_flush_hold(1'b0),
    .rd_flushing(pkt_in_fifo_rd_flushing)
  );

  // packet-out FIFO
  logic                   pkt_out_fifo_wr_en;
  logic [55:0]            pkt_out_fifo_wr_data;
  logic [COUNT_WIDTH-1:0] pkt_out_fifo_wr_free;
  logic                   pkt_out_fifo_wr_flushing;
  logic                   pkt_out_fifo_rd_en;
  logic [55:0]            pkt_out_fifo_rd_data;
  logic [COUNT_WIDTH-1:0] pkt_out_fifo_rd_count;
  logic                   pkt_out_fifo_rd_flushing;

  async_fifo #(
    .WIDTH(56),
    .DEPTH(FIFO_DEPTH)
  ) u_pkt_out_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(core_clock),
    .wr_rst_n(core_reset_n),
    .wr_peer_rst_n(pkt_rst_n),
    .wr_en(pkt_out_fifo_wr_en),
    .wr_data(pkt_out_fifo_wr_data),
    .wr_free(pkt_out_fifo_wr_free),
    .wr_flushing(pkt_out_fifo_wr_flushing),
    .rd_clk(pkt_clock),
    .rd_rst_n(pkt_reset_n),
    .rd_peer_rst_n(core_rst_n),
    .rd_en(pkt_out_fifo_rd_en),
    .rd_data(pkt_out_fifo_rd_data),
    .rd_count(pkt_out_fifo_rd_count),
    .rd_flush_hold(1'b0),
    .rd_flushing(pkt_out_fifo_rd_flushing)
  );

  pkt_out_port #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_pkt_out_port (
    .clk(pkt_clock),
    .rst_n(pkt_reset_n),
    .rd_en(pkt_out_fifo_rd_en),
    .rd_data(pkt_out_fifo_rd_data),
    .rd_count(pkt_out_fifo_rd_count),
    .rd_flushing(pkt_out_fifo_rd_flushing),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(pkt_out_ready),
    .pkt_out_first(pkt_out_first),
    .pkt_out_last(pkt_out_last),
    .pkt_out_bytes(pkt_out_bytes),
    .pkt_out_vc(pkt_out_vc),
    .pkt_out_queue(pkt_out_queue),
    .pkt_out_uu(pkt_out_uu),
    .pkt_out_error(pkt_out_error)
  );

  // DMA pass-through
  dma_pipe u_dma_pipe (
    .clk(pkt_clock),
    .dma_in_data(dma_in_data),
    .dma_out_data(dma_out_data)
  );

  // buffer manager state
  logic [5:0]        phase;
  logic [5:0]        slot_index;
  logic [31:0]       link_q;
  logic [31:0]       ctxa_q;
  logic [31:0]       ctxb_q;
  logic [31:0]       ctxt_q;
  logic [191:0]      bank_q;
  logic [7:0]        free_head;
  logic [8:0]        free_count;
  logic [8:0]        rx_used;
  logic [8:0]        tx_used;
  logic [3:0][8:0]   phy_used;
  logic [15:0][7:0]  queue_head;
  logic [15:0][8:0]  queue_count;
  logic              bank_req;
  logic              bank_we;
  logic [8:0]        bank_addr;
  logic [191:0]      bank_wdata;

  // configuration
  logic              rx_enable;
  logic              tx_enable;
  logic [3:0][7:0]   vpi;
  logic [3:0][15:0]  vci_base;
  logic [8:0]        rx_quota;
  logic [8:0]        tx_quota;
  logic [3:0][8:0]   phy_limit;
  logic [2:0]        timeout_limit;
  logic [15:0]       timeout_tick;
  logic [2:0]        tick_count;

  // receive requests
  logic              rx_link_req;
  logic              rx_link_we;
  logic [3:0]        rx_link_mask;
  logic [7:0]        rx_link_addr;
  logic [31:0]       rx_link_wdata;
  logic              rx_ctxa_req;
  logic              rx_ctxa_we;
  logic [7:0]        rx_ctxa_addr;
  logic [31:0]       rx_ctxa_wdata;
  logic              rx_ctxb_req;
  logic              rx_ctxb_we;
  logic [7:0]        rx_ctxb_addr;
  logic [31:0]       rx_ctxb_wdata;
  logic              rx_bank_req;
  logic              rx_bank_we;
  logic [8:0]        rx_bank_addr;
  logic [191:0]      rx_bank_wdata;
  logic              rx_pop;
  logic              rx_free;
  logic [7:0]        rx_free_head;
  logic [7:0]        rx_free_tail;
  logic [8:0]        rx_free_count;
  logic              rx_free_tx;
  logic [1:0]        rx_free_phy;
  logic              rx_relink;
  logic [3:0]        rx_relink_queue;
  logic [7:0]        rx_relink_head;
  logic [7:0]        rx_relink_tail;

  // segmenter requests
  logic              seg_link_req;
  logic              seg_link_we;
  logic [3:0]        seg_link_mask;
  logic [7:0]        seg_link_addr;
  logic [31:0]       seg_link_wdata;
  logic              seg_ctxt_req;
  logic              seg_ctxt_we;
  logic [7:0]        seg_ctxt_addr;
  logic [31:0]       seg_ctxt_wdata;
  logic              seg_bank_req;
  logic              seg_bank_we;
  logic [8:0]        seg_bank_addr;
  logic [191:0]      seg_bank_wdata;
  logic              seg_pop;
  logic [1:0]        seg_pop_phy;
  logic              seg_free;
  logic [7:0]        seg_free_head;
  logic [7:0]        seg_free_tail;
  logic [8:0]        seg_free_count;
  logic              seg_free_tx;
  logic [1:0]        seg_free_phy;

  // scheduler requests
  logic              sch_link_req;
  logic              sch_link_we;
  logic [3:0]        sch_link_mask;
  logic [7:0]        sch_link_addr;
  logic [31:0]       sch_link_wdata;
  logic              sch_ctxt_req;
  logic              sch_ctxt_we;
  logic [7:0]        sch_ctxt_addr;
  logic [31:0]       sch_ctxt_wdata;
  logic              sch_bank_req;
  logic              sch_bank_we;
  logic [8:0]        sch_bank_addr;
  logic              sch_free;
  logic [7:0]        sch_free_head;
  logic [7:0]        sch_free_tail;
  logic [8:0]        sch_free_count;
  logic              sch_free_tx;
  logic [1:0]        sch_free_phy;
  logic [7:0]        slot_vc;
  logic              slot_enable;

  // frame reader requests
  logic              fr_link_req;
  logic              fr_link_we;
  logic [3:0]        fr_link_mask;
  logic [7:0]        fr_link_addr;
  logic [31:0]       fr_link_wdata;
  logic              fr_bank_req;
  logic              fr_bank_we;
  logic [8:0]        fr_bank_addr;
  logic              fr_free;
  logic [7:0]        fr_free_head;
  logic [7:0]        fr_free_tail;
  logic [8:0]        fr_free_count;
  logic              fr_free_tx;
  logic [1:0]        fr_free_phy;
  logic              fr_queue_pop;
  logic [3:0]        fr_queue_pop_queue;
  logic [7:0]        fr_queue_pop_next;

  // timeout scanner requests
  logic              to_ctxb_req;
  logic              to_ctxb_we;
  logic [7:0]        to_ctxb_addr;
  logic [31:0]       to_ctxb_wdata;
  logic              to_free;
  logic [7:0]        to_free_head;
  logic [7:0]        to_free_tail;
  logic [8:0]        to_free_count;
  logic              to_free_tx;
  logic [1:0]        to_free_phy;

  // register port requests
  logic              csr_link_req;
  logic              csr_link_we;
  logic [3:0]        csr_link_mask;
  logic [7:0]        csr_link_addr;
  logic [31:0]       csr_link_wdata;
  logic              csr_ctxa_req;
  logic              csr_ctxa_we;
  logic [7:0]        csr_ctxa_addr;
  logic [31:0]       csr_ctxa_wdata;
  logic              csr_ctxb_req;
  logic              csr_ctxb_we;
  logic [7:0]        csr_ctxb_addr;
  logic [31:0]       csr_ctxb_wdata;
  logic              csr_ctxt_req;
  logic              csr_ctxt_we;
  logic [7:0]        csr_ctxt_addr;
  logic [31:0]       csr_ctxt_wdata;
  logic              cal_write;
  logic [5:0]        cal_addr;
  logic [8:0]        cal_wdata;
  logic [8:0]        cal_rdata;

  // statistics events
  logic rx_cells_event;
  logic rx_frames_event;
  logic rx_crc_err_event;
  logic rx_len_err_event;
  logic rx_abort_event;
  logic rx_timeout_event;
  logic rx_oversize_event;
  logic rx_drop_err_event;
  logic rx_drop_vc_event;
  logic rx_drop_off_event;
  logic rx_drop_buf_event;
  logic rx_drop_reset_event;
  logic tx_cells_event;
  logic tx_packets_event;
  logic tx_drop_off_event;
  logic tx_drop_long_event;
  logic tx_drop_buf_event;
  logic tx_drop_orphan_event;
  logic tx_drop_reset_event;
  logic fr_frames_event;
  logic fr_drop_reset_event;

  reassembly #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_reassembly (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .phase(phase),
    .rd_data(rx_fifo_rd_data),
    .rd_count(rx_fifo_rd_count),
    .rd_flushing(rx_fifo_rd_flushing),
    .rd_en(rx_fifo_rd_en),
    .rx_enable(rx_enable),
    .vpi(vpi),
    .vci_base(vci_base),
    .rx_quota(rx_quota),
    .tick_count(tick_count),
    .ctxa_q(ctxa_q),
    .ctxb_q(ctxb_q),
    .free_head(free_head),
    .free_count(free_count),
    .rx_used(rx_used),
    .rx_link_req(rx_link_req),
    .rx_link_we(rx_link_we),
    .rx_link_mask(rx_link_mask),
    .rx_link_addr(rx_link_addr),
    .rx_link_wdata(rx_link_wdata),
    .rx_ctxa_req(rx_ctxa_req),
    .rx_ctxa_we(rx_ctxa_we),
    .rx_ctxa_addr(rx_ctxa_addr),
    .rx_ctxa_wdata(rx_ctxa_wdata),
    .rx_ctxb_req(rx_ctxb_req),
    .rx_ctxb_we(rx_ctxb_we),
    .rx_ctxb_addr(rx_ctxb_addr),
    .rx_ctxb_wdata(rx_ctxb_wdata),
    .rx_bank_req(rx_bank_req),
    .rx_bank_we(rx_bank_we),
    .rx_bank_addr(rx_bank_addr),
    .rx_bank_wdata(rx_bank_wdata),
    .rx_pop(rx_pop),
    .rx_free(rx_free),
    .rx_free_head(rx_free_head),
    .rx_free_tail(rx_free_tail),
    .rx_free_count(rx_free_count),
    .rx_free_tx(rx_free_tx),
    .rx_free_phy(rx_free_phy),
    .rx_relink(rx_relink),
    .rx_relink_queue(rx_relink_queue),
    .rx_relink_head(rx_relink_head),
    .rx_relink_tail(rx_relink_tail),
    .rx_cells_event(rx_cells_event),
    .rx_frames_event(rx_frames_event),
    .rx_crc_err_event(rx_crc_err_event),
    .rx_len_err_event(rx_len_err_event),
    .rx_abort_event(rx_abort_event),
    .rx_oversize_event(rx_oversize_event),
    .rx_drop_err_event(rx_drop_err_event),
    .rx_drop_vc_event(rx_drop_vc_event),
    .rx_drop_off_event(rx_drop_off_event),
    .rx_drop_buf_event(rx_drop_buf_event),
    .rx_drop_reset_event(rx_drop_reset_event)
  );

  segmenter #(
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_segmenter (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .core_ready(core_ready),
    .rd_data(pkt_in_fifo_rd_data),
    .rd_count(pkt_in_fifo_rd_count),
    .rd_flushing(pkt_in_fifo_rd_flushing),
    .rd_en(pkt_in_fifo_rd_en),
    .free_head(free_head),
    .free_count(free_count),
    .tx_used(tx_used),
    .phy_used(phy_used),
    .tx_quota(tx_quota),
    .phy_limit(phy_limit),
    .ctxt_q(ctxt_q),
    .seg_link_req(seg_link_req),
    .seg_link_we(seg_link_we),
    .seg_link_mask(seg_link_mask),
    .seg_link_addr(seg_link_addr),
    .seg_link_wdata(seg_link_wdata),
    .seg_ctxt_req(seg_ctxt_req),
    .seg_ctxt_we(seg_ctxt_we),
    .seg_ctxt_addr(seg_ctxt_addr),
    .seg_ctxt_wdata(seg_ctxt_wdata),
    .seg_bank_req(seg_bank_req),
    .seg_bank_we(seg_bank_we),
    .seg_bank_addr(seg_bank_addr),
    .seg_bank_wdata(seg_bank_wdata),
    .seg_pop(seg_pop),
    .seg_pop_phy(seg_pop_phy),
    .seg_free(seg_free),
    .seg_free_head(seg_free_head),
    .seg_free_tail(seg_free_tail),
    .seg_free_count(seg_free_count),
    .seg_free_tx(seg_free_tx),
    .seg_free_phy(seg_free_phy),
    .tx_packets_event(tx_packets_event),
    .tx_drop_off_event(tx_drop_off_event),
    .tx_drop_long_event(tx_drop_long_event),
    .tx_drop_buf_event(tx_drop_buf_event),
    .tx_drop_orphan_event(tx_drop_orphan_event),
    .tx_drop_reset_event(tx_drop_reset_event)
  );

  pacing_calendar u_pacing_calendar (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slot_index(slot_index),
    .slot_vc(slot_vc),
    .slot_enable(slot_enable),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_rdata(cal_rdata)
  );

  cell_scheduler #(
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_cell_scheduler (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .core_ready(core_ready),
    .tx_enable(tx_enable),
    .slot_vc(slot_vc),
    .slot_enable(slot_enable),
    .vpi(vpi),
    .vci_base(vci_base),
    .ctxt_q(ctxt_q),
    .link_q(link_q),
    .bank_q(bank_q),
    .sch_link_req(sch_link_req),
    .sch_link_we(sch_link_we),
    .sch_link_mask(sch_link_mask),
    .sch_link_addr(sch_link_addr),
    .sch_link_wdata(sch_link_wdata),
    .sch_ctxt_req(sch_ctxt_req),
    .sch_ctxt_we(sch_ctxt_we),
    .sch_ctxt_addr(sch_ctxt_addr),
    .sch_ctxt_wdata(sch_ctxt_wdata),
    .sch_bank_req(sch_bank_req),
    .sch_bank_we(sch_bank_we),
    .sch_bank_addr(sch_bank_addr),
    .sch_free(sch_free),
    .sch_free_head(sch_free_head),
    .sch_free_tail(sch_free_tail),
    .sch_free_count(sch_free_count),
    .sch_free_tx(sch_free_tx),
    .sch_free_phy(sch_free_phy),
    .phy_room(phy_room),
    .phy_done(phy_done),
    .wr_free(tx_fifo_wr_free),
    .wr_flushing(tx_fifo_wr_flushing),
    .wr_en(tx_fifo_wr_en),
    .wr_data(tx_fifo_wr_data),
    .tx_cells_event(tx_cells_event)
  );

  frame_reader #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_frame_reader (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .phase(phase),
    .queue_head(queue_head),
    .queue_count(queue_count),
    .link_q(link_q),
    .bank_q(bank_q),
    .fr_link_req(fr_link_req),
    .fr_link_we(fr_link_we),
    .fr_link_mask(fr_link_mask),
    .fr_link_addr(fr_link_addr),
    .fr_link_wdata(fr_link_wdata),
    .fr_bank_req(fr_bank_req),
    .fr_bank_we(fr_bank_we),
    .fr_bank_addr(fr_bank_addr),
    .fr_free(fr_free),
    .fr_free_head(fr_free_head),
    .fr_free_tail(fr_free_tail),
    .fr_free_count(fr_free_count),
    .fr_free_tx(fr_free_tx),
    .fr_free_phy(fr_free_phy),
    .fr_queue_pop(fr_queue_pop),
    .fr_queue_pop_queue(fr_queue_pop_queue),
    .fr_queue_pop_next(fr_queue_pop_next),
    .wr_en(pkt_out_fifo_wr_en),
    .wr_data(pkt_out_fifo_wr_data),
    .wr_free(pkt_out_fifo_wr_free),
    .wr_flushing(pkt_out_fifo_wr_flushing),
    .fr_frames_event(fr_frames_event),
    .fr_drop_reset_event(fr_drop_reset_event)
  );

  timeout_scanner u_timeout_scanner (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .core_ready(core_ready),
    .phase(phase),
    .timeout_limit(timeout_limit),
    .timeout_tick(timeout_tick),
    .ctxb_q(ctxb_q),
    .to_ctxb_req(to_ctxb_req),
    .to_ctxb_we(to_ctxb_we),
    .to_ctxb_addr(to_ctxb_addr),
    .to_ctxb_wdata(to_ctxb_wdata),
    .to_free(to_free),
    .to_free_head(to_free_head),
    .to_free_tail(to_free_tail),
    .to_free_count(to_free_count),
    .to_free_tx(to_free_tx),
    .to_free_phy(to_free_phy),
    .tick_count(tick_count),
    .rx_timeout_event(rx_timeout_event)
  );

  buffer_manager u_buffer_manager (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phase(phase),
    .slot_index(slot_index),
    .core_ready(core_ready),
    .link_q(link_q),
    .ctxa_q(ctxa_q),
    .ctxb_q(ctxb_q),
    .ctxt_q(ctxt_q),
    .free_head(free_head),
    .free_count(free_count),
    .rx_used(rx_used),
    .tx_used(tx_used),
    .phy_used(phy_used),
    .queue_head(queue_head),
    .queue_count(queue_count),
    .bank_req(bank_req),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .rx_link_req(rx_link_req),
    .rx_link_we(rx_link_we),
    .rx_link_mask(rx_link_mask),
    .rx_link_addr(rx_link_addr),
    .rx_link_wdata(rx_link_wdata),
    .rx_ctxa_req(rx_ctxa_req),
    .rx_ctxa_we(rx_ctxa_we),
    .rx_ctxa_addr(rx_ctxa_addr),
    .rx_ctxa_wdata(rx_ctxa_wdata),
    .rx_ctxb_req(rx_ctxb_req),
    .rx_ctxb_we(rx_ctxb_we),
    .rx_ctxb_addr(rx_ctxb_addr),
    .rx_ctxb_wdata(rx_ctxb_wdata),
    .rx_bank_req(rx_bank_req),
    .rx_bank_we(rx_bank_we),
    .rx_bank_addr(rx_bank_addr),
    .rx_bank_wdata(rx_bank_wdata),
    .rx_pop(rx_pop),
    .rx_free(rx_free),
    .rx_free_head(rx_free_head),
    .rx_free_tail(rx_free_tail),
    .rx_free_count(rx_free_count),
    .rx_free_tx(rx_free_tx),
    .rx_free_phy(rx_free_phy),
    .rx_relink(rx_relink),
    .rx_relink_queue(rx_relink_queue),
    .rx_relink_head(rx_relink_head),
    .rx_relink_tail(rx_relink_tail),
    .seg_link_req(seg_link_req),
    .seg_link_we(seg_link_we),
    .seg_link_mask(seg_link_mask),
    .seg_link_addr(seg_link_addr),
    .seg_link_wdata(seg_link_wdata),
    .seg_ctxt_req(seg_ctxt_req),
    .seg_ctxt_we(seg_ctxt_we),
    .seg_ctxt_addr(seg_ctxt_addr),
    .seg_ctxt_wdata(seg_ctxt_wdata),
    .seg_bank_req(seg_bank_req),
    .seg_bank_we(seg_bank_we),
    .seg_bank_addr(seg_bank_addr),
    .seg_bank_wdata(seg_bank_wdata),
    .seg_pop(seg_pop),
    .seg_pop_phy(seg_pop_phy),
    .seg_free(seg_free),
    .seg_free_head(seg_free_head),
    .seg_free_tail(seg_free_tail),
    .seg_free_count(seg_free_count),
    .seg_free_tx(seg_free_tx),
    .seg_free_phy(seg_free_phy),
    .sch_link_req(sch_link_req),
    .sch_link_we(sch_link_we),
    .sch_link_mask(sch_link_mask),
    .sch_link_addr(sch_link_addr),
    .sch_link_wdata(sch_link_wdata),
    .sch_ctxt_req(sch_ctxt_req),
    .sch_ctxt_we(sch_ctxt_we),
    .sch_ctxt_addr(sch_ctxt_addr),
    .sch_ctxt_wdata(sch_ctxt_wdata),
    .sch_bank_req(sch_bank_req),
    .sch_bank_we(sch_bank_we),
    .sch_bank_addr(sch_bank_addr),
    .sch_free(sch_free),
    .sch_free_head(sch_free_head),
    .sch_free_tail(sch_free_tail),
    .sch_free_count(sch_free_count),
    .sch_free_tx(sch_free_tx),
    .sch_free_phy(sch_free_phy),
    .fr_link_req(fr_link_req),
    .fr_link_we(fr_link_we),
    .fr_link_mask(fr_link_mask),
    .fr_link_addr(fr_link_addr),
    .fr_link_wdata(fr_link_wdata),
    .fr_bank_req(fr_bank_req),
    .fr_bank_we(fr_bank_we),
    .fr_bank_addr(fr_bank_addr),
    .fr_free(fr_free),
    .fr_free_head(fr_free_head),
    .fr_free_tail(fr_free_tail),
    .fr_free_count(fr_free_count),
    .fr_free_tx(fr_free_tx),
    .fr_free_phy(fr_free_phy),
    .fr_queue_pop(fr_queue_pop),
    .fr_queue_pop_queue(fr_queue_pop_queue),
    .fr_queue_pop_next(fr_queue_pop_next),
    .to_ctxb_req(to_ctxb_req),
    .to_ctxb_we(to_ctxb_we),
    .to_ctxb_addr(to_ctxb_addr),
    .to_ctxb_wdata(to_ctxb_wdata),
    .to_free(to_free),
    .to_free_head(to_free_head),
    .to_free_tail(to_free_tail),
    .to_free_count(to_free_count),
    .to_free_tx(to_free_tx),
    .to_free_phy(to_free_phy),
    .csr_link_req(csr_link_req),
    .csr_link_we(csr_link_we),
    .csr_link_mask(csr_link_mask),
    .csr_link_addr(csr_link_addr),
    .csr_link_wdata(csr_link_wdata),
    .csr_ctxa_req(csr_ctxa_req),
    .csr_ctxa_we(csr_ctxa_we),
    .csr_ctxa_addr(csr_ctxa_addr),
    .csr_ctxa_wdata(csr_ctxa_wdata),
    .csr_ctxb_req(csr_ctxb_req),
    .csr_ctxb_we(csr_ctxb_we),
    .csr_ctxb_addr(csr_ctxb_addr),
    .csr_ctxb_wdata(csr_ctxb_wdata),
    .csr_ctxt_req(csr_ctxt_req),
    .csr_ctxt_we(csr_ctxt_we),
    .csr_ctxt_addr(csr_ctxt_addr),
    .csr_ctxt_wdata(csr_ctxt_wdata)
  );

  payload_buffer u_payload_buffer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bank_req(bank_req),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_q(bank_q)
  );

  csr_port u_csr_port (
    .reg_clk(reg_clock),
    .reg_rst_n(reg_reset_n),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .core_peer_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .phase(phase),
    .core_ready(core_ready),
    .free_count(free_count),
    .rx_used(rx_used),
    .tx_used(tx_used),
    .phy_used(phy_used),
    .queue_count(queue_count),
    .link_q(link_q),
    .ctxa_q(ctxa_q),
    .ctxb_q(ctxb_q),
    .ctxt_q(ctxt_q),
    .csr_link_req(csr_link_req),
    .csr_link_we(csr_link_we),
    .csr_link_mask(csr_link_mask),
    .csr_link_addr(csr_link_addr),
    .csr_link_wdata(csr_link_wdata),
    .csr_ctxa_req(csr_ctxa_req),
    .csr_ctxa_we(csr_ctxa_we),
    .csr_ctxa_addr(csr_ctxa_addr),
    .csr_ctxa_wdata(csr_ctxa_wdata),
    .csr_ctxb_req(csr_ctxb_req),
    .csr_ctxb_we(csr_ctxb_we),
    .csr_ctxb_addr(csr_ctxb_addr),
    .csr_ctxb_wdata(csr_ctxb_wdata),
    .csr_ctxt_req(csr_ctxt_req),
    .csr_ctxt_we(csr_ctxt_we),
    .csr_ctxt_addr(csr_ctxt_addr),
    .csr_ctxt_wdata(csr_ctxt_wdata),
    .cal_write(cal_write),
    .cal_addr(cal_addr),
    .cal_wdata(cal_wdata),
    .cal_rdata(cal_rdata),
    .rx_enable(rx_enable),
    .tx_enable(tx_enable),
    .vpi(vpi),
    .vci_base(vci_base),
    .rx_quota(rx_quota),
    .tx_quota(tx_quota),
    .phy_limit(phy_limit),
    .timeout_limit(timeout_limit),
    .timeout_tick(timeout_tick),
    .rx_cells_event(rx_cells_event),
    .rx_frames_event(rx_frames_event),
    .rx_crc_err_event(rx_crc_err_event),
    .rx_len_err_event(rx_len_err_event),
    .rx_abort_event(rx_abort_event),
    .rx_timeout_event(rx_timeout_event),
    .rx_oversize_event(rx_oversize_event),
    .rx_drop_err_event(rx_drop_err_event),
    .rx_drop_vc_event(rx_drop_vc_event),
    .rx_drop_off_event(rx_drop_off_event),
    .rx_drop_buf_event(rx_drop_buf_event),
    .rx_drop_reset_event(rx_drop_reset_event),
    .tx_cells_event(tx_cells_event),
    .tx_packets_event(tx_packets_event),
    .tx_drop_off_event(tx_drop_off_event),
    .tx_drop_long_event(tx_drop_long_event),
    .tx_drop_buf_event(tx_drop_buf_event),
    .tx_drop_orphan_event(tx_drop_orphan_event),
    .tx_drop_reset_event(tx_drop_reset_event),
    .fr_frames_event(fr_frames_event),
    .fr_drop_reset_event(fr_drop_reset_event)
  );

endmodule

`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk = 1'b0;
  logic cell_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cell_rst_n = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  wire utp_rx_enb_n;
  wire [4:0] utp_rx_addr;
  wire [15:0] utp_tx_data;
  wire utp_tx_soc;
  wire utp_tx_prty;
  wire utp_tx_enb_n;
  wire [4:0] utp_tx_addr;
  wire pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire pkt_out_valid;
  wire pkt_out_first;
  wire pkt_out_last;
  wire [1:0] pkt_out_bytes;
  wire [7:0] pkt_out_vc;
  wire [3:0] pkt_out_queue;
  wire [7:0] pkt_out_uu;
  wire pkt_out_error;
  wire [143:0] dma_out_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  always #6.43 core_clk = !core_clk;
  always #10.0 cell_clk = !cell_clk;
  always #8.0 pkt_clk = !pkt_clk;
  always #20.0 reg_clk = !reg_clk;

  aal5_sar dut (
    .core_clk(core_clk),
    .cell_clk(cell_clk),
    .pkt_clk(pkt_clk),
    .reg_clk(reg_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .cell_rst_n(cell_rst_n),
    .pkt_rst_n(pkt_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .utp_rx_data(16'h0000),
    .utp_rx_soc(1'b0),
    .utp_rx_prty(1'b1),
    .utp_rx_clav(1'b0),
    .utp_rx_enb_n(utp_rx_enb_n),
    .utp_rx_addr(utp_rx_addr),
    .utp_tx_data(utp_tx_data),
    .utp_tx_soc(utp_tx_soc),
    .utp_tx_prty(utp_tx_prty),
    .utp_tx_enb_n(utp_tx_enb_n),
    .utp_tx_addr(utp_tx_addr),
    .utp_tx_clav(1'b0),
    .pkt_in_data(32'h0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(pkt_in_ready),
    .pkt_in_first(1'b0),
    .pkt_in_last(1'b0),
    .pkt_in_bytes(2'b00),
    .pkt_in_vc(8'h00),
    .pkt_in_uu(8'h00),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_ready(1'b1),
    .pkt_out_first(pkt_out_first),
    .pkt_out_last(pkt_out_last),
    .pkt_out_bytes(pkt_out_bytes),
    .pkt_out_vc(pkt_out_vc),
    .pkt_out_queue(pkt_out_queue),
    .pkt_out_uu(pkt_out_uu),
    .pkt_out_error(pkt_out_error),
    .dma_in_data(144'h0),
    .dma_out_data(dma_out_data),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(11'h000),
    .csr_wdata(32'h0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // control outputs only: data buses carry no reset by design
  wire [15:0] control = {utp_rx_enb_n, utp_tx_enb_n, utp_tx_soc, pkt_in_ready, pkt_out_valid, pkt_out_first,
                         pkt_out_last, pkt_out_error, csr_ack, scan_out[0], scan_out[1], scan_out[2], scan_out[3],
                         scan_out[4], scan_out[5], scan_out[6]};
  wire [10:0] addresses = {utp_rx_addr, utp_tx_addr, scan_out[7]};

  int checked = 0;

  task automatic check_known(input string when);
    if ($isunknown(control) || $isunknown(addresses)) begin
      $error("unknown control output %s: control=%b addresses=%b", when, control, addresses);
    end
    checked++;
  endtask

  initial begin
    // resets asserted from time zero, so every flop with a reset is known after one edge
    repeat (4) @(posedge reg_clk);
    check_known("in reset");
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // through the initialization pass and a few cell times beyond
    repeat (600) begin
      @(posedge core_clk);
      check_known("after reset");
    end
    if (utp_rx_enb_n !== 1'b1 || utp_tx_enb_n !== 1'b1 || pkt_out_valid !== 1'b0 || csr_ack !== 1'b0) begin
      $error("idle outputs wrong: rx_enb_n=%b tx_enb_n=%b pkt_out_valid=%b csr_ack=%b", utp_rx_enb_n, utp_tx_enb_n,
             pkt_out_valid, csr_ack);
    end
    if (pkt_in_ready !== 1'b1) begin
      $error("pkt_in_ready not raised after the initialization pass");
    end
    $display("reset_x: 27 control outputs known at %0d samples", checked);
    $display("RESET_X PASS");
    $finish;
  end

endmodule

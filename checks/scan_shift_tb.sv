`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 25.0;

  // every chain, the longest included, is compared over at least this many bits
  localparam int COMPARED = 256;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  aal5_sar dut (
    .core_clk(1'b0),
    .cell_clk(1'b0),
    .pkt_clk(1'b0),
    .reg_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .cell_rst_n(1'b1),
    .pkt_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .utp_rx_data(16'h0000),
    .utp_rx_soc(1'b0),
    .utp_rx_prty(1'b0),
    .utp_rx_clav(1'b0),
    .utp_rx_enb_n(),
    .utp_rx_addr(),
    .utp_tx_data(),
    .utp_tx_soc(),
    .utp_tx_prty(),
    .utp_tx_enb_n(),
    .utp_tx_addr(),
    .utp_tx_clav(1'b0),
    .pkt_in_data(32'h0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(),
    .pkt_in_first(1'b0),
    .pkt_in_last(1'b0),
    .pkt_in_bytes(2'b00),
    .pkt_in_vc(8'h00),
    .pkt_in_uu(8'h00),
    .pkt_out_data(),
    .pkt_out_valid(),
    .pkt_out_ready(1'b0),
    .pkt_out_first(),
    .pkt_out_last(),
    .pkt_out_bytes(),
    .pkt_out_vc(),
    .pkt_out_queue(),
    .pkt_out_uu(),
    .pkt_out_error(),
    .dma_in_data(144'h0),
    .dma_out_data(),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(11'h000),
    .csr_wdata(32'h0),
    .csr_ack(),
    .csr_rdata()
  );

  int length [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // the bit that entered scan_in at edge number index, or x before the first
  function automatic logic sent_at(int chain, int index);
    return index < 0 ? 1'bx : sent[chain][index];
  endfunction

  // the shift by which the output stream follows the input stream, or -1
  function automatic int delay_of(int chain, int cycles);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      int matched = 0;
      for (int edge_index = delay; edge_index < cycles; edge_index++) begin
        if (seen[chain][edge_index] === sent_at(chain, edge_index - delay)) begin
          matched++;
        end
      end
      if (matched == cycles - delay) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failed;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      cycles = length[chain] + COMPARED > cycles ? length[chain] + COMPARED : cycles;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Each cycle drives scan_in with the clock low and reads scan_out just
    // before the rising edge, so the bit read before edge n is the one that
    // entered at edge n - length.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(scan_in[chain]);
      end
      #(HALF_PERIOD / 2);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int matched;
      int compared;
      matched = 0;
      compared = 0;
      for (int edge_index = length[chain]; edge_index < cycles; edge_index++) begin
        compared++;
        if (seen[chain][edge_index] === sent_at(chain, edge_index - length[chain])) begin
          matched++;
        end
      end
      if (matched == compared) begin
        $display("chain %0d length %0d matched %0d bits", chain, length[chain], compared);
      end else begin
        int found;
        found = delay_of(chain, cycles);
        failed++;
        if (found > 0) begin
          $display("chain %0d length %0d FAILED: scan_out follows scan_in after %0d edges", chain, length[chain], found);
        end else begin
          $display("chain %0d length %0d FAILED: %0d of %0d bits matched, and no shift fits", chain, length[chain],
                   matched, compared);
        end
      end
    end
    $display("shift cycles %0d, chains failed %0d", cycles, failed);
    if (failed > 0) begin
      $error("%0d chains do not shift their length", failed);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module rx_depth_tb #(
  parameter int DEPTH = 56
);
  import aal5_tb_pkg::*;

  // clocks
  real  period_ns = 12.86;
  logic core_clk = 1'b0;
  logic cell_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.37;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #10.0 cell_clk = ~cell_clk;
  end

  initial begin
    #5.9;
    forever #8.0 pkt_clk = ~pkt_clk;
  end

  initial begin
    #11.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // resets and test inputs
  logic         core_rst_n = 1'b1;
  logic         cell_rst_n = 1'b1;
  logic         pkt_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  // ports
  logic [15:0]  utp_rx_data;
  logic         utp_rx_soc;
  logic         utp_rx_prty;
  logic         utp_rx_clav;
  logic         utp_rx_enb_n;
  logic [4:0]   utp_rx_addr;
  logic [15:0]  utp_tx_data;
  logic         utp_tx_soc;
  logic         utp_tx_prty;
  logic         utp_tx_enb_n;
  logic [4:0]   utp_tx_addr;
  logic         utp_tx_clav;
  logic [31:0]  pkt_in_data = '0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic         pkt_in_first = 1'b0;
  logic         pkt_in_last = 1'b0;
  logic [1:0]   pkt_in_bytes = '0;
  logic [7:0]   pkt_in_vc = '0;
  logic [7:0]   pkt_in_uu = '0;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_valid;
  logic         pkt_out_ready;
  logic         pkt_out_first;
  logic         pkt_out_last;
  logic [1:0]   pkt_out_bytes;
  logic [7:0]   pkt_out_vc;
  logic [3:0]   pkt_out_queue;
  logic [7:0]   pkt_out_uu;
  logic         pkt_out_error;
  logic [143:0] dma_in_data = '0;
  logic [143:0] dma_out_data;
  logic         csr_req;
  logic         csr_write;
  logic [10:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  aal5_sar #(
    .FIFO_DEPTH(DEPTH)
  ) dut (.*);

  utopia_rx_phys rx_phys (.*);
  utopia_tx_phys tx_phys (.*);
  packet_sink    sink (.*);
  register_host  host (.*);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + rx_phys.errors + tx_phys.errors + sink.errors + host.errors;
  endfunction

  // two VCs a PHY, each on its own output queue
  logic [7:0]  phy_vpi[4] = '{8'h2A, 8'h2B, 8'h2C, 8'h2D};
  logic [15:0] phy_vci_base[4] = '{16'h0100, 16'h0180, 16'h0200, 16'h0280};
  int          vc_offsets[2] = '{3, 9};

  function automatic int vc_of(int phy, int turn);
    return 64 * phy + vc_offsets[turn];
  endfunction

  function automatic int queue_of(int vc);
    return 2 * (vc / 64) + (vc % 64 == vc_offsets[0] ? 0 : 1);
  endfunction

  // frames offered back to back on every PHY, alternately on its two VCs
  expected_frame expected[256][$];
  atm_cell       offered[4][$];
  bit            offering = 0;
  int            turn[4] = '{0, 0, 0, 0};
  int            frames_offered = 0;
  int            cells_offered = 0;
  int            frames_checked = 0;

  function automatic void new_frame(int phy);
    byte unsigned payload[$];
    expected_frame frame;
    pdu unit;
    int vc;
    int length;
    int cells;

    vc = vc_of(phy, turn[phy]);
    turn[phy] = 1 - turn[phy];
    length = $urandom_range(1) ? $urandom_range(40, 1) : $urandom_range(280, 41);
    for (int index = 0; index < length; index++)
      payload.push_back(8'($urandom));
    unit = pdu::build(payload, 8'($urandom));
    cells = unit.bytes.size() / 48;
    for (int index = 0; index < cells; index++) begin
      atm_cell atm;
      atm = new();
      atm.set_header(phy_vpi[phy], phy_vci_base[phy] + 16'(vc % 64), {2'b00, index == cells - 1});
      atm.words[2] = 16'($urandom);
      for (int offset = 0; offset < 48; offset++)
        atm.set_payload_byte(offset, unit.bytes[48 * index + offset]);
      offered[phy].push_back(atm);
    end

    frame = new();
    frame.id = frames_offered;
    frame.vc = vc;
    frame.queue = queue_of(vc);
    frame.uu = unit.bytes[unit.bytes.size() - 8];
    frame.data = payload;
    frame.cells = cells;
    expected[vc].push_back(frame);
    frames_offered++;
    cells_offered += cells;
  endfunction

  // each PHY keeps two cells ready, and ends its current frame once offering stops
  always @(posedge cell_clk)
    for (int phy = 0; phy < 4; phy++)
      while (rx_phys.buffer[phy].size() < 2 && (offering || offered[phy].size() > 0)) begin
        if (offered[phy].size() == 0)
          new_frame(phy);
        rx_phys.push_cell(phy, offered[phy].pop_front());
      end

  function automatic bit same_bytes(byte unsigned left[$], byte unsigned right[$]);
    if (left.size() != right.size())
      return 0;
    foreach (left[index])
      if (left[index] != right[index])
        return 0;
    return 1;
  endfunction

  // every frame against the next one offered on its VC
  always @(posedge pkt_clk)
    while (sink.frames.size() > 0) begin
      delivered_frame frame;
      expected_frame match;
      frame = sink.frames.pop_front();
      frames_checked++;
      if (frame.error || frame.cut) begin
        fail($sformatf("frame on VC %0d closed by an error beat", frame.vc));
        continue;
      end
      if (expected[frame.vc].size() == 0) begin
        fail($sformatf("unexpected frame on VC %0d, %0d bytes", frame.vc, frame.data.size()));
        continue;
      end
      match = expected[frame.vc].pop_front();
      if (frame.queue != match.queue)
        fail($sformatf("frame %0d on VC %0d left on queue %0d, expected %0d", match.id, frame.vc,
                       frame.queue, match.queue));
      if (frame.uu != match.uu || !same_bytes(frame.data, match.data))
        fail($sformatf("frame %0d on VC %0d differs: %0d bytes, uu %02x, expected %0d bytes, uu %02x",
                       match.id, frame.vc, frame.data.size(), frame.uu, match.data.size(), match.uu));
    end

  function automatic int frames_waiting();
    int count;
    count = 0;
    for (int vc = 0; vc < 256; vc++)
      count += expected[vc].size();
    return count;
  endfunction

  task automatic expect_reg(logic [10:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    host.read(address, data);
    if (data !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, value));
  endtask

  // core cycles between receive cells at the UTOPIA port
  function automatic real cycles_per_cell(real from_ns, real to_ns);
    real first;
    real last;
    int count;
    count = 0;
    foreach (rx_phys.cell_start_ns[index])
      if (rx_phys.cell_start_ns[index] >= from_ns && rx_phys.cell_start_ns[index] <= to_ns) begin
        if (count == 0)
          first = rx_phys.cell_start_ns[index];
        last = rx_phys.cell_start_ns[index];
        count++;
      end
    if (count < 2)
      return 0.0;
    return (last - first) / (count - 1) / period_ns;
  endfunction

  real watchdog_ns = 1.0e6;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns", watchdog_ns);
    $finish;
  end

  initial begin
    int seed;
    real from_ns;
    real to_ns;
    real cycles;
    real start_ns;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset, released one domain at a time
    #(170.0);
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_phys.armed = 1;
    tx_phys.armed = 1;
    sink.armed = 1;
    host.armed = 1;
    repeat (3) @(posedge reg_clk);
    @(posedge cell_clk);
    cell_rst_n <= 1'b1;
    @(posedge pkt_clk);
    pkt_rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after reset");

    // configuration
    for (int phy = 0; phy < 4; phy++) begin
      host.write(REG_VPI + 11'(phy), 32'(phy_vpi[phy]));
      host.write(REG_VCI_BASE + 11'(phy), 32'(phy_vci_base[phy]));
      for (int index = 0; index < 2; index++)
        host.write(TABLE_RX_CTX + 11'(vc_of(phy, index)), {3'b0, 1'b1, 4'(queue_of(vc_of(phy, index))), 24'h0});
    end
    host.write(REG_CONTROL, 1);

    // steady state after the first 10 us
    offering = 1;
    from_ns = $realtime + 10000.0;
    #(50000.0);
    to_ns = $realtime;
    offering = 0;
    cycles = cycles_per_cell(from_ns, to_ns);
    $display("FIFO_DEPTH %0d: %0.2f core cycles a receive cell", DEPTH, cycles);
    if (cycles == 0.0 || cycles > 48.5)
      fail($sformatf("receive takes %0.2f core cycles a cell at FIFO_DEPTH %0d, the specification promises 48",
                     cycles, DEPTH));

    // drain, then the counters
    start_ns = $realtime;
    while (frames_waiting() > 0 || rx_phys.pending_all() > 0) begin
      #(500.0);
      if ($realtime - start_ns > 200000.0) begin
        fail($sformatf("%0d frames not delivered 200 us after the last cell was offered", frames_waiting()));
        break;
      end
    end
    #(4.0 * 48.0 * period_ns);
    expect_reg(REG_COUNTERS + RX_CELLS, 32'(16'(cells_offered)), "RX_CELLS");
    expect_reg(REG_COUNTERS + RX_FRAMES, 32'(16'(frames_offered)), "RX_FRAMES");
    for (int counter = RX_CRC_ERR; counter <= RX_DROP_RESET; counter++)
      expect_reg(REG_COUNTERS + 11'(counter), 0, counter_name(counter));
    expect_reg(REG_COUNTERS + FR_FRAMES, 32'(16'(frames_offered)), "FR_FRAMES");
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS at the end");
    expect_reg(REG_RX_USED, 0, "RX_USED at the end");

    $display("FIFO_DEPTH %0d: %0d frames of %0d cells received and checked", DEPTH, frames_checked, cells_offered);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  end

endmodule

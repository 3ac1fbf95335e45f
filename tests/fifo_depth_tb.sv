`timescale 1ns/1ps

module fifo_depth_tb #(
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
  logic [31:0]  pkt_in_data;
  logic         pkt_in_valid;
  logic         pkt_in_ready;
  logic         pkt_in_first;
  logic         pkt_in_last;
  logic [1:0]   pkt_in_bytes;
  logic [7:0]   pkt_in_vc;
  logic [7:0]   pkt_in_uu;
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
  packet_source  source (.*);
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

  // core cycles between cell starts at a UTOPIA port
  function automatic real cycles_per_cell(real starts[$], real from_ns, real to_ns);
    real first;
    real last;
    int count;
    count = 0;
    foreach (starts[index])
      if (starts[index] >= from_ns && starts[index] <= to_ns) begin
        if (count == 0)
          first = starts[index];
        last = starts[index];
        count++;
      end
    if (count < 2)
      return 0.0;
    return (last - first) / (count - 1) / period_ns;
  endfunction

  // one transmit VC a PHY
  function automatic int tx_vc_of(int phy);
    return 64 * phy + 12;
  endfunction

  // transmit cells expected on each PHY, and cells of packets on their way
  logic [384:0] tx_expected[4][$];
  int           tx_offered[4] = '{0, 0, 0, 0};
  int           tx_committed[4] = '{0, 0, 0, 0};
  int           tx_started[4] = '{0, 0, 0, 0};
  real          commit_ns[4][$];
  int           commit_cells[4][$];
  int           tx_packets = 0;
  int           tx_cells_checked = 0;

  function automatic void offer_packet(int phy, int cells);
    tx_packet packet;
    pdu unit;
    int length;
    int lowest;

    lowest = 48 * (cells - 1) - 7;
    length = $urandom_range(48 * cells - 8, lowest < 1 ? 1 : lowest);
    packet = new();
    packet.id = tx_packets++;
    packet.vc = tx_vc_of(phy);
    packet.uu = 8'($urandom);
    for (int index = 0; index < length; index++)
      packet.data.push_back(8'($urandom));
    unit = pdu::build(packet.data, packet.uu);
    for (int index = 0; index < cells; index++) begin
      logic [384:0] expected_cell;
      expected_cell[384] = index == cells - 1;
      for (int offset = 0; offset < 48; offset++)
        expected_cell[383 - 8 * offset -: 8] = unit.bytes[48 * index + offset];
      tx_expected[phy].push_back(expected_cell);
    end
    tx_offered[phy] += cells;
    source.queue.push_back(packet);
  endfunction

  // A packet counts as queued in the block one cell time after the latest
  // commit that the Interface allows (FIFO_DEPTH / 12 + 2 cell times after its
  // last word), so that a line is never watched for a cell still on its way.
  always @(posedge pkt_clk)
    while (source.accepted.size() > 0) begin
      tx_packet packet;
      int phy;
      packet = source.accepted.pop_front();
      phy = packet.vc / 64;
      commit_ns[phy].push_back(source.accepted_ns.pop_front() + (DEPTH / 12 + 3) * 48.0 * period_ns);
      commit_cells[phy].push_back(cells_for_length(packet.data.size()));
      void'(source.accepted_first_ns.pop_front());
    end

  function automatic int tx_queued(int phy);
    return tx_committed[phy] - tx_started[phy];
  endfunction

  // transmit cells against the packets, sampled between cell_clk edges so
  // that the PHY model has settled
  bit line_feed = 0;
  bit line_watch = 0;
  int line_outstanding = 24;
  int line_min_queued = 1000;

  always @(negedge cell_clk) begin
    for (int phy = 0; phy < 4; phy++)
      while (commit_ns[phy].size() > 0 && commit_ns[phy][0] <= $realtime) begin
        void'(commit_ns[phy].pop_front());
        tx_committed[phy] += commit_cells[phy].pop_front();
      end

    while (tx_phys.received.size() > 0) begin
      tx_record record;
      logic [384:0] sent_cell;
      logic [15:0] vci;
      int phy;
      record = tx_phys.received.pop_front();
      phy = record.phy;
      tx_started[phy]++;
      tx_cells_checked++;
      for (int word = 0; word < 24; word++)
        sent_cell[383 - 16 * word -: 16] = record.words[3 + word];
      sent_cell[384] = record.words[1][1];
      vci = phy_vci_base[phy] + 16'(tx_vc_of(phy) % 64);
      if ({record.words[0], record.words[1][15:4]} != {4'h0, phy_vpi[phy], vci} ||
          record.words[1][3:2] != 2'b00 || record.words[1][0] != 1'b0 || record.words[2] != 16'h0000)
        fail($sformatf("transmit header on PHY %0d reads %04h %04h %04h", phy, record.words[0], record.words[1],
                       record.words[2]));
      if (tx_expected[phy].size() == 0)
        fail($sformatf("unexpected transmit cell on PHY %0d", phy));
      else if (tx_expected[phy].pop_front() !== sent_cell)
        fail($sformatf("transmit cell %0d on PHY %0d differs from its packet", tx_started[phy], phy));
    end

    // keep each VC supplied, and watch a line only while its VC has a cell queued
    for (int phy = 0; phy < 4; phy++) begin
      int in_flight;
      in_flight = tx_offered[phy] - tx_started[phy] - (tx_phys.active && tx_phys.current.phy == phy);
      if (line_feed && source.queue.size() < 4 && in_flight + 5 <= line_outstanding)
        offer_packet(phy, $urandom_range(5, 1));
      tx_phys.watch_underrun[phy] = line_watch && tx_phys.line_running[phy] &&
                                    tx_queued(phy) - (tx_phys.active && tx_phys.current.phy == phy) > 0;
      if (line_watch && tx_queued(phy) < line_min_queued)
        line_min_queued = tx_queued(phy);
    end
  end

  function automatic int tx_waiting();
    return tx_expected[0].size() + tx_expected[1].size() + tx_expected[2].size() + tx_expected[3].size();
  endfunction

  task automatic wait_transmit_drained(real limit_ns, string what);
    real start_ns;
    start_ns = $realtime;
    while (tx_waiting() > 0 || !source.idle()) begin
      #(500.0);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%0d transmit cells of the %s not sent %0.0f us later", tx_waiting(), what,
                       limit_ns / 1000.0));
        break;
      end
    end
  endtask

  real watchdog_ns = 3.0e6;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns", watchdog_ns);
    $finish;
  end

  initial begin
    int seed;
    int line_cell_times;
    real from_ns;
    real to_ns;
    real cycles;
    real start_ns;
    logic [31:0] value;
    int dry;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    line_cell_times = 1300;
    void'($value$plusargs("line_cell_times=%d", line_cell_times));

    // reset, released one domain at a time
    #(170.0);
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_phys.armed = 1;
    tx_phys.armed = 1;
    source.armed = 1;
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
    cycles = cycles_per_cell(rx_phys.cell_start_ns, from_ns, to_ns);
    $display("FIFO_DEPTH %0d: %0.2f core cycles a receive cell", DEPTH, cycles);
    $display("FIGURE rx_cycles_per_cell %0.2f", cycles);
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
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after receive");
    expect_reg(REG_RX_USED, 0, "RX_USED after receive");
    $display("FIFO_DEPTH %0d: %0d frames of %0d cells received and checked", DEPTH, frames_checked, cells_offered);

    // transmit at full rate: 48 cells on each PHY's VC before the calendar starts
    host.write(REG_RX_QUOTA, 32);
    host.write(REG_TX_QUOTA, 224);
    for (int phy = 0; phy < 4; phy++) begin
      host.write(REG_PHY_LIMIT + 11'(phy), 56);
      host.write(TABLE_TX_CTX + 11'(tx_vc_of(phy)), 32'h8000_0000);
    end
    for (int slot = 0; slot < 64; slot++)
      host.write(TABLE_CALENDAR + 11'(slot), {23'h0, 1'b1, 8'(tx_vc_of(slot % 4))});
    for (int phy = 0; phy < 4; phy++) begin
      int left;
      left = 48;
      while (left > 0) begin
        int cells;
        cells = $urandom_range(left < 6 ? left : 6, 1);
        offer_packet(phy, cells);
        left -= cells;
      end
    end
    start_ns = $realtime;
    forever begin
      #(2000.0);
      host.read(REG_TX_USED, value);
      if (value == 192 && source.idle())
        break;
      if ($realtime - start_ns > 200000.0) begin
        fail($sformatf("TX_USED reads %0d 200 us after the packets were offered, expected 192", value));
        break;
      end
    end

    // the first 16 cells are left out of the figure
    host.write(REG_CONTROL, 3);
    start_ns = $realtime;
    while (tx_phys.cell_start_ns.size() < 17 && $realtime - start_ns < 50000.0)
      @(posedge cell_clk);
    from_ns = tx_phys.cell_start_ns.size() < 17 ? $realtime : tx_phys.cell_start_ns[16];
    to_ns = from_ns + 128.0 * 48.0 * period_ns;
    wait_transmit_drained(400000.0, "full-rate run");
    cycles = cycles_per_cell(tx_phys.cell_start_ns, from_ns, to_ns);
    $display("FIFO_DEPTH %0d: %0.2f core cycles a transmit cell, %0.3f cells a cell time", DEPTH, cycles,
             cycles == 0.0 ? 0.0 : 48.0 / cycles);
    $display("FIGURE tx_cycles_per_cell %0.2f", cycles);
    if (cycles == 0.0 || cycles > 48.5)
      fail($sformatf("transmit takes %0.2f core cycles a cell at FIFO_DEPTH %0d, the specification promises 48",
                     cycles, DEPTH));

    // transmit at the STM-1 cell rate, 14 calendar slots a PHY
    host.write(REG_CONTROL, 1);
    for (int phy = 0; phy < 4; phy++)
      tx_phys.line_mode[phy] = 1;
    for (int slot = 0; slot < 64; slot++)
      host.write(TABLE_CALENDAR + 11'(slot), {23'h0, slot / 4 != 0 && slot / 4 != 8, 8'(tx_vc_of(slot % 4))});
    line_feed = 1;
    start_ns = $realtime;
    while (!(tx_queued(0) >= 12 && tx_queued(1) >= 12 && tx_queued(2) >= 12 && tx_queued(3) >= 12)) begin
      @(posedge cell_clk);
      if ($realtime - start_ns > 100000.0) begin
        fail("transmit chains never held 12 cells on every VC");
        break;
      end
    end
    host.write(REG_CONTROL, 3);
    start_ns = $realtime;
    while (!(tx_phys.line_running[0] && tx_phys.line_running[1] && tx_phys.line_running[2] &&
             tx_phys.line_running[3])) begin
      @(posedge cell_clk);
      if ($realtime - start_ns > 30000.0) begin
        fail("transmit lines not all started 30 us after the calendar");
        break;
      end
    end
    #(3.0 * tx_phys.line_interval_ns);
    line_watch = 1;
    #(line_cell_times * 48.0 * period_ns);
    line_watch = 0;
    #(1.0);
    for (int phy = 0; phy < 4; phy++)
      tx_phys.watch_underrun[phy] = 0;
    dry = tx_phys.underruns[0] + tx_phys.underruns[1] + tx_phys.underruns[2] + tx_phys.underruns[3];
    $display("FIFO_DEPTH %0d: transmit lines ran dry %0d times in %0d cell times with cells queued (%0d %0d %0d %0d), at least %0d cells queued a VC",
             DEPTH, dry, line_cell_times, tx_phys.underruns[0], tx_phys.underruns[1], tx_phys.underruns[2],
             tx_phys.underruns[3], line_min_queued);
    $display("FIGURE tx_line_dry %0d", dry);
    line_feed = 0;
    wait_transmit_drained(200000.0, "line-rate run");

    // transmit counters, then every slot free
    #(4.0 * 48.0 * period_ns);
    expect_reg(REG_COUNTERS + TX_CELLS, 32'(16'(tx_cells_checked)), "TX_CELLS");
    expect_reg(REG_COUNTERS + TX_PACKETS, 32'(16'(tx_packets)), "TX_PACKETS");
    for (int counter = TX_DROP_OFF; counter <= TX_DROP_RESET; counter++)
      expect_reg(REG_COUNTERS + 11'(counter), 0, counter_name(counter));
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS at the end");
    expect_reg(REG_TX_USED, 0, "TX_USED at the end");
    expect_reg(REG_RX_USED, 0, "RX_USED at the end");
    $display("FIFO_DEPTH %0d: %0d packets of %0d cells sent and checked", DEPTH, tx_packets, tx_cells_checked);

    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  end

endmodule

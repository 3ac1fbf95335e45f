`timescale 1ns/1ps

module held_clock_tb;
  import aal5_tb_pkg::*;

  // clocks
  real  period_ns = 12.86;
  real  cell_time_ns = 48.0 * 12.86;
  real  cell_half_ns = 10.0;
  real  pkt_half_ns = 8.0;
  logic core_clk = 1'b0;
  logic cell_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.37;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #11.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // the held clock stops low right after the falling edge at which the
  // round's hold point is met, and its next rising edge comes half a period
  // after the release; every model acts on rising edges only, so none of them
  // sees a partial cycle
  string held_clock = "cell_clk";
  bit    cell_seek = 0;
  bit    cell_held = 0;
  bit    pkt_seek = 0;
  bit    pkt_held = 0;
  real   hold_ns = 0.0;
  real   resume_ns = 0.0;

  initial begin
    #3.1;
    forever begin
      #(cell_half_ns) cell_clk = 1'b1;
      #(cell_half_ns) cell_clk = 1'b0;
      if (cell_seek && cell_hold_point()) begin
        cell_seek = 0;
        cell_held = 1;
        hold_ns = $realtime;
        wait (!cell_held);
      end
    end
  end

  initial begin
    #5.9;
    forever begin
      #(pkt_half_ns) pkt_clk = 1'b1;
      #(pkt_half_ns) pkt_clk = 1'b0;
      if (pkt_seek && pkt_hold_point()) begin
        pkt_seek = 0;
        pkt_held = 1;
        hold_ns = $realtime;
        wait (!pkt_held);
      end
    end
  end

  // Edges of the held clock after it resumes. A cell that the transmit side
  // starts at the first edge has its first word taken at the third, and a word
  // that pkt_out offers at the first edge is taken at the second.
  real resumed_edge_ns[$];

  always @(posedge cell_clk)
    if (held_clock == "cell_clk" && !cell_held && resume_ns > 0.0 && resumed_edge_ns.size() < 64)
      resumed_edge_ns.push_back($realtime);

  always @(posedge pkt_clk)
    if (held_clock == "pkt_clk" && !pkt_held && resume_ns > 0.0 && resumed_edge_ns.size() < 64)
      resumed_edge_ns.push_back($realtime);

  function automatic int resumed_edge(real at_ns);
    foreach (resumed_edge_ns[index])
      if (resumed_edge_ns[index] == at_ns)
        return index + 1;
    return 0;
  endfunction

  function automatic string edge_name(real at_ns);
    if (resumed_edge(at_ns) == 0)
      return $sformatf("a later edge than %0d", resumed_edge_ns.size());
    return $sformatf("edge %0d", resumed_edge(at_ns));
  endfunction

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

  aal5_sar dut (.*);

  utopia_rx_phys rx_phys (.*);
  utopia_tx_phys tx_phys (.*);
  packet_source  source (.*);
  packet_sink    sink (.*);
  register_host  host (.*);

  // failures
  int    errors = 0;
  bit    strict_first_edge = 0;
  int    round = 0;
  string round_name = "start";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t round %0d (%s): %s", $time, round, round_name, message);
  endfunction

  function automatic int total_errors();
    return errors + rx_phys.errors + tx_phys.errors + sink.errors + host.errors;
  endfunction

  // one receive VC and one transmit VC on each PHY, each receive VC on a
  // queue of its own; 16 calendar slots, every fourth, turn through the PHYs
  logic [7:0]  phy_vpi[4] = '{8'h31, 8'h32, 8'h33, 8'h34};
  logic [15:0] phy_vci_base[4] = '{16'h0040, 16'h0440, 16'h0840, 16'h0C40};

  function automatic int rx_vc(int phy);
    return 64 * phy + 5;
  endfunction

  function automatic int rx_queue(int phy);
    return 4 * phy + 1;
  endfunction

  function automatic int tx_vc(int phy);
    return 64 * phy + 12;
  endfunction

  task automatic expect_reg(logic [10:0] address, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    host.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value & mask, expected & mask));
  endtask

  task automatic configure();
    for (int phy = 0; phy < 4; phy++) begin
      host.write(REG_VPI + 11'(phy), 32'(phy_vpi[phy]));
      host.write(REG_VCI_BASE + 11'(phy), 32'(phy_vci_base[phy]));
      host.write(TABLE_RX_CTX + 11'(rx_vc(phy)), {3'b000, 1'b1, 4'(rx_queue(phy)), 24'h0});
      host.write(TABLE_TX_CTX + 11'(tx_vc(phy)), {1'b1, 31'h0});
    end
    for (int turn = 0; turn < 16; turn++)
      host.write(TABLE_CALENDAR + 11'(4 * turn), {23'h0, 1'b1, 8'(tx_vc(turn % 4))});
    host.write(REG_CONTROL, 3);
  endtask

  // time of the latest core reset; traffic before it belongs to the old
  // epoch, whose leftovers the reset must clear
  real reset_ns = -1.0;
  real release_ns = -1.0;

  // receive frames, expected on pkt_out
  expected_frame expected[256][$];
  expected_frame old_pending[256][$];
  expected_frame history[256][$];
  int frame_serial = 0;
  int fresh_rx_cells = 0;
  int fresh_rx_frames = 0;
  int frames_checked = 0;
  int cut_frames = 0;

  // time of the word that pkt_out offered at the first pkt_clk edge, and
  // whether it finished the frame open when the clock stopped
  real out_extra_ns = -1.0;
  bit  old_frame_finished = 0;

  function automatic void offer_rx_frame(int phy, int length);
    byte unsigned payload[$];
    expected_frame frame;
    pdu unit;
    int vc;
    int cells;

    vc = rx_vc(phy);
    for (int index = 0; index < length; index++)
      payload.push_back(8'($urandom));

    // round and serial number, so that no two frames are alike
    if (length >= 3) begin
      payload[0] = 8'hE0 | 8'(round);
      payload[1] = 8'(frame_serial >> 8);
      payload[2] = 8'(frame_serial);
    end
    unit = pdu::build(payload, 8'($urandom));
    cells = unit.bytes.size() / 48;
    for (int index = 0; index < cells; index++) begin
      atm_cell atm;
      atm = new();
      atm.set_header(phy_vpi[phy], phy_vci_base[phy] + 16'(vc % 64), {2'b00, index == cells - 1});
      atm.words[2] = 16'($urandom);
      for (int offset = 0; offset < 48; offset++)
        atm.set_payload_byte(offset, unit.bytes[48 * index + offset]);
      rx_phys.push_cell(phy, atm);
    end

    frame = new();
    frame.id = frame_serial;
    frame.vc = vc;
    frame.queue = rx_queue(phy);
    frame.data = payload;
    frame.uu = unit.bytes[unit.bytes.size() - 8];
    frame.cells = cells;
    expected[vc].push_back(frame);
    history[vc].push_back(frame);
    frame_serial++;
    fresh_rx_cells += cells;
    fresh_rx_frames++;
  endfunction

  function automatic bit same_bytes(byte unsigned left[$], byte unsigned right[$]);
    if (left.size() != right.size())
      return 0;
    foreach (left[index])
      if (left[index] != right[index])
        return 0;
    return 1;
  endfunction

  function automatic bit begins_with(byte unsigned whole[$], byte unsigned part[$]);
    if (part.size() > whole.size())
      return 0;
    foreach (part[index])
      if (whole[index] != part[index])
        return 0;
    return 1;
  endfunction

  function automatic int repeated_frame(delivered_frame frame);
    for (int index = 0; index < history[frame.vc].size(); index++)
      if (history[frame.vc][index].uu == frame.uu && same_bytes(history[frame.vc][index].data, frame.data))
        return history[frame.vc][index].id;
    return -1;
  endfunction

  function automatic int frame_with_first_word(delivered_frame frame);
    for (int index = 0; index < history[frame.vc].size(); index++) begin
      expected_frame old;
      bit same;
      old = history[frame.vc][index];
      same = frame.data.size() > 0 && old.data.size() >= frame.data.size();
      for (int offset = 0; same && offset < frame.data.size(); offset++)
        same = old.data[offset] == frame.data[offset];
      if (same)
        return old.id;
    end
    return -1;
  endfunction

  function automatic void check_frame(delivered_frame frame);
    expected_frame match;
    int old_id;

    frames_checked++;

    // started before the latest core reset
    if (frame.first_ns < reset_ns) begin
      if (frame.error || frame.cut) begin
        cut_frames++;
        if (old_pending[frame.vc].size() == 0 || !begins_with(old_pending[frame.vc][0].data, frame.data)) begin
          fail($sformatf("frame on VC %0d cut by the core reset carries %0d bytes that are not the start of the frame sent",
                         frame.vc, frame.data.size()));
          return;
        end
        void'(old_pending[frame.vc].pop_front());
        return;
      end
      if (frame.last_ns > reset_ns && (strict_first_edge || frame.last_ns != out_extra_ns)) begin
        fail($sformatf("frame on VC %0d begun before the core reset ended after it without the closing beat",
                       frame.vc));
        return;
      end
      if (frame.last_ns > reset_ns)
        old_frame_finished = 1;
      if (old_pending[frame.vc].size() == 0 || !same_bytes(old_pending[frame.vc][0].data, frame.data)) begin
        fail($sformatf("frame on VC %0d delivered before the core reset matches no frame sent", frame.vc));
        return;
      end
      void'(old_pending[frame.vc].pop_front());
      return;
    end

    // started after it, or in an epoch without a reset
    if (!strict_first_edge && reset_ns > 0.0 && !frame.cut && frame.first_ns == out_extra_ns && old_pending[frame.vc].size() > 0 &&
        begins_with(old_pending[frame.vc][0].data, frame.data) && frame.data.size() <= 4 &&
        (frame.error || (frame.uu == old_pending[frame.vc][0].uu &&
                         same_bytes(old_pending[frame.vc][0].data, frame.data)))) begin
      if (frame.error)
        cut_frames++;
      $display("round %0d: frame %0d of VC %0d, queued before the core reset, began with the word taken at the second pkt_clk edge%s",
               round, old_pending[frame.vc][0].id, frame.vc, frame.error ? " and was closed by the closing beat" : "");
      void'(old_pending[frame.vc].pop_front());
      return;
    end
    if (frame.error || frame.cut) begin
      old_id = frame_with_first_word(frame);
      if (reset_ns > 0.0 && old_id >= 0 && (expected[frame.vc].size() == 0 || old_id < expected[frame.vc][0].id))
        fail($sformatf("pkt_out started frame %0d of VC %0d, queued before the core reset, after the reset and cut it (%0d bytes, error %0b)",
                       old_id, frame.vc, frame.data.size(), frame.error));
      else
        fail($sformatf("frame on VC %0d cut short after the core reset (%0d bytes, error %0b)",
                       frame.vc, frame.data.size(), frame.error));
      return;
    end
    if (expected[frame.vc].size() > 0 && same_bytes(expected[frame.vc][0].data, frame.data) &&
        expected[frame.vc][0].uu == frame.uu) begin
      match = expected[frame.vc].pop_front();
      if (frame.queue != match.queue)
        fail($sformatf("frame %0d on VC %0d left on queue %0d, expected %0d", match.id, frame.vc,
                       frame.queue, match.queue));
      return;
    end
    for (int later = 1; later < expected[frame.vc].size(); later++)
      if (same_bytes(expected[frame.vc][later].data, frame.data) && expected[frame.vc][later].uu == frame.uu) begin
        fail($sformatf("%0d frames of VC %0d before frame %0d were not delivered, the first frame %0d", later,
                       frame.vc, expected[frame.vc][later].id, expected[frame.vc][0].id));
        repeat (later + 1)
          void'(expected[frame.vc].pop_front());
        return;
      end
    old_id = repeated_frame(frame);
    if (reset_ns > 0.0 && old_id >= 0 && (expected[frame.vc].size() == 0 || old_id < expected[frame.vc][0].id))
      fail($sformatf("frame on VC %0d after the core reset repeats frame %0d from before the core reset (%0d bytes)",
                     frame.vc, old_id, frame.data.size()));
    else if (expected[frame.vc].size() == 0)
      fail($sformatf("unexpected frame on VC %0d, %0d bytes", frame.vc, frame.data.size()));
    else
      fail($sformatf("frame on VC %0d is corrupt: %0d bytes, uu %02x, expected frame %0d of %0d bytes, uu %02x",
                     frame.vc, frame.data.size(), frame.uu, expected[frame.vc][0].id,
                     expected[frame.vc][0].data.size(), expected[frame.vc][0].uu));
  endfunction

  always @(posedge core_clk)
    while (sink.frames.size() > 0)
      check_frame(sink.frames.pop_front());

  // transmit packets and the cells expected of them, payload with the last
  // flag above it
  logic [384:0] tx_expect[256][$];
  logic [384:0] tx_old[256][$];
  int packet_serial = 0;
  int fresh_tx_cells = 0;
  int fresh_tx_packets = 0;
  int packets_lost = 0;
  int optional_packet = -1;
  int optional_cells[256];
  int cells_checked = 0;
  int in_flight_finished = 0;
  int old_cells_started = 0;
  real last_tx_end_ns = 0.0;

  function automatic tx_packet offer_packet(int phy, int length);
    tx_packet packet;
    packet = new();
    packet.id = packet_serial++;
    packet.vc = tx_vc(phy);
    packet.uu = 8'($urandom);
    for (int index = 0; index < length; index++)
      packet.data.push_back(8'($urandom));
    if (length >= 2) begin
      packet.data[0] = 8'hD0 | 8'(round);
      packet.data[1] = 8'(packet.id);
    end
    packet.no_first = 0;
    packet.no_last = 0;
    packet.gap_percent = 0;
    source.queue.push_back(packet);
    return packet;
  endfunction

  // a packet whose first word was taken before the latest core reset and its
  // last word after it is lost to the reset, and sends nothing
  function automatic void model_packet(tx_packet packet, real first_ns, real end_ns);
    pdu unit;
    int cells;
    bit old;

    if (first_ns < reset_ns && end_ns > reset_ns) begin
      packets_lost++;
      return;
    end
    old = end_ns < reset_ns;
    unit = pdu::build(packet.data, packet.uu);
    cells = unit.bytes.size() / 48;
    for (int index = 0; index < cells; index++) begin
      logic [384:0] payload_cell;
      payload_cell[384] = index == cells - 1;
      for (int offset = 0; offset < 48; offset++)
        payload_cell[383 - 8 * offset -: 8] = unit.bytes[48 * index + offset];
      if (old)
        tx_old[packet.vc].push_back(payload_cell);
      else
        tx_expect[packet.vc].push_back(payload_cell);
    end
    if (!old) begin
      fresh_tx_cells += cells;
      fresh_tx_packets++;
    end
    if (packet.id == optional_packet)
      optional_cells[packet.vc] = cells;
  endfunction

  // the packet whose first word was in flight at the reset, not sent
  function automatic void drop_optional(int vc);
    repeat (optional_cells[vc])
      void'(tx_expect[vc].pop_front());
    fresh_tx_cells -= optional_cells[vc];
    fresh_tx_packets--;
    optional_cells[vc] = 0;
  endfunction

  always @(posedge core_clk)
    while (source.accepted.size() > 0)
      model_packet(source.accepted.pop_front(), source.accepted_first_ns.pop_front(),
                   source.accepted_ns.pop_front());

  function automatic void check_tx_cell(tx_record record);
    logic [15:0]  vci;
    logic [384:0] payload_cell;
    int phy;
    int index;
    int vc;

    cells_checked++;
    phy = record.phy;
    last_tx_end_ns = record.end_ns;
    vci = {record.words[0][3:0], record.words[1][15:4]};
    index = int'(16'(vci - phy_vci_base[phy]));
    if (record.words[0][15:12] != 0 || record.words[1][3:2] != 0 || record.words[1][0] != 0 ||
        record.words[2] != 0 || record.words[0][11:4] != phy_vpi[phy] || index >= 64) begin
      fail($sformatf("transmit cell on PHY %0d has header %04h %04h %04h", phy, record.words[0],
                     record.words[1], record.words[2]));
      return;
    end
    vc = 64 * phy + index;
    payload_cell[384] = record.words[1][1];
    for (int word = 0; word < 24; word++)
      payload_cell[383 - 16 * word -: 16] = record.words[3 + word];

    // the cell on the bus when the clock stopped is finished from the FIFO
    if (record.start_ns < reset_ns) begin
      if (record.end_ns > hold_ns)
        in_flight_finished++;
      if (tx_old[vc].size() == 0 || tx_old[vc][0] !== payload_cell) begin
        fail($sformatf("transmit cell on VC %0d begun before the core reset is not the cell expected", vc));
        return;
      end
      void'(tx_old[vc].pop_front());
      return;
    end

    if (tx_expect[vc].size() > 0 && tx_expect[vc][0] === payload_cell) begin
      void'(tx_expect[vc].pop_front());
      optional_cells[vc] = 0;
      return;
    end
    if (optional_cells[vc] > 0 && tx_expect[vc].size() > optional_cells[vc] &&
        tx_expect[vc][optional_cells[vc]] === payload_cell) begin
      drop_optional(vc);
      void'(tx_expect[vc].pop_front());
      return;
    end
    for (int later = 1; later < tx_expect[vc].size(); later++)
      if (tx_expect[vc][later] === payload_cell) begin
        fail($sformatf("%0d transmit cells of VC %0d before this one were not sent", later, vc));
        repeat (later + 1)
          void'(tx_expect[vc].pop_front());
        return;
      end
    // The Interface (Held interface clock) lets the transmit side start the
    // first waiting cell at the first edge, and nothing old after it.
    for (int old_index = 0; old_index < tx_old[vc].size(); old_index++)
      if (tx_old[vc][old_index] === payload_cell) begin
        if (!strict_first_edge && old_index == 0 && old_cells_started == 0 && resumed_edge(record.start_ns) == 3) begin
          old_cells_started++;
          void'(tx_old[vc].pop_front());
          $display("round %0d: transmit cell on VC %0d, waiting before the core reset, started at the first %s edge and sent whole",
                   round, vc, held_clock);
          return;
        end
        fail($sformatf("transmit cell on VC %0d started at %s, %0.1f ns after %s resumed, is cell %0d of the %0d left from before the core reset",
                       vc, edge_name(record.start_ns), record.start_ns - resume_ns, held_clock, old_index + 1,
                       tx_old[vc].size()));
        return;
      end
    if (tx_expect[vc].size() == 0)
      fail($sformatf("unexpected transmit cell on VC %0d", vc));
    else if (reset_ns > 0.0)
      fail($sformatf("transmit cell on VC %0d after the core reset is corrupt", vc));
    else
      fail($sformatf("transmit cell on VC %0d is corrupt", vc));
  endfunction

  always @(posedge core_clk)
    while (tx_phys.received.size() > 0)
      check_tx_cell(tx_phys.received.pop_front());

  // pkt_out after pkt_clk resumes. A word that was offered and ready when the
  // clock stopped is taken at the first edge. The Interface (Held interface
  // clock) then allows one more word, offered at the first edge and taken at
  // the second, and a frame open after that is closed by one beat with last
  // and error. A first word not taken at the second edge is withdrawn.
  bit  out_watch = 0;
  bit  out_open = 0;
  bit  out_word_at_hold = 0;
  bit  out_closed = 0;
  bit  out_withdraw = 0;
  int  out_edges = 0;

  always @(posedge pkt_clk) begin
    if (out_watch) begin
      out_edges++;
      if (out_withdraw) begin
        if (pkt_out_valid)
          fail($sformatf("pkt_out still offered at edge %0d after pkt_clk resumed the first word that was not taken at the second",
                         out_edges));
        else
          $display("round %0d: pkt_out withdrew the first word that was not taken at the second pkt_clk edge", round);
        out_withdraw = 0;
      end else if (pkt_out_valid && pkt_out_ready) begin
        if (out_edges == 1 && out_word_at_hold) begin
          out_open = pkt_out_first ? !pkt_out_last : (out_open && !pkt_out_last);
        end else if (out_open && pkt_out_last && pkt_out_error) begin
          out_open = 0;
          out_closed = 1;
        end else if (!strict_first_edge && out_edges == 2 && !pkt_out_error) begin
          out_extra_ns = $realtime;
          out_open = pkt_out_first ? !pkt_out_last : (out_open && !pkt_out_last);
          $display("round %0d: pkt_out word offered at the first pkt_clk edge taken at the second (first %0b, last %0b)",
                   round, pkt_out_first, pkt_out_last);
        end else if (out_open && pkt_out_first) begin
          fail($sformatf("a frame began on pkt_out at edge %0d after pkt_clk resumed, before the frame open when it stopped was closed",
                         out_edges));
          out_open = 0;
        end else if (out_open) begin
          fail($sformatf("pkt_out sent a word of the frame open before the core reset at edge %0d after pkt_clk resumed (last %0b, error %0b)",
                         out_edges, pkt_out_last, pkt_out_error));
          out_open = pkt_out_last ? 0 : out_open;
        end
      end else if (!strict_first_edge && out_edges == 2 && !out_open && pkt_out_valid && pkt_out_first) begin
        out_withdraw = 1;
      end
      if (!out_open && !out_withdraw && out_edges >= (strict_first_edge ? 1 : 2))
        out_watch = 0;
    end
  end

  // pkt_in takes no word while the core is in reset, which lasts until the
  // initialization pass has ended. A transfer in flight when the clock
  // stopped completes at the first edge.
  function automatic bit in_pass();
    return resume_in_pass && resume_ns > release_ns && $realtime < release_ns + 256.0 * period_ns;
  endfunction

  always @(posedge pkt_clk)
    if (in_pass() && $realtime > resume_ns + 2.0 * pkt_half_ns && pkt_in_valid && pkt_in_ready)
      fail($sformatf("pkt_in took a word %0.1f ns after pkt_clk resumed, %0.0f core cycles into the initialization pass",
                     $realtime - resume_ns, ($realtime - release_ns) / period_ns));

  // hold points
  function automatic bit rx_quiet();
    return rx_phys.pending_all() == 0;
  endfunction

  // The receive FIFO's write pointer counts 27 words a cell, modulo twice
  // its 56 entries, from its last flush. Round 1 stops cell_clk where the cell
  // in flight began 27 to 55 words past zero, so that a read side that starts
  // again from zero while the write side keeps its pointer meets the whole
  // cell before it and counts it while the clock is still held. A run's
  // outcome does not rest on this.
  function automatic bit whole_cell_behind();
    int start;
    start = (CELL_WORDS * rx_phys.transfers.size()) % 112;
    return start >= CELL_WORDS && start <= 55;
  endfunction

  function automatic bit cell_hold_point();
    int rx_words;
    int tx_words;
    rx_words = rx_phys.active ? rx_phys.word_index : -1;
    tx_words = tx_phys.active ? tx_phys.word_index : -1;
    if (!source.idle() || source.accepted.size() > 0)
      return 0;
    if (round == 4)
      return rx_quiet() && tx_words >= 6 && tx_words <= 20;
    if (mid_transfer)
      return rx_phys.pending_all() == 1 && rx_words >= 6 && rx_words <= 20 && tx_words >= 6 && tx_words <= 20 &&
             whole_cell_behind();
    return rx_quiet() && tx_words == 26 &&
           tx_phys.current.start_ns - last_tx_end_ns < 2.5 * 2.0 * cell_half_ns;
  endfunction

  function automatic bit pkt_hold_point();
    if (!rx_quiet() || tx_phys.active)
      return 0;
    if (mid_transfer)
      return source.busy && source.word_index >= 14 && source.word_index + 3 <= source.word_count &&
             sink.open && pkt_out_valid && pkt_out_ready && !pkt_out_last;
    return !sink.open && pkt_out_valid && pkt_out_first && !pkt_out_ready &&
           source.busy && source.word_index == 0 && pkt_in_valid && pkt_in_first && pkt_in_ready;
  endfunction

  // traffic
  function automatic int frames_waiting();
    int count;
    count = 0;
    for (int vc = 0; vc < 256; vc++)
      count += expected[vc].size();
    return count;
  endfunction

  function automatic int cells_waiting();
    int count;
    count = 0;
    for (int vc = 0; vc < 256; vc++)
      count += tx_expect[vc].size() - optional_cells[vc];
    return count;
  endfunction

  task automatic offer_traffic(int frames_per_phy, int max_cells, int packets_per_phy, int max_packet);
    for (int turn = 0; turn < frames_per_phy; turn++)
      for (int phy = 0; phy < 4; phy++)
        offer_rx_frame(phy, $urandom_range(48 * max_cells - 8, 1));
    for (int turn = 0; turn < packets_per_phy; turn++)
      for (int phy = 0; phy < 4; phy++)
        void'(offer_packet(phy, $urandom_range(max_packet, 1)));
  endtask

  // a run stops after the round whose traffic did not drain
  bit stuck = 0;

  // shape of the round: what is in flight, the length of the core reset, and
  // whether the clock resumes during the initialization pass
  bit mid_transfer = 1;
  bit short_reset = 0;
  bit resume_in_pass = 0;
  real pass_resume_cycles = 100.0;

  task automatic drain(string what, real limit_ns = 200000.0);
    real start_ns;
    start_ns = $realtime;
    forever begin
      #(200.0);
      if (rx_quiet() && frames_waiting() == 0 && sink.frames.size() == 0 && !sink.open &&
          source.idle() && source.accepted.size() == 0 && cells_waiting() == 0 &&
          tx_phys.received.size() == 0 && !tx_phys.active)
        break;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%s did not drain in %0.0f ns: %0d receive cells at the PHYs, %0d frames and %0d transmit cells not seen",
                       what, limit_ns, rx_phys.pending_all(), frames_waiting(), cells_waiting()));
        stuck = 1;
        break;
      end
    end
    #(4.0 * cell_time_ns);
  endtask

  task automatic wait_held(real limit_ns);
    real start_ns;
    start_ns = $realtime;
    while (!cell_held && !pkt_held) begin
      #(20.0);
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("hold point not reached in %0.0f ns", limit_ns));
        end_run();
      end
    end
  endtask

  // the core reset, asserted and released while the clock is held
  task automatic core_reset();
    #(200.0);

    // pkt_clk runs on while cell_clk is held, so the reset waits for pkt_out
    // to deliver every frame whose cells all arrived, and comes with the port
    // idle, where no beat can meet the reset's synchronizer delay
    if (held_clock == "cell_clk") begin
      real start_ns;
      start_ns = $realtime;
      while (frames_waiting() > (rx_phys.active ? 1 : 0) || sink.frames.size() > 0 || sink.open || pkt_out_valid) begin
        #(20.0);
        if ($realtime - start_ns > 50000.0) begin
          fail("pkt_out did not go idle in 50 us with cell_clk held");
          end_run();
        end
      end
    end

    // the short pulse is exactly two core_clk cycles long
    if (short_reset) begin
      @(posedge core_clk);
      #(1.0);
    end
    core_rst_n = 1'b0;
    reset_ns = $realtime;
    for (int vc = 0; vc < 256; vc++) begin
      old_pending[vc] = expected[vc];
      expected[vc] = {};
      for (int index = 0; index < tx_expect[vc].size(); index++)
        tx_old[vc].push_back(tx_expect[vc][index]);
      tx_expect[vc] = {};
      optional_cells[vc] = 0;
    end
    fresh_rx_cells = 0;
    fresh_rx_frames = 0;
    fresh_tx_cells = 0;
    fresh_tx_packets = 0;
    cut_frames = 0;
    packets_lost = 0;
    optional_packet = -1;
    in_flight_finished = 0;
    old_cells_started = 0;
    if (short_reset) begin
      repeat (2)
        @(posedge core_clk);
    end else begin
      #(16.0 * period_ns);
      @(posedge core_clk);
    end
    #(1.0);
    core_rst_n = 1'b1;
    release_ns = $realtime;
  endtask

  // registers once the initialization pass has ended
  task automatic check_after_reset(bit full, bit rx_cell_cut = 0);
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after the core reset");
    if ($realtime < release_ns + 256.0 * period_ns)
      fail("register access acknowledged before the initialization pass ended");
    #(8.0 * cell_time_ns);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      logic [31:0] value;
      string source_fifo;
      string clock_state;
      host.read(REG_COUNTERS + 11'(counter), value);
      clock_state = "held";
      if (resume_in_pass)
        clock_state = "resumed in the initialization pass";
      source_fifo = "";
      if (counter <= RX_DROP_RESET)
        source_fifo = ", the core took old words from the receive FIFO";
      else if (counter <= TX_DROP_RESET)
        source_fifo = ", the core took old words from the packet-in FIFO";
      if (value != 0 && !(counter == RX_DROP_RESET && rx_cell_cut && value == 1))
        fail($sformatf("%s reads %0d with %s %s after the core reset, expected 0%s", counter_name(counter),
                       value, held_clock, clock_state, source_fifo));
    end
    expect_reg(REG_CONTROL, 0, "CONTROL after the core reset");
    expect_reg(REG_RX_USED, 0, "RX_USED after the core reset");
    expect_reg(REG_TX_USED, 0, "TX_USED after the core reset");
    if (!full)
      return;
    expect_reg(REG_ID, ID_VALUE, "ID");
    for (int phy = 0; phy < 4; phy++) begin
      expect_reg(REG_VPI + 11'(phy), 0, "VPI after the core reset");
      expect_reg(REG_VCI_BASE + 11'(phy), 0, "VCI_BASE after the core reset");
      expect_reg(REG_PHY_LIMIT + 11'(phy), 32, "PHY_LIMIT after the core reset");
      expect_reg(REG_PHY_USED + 11'(phy), 0, "PHY_USED after the core reset");
      expect_reg(REG_QUEUE_LEN + 11'(rx_queue(phy)), 0, "QUEUE_LEN after the core reset");
      expect_reg(TABLE_RX_CTX + 11'(rx_vc(phy)), 0, "RX_CTX after the core reset");
      expect_reg(TABLE_RX_CRC + 11'(rx_vc(phy)), 0, "RX_CRC after the core reset");
      expect_reg(TABLE_TX_CTX + 11'(tx_vc(phy)), 0, "TX_CTX after the core reset");
      expect_reg(TABLE_CALENDAR + 11'(4 * phy), 0, "CALENDAR after the core reset");
    end
    expect_reg(REG_RX_QUOTA, 128, "RX_QUOTA after the core reset");
    expect_reg(REG_TX_QUOTA, 128, "TX_QUOTA after the core reset");
    expect_reg(REG_TIMEOUT, 0, "TIMEOUT after the core reset");
    expect_reg(TABLE_LINK + 11'd0, 1, "LINK[0] after the core reset", 32'h0000_00FF);
    expect_reg(TABLE_LINK + 11'd100, 101, "LINK[100] after the core reset", 32'h0000_00FF);
  endtask

  // counters, slots and contexts once the fresh traffic has drained
  task automatic check_round_end(bit rx_cell_cut);
    int want[NUM_COUNTERS];
    for (int vc = 0; vc < 256; vc++)
      if (optional_cells[vc] > 0 && tx_expect[vc].size() == optional_cells[vc])
        drop_optional(vc);
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      want[counter] = 0;
    want[RX_CELLS] = fresh_rx_cells;
    want[RX_FRAMES] = fresh_rx_frames;
    want[FR_FRAMES] = fresh_rx_frames;
    want[TX_CELLS] = fresh_tx_cells;
    want[TX_PACKETS] = fresh_tx_packets;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      logic [31:0] value;
      host.read(REG_COUNTERS + 11'(counter), value);
      // the cut receive cell may be counted as lost to the reset, or not
      if (value != 32'(16'(want[counter])) && !(counter == RX_DROP_RESET && rx_cell_cut && value == 1))
        fail($sformatf("%s reads %0d after the fresh traffic, expected %0d", counter_name(counter), value,
                       16'(want[counter])));
    end
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after the fresh traffic");
    expect_reg(REG_RX_USED, 0, "RX_USED after the fresh traffic");
    expect_reg(REG_TX_USED, 0, "TX_USED after the fresh traffic");
    for (int phy = 0; phy < 4; phy++) begin
      expect_reg(REG_PHY_USED + 11'(phy), 0, "PHY_USED after the fresh traffic");
      expect_reg(REG_QUEUE_LEN + 11'(rx_queue(phy)), 0, "QUEUE_LEN after the fresh traffic");
      expect_reg(TABLE_RX_CTX + 11'(rx_vc(phy)), {3'b000, 1'b1, 4'(rx_queue(phy)), 24'h0},
                 "RX_CTX after the fresh traffic", 32'h1FFF_FFFF);
      expect_reg(TABLE_RX_CRC + 11'(rx_vc(phy)), CRC_RESIDUE, "RX_CRC after the fresh traffic");
      expect_reg(TABLE_TX_CTX + 11'(tx_vc(phy)), {1'b1, 31'h0}, "TX_CTX after the fresh traffic", 32'h81FF_0000);
    end
  endtask

  // one round: old traffic, the hold with traffic in flight, a core reset
  // under it, fresh traffic after the release, and the checks
  task automatic cell_round(int number);
    round = number;
    mid_transfer = number != 2;
    short_reset = number == 3;
    resume_in_pass = number == 3;
    round_name = "cell_clk held mid-cell";
    if (number == 2)
      round_name = "cell_clk held at a cell boundary";
    if (number == 3)
      round_name = "cell_clk held mid-cell, two-cycle reset, resumed in the initialization pass";
    if (number == 4)
      round_name = "cell_clk held mid-cell, a cell chosen for its PHY before its done toggle";
    for (int vc = 0; vc < 256; vc++)
      tx_old[vc] = {};

    // old traffic in both directions, drained and checked
    offer_traffic(2, 4, 2, 140);
    drain("old traffic");
    if (stuck)
      end_run();

    if (number == 4) begin
      // In flight: a transmit cell between word 6 and word 20, receive idle
      offer_traffic(0, 1, 2, 140);
      cell_seek = 1;
      wait_held(200000.0);
    end else if (mid_transfer) begin
      // In flight: a single-cell frame from one PHY, offered as a transmit
      // cell starts, and that transmit cell. Both stop between word 6 and
      // word 20 of 27. The packet side is idle.
      int phy;
      real start_ns;
      phy = 0;
      offer_traffic(0, 1, 2, 140);
      cell_seek = 1;
      start_ns = $realtime;
      while (!cell_held) begin
        @(posedge core_clk);
        if (rx_quiet() && tx_phys.active && tx_phys.word_index <= 2) begin
          offer_rx_frame(phy, $urandom_range(40, 1));
          phy = (phy + 1) % 4;
        end
        if ($realtime - start_ns > 200000.0) begin
          fail("hold point not reached in 200 us");
          end_run();
        end
      end
    end else begin
      // In flight: the last word of a transmit cell, with the next cell
      // whole in the FIFO behind it. cell_clk runs at 160 ns, so that the
      // UTOPIA side takes cells more slowly than the calendar sends them, and
      // the hold comes after the 26th word of a cell that followed the one
      // before it without a gap. Receive is idle.
      cell_half_ns = 80.0;
      offer_traffic(0, 1, 4, 40);
      cell_seek = 1;
      wait_held(400000.0);
    end
    if (rx_phys.active)
      $display("round %0d: cell_clk held at %0t after word %0d of a receive cell from PHY %0d", round, $realtime,
               rx_phys.word_index, rx_phys.selected);
    if (tx_phys.active)
      $display("round %0d: cell_clk held at %0t after word %0d of a transmit cell to PHY %0d", round, $realtime,
               tx_phys.word_index, tx_phys.selected);
    else
      fail("no transmit cell on the bus when cell_clk stopped");

    core_reset();
    if (number == 4) begin
      check_after_reset(0);
      resume_after_choice(tx_phys.selected);
    end else if (resume_in_pass) begin
      #(pass_resume_cycles * period_ns - 1.0);
      resume_cell_clk();
      check_after_reset(0, 1);
      configure();
      offer_traffic(2, 4, 2, 140);
    end else begin
      check_after_reset(number == 1);
      configure();
      offer_traffic(0, 1, 2, 140);

      // fresh receive cells are offered at the release, so that the block can
      // select one in its first cycles
      #(2000.0);
      offer_traffic(2, 4, 0, 0);
      resume_cell_clk();
    end

    drain("fresh traffic");
    if (in_flight_finished != 1)
      fail($sformatf("%0d transmit cells from before the core reset finished after cell_clk resumed, expected the one on the bus",
                     in_flight_finished));
    if (cut_frames > 1)
      fail($sformatf("%0d frames on pkt_out cut by the core reset, at most one can be open", cut_frames));
    for (int phy = 0; phy < 4; phy++)
      tx_phys.line_mode[phy] = 0;
    tx_phys.line_capacity = 4;
    tx_phys.line_prefill = 3;
    check_round_end(number == 1 || number == 3);
    $display("round %0d: done, %0d frames and %0d transmit cells checked so far, %0d errors", round,
             frames_checked, cells_checked, total_errors());
  endtask

  // Every calendar slot names the VC of the PHY of the cell on the bus, so the
  // scheduler chooses that PHY once a cell time, and cell_clk resumes on a
  // whole number of cell times after core_rst_n rose. The first choice then
  // comes after the transmit FIFO has left its flush and two core cycles
  // before the finished cell's done toggle, which clears the PHY's busy bit
  // early. That PHY takes cells at its line rate into a buffer of two, so
  // that a second cell chosen on stale room finds it full.
  int toggle_offset_cycles = 0;

  task automatic resume_after_choice(int phy);
    real cycles;
    configure();
    tx_phys.line_capacity = 2;
    tx_phys.line_prefill = 1;
    tx_phys.held[phy] = 0;
    tx_phys.line_running[phy] = 0;
    tx_phys.line_mode[phy] = 1;
    for (int slot = 0; slot < 64; slot++)
      host.write(TABLE_CALENDAR + 11'(slot), {23'h0, 1'b1, 8'(tx_vc(phy))});
    for (int turn = 0; turn < 6; turn++)
      void'(offer_packet(phy, $urandom_range(40, 1)));
    for (int turn = 0; turn < 2; turn++)
      void'(offer_packet(phy, $urandom_range(140, 41)));
    while (!source.idle() || source.accepted.size() > 0)
      #(20.0);
    #(2.0 * cell_time_ns);
    cycles = 48.0 * ($ceil(($realtime - release_ns) / period_ns / 48.0) + 1.0) + real'(toggle_offset_cycles);
    #(release_ns + cycles * period_ns - $realtime);
    offer_traffic(2, 4, 0, 0);
    resume_cell_clk();
  endtask

  task automatic resume_cell_clk();
    cell_half_ns = 10.0;
    resumed_edge_ns = {};
    resume_ns = $realtime;
    cell_held = 0;
    $display("round %0d: cell_clk resumed at %0t, %0.0f core cycles after core_rst_n rose", round, $realtime,
             (resume_ns - release_ns) / period_ns);
  endtask

  task automatic pkt_round(int number);
    bit open_at_hold;
    int first_in_flight;
    tx_packet packet;
    round = number;
    mid_transfer = number == 1 || number == 4;
    short_reset = number == 4;
    resume_in_pass = number >= 4;
    round_name = "pkt_clk held mid-packet";
    if (number == 2)
      round_name = "pkt_clk held before a first word";
    if (number == 3)
      round_name = "pkt_clk held before a first word, taken late";
    if (number == 4)
      round_name = "pkt_clk held mid-packet, two-cycle reset, resumed in the initialization pass";
    if (number == 5)
      round_name = "pkt_clk held before a first word, resumed in the initialization pass";
    for (int vc = 0; vc < 256; vc++)
      tx_old[vc] = {};

    offer_traffic(2, 4, 2, 140);
    drain("old traffic");
    if (stuck)
      end_run();

    if (mid_transfer) begin
      // In flight: a packet of 40 words into pkt_in, between its 15th word
      // and its last three, and a frame of five cells on pkt_out, with a word
      // offered and pkt_out_ready high. UTOPIA is idle in both directions,
      // every cell of the frame having been taken. The packet-in FIFO's write
      // pointer counts the words taken since its last flush, modulo 112, and
      // packets of filler put a packet of three words at most 40 words past
      // zero, just before the packet in flight. A read side that starts again
      // from zero while the write side keeps its pointer meets that whole
      // packet.
      int filler;
      filler = source.words_taken % 112;
      filler = filler > 40 ? 116 - filler : 0;
      for (int phy = 0; filler > 0; phy = (phy + 1) % 4) begin
        void'(offer_packet(phy, 4 * (filler > 20 ? 20 : filler)));
        filler -= filler > 20 ? 20 : filler;
      end
      void'(offer_packet(2, 12));
      drain("filler");
      offer_rx_frame(0, $urandom_range(232, 200));
      while (!sink.open)
        #(20.0);
      packet = offer_packet(1, 160);
      packet.gap_percent = 70;
      pkt_seek = 1;
      wait_held(100000.0);
    end else begin
      // In flight: the first word of a frame offered on pkt_out while
      // pkt_out_ready is low, the rest of the frame behind it, and the first
      // word of a packet offered on pkt_in while pkt_in_ready is high. Round
      // 3 keeps pkt_out_ready low until the third edge after the release.
      sink.ready_percent = 0;
      #(200.0);
      offer_rx_frame(2, $urandom_range(140, 100));
      repeat (10000) begin
        if (pkt_out_valid && pkt_out_first)
          break;
        #(2.0);
      end
      if (!(pkt_out_valid && pkt_out_first)) begin
        fail("no first word offered on pkt_out within 20 us");
        end_run();
      end
      void'(offer_packet(3, $urandom_range(40, 1)));
      pkt_seek = 1;
      wait_held(10000.0);
    end
    open_at_hold = sink.open;
    first_in_flight = -1;
    if (source.busy && source.word_index == 0 && pkt_in_valid && pkt_in_ready)
      first_in_flight = source.current.id;
    $display("round %0d: pkt_clk held at %0t before word %0d of %0d of a packet, frame open on pkt_out %0b, pkt_out_valid %0b, pkt_out_ready %0b",
             round, $realtime, source.word_index + 1, source.word_count, sink.open, pkt_out_valid, pkt_out_ready);

    // A first word with valid and ready both high when the clock stopped is
    // a transfer in flight at the reset, so its packet may be lost, or sent
    // whole.
    core_reset();
    optional_packet = first_in_flight;
    if (resume_in_pass) begin
      #(pass_resume_cycles * period_ns - 1.0);
    end else begin
      check_after_reset(number == 1);
      configure();
      offer_traffic(2, 4, 2, 140);
      #(2000.0);
    end

    out_open = sink.open;
    out_word_at_hold = pkt_out_valid && pkt_out_ready;
    out_closed = 0;
    out_withdraw = 0;
    out_extra_ns = -1.0;
    old_frame_finished = 0;
    out_edges = 0;
    out_watch = 1;
    if (number != 3)
      sink.ready_percent = 100;
    resumed_edge_ns = {};
    resume_ns = $realtime;
    pkt_held = 0;
    $display("round %0d: pkt_clk resumed at %0t, %0.0f core cycles after core_rst_n rose", round, $realtime,
             (resume_ns - release_ns) / period_ns);
    if (number == 3) begin
      repeat (2)
        @(posedge pkt_clk);
      #(1.0);
      sink.ready_percent = 100;
    end
    if (resume_in_pass) begin
      check_after_reset(0);
      configure();
      offer_traffic(2, 4, 2, 140);
    end

    drain("fresh traffic");
    if (open_at_hold && !out_closed && !old_frame_finished)
      fail("the frame open on pkt_out when pkt_clk stopped was not closed by a beat with last and error");
    if (out_watch && out_open)
      fail("a frame open on pkt_out after the first pkt_clk edges was never closed");
    out_watch = 0;
    if (strict_first_edge && cut_frames != (open_at_hold ? 1 : 0))
      fail($sformatf("%0d frames on pkt_out cut by the core reset, expected %0d", cut_frames, open_at_hold));
    if (!strict_first_edge && cut_frames != (out_closed ? 1 : 0))
      fail($sformatf("%0d frames on pkt_out cut by the core reset, expected %0d, one for each closing beat", cut_frames,
                     out_closed));
    if (packets_lost != (mid_transfer ? 1 : 0))
      fail($sformatf("%0d packets lost to the core reset, expected %0d", packets_lost, mid_transfer ? 1 : 0));
    check_round_end(0);
    $display("round %0d: done, %0d frames and %0d transmit cells checked so far, %0d errors", round,
             frames_checked, cells_checked, total_errors());
  endtask

  task automatic end_run();
    for (int vc = 0; vc < 256; vc++) begin
      if (expected[vc].size() > 0)
        fail($sformatf("%0d frames of VC %0d never delivered, the first frame %0d", expected[vc].size(), vc,
                       expected[vc][0].id));
      if (tx_expect[vc].size() > 0)
        fail($sformatf("%0d transmit cells of VC %0d never sent", tx_expect[vc].size(), vc));
    end
    $display("%s: %0d frames and %0d transmit cells checked, %0d register accesses", held_clock,
             frames_checked, cells_checked, host.accesses);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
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
    int only_round;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    only_round = 0;
    void'($value$plusargs("hold=%s", held_clock));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("round=%d", only_round));
    void'($value$plusargs("toggle_offset=%d", toggle_offset_cycles));
    strict_first_edge = $test$plusargs("strict_first_edge");
    void'($urandom(seed));
    if (held_clock != "cell_clk" && held_clock != "pkt_clk") begin
      $display("BENCH FAIL +hold=%s names no clock, use cell_clk or pkt_clk", held_clock);
      $finish;
    end

    // power-up reset, released one domain at a time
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
    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after power-up");
    configure();

    for (int number = 1; number <= (held_clock == "pkt_clk" ? 5 : 4); number++)
      if (only_round == 0 || only_round == number) begin
        if (held_clock == "cell_clk")
          cell_round(number);
        else
          pkt_round(number);
        if (stuck)
          break;
      end
    end_run();
  end

endmodule

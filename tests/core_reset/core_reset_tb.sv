`timescale 1ns/1ps

module core_reset_tb;
  import aal5_tb_pkg::*;

  // clocks
  real  period_ns = 12.86;
  real  cell_time_ns = 48.0 * 12.86;
  logic core_clk = 1'b0;
  logic cell_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    cell_time_ns = 48.0 * period_ns;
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
  logic       core_rst_n = 1'b1;
  logic       cell_rst_n = 1'b1;
  logic       pkt_rst_n = 1'b1;
  logic       reg_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  bit armed = 0;

  // the resets start high and fall after a few clock edges, so that the
  // reset synchronizers see an edge to pass on
  initial begin
    #(170.0);
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    armed = 1;
    rx_phys.armed = 1;
    tx_phys.armed = 1;
    source.armed = 1;
    sink.armed = 1;
    host.armed = 1;
  end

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
  string test_name = "";
  int    seed = 1;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + rx_phys.errors + tx_phys.errors + sink.errors + host.errors;
  endfunction

  always @(posedge reg_clk)
    if (total_errors() > 40) begin
      $display("BENCH FAIL stopped after %0d errors", total_errors());
      $finish;
    end

  function automatic string hex_bytes(byte unsigned data[$], int from, int count);
    string text;
    text = "";
    for (int index = from; index < from + count && index < data.size(); index++)
      text = {text, $sformatf("%02x", data[index])};
    return text;
  endfunction

  // configuration as written
  logic [7:0]  config_vpi[4];
  logic [15:0] config_vci_base[4];
  bit          config_tx_enable[256];
  logic [8:0]  config_phy_limit[4];
  logic [8:0]  config_tx_quota;

  function automatic void reset_config();
    for (int phy = 0; phy < 4; phy++) begin
      config_vpi[phy] = 0;
      config_vci_base[phy] = 0;
      config_phy_limit[phy] = 32;
    end
    for (int vc = 0; vc < 256; vc++)
      config_tx_enable[vc] = 0;
    config_tx_quota = 128;
  endfunction

  function automatic void note_write(logic [10:0] address, logic [31:0] data);
    if (address >= REG_VPI && address < REG_VPI + 4)
      config_vpi[address - REG_VPI] = data[7:0];
    else if (address >= REG_VCI_BASE && address < REG_VCI_BASE + 4)
      config_vci_base[address - REG_VCI_BASE] = data[15:0];
    else if (address >= REG_PHY_LIMIT && address < REG_PHY_LIMIT + 4)
      config_phy_limit[address - REG_PHY_LIMIT] = data[8:0];
    else if (address == REG_TX_QUOTA)
      config_tx_quota = data[8:0];
    else if (address[10:8] == 3'h3)
      config_tx_enable[address[7:0]] = data[31];
  endfunction

  task automatic reg_write(logic [10:0] address, logic [31:0] data);
    host.write(address, data);
    note_write(address, data);
  endtask

  task automatic reg_read(logic [10:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic expect_reg(logic [10:0] address, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    host.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value & mask, expected & mask));
  endtask

  // receive traffic
  cell_list rx_pending[4][$];
  bit       rx_auto = 0;
  int       rx_auto_vcs[$];
  int       rx_auto_min = 1;
  int       rx_auto_max = 240;
  int       rx_open_frames = 3;
  int       rx_backlog = 2;
  int       rx_crc_error_percent = 0;
  bit       rx_random_header_bits = 0;
  int       rx_frame_serial = 0;
  bit       rx_hold_vc[256];

  function automatic void random_payload(int length, output byte unsigned data[$]);
    data = {};
    for (int index = 0; index < length; index++)
      data.push_back(8'($urandom));
    if (length >= 3) begin
      data[0] = 8'(rx_frame_serial >> 8);
      data[1] = 8'(rx_frame_serial);
      data[2] = 8'(rx_frame_serial >> 16);
    end
    rx_frame_serial++;
  endfunction

  function automatic cell_list build_rx_frame(int vc, byte unsigned payload[$], byte unsigned uu,
                                              int length_field = -1, bit corrupt_crc = 0);
    cell_list frame;
    pdu unit;
    int phy;
    int cells;
    logic [2:0] pti;
    phy = vc / 64;
    unit = pdu::build(payload, uu, length_field, corrupt_crc);
    cells = unit.bytes.size() / 48;
    frame = new();
    frame.vc = vc;
    for (int index = 0; index < cells; index++) begin
      atm_cell atm;
      atm = new();
      pti = {1'b0, rx_random_header_bits ? 1'($urandom) : 1'b0, index == cells - 1};
      atm.set_header(config_vpi[phy], config_vci_base[phy] + 16'(vc % 64), pti,
                      rx_random_header_bits ? 1'($urandom) : 1'b0,
                      rx_random_header_bits ? 4'($urandom) : 4'h0);
      atm.words[2] = 16'($urandom);
      for (int offset = 0; offset < 48; offset++)
        atm.set_payload_byte(offset, unit.bytes[48 * index + offset]);
      frame.cells.push_back(atm);
    end
    return frame;
  endfunction

  function automatic void queue_rx(cell_list frame, int phy = -1);
    if (phy < 0)
      phy = frame.vc / 64;
    rx_pending[phy].push_back(frame);
  endfunction

  function automatic cell_list random_rx_frame(int vc, int length);
    byte unsigned payload[$];
    random_payload(length, payload);
    return build_rx_frame(vc, payload, 8'($urandom), -1,
                          rx_crc_error_percent > 0 && $urandom_range(99) < rx_crc_error_percent);
  endfunction

  function automatic int rx_pending_cells();
    int count;
    count = 0;
    for (int phy = 0; phy < 4; phy++)
      for (int index = 0; index < rx_pending[phy].size(); index++)
        count += rx_pending[phy][index].cells.size();
    return count;
  endfunction

  // offer cells to the PHYs, interleaving up to rx_open_frames frames of
  // different VCs on each PHY
  function automatic void feed_rx();
    for (int phy = 0; phy < 4; phy++) begin
      if (rx_auto && rx_auto_vcs.size() > 0) begin
        while (rx_pending[phy].size() < rx_open_frames + 1) begin
          int choices[$];
          foreach (rx_auto_vcs[index])
            if (rx_auto_vcs[index] / 64 == phy && !rx_hold_vc[rx_auto_vcs[index]])
              choices.push_back(rx_auto_vcs[index]);
          if (choices.size() == 0)
            break;
          queue_rx(random_rx_frame(choices[$urandom_range(choices.size() - 1)],
                                   $urandom_range(rx_auto_max, rx_auto_min)));
        end
      end
      while ((rx_phys.line_mode[phy] ? rx_phys.backlog[phy].size()
                                      : rx_phys.buffer[phy].size() + rx_phys.backlog[phy].size()) < rx_backlog &&
             rx_pending[phy].size() > 0) begin
        int candidates[$];
        int pick;
        for (int index = 0; index < rx_pending[phy].size() && index < rx_open_frames; index++) begin
          bit earlier;
          earlier = 0;
          for (int earlier_index = 0; earlier_index < index; earlier_index++)
            if (rx_pending[phy][earlier_index].vc == rx_pending[phy][index].vc)
              earlier = 1;
          if (!earlier)
            candidates.push_back(index);
        end
        pick = candidates[$urandom_range(candidates.size() - 1)];
        rx_phys.push_cell(phy, rx_pending[phy][pick].cells.pop_front());
        if (rx_pending[phy][pick].cells.size() == 0)
          rx_pending[phy].delete(pick);
      end
    end
  endfunction

  always @(posedge cell_clk)
    feed_rx();

  // receive reference model, run a few cell times behind the port so that
  // every register write that could meet a cell is already known
  byte unsigned  model_chain[256][$];
  int            model_chain_cells[256];
  logic [31:0]   model_crc[256];
  bit            model_crc_known[256];
  bit            model_vc_seen[256];
  int            rx_count[NUM_COUNTERS];
  int            model_rx_used = 0;
  bit            model_quota_exact = 0;
  expected_frame expected_frames[$];
  int            expected_first_open = 0;
  int            expected_serial = 0;
  int            rx_model_index = 0;
  bit            model_control_rx;
  logic [7:0]    model_vpi[4];
  logic [15:0]   model_vci_base[4];
  bit            model_rx_enable[256];
  int            model_rx_queue[256];
  int            model_rx_quota;
  int            model_write_index = 0;
  real           core_assert_ns[$];
  real           core_release_ns[$];
  int            rx_reset_index = 0;
  real           timeout_event_ns[$];
  int            timeout_event_vc[$];
  int            timeout_event_index = 0;
  bit            ambiguity_reported = 0;

  function automatic void model_defaults();
    model_control_rx = 0;
    for (int phy = 0; phy < 4; phy++) begin
      model_vpi[phy] = 0;
      model_vci_base[phy] = 0;
    end
    for (int vc = 0; vc < 256; vc++) begin
      model_rx_enable[vc] = 0;
      model_rx_queue[vc] = 0;
      model_chain[vc] = {};
      model_chain_cells[vc] = 0;
      model_crc[vc] = 32'h0;
      model_crc_known[vc] = 1;
      model_vc_seen[vc] = 0;
    end
    model_rx_quota = 128;
    model_rx_used = 0;
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      rx_count[counter] = 0;
  endfunction

  function automatic void model_apply_write(logic [10:0] address, logic [31:0] data);
    if (address == REG_CONTROL)
      model_control_rx = data[0];
    else if (address >= REG_VPI && address < REG_VPI + 4)
      model_vpi[address - REG_VPI] = data[7:0];
    else if (address >= REG_VCI_BASE && address < REG_VCI_BASE + 4)
      model_vci_base[address - REG_VCI_BASE] = data[15:0];
    else if (address == REG_RX_QUOTA)
      model_rx_quota = data[8:0];
    else if (address[10:8] == 3'h2) begin
      model_rx_enable[address[7:0]] = data[28];
      model_rx_queue[address[7:0]] = data[27:24];
    end
  endfunction

  function automatic void model_core_reset();
    foreach (expected_frames[index])
      if (!expected_frames[index].matched)
        expected_frames[index].may_be_lost = 1;
    model_defaults();
  endfunction

  function automatic void model_free_chain(int vc);
    model_rx_used -= model_chain_cells[vc];
    model_chain[vc] = {};
    model_chain_cells[vc] = 0;
  endfunction

  // apply resets, timeouts and acknowledged writes up to time_ns, in order
  function automatic void apply_rx_events(real time_ns);
    forever begin
      real reset_ns;
      real timeout_ns;
      real write_ns;
      reset_ns = rx_reset_index < core_assert_ns.size() ? core_assert_ns[rx_reset_index] : 1.0e18;
      timeout_ns = timeout_event_index < timeout_event_ns.size() ? timeout_event_ns[timeout_event_index] : 1.0e18;
      write_ns = model_write_index < host.write_addr.size() ? host.write_ack_ns[model_write_index] : 1.0e18;
      if (reset_ns <= time_ns && reset_ns <= timeout_ns && reset_ns <= write_ns) begin
        model_core_reset();
        rx_reset_index++;
      end else if (timeout_ns <= time_ns && timeout_ns <= write_ns) begin
        int vc;
        vc = timeout_event_vc[timeout_event_index];
        if (model_chain_cells[vc] == 0)
          fail($sformatf("bench: timeout on VC %0d with no open chain", vc));
        model_free_chain(vc);
        model_crc_known[vc] = 0;
        rx_count[RX_TIMEOUT]++;
        timeout_event_index++;
      end else if (write_ns < time_ns) begin
        model_apply_write(host.write_addr[model_write_index], host.write_data[model_write_index]);
        model_write_index++;
      end else begin
        break;
      end
    end
  endfunction

  // a write that is not yet acknowledged at time_ns and may still meet a
  // cell committed up to three cell times later
  function automatic int pending_write(logic [10:0] address, real time_ns);
    for (int index = model_write_index; index < host.write_addr.size(); index++)
      if (host.write_addr[index] == address && host.write_req_ns[index] <= time_ns + 3.0 * cell_time_ns)
        return index;
    return -1;
  endfunction

  function automatic void ambiguous(string message);
    if (!ambiguity_reported)
      fail({"bench: traffic meets a configuration change: ", message});
    ambiguity_reported = 1;
  endfunction

  function automatic bit in_core_reset(real start_ns, real end_ns);
    for (int index = 0; index < core_assert_ns.size(); index++) begin
      real reopen_ns;
      reopen_ns = index < core_release_ns.size() ? core_release_ns[index] + 256.0 * period_ns : 1.0e18;
      if (end_ns >= core_assert_ns[index] && start_ns < reopen_ns)
        return 1;
    end
    return 0;
  endfunction

  function automatic void rx_model_cell(rx_transfer transfer);
    atm_cell atm;
    int phy;
    int vc;
    int index;
    int write;
    int alternate;
    logic [2:0] pti;
    real time_ns;

    if (!transfer.complete || transfer.lost)
      return;
    if (in_core_reset(transfer.start_ns, transfer.end_ns))
      return;
    atm = transfer.atm;
    phy = transfer.phy;
    time_ns = transfer.end_ns;

    if (atm.errored()) begin
      rx_count[RX_DROP_ERR]++;
      return;
    end

    write = pending_write(REG_CONTROL, time_ns);
    if (write >= 0 && host.write_data[write][0] != model_control_rx)
      ambiguous("CONTROL");
    if (!model_control_rx) begin
      rx_count[RX_DROP_OFF]++;
      return;
    end

    if (pending_write(REG_VPI + 11'(phy), time_ns) >= 0 || pending_write(REG_VCI_BASE + 11'(phy), time_ns) >= 0)
      ambiguous("VPI or VCI_BASE");
    pti = atm.pti();
    index = int'(16'(atm.vci() - model_vci_base[phy]));
    if (pti[2] || atm.vpi() != model_vpi[phy] || index >= 64) begin
      rx_count[RX_DROP_VC]++;
      return;
    end
    vc = 64 * phy + index;
    model_vc_seen[vc] = 1;

    alternate = -1;
    for (int pending = model_write_index; pending < host.write_addr.size(); pending++)
      if (host.write_addr[pending] == TABLE_RX_CTX + 11'(vc) &&
          host.write_req_ns[pending] <= time_ns + 3.0 * cell_time_ns) begin
        if (host.write_data[pending][28] != model_rx_enable[vc])
          ambiguous($sformatf("receive enable of VC %0d", vc));
        if (host.write_data[pending][27:24] != model_rx_queue[vc])
          alternate = host.write_data[pending][27:24];
      end
    if (!model_rx_enable[vc]) begin
      rx_count[RX_DROP_OFF]++;
      return;
    end

    if (model_chain_cells[vc] == 255) begin
      model_free_chain(vc);
      model_crc_known[vc] = 0;
      rx_count[RX_OVERSIZE]++;
      return;
    end

    if (!model_quota_exact && model_rx_used + 4 > model_rx_quota)
      ambiguous($sformatf("receive slots near RX_QUOTA (%0d of %0d)", model_rx_used, model_rx_quota));
    if (pending_write(REG_RX_QUOTA, time_ns) >= 0)
      ambiguous("RX_QUOTA");
    if (model_rx_used + 1 > model_rx_quota) begin
      model_free_chain(vc);
      model_crc_known[vc] = 0;
      rx_count[RX_DROP_BUF]++;
      return;
    end

    rx_count[RX_CELLS]++;
    model_rx_used++;
    if (model_chain_cells[vc] == 0)
      model_crc[vc] = 32'hFFFFFFFF;
    model_crc_known[vc] = 1;
    model_chain_cells[vc]++;
    for (int offset = 0; offset < 48; offset++) begin
      model_chain[vc].push_back(atm.payload_byte(offset));
      model_crc[vc] = crc32_byte(model_crc[vc], atm.payload_byte(offset));
    end
    if (!pti[0])
      return;

    begin
      logic [31:0] crc;
      int length;
      int cells;
      int size;
      cells = model_chain_cells[vc];
      size = model_chain[vc].size();
      length = {model_chain[vc][size - 6], model_chain[vc][size - 5]};
      crc = model_crc[vc];
      if (length == 0) begin
        rx_count[RX_ABORT]++;
        model_free_chain(vc);
      end else if (crc != CRC_RESIDUE) begin
        rx_count[RX_CRC_ERR]++;
        model_free_chain(vc);
      end else if (!(length + 8 > 48 * (cells - 1) && length + 8 <= 48 * cells)) begin
        rx_count[RX_LEN_ERR]++;
        model_free_chain(vc);
      end else begin
        expected_frame frame;
        frame = new();
        frame.id = expected_serial++;
        frame.vc = vc;
        frame.queue = model_rx_queue[vc];
        frame.queue_alternate = alternate;
        frame.uu = model_chain[vc][size - 8];
        frame.data = model_chain[vc][0:length - 1];
        frame.cells = cells;
        expected_frames.push_back(frame);
        rx_count[RX_FRAMES]++;
        model_chain[vc] = {};
        model_chain_cells[vc] = 0;
      end
    end
  endfunction

  function automatic bit rx_model_held();
    return rx_model_index < rx_phys.transfers.size() && rx_phys.transfers[rx_model_index].hold;
  endfunction

  function automatic int open_chain_cells();
    int total;
    total = 0;
    for (int vc = 0; vc < 256; vc++)
      total += model_chain_cells[vc];
    return total;
  endfunction

  function automatic void rx_model_step(bit flush);
    while (rx_model_index < rx_phys.transfers.size()) begin
      rx_transfer transfer;
      transfer = rx_phys.transfers[rx_model_index];
      if (transfer.hold)
        break;
      if (!flush && $realtime < transfer.end_ns + 4.0 * cell_time_ns)
        break;
      apply_rx_events(transfer.end_ns);
      rx_model_cell(transfer);
      rx_model_index++;
    end
    if (flush)
      apply_rx_events($realtime);
  endfunction

  always @(posedge cell_clk)
    rx_model_step(0);

  // frames seen on pkt_out against the model
  delivered_frame delivered[$];
  int             delivered_index = 0;
  int             last_frame_id[16];
  bit             queue_used[16];
  int             fr_frames_epoch = 0;
  int             fr_drop_reset_expected = 0;

  function automatic bit same_bytes(byte unsigned left[$], byte unsigned right[$], int count);
    if (left.size() < count || right.size() < count)
      return 0;
    for (int index = 0; index < count; index++)
      if (left[index] != right[index])
        return 0;
    return 1;
  endfunction

  function automatic expected_frame find_expected(delivered_frame frame, bit prefix);
    for (int index = expected_first_open; index < expected_frames.size(); index++) begin
      expected_frame candidate;
      candidate = expected_frames[index];
      if (candidate.matched || candidate.lost || candidate.vc != frame.vc)
        continue;
      if (prefix) begin
        if (frame.data.size() <= candidate.data.size() && same_bytes(frame.data, candidate.data, frame.data.size()))
          return candidate;
      end else if (candidate.uu == frame.uu && candidate.data.size() == frame.data.size() &&
                   same_bytes(frame.data, candidate.data, frame.data.size())) begin
        return candidate;
      end
    end
    return null;
  endfunction

  function automatic real last_reopen_ns();
    if (core_release_ns.size() == 0)
      return 1.0e18;
    return core_release_ns[core_release_ns.size() - 1] + 256.0 * period_ns;
  endfunction

  function automatic void match_frames(bit final_pass);
    while (sink.frames.size() > 0)
      delivered.push_back(sink.frames.pop_front());
    while (delivered_index < delivered.size()) begin
      delivered_frame frame;
      expected_frame match;
      bit settled;
      frame = delivered[delivered_index];
      settled = final_pass || ($realtime > frame.last_ns + 6.0 * cell_time_ns && !rx_model_held());
      match = find_expected(frame, frame.error || frame.cut);
      if (match == null) begin
        if (!settled)
          break;
        if (frame.error)
          fail($sformatf("closing beat of a frame on VC %0d that matches no expected frame (%0d bytes before it)",
                         frame.vc, frame.data.size()));
        else if (frame.cut)
          fail($sformatf("frame on VC %0d cut by the packet reset matches no expected frame", frame.vc));
        else
          fail($sformatf("unexpected frame on VC %0d queue %0d, %0d bytes, uu %02x, data %s...",
                         frame.vc, frame.queue, frame.data.size(), frame.uu, hex_bytes(frame.data, 0, 8)));
        delivered_index++;
        continue;
      end
      if (frame.error) begin
        match.lost = 1;
        if (!in_core_reset(frame.first_ns, frame.last_ns))
          fail($sformatf("pkt_out_error outside a core reset on VC %0d", frame.vc));
        if (!match.may_be_lost && $realtime > frame.last_ns + 6.0 * cell_time_ns)
          fail("closing beat on a frame that the core reset did not cut");
      end else if (frame.cut) begin
        match.lost = 1;
        if (frame.last_ns > last_reopen_ns() || core_release_ns.size() == 0)
          fr_drop_reset_expected++;
      end else begin
        match.matched = 1;
        frame.matched = 1;
        model_rx_used -= match.cells;
        if (frame.first_ns > last_reopen_ns())
          fr_frames_epoch++;
        if (frame.queue != match.queue && frame.queue != match.queue_alternate)
          fail($sformatf("frame on VC %0d left on queue %0d, expected queue %0d",
                         frame.vc, frame.queue, match.queue));
        if (match.id < last_frame_id[frame.queue])
          fail($sformatf("frames of queue %0d out of completion order (VC %0d)", frame.queue, frame.vc));
        last_frame_id[frame.queue] = match.id;
        queue_used[frame.queue] = 1;
      end
      delivered_index++;
    end
    while (expected_first_open < expected_frames.size() &&
           (expected_frames[expected_first_open].matched || expected_frames[expected_first_open].lost ||
            (expected_frames[expected_first_open].may_be_lost && $realtime > last_reopen_ns())))
      expected_first_open++;
  endfunction

  always @(posedge pkt_clk)
    match_frames(0);

  // transmit reference model
  logic [384:0] tx_expect[256][$];
  int           tx_reserved[256];
  int           tx_skip_allowance[256];
  int           tx_count[NUM_COUNTERS];
  int           tx_cells_epoch = 0;
  int           tx_received_vc[256];
  bit           tx_vc_seen[256];
  bit           tx_discarding = 0;
  bit           tx_open_no_last = 0;
  bit           tx_exact_phy[4];

  // transmit traffic
  bit tx_auto = 0;
  int tx_auto_vcs[$];
  int tx_auto_min = 1;
  int tx_auto_max = 232;
  int tx_auto_cap = 12;
  int tx_auto_gap = 0;
  int tx_auto_next = 0;
  int tx_packet_serial = 0;

  function automatic tx_packet make_packet(int vc, int length, int gap = 0);
    tx_packet packet;
    packet = new();
    packet.id = tx_packet_serial++;
    packet.vc = vc;
    packet.uu = 8'($urandom);
    packet.gap_percent = gap;
    for (int index = 0; index < length; index++)
      packet.data.push_back(8'($urandom));
    if (length >= 3) begin
      packet.data[0] = 8'(packet.id >> 8);
      packet.data[1] = 8'(packet.id);
      packet.data[2] = 8'(vc);
    end
    return packet;
  endfunction

  function automatic void send_packet(tx_packet packet);
    if (!packet.no_first)
      tx_reserved[packet.vc] += cells_for_length(packet.data.size());
    source.queue.push_back(packet);
  endfunction

  function automatic void feed_tx();
    if (!tx_auto || tx_auto_vcs.size() == 0 || source.queue.size() >= 2)
      return;
    for (int attempt = 0; attempt < tx_auto_vcs.size(); attempt++) begin
      int vc;
      int length;
      tx_auto_next = tx_auto_next % tx_auto_vcs.size();
      vc = tx_auto_vcs[tx_auto_next];
      tx_auto_next = (tx_auto_next + 1) % tx_auto_vcs.size();
      length = $urandom_range(tx_auto_max, tx_auto_min);
      if (tx_reserved[vc] + cells_for_length(length) <= tx_auto_cap) begin
        send_packet(make_packet(vc, length, tx_auto_gap));
        return;
      end
    end
  endfunction

  always @(posedge pkt_clk)
    feed_tx();

  function automatic int phy_expected(int phy);
    int total;
    total = 0;
    for (int vc = 64 * phy; vc < 64 * phy + 64; vc++)
      total += tx_expect[vc].size();
    return total;
  endfunction

  function automatic int all_expected();
    return phy_expected(0) + phy_expected(1) + phy_expected(2) + phy_expected(3);
  endfunction

  function automatic int tx_write_near(logic [10:0] address, real from_ns, real to_ns, int bit_index,
                                       logic value);
    for (int index = 0; index < host.write_addr.size(); index++)
      if (host.write_addr[index] == address && host.write_req_ns[index] <= to_ns &&
          host.write_ack_ns[index] >= from_ns && host.write_data[index][bit_index] != value)
        return index;
    return -1;
  endfunction

  function automatic void tx_model_packet(tx_packet packet, real first_ns, real end_ns);
    int vc;
    int cells;
    int phy;
    int length;
    int used;
    int write;
    pdu unit;

    if (in_core_reset(first_ns, end_ns))
      return;
    if (packet.no_first) begin
      if (!tx_discarding && !tx_open_no_last)
        tx_count[TX_DROP_ORPHAN] += (packet.data.size() + 3) / 4;
      return;
    end
    tx_discarding = 0;
    if (tx_open_no_last)
      tx_count[TX_DROP_ORPHAN]++;
    tx_open_no_last = packet.no_last;
    vc = packet.vc;
    length = packet.data.size();
    cells = cells_for_length(length);
    phy = vc / 64;
    if (packet.no_last) begin
      tx_reserved[vc] -= cells;
      return;
    end

    write = tx_write_near(TABLE_TX_CTX + 11'(vc), first_ns - cell_time_ns, end_ns + 7.0 * cell_time_ns, 31,
                          config_tx_enable[vc]);
    if (write >= 0)
      ambiguous($sformatf("transmit enable of VC %0d, packet %0d taken from %0.0f to %0.0f ns, write from %0.0f to %0.0f ns",
                          vc, packet.id, first_ns, end_ns, host.write_req_ns[write], host.write_ack_ns[write]));
    used = phy_expected(phy);
    if (!config_tx_enable[vc]) begin
      tx_count[TX_DROP_OFF]++;
      tx_reserved[vc] -= cells;
      return;
    end
    if (!tx_exact_phy[phy] && used + (cells > 255 ? 255 : cells) + 2 > config_phy_limit[phy])
      ambiguous($sformatf("transmit slots of PHY %0d near PHY_LIMIT (%0d queued, packet %0d of %0d cells)",
                          phy, used, packet.id, cells));
    if (all_expected() + (cells > 255 ? 255 : cells) > config_tx_quota)
      ambiguous("transmit slots near TX_QUOTA");
    if (cells > 255 && used + 255 <= config_phy_limit[phy]) begin
      tx_count[TX_DROP_LONG]++;
      tx_reserved[vc] -= cells;
      return;
    end
    if (used + cells > config_phy_limit[phy]) begin
      tx_count[TX_DROP_BUF]++;
      tx_reserved[vc] -= cells;
      return;
    end

    tx_count[TX_PACKETS]++;
    tx_vc_seen[vc] = 1;
    unit = pdu::build(packet.data, packet.uu);
    for (int index = 0; index < cells; index++) begin
      logic [384:0] payload_cell;
      payload_cell[384] = index == cells - 1;
      for (int offset = 0; offset < 48; offset++)
        payload_cell[383 - 8 * offset -: 8] = unit.bytes[48 * index + offset];
      tx_expect[vc].push_back(payload_cell);
    end
  endfunction

  function automatic void tx_model_step();
    while (source.accepted.size() > 0) begin
      tx_packet packet;
      real end_ns;
      packet = source.accepted.pop_front();
      end_ns = source.accepted_ns.pop_front();
      tx_model_packet(packet, source.accepted_first_ns.pop_front(), end_ns);
    end
  endfunction

  always @(posedge pkt_clk)
    tx_model_step();

  function automatic void check_tx_cell(tx_record record);
    logic [3:0]   gfc;
    logic [7:0]   vpi;
    logic [15:0]  vci;
    logic [2:0]   pti;
    logic         clp;
    logic [384:0] payload_cell;
    int phy;
    int index;
    int vc;
    int found;

    phy = record.phy;
    gfc = record.words[0][15:12];
    vpi = record.words[0][11:4];
    vci = {record.words[0][3:0], record.words[1][15:4]};
    pti = record.words[1][3:1];
    clp = record.words[1][0];
    if (gfc != 0 || clp != 0 || pti[2:1] != 0 || record.words[2] != 0)
      fail($sformatf("transmit header on PHY %0d has GFC %0h PTI %0b CLP %0b HEC/UDF %04h",
                     phy, gfc, pti, clp, record.words[2]));
    index = int'(16'(vci - config_vci_base[phy]));
    if (vpi != config_vpi[phy] || index >= 64) begin
      fail($sformatf("transmit cell on PHY %0d with VPI %0d VCI %0d names no VC", phy, vpi, vci));
      return;
    end
    vc = 64 * phy + index;
    payload_cell[384] = pti[0];
    for (int word = 0; word < 24; word++)
      payload_cell[383 - 16 * word -: 16] = record.words[3 + word];
    if (record.start_ns > last_reopen_ns() || core_release_ns.size() == 0)
      tx_cells_epoch++;

    found = -1;
    for (int skip = 0; skip <= tx_skip_allowance[vc] && skip < tx_expect[vc].size(); skip++)
      if (tx_expect[vc][skip] === payload_cell) begin
        found = skip;
        break;
      end
    tx_skip_allowance[vc] = 0;
    tx_received_vc[vc]++;
    if (tx_expect[vc].size() == 0) begin
      fail($sformatf("unexpected transmit cell on VC %0d (PHY %0d)", vc, phy));
      return;
    end
    if (found < 0) begin
      fail($sformatf("transmit cell on VC %0d differs: got %s pti %0d, expected %s last %0d", vc,
                     $sformatf("%096h", payload_cell[383:0]), pti, $sformatf("%096h", tx_expect[vc][0][383:0]),
                     tx_expect[vc][0][384]));
      found = 0;
    end
    for (int skip = 0; skip < found; skip++) begin
      void'(tx_expect[vc].pop_front());
      tx_reserved[vc]--;
      tx_cells_epoch++;
    end
    void'(tx_expect[vc].pop_front());
    tx_reserved[vc]--;
  endfunction

  always @(posedge cell_clk)
    while (tx_phys.received.size() > 0)
      check_tx_cell(tx_phys.received.pop_front());

  // ports stay closed while the logic behind them is in reset
  int  rx_starts_seen = 0;
  int  tx_starts_seen = 0;

  function automatic bit core_closed(real time_ns, real margin_ns);
    for (int index = 0; index < core_assert_ns.size(); index++) begin
      real reopen_ns;
      reopen_ns = index < core_release_ns.size() ? core_release_ns[index] + 256.0 * period_ns : 1.0e18;
      if (time_ns > core_assert_ns[index] + margin_ns && time_ns < reopen_ns)
        return 1;
    end
    return 0;
  endfunction

  always @(posedge cell_clk) begin
    if (armed && !cell_rst_n && (!utp_rx_enb_n || !utp_tx_enb_n))
      fail("UTOPIA enable low in cell reset");
    while (rx_starts_seen < rx_phys.cell_start_ns.size()) begin
      if (core_closed(rx_phys.cell_start_ns[rx_starts_seen], 80.0))
        fail("receive cell started while the core is in reset");
      rx_starts_seen++;
    end
    while (tx_starts_seen < tx_phys.cell_start_ns.size()) begin
      if (core_closed(tx_phys.cell_start_ns[tx_starts_seen], 80.0))
        fail("transmit cell started while the core is in reset");
      tx_starts_seen++;
    end
  end

  always @(posedge pkt_clk) begin
    if (armed && !pkt_rst_n && (pkt_in_ready || pkt_out_valid))
      fail("packet port active in packet reset");
    if (armed && pkt_in_ready && core_closed($realtime, 64.0))
      fail("pkt_in_ready high while the core is in reset");
    if (armed && pkt_out_valid && pkt_out_ready && core_closed($realtime, 64.0) && !pkt_out_error)
      fail("pkt_out beat other than the closing beat while the core is in reset");
  end

  always @(posedge reg_clk)
    if (armed && csr_ack && core_closed($realtime, 160.0))
      fail("csr_ack high while the core is in reset");

  // dma pass-through and scan outputs
  logic [143:0] dma_earlier;
  logic [143:0] dma_latest;
  int           dma_edges = 0;

  always @(posedge pkt_clk) begin
    if (armed && dma_edges >= 2 && dma_out_data !== dma_earlier)
      fail("dma_out_data is not dma_in_data of two edges earlier");
    dma_earlier = dma_latest;
    dma_latest = dma_in_data;
    dma_edges++;
    dma_in_data <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  always @(posedge core_clk)
    if (armed && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h in functional operation", scan_out));

  // sequences shared by the runs
  task automatic wait_until_quiet(real limit_ns, bit include_tx = 1);
    real start_ns;
    start_ns = $realtime;
    forever begin
      bit quiet;
      #(200.0);
      quiet = rx_pending_cells() == 0 && rx_phys.pending_all() == 0 && !rx_phys.active &&
              source.idle() && !sink.open &&
              rx_model_index == rx_phys.transfers.size() &&
              expected_first_open == expected_frames.size() &&
              delivered_index == delivered.size() && sink.frames.size() == 0 &&
              (!include_tx || all_expected() == 0) && source.accepted.size() == 0;
      if (quiet)
        break;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("traffic did not drain in %0.0f ns: rx pending %0d, model %0d of %0d, frames %0d of %0d, tx cells %0d",
                       limit_ns, rx_phys.pending_all() + rx_pending_cells(), rx_model_index,
                       rx_phys.transfers.size(), expected_first_open, expected_frames.size(), all_expected()));
        break;
      end
    end
    #(4.0 * cell_time_ns);
  endtask

  task automatic start_up();
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_config();
    model_defaults();
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      tx_count[counter] = 0;
    for (int vc = 0; vc < 256; vc++) begin
      tx_reserved[vc] = 0;
      tx_skip_allowance[vc] = 0;
      tx_received_vc[vc] = 0;
      tx_vc_seen[vc] = 0;
      rx_hold_vc[vc] = 0;
    end
    for (int queue = 0; queue < 16; queue++) begin
      last_frame_id[queue] = -1;
      queue_used[queue] = 0;
    end
    for (int phy = 0; phy < 4; phy++)
      tx_exact_phy[phy] = 0;
    while (!armed)
      #(1.0);
    core_assert_ns.push_back($realtime);
    core_release_ns.push_back(1.0e17);

    repeat (3) @(posedge reg_clk);
    @(posedge cell_clk);
    cell_rst_n <= 1'b1;
    @(posedge pkt_clk);
    pkt_rst_n <= 1'b1;
    source.resume();
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_ns[0] = $realtime;

    expect_reg(REG_STATUS, 32'h0001_0100, "STATUS after reset");
    if ($realtime < core_release_ns[0] + 256.0 * period_ns)
      fail("first register access acknowledged before the initialization pass ended");
  endtask

  // every counter against the models; a counter that the specification
  // leaves open may take a second value
  int alternate_counter = -1;
  int alternate_value = 0;

  task automatic check_counters();
    int expected[NUM_COUNTERS];
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      expected[counter] = rx_count[counter] + tx_count[counter];
    expected[TX_CELLS] = tx_cells_epoch;
    expected[FR_FRAMES] = fr_frames_epoch;
    expected[FR_DROP_RESET] = fr_drop_reset_expected;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      logic [31:0] value;
      host.read(REG_COUNTERS + 11'(counter), value);
      if (value != 32'(16'(expected[counter])) &&
          !(counter == alternate_counter && value == 32'(16'(alternate_value))))
        fail($sformatf("%s reads %0d, expected %0d", counter_name(counter), value, 16'(expected[counter])));
    end
  endtask

  // chains left open by a lost last cell still hold their slots
  task automatic check_idle_status();
    expect_reg(REG_STATUS, 32'h0001_0000 | (256 - open_chain_cells()), "STATUS at the end");
    expect_reg(REG_RX_USED, open_chain_cells(), "RX_USED at the end");
    expect_reg(REG_TX_USED, 0, "TX_USED at the end");
    for (int phy = 0; phy < 4; phy++)
      expect_reg(REG_PHY_USED + 11'(phy), 0, "PHY_USED at the end");
    for (int queue = 0; queue < 16; queue++)
      if (queue_used[queue])
        expect_reg(REG_QUEUE_LEN + 11'(queue), 0, "QUEUE_LEN at the end");
  endtask

  // contexts of the VCs that carried traffic: head, tail and count are clear
  // unless a chain is still open, and the CRC is the model's wherever the
  // interface defines it
  task automatic check_contexts();
    for (int vc = 0; vc < 256; vc++) begin
      if (model_vc_seen[vc]) begin
        logic [31:0] expected;
        expected = {3'b0, model_rx_enable[vc], 4'(model_rx_queue[vc]), 8'(model_chain_cells[vc]), 16'h0};
        expect_reg(TABLE_RX_CTX + 11'(vc), expected, $sformatf("RX_CTX[%0d] at the end", vc),
                   model_chain_cells[vc] == 0 ? 32'h1FFF_FFFF : 32'h1FFF_0000);
        if (model_crc_known[vc])
          expect_reg(TABLE_RX_CRC + 11'(vc), model_crc[vc], $sformatf("RX_CRC[%0d] at the end", vc));
      end
      if (tx_vc_seen[vc])
        expect_reg(TABLE_TX_CTX + 11'(vc), {config_tx_enable[vc], 31'h0}, $sformatf("TX_CTX[%0d] at the end", vc),
                   32'h81FF_0000);
    end
  endtask

  task automatic finish_run();
    rx_auto = 0;
    tx_auto = 0;
    wait_until_quiet(400000.0);
    rx_model_step(1);
    match_frames(1);
    foreach (expected_frames[index])
      if (!expected_frames[index].matched && !expected_frames[index].lost && !expected_frames[index].may_be_lost)
        fail($sformatf("frame %0d on VC %0d (%0d bytes) was never delivered", expected_frames[index].id,
                       expected_frames[index].vc, expected_frames[index].data.size()));
    for (int vc = 0; vc < 256; vc++) begin
      if (tx_expect[vc].size() > 0 && tx_expect[vc].size() <= tx_skip_allowance[vc]) begin
        tx_cells_epoch += tx_expect[vc].size();
        tx_expect[vc] = {};
      end
      if (tx_expect[vc].size() > 0)
        fail($sformatf("%0d transmit cells of VC %0d never sent", tx_expect[vc].size(), vc));
    end
    check_counters();
    check_idle_status();
    check_contexts();
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    if (total_errors() == 0) begin
      $display("%s: %0d receive cells, %0d frames delivered, %0d transmit cells, %0d register accesses",
               test_name, rx_phys.transfers.size(), delivered.size(), tx_phys.cells_started, host.accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  // transmit and packet-out figures that a core reset clears
  function automatic void clear_port_counts();
    for (int vc = 0; vc < 256; vc++) begin
      tx_expect[vc] = {};
      tx_reserved[vc] = 0;
    end
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      tx_count[counter] = 0;
    tx_cells_epoch = 0;
    fr_frames_epoch = 0;
    fr_drop_reset_expected = 0;
    tx_open_no_last = 0;
    tx_discarding = 1;
  endfunction

  // a core reset of two core_clk cycles and a little more
  task automatic core_reset_short();
    core_rst_n = 1'b0;
    core_assert_ns.push_back($realtime);
    core_release_ns.push_back(1.0e17);
    #(2.0 * period_ns + 1.3);
    core_rst_n = 1'b1;
    core_release_ns[core_release_ns.size() - 1] = $realtime;
  endtask

  function automatic real last_release_ns();
    return core_release_ns[core_release_ns.size() - 1];
  endfunction

  // rises of csr_ack, each at the reg_clk edge that raised it
  real csr_ack_rise_ns[$];

  always @(posedge csr_ack)
    if (armed)
      csr_ack_rise_ns.push_back($realtime);

  function automatic int ack_rises_between(real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (csr_ack_rise_ns[index])
      if (csr_ack_rise_ns[index] > from_ns && csr_ack_rise_ns[index] < to_ns)
        count++;
    return count;
  endfunction

  // One access to RX_QUOTA with a core reset delay_ns after csr_req rises.
  // Each access starts a fixed time after the previous core reset, so that
  // the core's cell time sits at nearly the same point of every access. With
  // delay_ns below zero there is no reset, and the access time is returned.
  int csr_before_reset = 0;
  int csr_after_pass = 0;

  task automatic reset_csr_trial(int trial, bit write, real delay_ns, output real access_ns);
    logic [31:0] data;
    logic [31:0] preset;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] expected;
    bit ok;
    bit done;
    real start_ns;
    real request_ns;
    real assert_ns;
    real reopen_ns;
    real ack_ns;
    int rises_before;
    string outcome;

    data = write ? 32'h28 + 32'(trial) : 32'h0;
    preset = 32'h90 + 32'(trial);
    if (!write)
      reg_write(REG_RX_QUOTA, preset);
    start_ns = last_release_ns() + 700.0 * period_ns;
    if ($realtime > start_ns)
      fail($sformatf("reset_csr: trial %0d starts %0.1f ns late", trial, $realtime - start_ns));
    while ($realtime < start_ns)
      @(posedge reg_clk);

    rises_before = csr_ack_rise_ns.size();
    done = 0;
    fork
      begin
        host.access(write, REG_RX_QUOTA, data, read_data, ok);
        done = 1;
      end
    join_none
    @(posedge csr_req);
    request_ns = $realtime;
    assert_ns = 1.0e18;
    reopen_ns = 1.0e18;
    if (delay_ns >= 0.0) begin
      #(delay_ns);
      assert_ns = $realtime;
      reset_config();
      core_reset_short();
      reopen_ns = last_release_ns() + 256.0 * period_ns;
    end
    wait (done);
    ack_ns = csr_ack_rise_ns.size() > rises_before ? csr_ack_rise_ns[rises_before] : -1.0;
    access_ns = ack_ns - request_ns;
    if (!ok || ack_ns < 0.0) begin
      fail($sformatf("reset_csr: trial %0d, %s not acknowledged", trial, write ? "write" : "read"));
      return;
    end
    if (delay_ns < 0.0)
      return;

    // An acknowledge that rose before the assertion ends the access there,
    // and the reset then clears the register. Any other must wait for the pass.
    if (ack_ns < assert_ns) begin
      csr_before_reset++;
      outcome = "acknowledged before the reset";
      expected = write ? 32'd128 : preset;
    end else begin
      csr_after_pass++;
      outcome = "acknowledged after the reset";
      expected = write ? data : 32'd128;
    end
    if (ack_rises_between(assert_ns, reopen_ns) > 0)
      fail($sformatf("reset_csr: trial %0d, csr_ack rose %0.1f ns after the core reset, inside the initialization pass",
                     trial, ack_ns - assert_ns));
    if (write) begin
      reg_read(REG_RX_QUOTA, value);
      if (value !== expected)
        fail($sformatf("reset_csr: trial %0d, write of %0d %s: RX_QUOTA reads %0d, expected %0d", trial, data,
                       outcome, value, expected));
    end else begin
      value = read_data;
      if (read_data !== expected)
        fail($sformatf("reset_csr: trial %0d, read %s returns %0d, expected %0d", trial, outcome, read_data,
                       expected));
    end
    $display("reset_csr: %s trial %2d, reset %6.1f ns after the request, %s (%0.1f ns after the request), RX_QUOTA %0d",
             write ? "write" : "read", trial, delay_ns, outcome, ack_ns - request_ns, value);
  endtask

  // register accesses cut by a core reset at every point of the access
  task automatic test_reset_csr();
    real access_ns;
    real longest_ns;
    real step_ns;
    int trials;

    // access time with the same start after a reset, for the sweep's span
    core_reset_short();
    longest_ns = 0.0;
    for (int write = 1; write >= 0; write--) begin
      reset_csr_trial(0, write, -1.0, access_ns);
      if (access_ns > longest_ns)
        longest_ns = access_ns;
      core_reset_short();
    end
    $display("reset_csr: access takes up to %0.1f ns from csr_req to csr_ack", longest_ns);

    // the delay runs past the acknowledge by one reg_clk cycle, in steps of
    // about one core cycle, and keeps away from the reg_clk edges
    trials = int'($floor((longest_ns + 40.0) / period_ns)) + 1;
    if (trials < 24)
      trials = 24;
    step_ns = (longest_ns + 40.0) / (trials - 1);
    for (int write = 1; write >= 0; write--)
      for (int trial = 0; trial < trials; trial++) begin
        real delay_ns;
        real phase_ns;
        delay_ns = trial * step_ns + 0.3;
        phase_ns = delay_ns - 40.0 * $floor(delay_ns / 40.0);
        if (phase_ns < 1.0 || phase_ns > 39.0)
          delay_ns += 2.0;
        reset_csr_trial(trial + 1, write, delay_ns, access_ns);
      end
    $display("reset_csr: %0d accesses acknowledged before the reset, %0d after the initialization pass",
             csr_before_reset, csr_after_pass);
    clear_port_counts();
  endtask

  // Receive selection and pkt_in_ready after a core reset, at every point of
  // the cell and of the cell_clk period. At the first edge after the
  // assertion a PHY whose address went out before it may still be enabled,
  // and pkt_in may still take a word. Neither may happen at a later edge
  // until the initialization pass ends.
  real select_assert_ns = 1.0e18;
  real select_reopen_ns = 1.0e18;
  real select_first_edge_ns = 0.0;
  int  select_cell_edges = 0;
  int  select_pkt_edges = 0;
  int  first_edge_enables = 0;
  int  later_enables = 0;
  int  later_ready = 0;
  int  first_edge_words = 0;
  logic [4:0] select_address;

  always @(posedge cell_clk) begin
    select_address = utp_rx_addr;
    if ($realtime > select_assert_ns && $realtime < select_reopen_ns) begin
      select_cell_edges++;
      if (select_cell_edges == 1)
        select_first_edge_ns = $realtime;
    end
  end

  always @(negedge utp_rx_enb_n)
    if (armed && $realtime > select_assert_ns && $realtime < select_reopen_ns) begin
      if (select_cell_edges == 1) begin
        first_edge_enables++;
      end else begin
        later_enables++;
        fail($sformatf("reset_select: utp_rx_enb_n fell for PHY %0d at cell_clk edge %0d after the core reset, %0.1f ns after it",
                       select_address, select_cell_edges, $realtime - select_assert_ns));
      end
    end

  always @(posedge pkt_clk)
    if (armed && $realtime > select_assert_ns && $realtime < select_reopen_ns) begin
      select_pkt_edges++;
      if (pkt_in_ready && pkt_in_valid && select_pkt_edges == 1)
        first_edge_words++;
      if (pkt_in_ready && select_pkt_edges >= 2) begin
        later_ready++;
        fail($sformatf("reset_select: pkt_in_ready high at pkt_clk edge %0d after the core reset, %0.1f ns after it",
                       select_pkt_edges, $realtime - select_assert_ns));
      end
    end

  task automatic test_reset_select();
    int resets;
    int early_cells;
    int first_edge_cells;
    int late_cells;

    // nothing is configured, so the core drops every cell and packet
    for (int phy = 0; phy < 4; phy++) begin
      rx_auto_vcs.push_back(64 * phy + 1);
      rx_auto_vcs.push_back(64 * phy + 2);
      tx_auto_vcs.push_back(64 * phy + 5);
    end
    rx_auto_min = 1;
    rx_auto_max = 200;
    rx_backlog = 3;
    tx_auto_min = 1;
    tx_auto_max = 200;
    tx_auto_cap = 12;
    rx_auto = 1;
    tx_auto = 1;
    #(3000.0);

    resets = 175;
    early_cells = 0;
    first_edge_cells = 0;
    late_cells = 0;
    for (int round = 0; round < resets; round++) begin
      int first_start;

      // a few cells, then the assertion at a random point of the cell_clk period
      repeat ($urandom_range(28 * 6, 28 * 2))
        @(posedge cell_clk);
      #($urandom_range(1999, 1) / 100.0);
      first_start = rx_phys.cell_start_ns.size();
      select_cell_edges = 0;
      select_pkt_edges = 0;
      select_assert_ns = $realtime;
      select_reopen_ns = 1.0e18;
      reset_config();
      core_reset_short();
      select_reopen_ns = last_release_ns() + 256.0 * period_ns;
      #(select_reopen_ns - $realtime);

      // The PHY model gives the first word one edge after the enable falls.
      // A cell whose enable fell after the first edge is lost.
      for (int index = first_start; index < rx_phys.cell_start_ns.size(); index++) begin
        real enable_ns;
        enable_ns = rx_phys.cell_start_ns[index] - 20.0;
        if (rx_phys.cell_start_ns[index] >= select_reopen_ns)
          break;
        if (enable_ns < select_assert_ns) begin
          early_cells++;
        end else if (enable_ns < select_first_edge_ns + 1.0) begin
          first_edge_cells++;
        end else begin
          late_cells++;
          fail($sformatf("reset_select: a PHY gave a cell selected %0.1f ns after the core reset at %0.1f ns",
                         enable_ns - select_assert_ns, select_assert_ns));
        end
      end
      select_assert_ns = 1.0e18;
      clear_port_counts();
    end
    $display("reset_select: %0d core resets, cells taken in reset: %0d selected before the assertion, %0d at the first edge after it, %0d later",
             resets, early_cells, first_edge_cells, late_cells);
    $display("reset_select: utp_rx_enb_n fell %0d times at the first edge and %0d times later, pkt_in_ready high %0d times after the first edge, %0d words taken at the first edge",
             first_edge_enables, later_enables, later_ready, first_edge_words);
    alternate_counter = RX_DROP_RESET;
    alternate_value = 1;
    #(3000.0);
  endtask

  // watchdog
  real watchdog_ns = 3.0e6;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    start_up();
    case (test_name)
      "reset_csr":    test_reset_csr();
      "reset_select": test_reset_select();
      default: fail($sformatf("no run named %s, use +test=reset_csr or +test=reset_select", test_name));
    endcase
    finish_run();
  end

endmodule

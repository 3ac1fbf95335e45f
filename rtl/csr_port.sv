module csr_port (
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              core_peer_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [10:0]       csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,

  input  logic [5:0]        phase,
  input  logic              core_ready,
  input  logic [8:0]        free_count,
  input  logic [8:0]        rx_used,
  input  logic [8:0]        tx_used,
  input  logic [3:0][8:0]   phy_used,
  input  logic [15:0][8:0]  queue_count,
  input  logic [31:0]       link_q,
  input  logic [31:0]       ctxa_q,
  input  logic [31:0]       ctxb_q,
  input  logic [31:0]       ctxt_q,

  output logic              csr_link_req,
  output logic              csr_link_we,
  output logic [3:0]        csr_link_mask,
  output logic [7:0]        csr_link_addr,
  output logic [31:0]       csr_link_wdata,
  output logic              csr_ctxa_req,
  output logic              csr_ctxa_we,
  output logic [7:0]        csr_ctxa_addr,
  output logic [31:0]       csr_ctxa_wdata,
  output logic              csr_ctxb_req,
  output logic              csr_ctxb_we,
  output logic [7:0]        csr_ctxb_addr,
  output logic [31:0]       csr_ctxb_wdata,
  output logic              csr_ctxt_req,
  output logic              csr_ctxt_we,
  output logic [7:0]        csr_ctxt_addr,
  output logic [31:0]       csr_ctxt_wdata,

  output logic              cal_write,
  output logic [5:0]        cal_addr,
  output logic [8:0]        cal_wdata,
  input  logic [8:0]        cal_rdata,

  output logic              rx_enable,
  output logic              tx_enable,
  output logic [3:0][7:0]   vpi,
  output logic [3:0][15:0]  vci_base,
  output logic [8:0]        rx_quota,
  output logic [8:0]        tx_quota,
  output logic [3:0][8:0]   phy_limit,
  output logic [2:0]        timeout_limit,
  output logic [15:0]       timeout_tick,

  input  logic              rx_cells_event,
  input  logic              rx_frames_event,
  input  logic              rx_crc_err_event,
  input  logic              rx_len_err_event,
  input  logic              rx_abort_event,
  input  logic              rx_timeout_event,
  input  logic              rx_oversize_event,
  input  logic              rx_drop_err_event,
  input  logic              rx_drop_vc_event,
  input  logic              rx_drop_off_event,
  input  logic              rx_drop_buf_event,
  input  logic              rx_drop_reset_event,
  input  logic              tx_cells_event,
  input  logic              tx_packets_event,
  input  logic              tx_drop_off_event,
  input  logic              tx_drop_long_event,
  input  logic              tx_drop_buf_event,
  input  logic              tx_drop_orphan_event,
  input  logic              tx_drop_reset_event,
  input  logic              fr_frames_event,
  input  logic              fr_drop_reset_event
);

  localparam logic [31:0] BLOCK_ID = 32'h0000_5A55;
  localparam int COUNTERS = 21;
  localparam logic [5:0] PHASE_READ_REQUEST = 6'd40;
  localparam logic [5:0] PHASE_REGISTER_READ = 6'd41;
  localparam logic [5:0] PHASE_TABLE_DATA = 6'd43;
  localparam logic [5:0] PHASE_WRITE = 6'd44;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_ACTIVE,
    ACCESS_DONE
  } access_state_t;

  logic                  request;
  logic                  done;
  logic                  host_idle;
  logic                  host_wait;
  logic                  issue;
  logic                  core_released;
  logic                  status_rst_n;
  logic [10:0]           hold_addr;
  logic [31:0]           hold_wdata;
  logic                  hold_write;
  logic                  hold_clk;
  logic                  read_data_clk;
  logic                  ready_synced;
  logic                  busy_synced;
  logic                  ack_synced;

  access_state_t         access_state;
  logic                  request_synced;
  logic                  accept;
  logic                  access_busy;
  logic                  access_ack;
  logic [10:0]           access_addr;
  logic [31:0]           access_wdata;
  logic                  access_write;
  logic                  access_clk;
  logic [31:0]           read_data;
  logic                  read_data_load;
  logic                  result_clk;

  logic                  start;
  logic                  active;
  logic                  register_space;
  logic                  calendar_space;
  logic                  ctxa_space;
  logic                  ctxb_space;
  logic                  ctxt_space;
  logic                  link_space;
  logic                  counter_space;
  logic [7:0]            table_index;
  logic                  register_read;
  logic                  table_read;
  logic                  table_write;
  logic                  register_write;
  logic [31:0]           register_value;
  logic [31:0]           table_value;
  logic [15:0]           register_load;
  logic [15:0]           register_clk;

  logic [COUNTERS-1:0]   events;
  logic [31:0][15:0]     counters;

  // host side
  // The core's status is also cleared at once by the core reset, through a
  // reset released in reg_clk, so an acknowledge or readiness that the reset
  // has cleared in the core is never taken from the synchronizer. The core
  // status is low from the assertion until the end of the initialization
  // pass, so the synchronizer's flops are low when that reset is released.
  reset_sync core_peer_reset (
    .clk(reg_clk),
    .arst_n(core_peer_rst_n),
    .test_mode(test_mode),
    .rst_n(core_released)
  );

  assign status_rst_n = reg_rst_n && core_released;

  sync_2ff #(
    .WIDTH(3)
  ) core_status_sync (
    .clk(reg_clk),
    .rst_n(status_rst_n),
    .d({core_ready, access_busy, access_ack}),
    .q({ready_synced, busy_synced, ack_synced})
  );

  // The handshake is held in two flops, request and done (csr_ack), and every
  // step changes one of them: idle (0,0), wait (1,0), acknowledged (1,1),
  // done (0,1). The synchronized status, which the core reset clears without
  // a reg_clk edge, decides only the step out of idle (request) and the step
  // out of wait (done), so each decision is taken by one flop and the two
  // flops never disagree about an access.
  assign host_idle = !request && !done;
  assign host_wait = request && !done;
  assign issue = host_idle && csr_req && ready_synced && !busy_synced && !ack_synced;

  // The hold registers load at every edge of idle with a request, so the
  // access that request starts always carries the values of the edge that
  // raised it. The core reads them only while request is high.
  clock_gate hold_gate (
    .clk(reg_clk),
    .enable(host_idle && csr_req),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= csr_addr;
    hold_wdata <= csr_wdata;
    hold_write <= csr_write;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      if (host_idle) begin
        request <= issue;
      end else if (done) begin
        request <= 1'b0;
      end
      if (host_wait) begin
        done <= ack_synced && ready_synced;
      end else if (!request && !csr_req) begin
        done <= 1'b0;
      end
    end
  end

  assign csr_ack = done;

  // Read data loads at every edge of wait, so its last load is the one at
  // the edge that raises done. The core holds it from before its acknowledge.
  clock_gate read_data_gate (
    .clk(reg_clk),
    .enable(host_wait),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    csr_rdata <= read_data;
  end

  sync_2ff request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_synced)
  );

  assign accept = (access_state == ACCESS_IDLE) && request_synced && core_ready;
  assign start = (access_state == ACCESS_WAIT) && (phase == PHASE_READ_REQUEST);
  assign active = (access_state == ACCESS_ACTIVE);

  clock_gate access_gate (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
    access_write <= hold_write;
  end

  // Busy covers the whole access, so a host reset in the middle cannot let a
  // new request meet the acknowledge of the old one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_state <= ACCESS_IDLE;
      access_busy <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (accept) begin
            access_state <= ACCESS_WAIT;
            access_busy <= 1'b1;
          end
        end
        ACCESS_WAIT: begin
          if (start) begin
            access_state <= ACCESS_ACTIVE;
          end
        end
        ACCESS_ACTIVE: begin
          if (phase == PHASE_WRITE) begin
            access_state <= ACCESS_DONE;
            access_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_synced) begin
            access_state <= ACCESS_IDLE;
            access_busy <= 1'b0;
            access_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // address decode
  assign register_space = (access_addr[10:8] == 3'd0);
  assign ctxa_space = (access_addr[10:8] == 3'd1);
  assign ctxb_space = (access_addr[10:8] == 3'd2);
  assign ctxt_space = (access_addr[10:8] == 3'd3);
  assign link_space = (access_addr[10:8] == 3'd4);
  assign calendar_space = (access_addr[10:6] == 5'b10100);
  assign counter_space = register_space && (access_addr[7:5] == 3'b010);
  assign table_index = access_addr[7:0];
  assign table_read = ctxa_space || ctxb_space || ctxt_space || link_space;

  // table access
  assign csr_link_req = start && link_space && !access_write;
  assign csr_link_we = 1'b0;
  assign csr_link_mask = 4'h0;
  assign csr_link_addr = csr_link_req ? table_index : 8'd0;
  assign csr_link_wdata = 32'h0;

  assign csr_ctxa_req = start && ctxa_space && !access_write;
  assign csr_ctxa_we = 1'b0;
  assign csr_ctxa_addr = csr_ctxa_req ? table_index : 8'd0;
  assign csr_ctxa_wdata = 32'h0;

  // configuration bits are merged into the word read at the start of the window
  assign table_write = active && access_write && (phase == PHASE_TABLE_DATA);

  assign csr_ctxb_req = (start || table_write) && ctxb_space;
  assign csr_ctxb_we = table_write && ctxb_space;
  assign csr_ctxb_addr = csr_ctxb_req ? table_index : 8'd0;
  assign csr_ctxb_wdata = csr_ctxb_we ? {ctxb_q[31:29], access_wdata[28:24], ctxb_q[23:0]} : 32'h0;

  assign csr_ctxt_req = (start || table_write) && ctxt_space;
  assign csr_ctxt_we = table_write && ctxt_space;
  assign csr_ctxt_addr = csr_ctxt_req ? table_index : 8'd0;
  assign csr_ctxt_wdata = csr_ctxt_we ? {access_wdata[31], ctxt_q[30:0]} : 32'h0;

  always_comb begin
    case (access_addr[10:8])
      3'd1: table_value = ctxa_q;
      3'd2: table_value = ctxb_q;
      3'd3: table_value = ctxt_q;
      default: table_value = link_q;
    endcase
  end

  // calendar
  assign cal_addr = access_addr[5:0];
  assign cal_wdata = access_wdata[8:0];
  assign cal_write = active && access_write && calendar_space && (phase == PHASE_WRITE);

  // register read
  always_comb begin
    register_value = 32'h0;
    if (counter_space) begin
      register_value = {16'd0, counters[access_addr[4:0]]};
    end else if (calendar_space) begin
      register_value = {23'd0, cal_rdata};
    end else if (register_space) begin
      case (access_addr[7:0])
        8'h00: register_value = BLOCK_ID;
        8'h01: register_value = {30'd0, tx_enable, rx_enable};
        8'h02: register_value = {15'd0, core_ready, 7'd0, free_count};
        8'h04, 8'h05, 8'h06, 8'h07: register_value = {24'd0, vpi[access_addr[1:0]]};
        8'h08, 8'h09, 8'h0A, 8'h0B: register_value = {16'd0, vci_base[access_addr[1:0]]};
        8'h0C: register_value = {23'd0, rx_quota};
        8'h0D: register_value = {23'd0, tx_quota};
        8'h0E: register_value = {23'd0, rx_used};
        8'h0F: register_value = {23'd0, tx_used};
        8'h10, 8'h11, 8'h12, 8'h13: register_value = {23'd0, phy_limit[access_addr[1:0]]};
        8'h14, 8'h15, 8'h16, 8'h17: register_value = {23'd0, phy_used[access_addr[1:0]]};
        8'h18: register_value = {timeout_tick, 13'd0, timeout_limit};
        default: begin
          if (access_addr[7:4] == 4'h2) begin
            register_value = {23'd0, queue_count[access_addr[3:0]]};
          end
        end
      endcase
    end
  end

  // read result, held while the acknowledge is up
  assign register_read = active && (phase == PHASE_REGISTER_READ);
  assign read_data_load = register_read || (active && table_read && (phase == PHASE_TABLE_DATA));

  clock_gate result_gate (
    .clk(core_clk),
    .enable(read_data_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    read_data <= register_read ? register_value : table_value;
  end

  // configuration registers
  assign register_write = active && access_write && register_space && (phase == PHASE_WRITE);

  always_comb begin
    register_load = 16'd0;
    if (register_write) begin
      case (access_addr[7:0])
        8'h01: register_load[0] = 1'b1;
        8'h04, 8'h05, 8'h06, 8'h07: register_load[4'd1 + 4'(access_addr[1:0])] = 1'b1;
        8'h08, 8'h09, 8'h0A, 8'h0B: register_load[4'd5 + 4'(access_addr[1:0])] = 1'b1;
        8'h0C: register_load[9] = 1'b1;
        8'h0D: register_load[10] = 1'b1;
        8'h10, 8'h11, 8'h12, 8'h13: register_load[4'd11 + 4'(access_addr[1:0])] = 1'b1;
        8'h18: register_load[15] = 1'b1;
        default: register_load = 16'd0;
      endcase
    end
  end

  // The gates also open while reset is asserted. A reset that is already low
  // at power-up has no falling edge, so without a clock the reset value would
  // never reach these registers in simulation.
  for (genvar index = 0; index < 16; index++) begin : gen_register_gate
    clock_gate register_gate (
      .clk(core_clk),
      .enable(register_load[index] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(register_clk[index])
    );
  end

  always_ff @(posedge register_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_enable <= 1'b0;
      tx_enable <= 1'b0;
    end else begin
      rx_enable <= access_wdata[0];
      tx_enable <= access_wdata[1];
    end
  end

  for (genvar phy = 0; phy < 4; phy++) begin : gen_phy_register
    logic [7:0]  vpi_value;
    logic [15:0] vci_base_value;
    logic [8:0]  phy_limit_value;

    always_ff @(posedge register_clk[1+phy] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        vpi_value <= 8'd0;
      end else begin
        vpi_value <= access_wdata[7:0];
      end
    end

    always_ff @(posedge register_clk[5+phy] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        vci_base_value <= 16'd0;
      end else begin
        vci_base_value <= access_wdata[15:0];
      end
    end

    always_ff @(posedge register_clk[11+phy] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        phy_limit_value <= 9'd32;
      end else begin
        phy_limit_value <= access_wdata[8:0];
      end
    end

    assign vpi[phy] = vpi_value;
    assign vci_base[phy] = vci_base_value;
    assign phy_limit[phy] = phy_limit_value;
  end

  always_ff @(posedge register_clk[9] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_quota <= 9'd128;
    end else begin
      rx_quota <= access_wdata[8:0];
    end
  end

  always_ff @(posedge register_clk[10] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_quota <= 9'd128;
    end else begin
      tx_quota <= access_wdata[8:0];
    end
  end

  always_ff @(posedge register_clk[15] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeout_limit <= 3'd0;
      timeout_tick <= 16'd0;
    end else begin
      timeout_limit <= access_wdata[2:0];
      timeout_tick <= access_wdata[31:16];
    end
  end

  // statistics
  assign events = {
    fr_drop_reset_event,
    fr_frames_event,
    tx_drop_reset_event,
    tx_drop_orphan_event,
    tx_drop_buf_event,
    tx_drop_long_event,
    tx_drop_off_event,
    tx_packets_event,
    tx_cells_event,
    rx_drop_reset_event,
    rx_drop_buf_event,
    rx_drop_off_event,
    rx_drop_vc_event,
    rx_drop_err_event,
    rx_oversize_event,
    rx_timeout_event,
    rx_abort_event,
    rx_len_err_event,
    rx_crc_err_event,
    rx_frames_event,
    rx_cells_event
  };

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clk;
    logic [15:0] count;

    clock_gate counter_gate (
      .clk(core_clk),
      .enable(events[index] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counters[index] = count;
  end

  assign counters[31:COUNTERS] = '0;

endmodule

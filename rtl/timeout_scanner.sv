module timeout_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [5:0]  phase,

  // configuration
  input  logic [2:0]  timeout_limit,
  input  logic [15:0] timeout_tick,

  // buffer manager
  input  logic [31:0] ctxb_q,
  output logic        to_ctxb_req,
  output logic        to_ctxb_we,
  output logic [7:0]  to_ctxb_addr,
  output logic [31:0] to_ctxb_wdata,
  output logic        to_free,
  output logic [7:0]  to_free_head,
  output logic [7:0]  to_free_tail,
  output logic [8:0]  to_free_count,
  output logic        to_free_tx,
  output logic [1:0]  to_free_phy,

  output logic [2:0]  tick_count,
  output logic        rx_timeout_event
);

  logic [7:0]  scan_vc;
  logic [15:0] period_count;
  logic        scan_read;
  logic [2:0]  age;
  logic        stale;

  // tick every (timeout_tick + 1) passes over the 256 VCs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_vc <= 8'd0;
      period_count <= 16'd0;
      tick_count <= 3'd0;
    end else if (core_ready && phase == 6'd47) begin
      scan_vc <= scan_vc + 8'd1;
      if (scan_vc == 8'hFF) begin
        if (period_count >= timeout_tick) begin
          period_count <= 16'd0;
          tick_count <= tick_count + 3'd1;
        end else begin
          period_count <= period_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_read <= 1'b0;
    else if (phase == 6'd35)
      scan_read <= core_ready && timeout_limit != 3'd0;
    else if (phase == 6'd39)
      scan_read <= 1'b0;
  end

  assign age = tick_count - ctxb_q[31:29];
  assign stale = scan_read && timeout_limit != 3'd0 && ctxb_q[23:16] != 8'd0 && age > timeout_limit;

  // pin 36 read, pin 39 write and free
  always_comb begin
    to_ctxb_req = 1'b0;
    to_ctxb_we = 1'b0;
    to_ctxb_addr = 8'd0;
    to_ctxb_wdata = 32'd0;
    to_free = 1'b0;
    to_free_head = 8'd0;
    to_free_tail = 8'd0;
    to_free_count = 9'd0;
    if (phase == 6'd35 && core_ready && timeout_limit != 3'd0) begin
      to_ctxb_req = 1'b1;
      to_ctxb_addr = scan_vc;
    end
    if (phase == 6'd38 && stale) begin
      to_ctxb_req = 1'b1;
      to_ctxb_we = 1'b1;
      to_ctxb_addr = scan_vc;
      to_ctxb_wdata = {ctxb_q[31:24], 24'd0};
      to_free = 1'b1;
      to_free_head = ctxb_q[7:0];
      to_free_tail = ctxb_q[15:8];
      to_free_count = {1'b0, ctxb_q[23:16]};
    end
  end

  assign to_free_tx = 1'b0;
  assign to_free_phy = 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_timeout_event <= 1'b0;
    else
      rx_timeout_event <= phase == 6'd38 && stale;
  end

endmodule

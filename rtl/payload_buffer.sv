module payload_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bank_req,
  input  logic         bank_we,
  input  logic [8:0]   bank_addr,
  input  logic [191:0] bank_wdata,
  output logic [191:0] bank_q
);

  logic         pin_req;
  logic         pin_we;
  logic         read_pending;
  logic [8:0]   pin_addr;
  logic [191:0] pin_wdata;
  logic [191:0] read_data;
  logic         address_clk;
  logic         write_clk;
  logic         capture_clk;

  // request beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_req <= 1'b0;
      pin_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      pin_req <= bank_req;
      pin_we <= bank_we;
      read_pending <= pin_req & ~pin_we;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (bank_req),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    pin_addr <= bank_addr;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bank_req & bank_we),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pin_wdata <= bank_wdata;
  end

  // banks, bank j on row bits 191-32j down
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_512x32 u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (pin_req),
      .write_enable (pin_we),
      .write_mask   (4'hF),
      .address      (pin_addr),
      .write_data   (pin_wdata[191-32*bank -: 32]),
      .read_data    (read_data[191-32*bank -: 32])
    );
  end

  // capture straight from the macro pins, one cycle after the read's pin cycle
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bank_q <= read_data;
  end

endmodule

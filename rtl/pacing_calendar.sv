module pacing_calendar (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [5:0] slot_index,
  output logic [7:0] slot_vc,
  output logic       slot_enable,

  input  logic       cal_write,
  input  logic [5:0] cal_addr,
  input  logic [8:0] cal_wdata,
  output logic [8:0] cal_rdata
);

  logic [63:0][8:0] entries;

  for (genvar slot = 0; slot < 64; slot++) begin : gen_entry
    logic       entry_clk;
    logic [8:0] entry;

    // open during reset as well, so a reset held from power-up still clears the entry
    clock_gate entry_gate (
      .clk(clk),
      .enable((cal_write && (cal_addr == 6'(slot))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 9'd0;
      end else begin
        entry <= cal_wdata;
      end
    end

    assign entries[slot] = entry;
  end

  assign slot_enable = entries[slot_index][8];
  assign slot_vc = entries[slot_index][7:0];
  assign cal_rdata = entries[cal_addr];

endmodule

module utopia_rx #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_ready,

  input  logic [15:0]                       utp_rx_data,
  input  logic                              utp_rx_soc,
  input  logic                              utp_rx_prty,
  input  logic                              utp_rx_clav,
  output logic                              utp_rx_enb_n,
  output logic [4:0]                        utp_rx_addr,

  output logic                              wr_en,
  output logic [19:0]                       wr_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]   wr_free,
  input  logic                              wr_flushing
);

  localparam int CELL_WORDS = 27;
  localparam logic [4:0] NULL_ADDRESS = 5'd31;

  typedef enum logic [1:0] {
    POLL,
    SELECT,
    TRANSFER
  } state_t;

  state_t      state;
  logic [4:0]  address;
  logic        address_is_poll;
  logic [1:0]  poll_counter;
  logic [1:0]  poll_phy;
  logic        poll_pending;
  logic [3:0]  cell_available;
  logic [1:0]  last_phy;
  logic        enable_n;
  logic [4:0]  enable_count;
  logic [5:0]  words_owed;

  logic        enable_taken;
  logic        enable_first;
  logic [1:0]  enable_phy;
  logic        word_valid;
  logic        word_first;
  logic [1:0]  word_phy;
  logic [15:0] word_data;
  logic        word_soc;
  logic        word_prty;
  logic        cell_kept;
  logic        ready;

  logic [1:0]  candidate;
  logic        candidate_found;
  logic        room;
  logic        cell_end;
  logic        select;
  logic        word_error;
  logic        word_kept;

  assign utp_rx_enb_n = enable_n;
  assign utp_rx_addr = address;

  // round robin from the PHY after the one served last
  always_comb begin
    candidate = last_phy;
    candidate_found = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (cell_available[2'(last_phy + offset)]) begin
        candidate = 2'(last_phy + offset);
        candidate_found = 1'b1;
      end
    end
  end

  // Room counts the words of the cell in progress that are not yet in the
  // FIFO, so a back-to-back cell is only selected when both fit.
  assign room = {1'b0, wr_free} >= 7'(CELL_WORDS) + 7'(words_owed);
  assign cell_end = (state == TRANSFER) && (enable_count == 5'(CELL_WORDS));
  assign select = ((state == POLL) || cell_end) && candidate_found && room && ready;

  // The core reset clears core_ready without an edge of clk, so it is taken
  // by this one flop, and everything else here sees it at an edge. A PHY
  // whose address went out at the edge that took the reset is not enabled:
  // the select step falls back to polling.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready;
    end
  end

  // cell sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= POLL;
      last_phy <= 2'd3;
      enable_n <= 1'b1;
      enable_count <= '0;
    end else begin
      if (select) begin
        last_phy <= candidate;
      end
      case (state)
        POLL: begin
          if (select) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (ready) begin
            state <= TRANSFER;
            enable_n <= 1'b0;
            enable_count <= 5'd1;
          end else begin
            state <= POLL;
          end
        end
        default: begin
          if (cell_end) begin
            state <= select ? SELECT : POLL;
            enable_n <= 1'b1;
            enable_count <= '0;
          end else begin
            enable_count <= enable_count + 1'b1;
          end
        end
      endcase
    end
  end

  // address: the chosen PHY for one edge, else the next poll
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= NULL_ADDRESS;
      address_is_poll <= 1'b0;
      poll_counter <= '0;
    end else if (select) begin
      address <= {3'b000, candidate};
      address_is_poll <= 1'b0;
    end else begin
      address <= {3'b000, poll_counter};
      address_is_poll <= 1'b1;
      poll_counter <= poll_counter + 1'b1;
    end
  end

  // poll results
  // A poll of the chosen PHY that the PHY answered before it saw the enable
  // still shows the cell being taken, so it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_phy <= '0;
      poll_pending <= 1'b0;
      cell_available <= '0;
    end else begin
      poll_phy <= address[1:0];
      poll_pending <= address_is_poll && !(select && (address[1:0] == candidate));
      if (poll_pending) begin
        cell_available[poll_phy] <= utp_rx_clav;
      end
      if (select) begin
        cell_available[candidate] <= 1'b0;
      end
    end
  end

  // words owed to the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_owed <= '0;
    end else begin
      words_owed <= words_owed + (((state == SELECT) && ready) ? 6'(CELL_WORDS) : 6'd0) - (word_valid ? 6'd1 : 6'd0);
    end
  end

  // word tracking, one edge after each enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_taken <= 1'b0;
      enable_first <= 1'b0;
      enable_phy <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_phy <= '0;
      cell_kept <= 1'b0;
    end else begin
      enable_taken <= !enable_n;
      enable_first <= (enable_count == 5'd1);
      enable_phy <= last_phy;
      word_valid <= enable_taken;
      word_first <= enable_first;
      word_phy <= enable_phy;
      if (word_valid) begin
        cell_kept <= word_kept;
      end
    end
  end

  // input capture
  always_ff @(posedge clk) begin
    word_data <= utp_rx_data;
    word_soc <= utp_rx_soc;
    word_prty <= utp_rx_prty;
  end

  // checks and push
  // The core's readiness is judged once a cell, at its first word, so the FIFO
  // holds whole cells only. A flush refuses the rest of the cell as well.
  assign word_error = !(^{word_data, word_prty}) || (word_soc != word_first);
  assign word_kept = (word_first ? ready : cell_kept) && !wr_flushing;
  assign wr_en = word_valid && word_kept;
  assign wr_data = {word_error, word_first, word_phy, word_data};

endmodule

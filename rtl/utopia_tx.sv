module utopia_tx #(
  parameter int FIFO_DEPTH = 48
) (
  input  logic                              clk,
  input  logic                              rst_n,

  output logic [15:0]                       utp_tx_data,
  output logic                              utp_tx_soc,
  output logic                              utp_tx_prty,
  output logic                              utp_tx_enb_n,
  output logic [4:0]                        utp_tx_addr,
  input  logic                              utp_tx_clav,

  output logic                              rd_en,
  input  logic [18:0]                       rd_data,
  input  logic [$clog2(FIFO_DEPTH+1)-1:0]   rd_count,
  output logic                              rd_flush_hold,

  output logic [3:0]                        phy_room,
  output logic [3:0]                        phy_done
);

  localparam int CELL_WORDS = 27;
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [4:0] NULL_ADDRESS = 5'd31;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    SEND,
    LAST
  } state_t;

  typedef enum logic [1:0] {
    NO_POLL,
    POLL,
    REPOLL
  } poll_kind_t;

  state_t      state;
  logic [4:0]  address;
  poll_kind_t  address_kind;
  logic [1:0]  poll_counter;
  logic [1:0]  poll_phy;
  poll_kind_t  poll_kind;
  logic [3:0]  busy;
  logic [1:0]  target_phy;
  logic [4:0]  word_count;
  logic        enable_n;
  logic        repoll_pending;
  logic [1:0]  repoll_phy;
  logic        done_first;
  logic        done_second;
  logic [1:0]  done_first_phy;
  logic [1:0]  done_second_phy;

  logic [1:0]  head_phy;
  logic        start;

  assign utp_tx_enb_n = enable_n;
  assign utp_tx_addr = address;
  assign head_phy = rd_data[17:16];
  assign start = ((state == IDLE) || (state == LAST)) && (rd_count >= COUNT_WIDTH'(CELL_WORDS)) && phy_room[head_phy];
  assign rd_en = (state == SELECT) || (state == SEND);
  assign rd_flush_hold = (state == SELECT) || (state == SEND);

  // cell sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target_phy <= '0;
      word_count <= '0;
      enable_n <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
            target_phy <= head_phy;
          end
        end
        SELECT: begin
          state <= SEND;
          enable_n <= 1'b0;
          word_count <= 5'd1;
        end
        SEND: begin
          word_count <= word_count + 1'b1;
          if (word_count == 5'(CELL_WORDS - 1)) begin
            state <= LAST;
          end
        end
        default: begin
          enable_n <= 1'b1;
          if (start) begin
            state <= SELECT;
            target_phy <= head_phy;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // word output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      utp_tx_soc <= 1'b0;
    end else if (rd_en) begin
      utp_tx_soc <= rd_data[18];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      utp_tx_data <= rd_data[15:0];
      utp_tx_prty <= ~^rd_data[15:0];
    end
  end

  // address: select, then the repoll after a cell, then round robin polling
  // The repoll is sampled after the last word, or one edge later when a select
  // takes that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= NULL_ADDRESS;
      address_kind <= NO_POLL;
      poll_counter <= '0;
      repoll_pending <= 1'b0;
      repoll_phy <= '0;
    end else begin
      if (state == LAST) begin
        repoll_phy <= target_phy;
      end
      repoll_pending <= (state == LAST) && start;
      if (start) begin
        address <= {3'b000, head_phy};
        address_kind <= NO_POLL;
      end else if (state == LAST) begin
        address <= {3'b000, target_phy};
        address_kind <= REPOLL;
      end else if (repoll_pending) begin
        address <= {3'b000, repoll_phy};
        address_kind <= REPOLL;
      end else begin
        address <= {3'b000, poll_counter};
        address_kind <= POLL;
        poll_counter <= poll_counter + 1'b1;
      end
    end
  end

  // poll results
  // A busy PHY has a cell in the FIFO or on the bus. Its room is cleared when
  // the cell is chosen and taken only from the poll after its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_phy <= '0;
      poll_kind <= NO_POLL;
      phy_room <= '0;
      busy <= '0;
    end else begin
      poll_phy <= address[1:0];
      poll_kind <= address_kind;
      if ((poll_kind == POLL) && !busy[poll_phy]) begin
        phy_room[poll_phy] <= utp_tx_clav;
      end
      if (poll_kind == REPOLL) begin
        phy_room[poll_phy] <= utp_tx_clav;
        busy[poll_phy] <= 1'b0;
      end
      if (start) begin
        phy_room[head_phy] <= 1'b0;
        busy[head_phy] <= 1'b1;
      end
    end
  end

  // done toggle, two edges after the room update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_first <= 1'b0;
      done_second <= 1'b0;
      done_first_phy <= '0;
      done_second_phy <= '0;
      phy_done <= '0;
    end else begin
      done_first <= (poll_kind == REPOLL);
      done_first_phy <= poll_phy;
      done_second <= done_first;
      done_second_phy <= done_first_phy;
      if (done_second) begin
        phy_done[done_second_phy] <= !phy_done[done_second_phy];
      end
    end
  end

endmodule

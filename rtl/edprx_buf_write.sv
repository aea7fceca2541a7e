module edprx_buf_write
  import edprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_seen,
  input  logic         realign,
  input  logic [8:0]   rd_gray,
  input  logic         ready,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [15:0]  word_marker,
  output logic [4:0]   mem_wr_en,
  output logic [39:0]  mem_wr_addr,
  output logic [143:0] mem_wr_data,
  output logic [8:0]   wr_gray,
  output logic         live,
  output logic         hold,
  output logic         overflow
);

  typedef enum logic [1:0] {
    CLEAR,
    HOLD,
    DROP,
    WRITE
  } state_t;

  state_t       state_q;
  state_t       state_d;
  logic         realign_seen;
  logic [8:0]   rd_gray_seen;
  logic [8:0]   rd_ptr_d;
  logic [8:0]   rd_ptr_q;
  logic [8:0]   wr_ptr_q;
  logic         full;
  logic         write;
  logic         drop_full;
  logic [1:0]   clear_count_q;
  logic         live_q;
  logic [1:0]   hold_wait_q;
  logic         hold_q;
  logic         realign_armed_q;
  logic         overflow_q;
  logic [4:0]   wr_en_q;
  logic [7:0]   wr_addr_q [5];
  logic [143:0] wr_data_q;
  logic         written_q;
  logic [8:0]   written_ptr_q;
  logic [8:0]   wr_gray_q;

  // crossings from the read side
  edprx_sync #(.W(1)) u_realign_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (realign),
    .q     (realign_seen)
  );

  edprx_sync #(.W(9)) u_rd_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rd_ptr_d[i] = ^(rd_gray_seen >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q <= '0;
    end else begin
      rd_ptr_q <= rd_ptr_d;
    end
  end

  // admission
  assign full = (wr_ptr_q[8] != rd_ptr_q[8]) && (wr_ptr_q[7:0] == rd_ptr_q[7:0]);

  always_comb begin
    write = 1'b0;
    drop_full = 1'b0;
    if (word_valid && !clear_seen && !realign_seen) begin
      if (state_q == WRITE || (state_q == DROP && word_marker[MARK_FRAME_START])) begin
        write = !full;
        drop_full = full;
      end
    end
  end

  // writer state
  always_comb begin
    state_d = state_q;
    if (clear_seen && live_q) begin
      state_d = CLEAR;
    end else begin
      case (state_q)
        CLEAR: begin
          if (live_q && !clear_seen) begin
            state_d = HOLD;
          end
        end
        HOLD: begin
          if (realign_armed_q && !realign_seen && ready) begin
            state_d = DROP;
          end
        end
        DROP: begin
          if (realign_seen || drop_full) begin
            state_d = HOLD;
          end else if (write) begin
            state_d = WRITE;
          end
        end
        default: begin
          if (realign_seen || drop_full) begin
            state_d = HOLD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      wr_ptr_q <= '0;
      clear_count_q <= '0;
      live_q <= 1'b0;
      hold_wait_q <= '0;
      hold_q <= 1'b0;
      realign_armed_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      state_q <= state_d;
      overflow_q <= drop_full;

      if (state_d == CLEAR) begin
        wr_ptr_q <= '0;
      end else if (write) begin
        wr_ptr_q <= wr_ptr_q + 9'd1;
      end

      // live rises two cycles after the published pointer is zero
      if (state_d == CLEAR && state_q != CLEAR) begin
        live_q <= 1'b0;
        clear_count_q <= '0;
      end else if (state_q == CLEAR && clear_seen) begin
        if (clear_count_q == 2'd2) begin
          live_q <= 1'b1;
        end else begin
          clear_count_q <= clear_count_q + 2'd1;
        end
      end

      // hold rises once the last write is published
      if (state_d == HOLD) begin
        hold_wait_q <= {hold_wait_q[0], 1'b1};
      end else begin
        hold_wait_q <= '0;
      end
      hold_q <= (state_d == HOLD) && hold_wait_q[1];

      // a realignment must be seen in HOLD before the writer may leave it
      if (state_d != HOLD) begin
        realign_armed_q <= 1'b0;
      end else if (realign_seen) begin
        realign_armed_q <= 1'b1;
      end
    end
  end

  // bank pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= '0;
      for (int b = 0; b < 5; b++) begin
        wr_addr_q[b] <= '0;
      end
      written_q <= 1'b0;
      written_ptr_q <= '0;
    end else begin
      wr_en_q <= {5{write}};
      if (write) begin
        for (int b = 0; b < 5; b++) begin
          wr_addr_q[b] <= wr_ptr_q[7:0];
        end
      end
      written_q <= wr_en_q[4];
      written_ptr_q <= wr_ptr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_data_q <= {word_marker, word_data};
    end
  end

  // published pointer, one cycle after the SRAM edge
  // no reset: it must stay frozen through a domain reset until the read
  // side asks for it to be cleared
  always_ff @(posedge clk) begin
    if (clear_seen) begin
      wr_gray_q <= '0;
    end else if (written_q) begin
      wr_gray_q <= written_ptr_q ^ (written_ptr_q >> 1);
    end
  end

  assign mem_wr_en = wr_en_q;
  assign mem_wr_data = wr_data_q;
  assign wr_gray = wr_gray_q;
  assign live = live_q;
  assign hold = hold_q;
  assign overflow = overflow_q;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      mem_wr_addr[8*b +: 8] = wr_addr_q[b];
    end
  end

endmodule

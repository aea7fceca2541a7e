module edprx_buf_read
  import edprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_valid,
  input  logic         enable,
  input  logic [7:0]   skew,
  input  logic         live_a,
  input  logic         hold_a,
  input  logic [8:0]   wr_gray_a,
  output logic         clear_a,
  output logic [8:0]   rd_gray_a,
  input  logic         live_b,
  input  logic         hold_b,
  input  logic [8:0]   wr_gray_b,
  output logic         clear_b,
  output logic [8:0]   rd_gray_b,
  output logic [1:0]   realign,
  output logic [9:0]   mem_rd_en,
  output logic [79:0]  mem_rd_addr,
  input  logic [127:0] mem_rd_data_a,
  input  logic [15:0]  mem_rd_marker_a,
  input  logic [127:0] mem_rd_data_b,
  input  logic [15:0]  mem_rd_marker_b,
  output logic         wf_push,
  output logic [255:0] wf_data,
  output logic [15:0]  wf_marker,
  output logic         flush,
  input  logic         wf_pop,
  output logic         run,
  output logic         realign_step,
  output logic         mismatch_step
);

  typedef enum logic [2:0] {
    DOWN,
    REQUEST,
    FLUSH,
    ARM,
    START,
    RUN,
    HALF_REQUEST,
    HALF_FLUSH
  } state_t;

  state_t         state_q;
  state_t         state_d;
  logic           up_a;
  logic           up_b;
  logic           hold_seen_a;
  logic           hold_seen_b;
  logic           hold_prev_a_q;
  logic           hold_prev_b_q;
  logic           hold_rise_a;
  logic           hold_rise_b;
  logic           lead_b_q;
  logic           lead_hold_seen;
  logic           other_hold_rise;
  logic           other_filled;
  logic           half_done_q;
  logic           filled_a;
  logic           filled_b;
  logic [127:0]   word_data_a;
  logic [127:0]   word_data_b;
  logic [15:0]    word_marker_a;
  // link B's byte count and error bits are not forwarded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]    word_marker_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           issue_d;
  logic           issue_q;
  logic [3:0]     valid_q;
  logic           pipe_empty;
  logic           idle;
  logic           flushing;
  logic           settled;
  logic           move_a;
  logic           move_b;
  logic [2:0]     flush_count_q;
  logic           flushed_q;
  logic           flush_q;
  logic [3:0]     credit_q;
  logic           skew_q;
  logic           lone;
  logic [8:0]     lone_count_q;
  logic           differ;
  logic           mismatch_q;
  logic           error;
  logic           realign_all;
  logic           realign_half;
  logic [1:0]     realign_q;
  logic           realign_step_q;
  logic           run_q;
  logic           push_q;
  logic [255:0]   push_data_q;
  logic [15:0]    push_marker_q;

  // halves
  edprx_buf_read_half u_half_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .live          (live_a),
    .hold          (hold_a),
    .wr_gray       (wr_gray_a),
    .issue_next    (issue_d),
    .issue         (issue_q),
    .idle          (idle),
    .move          (move_a),
    .up            (up_a),
    .hold_seen     (hold_seen_a),
    .filled        (filled_a),
    .clear         (clear_a),
    .rd_gray       (rd_gray_a),
    .mem_rd_en     (mem_rd_en[4:0]),
    .mem_rd_addr   (mem_rd_addr[39:0]),
    .mem_rd_data   (mem_rd_data_a),
    .mem_rd_marker (mem_rd_marker_a),
    .word_data     (word_data_a),
    .word_marker   (word_marker_a)
  );

  edprx_buf_read_half u_half_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .live          (live_b),
    .hold          (hold_b),
    .wr_gray       (wr_gray_b),
    .issue_next    (issue_d),
    .issue         (issue_q),
    .idle          (idle),
    .move          (move_b),
    .up            (up_b),
    .hold_seen     (hold_seen_b),
    .filled        (filled_b),
    .clear         (clear_b),
    .rd_gray       (rd_gray_b),
    .mem_rd_en     (mem_rd_en[9:5]),
    .mem_rd_addr   (mem_rd_addr[79:40]),
    .mem_rd_data   (mem_rd_data_b),
    .mem_rd_marker (mem_rd_marker_b),
    .word_data     (word_data_b),
    .word_marker   (word_marker_b)
  );

  // realignment errors
  assign differ = (word_marker_a[MARK_FRAME_END:MARK_FRAME_START] != word_marker_b[MARK_FRAME_END:MARK_FRAME_START])
               || (word_marker_a[15:MARK_LINE] != word_marker_b[15:MARK_LINE]);

  // same pointer view as the RUN decision, so the rule cannot fire a cycle into RUN
  assign lone = filled_a != filled_b;

  assign hold_rise_a = hold_seen_a && !hold_prev_a_q;
  assign hold_rise_b = hold_seen_b && !hold_prev_b_q;
  assign error = mismatch_q || skew_q || hold_rise_a || hold_rise_b;

  assign lead_hold_seen = lead_b_q ? hold_seen_b : hold_seen_a;
  assign other_hold_rise = lead_b_q ? hold_rise_a : hold_rise_b;
  assign other_filled = lead_b_q ? filled_a : filled_b;

  // read state
  always_comb begin
    state_d = state_q;
    if (!enable || !up_a || !up_b) begin
      state_d = DOWN;
    end else begin
      case (state_q)
        DOWN: begin
          if (ctl_valid && flushed_q) begin
            state_d = REQUEST;
          end
        end
        REQUEST: begin
          if (hold_seen_a && hold_seen_b) begin
            state_d = FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count_q == 3'd7) begin
            state_d = ARM;
          end
        end
        // A half alone before RUN took a frame start that the other writer missed, so only it
        // is realigned. Tried once, because short frames could otherwise bounce the halves.
        ARM: begin
          if (hold_rise_a || hold_rise_b) begin
            state_d = REQUEST;
          end else if (skew_q) begin
            state_d = (lone && !half_done_q) ? HALF_REQUEST : REQUEST;
          end else if (!hold_seen_a && !hold_seen_b) begin
            state_d = START;
          end
        end
        START: begin
          if (hold_rise_a || hold_rise_b) begin
            state_d = REQUEST;
          end else if (skew_q) begin
            state_d = (lone && !half_done_q) ? HALF_REQUEST : REQUEST;
          end else if (filled_a && filled_b) begin
            state_d = RUN;
          end
        end
        HALF_REQUEST: begin
          if (other_hold_rise || other_filled) begin
            state_d = REQUEST;
          end else if (lead_hold_seen) begin
            state_d = HALF_FLUSH;
          end
        end
        HALF_FLUSH: begin
          if (other_hold_rise || other_filled) begin
            state_d = REQUEST;
          end else if (flush_count_q == 3'd7) begin
            state_d = ARM;
          end
        end
        default: begin
          if (error) begin
            state_d = REQUEST;
          end
        end
      endcase
    end
  end

  assign realign_all = (state_d == DOWN) || (state_d == REQUEST) || (state_d == FLUSH);
  assign realign_half = (state_d == HALF_REQUEST) || (state_d == HALF_FLUSH);

  assign pipe_empty = !issue_q && (valid_q == '0);
  assign idle = (state_q == DOWN) && pipe_empty;

  // pointers move only once the writers' published pointers have settled
  assign flushing = (state_q == FLUSH) || (state_q == HALF_FLUSH);
  assign settled = flushing && (flush_count_q == 3'd3) && pipe_empty;
  assign move_a = settled && (state_q == FLUSH || !lead_b_q);
  assign move_b = settled && (state_q == FLUSH || lead_b_q);

  assign issue_d = (state_q == RUN) && filled_a && filled_b && (credit_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DOWN;
      hold_prev_a_q <= 1'b0;
      hold_prev_b_q <= 1'b0;
      lead_b_q <= 1'b0;
      half_done_q <= 1'b0;
      issue_q <= 1'b0;
      valid_q <= '0;
      flush_count_q <= '0;
      flushed_q <= 1'b0;
      flush_q <= 1'b0;
      credit_q <= 4'd8;
      skew_q <= 1'b0;
      lone_count_q <= '0;
      mismatch_q <= 1'b0;
      realign_q <= 2'b11;
      realign_step_q <= 1'b0;
      run_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      state_q <= state_d;
      hold_prev_a_q <= hold_seen_a;
      hold_prev_b_q <= hold_seen_b;

      // the half holding words alone is the one realigned by itself
      if (lone && (state_q == ARM || state_q == START)) begin
        lead_b_q <= filled_b;
      end
      if (state_d == REQUEST) begin
        half_done_q <= 1'b0;
      end else if (state_d == HALF_REQUEST) begin
        half_done_q <= 1'b1;
      end

      // read pipeline
      issue_q <= issue_d;
      valid_q <= {valid_q[2:0], issue_q};
      mismatch_q <= valid_q[3] && (state_q == RUN) && differ;
      push_q <= valid_q[3] && (state_q == RUN) && !differ && !mismatch_q;

      // flush
      if (flushing && (flush_count_q != 3'd3 || pipe_empty)) begin
        flush_count_q <= flush_count_q + 3'd1;
      end else if (!flushing) begin
        flush_count_q <= '0;
      end
      flush_q <= settled || (idle && !flushed_q);
      if (state_q == RUN) begin
        flushed_q <= 1'b0;
      end else if (flush_q) begin
        flushed_q <= 1'b1;
      end

      // credits
      if (flush_q) begin
        credit_q <= 4'd8;
      end else begin
        credit_q <= credit_q - {3'd0, issue_d} + {3'd0, wf_pop};
      end

      // one half waiting alone, counted in cycles so that frames shorter than the bound still pair up
      if (!lone) begin
        lone_count_q <= '0;
      end else if (lone_count_q != '1) begin
        lone_count_q <= lone_count_q + 9'd1;
      end
      skew_q <= lone && (lone_count_q > {1'b0, skew});

      realign_q <= {realign_all || (realign_half && lead_b_q), realign_all || (realign_half && !lead_b_q)};
      realign_step_q <= (state_d == REQUEST && state_q != REQUEST)
                     || (state_d == HALF_REQUEST && state_q != HALF_REQUEST);
      run_q <= (state_d == RUN);
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= {word_data_b, word_data_a};
    push_marker_q <= word_marker_a;
  end

  assign realign = realign_q;
  assign wf_push = push_q;
  assign wf_data = push_data_q;
  assign wf_marker = push_marker_q;
  assign flush = flush_q;
  assign run = run_q;
  assign realign_step = realign_step_q;
  assign mismatch_step = mismatch_q;

endmodule

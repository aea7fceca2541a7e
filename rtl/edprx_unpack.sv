module edprx_unpack
  import edprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] sym,
  input  logic         sym_valid,
  input  logic         sym_ready,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [15:0]  word_marker,
  output logic [2:0]   vote_errors,
  output logic         ready
);

  typedef enum logic [1:0] {
    HUNT,
    BLANK,
    ACTIVE,
    FILL
  } state_t;

  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_MARK,
    KIND_BE,
    KIND_FS,
    KIND_FE,
    KIND_OTHER
  } kind_t;

  kind_t      kind [4];
  logic [3:0] slot_vote_error;
  logic [3:0] slot_error;
  logic       blank_flag;

  logic       valid_1_q;
  logic       ready_1_q;
  kind_t      kind_1_q [4];
  logic [3:0] vote_error_1_q;
  logic [3:0] slot_error_1_q;
  logic [7:0] byte_1_q [4][4];
  logic       blank_flag_1_q;

  state_t     state_q;
  state_t     state_next;
  logic [3:0] keep;
  logic [3:0] unexpected;
  logic       line_end;
  logic       line_start;
  logic       armed_q;
  logic [7:0] line_count_q;
  logic [2:0] slot_errors;

  logic       valid_2_q;
  logic       ready_2_q;
  logic [3:0] keep_2_q;
  logic       line_end_2_q;
  logic       frame_end_2_q;
  logic       line_start_2_q;
  logic       frame_start_2_q;
  logic [7:0] line_2_q;
  logic [3:0] slot_error_2_q;
  logic [7:0] byte_2_q [4][4];

  logic [7:0] fresh [4][4];
  logic [3:0] fresh_error;
  logic [2:0] fresh_count;
  logic [7:0] merged [4][7];
  logic [6:0] merged_error;
  logic [2:0] total;
  logic       line_start_now;
  logic       frame_start_now;

  logic [7:0] part_q [4][3];
  logic [1:0] part_count_q;
  logic       part_error_q;
  logic [31:0] held_q [4];
  logic       held_valid_q;
  logic       held_error_q;
  logic       held_line_start_q;
  logic       held_frame_start_q;
  logic       tail_q;
  logic       tail_frame_end_q;
  logic [1:0] tail_last_q;
  logic       split_end;
  logic       pending_line_start_q;
  logic       pending_frame_start_q;
  logic [7:0] line_q;

  // slot vote
  always_comb begin
    logic [8:0] key [4];
    logic [3:0] ctrl;
    logic [3:0] error;
    logic       agree_first;
    logic       agree_last;
    logic       voted;
    logic       unanimous;
    logic [7:0] value;
    logic [2:0] flags;

    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        key[l] = sym[40 * l + 10 * s +: 9];
        ctrl[l] = sym[40 * l + 10 * s + SYM_CTRL];
        error[l] = sym[40 * l + 10 * s + SYM_ERR];
      end

      agree_first = ctrl[0] && (key[0] == key[1]) && (key[0] == key[2])
                 || ctrl[0] && (key[0] == key[1]) && (key[0] == key[3])
                 || ctrl[0] && (key[0] == key[2]) && (key[0] == key[3]);
      agree_last = ctrl[1] && (key[1] == key[2]) && (key[1] == key[3]);
      voted = agree_first || agree_last;
      unanimous = ctrl[0] && (key[0] == key[1]) && (key[0] == key[2]) && (key[0] == key[3]);
      value = agree_first ? key[0][7:0] : key[1][7:0];

      if (!voted) begin
        kind[s] = KIND_DATA;
      end else if (value == SYM_BS || value == SYM_SR) begin
        kind[s] = (s == 0) ? KIND_MARK : KIND_OTHER;
      end else if (value == SYM_BE) begin
        kind[s] = KIND_BE;
      end else if (value == SYM_FS) begin
        kind[s] = KIND_FS;
      end else if (value == SYM_FE) begin
        kind[s] = KIND_FE;
      end else begin
        kind[s] = KIND_OTHER;
      end

      // lanes that disagree without a vote are taken as data in error
      slot_vote_error[s] = (voted && !unanimous) || (!voted && (|ctrl));
      slot_error[s] = (|error) || (!voted && (|ctrl));
    end

    // vertical blanking flag of VB-ID in slot 1
    flags = 3'd0;
    for (int l = 0; l < 4; l++) begin
      flags = flags + 3'(sym[40 * l + 10 + SYM_BYTE]);
    end
    blank_flag = (flags >= 3'd3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      ready_1_q <= 1'b0;
      vote_error_1_q <= '0;
      for (int s = 0; s < 4; s++) begin
        kind_1_q[s] <= KIND_DATA;
      end
    end else begin
      valid_1_q <= sym_valid;
      ready_1_q <= sym_ready;
      vote_error_1_q <= sym_valid ? slot_vote_error : 4'd0;
      for (int s = 0; s < 4; s++) begin
        kind_1_q[s] <= kind[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_error_1_q <= slot_error;
    blank_flag_1_q <= blank_flag;
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        byte_1_q[l][s] <= sym[40 * l + 10 * s + SYM_BYTE +: 8];
      end
    end
  end

  // line state over the four slots
  always_comb begin
    state_next = state_q;
    keep = '0;
    unexpected = '0;
    line_end = 1'b0;
    line_start = 1'b0;

    if (!valid_1_q) begin
      state_next = HUNT;
    end else if (kind_1_q[0] == KIND_MARK) begin
      line_end = (state_q == ACTIVE) || (state_q == FILL);
      state_next = BLANK;
    end else begin
      for (int s = 0; s < 4; s++) begin
        case (state_next)
          BLANK: begin
            if (kind_1_q[s] == KIND_BE) begin
              state_next = ACTIVE;
              line_start = 1'b1;
            end else if (kind_1_q[s] != KIND_DATA) begin
              unexpected[s] = 1'b1;
            end
          end
          ACTIVE: begin
            if (kind_1_q[s] == KIND_DATA) begin
              keep[s] = 1'b1;
            end else if (kind_1_q[s] == KIND_FS) begin
              state_next = FILL;
            end else begin
              unexpected[s] = 1'b1;
            end
          end
          FILL: begin
            if (kind_1_q[s] == KIND_FE) begin
              state_next = ACTIVE;
            end else if (kind_1_q[s] != KIND_DATA) begin
              unexpected[s] = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    slot_errors = 3'd0;
    for (int s = 0; s < 4; s++) begin
      slot_errors = slot_errors + 3'(vote_error_1_q[s] || unexpected[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HUNT;
      armed_q <= 1'b0;
      line_count_q <= '0;
      vote_errors <= '0;
      valid_2_q <= 1'b0;
      ready_2_q <= 1'b0;
      keep_2_q <= '0;
      line_end_2_q <= 1'b0;
      frame_end_2_q <= 1'b0;
      line_start_2_q <= 1'b0;
      frame_start_2_q <= 1'b0;
      line_2_q <= '0;
    end else begin
      state_q <= state_next;
      vote_errors <= slot_errors;
      valid_2_q <= valid_1_q;
      ready_2_q <= ready_1_q;
      keep_2_q <= keep;
      line_end_2_q <= line_end;
      frame_end_2_q <= line_end && blank_flag_1_q;
      line_start_2_q <= line_start;
      frame_start_2_q <= line_start && armed_q;

      // A set VB-ID flag arms the next frame start. Flags from symbols that were descrambled
      // before the SR are random, so the arm waits for ready symbols.
      if (!ready_1_q) begin
        armed_q <= 1'b0;
      end else if (kind_1_q[0] == KIND_MARK && blank_flag_1_q) begin
        armed_q <= 1'b1;
      end else if (line_start) begin
        armed_q <= 1'b0;
      end

      if (line_start) begin
        line_count_q <= armed_q ? 8'd0 : line_count_q + 8'd1;
        line_2_q <= armed_q ? 8'd0 : line_count_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_error_2_q <= slot_error_1_q;
    byte_2_q <= byte_1_q;
  end

  // packing of kept bytes
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) begin
        fresh[l][i] = 8'd0;
      end
    end
    fresh_error = '0;
    fresh_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (keep_2_q[s]) begin
        for (int l = 0; l < 4; l++) begin
          fresh[l][fresh_count[1:0]] = byte_2_q[l][s];
        end
        fresh_error[fresh_count[1:0]] = slot_error_2_q[s];
        fresh_count = fresh_count + 3'd1;
      end
    end

    total = 3'(part_count_q) + fresh_count;
    for (int j = 0; j < 7; j++) begin
      merged_error[j] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        merged[l][j] = 8'd0;
      end
      if (j < 3 && 2'(j) < part_count_q) begin
        merged_error[j] = part_error_q;
        for (int l = 0; l < 4; l++) begin
          merged[l][j] = part_q[l][j];
        end
      end else if (3'(j) < total) begin
        merged_error[j] = fresh_error[2'(3'(j) - 3'(part_count_q))];
        for (int l = 0; l < 4; l++) begin
          merged[l][j] = fresh[l][2'(3'(j) - 3'(part_count_q))];
        end
      end
    end
  end

  assign line_start_now = line_start_2_q || pending_line_start_q;
  assign frame_start_now = line_start_2_q ? frame_start_2_q : pending_frame_start_q;

  // a line that ends with a held word and a partial word gives them on two
  // edges, so the partial word waits in the held register as the tail
  assign split_end = line_end_2_q && held_valid_q && (part_count_q != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_count_q <= '0;
      part_error_q <= 1'b0;
      held_valid_q <= 1'b0;
      held_error_q <= 1'b0;
      held_line_start_q <= 1'b0;
      held_frame_start_q <= 1'b0;
      tail_q <= 1'b0;
      tail_frame_end_q <= 1'b0;
      tail_last_q <= '0;
      pending_line_start_q <= 1'b0;
      pending_frame_start_q <= 1'b0;
      line_q <= '0;
      word_valid <= 1'b0;
      word_marker <= '0;
    end else if (!valid_2_q) begin
      part_count_q <= '0;
      part_error_q <= 1'b0;
      held_valid_q <= 1'b0;
      tail_q <= 1'b0;
      pending_line_start_q <= 1'b0;
      pending_frame_start_q <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      word_marker <= '0;
      word_marker[MARK_LINE +: 8] <= line_q;

      // word out
      if (tail_q) begin
        word_valid <= 1'b1;
        word_marker[MARK_LINE_END] <= 1'b1;
        word_marker[MARK_FRAME_END] <= tail_frame_end_q;
        word_marker[MARK_LAST_BYTES +: 2] <= tail_last_q;
        word_marker[MARK_ERROR] <= held_error_q;
      end else if (line_end_2_q && held_valid_q) begin
        word_valid <= 1'b1;
        word_marker[MARK_FRAME_START] <= held_frame_start_q;
        word_marker[MARK_LINE_START] <= held_line_start_q;
        word_marker[MARK_LINE_END] <= !split_end;
        word_marker[MARK_FRAME_END] <= !split_end && frame_end_2_q;
        word_marker[MARK_LAST_BYTES +: 2] <= split_end ? 2'd0 : 2'd3;
        word_marker[MARK_ERROR] <= held_error_q;
      end else if (line_end_2_q && part_count_q != 2'd0) begin
        word_valid <= 1'b1;
        word_marker[MARK_FRAME_START] <= pending_frame_start_q;
        word_marker[MARK_LINE_START] <= pending_line_start_q;
        word_marker[MARK_LINE_END] <= 1'b1;
        word_marker[MARK_FRAME_END] <= frame_end_2_q;
        word_marker[MARK_LAST_BYTES +: 2] <= part_count_q - 2'd1;
        word_marker[MARK_ERROR] <= part_error_q;
      end else if (fresh_count != 3'd0 && held_valid_q) begin
        // the next kept byte shows that the held word does not end its line
        word_valid <= 1'b1;
        word_marker[MARK_FRAME_START] <= held_frame_start_q;
        word_marker[MARK_LINE_START] <= held_line_start_q;
        word_marker[MARK_ERROR] <= held_error_q;
      end

      // line end
      if (line_end_2_q) begin
        part_count_q <= '0;
        part_error_q <= 1'b0;
        pending_line_start_q <= 1'b0;
        pending_frame_start_q <= 1'b0;
        held_valid_q <= split_end;
        tail_q <= split_end;
        tail_frame_end_q <= frame_end_2_q;
        tail_last_q <= part_count_q - 2'd1;
        held_error_q <= part_error_q;
        held_line_start_q <= 1'b0;
        held_frame_start_q <= 1'b0;
      end else begin
        tail_q <= 1'b0;
        if (line_start_2_q) begin
          line_q <= line_2_q;
          pending_line_start_q <= 1'b1;
          pending_frame_start_q <= frame_start_2_q;
        end
        if (fresh_count != 3'd0) begin
          if (total >= 3'd4) begin
            held_valid_q <= 1'b1;
            held_error_q <= |merged_error[3:0];
            held_line_start_q <= line_start_now;
            held_frame_start_q <= line_start_now && frame_start_now;
            pending_line_start_q <= 1'b0;
            pending_frame_start_q <= 1'b0;
            part_count_q <= 2'(total - 3'd4);
            part_error_q <= |merged_error[6:4];
          end else begin
            held_valid_q <= 1'b0;
            part_count_q <= 2'(total);
            part_error_q <= |merged_error[2:0];
          end
        end else if (tail_q) begin
          held_valid_q <= 1'b0;
        end
      end
    end
  end

  // readiness of the symbols behind the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_2_q;
    end
  end

  // word and partial bytes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (line_end_2_q && !held_valid_q) begin
        word_data[32 * l +: 32] <= {part_q[l][0], part_q[l][1], part_q[l][2], 8'd0};
      end else begin
        word_data[32 * l +: 32] <= held_q[l];
      end

      if (split_end) begin
        held_q[l] <= {part_q[l][0], part_q[l][1], part_q[l][2], 8'd0};
      end else if (fresh_count != 3'd0 && total >= 3'd4) begin
        held_q[l] <= {merged[l][0], merged[l][1], merged[l][2], merged[l][3]};
      end

      if (!valid_2_q || line_end_2_q) begin
        part_q[l] <= '{8'd0, 8'd0, 8'd0};
      end else if (fresh_count != 3'd0 && total >= 3'd4) begin
        part_q[l] <= '{merged[l][4], merged[l][5], merged[l][6]};
      end else if (fresh_count != 3'd0) begin
        part_q[l] <= '{merged[l][0], merged[l][1], merged[l][2]};
      end
    end
  end

  // At most one word leaves per cycle, so a tail never meets a line end. The check waits
  // for the reset, before which both flops are unknown in a four-state simulation.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(tail_q && line_end_2_q));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule

module edprx_lane_rx
  import edprx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] data_in,
  input  logic        invert,
  input  logic        scramble,
  output logic [39:0] sym,
  output logic        locked,
  output logic        scr_ready,
  output logic [2:0]  err_count
);

  logic [39:0] pin_q;
  logic [39:0] bits;
  logic [39:0] recent_q;
  logic [39:0] older_q;
  logic [39:0] comma;
  logic [39:0] comma_q;
  logic [79:0] window;
  logic [69:0] shifted;
  logic        found;
  logic [5:0]  candidate;
  logic        seen_q;
  logic [5:0]  seen_position_q;
  logic        repeat_comma;
  logic        lock_q;
  logic [5:0]  lock_position_q;
  logic [3:0]  bit_offset_q;
  logic [1:0]  symbol_offset_q;
  logic        take;
  logic        relock;
  logic [3:0]  new_bit_offset;
  logic [1:0]  new_symbol_offset;
  logic [39:0] aligned_q;
  logic        aligned_lock_q;
  logic [7:0]  dec_data [4];
  logic [3:0]  dec_ctrl;
  logic [3:0]  dec_code_err;
  logic [3:0]  dec_disp_err;
  logic [3:0]  dec_rd_fixed;
  logic        rd_known_q;
  logic [4:0]  rd_chain;
  logic        rd_q;
  logic [39:0] decoded_q;
  logic        decoded_lock_q;
  logic [15:0] scr_q;
  logic [15:0] scr_next;
  logic [39:0] plain;
  logic        restart_scr;
  logic [2:0]  errors;

  // input register at the pins
  always_ff @(posedge clk) begin
    pin_q <= data_in;
  end

  // comma search over the 40 start positions of previous and current bits
  assign bits = pin_q ^ {40{invert}};
  assign window = {bits, recent_q};

  always_comb begin
    for (int p = 0; p < 40; p++) begin
      comma[p] = (window[p +: 7] == 7'b1111100) || (window[p +: 7] == 7'b0000011);
    end
  end

  always_ff @(posedge clk) begin
    recent_q <= bits;
    older_q <= recent_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_q <= '0;
    end else begin
      comma_q <= comma;
    end
  end

  // boundary lock
  always_comb begin
    candidate = 6'd0;
    for (int p = 39; p >= 0; p--) begin
      if (comma_q[p]) begin
        candidate = 6'(p);
      end
    end
  end

  assign found = |comma_q;
  assign repeat_comma = found && seen_q && (candidate == seen_position_q);
  assign take = repeat_comma && (!lock_q || candidate != lock_position_q);
  assign relock = take && lock_q;

  // the position of the repeated comma is already in seen_position_q
  always_comb begin
    if (seen_position_q >= 6'd30) begin
      new_symbol_offset = 2'd3;
      new_bit_offset = 4'(seen_position_q - 6'd30);
    end else if (seen_position_q >= 6'd20) begin
      new_symbol_offset = 2'd2;
      new_bit_offset = 4'(seen_position_q - 6'd20);
    end else if (seen_position_q >= 6'd10) begin
      new_symbol_offset = 2'd1;
      new_bit_offset = 4'(seen_position_q - 6'd10);
    end else begin
      new_symbol_offset = 2'd0;
      new_bit_offset = 4'(seen_position_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      seen_position_q <= '0;
      lock_q <= 1'b0;
      lock_position_q <= '0;
      bit_offset_q <= '0;
      symbol_offset_q <= '0;
    end else begin
      if (found) begin
        seen_q <= 1'b1;
        seen_position_q <= candidate;
      end
      if (take) begin
        lock_q <= 1'b1;
        lock_position_q <= seen_position_q;
        bit_offset_q <= new_bit_offset;
        symbol_offset_q <= new_symbol_offset;
      end
    end
  end

  // bit shift, then symbol rotation with the previous word as carry
  assign shifted = 70'({recent_q, older_q} >> bit_offset_q);

  always_ff @(posedge clk) begin
    aligned_q <= shifted[10 * symbol_offset_q +: 40];
  end

  // a relock drops the lane for one cycle so that the aligner restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_lock_q <= 1'b0;
    end else begin
      aligned_lock_q <= lock_q && !relock;
    end
  end

  // 8b/10b decoding with the disparity chained over the slots
  assign rd_chain[0] = rd_q;

  for (genvar s = 0; s < 4; s++) begin : g_decode
    edprx_dec8b10b u_dec (
      .code     (aligned_q[10 * s +: 10]),
      .rd_in    (rd_chain[s]),
      .data     (dec_data[s]),
      .ctrl     (dec_ctrl[s]),
      .code_err (dec_code_err[s]),
      .disp_err (dec_disp_err[s]),
      .rd_out   (rd_chain[s + 1]),
      .rd_fixed (dec_rd_fixed[s])
    );
  end

  // the disparity is unknown after a lock until a symbol sets it, so
  // disparity errors of that cycle are not flagged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q <= 1'b0;
      rd_known_q <= 1'b0;
      decoded_lock_q <= 1'b0;
    end else begin
      rd_q <= rd_chain[4];
      rd_known_q <= aligned_lock_q && (rd_known_q || (|dec_rd_fixed));
      decoded_lock_q <= aligned_lock_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      decoded_q[10 * s + SYM_BYTE +: 8] <= dec_data[s];
      decoded_q[10 * s + SYM_CTRL] <= dec_ctrl[s];
      decoded_q[10 * s + SYM_ERR] <= dec_code_err[s] || (dec_disp_err[s] && rd_known_q);
    end
  end

  // descrambler, G(X) = X^16 + X^5 + X^4 + X^3 + 1
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = {next[14:0], 1'b0} ^ (next[15] ? 16'h0039 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [7:0] lfsr_key(input logic [15:0] state);
    logic [15:0] next;
    logic [7:0]  key;
    next = state;
    for (int i = 0; i < 8; i++) begin
      key[i] = next[15];
      next = {next[14:0], 1'b0} ^ (next[15] ? 16'h0039 : 16'h0000);
    end
    return key;
  endfunction

  assign restart_scr = decoded_q[SYM_CTRL] && (decoded_q[SYM_BYTE +: 8] == SYM_SR);

  // an SR in slot 0 loads all ones and does not step, so the states after it
  // are constants and the select comes last on the feedback path
  always_comb begin
    logic [15:0] stepped;
    logic [15:0] restarted;
    plain = decoded_q;
    stepped = lfsr_step(scr_q);
    restarted = 16'hFFFF;
    for (int s = 1; s < 4; s++) begin
      if (scramble && !decoded_q[10 * s + SYM_CTRL]) begin
        plain[10 * s + SYM_BYTE +: 8] = decoded_q[10 * s + SYM_BYTE +: 8]
                                      ^ lfsr_key(restart_scr ? restarted : stepped);
      end
      stepped = lfsr_step(stepped);
      restarted = lfsr_step(restarted);
    end
    if (scramble && !decoded_q[SYM_CTRL]) begin
      plain[SYM_BYTE +: 8] = decoded_q[SYM_BYTE +: 8] ^ lfsr_key(scr_q);
    end
    scr_next = restart_scr ? restarted : stepped;
  end

  always_comb begin
    errors = 3'd0;
    for (int s = 0; s < 4; s++) begin
      errors = errors + 3'(decoded_q[10 * s + SYM_ERR]);
    end
  end

  always_ff @(posedge clk) begin
    sym <= plain;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scr_q <= 16'hFFFF;
      locked <= 1'b0;
      scr_ready <= 1'b0;
      err_count <= '0;
    end else begin
      scr_q <= scr_next;
      locked <= decoded_lock_q;
      if (!decoded_lock_q) begin
        scr_ready <= 1'b0;
      end else if (!scramble || restart_scr) begin
        scr_ready <= 1'b1;
      end
      err_count <= decoded_lock_q ? errors : 3'd0;
    end
  end

endmodule

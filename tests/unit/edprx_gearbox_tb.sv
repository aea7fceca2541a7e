module edprx_gearbox_tb;
  import edprx_pkg::*;

  localparam int READ_LATENCY = 5;
  localparam int CREDITS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.125 clk = !clk;

  // chain under test
  logic         flush = 1'b0;
  logic         format = 1'b0;
  logic         push = 1'b0;
  logic [271:0] push_data = '0;
  logic         word_valid;
  logic [271:0] word_data;
  logic         word_pop;
  logic         room;
  logic         beat_valid;
  logic [239:0] beat_data;
  logic         beat_sof;
  logic         beat_sol;
  logic         beat_eol;
  logic         beat_eof;
  logic         pix_valid;
  logic         pix_ready = 1'b0;
  logic [239:0] pix_data;
  logic         pix_sof;
  logic         pix_sol;
  logic         pix_eol;
  logic         pix_eof;
  logic         crc_clear = 1'b0;
  logic [15:0]  crc_r;
  logic [15:0]  crc_g;
  logic [15:0]  crc_b;
  logic [15:0]  frames;

  edprx_word_fifo u_word_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .flush     (flush),
    .push      (push),
    .push_data (push_data),
    .word_valid(word_valid),
    .word_data (word_data),
    .pop       (word_pop)
  );

  edprx_gearbox u_gearbox (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .format    (format),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_pop  (word_pop),
    .room      (room),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_sof  (beat_sof),
    .beat_sol  (beat_sol),
    .beat_eol  (beat_eol),
    .beat_eof  (beat_eof)
  );

  edprx_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_sof  (beat_sof),
    .beat_sol  (beat_sol),
    .beat_eol  (beat_eol),
    .beat_eof  (beat_eof),
    .room      (room),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_sol   (pix_sol),
    .pix_eol   (pix_eol),
    .pix_eof   (pix_eof)
  );

  edprx_frame_crc u_frame_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .format    (format),
    .clear     (crc_clear),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_sof  (beat_sof),
    .beat_eof  (beat_eof),
    .crc_r     (crc_r),
    .crc_g     (crc_g),
    .crc_b     (crc_b),
    .frames    (frames)
  );

  // reference data
  logic [271:0] words [$];
  logic [243:0] expected [$];
  logic [243:0] stale [$];
  int           errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  function automatic logic [15:0] crc_bit(logic [15:0] crc, logic data_bit);
    logic feedback;
    feedback = crc[15] ^ data_bit;
    crc = {crc[14:0], 1'b0};
    if (feedback) begin
      crc = crc ^ 16'h8005;
    end
    return crc;
  endfunction

  function automatic logic [29:0] random_pixel(bit wide);
    logic [29:0] pixel;
    pixel = 30'($urandom);
    if (!wide) begin
      pixel = pixel & 30'h3FCFF3FC;
    end
    return pixel;
  endfunction

  // one line of beats, packed into lane words as the unpacker writes them
  task automatic make_line(int beats, bit wide, bit frame_start, bit frame_end, int line, bit lose_end = 0);
    bit         lane_bits [8][$];
    logic [29:0] pixel;
    int         bits_per_pixel;
    int         bytes;
    int         word_count;
    logic [271:0] word;
    logic [243:0] beat;

    bits_per_pixel = wide ? 30 : 24;
    for (int k = 0; k < beats; k++) begin
      beat = '0;
      for (int lane = 0; lane < 8; lane++) begin
        pixel = random_pixel(wide);
        beat[30*lane +: 30] = pixel;
        for (int b = 29; b >= 0; b--) begin
          if (wide || b % 10 >= 2) begin
            lane_bits[lane].push_back(pixel[b]);
          end
        end
      end
      beat[243] = frame_start && k == 0;
      beat[242] = k == 0;
      beat[241] = !lose_end && k == beats - 1;
      beat[240] = !lose_end && frame_end && k == beats - 1;
      expected.push_back(beat);
    end

    bytes = (beats * bits_per_pixel + 7) / 8;
    word_count = (bytes + 3) / 4;
    for (int w = 0; w < word_count; w++) begin
      word = '0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int b = 0; b < 32; b++) begin
          if (32 * w + b < lane_bits[lane].size()) begin
            word[32*lane + 31 - b] = lane_bits[lane][32*w + b];
          end
        end
      end
      word[256 + MARK_FRAME_START] = frame_start && w == 0;
      word[256 + MARK_LINE_START] = w == 0;
      word[256 + MARK_LINE_END] = !lose_end && w == word_count - 1;
      word[256 + MARK_FRAME_END] = !lose_end && frame_end && w == word_count - 1;
      if (!lose_end && w == word_count - 1) begin
        word[256 + MARK_LAST_BYTES +: 2] = 2'(bytes - 4 * w - 1);
      end
      word[256 + MARK_LINE +: 8] = 8'(line);
      words.push_back(word);
    end
  endtask

  task automatic make_frame(int lines, int beats, bit wide);
    for (int line = 0; line < lines; line++) begin
      make_line(beats, wide, line == 0, line == lines - 1, line);
    end
  endtask

  // buffer reader stand-in: credits, fixed read latency, optional gaps
  int   credits = CREDITS;
  logic pipe_valid [READ_LATENCY];
  logic [271:0] pipe_data [READ_LATENCY];
  int   issue_percent = 100;
  bit   issue_hold = 0;
  int   ready_percent = 100;

  initial begin
    for (int i = 0; i < READ_LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      credits = CREDITS;
    end else if (word_pop) begin
      credits++;
    end
    push <= pipe_valid[READ_LATENCY-1];
    push_data <= pipe_data[READ_LATENCY-1];
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i] = pipe_data[i-1];
    end
    pipe_valid[0] = 1'b0;
    if (rst_n && !issue_hold && credits > 0 && words.size() > 0 && $urandom_range(99) < issue_percent) begin
      pipe_valid[0] = 1'b1;
      pipe_data[0] = words.pop_front();
      credits--;
    end
    pix_ready <= $urandom_range(99) < ready_percent;
    if (credits > CREDITS || credits < 0) begin
      fail($sformatf("credit count %0d", credits));
    end
  end

  // output checks
  int beats_out = 0;
  bit valid_last = 0;
  logic [243:0] port_last;

  always @(posedge clk) begin
    logic [243:0] port;
    port = {pix_sof, pix_sol, pix_eol, pix_eof, pix_data};
    if (rst_n) begin
      if (!pix_valid && port != '0) begin
        fail("outputs not zero while pix_valid is low");
      end
      if (valid_last && (!pix_valid || port != port_last)) begin
        fail("offered beat changed before its transfer");
      end
      if (pix_valid && pix_ready) begin
        beats_out++;
        if (stale.size() > 0 && port == stale[0]) begin
          void'(stale.pop_front());
        end else if (expected.size() == 0) begin
          fail("beat that was never sent");
        end else begin
          stale.delete();
          if (port != expected[0]) begin
            fail($sformatf("beat %0d: got %h expected %h", beats_out, port, expected[0]));
          end
          void'(expected.pop_front());
        end
      end
    end
    valid_last = pix_valid && !pix_ready;
    port_last = port;
  end

  // frame CRC against the serial definition, from the beats that the gearbox produces
  logic [15:0] crc_ref [3];
  logic [15:0] crc_expected [3];
  bit          crc_check = 0;
  int          frames_expected = 0;

  always @(posedge clk) begin
    if (crc_check) begin
      if ({crc_r, crc_g, crc_b} != {crc_expected[0], crc_expected[1], crc_expected[2]}) begin
        fail($sformatf("crc %h %h %h expected %h %h %h", crc_r, crc_g, crc_b,
                       crc_expected[0], crc_expected[1], crc_expected[2]));
      end
      if (frames != 16'(frames_expected)) begin
        fail($sformatf("frames %0d expected %0d", frames, frames_expected));
      end
    end
    crc_check = 0;
    if (rst_n && beat_valid) begin
      for (int color = 0; color < 3; color++) begin
        if (beat_sof) begin
          crc_ref[color] = '0;
        end
        for (int pixel = 0; pixel < 8; pixel++) begin
          for (int b = 9; b >= (format ? 0 : 2); b--) begin
            crc_ref[color] = crc_bit(crc_ref[color], beat_data[30*pixel + 20 - 10*color + b]);
          end
        end
      end
      if (beat_eof) begin
        crc_expected = crc_ref;
        crc_check = 1;
      end
    end
    if (crc_clear) begin
      frames_expected = 0;
    end else if (rst_n && beat_valid && beat_eof) begin
      frames_expected++;
    end
  end

  // throughput probe at the gearbox output
  int busy_cycles = 0;
  int beat_cycles = 0;
  bit measuring = 0;

  always @(posedge clk) begin
    if (measuring) begin
      busy_cycles++;
      if (beat_valid) begin
        beat_cycles++;
      end
    end
  end

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (words.size() == 0 && !push && !word_valid && !beat_valid && !pix_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic run_rate(bit wide, int frames_in, int lines, int beats);
    int first_words;
    format = wide;
    for (int f = 0; f < frames_in; f++) begin
      make_frame(lines, beats, wide);
    end
    first_words = words.size();
    wait (beat_valid);
    @(posedge clk);
    measuring = 1;
    wait (words.size() == 0);
    measuring = 0;
    $display("format %0d: %0d beats in %0d cycles with %0d words", wide, beat_cycles, busy_cycles, first_words);
    if (beat_cycles < busy_cycles - 2) begin
      fail("gearbox missed a beat while words were available");
    end
    beat_cycles = 0;
    busy_cycles = 0;
    wait_drained();
  endtask

  // CRC-16 with this polynomial gives 0xFEE8 over "123456789"
  task automatic check_crc_reference();
    logic [15:0] crc;
    string text;
    text = "123456789";
    crc = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      for (int b = 7; b >= 0; b--) begin
        crc = crc_bit(crc, character[b]);
      end
    end
    if (crc != 16'hFEE8) begin
      fail($sformatf("serial reference gives %h", crc));
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    check_crc_reference();

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // full rate, both formats
    run_rate(0, 2, 3, 12);
    run_rate(1, 2, 3, 12);

    // short lines, one beat and one word per line included
    format = 0;
    make_frame(4, 1, 0);
    make_frame(3, 2, 0);
    wait_drained();
    format = 1;
    make_frame(4, 1, 1);
    make_frame(3, 3, 1);
    wait_drained();

    // a line that lost its end leaves a residual, which the next line start drops
    make_line(1, 1, 1, 0, 0);
    make_line(1, 1, 0, 0, 1, 1);
    make_line(3, 1, 0, 0, 2, 1);
    make_line(2, 1, 0, 1, 3);
    wait_drained();

    // stalls on both sides
    ready_percent = 73;
    issue_percent = 70;
    for (int f = 0; f < 4; f++) begin
      format = f[0];
      make_frame(3, 5 + f, f[0]);
      wait_drained();
    end
    ready_percent = 40;
    make_frame(2, 9, 1);
    wait_drained();

    // flush in mid-frame, then a new frame from its start
    ready_percent = 60;
    issue_percent = 100;
    format = 1;
    make_frame(3, 10, 1);
    repeat (25) @(posedge clk);
    issue_hold = 1;
    repeat (READ_LATENCY + 1) @(posedge clk);
    stale = expected;
    expected.delete();
    words.delete();
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    issue_hold = 0;
    make_frame(2, 4, 1);
    wait_drained();
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats missing after the flush", expected.size()));
    end

    // counter clear in the cycle of a frame end
    ready_percent = 100;
    make_frame(1, 6, 1);
    do begin
      @(negedge clk);
    end while (!(beat_valid && beat_eof));
    crc_clear = 1'b1;
    @(negedge clk);
    crc_clear = 1'b0;
    wait_drained();
    if (frames != 16'd0) begin
      fail("frame end counted in the cycle of a clear");
    end
    make_frame(1, 2, 1);
    wait_drained();

    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never arrived", expected.size()));
    end
    if (errors == 0) begin
      $display("PASS edprx_gearbox_tb: %0d beats", beats_out);
    end else begin
      $display("FAIL edprx_gearbox_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule

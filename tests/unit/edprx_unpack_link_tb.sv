module edprx_unpack_link_tb;

  import edprx_pkg::*;
  import edprx_lane_tb_pkg::*;

  parameter int DEPTH = 8;

  localparam int FRAMES = 3;
  localparam int LINES = 5;
  localparam int BLANK_LINES = 3;
  localparam int CUT_LINES = 20;

  logic         clk;
  logic         rst_n;
  logic [159:0] data_in;
  logic [3:0]   invert;
  logic         scramble;
  logic         word_valid;
  logic [127:0] word_data;
  logic [15:0]  word_marker;
  logic         ready;
  logic [4:0]   code_errors;
  logic [2:0]   vote_errors;
  logic         restart;

  edprx_link_rx #(
    .DEPTH (DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .data_in     (data_in),
    .invert      (invert),
    .scramble    (scramble),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .ready       (ready),
    .code_errors (code_errors),
    .vote_errors (vote_errors),
    .restart     (restart)
  );

  // two aligners on their own, one at the largest depth and one at DEPTH
  localparam int ALIGN_DEPTH [2] = '{48, DEPTH};

  logic [1:0]   align_rst_n;
  logic [159:0] align_in [2];
  logic [3:0]   align_locked [2];
  logic [159:0] align_out [2];
  logic [1:0]   align_valid;
  logic [1:0]   align_restart;

  for (genvar k = 0; k < 2; k++) begin : g_align
    edprx_lane_align #(
      .DEPTH (ALIGN_DEPTH[k])
    ) u_align (
      .clk       (clk),
      .rst_n     (align_rst_n[k]),
      .sym_in    (align_in[k]),
      .locked    (align_locked[k]),
      .scr_ready (4'hF),
      .sym_out   (align_out[k]),
      .sym_valid (align_valid[k]),
      .ready     (),
      .restart   (align_restart[k])
    );
  end

  always #5 clk = ~clk;

  int failures;

  function automatic void fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", what);
    end
  endfunction

  // source: four encoded lanes built symbol time by symbol time
  bit          lane_bits [4][$];
  bit          lane_rd [4];
  logic [15:0] lane_lfsr [4];
  int          slot_time;
  int          line_symbols;
  int          blank_length;
  int          code_injected;
  int          vote_injected;

  typedef struct {
    logic [31:0] data [4];
    logic [15:0] marker;
    int          unchecked_lane;
  } word_t;

  word_t expected [$];
  int    optional_word;

  function automatic void put_symbol(input int l, input bit control, input logic [7:0] value, input bit broken);
    logic [7:0]  sent;
    logic [9:0]  code;
    logic [23:0] scrambled;
    bit          rd;

    scrambled = edprx_lane_tb_pkg::scramble(value, lane_lfsr[l]);
    if (control && value == K_SR) begin
      lane_lfsr[l] = 16'hFFFF;
      sent = value;
    end else begin
      lane_lfsr[l] = scrambled[23:8];
      sent = (scramble && !control) ? scrambled[7:0] : value;
    end
    {rd, code} = encode(sent, control, lane_rd[l]);
    if (broken) begin
      code = broken_code(rd);
    end
    lane_rd[l] = rd;
    for (int i = 0; i < 10; i++) begin
      lane_bits[l].push_back(code[i] ^ invert[l]);
    end
  endfunction

  function automatic void put_control(input logic [7:0] value, input int broken_lane = -1, input int data_lane = -1);
    for (int l = 0; l < 4; l++) begin
      put_symbol(l, l != data_lane, value, l == broken_lane);
    end
    slot_time++;
    if (broken_lane >= 0) begin
      code_injected++;
      vote_injected++;
    end
  endfunction

  function automatic void put_same(input logic [7:0] value);
    for (int l = 0; l < 4; l++) begin
      put_symbol(l, 1'b0, value, 1'b0);
    end
    slot_time++;
  endfunction

  function automatic void put_random();
    for (int l = 0; l < 4; l++) begin
      put_symbol(l, 1'b0, 8'($urandom), 1'b0);
    end
    slot_time++;
  endfunction

  // blanking start in slot 0 with VB-ID, Mvid and Maud, then blanking data
  function automatic void blank_start(input bit reset_scrambler, input bit vertical, input int broken_lane = -1,
                                      input int broken_flag_lane = -1, input int data_lane = -1);
    logic [7:0] flag_byte;
    while (slot_time % line_symbols != 0) begin
      put_random();
    end
    put_control(reset_scrambler ? K_SR : K_BS, broken_lane, data_lane);
    flag_byte = {7'($urandom), vertical};
    for (int l = 0; l < 4; l++) begin
      put_symbol(l, 1'b0, flag_byte, l == broken_flag_lane);
    end
    slot_time++;
    if (broken_flag_lane >= 0) begin
      code_injected++;
    end
    put_same(8'($urandom));
    put_same(8'($urandom));
    repeat (blank_length + $urandom_range(0, 7)) put_random();
  endfunction

  // pixel bytes with fill, ending at a slot 0 boundary
  function automatic void active_line(input int frame, input int number, input bit first, input bit last,
                                      input int error_at, input bit broken_fill, input bit stray_fe,
                                      input int longest = 48);
    logic [7:0] bytes [4][$];
    int         count;
    int         fill_at;
    int         error_byte;

    count = $urandom_range(1, longest);
    error_byte = (error_at >= count) ? count - 1 : error_at;
    fill_at = broken_fill ? count / 2 : $urandom_range(0, count + 4);
    put_control(K_BE);
    for (int i = 0; i < count; i++) begin
      logic [7:0] value [4];
      if (i == fill_at) begin
        put_control(K_FS);
        repeat ($urandom_range(0, 6)) put_random();
        put_control(K_FE, broken_fill ? 2 : -1);
      end
      if (stray_fe && i == count / 2) begin
        put_control(K_FE);
        vote_injected++;
      end
      for (int l = 0; l < 4; l++) begin
        value[l] = 8'($urandom);
        bytes[l].push_back(value[l]);
        put_symbol(l, 1'b0, value[l], l == 2 && i == error_byte);
      end
      slot_time++;
    end
    if (error_byte >= 0) begin
      code_injected++;
    end

    // the tail up to the next blanking start is fill, with or without FE
    if (slot_time % 4 != 0 || line_symbols > 4 || $urandom_range(0, 1) == 1) begin
      put_control(K_FS);
      if (line_symbols == 4 && $urandom_range(0, 1) == 1 && slot_time % 4 != 0) begin
        while (slot_time % 4 != 3) begin
          put_random();
        end
        put_control(K_FE);
      end else begin
        while (slot_time % 4 != 0) begin
          put_random();
        end
      end
    end

    for (int w = 0; w < (count + 3) / 4; w++) begin
      word_t word;
      bit    end_word;
      end_word = (w == (count + 3) / 4 - 1);
      word.marker = '0;
      word.marker[MARK_FRAME_START] = first && w == 0;
      word.marker[MARK_LINE_START] = (w == 0);
      word.marker[MARK_LINE_END] = end_word;
      word.marker[MARK_FRAME_END] = end_word && last;
      word.marker[MARK_LAST_BYTES +: 2] = end_word ? 2'((count - 1) % 4) : 2'd0;
      word.marker[MARK_ERROR] = (error_byte >= 0 && error_byte / 4 == w);
      word.marker[MARK_LINE +: 8] = 8'(number);
      word.unchecked_lane = word.marker[MARK_ERROR] ? 2 : -1;
      for (int l = 0; l < 4; l++) begin
        word.data[l] = '0;
        for (int b = 0; b < 4; b++) begin
          if (4 * w + b < count) begin
            word.data[l][31 - 8 * b -: 8] = bytes[l][4 * w + b];
          end
        end
      end
      expected.push_back(word);
    end
  endfunction

  // aligner cases, symbols tagged with line and position
  typedef struct {
    int skew [4];
    int lock_at [4];
    int spacing;
    int offset;
    int broken_lane;
    int broken_line;
    int lines;
  } align_case_t;

  function automatic logic [39:0] align_entry(input align_case_t test, input int l, input int cycle);
    int         local_time;
    int         line;
    int         position;
    logic [9:0] first;

    // the cycles before line 0 keep a position other than 0, so they carry no BS
    local_time = cycle - test.skew[l] - test.offset;
    line = (local_time < 0) ? -1 : local_time / test.spacing;
    position = (local_time < 0) ? local_time + 1000 : local_time % test.spacing;
    if (position != 0) begin
      first = {2'b00, 8'(line + position)};
    end else if (l == test.broken_lane && line == test.broken_line) begin
      first = {2'b00, SYM_BS};
    end else begin
      first = {2'b01, SYM_BS};
    end
    return {2'b00, 8'(line * 3 + position), 2'b00, 8'(position), 2'b00, 8'(line), first};
  endfunction

  // one case on aligner k from reset
  task automatic run_align(input int k, input align_case_t test, output int close_cycle);
    int earlier_failures;
    int cycles;
    int restarts;
    int wrong_reads;
    bit read_before;
    bit after_restart;
    bit regrouped;
    int last_lock;

    earlier_failures = failures;
    align_rst_n[k] = 1'b0;
    align_locked[k] = '0;
    align_in[k] = '0;
    repeat (2) @(negedge clk);
    align_rst_n[k] = 1'b1;

    last_lock = 0;
    for (int l = 0; l < 4; l++) begin
      if (test.skew[l] + test.lock_at[l] > last_lock) begin
        last_lock = test.skew[l] + test.lock_at[l];
      end
    end
    cycles = last_lock + test.offset + test.spacing * test.lines + ALIGN_DEPTH[k];
    restarts = 0;
    wrong_reads = 0;
    read_before = 1'b0;
    after_restart = 1'b0;
    regrouped = 1'b0;
    close_cycle = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int l = 0; l < 4; l++) begin
        align_in[k][40 * l +: 40] = align_entry(test, l, cycle);
        align_locked[k][l] = (cycle >= test.lock_at[l]);
      end
      @(posedge clk);
      @(negedge clk);

      // outputs now hold the read of this cycle
      if (align_restart[k]) begin
        restarts++;
        after_restart = 1'b1;
      end
      if (align_valid[k]) begin
        if (!after_restart) begin
          read_before = 1'b1;
        end else if (!regrouped) begin
          regrouped = 1'b1;
          close_cycle = cycle - 1;
          if (align_out[k][9:0] != {2'b01, SYM_BS} || align_out[k][17:10] != 8'(test.broken_line + 1)) begin
            fail($sformatf("aligner %0d: first read after the restart holds line %0d position %0d, expected the BS of line %0d",
                           k, $signed(align_out[k][17:10]), align_out[k][27:20], test.broken_line + 1));
          end
        end
        for (int l = 1; l < 4; l++) begin
          if (align_out[k][40 * l +: 40] != align_out[k][39:0]) begin
            wrong_reads++;
            if (wrong_reads == 1) begin
              fail($sformatf("aligner %0d cycle %0d: lane %0d reads line %0d position %0d, lane 0 line %0d position %0d",
                             k, cycle, l, $signed(align_out[k][40 * l + 10 +: 8]), align_out[k][40 * l + 20 +: 8],
                             $signed(align_out[k][17:10]), align_out[k][27:20]));
            end
          end
        end
      end
    end

    if (!read_before) begin
      fail($sformatf("aligner %0d: no group before the broken line", k));
    end
    if (restarts != 1) begin
      fail($sformatf("aligner %0d: %0d restarts, expected 1", k, restarts));
    end
    if (!regrouped) begin
      fail($sformatf("aligner %0d: no group after the restart", k));
    end
    if (wrong_reads != 0) begin
      fail($sformatf("aligner %0d: %0d reads with lanes of different lines", k, wrong_reads));
    end
    if (failures != earlier_failures) begin
      $display("aligner %0d case: skews %0d %0d %0d %0d, lock at %0d %0d %0d %0d, spacing %0d, offset %0d, BS of line %0d as data on lane %0d",
               k, test.skew[0], test.skew[1], test.skew[2], test.skew[3], test.lock_at[0], test.lock_at[1],
               test.lock_at[2], test.lock_at[3], test.spacing, test.offset, test.broken_line, test.broken_lane);
    end
    align_locked[k] = '0;
  endtask

  task automatic check_aligner(input int random_cases);
    align_case_t test;
    int          close_cycle;
    int          taps [4];
    int          earlier_failures;
    int          failed_cases;

    align_rst_n = '0;
    for (int k = 0; k < 2; k++) begin
      align_in[k] = '0;
      align_locked[k] = '0;
    end

    // Lanes 0 to 2 without skew and lane 3 twenty cycles behind, a BS every 45 cycles, and the BS
    // of line 3 sent as data on lane 2. The next group must close on lane 3's BS of line 4.
    test.skew = '{0, 0, 0, 20};
    test.lock_at = '{0, 0, 0, 0};
    test.spacing = 45;
    test.offset = 10;
    test.broken_lane = 2;
    test.broken_line = 3;
    test.lines = 10;
    run_align(0, test, close_cycle);
    for (int l = 0; l < 4; l++) begin
      taps[l] = int'(g_align[0].u_align.count_q[l]);
    end
    $display("aligner: group after the broken BS closed at cycle %0d with taps %0d %0d %0d %0d", close_cycle,
             taps[0], taps[1], taps[2], taps[3]);
    if (close_cycle != 210 || taps[0] != 20 || taps[1] != 20 || taps[2] != 20 || taps[3] != 0) begin
      fail("aligner: expected the group to close at cycle 210 with taps 20 20 20 0");
    end

    // random skews, spacings, lock moments and broken lanes
    failed_cases = 0;
    for (int i = 0; i < random_cases; i++) begin
      int k;
      int spread;
      k = $urandom_range(0, 1);
      spread = $urandom_range(0, ALIGN_DEPTH[k] - 2);
      for (int l = 0; l < 4; l++) begin
        test.skew[l] = $urandom_range(0, spread);
      end
      test.skew[$urandom_range(0, 3)] = 0;
      spread = 0;
      for (int l = 0; l < 4; l++) begin
        spread = (test.skew[l] > spread) ? test.skew[l] : spread;
      end
      test.spacing = 2 * spread + 1 + $urandom_range(0, ALIGN_DEPTH[k] - 1);
      test.spacing = (test.spacing < 3) ? 3 : test.spacing;
      test.offset = $urandom_range(0, test.spacing - 1);
      for (int l = 0; l < 4; l++) begin
        test.lock_at[l] = ($urandom_range(0, 1) == 1) ? $urandom_range(0, 3 * test.spacing) : 0;
      end
      test.broken_lane = $urandom_range(0, 3);
      test.broken_line = 7 + $urandom_range(0, 2);
      test.lines = test.broken_line + 6;
      earlier_failures = failures;
      run_align(k, test, close_cycle);
      if (failures != earlier_failures) begin
        failed_cases++;
      end
    end
    $display("aligner: %0d random cases at depths %0d and %0d, %0d failed", random_cases, ALIGN_DEPTH[0],
             ALIGN_DEPTH[1], failed_cases);
  endtask

  // DUT words and counts
  word_t seen [$];
  int    code_total;
  int    vote_total;
  int    restarts_after_ready;
  bit    ready_seen;
  bit    counting;
  int    link_cycle;
  int    sr_cycle;
  int    ready_cycle;
  int    early_flags;

  // The aligner's output before its first SR on all four lanes was descrambled from an unknown
  // state. VB-ID flags that vote set there are counted, and READY must rise after that SR, or
  // after the first read with scrambling off.
  always @(posedge clk) begin
    if (rst_n) begin
      link_cycle++;
      if (dut.aligned_valid && sr_cycle < 0) begin
        int resets;
        int markers;
        int flags;
        resets = 0;
        markers = 0;
        flags = 0;
        for (int l = 0; l < 4; l++) begin
          logic [39:0] lane;
          lane = dut.aligned_sym[40 * l +: 40];
          resets += int'(lane[SYM_CTRL] && lane[SYM_BYTE +: 8] == K_SR);
          markers += int'(lane[SYM_CTRL] && lane[SYM_BYTE +: 8] == K_BS);
          flags += int'(!lane[10 + SYM_CTRL] && lane[10 + SYM_BYTE]);
        end
        if (!scramble || resets == 4) begin
          sr_cycle = link_cycle;
        end else if (markers == 4 && flags >= 3) begin
          early_flags++;
        end
      end
      if (ready && ready_cycle < 0) begin
        ready_cycle = link_cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      word_t word;
      for (int l = 0; l < 4; l++) begin
        word.data[l] = word_data[32 * l +: 32];
      end
      word.marker = word_marker;
      word.unchecked_lane = -1;
      seen.push_back(word);
    end
    if (rst_n && counting) begin
      code_total += int'(code_errors);
      vote_total += int'(vote_errors);
    end
    if (rst_n && ready) begin
      ready_seen = 1'b1;
    end
    if (rst_n && ready_seen && restart) begin
      restarts_after_ready++;
    end
  end

  initial begin
    int seed;
    int delay [4];
    int first;
    int stream_cycles;
    bit short_lines;
    bit data_bs;
    bit cut_frame;
    int frame_starts;
    int aligner_failures;
    int late;
    int spread;
    int release_cycle;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    data_in = '0;
    invert = 4'($urandom);
    scramble = !$test$plusargs("plain");
    short_lines = $test$plusargs("short");
    data_bs = $test$plusargs("bsdata");
    cut_frame = $test$plusargs("midframe");
    slot_time = 0;
    line_symbols = 4;
    optional_word = -1;
    code_injected = 0;
    vote_injected = 0;
    code_total = 0;
    vote_total = 0;
    restarts_after_ready = 0;
    ready_seen = 1'b0;
    counting = 1'b0;
    link_cycle = 0;
    sr_cycle = -1;
    ready_cycle = -1;
    early_flags = 0;

    check_aligner(200);
    aligner_failures = failures;

    if (data_bs) begin
      // Lanes 0 to 2 together and lane 3 twenty cycles behind, a blanking start every 45 cycles,
      // and one BS sent as data on lane 2. The lines are shorter than the skew window from
      // DEPTH 27 on.
      if (DEPTH < 22) begin
        fail("+bsdata needs DEPTH 22 or more");
      end
      line_symbols = 180;
      blank_length = 16;
      release_cycle = 0;
      delay = '{0, 0, 0, 800};
    end else if (cut_frame) begin
      // The link starts inside a frame of short lines whose only SR opens the vertical blanking
      // after it. The lanes are at most three entries apart.
      spread = (DEPTH - 2 < 3) ? DEPTH - 2 : 3;
      blank_length = 8 * spread + 8;
      release_cycle = 0;
      for (int l = 0; l < 4; l++) begin
        delay[l] = $urandom_range(0, 40 * spread);
      end
      first = $urandom_range(0, 3);
      delay[first] = 0;
      delay[(first + 1 + $urandom_range(0, 2)) % 4] = 40 * spread;
    end else if (short_lines) begin
      // Blanking starts 33 or 34 cycles apart, shorter than the window at DEPTH 40, and one
      // lane 8 to 11 symbols behind the others. The aligner must still pair each lane's
      // marker with the same line's marker on the other lanes.
      blank_length = 126;
      for (int l = 0; l < 4; l++) begin
        delay[l] = $urandom_range(0, 30);
      end
      late = $urandom_range(0, 3);
      delay[late] = $urandom_range(80, 119);

      // reset ends between the early lanes' first marker and the late lane's, so the late
      // lane locks one marker ahead of the others
      release_cycle = delay[late] / 40 + 1;
    end else begin
      // blanking starts more than twice the widest skew apart, so that lanes pair the right markers
      blank_length = 8 * DEPTH + 8;
      release_cycle = 0;

      // lane delays in bits, the widest pair DEPTH - 2 entries apart
      for (int l = 0; l < 4; l++) begin
        delay[l] = $urandom_range(0, 40 * (DEPTH - 2));
      end
      first = $urandom_range(0, 3);
      delay[first] = 0;
      delay[(first + 1 + $urandom_range(0, 2)) % 4] = 40 * (DEPTH - 2);
    end
    for (int l = 0; l < 4; l++) begin
      lane_rd[l] = 1'($urandom);
      lane_lfsr[l] = 16'($urandom);
      for (int i = 0; i < delay[l] % 10; i++) begin
        lane_bits[l].push_back(1'(i));
      end
      repeat (delay[l] / 10) put_symbol(l, 1'b0, 8'($urandom), 1'b0);
    end
    $display("link: DEPTH %0d, delays %0d %0d %0d %0d bits, invert %b, scramble %0d", DEPTH, delay[0], delay[1],
             delay[2], delay[3], invert, scramble);

    // vertical blanking before the first frame, or the end of a frame that no word may start
    if (cut_frame) begin
      int kept;
      kept = expected.size();
      for (int n = 0; n < CUT_LINES; n++) begin
        blank_start(1'b0, 1'b0);
        active_line(-1, n, 1'b0, 1'b0, -1, 1'b0, 1'b0, 8);
      end
      while (expected.size() > kept) begin
        expected.pop_back();
      end
      blank_start(1'b1, 1'b1);
      repeat (BLANK_LINES - 1) blank_start(1'b0, 1'b1);
    end else begin
      repeat (3) blank_start(1'b0, 1'b1);
      blank_start(1'b1, 1'b1);
      repeat (2) blank_start(1'b0, 1'b1);
    end

    for (int f = 0; f < FRAMES; f++) begin
      for (int n = 0; n < LINES; n++) begin
        int kept;
        if (data_bs && f == 1 && n == 2) begin
          blank_start(1'b0, 1'b0, -1, -1, 2);
        end else begin
          blank_start(1'b0, 1'b0, (f == 1 && n == 2) ? 1 : -1);
        end
        kept = expected.size();

        // The restart at the data BS drops the words that the unpacker still holds for the line
        // before, the last one and the one before it when both completed in one cycle, and the
        // whole line. The later lines of the frame are numbered one lower.
        active_line(f, (data_bs && f == 1 && n > 2) ? n - 1 : n, n == 0, n == LINES - 1,
                    (f == 1 && n == 1) ? 5 : -1, f == 1 && n == 3, f == 2 && n == 0);
        if (data_bs && f == 1 && n == 1) begin
          expected.pop_back();
          optional_word = (expected.size() > kept) ? expected.size() - 1 : -1;
        end
        if (data_bs && f == 1 && n == 2) begin
          while (expected.size() > kept) begin
            expected.pop_back();
          end
        end
      end
      blank_start(1'b1, 1'b1, -1, (f == 1) ? 3 : -1);
      repeat (BLANK_LINES - 1) blank_start(1'b0, 1'b1);
    end

    // feed the lanes
    repeat (3) @(posedge clk);
    counting = 1'b1;
    stream_cycles = 0;
    while (lane_bits[0].size() >= 40 && lane_bits[1].size() >= 40 && lane_bits[2].size() >= 40
           && lane_bits[3].size() >= 40) begin
      @(negedge clk);
      if (stream_cycles == release_cycle) begin
        rst_n = 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 40; i++) begin
          data_in[40 * l + i] = lane_bits[l].pop_front();
        end
      end
      stream_cycles++;

      // the last symbols of the later lanes are cut off, so their errors are not counted
      if (lane_bits[0].size() < 160 || lane_bits[1].size() < 160 || lane_bits[2].size() < 160
          || lane_bits[3].size() < 160) begin
        counting = 1'b0;
      end
    end
    @(negedge clk);
    data_in = {80{2'b01}};
    repeat (20) @(posedge clk);

    // one frame start for each frame whose VB-ID flag was sent after the SR
    frame_starts = 0;
    foreach (seen[i]) begin
      frame_starts += int'(seen[i].marker[MARK_FRAME_START]);
    end
    if (frame_starts != FRAMES) begin
      fail($sformatf("%0d words marked FRAME_START, expected %0d", frame_starts, FRAMES));
    end
    if (cut_frame && scramble && early_flags == 0) begin
      fail("no VB-ID flag was set before the SR, so the cut frame tested nothing");
    end
    if (ready_cycle >= 0 && (sr_cycle < 0 || ready_cycle <= sr_cycle)) begin
      fail($sformatf("READY rose in link cycle %0d, not after cycle %0d, in which the first ready symbols left the aligner",
                     ready_cycle, sr_cycle));
    end

    // words from the first frame start on
    first = -1;
    foreach (seen[i]) begin
      if (seen[i].marker[MARK_FRAME_START]) begin
        first = i;
        break;
      end
    end
    if (first < 0) begin
      fail("no FRAME_START word");
    end else begin
      int count;
      count = seen.size() - first;
      if (optional_word >= 0 && count == expected.size() - 1) begin
        expected.delete(optional_word);
      end
      if (count != expected.size()) begin
        fail($sformatf("%0d words after the first frame start, expected %0d", count, expected.size()));
      end
      for (int i = 0; i < expected.size() && first + i < seen.size(); i++) begin
        word_t got;
        got = seen[first + i];
        if (got.marker != expected[i].marker) begin
          fail($sformatf("word %0d marker %h, expected %h", i, got.marker, expected[i].marker));
        end
        for (int l = 0; l < 4; l++) begin
          if (l != expected[i].unchecked_lane && got.data[l] != expected[i].data[l]) begin
            fail($sformatf("word %0d lane %0d data %h, expected %h", i, l, got.data[l], expected[i].data[l]));
          end
        end
      end
    end

    if (code_total != code_injected) begin
      fail($sformatf("code_errors summed to %0d, %0d injected", code_total, code_injected));
    end
    if (vote_total != vote_injected) begin
      fail($sformatf("vote_errors summed to %0d, %0d injected", vote_total, vote_injected));
    end
    if (!ready_seen) begin
      fail("link never ready");
    end
    if (restarts_after_ready != (data_bs ? 1 : 0)) begin
      fail($sformatf("%0d aligner restarts after ready, expected %0d", restarts_after_ready, data_bs ? 1 : 0));
    end

    $display("link: %0d cycles, %0d words checked, %0d code errors, %0d vote errors, %0d failures", stream_cycles,
             expected.size(), code_total, vote_total, failures - aligner_failures);
    $display("link: first ready symbols out of the aligner in cycle %0d, READY in cycle %0d, %0d VB-ID flags set before the SR",
             sr_cycle, ready_cycle, early_flags);
    if (failures == 0) begin
      $display("PASS edprx_unpack_link_tb");
    end else begin
      $error("FAIL edprx_unpack_link_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL edprx_unpack_link_tb: timeout");
    $finish;
  end

endmodule

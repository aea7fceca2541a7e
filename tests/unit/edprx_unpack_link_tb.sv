module edprx_unpack_link_tb;

  import edprx_pkg::*;
  import edprx_lane_tb_pkg::*;

  parameter int DEPTH = 8;

  localparam int FRAMES = 3;
  localparam int LINES = 5;
  localparam int BLANK_LINES = 3;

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
  int          blank_length;
  int          code_injected;
  int          vote_injected;

  typedef struct {
    logic [31:0] data [4];
    logic [15:0] marker;
    int          unchecked_lane;
  } word_t;

  word_t expected [$];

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

  function automatic void put_control(input logic [7:0] value, input int broken_lane = -1);
    for (int l = 0; l < 4; l++) begin
      put_symbol(l, 1'b1, value, l == broken_lane);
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
                                      input int broken_flag_lane = -1);
    logic [7:0] flag_byte;
    while (slot_time % 4 != 0) begin
      put_random();
    end
    put_control(reset_scrambler ? K_SR : K_BS, broken_lane);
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
                                      input int error_at, input bit broken_fill, input bit stray_fe);
    logic [7:0] bytes [4][$];
    int         count;
    int         fill_at;
    int         error_byte;

    count = $urandom_range(1, 48);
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
    if (slot_time % 4 != 0 || $urandom_range(0, 1) == 1) begin
      put_control(K_FS);
      if ($urandom_range(0, 1) == 1 && slot_time % 4 != 0) begin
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

  // DUT words and counts
  word_t seen [$];
  int    code_total;
  int    vote_total;
  int    restarts_after_ready;
  bit    ready_seen;
  bit    counting;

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
    int late;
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
    slot_time = 0;
    code_injected = 0;
    vote_injected = 0;
    code_total = 0;
    vote_total = 0;
    restarts_after_ready = 0;
    ready_seen = 1'b0;
    counting = 1'b0;

    if (short_lines) begin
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

    // vertical blanking before the first frame
    repeat (3) blank_start(1'b0, 1'b1);
    blank_start(1'b1, 1'b1);
    repeat (2) blank_start(1'b0, 1'b1);

    for (int f = 0; f < FRAMES; f++) begin
      for (int n = 0; n < LINES; n++) begin
        blank_start(1'b0, 1'b0, (f == 1 && n == 2) ? 1 : -1);
        active_line(f, n, n == 0, n == LINES - 1, (f == 1 && n == 1) ? 5 : -1, f == 1 && n == 3,
                    f == 2 && n == 0);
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
    if (restarts_after_ready != 0) begin
      fail($sformatf("%0d aligner restarts after ready", restarts_after_ready));
    end

    $display("link: %0d cycles, %0d words checked, %0d code errors, %0d vote errors", stream_cycles,
             expected.size(), code_total, vote_total);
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

module edprx_core_gates_tb;

  localparam realtime PERIOD = 6.25ns;
  localparam realtime DRIVE = 0.5ns;
  localparam realtime SAMPLE = 6.1ns;
  localparam int CREDITS = 8;
  localparam int READ_LATENCY = 6;
  localparam int FIFO_ENTRIES = 7;
  localparam int FIFO_DEPTH = 8;
  localparam int OUTPUT_ENTRIES = 3;
  localparam int OUTPUT_DEPTH = 4;
  parameter int FIFO_EPISODES = 900;
  parameter int OUTPUT_EPISODES = 700;
  localparam int LONG_STALL = 50;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // word fifo pair
  logic         fifo_rst_n = 1'b1;
  logic         flush = 1'b0;
  logic         push = 1'b0;
  logic [271:0] push_data = '0;
  logic         pop = 1'b0;
  logic         reference_word_valid;
  logic [271:0] reference_word_data;
  logic         word_valid;
  logic [271:0] word_data;

  edprx_word_fifo_release11 u_reference_fifo (
    .clk        (clk),
    .rst_n      (fifo_rst_n),
    .flush      (flush),
    .push       (push),
    .push_data  (push_data),
    .word_valid (reference_word_valid),
    .word_data  (reference_word_data),
    .pop        (pop)
  );

  edprx_word_fifo u_fifo (
    .clk        (clk),
    .rst_n      (fifo_rst_n),
    .scan_mode  (scan_mode),
    .flush      (flush),
    .push       (push),
    .push_data  (push_data),
    .word_valid (word_valid),
    .word_data  (word_data),
    .pop        (pop)
  );

  // output stage pair
  logic         output_rst_n = 1'b1;
  logic         beat_valid = 1'b0;
  logic [239:0] beat_data = '0;
  logic [3:0]   beat_flags = '0;
  logic         pix_ready = 1'b0;
  logic         reference_room;
  logic         reference_pix_valid;
  logic [239:0] reference_pix_data;
  logic [3:0]   reference_pix_flags;
  logic         room;
  logic         pix_valid;
  logic [239:0] pix_data;
  logic [3:0]   pix_flags;

  edprx_output_release11 u_reference_output (
    .clk        (clk),
    .rst_n      (output_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_flags[3]),
    .beat_sol   (beat_flags[2]),
    .beat_eol   (beat_flags[1]),
    .beat_eof   (beat_flags[0]),
    .room       (reference_room),
    .pix_valid  (reference_pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (reference_pix_data),
    .pix_sof    (reference_pix_flags[3]),
    .pix_sol    (reference_pix_flags[2]),
    .pix_eol    (reference_pix_flags[1]),
    .pix_eof    (reference_pix_flags[0])
  );

  edprx_output u_output (
    .clk        (clk),
    .rst_n      (output_rst_n),
    .scan_mode  (scan_mode),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_flags[3]),
    .beat_sol   (beat_flags[2]),
    .beat_eol   (beat_flags[1]),
    .beat_eof   (beat_flags[0]),
    .room       (room),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_sof    (pix_flags[3]),
    .pix_sol    (pix_flags[2]),
    .pix_eol    (pix_flags[1]),
    .pix_eof    (pix_flags[0])
  );

  initial begin
    #20ms;
    $fatal(1, "FAIL edprx_core_gates_tb: time limit reached");
  end

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic logic [271:0] random_bits();
    logic [271:0] value;
    for (int i = 0; i < 9; i++) begin
      value = {value[239:0], 32'($urandom)};
    end
    return value;
  endfunction

  // comparison, just after each edge and just before the next
  longint cycle;
  longint compares;
  bit     armed;

  function automatic void compare(input string name, input logic [271:0] expected, input logic [271:0] actual);
    if (actual !== expected) begin
      $fatal(1, "FAIL cycle %0d: %s is %0h, release 1.1 gives %0h", cycle, name, actual, expected);
    end
  endfunction

  function automatic void compare_outputs();
    compare("word_valid", 272'(reference_word_valid), 272'(word_valid));
    compare("word_data", reference_word_data, word_data);
    compare("room", 272'(reference_room), 272'(room));
    compare("pix_valid", 272'(reference_pix_valid), 272'(pix_valid));
    compare("pix_data", 272'(reference_pix_data), 272'(pix_data));
    compare("pix_sof", 272'(reference_pix_flags[3]), 272'(pix_flags[3]));
    compare("pix_sol", 272'(reference_pix_flags[2]), 272'(pix_flags[2]));
    compare("pix_eol", 272'(reference_pix_flags[1]), 272'(pix_flags[1]));
    compare("pix_eof", 272'(reference_pix_flags[0]), 272'(pix_flags[0]));
    compares++;
  endfunction

  always begin
    @(posedge clk);
    cycle++;
    #0.2ns;
    if (armed) begin
      compare_outputs();
    end
    #(SAMPLE - 0.2ns + 0.05ns);
    if (armed) begin
      compare_outputs();
    end
  end

  // word fifo stimulus
  typedef enum int {
    FEED_CREDIT,
    FEED_LIMIT,
    FEED_FILL
  } feed_t;

  feed_t fifo_feed = FEED_CREDIT;
  int    issue_percent;
  int    drop_percent;
  int    pop_percent;
  int    push_percent;
  int    flush_percent;
  bit    issue_hold;
  int    fill_target;
  bit    fill_flushed;
  bit    pipe [READ_LATENCY];
  bit    issue;
  int    credit;
  int    occupancy;
  int    fifo_reset_left;
  bit    fifo_released;

  // word fifo coverage
  longint fifo_written [FIFO_ENTRIES];
  longint fifo_read [FIFO_ENTRIES];
  longint fifo_level [FIFO_DEPTH + 1];
  longint fifo_flush_level [FIFO_DEPTH + 1];
  longint fifo_bypass;
  longint fifo_full_pass;
  longint fifo_stream;
  longint fifo_resets;
  longint fifo_busy_resets;
  longint fifo_push_after_reset;
  longint fifo_drops;

  task automatic fifo_drive();
    pop = 1'b0;
    push = 1'b0;
    flush = 1'b0;
    issue = 1'b0;
    push_data = random_bits();

    if (!fifo_rst_n) begin
      if (fifo_reset_left == 0) begin
        fifo_rst_n = 1'b1;
        fifo_released = 1'b1;
      end else begin
        fifo_reset_left--;
        push = fifo_feed != FEED_CREDIT && chance(50);
        flush = chance(20);
        return;
      end
    end

    case (fifo_feed)
      FEED_CREDIT: begin
        pop = reference_word_valid && chance(pop_percent);
        issue = !issue_hold && credit > 0 && chance(issue_percent);
        if (pipe[READ_LATENCY-1]) begin
          if (chance(drop_percent)) begin
            fifo_drops++;
          end else begin
            push = 1'b1;
          end
        end
      end
      FEED_LIMIT: begin
        pop = reference_word_valid && chance(pop_percent);
        flush = chance(flush_percent);
        if (flush && chance(50)) begin
          pop = 1'b0;
        end
        push = chance(push_percent) && (occupancy < FIFO_DEPTH || pop || flush);
        if (fifo_released && chance(50)) begin
          push = 1'b1;
        end
      end
      FEED_FILL: begin
        if (occupancy == fill_target && !fill_flushed) begin
          flush = 1'b1;
          fill_flushed = 1'b1;
          pop = reference_word_valid && chance(30);
          push = chance(30);
        end else begin
          push = occupancy < fill_target;
          pop = occupancy > fill_target;
        end
      end
      default: ;
    endcase

    if (fifo_released && push) begin
      fifo_push_after_reset++;
    end
    fifo_released = 1'b0;
  endtask

  // Runs just before the edge, and takes the edge's transfers into the model.
  task automatic fifo_sample();
    if (fifo_rst_n) begin
      if (pop && !reference_word_valid) begin
        $fatal(1, "FAIL cycle %0d: testbench popped an empty word FIFO", cycle);
      end
      if (push && !pop && !flush && occupancy == FIFO_DEPTH) begin
        $fatal(1, "FAIL cycle %0d: testbench pushed into a full word FIFO", cycle);
      end
      if (reference_word_valid !== (occupancy != 0)) begin
        $fatal(1, "FAIL cycle %0d: word_valid %b with %0d words pushed", cycle, reference_word_valid, occupancy);
      end

      fifo_level[occupancy]++;
      if (flush) begin
        fifo_flush_level[occupancy]++;
      end else begin
        if (u_reference_fifo.store_write) begin
          fifo_written[u_reference_fifo.write_index]++;
        end
        if (u_reference_fifo.store_read) begin
          fifo_read[u_reference_fifo.read_index]++;
        end
        if (push && u_reference_fifo.head_free && u_reference_fifo.store_empty) begin
          fifo_bypass++;
        end
        if (push && pop && occupancy == FIFO_DEPTH) begin
          fifo_full_pass++;
        end
        if (push && pop) begin
          fifo_stream++;
        end
      end

      if (flush) begin
        occupancy = 0;
        credit = CREDITS;
      end else begin
        occupancy = occupancy + int'(push) - int'(pop);
        credit = credit - int'(issue) + int'(pop);
      end
      for (int i = READ_LATENCY - 1; i > 0; i--) begin
        pipe[i] = pipe[i-1];
      end
      pipe[0] = issue;
    end else begin
      occupancy = 0;
      credit = CREDITS;
      pipe = '{default: 1'b0};
    end
  endtask

  // The reset is asserted between edges, and the reader and gearbox drop push and pop with it.
  task automatic fifo_cycle(input bit reset);
    realtime offset;
    fifo_drive();
    if (reset && fifo_rst_n) begin
      offset = $urandom_range(1, 54) * 0.1ns;
      #(offset);
      fifo_rst_n = 1'b0;
      push = 1'b0;
      pop = 1'b0;
      issue = 1'b0;
      fifo_resets++;
      if (occupancy != 0) begin
        fifo_busy_resets++;
      end
      fifo_reset_left = $urandom_range(0, 7) == 0 ? $urandom_range(0, 4) : 2;
      #(SAMPLE - DRIVE - offset);
    end else begin
      #(SAMPLE - DRIVE);
    end
    fifo_sample();
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic fifo_run(input int cycles, input int reset_percent);
    repeat (cycles) begin
      fifo_cycle($urandom_range(0, 999) < reset_percent);
    end
  endtask

  // the reader issues nothing new until its pipeline is empty
  task automatic fifo_drain();
    issue_hold = 1'b1;
    fifo_run(READ_LATENCY + 1, 0);
    issue_hold = 1'b0;
  endtask

  task automatic fifo_credit_flush();
    fifo_drain();
    fifo_feed = FEED_FILL;
    fill_target = occupancy;
    fill_flushed = 1'b0;
    fifo_cycle(1'b0);
    fifo_feed = FEED_CREDIT;
  endtask

  task automatic fifo_credit_start();
    fifo_feed = FEED_CREDIT;
    credit = CREDITS - occupancy;
    pipe = '{default: 1'b0};
  endtask

  task automatic fifo_flush_at(input int target);
    int limit;
    fifo_feed = FEED_FILL;
    fill_target = target;
    fill_flushed = 1'b0;
    limit = 40;
    while (!fill_flushed && limit > 0) begin
      fifo_cycle(1'b0);
      limit--;
    end
    fifo_feed = FEED_LIMIT;
  endtask

  task automatic fifo_episode();
    int kind;
    int order [FIFO_DEPTH + 1];
    kind = $urandom_range(0, 9);
    case (kind)
      0, 1: begin
        fifo_credit_start();
        issue_percent = $urandom_range(20, 100);
        pop_percent = $urandom_range(10, 100);
        drop_percent = $urandom_range(0, 3) == 0 ? 5 : 0;
        fifo_run($urandom_range(50, 300), 4);
        if (chance(30)) begin
          fifo_credit_flush();
        end
        fifo_drain();
      end
      2: begin
        // full, then slow pops
        fifo_credit_start();
        issue_percent = 100;
        drop_percent = 0;
        pop_percent = 0;
        fifo_run($urandom_range(15, 60), 2);
        pop_percent = $urandom_range(5, 30);
        fifo_run($urandom_range(20, 120), 2);
        fifo_drain();
      end
      3: begin
        // empty, every push passes to the head
        fifo_credit_start();
        issue_percent = $urandom_range(5, 50);
        drop_percent = 0;
        pop_percent = 100;
        fifo_run($urandom_range(50, 200), 4);
        fifo_drain();
      end
      4: begin
        // back to back, at whatever level the FIFO stands
        fifo_credit_start();
        issue_percent = 100;
        drop_percent = 0;
        pop_percent = $urandom_range(0, 1) == 0 ? 100 : 0;
        fifo_run($urandom_range(0, 12), 0);
        pop_percent = 100;
        fifo_run($urandom_range(50, 200), 4);
        fifo_drain();
      end
      5, 6: begin
        fifo_feed = FEED_LIMIT;
        push_percent = $urandom_range(30, 100);
        pop_percent = $urandom_range(10, 100);
        flush_percent = $urandom_range(0, 3);
        fifo_run($urandom_range(50, 300), 6);
      end
      7: begin
        // full, passing a word at every pop
        fifo_feed = FEED_LIMIT;
        push_percent = 100;
        flush_percent = 0;
        pop_percent = 0;
        fifo_run(10, 0);
        pop_percent = $urandom_range(20, 100);
        fifo_run($urandom_range(30, 150), 4);
      end
      default: begin
        // flush at every level in random order
        foreach (order[i]) begin
          order[i] = i;
        end
        order.shuffle();
        pop_percent = 0;
        foreach (order[i]) begin
          fifo_flush_at(order[i]);
          push_percent = $urandom_range(0, 100);
          pop_percent = $urandom_range(0, 100);
          flush_percent = 0;
          fifo_run($urandom_range(0, 4), 20);
          pop_percent = 0;
        end
      end
    endcase
  endtask

  // output stage stimulus
  typedef enum int {
    READY_RANDOM,
    READY_ALWAYS,
    READY_STALL,
    READY_TOGGLE
  } ready_t;

  ready_t ready_mode;
  int     ready_percent;
  int     stall_left;
  int     beat_percent;
  bit     loose_data;
  bit     room_seen;
  int     used;
  int     output_reset_left;

  // output stage coverage
  longint output_written [OUTPUT_ENTRIES];
  longint output_read [OUTPUT_ENTRIES];
  longint output_level [OUTPUT_DEPTH + 1];
  longint output_bypass;
  longint output_resets;
  longint output_busy_resets;
  longint output_long_stalls;
  longint output_toggles;
  longint output_first_beats;
  int     stalled;
  bit     first_allowed;

  task automatic output_drive();
    bit allowed;
    allowed = room_seen;
    room_seen = reference_room;
    beat_valid = 1'b0;
    if (!loose_data) begin
      beat_flags = '0;
    end else begin
      beat_data = random_bits();
      beat_flags = 4'($urandom);
    end

    if (!output_rst_n) begin
      if (output_reset_left == 0) begin
        output_rst_n = 1'b1;
        first_allowed = 1'b1;
      end else begin
        output_reset_left--;
        pix_ready = chance(50);
        return;
      end
    end

    // gearbox: a beat only where room was seen at the edge before
    if (allowed && chance(beat_percent)) begin
      beat_valid = 1'b1;
      beat_data = random_bits();
      beat_flags = 4'($urandom);
      if (first_allowed) begin
        output_first_beats++;
      end
    end
    if (allowed) begin
      first_allowed = 1'b0;
    end

    case (ready_mode)
      READY_ALWAYS: pix_ready = 1'b1;
      READY_TOGGLE: pix_ready = !pix_ready;
      READY_STALL: begin
        if (stall_left > 0) begin
          pix_ready = 1'b0;
          stall_left--;
        end else begin
          pix_ready = chance(ready_percent);
        end
      end
      default: pix_ready = chance(ready_percent);
    endcase
  endtask

  task automatic output_sample();
    if (output_rst_n) begin
      if (beat_valid && used == OUTPUT_DEPTH && !(reference_pix_valid && pix_ready)) begin
        $fatal(1, "FAIL cycle %0d: testbench sent a beat into a full output FIFO", cycle);
      end
      if (reference_pix_valid !== (used != 0)) begin
        $fatal(1, "FAIL cycle %0d: pix_valid %b with %0d beats held", cycle, reference_pix_valid, used);
      end

      output_level[used]++;
      if (u_reference_output.store_write) begin
        output_written[u_reference_output.write_index]++;
      end
      if (u_reference_output.store_read) begin
        output_read[u_reference_output.read_index]++;
      end
      if (beat_valid && u_reference_output.head_free && u_reference_output.store_empty) begin
        output_bypass++;
      end
      if (reference_pix_valid && !pix_ready) begin
        stalled++;
        if (stalled == LONG_STALL) begin
          output_long_stalls++;
        end
      end else begin
        stalled = 0;
      end
      if (ready_mode == READY_TOGGLE && reference_pix_valid) begin
        output_toggles++;
      end
      used = used + int'(beat_valid) - int'(reference_pix_valid && pix_ready);
    end else begin
      used = 0;
      stalled = 0;
    end
  endtask

  task automatic output_cycle(input bit reset);
    realtime offset;
    output_drive();
    if (reset && output_rst_n) begin
      offset = $urandom_range(1, 54) * 0.1ns;
      #(offset);
      output_rst_n = 1'b0;
      room_seen = 1'b0;
      beat_valid = 1'b0;
      beat_flags = '0;
      output_resets++;
      if (used != 0) begin
        output_busy_resets++;
      end
      output_reset_left = $urandom_range(0, 7) == 0 ? $urandom_range(0, 4) : 2;
      #(SAMPLE - DRIVE - offset);
    end else begin
      #(SAMPLE - DRIVE);
    end
    output_sample();
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic output_run(input int cycles, input int reset_percent);
    repeat (cycles) begin
      output_cycle($urandom_range(0, 999) < reset_percent);
    end
  endtask

  task automatic output_episode();
    ready_mode = ready_t'($urandom_range(0, 3));
    ready_percent = $urandom_range(0, 3) == 0 ? $urandom_range(0, 100) : $urandom_range(60, 100);
    beat_percent = $urandom_range(0, 2) == 0 ? 100 : $urandom_range(10, 100);
    loose_data = chance(50);
    if (ready_mode == READY_STALL) begin
      stall_left = $urandom_range(LONG_STALL, 4 * LONG_STALL);
    end
    output_run($urandom_range(30, 300), 4);
  endtask

  // coverage check
  bit complete = 1'b1;

  function automatic void require(input string what, input longint count);
    if (count == 0) begin
      $display("FAIL never reached: %s", what);
      complete = 1'b0;
    end
  endfunction

  function automatic string counts(input longint values []);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  int seed;
  bit fifo_enough;
  bit output_enough;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // first reset, asserted between edges
    #1ns;
    fifo_rst_n = 1'b0;
    output_rst_n = 1'b0;
    fifo_reset_left = 2;
    output_reset_left = 2;
    @(posedge clk);
    armed = 1'b1;
    #(DRIVE);

    // each side keeps running until both have had their stretches, then idles
    fork
      begin
        for (int n = 0; !(fifo_enough && output_enough); n++) begin
          fifo_enough = n >= FIFO_EPISODES;
          if (!(fifo_enough && output_enough)) begin
            fifo_episode();
          end
        end
        push = 1'b0;
        pop = 1'b0;
        flush = 1'b0;
      end
      begin
        for (int n = 0; !(fifo_enough && output_enough); n++) begin
          output_enough = n >= OUTPUT_EPISODES;
          if (!(fifo_enough && output_enough)) begin
            output_episode();
          end
        end
        beat_valid = 1'b0;
        beat_flags = '0;
      end
    join

    for (int e = 0; e < FIFO_ENTRIES; e++) begin
      require($sformatf("word FIFO entry %0d written", e), fifo_written[e]);
      require($sformatf("word FIFO entry %0d read", e), fifo_read[e]);
    end
    for (int level = 0; level <= FIFO_DEPTH; level++) begin
      require($sformatf("word FIFO at %0d words", level), fifo_level[level]);
      require($sformatf("flush at %0d words", level), fifo_flush_level[level]);
    end
    require("push straight to the word FIFO head", fifo_bypass);
    require("push and pop at a full word FIFO", fifo_full_pass);
    require("word FIFO reset with words held", fifo_busy_resets);
    require("push in the first cycle after a reset", fifo_push_after_reset);
    require("word dropped by the reader", fifo_drops);
    for (int e = 0; e < OUTPUT_ENTRIES; e++) begin
      require($sformatf("output entry %0d written", e), output_written[e]);
      require($sformatf("output entry %0d read", e), output_read[e]);
    end
    for (int level = 0; level <= OUTPUT_DEPTH; level++) begin
      require($sformatf("output FIFO at %0d beats", level), output_level[level]);
    end
    require("beat straight to the pixel port", output_bypass);
    require("output reset with beats held", output_busy_resets);
    require($sformatf("stall of %0d cycles", LONG_STALL), output_long_stalls);
    require("pix_ready toggling with a beat offered", output_toggles);
    require("beat in the first cycle with room after a reset", output_first_beats);

    $display("edprx_core_gates_tb seed %0d: %0d cycles, %0d comparisons", seed, cycle, compares);
    $display("word FIFO: %0d bypass pushes, %0d push and pop at full, %0d push and pop, %0d resets (%0d with words), %0d drops",
             fifo_bypass, fifo_full_pass, fifo_stream, fifo_resets, fifo_busy_resets, fifo_drops);
    $display("word FIFO cycles at 0 to 8 words:%s", counts(fifo_level));
    $display("flushes at 0 to 8 words:%s", counts(fifo_flush_level));
    $display("output: %0d bypass beats, %0d resets (%0d with beats), %0d long stalls", output_bypass,
             output_resets, output_busy_resets, output_long_stalls);
    $display("output cycles at 0 to 4 beats:%s", counts(output_level));
    if (!complete) begin
      $fatal(1, "FAIL edprx_core_gates_tb: coverage incomplete");
    end
    $display("PASS edprx_core_gates_tb");
    $finish;
  end

endmodule

module edprx_lane_align_tb;

  import edprx_pkg::*;

  parameter int DEPTH = 40;

  localparam int LENGTH = DEPTH - 1;
  localparam int EPISODES = 400;
  localparam int MAX_FAILURES = 10;

  typedef enum int {
    FAULT_NONE,
    FAULT_DROP,
    FAULT_CORRUPT,
    FAULT_ERROR,
    FAULT_EXTRA
  } fault_t;

  logic         clk;
  logic         clock_run;
  logic         rst_n;
  logic         scan_mode;
  logic [159:0] sym_in;
  logic [3:0]   locked;
  logic [3:0]   scr_ready;
  logic [159:0] reference_out;
  logic         reference_valid;
  logic         reference_ready;
  logic         reference_restart;
  logic [159:0] sym_out;
  logic         sym_valid;
  logic         ready;
  logic         restart;

  edprx_lane_align_release11 #(
    .DEPTH (DEPTH)
  ) u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_in    (sym_in),
    .locked    (locked),
    .scr_ready (scr_ready),
    .sym_out   (reference_out),
    .sym_valid (reference_valid),
    .ready     (reference_ready),
    .restart   (reference_restart)
  );

  edprx_lane_align #(
    .DEPTH (DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .sym_in    (sym_in),
    .locked    (locked),
    .scr_ready (scr_ready),
    .sym_out   (sym_out),
    .sym_valid (sym_valid),
    .ready     (ready),
    .restart   (restart)
  );

  // link clock, stopped low
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      if (clk || clock_run) begin
        clk = !clk;
      end
    end
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL edprx_lane_align_tb: time limit reached");
  end

  function automatic logic is_marker(input logic [9:0] symbol);
    return symbol[SYM_CTRL] && (symbol[SYM_BYTE +: 8] == SYM_BS || symbol[SYM_BYTE +: 8] == SYM_SR);
  endfunction

  // comparison
  longint cycle;
  int     since_release;
  bit     armed;
  bit     shifted;
  longint control_compares;
  longint data_compares;
  longint early_compares;
  longint skipped_cycles;
  int     failures;
  bit     strict;
  int     tap_before [4];

  function automatic void fail(input string what);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, what);
    if (failures >= MAX_FAILURES) begin
      $fatal(1, "FAIL edprx_lane_align_tb: %0d mismatches", failures);
    end
  endfunction

  function automatic void compare_bit(input string name, input logic expected, input logic actual);
    if (actual !== expected) begin
      fail($sformatf("%s is %b, release 1.1 gives %b", name, actual, expected));
    end
  endfunction

  // Readiness travels with the symbols. Each lane's scr_ready passes a shift line beside the
  // release 1.1 lane and is read at its tap, so every read carries the readiness of the symbols
  // that it reads.
  bit   ready_line [4][LENGTH];
  logic [3:0] read_ready;
  logic expected_ready;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int e = LENGTH - 1; e > 0; e--) begin
        ready_line[l][e] <= ready_line[l][e - 1];
      end
      ready_line[l][0] <= scr_ready[l];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= '0;
      expected_ready <= 1'b0;
    end else begin
      logic [3:0] lanes;
      for (int l = 0; l < 4; l++) begin
        lanes[l] = ready_line[l][u_reference.count_q[l]];
      end
      read_ready <= lanes;
      expected_ready <= u_reference.reading_q && !u_reference.restart_now && (&lanes);
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n && since_release <= LENGTH) begin
      since_release++;
    end
  end

  always @(negedge rst_n) begin
    armed = 1'b1;
    since_release = 0;
  end

  // Comparison stops at the start of a scan stretch and resumes with the reset after it, because
  // in shift every entry loads and the read and marker logic no longer follow release 1.1.
  always @(posedge scan_mode) begin
    shifted = 1'b1;
  end

  always @(posedge rst_n) begin
    if (!scan_mode) begin
      shifted = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (armed && !shifted) begin
      compare_bit("sym_valid", reference_valid, sym_valid);
      compare_bit("restart", reference_restart, restart);
      if (ready !== expected_ready) begin
        fail($sformatf("ready is %b, the readiness of the symbols read gives %b (lanes %b)", ready, expected_ready,
                       read_ready));
      end
      control_compares++;
      if (reference_valid || since_release >= LENGTH) begin
        if (sym_out !== reference_out) begin
          fail($sformatf("sym_out is %h, release 1.1 gives %h", sym_out, reference_out));
        end
        data_compares++;
      end else if (strict) begin
        // lanes that read after the release
        for (int l = 0; l < 4; l++) begin
          if (since_release >= tap_before[l] + 2 && sym_out[40 * l +: 40] !== reference_out[40 * l +: 40]) begin
            fail($sformatf("lane %0d of sym_out is %h, release 1.1 gives %h", l, sym_out[40 * l +: 40],
                           reference_out[40 * l +: 40]));
          end
          if (since_release >= tap_before[l] + 2) begin
            early_compares++;
          end
        end
      end
    end else begin
      skipped_cycles++;
    end
    for (int l = 0; l < 4; l++) begin
      tap_before[l] = u_reference.count_q[l];
    end
  end

  // tap coverage at group close
  bit tap_seen [4][LENGTH];
  int groups;
  int restarts;
  bit was_reading;

  always @(negedge clk) begin
    if (u_reference.reading_q && !was_reading) begin
      groups++;
      for (int l = 0; l < 4; l++) begin
        tap_seen[l][u_reference.count_q[l]] = 1'b1;
      end
    end
    was_reading = u_reference.reading_q;
    if (reference_restart && !shifted) begin
      restarts++;
    end
  end

  // readiness cases, taken at the first read of each group and while it reads
  bit  scrambled;
  bit  was_valid;
  bit  was_ready;
  bit  waiting;
  bit  lane_relocked;
  logic [3:0] was_locked;
  int  ready_before;
  int  ready_at_group;
  int  ready_after;
  int  ready_mixed;
  int  ready_relock;
  int  ready_plain;
  int  ready_late;

  always @(negedge clk) begin
    if (armed && !shifted) begin
      if (was_locked == 4'hF && $countones(locked) == 3) begin
        lane_relocked = 1'b1;
      end else if ($countones(locked) < 3) begin
        lane_relocked = 1'b0;
      end
      if (reference_valid && !was_valid) begin
        waiting = !expected_ready;
        if (expected_ready && !scrambled) begin
          ready_plain++;
        end else if (expected_ready && sym_out[9:0] == {2'b01, SYM_SR}) begin
          ready_at_group++;
        end else if (expected_ready) begin
          ready_before++;
        end
      end else if (reference_valid && waiting && expected_ready) begin
        waiting = 1'b0;
        ready_after++;
      end
      if (reference_valid && read_ready != '0 && read_ready != 4'hF) begin
        ready_mixed++;
      end
      if (expected_ready && !was_ready && lane_relocked) begin
        lane_relocked = 1'b0;
        ready_relock++;
      end
      if (reference_ready && !expected_ready) begin
        ready_late++;
      end
    end
    was_valid = reference_valid;
    was_ready = expected_ready;
    was_locked = locked;
  end

  // stream state
  int         period;
  int         delay [4];
  int         position;
  int         fault_rate;
  fault_t     fault_only;
  fault_t     fault_kind [int];
  logic [3:0] fault_lanes [int];
  bit         line_sr [int];
  int         unlock [4];

  function automatic logic [39:0] random_symbols();
    logic [39:0] value;
    for (int s = 0; s < 4; s++) begin
      value[10 * s +: 10] = {$urandom_range(0, 63) == 0, $urandom_range(0, 7) == 0, 8'($urandom)};
    end
    if (is_marker(value[9:0])) begin
      value[SYM_CTRL] = 1'b0;
    end
    return value;
  endfunction

  function automatic void draw_fault(input int line);
    logic [3:0] lanes;
    line_sr[line] = $urandom_range(0, 2) == 0;
    lanes = 4'($urandom_range(1, 15));
    fault_lanes[line] = lanes;
    if ($urandom_range(0, 99) < fault_rate) begin
      fault_kind[line] = (fault_only != FAULT_NONE) ? fault_only : fault_t'($urandom_range(1, 4));
    end else begin
      fault_kind[line] = FAULT_NONE;
    end
  endfunction

  function automatic logic [9:0] corrupt(input logic [9:0] symbol);
    case ($urandom_range(0, 3))
      0: return {2'b00, symbol[7:0]};
      1: return {2'b01, SYM_BE};
      2: return {2'b01, symbol[7:0] ^ (8'd1 << $urandom_range(0, 7))};
      default: return {2'b01, SYM_FE};
    endcase
  endfunction

  function automatic logic [159:0] next_input();
    logic [159:0] value;
    for (int l = 0; l < 4; l++) begin
      logic [39:0] symbols;
      int          offset;
      int          line;
      symbols = random_symbols();
      offset = position - delay[l];
      if (offset >= 0) begin
        line = offset / period;
        if (!fault_kind.exists(line)) begin
          draw_fault(line);
        end
        if (offset % period == 0) begin
          symbols[9:0] = {2'b01, line_sr[line] ? SYM_SR : SYM_BS};
          if (fault_lanes[line][l]) begin
            case (fault_kind[line])
              FAULT_DROP: symbols[SYM_CTRL] = 1'b0;
              FAULT_CORRUPT: symbols[9:0] = corrupt(symbols[9:0]);
              FAULT_ERROR: symbols[9:0] = {1'b1, $urandom_range(0, 1) == 0 ? symbols[8:0] : 9'($urandom)};
              default: ;
            endcase
          end
        end else if (offset % period == period / 2 && fault_kind[line] == FAULT_EXTRA && fault_lanes[line][l]) begin
          symbols[9:0] = {2'b01, SYM_BS};
        end
      end
      value[40 * l +: 40] = symbols;
    end
    return value;
  endfunction

  // one cycle of stimulus
  task automatic step();
    @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      if (unlock[l] > 0) begin
        unlock[l]--;
      end
      locked[l] = unlock[l] == 0;
    end
    sym_in = next_input();

    // as the lane receiver drives it, with a disparity error on the SR too
    for (int l = 0; l < 4; l++) begin
      if (!locked[l]) begin
        scr_ready[l] = 1'b0;
      end else if (!scrambled || sym_in[40 * l +: 9] == {1'b1, SYM_SR}) begin
        scr_ready[l] = 1'b1;
      end
    end
    position++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic new_stream(input int skew [4], input int spacing, input int rate);
    period = spacing;
    for (int l = 0; l < 4; l++) begin
      delay[l] = skew[l];
    end
    position = 0;
    fault_rate = rate;
    fault_kind.delete();
    fault_lanes.delete();
    line_sr.delete();
  endtask

  task automatic lose_lock(input logic [3:0] lanes, input int longest);
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        unlock[l] = $urandom_range(1, longest);
      end
    end
  endtask

  // random skews and spacing
  task automatic random_stream(input int rate);
    int skew [4];
    int widest;
    int base;
    int spacing;
    case ($urandom_range(0, 7))
      0: widest = $urandom_range(0, LENGTH + 3);
      1, 2: widest = LENGTH - 2 + $urandom_range(0, 3);
      default: widest = $urandom_range(0, LENGTH - 1);
    endcase
    base = $urandom_range(0, 3);
    for (int l = 0; l < 4; l++) begin
      skew[l] = base + $urandom_range(0, widest);
    end
    skew[$urandom_range(0, 3)] = base;
    skew[$urandom_range(0, 3)] = base + widest;
    case ($urandom_range(0, 7))
      0: spacing = $urandom_range(1, 2 * widest + 1);
      1: spacing = 2 * widest + $urandom_range(0, 1);
      default: spacing = 2 * widest + $urandom_range(2, 2 * LENGTH);
    endcase
    if (spacing < 1) begin
      spacing = 1;
    end
    scrambled = $urandom_range(0, 5) != 0;
    new_stream(skew, spacing, rate);
  endtask

  // link reset
  int resets;
  int resets_reading;
  int clock_stops;

  task automatic assert_reset();
    int offset;
    offset = $urandom_range(1, 8);
    if (offset >= 5) begin
      offset++;
    end
    #(offset * 1ns - 0.3ns);
    if (u_reference.reading_q) begin
      resets_reading++;
    end
    resets++;
    rst_n = 1'b0;
  endtask

  task automatic link_reset();
    int wait_cycles;
    wait_cycles = $urandom_range(0, 2 * period);
    if ($urandom_range(0, 1) == 0) begin
      while (!u_reference.reading_q && wait_cycles > 0) begin
        step();
        wait_cycles--;
      end
    end else begin
      run(wait_cycles);
    end
    assert_reset();
    run($urandom_range(1, 6));
    rst_n = 1'b1;
  endtask

  // Lock falls on every lane and the clock stops within four cycles. The domain reset is asserted
  // before the stop or while the clock is stopped, and released a few cycles after the clock
  // returns.
  task automatic clock_stop(input bit with_lock_loss);
    bit reset_first;
    reset_first = $urandom_range(0, 1);
    clock_stops++;
    if (with_lock_loss) begin
      unlock = '{default: 1000000};
      run($urandom_range(1, 4));
      if (reset_first) begin
        assert_reset();
        step();
      end
    end
    clock_run = 1'b0;
    #($urandom_range(10, 500) * 1ns);
    if (with_lock_loss && !reset_first) begin
      if (u_reference.reading_q) begin
        resets_reading++;
      end
      resets++;
      rst_n = 1'b0;
      #($urandom_range(1, 50) * 1ns);
    end
    clock_run = 1'b1;
    if (with_lock_loss) begin
      run($urandom_range(2, 6));
      rst_n = 1'b1;
      random_stream($urandom_range(0, 30));
      lose_lock(4'hF, 12);
    end
  endtask

  initial begin
    int seed;
    int skew [4];
    int latest;
    int taps_covered;
    bit complete;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    strict = $test$plusargs("strict");
    void'($urandom(seed));

    clock_run = 1'b1;
    rst_n = 1'b1;
    scan_mode = 1'b0;
    sym_in = '0;
    locked = '0;
    scr_ready = '0;
    unlock = '{default: 1000000};
    scrambled = 1'b1;
    cycle = 0;
    since_release = 0;
    armed = 1'b0;
    shifted = 1'b0;
    failures = 0;
    fault_only = FAULT_NONE;
    resets = 0;
    resets_reading = 0;
    clock_stops = 0;
    skew = '{default: 0};
    new_stream(skew, 8, 0);

    // power-up reset
    #2;
    rst_n = 1'b0;
    run(3);
    rst_n = 1'b1;

    // Every tap on every lane, the latest lane being tap cycles behind the lane under test. The
    // last pass is one cycle beyond reach and must close no group.
    for (int tap = 0; tap <= LENGTH; tap++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int base;
        base = $urandom_range(0, 3);
        latest = (lane + $urandom_range(1, 3)) % 4;
        for (int l = 0; l < 4; l++) begin
          skew[l] = base + $urandom_range(0, tap);
        end
        skew[lane] = base;
        skew[latest] = base + tap;
        new_stream(skew, 2 * tap + $urandom_range(2, 12), 0);
        lose_lock(4'hF, 4);
        run(5 * period + tap + 8);
      end
    end

    // The spacing is exactly twice the skew and markers are dropped, so that ages reach half
    // of an interval.
    fault_only = FAULT_DROP;
    for (int pass = 0; pass < 32; pass++) begin
      int widest;
      int base;
      widest = $urandom_range(1, LENGTH - 1);
      base = $urandom_range(0, 3);
      latest = (pass + $urandom_range(1, 3)) % 4;
      for (int l = 0; l < 4; l++) begin
        skew[l] = base + $urandom_range(0, widest);
      end
      skew[pass % 4] = base;
      skew[latest] = base + widest;
      new_stream(skew, 2 * widest, 50);
      lose_lock(4'hF, 4);
      run(12 * period);
    end
    fault_only = FAULT_NONE;

    // random traffic
    random_stream(20);
    lose_lock(4'hF, 8);
    for (int episode = 0; episode < EPISODES; episode++) begin
      case ($urandom_range(0, 11))
        0, 1: begin
          random_stream($urandom_range(0, 40));
          lose_lock(4'hF, 3 * period + 4);
        end
        2, 3: lose_lock(4'd1 << $urandom_range(0, 3), 2 * period + 2);
        4, 5: begin
          link_reset();
          if ($urandom_range(0, 1) == 0) begin
            random_stream($urandom_range(0, 40));
          end
        end
        6: clock_stop(1'b1);
        7: clock_stop(1'b0);
        8: begin
          fault_rate = 100;
          run($urandom_range(3, 6) * period);
          fault_rate = $urandom_range(0, 30);
        end
        default: ;
      endcase
      run($urandom_range(1, 4) * period + $urandom_range(0, LENGTH));
    end

    // scan shift, then reset
    scan_mode = 1'b1;
    run(LENGTH + 2);
    assert_reset();
    run(2);
    scan_mode = 1'b0;
    run(2);
    rst_n = 1'b1;
    random_stream(0);
    lose_lock(4'hF, 6);
    run(6 * period + 3 * LENGTH);

    // summary
    taps_covered = 0;
    complete = 1'b1;
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < LENGTH; t++) begin
        if (tap_seen[l][t]) begin
          taps_covered++;
        end else begin
          complete = 1'b0;
          $display("FAIL tap %0d never taken on lane %0d", t, l);
        end
      end
    end
    $display("edprx_lane_align_tb DEPTH %0d seed %0d: %0d cycles, %0d groups closed, %0d restarts, %0d resets (%0d while reading), %0d clock stops",
             DEPTH, seed, cycle, groups, restarts, resets, resets_reading, clock_stops);
    $display("taps covered %0d of %0d, %0d control comparisons, %0d sym_out comparisons, %0d early lane comparisons, %0d cycles not compared",
             taps_covered, 4 * LENGTH, control_compares, data_compares, early_compares, skipped_cycles);
    if (!complete) begin
      $fatal(1, "FAIL edprx_lane_align_tb: tap coverage incomplete");
    end
    $display("ready from the first read: %0d groups after an SR, %0d on an SR, %0d unscrambled; %0d groups ready later",
             ready_before, ready_at_group, ready_plain, ready_after);
    $display("ready: %0d reads with lanes of mixed readiness, %0d rises after a one-lane relock, %0d cycles where release 1.1 was ready first",
             ready_mixed, ready_relock, ready_late);
    if (resets_reading == 0 || clock_stops == 0 || restarts == 0) begin
      $fatal(1, "FAIL edprx_lane_align_tb: no reset while reading, clock stop or restart");
    end
    if (ready_before == 0 || ready_at_group == 0 || ready_plain == 0 || ready_after == 0 || ready_mixed == 0
        || ready_relock == 0 || ready_late == 0) begin
      $fatal(1, "FAIL edprx_lane_align_tb: a readiness case was never reached");
    end
    if (failures != 0) begin
      $fatal(1, "FAIL edprx_lane_align_tb: %0d mismatches", failures);
    end
    $display("PASS edprx_lane_align_tb");
    $finish;
  end

endmodule

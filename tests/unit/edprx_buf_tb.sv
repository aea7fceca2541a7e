`timescale 1ns/1ps

module edprx_buf_tb_link #(
  parameter bit LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lock,
  input  var real      offset,
  input  logic         skip,
  input  logic         stall,
  input  logic         burst,
  input  logic         rd_clk,
  input  logic [4:0]   mem_rd_en,
  input  logic [39:0]  mem_rd_addr,
  output logic [127:0] mem_rd_data,
  output logic [15:0]  mem_rd_marker,
  output logic [8:0]   wr_gray,
  output logic         live,
  output logic         hold,
  input  logic [8:0]   rd_gray,
  input  logic         clear,
  input  logic         realign
);
  import edprx_pkg::*;

  localparam real SLOT = 14.814;
  localparam int LINE_WORDS = 12;
  localparam int LINES = 4;
  localparam int LINE_SLOTS = 16;
  localparam int FRAME_SLOTS = LINES * LINE_SLOTS + 20;

  logic         root_rst_n;
  logic         domain_rst_n;
  logic         gate_enable;
  logic         gclk;
  logic         clear_seen;
  logic [3:0]   valid_count_q;
  logic         ctl_valid;
  logic [3:0]   ready_count_q;
  logic         ready;
  logic         word_valid;
  logic [127:0] word_data;
  logic [15:0]  word_marker;
  logic [4:0]   mem_wr_en;
  logic [39:0]  mem_wr_addr;
  logic [143:0] mem_wr_data;
  logic         overflow;
  longint       last_slot;
  bit           skip_armed;
  int           overflows;
  int           burst_count;

  edprx_reset_sync u_rst_sync (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_n_out(root_rst_n));

  edprx_link_ctrl u_ctrl (
    .clk(clk), .rst_n(root_rst_n), .scan_mode(1'b0), .lock(lock), .ctl_valid(ctl_valid),
    .clear(clear), .clear_seen(clear_seen), .gate_enable(gate_enable), .domain_rst_n(domain_rst_n)
  );

  edprx_clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(1'b0), .gclk(gclk));

  edprx_buf_write u_write (
    .clk(gclk), .rst_n(domain_rst_n), .clear_seen(clear_seen), .realign(realign), .rd_gray(rd_gray),
    .ready(ready), .word_valid(word_valid), .word_data(word_data), .word_marker(word_marker),
    .mem_wr_en(mem_wr_en), .mem_wr_addr(mem_wr_addr), .mem_wr_data(mem_wr_data),
    .wr_gray(wr_gray), .live(live), .hold(hold), .overflow(overflow)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_bank
    edprx_sram_256x32 u_bank (
      .wr_clk(gclk), .wr_en(mem_wr_en[lane]), .wr_addr(mem_wr_addr[8*lane +: 8]),
      .wr_data(mem_wr_data[32*lane +: 32]), .rd_clk(rd_clk), .rd_en(mem_rd_en[lane]),
      .rd_addr(mem_rd_addr[8*lane +: 8]), .rd_data(mem_rd_data[32*lane +: 32])
    );
  end

  edprx_sram_256x16 u_marker (
    .wr_clk(gclk), .wr_en(mem_wr_en[4]), .wr_addr(mem_wr_addr[39:32]), .wr_data(mem_wr_data[143:128]),
    .rd_clk(rd_clk), .rd_en(mem_rd_en[4]), .rd_addr(mem_rd_addr[39:32]), .rd_data(mem_rd_marker)
  );

  // control copy valid some cycles after the root reset
  always_ff @(posedge clk or negedge root_rst_n) begin
    if (!root_rst_n) begin
      valid_count_q <= '0;
    end else if (valid_count_q != 4'd10) begin
      valid_count_q <= valid_count_q + 4'd1;
    end
  end

  assign ctl_valid = (valid_count_q == 4'd10);

  always_ff @(posedge gclk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      ready_count_q <= '0;
    end else if (ready_count_q != 4'd4) begin
      ready_count_q <= ready_count_q + 4'd1;
    end
  end

  assign ready = (ready_count_q == 4'd4) && !stall;

  // word stream on a timeline shared by both links
  always_ff @(posedge gclk or negedge domain_rst_n) begin
    longint slot;
    int     frame;
    int     position;
    int     line;
    int     index;
    bit     emit;
    if (!domain_rst_n) begin
      word_valid <= 1'b0;
      last_slot = -1;
      skip_armed = 0;
    end else begin
      // drop one word, as a lost control symbol would
      if (skip) begin
        skip_armed = 1;
      end
      slot = longint'($floor(($realtime - offset) / SLOT));
      word_valid <= 1'b0;
      emit = 0;

      // back to back words, frame structure kept
      if (burst) begin
        frame = 20 + (burst_count / (LINES * LINE_WORDS)) % 12;
        line = (burst_count / LINE_WORDS) % LINES;
        index = burst_count % LINE_WORDS;
        burst_count++;
        emit = 1;
      end else if (slot > last_slot && slot >= 0) begin
        last_slot = slot;
        frame = int'(slot / FRAME_SLOTS);
        position = int'(slot % FRAME_SLOTS);
        line = position / LINE_SLOTS;
        index = position % LINE_SLOTS;
        if (skip_armed && line == 1 && index == 5) begin
          skip_armed = 0;
        end else begin
          emit = line < LINES && index < LINE_WORDS;
        end
      end

      if (emit) begin
        word_valid <= 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          word_data[32*lane +: 32] <= {LINK, 2'(lane), 5'(frame), 8'(line), 16'(index)};
        end
        word_marker <= '0;
        word_marker[MARK_FRAME_START] <= (line == 0 && index == 0);
        word_marker[MARK_LINE_START] <= (index == 0);
        word_marker[MARK_LINE_END] <= (index == LINE_WORDS - 1);
        word_marker[MARK_FRAME_END] <= (line == LINES - 1 && index == LINE_WORDS - 1);
        word_marker[MARK_LAST_BYTES +: 2] <= (index == LINE_WORDS - 1) ? 2'd3 : 2'd0;
        word_marker[15:8] <= 8'(line);
      end
    end
  end

  always @(posedge gclk) begin
    if (overflow) begin
      overflows++;
    end
  end

  // read and write edges of one address keep a link cycle apart
  real write_time [256];
  real read_time [256];

  initial begin
    overflows = 0;
    burst_count = 0;
    for (int i = 0; i < 256; i++) begin
      write_time[i] = -100.0;
      read_time[i] = -100.0;
    end
  end

  always @(posedge gclk) begin
    if (mem_wr_en[0]) begin
      if ($realtime - read_time[mem_wr_addr[7:0]] < 7.0) begin
        $error("link %0d: write of address %0d %.2f ns after its read", LINK, mem_wr_addr[7:0],
               $realtime - read_time[mem_wr_addr[7:0]]);
      end
      write_time[mem_wr_addr[7:0]] = $realtime;
    end
  end

  always @(posedge rd_clk) begin
    if (mem_rd_en[0]) begin
      if ($realtime - write_time[mem_rd_addr[7:0]] < 7.0) begin
        $error("link %0d: read of address %0d %.2f ns after its write", LINK, mem_rd_addr[7:0],
               $realtime - write_time[mem_rd_addr[7:0]]);
      end
      read_time[mem_rd_addr[7:0]] = $realtime;
    end
  end

endmodule

module edprx_buf_tb;
  import edprx_pkg::*;

  localparam int LINE_WORDS = 12;
  localparam int LINES = 4;

  logic         clk_a;
  logic         clk_b;
  logic         clk_core;
  logic         rst_a_n;
  logic         rst_b_n;
  logic         rst_core_n;
  logic         lock_a;
  logic         lock_b;
  logic         skip_a;
  logic         skip_b;
  logic         stall_a;
  logic         stall_b;
  logic         burst_b;
  real          period_a;
  real          period_b;
  real          period_core;
  real          offset_a;
  real          offset_b;
  real          core_phase;
  bit           stop_a;
  bit           stop_b;
  bit           core_hold;
  bit           core_idle;
  logic         core_sync_rst_n;
  logic [3:0]   core_valid_count_q;
  logic         enable;
  logic [7:0]   skew;
  logic         live_a;
  logic         hold_a;
  logic [8:0]   wr_gray_a;
  logic         clear_a;
  logic [8:0]   rd_gray_a;
  logic         live_b;
  logic         hold_b;
  logic [8:0]   wr_gray_b;
  logic         clear_b;
  logic [8:0]   rd_gray_b;
  logic [1:0]   realign;
  logic [9:0]   mem_rd_en;
  logic [79:0]  mem_rd_addr;
  logic [127:0] mem_rd_data_a;
  logic [15:0]  mem_rd_marker_a;
  logic [127:0] mem_rd_data_b;
  logic [15:0]  mem_rd_marker_b;
  logic         wf_push;
  logic [255:0] wf_data;
  logic [15:0]  wf_marker;
  logic         flush;
  logic         wf_pop;
  logic         run;
  logic         realign_step;
  logic         mismatch_step;

  // clocks
  initial begin
    #(3.0e6);
    $fatal(1, "time limit reached");
  end

  initial begin
    clk_a = 0;
    forever begin
      #(period_a / 2.0);
      clk_a = stop_a ? 1'b0 : !clk_a;
    end
  end

  initial begin
    clk_b = 0;
    #(3.3);
    forever begin
      #(period_b / 2.0);
      clk_b = stop_b ? 1'b0 : !clk_b;
    end
  end

  initial begin
    clk_core = 0;
    forever begin
      if (core_hold) begin
        core_idle = 1;
        wait (!core_hold);
        core_idle = 0;
        #(core_phase);
      end
      #(period_core / 2.0) clk_core = 1;
      #(period_core / 2.0) clk_core = 0;
    end
  end

  edprx_buf_tb_link #(.LINK(0)) u_link_a (
    .clk(clk_a), .rst_n(rst_a_n), .lock(lock_a), .offset(offset_a), .skip(skip_a), .stall(stall_a), .burst(1'b0),
    .rd_clk(clk_core),
    .mem_rd_en(mem_rd_en[4:0]), .mem_rd_addr(mem_rd_addr[39:0]), .mem_rd_data(mem_rd_data_a),
    .mem_rd_marker(mem_rd_marker_a), .wr_gray(wr_gray_a), .live(live_a), .hold(hold_a),
    .rd_gray(rd_gray_a), .clear(clear_a), .realign(realign[0])
  );

  edprx_buf_tb_link #(.LINK(1)) u_link_b (
    .clk(clk_b), .rst_n(rst_b_n), .lock(lock_b), .offset(offset_b), .skip(skip_b), .stall(stall_b), .burst(burst_b),
    .rd_clk(clk_core),
    .mem_rd_en(mem_rd_en[9:5]), .mem_rd_addr(mem_rd_addr[79:40]), .mem_rd_data(mem_rd_data_b),
    .mem_rd_marker(mem_rd_marker_b), .wr_gray(wr_gray_b), .live(live_b), .hold(hold_b),
    .rd_gray(rd_gray_b), .clear(clear_b), .realign(realign[1])
  );

  edprx_reset_sync u_core_rst_sync (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .rst_n_out(core_sync_rst_n));

  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      core_valid_count_q <= '0;
    end else if (core_valid_count_q != 4'd10) begin
      core_valid_count_q <= core_valid_count_q + 4'd1;
    end
  end

  edprx_buf_read u_read (
    .clk(clk_core), .rst_n(core_sync_rst_n), .ctl_valid(core_valid_count_q == 4'd10),
    .enable(enable), .skew(skew),
    .live_a(live_a), .hold_a(hold_a), .wr_gray_a(wr_gray_a), .clear_a(clear_a), .rd_gray_a(rd_gray_a),
    .live_b(live_b), .hold_b(hold_b), .wr_gray_b(wr_gray_b), .clear_b(clear_b), .rd_gray_b(rd_gray_b),
    .realign(realign), .mem_rd_en(mem_rd_en), .mem_rd_addr(mem_rd_addr),
    .mem_rd_data_a(mem_rd_data_a), .mem_rd_marker_a(mem_rd_marker_a),
    .mem_rd_data_b(mem_rd_data_b), .mem_rd_marker_b(mem_rd_marker_b),
    .wf_push(wf_push), .wf_data(wf_data), .wf_marker(wf_marker), .flush(flush), .wf_pop(wf_pop),
    .run(run), .realign_step(realign_step), .mismatch_step(mismatch_step)
  );

  // word FIFO stand-in and checker
  int  held;
  int  pop_percent;
  bit  started;
  bit  lenient;
  int  last_frame;
  int  last_line;
  int  last_index;
  int  pushes;
  int  errors;
  int  realigns;

  function automatic bit successor(int frame, int line, int index);
    int next_frame = last_frame;
    int next_line = last_line;
    int next_index = last_index + 1;
    if (next_index == LINE_WORDS) begin
      next_index = 0;
      next_line++;
      if (next_line == LINES) begin
        next_line = 0;
        next_frame = (next_frame + 1) % 32;
      end
    end
    return frame == next_frame && line == next_line && index == next_index;
  endfunction

  task automatic check_word();
    int frame = int'(wf_data[28:24]);
    int line = int'(wf_data[23:16]);
    int index = int'(wf_data[15:0]);
    pushes++;
    // after a lost word the halves stay paired wrong until the next line end
    if (lenient) begin
      return;
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word = wf_data[32*i +: 32];
      if (word != {1'(i >= 4), 2'(i % 4), 5'(frame), 8'(line), 16'(index)}) begin
        $error("lane %0d holds %h, expected frame %0d line %0d word %0d", i, word, frame, line, index);
        errors++;
      end
    end
    if (wf_marker[15:8] != 8'(line) || wf_marker[MARK_FRAME_START] != (line == 0 && index == 0)) begin
      $error("marker %h does not fit line %0d word %0d", wf_marker, line, index);
      errors++;
    end
    if (!started) begin
      if (!wf_marker[MARK_FRAME_START]) begin
        $error("first word after a flush is line %0d word %0d, not a frame start", line, index);
        errors++;
      end
    end else if (!successor(frame, line, index)) begin
      $error("frame %0d line %0d word %0d follows frame %0d line %0d word %0d", frame, line, index,
             last_frame, last_line, last_index);
      errors++;
    end
    started = 1;
    last_frame = frame;
    last_line = line;
    last_index = index;
  endtask

  always @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      held = 0;
      started = 0;
      wf_pop <= 1'b0;
    end else begin
      if (flush && wf_push) begin
        $error("push and flush in one cycle");
        errors++;
      end
      if (wf_pop) begin
        held--;
      end
      if (flush) begin
        held = 0;
        started = 0;
        lenient = 0;
      end
      if (wf_push) begin
        check_word();
        held++;
        if (held > 8) begin
          $error("word FIFO overrun, %0d words held", held);
          errors++;
        end
      end
      wf_pop <= held > (wf_pop ? 1 : 0) && ($urandom % 100) < pop_percent;
    end
  end

  // reader states: 0 DOWN, 1 REQUEST, 3 ARM, 4 START, 6 HALF_REQUEST, 7 HALF_FLUSH
  int causes [4];
  int halves;
  int repeats;

  always @(posedge clk_core) begin
    if (realign_step) begin
      realigns++;
    end
    if (u_read.state_q != u_read.state_d && u_read.state_d == 3'd1 && u_read.state_q != 3'd0) begin
      if (u_read.mismatch_q) causes[0]++;
      else if (u_read.skew_q) causes[1]++;
      else causes[2]++;
    end
    if (u_read.state_q != 3'd6 && u_read.state_d == 3'd6) begin
      halves++;
    end

    // a full realignment after unpaired frame starts, which the lone half's own realignment avoids
    if (u_read.state_d == 3'd1 && (u_read.state_q >= 3'd6 || ((u_read.state_q == 3'd3 || u_read.state_q == 3'd4)
        && u_read.skew_q))) begin
      repeats++;
    end
  end

  // gated edges after lock falls
  int gated_edges;
  int max_gated_edges;
  bit counting_a;

  always @(posedge u_link_a.gclk) begin
    if (counting_a) begin
      gated_edges++;
    end
  end

  // first frame start written by each writer after its own arm
  int  first_frame_a;
  int  first_frame_b;
  int  straddles;
  bit  armed;

  always @(negedge realign[0]) begin
    armed = 1;
    first_frame_a = -1;
  end

  always @(negedge realign[1]) begin
    armed = 1;
    first_frame_b = -1;
  end

  always @(posedge realign[0] or posedge realign[1]) begin
    if (armed && ((first_frame_a >= 0) != (first_frame_b >= 0))) begin
      straddles++;
    end
    if (realign == 2'b11) begin
      armed = 0;
    end
  end

  always @(posedge u_link_a.gclk) begin
    if (armed && first_frame_a < 0 && u_link_a.mem_wr_en[4] && u_link_a.mem_wr_data[128 + MARK_FRAME_START]) begin
      first_frame_a = int'(u_link_a.mem_wr_data[28:24]);
    end
  end

  always @(posedge u_link_b.gclk) begin
    if (armed && first_frame_b < 0 && u_link_b.mem_wr_en[4] && u_link_b.mem_wr_data[128 + MARK_FRAME_START]) begin
      first_frame_b = int'(u_link_b.mem_wr_data[28:24]);
    end
  end

  always @(posedge clk_core) begin
    if (armed && first_frame_a >= 0 && first_frame_b >= 0) begin
      if (first_frame_a != first_frame_b) begin
        $error("the halves start on frames %0d and %0d", first_frame_a, first_frame_b);
        errors++;
      end
      armed = 0;
    end
  end

  // lone writer frozen at every half flush move
  int half_moves;
  int lone_holds;

  always @(posedge clk_core) begin
    logic [1:0] writer_state;
    logic [8:0] writer_ptr;
    logic [8:0] target_ptr;
    if (u_read.state_q == 3'd7 && (u_read.move_a || u_read.move_b)) begin
      if (u_read.lead_b_q) begin
        writer_state = u_link_b.u_write.state_q;
        writer_ptr = u_link_b.u_write.wr_ptr_q;
        target_ptr = u_read.u_half_b.wr_ptr_q;
      end else begin
        writer_state = u_link_a.u_write.state_q;
        writer_ptr = u_link_a.u_write.wr_ptr_q;
        target_ptr = u_read.u_half_a.wr_ptr_q;
      end
      half_moves++;
      if (writer_state != 2'd1) begin
        $error("half flush moves link %0d's read pointer while its writer is in state %0d",
               u_read.lead_b_q, writer_state);
        errors++;
      end else begin
        lone_holds++;
      end
      if (writer_ptr != target_ptr) begin
        $error("half flush moves link %0d's read pointer to %0d, its writer is at %0d",
               u_read.lead_b_q, target_ptr, writer_ptr);
        errors++;
      end
    end
  end

  // lone writer leaves HOLD after every half flush
  // Two synchronizer stages and the state register take three link cycles
  // after realign falls, and one more is allowed for the phase of the fall.
  localparam int LEAVE_CYCLES = 4;

  bit half_exit [2];
  int hold_cycles [2];
  int half_exits;
  int half_leaves;
  int half_skips;
  int max_hold_cycles;
  int unseen_holds;

  always @(posedge clk_core) begin
    if (u_read.state_q == 3'd7 && u_read.state_d == 3'd3) begin
      half_exit[u_read.lead_b_q] = 1;
      hold_cycles[u_read.lead_b_q] = 0;
      half_exits++;
    end

    // hold taken as the answer before the writer saw realign
    if (u_read.state_q == 3'd6 && u_read.state_d == 3'd7) begin
      if (u_read.lead_b_q ? !u_link_b.u_write.realign_armed_q : !u_link_a.u_write.realign_armed_q) begin
        unseen_holds++;
      end
    end
  end

  task automatic watch_leave(int link, logic [1:0] writer_state, logic writer_ready, logic writer_realign);
    if (!half_exit[link]) begin
      return;
    end
    if (writer_state != 2'd1) begin
      half_exit[link] = 0;
      half_leaves++;
      if (hold_cycles[link] > max_hold_cycles) begin
        max_hold_cycles = hold_cycles[link];
      end
    end else if (writer_realign || !writer_ready) begin
      half_exit[link] = 0;
      half_skips++;
    end else begin
      hold_cycles[link]++;
      if (hold_cycles[link] > LEAVE_CYCLES) begin
        $error("link %0d writer still in HOLD %0d cycles after the half flush", link, hold_cycles[link]);
        errors++;
        half_exit[link] = 0;
      end
    end
  endtask

  always @(posedge u_link_a.gclk) begin
    watch_leave(0, u_link_a.u_write.state_q, u_link_a.ready, realign[0]);
  end

  always @(posedge u_link_b.gclk) begin
    watch_leave(1, u_link_b.u_write.state_q, u_link_b.ready, realign[1]);
  end

  // link cycles from hold falling to the first pointer published by writer B
  bit         publish_tracking;
  int         publish_cycles;
  int         publish_delay;
  logic [8:0] publish_gray;

  always @(negedge u_link_b.gclk) begin
    if (u_link_b.hold) begin
      publish_tracking = 1;
      publish_cycles = 0;
    end else if (publish_tracking) begin
      publish_cycles++;
      if (u_link_b.wr_gray != publish_gray) begin
        publish_delay = publish_cycles - 1;
        publish_tracking = 0;
      end
    end
    publish_gray = u_link_b.wr_gray;
  end

  task automatic wait_state(logic [1:0] levels, int limit_ns, string what);
    int waited = 0;
    while (realign != levels) begin
      #(10.0);
      waited += 10;
      if (waited > limit_ns) begin
        $error("%s: realign %b after %0d ns", what, realign, limit_ns);
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_pushes(int count, int limit_us, string what);
    int start = pushes;
    int waited = 0;
    while (pushes - start < count) begin
      #(100.0);
      waited += 100;
      if (waited > limit_us * 1000) begin
        $error("%s: %0d words in %0d us", what, pushes - start, limit_us);
        errors++;
        return;
      end
    end
  endtask

  task automatic pulse_reset(int which, int cycles);
    case (which)
      0: begin
        rst_core_n = 0;
        repeat (cycles) @(posedge clk_core);
        rst_core_n = 1;
      end
      1: begin
        rst_a_n = 0;
        repeat (cycles) @(posedge clk_a);
        rst_a_n = 1;
      end
      default: begin
        rst_b_n = 0;
        repeat (cycles) @(posedge clk_b);
        rst_b_n = 1;
      end
    endcase
  endtask

  // writer B arms onto a frame start while writer A holds, skew rule at once
  task automatic hold_phase();
    real frame_time;
    real start;
    real release_offset;
    int  moves_before;
    int  earliest;
    int  phase_moves;
    int  phase_holds;
    int  phase_exits;
    int  phase_leaves;
    int  min_delay;

    frame_time = 84.0 * 14.814;
    phase_moves = half_moves;
    phase_holds = lone_holds;
    phase_exits = half_exits;
    phase_leaves = half_leaves;
    earliest = 0;
    min_delay = 1000;
    enable = 0;
    repeat (4) @(posedge clk_core);
    skew = 8'd0;
    stall_a = 1;
    for (int i = 0; i < 32; i++) begin
      enable = 0;
      repeat (4) @(posedge clk_core);
      stall_b = 1;
      enable = 1;
      wait_state(2'b11, 2000, $sformatf("hold phase request %0d", i));
      wait_state(2'b00, 2000, $sformatf("hold phase arm %0d", i));
      repeat (10) @(posedge clk_b);

      // release B from 8 ns before to 7.5 ns after its next frame start
      release_offset = -8.0 + 0.5 * i;
      start = offset_b + frame_time * $ceil(($realtime - offset_b + 100.0) / frame_time);
      #(start + release_offset - $realtime);
      moves_before = half_moves;
      publish_delay = -1;
      stall_b = 0;
      for (int waited = 0; waited < 4000 && half_moves == moves_before; waited += 10) begin
        #(10.0);
      end
      #(500.0);
      if (half_moves == moves_before) begin
        $error("hold phase %0d: no half flush", i);
        errors++;
      end else if (publish_delay >= 0) begin
        if (publish_delay < min_delay) begin
          min_delay = publish_delay;
        end
        if (publish_delay == 3) begin
          earliest++;
        end
      end
    end
    phase_moves = half_moves - phase_moves;
    phase_holds = lone_holds - phase_holds;
    phase_exits = half_exits - phase_exits;
    phase_leaves = half_leaves - phase_leaves;

    enable = 0;
    repeat (4) @(posedge clk_core);
    stall_a = 0;
    stall_b = 0;
    skew = 8'd64;
    enable = 1;
    wait_pushes(150, 40, "after the hold phase");
    $display("hold before pointer: %0d half flush moves, %0d with the lone writer in HOLD, %0d writers left HOLD after %0d half flushes",
             phase_moves, phase_holds, phase_leaves, phase_exits);
    $display("hold before pointer: first pointer at least %0d link cycles after hold falls, %0d runs at 3 cycles", min_delay, earliest);
    if (phase_moves == 0 || phase_holds != phase_moves) begin
      $error("hold phase reached %0d half flush moves, %0d with the writer in HOLD", phase_moves, phase_holds);
      errors++;
    end
    if (phase_leaves != phase_exits) begin
      $error("hold phase saw %0d half flushes and %0d writers leaving HOLD", phase_exits, phase_leaves);
      errors++;
    end
    if (earliest == 0) begin
      $error("hold phase never armed writer B onto a frame start");
      errors++;
    end
  endtask

  // writer B overflows alone while link A is not ready
  // At 160 MHz the skew rule fires after 256 core cycles, before writer B can
  // fill 256 words, so the core period is swept around the link period to
  // bring the overflow onto the rule.
  task automatic overflow_phase();
    int exits_before;
    int unseen_before;
    int leaves_before;
    int phase_exits;
    int phase_unseen;
    int phase_leaves;
    int unseen_step;
    string periods;

    exits_before = half_exits;
    unseen_before = unseen_holds;
    leaves_before = half_leaves;
    periods = "";
    for (int i = 0; i < 24; i++) begin
      enable = 0;
      repeat (4) @(posedge clk_core);
      period_core = 6.9 + 0.025 * i;
      skew = 8'd255;
      stall_a = 1;
      burst_b = 1;
      unseen_step = unseen_holds;
      enable = 1;
      #(8000.0);
      if (unseen_holds != unseen_step) begin
        periods = $sformatf("%s %.3f", periods, period_core);
      end
    end
    phase_exits = half_exits - exits_before;
    phase_unseen = unseen_holds - unseen_before;
    phase_leaves = half_leaves - leaves_before;

    enable = 0;
    repeat (4) @(posedge clk_core);
    period_core = 6.25;
    skew = 8'd64;
    stall_a = 0;
    burst_b = 0;
    enable = 1;
    wait_pushes(150, 40, "after the overflow phase");
    $display("half flush wait: %0d half flushes, %0d answered by a hold the writer raised before seeing realign, %0d writers left HOLD",
             phase_exits, phase_unseen, phase_leaves);
    $display("half flush wait: overflow holds answered at core periods (ns)%s", periods);
    if (phase_unseen == 0) begin
      $error("overflow phase never answered a half request with an overflow hold");
      errors++;
    end
    if (phase_leaves != phase_exits) begin
      $error("overflow phase saw %0d half flushes and %0d writers leaving HOLD", phase_exits, phase_leaves);
      errors++;
    end
  endtask

  task automatic report();
    $display("half flush: %0d exits, %0d writers left HOLD within %0d cycles (at most %0d), %0d not watched",
             half_exits, half_leaves, LEAVE_CYCLES, max_hold_cycles, half_skips);
    if (errors == 0) begin
      $display("PASS: %0d words checked", pushes);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    int seed;
    int phase_step;
    int which;
    int toggles;
    string phase;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    period_a = 7.407;
    period_b = 7.411;
    period_core = 6.25;
    offset_a = 0.0;
    offset_b = 3.0 * 14.814 + 1.7;
    core_phase = 0.0;
    stop_a = 0;
    stop_b = 0;
    core_hold = 0;
    core_idle = 0;
    enable = 1;
    skew = 8'd64;
    pop_percent = 70;
    pushes = 0;
    errors = 0;
    realigns = 0;
    straddles = 0;
    armed = 0;
    lenient = 0;
    counting_a = 0;
    max_gated_edges = 0;
    lock_a = 0;
    lock_b = 0;
    skip_a = 0;
    skip_b = 0;
    stall_a = 0;
    stall_b = 0;
    burst_b = 0;
    half_moves = 0;
    lone_holds = 0;
    half_exits = 0;
    half_leaves = 0;
    half_skips = 0;
    max_hold_cycles = 0;
    unseen_holds = 0;
    publish_tracking = 0;
    rst_a_n = 0;
    rst_b_n = 0;
    rst_core_n = 0;

    #(50.0);
    rst_a_n = 1;
    rst_b_n = 1;
    rst_core_n = 1;
    #(20.0);
    lock_a = 1;
    lock_b = 1;

    // steady traffic, pointers wrap several times
    wait_pushes(1200, 60, "steady traffic");
    $display("steady: %0d words, %0d realignments, %0d overflows", pushes, realigns,
             u_link_a.overflows + u_link_b.overflows);

    // one half realignment phase alone
    if ($value$plusargs("phase=%s", phase)) begin
      if (phase == "hold") begin
        hold_phase();
      end else if (phase == "overflow") begin
        overflow_phase();
      end else begin
        $fatal(1, "unknown phase %s", phase);
      end
      report();
    end

    // core phase sweep with the buffer near empty
    period_a = 7.5;
    period_b = 7.5;
    pop_percent = 100;
    for (phase_step = 0; phase_step < 63; phase_step++) begin
      core_hold = 1;
      rst_core_n = 0;
      wait (core_idle);
      @(posedge clk_a);
      core_phase = 0.1 * phase_step;
      core_hold = 0;
      repeat (4) @(posedge clk_core);
      rst_core_n = 1;
      wait_pushes(100, 20, $sformatf("phase %.1f ns", core_phase));
    end
    $display("phase sweep: %0d words, %0d realignments", pushes, realigns);

    // one-sided resets at random moments
    period_a = 7.407;
    period_b = 7.411;
    pop_percent = 70;
    for (int i = 0; i < 40; i++) begin
      #(real'($urandom_range(20000, 200)) / 10.0);
      which = int'($urandom % 3);
      pulse_reset(which, 3 + int'($urandom % 5));
      wait_pushes(60 + int'($urandom % 600), 60, $sformatf("after reset %0d of domain %0d", i, which));
    end
    $display("resets: %0d words, %0d realignments", pushes, realigns);

    // lock loss on link A, clock stopped after eight clean cycles
    for (int i = 0; i < 30; i++) begin
      #(real'($urandom_range(20000, 500)) / 10.0);
      #(real'($urandom_range(74, 0)) / 10.0);
      gated_edges = 0;
      counting_a = 1;
      lock_a = 0;
      repeat (8) @(posedge clk_a);
      counting_a = 0;
      if (gated_edges > 4) begin
        $error("%0d gated edges after lock fell", gated_edges);
        errors++;
      end
      if (gated_edges > max_gated_edges) begin
        max_gated_edges = gated_edges;
      end
      if (u_link_a.domain_rst_n) begin
        $error("link A domain not in reset eight cycles after lock fell");
        errors++;
      end
      stop_a = 1;
      #(real'($urandom_range(5000, 100)) / 10.0);
      stop_a = 0;
      #(real'($urandom_range(2000, 0)) / 10.0);
      lock_a = 1;
      wait_pushes(60, 30, $sformatf("after lock loss %0d", i));
    end
    $display("lock loss: at most %0d gated edges after lock fell", max_gated_edges);

    // output stalled until both halves overflow
    pop_percent = 0;
    #(20000.0);
    pop_percent = 70;
    wait_pushes(150, 40, "after overflow");
    $display("overflow: %0d overflows, %0d hold realignments", u_link_a.overflows + u_link_b.overflows, causes[2]);
    if (causes[2] == 0) begin
      $error("no realignment after an overflow");
      errors++;
    end

    // a word lost on one link
    for (int i = 0; i < 10; i++) begin
      #(real'($urandom_range(20000, 1000)) / 10.0);
      lenient = 1;
      if ($urandom % 2 == 0) begin
        skip_a = 1;
      end else begin
        skip_b = 1;
      end
      #(10.0);
      skip_a = 0;
      skip_b = 0;
      wait_pushes(150, 40, $sformatf("after lost word %0d", i));
    end
    $display("lost words: %0d mismatches, %0d skew realignments", causes[0], causes[1]);
    if (causes[0] == 0) begin
      $error("no marker mismatch seen after lost words");
      errors++;
    end

    // realignments with the arm falling near the frame starts
    offset_b = 9.0 * 14.814 + 0.4;
    toggles = 0;
    straddles = 0;
    halves = 0;
    repeats = 0;
    for (int i = 0; i < 80; i++) begin
      #(real'($urandom_range(30000, 1000)) / 10.0);
      @(posedge clk_core);
      enable = 0;
      repeat (2 + int'($urandom % 20)) @(posedge clk_core);
      enable = 1;
      toggles++;
      wait_pushes(60, 40, $sformatf("after enable toggle %0d", i));
    end
    $display("causes: mismatch %0d skew %0d hold %0d", causes[0], causes[1], causes[2]);
    $display("realignment: %0d toggles, %0d arms with unpaired frame starts, %0d half realignments, %0d repeated, %0d realignments in all",
             toggles, straddles, halves, repeats, realigns);
    if (straddles == 0) begin
      $error("no arm fell between the two frame starts");
      errors++;
    end
    if (halves != straddles) begin
      $error("%0d unpaired arms, %0d realignments of the lone half", straddles, halves);
      errors++;
    end
    if (repeats != 0) begin
      $error("%0d full realignments after unpaired frame starts", repeats);
      errors++;
    end

    hold_phase();
    overflow_phase();
    report();
  end

endmodule

`timescale 1ns/1ps

module edprx_tb #(
  parameter int LANE_FIFO_DEPTH = 47
);
  import edprx_tb_pkg::*;

  localparam real LINK_NS = 7.407;
  // lane skew that a link must take, and the whole symbols of a random placement, which leave
  // an entry for the bit offset of up to 39 bits
  localparam int SKEW_SYMBOLS = 4 * (LANE_FIFO_DEPTH - 2);
  localparam int PLACE_SYMBOLS = SKEW_SYMBOLS - 4 < 7 ? SKEW_SYMBOLS - 4 : 7;
  // a link leaves reset 16 + 8 link cycles and up to two channel rounds after its reset ends
  localparam real LINK_START_NS = 1000.0;
  // a control write reaches its domain within two channel rounds
  localparam real ROUNDS_NS = 600.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [1:0] clk_lnk = 2'b00;
  logic rst_core_n;
  logic rst_reg_n;
  logic [1:0] rst_lnk_n;
  logic [1:0] lnk_lock = 2'b00;
  logic [159:0] lnk_data [2];
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic [239:0] pix_data;
  logic pix_sof;
  logic pix_sol;
  logic pix_eol;
  logic pix_eof;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [15:0] scan_out;

  edprx dut (
    .clk_lnka(clk_lnk[0]),
    .rst_lnka_n(rst_lnk_n[0]),
    .lnka_lock(lnk_lock[0]),
    .lnka_data(lnk_data[0]),
    .clk_lnkb(clk_lnk[1]),
    .rst_lnkb_n(rst_lnk_n[1]),
    .lnkb_lock(lnk_lock[1]),
    .lnkb_data(lnk_data[1]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_mode(1'b0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit configured = 0;
  real core_period = 6.25;
  real core_stretch = 0.0;
  real link_period [2];
  bit link_spread [2];
  real link_delay [2];
  bit link_running [2];
  bit link_glitch [2];
  bit lock_target [2];
  real link_edge_t [2];
  longint core_cycles = 0;
  longint core_cycles_start = 0;
  longint reg_cycles = 0;
  real reg_edge_t = 0.0;
  event link_tick_a;
  event link_tick_b;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_e;
  ready_mode_e ready_mode = READY_HIGH;
  int ready_percent = 75;

  video_c video;
  link_source source [2];
  checker_c chk;
  rng_c rng;
  rng_c ready_rng;
  rng_c glitch_rng;
  rng_c port_rng;
  rng_c place_rng;

  // traffic
  bit producing = 0;
  bit traffic_wide = 0;
  int traffic_width_min = 16;
  int traffic_width_max = 256;
  int traffic_lines_min = 1;
  int traffic_lines_max = 5;
  int traffic_blank_min = 1;
  int traffic_blank_max = 2;
  real traffic_ahead = 1500.0;
  real line_floor = 0.0;
  // with a gap, frames follow each other with no blanking line: SR, then the next BE gap ns later
  real traffic_gap = 0.0;
  real last_line_period = 0.0;

  // programmed state as the bench believes it
  logic [31:0] ctrl_value = CTRL_RESET;
  logic [31:0] link_ctrl [2];
  bit core_wide = 0;

  // clocks
  initial begin : core_clock
    real high;
    wait (configured);
    forever begin
      high = core_period / 2.0;
      #(core_period - high + core_stretch - 0.05);
      core_stretch = 0.0;
      core_sample();
      #0.05;
      clk_core = 1'b1;
      core_cycles++;
      #0.5;
      pix_ready = next_ready();
      #(high - 0.5);
      clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    wait (configured);
    forever begin
      #9.95;
      reg_sample();
      #0.05;
      clk_reg = 1'b1;
      reg_edge_t = $realtime;
      reg_cycles++;
      #10.0;
      clk_reg = 1'b0;
    end
  end

  // down-spread as a slow triangle of 33 us
  function automatic real spread_factor();
    real phase = $realtime / 33000.0;
    phase = phase - $floor(phase);
    return 1.0 + 0.005 * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase);
  endfunction

  // the source runs on a free-running clock; the port clock follows it only while link_running
  task automatic run_link(int x);
    longint period_ps;
    real high;
    real low;
    logic [159:0] word;
    forever begin
      period_ps = longint'(link_period[x] * (link_spread[x] ? spread_factor() : 1.0) * 1000.0);
      high = (period_ps / 2) / 1000.0;
      low = (period_ps - period_ps / 2) / 1000.0;
      if (link_running[x])
        clk_lnk[x] = 1'b1;
      link_edge_t[x] = $realtime;
      word = source[x].step($realtime);
      if (x == 0)
        ->link_tick_a;
      else
        ->link_tick_b;
      #(link_delay[x]);
      lnk_data[x] = word;
      lnk_lock[x] = lock_target[x];
      #(high - link_delay[x]);
      clk_lnk[x] = 1'b0;
      if (!link_running[x] && link_glitch[x] && glitch_rng.chance(15)) begin
        #(low * 0.3);
        clk_lnk[x] = 1'b1;
        #0.6;
        clk_lnk[x] = 1'b0;
        #(low * 0.7 - 0.6);
      end else
        #(low);
    end
  endtask

  initial begin
    wait (configured);
    run_link(0);
  end

  initial begin
    wait (configured);
    run_link(1);
  end

  task automatic link_wait(int x, int edges);
    repeat (edges)
      if (x == 0)
        @(link_tick_a);
      else
        @(link_tick_b);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic ns_wait(real t);
    #(t);
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: return ready_rng.chance(ready_percent);
    endcase
  endfunction

  // pixel output, sampled just before each clk_core edge
  bit checking = 0;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [239:0] last_data;
  logic [3:0] last_flags;
  bit expect_sof = 0;

  function automatic void core_sample();
    logic [3:0] flags;
    flags = {pix_sof, pix_sol, pix_eol, pix_eof};
    if (!checking)
      return;
    chk.sent_watch($realtime);
    if ($isunknown({pix_valid, pix_data, flags, scan_out}))
      fail("unknown value on pix_* or scan_out");
    if (!rst_core_n) begin
      if (pix_valid || pix_data != 0 || flags != 0)
        fail("pixel output not low during the core reset");
      last_valid = 0;
      return;
    end
    if (!pix_valid && (pix_data != 0 || flags != 0))
      fail("pixel output not zero while pix_valid is low");
    if (last_valid && !last_ready) begin
      if (!pix_valid)
        fail("pix_valid fell without a transfer");
      else if (pix_data != last_data || flags != last_flags)
        fail("beat changed while pix_ready was low");
    end
    if (pix_valid && pix_ready) begin
      if (expect_sof && !pix_sof)
        fail("first beat after the core reset is not a frame start");
      expect_sof = 0;
      chk.beat(pix_data, flags, core_wide, $realtime + 0.05, core_period);
    end
    last_valid = pix_valid;
    last_ready = pix_ready;
    last_data = pix_data;
    last_flags = flags;
  endfunction

  // register port, sampled just before each clk_reg edge
  bit reg_checking = 0;
  bit reg_live = 0;
  bit reg_accepted = 0;
  bit reg_req_before = 0;
  bit reg_ack_seen = 0;
  logic [31:0] reg_rdata_seen;
  bit reg_irq_seen = 0;
  longint reg_last_ack = 0;
  longint reg_ack_gap = 0;

  function automatic void reg_sample();
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    reg_irq_seen = reg_irq;
    if (!reg_checking)
      return;
    if ($isunknown({reg_ack, reg_rdata, reg_irq}))
      fail("unknown value on reg_ack, reg_rdata or reg_irq");
    if (!rst_reg_n) begin
      if (reg_ack || reg_rdata != 0 || reg_irq)
        fail("register outputs not low during the register reset");
      reg_live = 0;
      reg_accepted = 0;
      reg_req_before = 0;
      return;
    end
    if (reg_ack && !reg_req_before)
      fail("reg_ack without a request");
    if (reg_ack && reg_live && !reg_accepted)
      fail("reg_ack in a cycle that follows no accepted request");
    if (reg_accepted && !reg_ack)
      fail("no reg_ack in the cycle after a request was accepted");
    if (!reg_ack && reg_rdata != 0)
      fail("reg_rdata not zero without reg_ack");
    if (reg_ack) begin
      reg_live = 1;
      reg_ack_gap = reg_cycles - reg_last_ack;
      reg_last_ack = reg_cycles;
    end
    reg_accepted = reg_live && reg_req && !reg_ack;
    reg_req_before = reg_req;
  endfunction

  // register driver: a request is presented just after an edge and held until reg_ack is seen;
  // callers are served in turn, so that a polling loop cannot starve a test
  int reg_ticket = 0;
  int reg_serving = 0;
  int reg_latency;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    int ticket;
    ticket = reg_ticket;
    reg_ticket++;
    while (ticket != reg_serving)
      @(posedge clk_reg);
    if ($realtime - reg_edge_t < 0.5)
      #(1.0 - ($realtime - reg_edge_t));
    else if ($realtime - reg_edge_t > 5.0) begin
      @(posedge clk_reg);
      #1.0;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : port_rng.next();
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack_seen && waited < 400);
    if (!reg_ack_seen)
      fail($sformatf("no reg_ack for address %02h", address));
    reg_latency = waited;
    result = reg_rdata_seen;
    #1.0;
    port_idle();
    reg_serving++;
  endtask

  // without reg_req the other inputs may hold anything
  function automatic void port_idle();
    int unsigned value = port_rng.next();
    reg_req = 1'b0;
    reg_we = value[8];
    reg_addr = value[7:0];
    reg_wdata = port_rng.next();
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // controls, with the source following at once
  task automatic write_ctrl(bit enable, bit wide, int skew);
    ctrl_value = {16'h0, skew[7:0], 6'b0, wide, enable};
    reg_write(R_CTRL, ctrl_value);
    core_wide = wide;
  endtask

  task automatic set_format(bit wide);
    write_ctrl(0, core_wide, int'(ctrl_value[15:8]));
    ns_wait(800.0);
    write_ctrl(1, wide, int'(ctrl_value[15:8]));
    traffic_wide = wide;
  endtask

  task automatic set_link(int x, bit scramble, logic [3:0] invert);
    link_ctrl[x] = {24'h0, invert, 3'b000, scramble};
    reg_write(x == 0 ? R_CTRL_LINKA : R_CTRL_LINKB, link_ctrl[x]);
    source[x].scramble = scramble;
    source[x].invert = invert;
  endtask

  // the bench's copies after a register reset
  function automatic void registers_to_defaults();
    ctrl_value = CTRL_RESET;
    core_wide = 0;
    traffic_wide = 0;
    for (int x = 0; x < 2; x++) begin
      link_ctrl[x] = 32'h1;
      source[x].scramble = 1;
      source[x].invert = 4'b0000;
    end
  endfunction

  function automatic real slowest_link();
    real slowest = link_period[0] > link_period[1] ? link_period[0] : link_period[1];
    return (link_spread[0] || link_spread[1]) ? slowest * 1.005 : slowest;
  endfunction

  // BE to BE of a line that carries its data, its BS group and its padding
  function automatic real line_period(int width, bit wide);
    int data_bytes = (width / 8 * (wide ? 30 : 24) + 7) / 8;
    int tu_data = source[0].tu_data < source[1].tu_data ? source[0].tu_data : source[1].tu_data;
    int units = (data_bytes + tu_data - 1) / tu_data;
    int symbols = data_bytes + (units - 1) * (64 - tu_data) + 20;
    real period = symbols / 4.0 * slowest_link() + 12.0;
    return period > line_floor ? period : line_floor;
  endfunction

  function automatic void add_frame(int width, int lines, bit wide, int blank_lines, real start, bit black = 0);
    frame_c frame = new(width, lines, wide, rng, black);
    real earliest = frame_spacing();
    last_line_period = line_period(width, wide);
    video.add_frame(frame, start > earliest ? start : earliest, last_line_period, blank_lines, video.idle_period);
    last_frame_t = frame.start_ns - video.offset;
  endfunction

  function automatic void add_random_frame(real start);
    int width = 8 * rng.range(traffic_width_min / 8, traffic_width_max / 8);
    int lines = rng.range(traffic_lines_min, traffic_lines_max);
    if (traffic_gap > 0.0 && video.last_active()) begin
      start = video.last_t() + last_line_period + traffic_gap;
      add_frame(width, lines, traffic_wide, 0, start);
    end else
      add_frame(width, lines, traffic_wide, rng.range(traffic_blank_min, traffic_blank_max), start);
  endfunction

  task automatic producer();
    forever begin
      if (producing && horizon() < $realtime + traffic_ahead) begin
        if (start_traffic)
          add_start_frame();
        else
          add_random_frame($realtime + 400.0 - video.offset);
      end
      ns_wait(100.0);
    end
  endtask

  initial begin
    wait (configured);
    producer();
  end

  // frame period
  // Frames of one link are kept more than 2 x (CTRL.SKEW + 2) core cycles apart, because shorter
  // ones can be paired one frame apart without an error. Two link cycles are added, since a
  // source sends a frame's first BE up to one link cycle after its time.
  real last_frame_t = -1.0e9;
  real frame_period_min = 0.0;
  real frame_period_bound = 0.0;

  function automatic real frame_bound();
    int skew = ctrl_value[15:8];
    return 2.0 * (skew + 2);
  endfunction

  function automatic real frame_spacing();
    return last_frame_t + frame_bound() * core_period + 2.0 * slowest_link();
  endfunction

  task automatic frame_period_monitor(int x);
    frame_c last_frame;
    real last_start = 0.0;
    real period;
    real bound;
    line_c line;
    forever begin
      link_wait(x, 1);
      line = source[x].current;
      if (line != null && line.active && line.y == 0 && line.frame != last_frame
          && (source[x].state == ST_DATA || source[x].state == ST_PAD)) begin
        period = ($realtime - last_start) / core_period;
        bound = frame_bound();
        if (last_frame != null && period <= bound)
          fail($sformatf("link %0d frame %0d starts %0.1f core cycles after the one before, within the bound of %0.0f",
                         x, line.frame.index, period, bound));
        if (last_frame != null && (frame_period_min == 0.0 || period < frame_period_min)) begin
          frame_period_min = period;
          frame_period_bound = bound;
        end
        last_frame = line.frame;
        last_start = $realtime;
      end
    end
  endtask

  initial begin
    wait (configured);
    frame_period_monitor(0);
  end

  initial begin
    wait (configured);
    frame_period_monitor(1);
  end

  function automatic void frame_period_report();
    if (frame_period_min == 0.0)
      fail("no frame period measured");
    $display("FIGURE frame_period_min_cycles %0.1f", frame_period_min);
    $display("FIGURE frame_period_bound_cycles %0.0f", frame_period_bound);
  endfunction

  // the schedule may already hold frames up to traffic_ahead later
  function automatic real horizon();
    real last = video.last_t() + (source[0].offset_ns > source[1].offset_ns ? source[0].offset_ns : source[1].offset_ns);
    return last > $realtime ? last : $realtime;
  endfunction

  // frames already scheduled, and the first after them, may come out wrong
  function automatic void disrupt_scheduled();
    chk.disrupt(horizon(), 2);
  endfunction

  task automatic wait_frames_out(real slack = 4000.0);
    real deadline = horizon() + slack;
    while (!chk.all_done() && $realtime < deadline)
      core_wait(16);
    if (!chk.all_done())
      note($sformatf("output stopped at frame %0d of %0d", chk.next_index, video.frames.size()));
  endtask

  // the output is exact from this frame after a realignment; the resets run allows one more,
  // because a realignment that pairs wrong frames is repeated once by design
  int realign_frames = 2;

  // waits for an exact frame that had to be exact and started after the latest disruption
  task automatic wait_recovered(real limit = 20000.0);
    real since = chk.latest_event();
    real deadline = $realtime + limit;
    while (chk.required_done_start <= since && $realtime < deadline)
      core_wait(16);
    if (chk.required_done_start <= since)
      fail($sformatf("no exact frame after the disruption at %0.1f ns", since));
  endtask

  // resets at their minimum length, asserted and released just after an edge of their clock
  task automatic reset_core(int cycles = 3);
    @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b0;
    chk.disrupt($realtime, 2);
    chk.core_reset();
    #0.1;
    if (pix_valid || pix_data != 0 || {pix_sof, pix_sol, pix_eol, pix_eof} != 0)
      fail("pixel output not low right after the core reset asserted");
    repeat (cycles)
      @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
    expect_sof = 1;
    chk.disrupt($realtime, realign_frames);
  endtask

  // with late at 0 to 3 the lanes are placed anew during the reset, that lane last by a cycle or more
  task automatic reset_link(int x, int cycles = 3, int late = -1);
    if (x == 0)
      @(posedge clk_lnk[0]);
    else
      @(posedge clk_lnk[1]);
    #0.3;
    rst_lnk_n[x] = 1'b0;
    source[x].garbage = 1;
    chk.disrupt($realtime, 2);
    if (late >= 0)
      for (int l = 0; l < 4; l++)
        if (l == late)
          source[x].place_lane(l, PLACE_SYMBOLS, 39);
        else
          source[x].place_lane(l, place_rng.range(0, PLACE_SYMBOLS - 4), place_rng.range(0, 39));
    repeat (cycles)
      if (x == 0)
        @(posedge clk_lnk[0]);
      else
        @(posedge clk_lnk[1]);
    #0.3;
    rst_lnk_n[x] = 1'b1;
    #(link_delay[x]);
    source[x].garbage = 0;
    chk.disrupt($realtime + LINK_START_NS, realign_frames);
  endtask

  // returns the cycles the first request after the reset waited for reg_ack
  task automatic reset_register(int cycles, logic [7:0] first_address, logic [31:0] first_expected);
    logic [31:0] data;
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    repeat (cycles)
      @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
    registers_to_defaults();
    reg_read(first_address, data);
    if (data !== first_expected)
      fail($sformatf("first read after the register reset: %02h reads %08h, expected %08h", first_address, data, first_expected));
    if (reg_latency > 6)
      fail($sformatf("first request after the register reset waited %0d cycles", reg_latency));
  endtask

  task automatic bring_up(bit raise_lock = 1);
    core_wait(1);
    checking = 1;
    reg_checking = 1;
    fork
      begin
        core_wait(4);
        #0.4;
        rst_core_n = 1'b1;
      end
      begin
        repeat (4)
          @(posedge clk_reg);
        #1.0;
        rst_reg_n = 1'b1;
      end
      begin
        repeat (4)
          @(posedge clk_lnk[0]);
        #0.3;
        rst_lnk_n[0] = 1'b1;
      end
      begin
        repeat (4)
          @(posedge clk_lnk[1]);
        #0.3;
        rst_lnk_n[1] = 1'b1;
      end
    join
    core_cycles_start = core_cycles;
    if (raise_lock)
      raise_locks();
  endtask

  task automatic raise_locks();
    lock_target[0] = 1'b1;
    lock_target[1] = 1'b1;
  endtask

  // first frame start far enough after lock for lane lock, an SR and a realignment
  function automatic real first_start();
    return $realtime + 3500.0 - video.offset;
  endfunction

  task automatic random_lanes(int x, int max_skew);
    for (int l = 0; l < 4; l++)
      source[x].place_lane(l, rng.range(0, max_skew), rng.range(0, 39));
  endtask

  // register views
  task automatic read_crc(output logic [15:0] frames, output logic [47:0] crc);
    logic [31:0] count_first;
    logic [31:0] count_last;
    logic [31:0] red_green;
    logic [31:0] blue;
    do begin
      reg_read(R_FRAMES, count_first);
      reg_read(R_CRC_RG, red_green);
      reg_read(R_CRC_B, blue);
      reg_read(R_FRAMES, count_last);
    end while (count_first != count_last);
    frames = count_last[15:0];
    crc = {red_green[15:0], red_green[31:16], blue[15:0]};
  endtask

  // CRC and frame count against the checker's record of completed frames
  bit polling = 0;
  int crcs_checked = 0;

  task automatic crc_poller();
    logic [15:0] frames;
    logic [15:0] checked = 0;
    logic [47:0] crc;
    forever begin
      if (polling && rst_core_n && rst_reg_n) begin
        read_crc(frames, crc);
        if (frames != checked && frames != 0 && frames <= chk.completions) begin
          if (chk.completion_exact[frames - 1]) begin
            crcs_checked++;
            if (crc !== chk.completion_crc[frames - 1])
              fail($sformatf("CRC of frame %0d reads %012h, expected %012h", frames, crc, chk.completion_crc[frames - 1]));
          end
          checked = frames;
        end
      end else
        ns_wait(200.0);
    end
  endtask

  initial begin
    wait (configured);
    crc_poller();
  end

  // at rest after the last frame: the CRC of the last frame is latched and FRAMES counts every frame
  task automatic check_crc_rest(bit count_exact);
    logic [15:0] frames;
    logic [47:0] crc;
    real deadline = $realtime + 1500.0;
    do
      read_crc(frames, crc);
    while (frames != chk.completions && $realtime < deadline);
    if (count_exact && frames != chk.completions)
      fail($sformatf("FRAMES reads %0d, %0d frames came out", frames, chk.completions));
    if (chk.completions == 0)
      fail("no frame completed");
    else if (!chk.completion_exact[chk.completions - 1])
      fail("last frame before rest was not exact");
    else if (crc !== chk.completion_crc[chk.completions - 1])
      fail($sformatf("CRC at rest reads %012h, expected %012h", crc, chk.completion_crc[chk.completions - 1]));
    else
      note($sformatf("CRC at rest %012h after %0d frames", crc, frames));
  endtask

  task automatic expect_status_up();
    reg_expect(R_STATUS, 32'h0000_071F);
  endtask

  // the link counters restart at zero after a link reset, and clean traffic adds nothing
  task automatic expect_link_counters_zero(int x);
    reg_expect(x ? R_ERRORS_B : R_ERRORS_A, 32'h0);
    reg_expect(x ? R_ALIGN_B : R_ALIGN_A, 32'h0);
  endtask

  // one BS on one lane arrives as a data symbol, which restarts the aligner. The group that
  // follows can close early and restart once more, because the broken lane's previous marker
  // then lies two lines back.
  task automatic break_marker(int x);
    logic [31:0] restarts_before;
    logic [31:0] restarts_after;
    int l = place_rng.range(0, 3);
    reg_read(x ? R_ALIGN_B : R_ALIGN_A, restarts_before);
    chk.disrupt($realtime, realign_frames);
    source[x].lane[l].bs_corruptions = 1;
    while (source[x].lane[l].bs_corruptions != 0)
      link_wait(x, 1);
    chk.disrupt($realtime, realign_frames);
    ns_wait(ROUNDS_NS + 200.0);
    reg_read(x ? R_ALIGN_B : R_ALIGN_A, restarts_after);
    if (restarts_after[15:0] == restarts_before[15:0])
      fail($sformatf("no aligner restart of link %0d counted after a broken BS", x));
    wait_recovered();
  endtask

  task automatic expect_no_overflow();
    reg_expect(R_ALIGN_A, 32'h0, 32'hFFFF_0000);
    reg_expect(R_ALIGN_B, 32'h0, 32'hFFFF_0000);
  endtask

  // link B's frames come skew ns after link A's; offsets only grow, because a source whose offset
  // shrinks falls behind its own schedule
  function automatic void set_link_skew(real skew);
    real now_skew = source[1].offset_ns - source[0].offset_ns;
    if (skew > now_skew)
      source[1].offset_ns += skew - now_skew;
    else
      source[0].offset_ns += now_skew - skew;
    video.offset = source[0].offset_ns < source[1].offset_ns ? source[0].offset_ns : source[1].offset_ns;
  endfunction

  // lock loss: lock falls after a link edge at the given phase of the core clock, the clock runs
  // four to eight more cycles, stops (glitching) for the outage and comes back before lock
  task automatic drop_link(int x, real phase, real outage, logic [3:0] new_invert, bit new_scramble, real skew);
    real fall;
    int guard = 0;
    do begin
      link_wait(x, 1);
      fall = $realtime + link_delay[x];
      guard++;
    end while (!(source[x].state == ST_DATA && fall - core_period * $floor(fall / core_period) >= phase
                 && fall - core_period * $floor(fall / core_period) < phase + 0.5) && guard < 100000);
    lock_target[x] = 1'b0;
    chk.disrupt($realtime, 2);
    note($sformatf("link %0d lock falls at core phase %0.2f ns", x, fall - core_period * $floor(fall / core_period)));
    link_wait(x, rng.range(4, 8));
    link_running[x] = 0;
    link_glitch[x] = 1;
    ns_wait(outage / 2.0);
    set_link(x, new_scramble, new_invert);
    set_link_skew(skew);
    ns_wait(outage / 2.0);
    link_wait(x, 1);
    link_glitch[x] = 0;
    link_running[x] = 1;
    link_wait(x, rng.range(3, 10));
    lock_target[x] = 1'b1;
    link_wait(x, 1);
    chk.disrupt($realtime, 2);
  endtask

  // link start traffic: frames of 24 x 24 pixels, a BE every 24 symbols, and two vertical
  // blanking lines of which the first opens with the frame's only SR
  localparam real START_LINE_NS = 6.0 * LINK_NS;
  localparam int START_LINES = 24;
  localparam int START_WIDTH = 24;
  bit start_traffic = 0;
  real start_next_t = 0.0;

  function automatic void add_start_frame();
    frame_c frame = new(START_WIDTH, START_LINES, 0, rng);
    video.add_frame(frame, start_next_t, START_LINE_NS, 2, START_LINE_NS / 2.0);
    last_frame_t = frame.start_ns - video.offset;
    start_next_t = last_frame_t + (START_LINES + 2) * START_LINE_NS;
    chk.register_frame(frame);
  endfunction

  // video time half a link cycle after an edge of link x, so that no BE of that link waits a cycle
  function automatic real start_aligned(int x, real after);
    real edges = $ceil((after - link_edge_t[x]) / LINK_NS);
    return link_edge_t[x] + (edges + 0.5) * LINK_NS - source[x].offset_ns;
  endfunction

  // when the SR that closes the first frame of the schedule more than lead + margin ahead goes
  // out on link x: three or four cycles after the BE of the frame's last line
  function automatic real next_sr_due(int x, real lead, real margin);
    real due;
    real found = -1.0;
    for (int i = video.frames.size() - 1; i >= 0; i--) begin
      if (video.frames[i].width != START_WIDTH || video.frames[i].lines != START_LINES)
        break;
      due = video.frames[i].start_ns - video.offset + source[x].offset_ns + (START_LINES - 1) * START_LINE_NS + 4.0 * LINK_NS;
      if (due - lead <= $realtime + margin)
        break;
      found = due;
    end
    return found;
  endfunction

  task automatic wait_sr_due(int x, real lead, real margin, output real due);
    due = next_sr_due(x, lead, margin);
    while (due < 0.0) begin
      ns_wait(100.0);
      due = next_sr_due(x, lead, margin);
    end
  endtask

  // lanes placed anew with little skew while the lock is low
  task automatic retrain(int x);
    lock_target[x] = 1'b0;
    chk.disrupt($realtime, 2);
    link_wait(x, 8);
    link_running[x] = 0;
    random_lanes(x, 1);
    ns_wait(500.0);
    link_running[x] = 1;
    link_wait(x, 10);
    lock_target[x] = 1'b1;
    link_wait(x, 1);
    chk.disrupt($realtime + LINK_START_NS, 2);
  endtask

  int start_errors;

  task automatic start_phase_begin(string name, int x);
    int srs [2];
    producing = 0;
    wait_frames_out();
    note($sformatf("link start, %s", name));
    start_errors = error_count;

    // clean links with little lane skew
    ready_mode = READY_HIGH;
    link_spread[0] = 0;
    link_spread[1] = 0;
    set_link_skew(0.0);
    chk.disrupt($realtime, 2);
    if (core_wide)
      set_format(0);
    set_link(0, 1, 4'b0000);
    set_link(1, 1, 4'b0000);
    fork
      retrain(0);
      retrain(1);
    join

    // an SR on both links after they have started, before the idle lines lose theirs
    ns_wait(LINK_START_NS);
    srs[0] = source[0].srs_sent;
    srs[1] = source[1].srs_sent;
    while (source[0].srs_sent == srs[0] || source[1].srs_sent == srs[1])
      ns_wait(100.0);
    ns_wait(ROUNDS_NS);

    // The blanking lines stand half a line apart and idle lines 0.8 of a line, so that each
    // frame's first BE falls exactly 26 lines after the one before, with no idle line between.
    video.idle_sr_every = 1 << 30;
    video.idle_period = 0.8 * START_LINE_NS;
    video.frame_lead = 0.0;
    source[0].bs_lead = 30.0;
    source[1].bs_lead = 30.0;
    traffic_ahead = 4000.0;
    chk.sent_start();
    start_next_t = start_aligned(x, horizon() + 1000.0);
    start_traffic = 1;
    producing = 1;
    wait_recovered();
  endtask

  task automatic start_phase_end(string name);
    producing = 0;
    start_traffic = 0;
    video.idle_period = 250.0;
    video.idle_sr_every = 4;
    wait_frames_out();
    chk.sent_finish();
    note($sformatf("link start, %s: %0d half beats not sent, %0d frames cut, %0d failed checks",
                   name, chk.halves_unsent, chk.frames_cut, error_count - start_errors));
  endtask

  // rst_lnkX_n low for three link cycles with the lock high, released lead ns before an SR
  task automatic start_reset(int x, real lead);
    real due;
    real release_t;
    int srs;
    real sr_t;
    int errors_before = error_count;
    wait_sr_due(x, lead, 100.0, due);
    ns_wait(due - lead - 4.0 * LINK_NS - $realtime);
    if (x == 0)
      @(posedge clk_lnk[0]);
    else
      @(posedge clk_lnk[1]);
    #0.3;
    rst_lnk_n[x] = 1'b0;
    chk.link_stop($realtime);
    chk.disrupt($realtime, 2);
    repeat (3)
      if (x == 0)
        @(posedge clk_lnk[0]);
      else
        @(posedge clk_lnk[1]);
    #0.3;
    rst_lnk_n[x] = 1'b1;
    release_t = $realtime;
    chk.disrupt(release_t, 2);
    srs = source[x].srs_sent;
    while (source[x].srs_sent == srs)
      link_wait(x, 1);
    sr_t = source[x].sr_sent_t + link_delay[x];
    wait_recovered();
    expect_link_counters_zero(x);
    note($sformatf("link %0d reset released at %0.1f ns, %0.0f ns before the SR, %0d failed checks", x, release_t,
                   sr_t - release_t, error_count - errors_before));
  endtask

  // lnkX_lock low for outage ns, the clock stopped from four to eight cycles after the fall until
  // about ten cycles before the return, which comes lead ns before an SR
  task automatic start_loss(int x, real lead, real outage, bit glitch);
    real due;
    real return_t;
    int srs;
    real sr_t;
    int errors_before = error_count;
    wait_sr_due(x, lead, outage + 100.0, due);
    ns_wait(due - lead - outage - $realtime);
    link_wait(x, 1);
    lock_target[x] = 1'b0;
    chk.link_stop($realtime);
    chk.disrupt($realtime, 2);
    link_wait(x, rng.range(4, 8));
    link_running[x] = 0;
    link_glitch[x] = glitch;
    ns_wait(due - lead - 12.0 * LINK_NS - $realtime);
    link_wait(x, 1);
    link_glitch[x] = 0;
    link_running[x] = 1;
    while ($realtime + LINK_NS < due - lead)
      link_wait(x, 1);
    lock_target[x] = 1'b1;
    link_wait(x, 1);
    return_t = $realtime + link_delay[x];
    chk.disrupt(return_t, 2);
    srs = source[x].srs_sent;
    while (source[x].srs_sent == srs)
      link_wait(x, 1);
    sr_t = source[x].sr_sent_t + link_delay[x];
    wait_recovered();
    note($sformatf("link %0d lock low for %0.0f ns, back at %0.1f ns, %0.0f ns before the SR, %0d failed checks", x, outage,
                   return_t, sr_t - return_t, error_count - errors_before));
  endtask

  // releases and returns swept from 0.4 to 1 us before the SR
  localparam int START_EVENTS = 12;

  task automatic start_resets();
    start_phase_begin("link resets of link B", 1);
    for (int k = 0; k < START_EVENTS; k++)
      start_reset(1, 400.0 + 600.0 * k / (START_EVENTS - 1));
    start_phase_end("link resets of link B");
    start_phase_begin("link resets of link A", 0);
    for (int k = 0; k < START_EVENTS / 2; k++)
      start_reset(0, 400.0 + 600.0 * k / (START_EVENTS / 2 - 1));
    start_phase_end("link resets of link A");
  endtask

  task automatic start_losses(int x);
    start_phase_begin($sformatf("lock losses of link %s", x ? "B" : "A"), x);
    for (int k = 0; k < START_EVENTS; k++)
      start_loss(x, 400.0 + 600.0 * k / (START_EVENTS - 1), rng.range(300, 2000), k % 2);
    start_phase_end($sformatf("lock losses of link %s", x ? "B" : "A"));
  endtask

  // descrambler: frames whose bytes are all 0, so that the lanes carry the bare keystream
  task automatic black_frames(int count);
    int errors_before = error_count;
    int exact_before = chk.frames_exact;
    producing = 0;
    wait_frames_out();
    chk.skip_to(video.frames.size());
    note($sformatf("descrambler: %0d black frames of 64 x 16 pixels", count));
    for (int i = 0; i < count; i++)
      add_frame(64, 16, 0, 1, i == 0 ? $realtime + 500.0 - video.offset : 0.0, 1);
    wait_frames_out();
    ns_wait(300.0);
    check_crc_rest(1);
    note($sformatf("descrambler: %0d of %0d black frames exact, %0d failed checks", chk.frames_exact - exact_before, count,
                   error_count - errors_before));
  endtask

  // runs
  task automatic test_workload();
    source[0].tu_data = 42;
    source[1].tu_data = 42;
    random_lanes(0, 3);
    random_lanes(1, 3);
    bring_up();
    polling = 1;
    chk.measure = 1;
    add_frame(5120, 4, 0, 1, first_start());
    add_frame(5120, 4, 0, 1, 0.0);
    wait_frames_out();
    $display("FIGURE pixel_rate_mps %0.1f", chk.rate_mps());
    if (chk.rate_mps() < 938.0)
      fail($sformatf("pixel rate %0.1f Mpixel/s is below 938", chk.rate_mps()));
    check_crc_rest(1);
    expect_no_overflow();
    expect_status_up();
  endtask

  task automatic test_ready75();
    source[0].tu_data = 42;
    source[1].tu_data = 42;
    random_lanes(0, 3);
    random_lanes(1, 3);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    bring_up();
    polling = 1;
    chk.measure = 1;
    add_frame(5120, 3, 0, 1, first_start());
    add_frame(5120, 3, 0, 1, 0.0);
    wait_frames_out();
    note($sformatf("pixel rate with pix_ready at 75%%: %0.1f Mpixel/s", chk.rate_mps()));
    check_crc_rest(1);
    expect_no_overflow();
    expect_status_up();
  endtask

  task automatic small_frames(bit wide, int count);
    int late;
    // random placement, with the corners of the ranges on two lanes of each link
    for (int x = 0; x < 2; x++) begin
      source[x].tu_data = rng.range(16, 60);
      random_lanes(x, PLACE_SYMBOLS);
      late = rng.range(0, 3);
      source[x].place_lane(late, PLACE_SYMBOLS, 39);
      source[x].place_lane((late + 1 + rng.range(0, 2)) % 4, 0, 0);
    end
    link_spread[1] = 1;
    link_spread[0] = rng.chance(50);
    bring_up(0);
    if (wide)
      set_format(1);
    raise_locks();
    polling = 1;
    traffic_wide = wide;
    add_random_frame(first_start());
    repeat (count - 1)
      add_random_frame(0.0);
    wait_frames_out();
    ns_wait(300.0);
    check_crc_rest(1);
    if (!wide)
      black_frames(4);
    expect_no_overflow();
    expect_status_up();
    note($sformatf("%0d frames exact, %0d CRCs checked on the way", chk.frames_exact, crcs_checked));
  endtask

  task automatic test_skew();
    int limit = SKEW_SYMBOLS;
    int offset;
    offset = rng.range(0, 39);
    for (int l = 0; l < 4; l++)
      source[0].place_lane(l, l == 2 ? limit : 0, offset);
    // link B lane 1 halfway, so that a lane other than lane 0 is read at an inner tap
    offset = rng.range(0, 39);
    for (int l = 0; l < 4; l++)
      source[1].place_lane(l, l == 0 ? 0 : l == 1 ? limit / 2 : limit, offset);
    note($sformatf("lane skew of %0d symbols: link A lane 2 late, link B lane 0 early and lane 1 halfway", limit));
    // blanking starts must lie further apart than the skew, or the aligner cannot tell them apart
    line_floor = 1000.0;
    video.idle_period = 1000.0;
    video.idle_sr_every = 2;
    bring_up();
    polling = 1;
    add_random_frame(first_start() + 6000.0);
    repeat (5)
      add_random_frame(0.0);
    wait_frames_out();
    check_crc_rest(1);
    expect_status_up();
  endtask

  // broken BS figures
  string bs_phase = "";
  int bs_worst_frame = 0;
  real bs_worst_cycles = 0.0;
  int bs_worst_restarts = 0;

  task automatic test_errors();
    logic [31:0] errors_a;
    logic [31:0] errors_b;
    logic [31:0] align_a;
    logic [31:0] align_b;
    logic [31:0] data;
    int code_a;
    int code_b;
    int vote_a;
    int vote_b;
    int first;
    for (int x = 0; x < 2; x++) begin
      source[x].tu_data = 32;
      random_lanes(x, PLACE_SYMBOLS);
    end
    traffic_width_min = 128;
    traffic_width_max = 192;
    traffic_lines_min = 2;
    traffic_lines_max = 3;
    bring_up();
    add_random_frame(first_start());
    add_random_frame(0.0);
    wait_frames_out();
    reg_write(R_CLEAR, 32'h1);
    ns_wait(1000.0);
    reg_expect(R_ERRORS_A, 32'h0);
    reg_expect(R_ERRORS_B, 32'h0);
    reg_read(R_ALIGN_A, align_a);
    reg_read(R_ALIGN_B, align_b);
    reg_write(R_IRQ_STATUS, 32'h7F);

    // frames 0 to 5 of this phase; FE on link B lane 2 goes bad in frame 1
    first = video.frames.size();
    for (int i = 0; i < 6; i++)
      add_random_frame(i == 0 ? $realtime + 500.0 : 0.0);
    chk.disrupt(video.frames[first + 1].start_ns - 1.0, 3);
    while (source[1].current == null || source[1].current.frame != video.frames[first + 1])
      link_wait(1, 1);
    source[1].lane[2].fe_corruptions = 1;

    // code and disparity errors from frame 4 on must not disturb the output, nor may lone control
    // symbols in blanking, sent on every lane in slots 1 to 3, each of which is one vote error
    while (source[0].current == null || source[0].current.frame != video.frames[first + 4])
      link_wait(0, 1);
    source[0].lane[1].code_errors = 4;
    source[0].lane[3].disparity_errors = 2;
    source[1].lane[0].code_errors = 4;
    source[1].lane[3].disparity_errors = 4;
    source[0].strays = 12;
    source[1].strays = 12;
    wait_frames_out();
    ns_wait(1500.0);
    if (source[0].injections_pending() != 0 || source[1].injections_pending() != 0)
      fail("not every error could be injected");
    code_a = source[0].code_errors_done() + source[0].disparity_errors_done();
    code_b = source[1].code_errors_done() + source[1].disparity_errors_done();
    reg_read(R_ERRORS_A, errors_a);
    reg_read(R_ERRORS_B, errors_b);
    note($sformatf("ERRORS_A %08h ERRORS_B %08h, injected %0d and %0d, FE corrupted %0d", errors_a, errors_b, code_a, code_b, source[1].lane[2].fe_corruptions_done));
    if (errors_a[15:0] != code_a)
      fail($sformatf("ERRORS_A counts %0d code and disparity errors, %0d were sent", errors_a[15:0], code_a));
    if (errors_b[15:0] != code_b)
      fail($sformatf("ERRORS_B counts %0d code and disparity errors, %0d were sent", errors_b[15:0], code_b));
    vote_a = source[0].strays_done;
    vote_b = source[1].strays_done + source[1].lane[2].fe_corruptions_done;
    if (errors_a[31:16] != vote_a)
      fail($sformatf("ERRORS_A counts %0d vote errors, %0d were sent", errors_a[31:16], vote_a));
    if (errors_b[31:16] != vote_b)
      fail($sformatf("ERRORS_B counts %0d vote errors, %0d were sent", errors_b[31:16], vote_b));
    reg_expect(R_ALIGN_A, align_a, 32'h0000_FFFF);
    reg_expect(R_ALIGN_B, align_b, 32'h0000_FFFF);
    reg_read(R_IRQ_STATUS, data);
    if (!data[IRQ_CODE_A] || !data[IRQ_CODE_B])
      fail($sformatf("IRQ_STATUS %02h lacks CODE_A or CODE_B", data));
    if (data[IRQ_LOCK_LOST_A] || data[IRQ_LOCK_LOST_B])
      fail($sformatf("IRQ_STATUS %02h shows a lock loss", data));
    expect_status_up();

    // a BS that arrives as data on one lane, with no lane skew and with a late lane
    broken_bs(0);
    broken_bs(1);
    $display("FIGURE bs_worst_first_exact_frame %0d", bs_worst_frame);
    $display("FIGURE bs_worst_cycles_wrong %0d", longint'(bs_worst_cycles));
    $display("FIGURE bs_worst_restarts %0d", bs_worst_restarts);
    check_crc_rest(0);
    expect_status_up();
  endtask

  task automatic test_loss(int x);
    int y = 1 - x;
    logic [31:0] data;
    logic [31:0] realigns;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    real phase;
    int drops = x == 0 ? 4 : 16;
    real skew;
    for (int z = 0; z < 2; z++) begin
      source[z].tu_data = rng.range(30, 50);
      random_lanes(z, PLACE_SYMBOLS);
    end
    link_spread[y] = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    traffic_width_min = x == 0 ? 128 : 256;
    traffic_width_max = 256;
    traffic_lines_min = 3;
    traffic_lines_max = 4;
    traffic_blank_min = 1;
    traffic_blank_max = 1;
    bring_up(0);

    // controls away from their defaults
    write_ctrl(0, 0, 8'h38);
    set_format(1);
    set_link(0, 0, 4'b0101);
    set_link(1, 1, 4'b0010);
    reg_write(R_IRQ_ENABLE, 32'h3);
    ns_wait(500.0);
    raise_locks();
    traffic_wide = 1;
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();
    reg_write(R_IRQ_STATUS, 32'h7F);
    if (reg_irq_seen)
      fail("reg_irq high with IRQ_STATUS cleared");

    // on link B the frame gap and the inter-link skew are swept so that the realignment after
    // lock arms the writers between the two links' frame starts in some drops
    for (int i = 0; i < drops; i++) begin
      phase = (i % 4) * core_period / 4.0;
      skew = 0.0;
      if (x == 1) begin
        skew = i % 2 ? -300.0 : 300.0;
        traffic_gap = 100.0 + 100.0 * (i / 2);
      end
      reg_read(R_REALIGN, realigns_before);
      drop_link(x, phase, rng.range(2000, 4000), i % 2 ? 4'b0101 : 4'b1010, i % 2 ? 1'b0 : 1'b1, skew);
      wait_recovered();
      reg_read(R_IRQ_STATUS, data);
      if (!data[x])
        fail($sformatf("IRQ_STATUS %02h lacks LOCK_LOST of link %0d", data, x));
      if (!reg_irq_seen)
        fail("reg_irq low with LOCK_LOST set and enabled");

      // once cleared, REALIGN stays clear while its count stands still
      reg_read(R_REALIGN, realigns);
      reg_write(R_IRQ_STATUS, 32'h7F);
      ns_wait(ROUNDS_NS);
      reg_read(R_IRQ_STATUS, data);
      reg_read(R_REALIGN, realigns_after);
      if (realigns_after[15:0] == realigns[15:0] && data[IRQ_REALIGN])
        fail($sformatf("REALIGN set again with the count standing at %0d", realigns[15:0]));
      note($sformatf("drop %0d: link B %0.0f ns after link A, frame gap %0.0f ns, %0d realignments, %0d marker mismatches", i, source[1].offset_ns - source[0].offset_ns, traffic_gap, realigns[15:0] - realigns_before[15:0], realigns[31:16] - realigns_before[31:16]));
    end
    traffic_gap = 0.0;
    start_losses(x);
    producing = 0;
    wait_frames_out();
    expect_status_up();
  endtask

  task automatic test_overflow();
    logic [31:0] align_a;
    logic [31:0] align_b;
    logic [31:0] realigns;
    logic [31:0] data;
    for (int x = 0; x < 2; x++) begin
      source[x].tu_data = 42;
      random_lanes(x, 3);
    end
    // three words of four data symbols on every lane
    set_link_skew(3 * 4 * 64.0 / 42.0 / 4.0 * LINK_NS);
    traffic_width_min = 512;
    traffic_width_max = 512;
    traffic_lines_min = 3;
    traffic_lines_max = 3;
    bring_up();
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();
    reg_read(R_REALIGN, realigns);
    ready_mode = READY_LOW;
    chk.disrupt($realtime, 2);
    core_wait(2000);
    ready_mode = READY_HIGH;
    chk.disrupt($realtime, 2);
    wait_recovered();
    producing = 0;
    wait_frames_out();
    reg_read(R_ALIGN_A, align_a);
    reg_read(R_ALIGN_B, align_b);
    note($sformatf("ALIGN_A %08h ALIGN_B %08h", align_a, align_b));
    if (align_a[31:16] == 0 && align_b[31:16] == 0)
      fail("no buffer overflow counted");
    reg_read(R_IRQ_STATUS, data);
    if (!data[IRQ_OVERFLOW] || !data[IRQ_REALIGN])
      fail($sformatf("IRQ_STATUS %02h lacks OVERFLOW or REALIGN", data));
    reg_read(R_REALIGN, data);
    if (data[15:0] <= realigns[15:0])
      fail("no realignment counted after the overflow");
    expect_status_up();
    count_interrupts();
    overflow_count();
    overflow_after_clear();
    expect_status_up();
  endtask

  // after a BS that arrives as data on one lane, output must be exact from this frame on,
  // counted among the frames that start after the broken BS
  localparam int BS_EXACT_FRAME = 2;

  typedef enum int {BS_FIRST, BS_MIDDLE, BS_BLANK} bs_place_e;

  // the next line after a margin whose marker is a BS of the given kind
  function automatic int bs_target(int x, bs_place_e place);
    line_c line;
    line_c previous;
    for (int n = source[x].number + 3; n < video.lines.size() - 1; n++) begin
      line = video.lines[n];
      previous = video.lines[n - 1];
      if (line.sr)
        continue;
      case (place)
        BS_FIRST: if (line.active && line.y == 0) return n;
        BS_MIDDLE: if (line.active && line.y != 0) return n;
        default: if (!line.active && !previous.active && previous.sr) return n;
      endcase
    end
    return -1;
  endfunction

  function automatic int first_line_of(int index);
    foreach (video.lines[n])
      if (video.lines[n].active && video.lines[n].frame == video.frames[index] && video.lines[n].y == 0)
        return n;
    return -1;
  endfunction

  // breaks the BS of one line on one lane into a valid data symbol and measures the damage
  task automatic break_lane_bs(int x, int l, bs_place_e place);
    logic [31:0] align_before;
    logic [31:0] align_after;
    logic [31:0] other_before;
    logic [31:0] other_after;
    int target = -1;
    int done;
    real event_t;
    real deadline;
    line_c line;
    int owed;
    int first_after;
    int first_exact;
    int rank;
    int restarts;
    int lines_wrong = 0;
    real cycles_wrong = 0.0;
    string name;

    case (place)
      BS_FIRST: name = "first";
      BS_MIDDLE: name = "middle";
      default: name = "blank";
    endcase
    name = $sformatf("bs_%s_%s%0d_%s", bs_phase, x ? "b" : "a", l, name);
    reg_read(x ? R_ALIGN_B : R_ALIGN_A, align_before);
    reg_read(x ? R_ALIGN_A : R_ALIGN_B, other_before);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    deadline = $realtime + 20000.0;
    while (target < 0 && $realtime < deadline) begin
      target = bs_target(x, place);
      if (target < 0)
        ns_wait(100.0);
    end
    if (target < 0) begin
      fail($sformatf("%s: no line to break", name));
      return;
    end

    // arm the lane once the line before has opened, so that the target's own BS is broken
    while (source[x].number < target - 1)
      link_wait(x, 1);
    if (source[x].number != target - 1)
      fail($sformatf("%s: line %0d opened before the lane was armed", name, target));
    done = source[x].lane[l].bs_corruptions_done;
    source[x].lane[l].bs_corruptions = 1;
    while (source[x].lane[l].bs_corruptions_done == done)
      link_wait(x, 1);
    event_t = $realtime;
    if (source[x].number != target)
      fail($sformatf("%s: the BS of line %0d was broken in place of line %0d", name, source[x].number, target));
    chk.disrupt(event_t, BS_EXACT_FRAME);

    // frames owed after the event
    line = video.lines[target];
    first_after = video.frames.size();
    for (int f = video.frames.size() - 1; f >= 0 && video.frames[f].start_ns > event_t; f--)
      first_after = f;
    owed = (line.active && line.y != 0) ? line.frame.index : first_after;
    deadline = $realtime + 20000.0;
    while (!chk.frame_exact.exists(first_after + BS_EXACT_FRAME) && $realtime < deadline)
      core_wait(16);
    if (!chk.frame_exact.exists(first_after + BS_EXACT_FRAME))
      fail($sformatf("%s: frame %0d never came out exact", name, first_after + BS_EXACT_FRAME));
    first_exact = owed;
    while (first_exact < first_after + BS_EXACT_FRAME && !chk.frame_exact.exists(first_exact))
      first_exact++;
    rank = first_exact - first_after + 1;
    if (first_exact != owed && chk.first_beat_t.exists(first_exact)) begin
      cycles_wrong = (chk.first_beat_t[first_exact] - event_t) / core_period;
      lines_wrong = first_line_of(first_exact) - target;
    end

    ns_wait(ROUNDS_NS);
    reg_read(x ? R_ALIGN_B : R_ALIGN_A, align_after);
    reg_read(x ? R_ALIGN_A : R_ALIGN_B, other_after);
    restarts = align_after[15:0] - align_before[15:0];
    note($sformatf("%s: line %0d broken at %0.1f ns, frame %0d owed, frame %0d first to start after, frame %0d first exact", name, target, event_t, owed, first_after, first_exact));
    $display("FIGURE %s_first_exact_frame %0d", name, rank);
    $display("FIGURE %s_cycles_wrong %0d", name, longint'(cycles_wrong));
    $display("FIGURE %s_lines_wrong %0d", name, lines_wrong);
    $display("FIGURE %s_restarts %0d", name, restarts);
    if (restarts < 1)
      fail($sformatf("%s: no aligner restart counted", name));
    if (other_after[15:0] != other_before[15:0])
      fail($sformatf("%s: the other link counted %0d aligner restarts", name, other_after[15:0] - other_before[15:0]));
    if (align_after[31:16] != align_before[31:16] || other_after[31:16] != other_before[31:16])
      fail($sformatf("%s: a buffer overflow was counted", name));
    expect_align_irq(name, x ? 2'b10 : 2'b01);
    if (rank > bs_worst_frame)
      bs_worst_frame = rank;
    if (cycles_wrong > bs_worst_cycles)
      bs_worst_cycles = cycles_wrong;
    if (restarts > bs_worst_restarts)
      bs_worst_restarts = restarts;
  endtask

  // With a late lane the blanking starts are just over twice its skew apart, and the other
  // lanes' markers of the line before are still within reach of the taps, which lets a group
  // pair two lines.
  localparam int BS_LATE_SYMBOLS = SKEW_SYMBOLS < 128 ? SKEW_SYMBOLS : 128;

  task automatic broken_bs(bit late);
    int offset;
    int late_lane;
    producing = 0;
    wait_frames_out();
    bs_phase = late ? "late" : "zero";
    traffic_width_min = 16;
    traffic_width_max = 64;
    traffic_lines_min = 2;
    traffic_lines_max = 3;
    traffic_blank_min = 2;
    traffic_blank_max = 2;
    traffic_ahead = 2500.0;
    video.idle_period = late ? 520.0 : 250.0;
    line_floor = late ? 520.0 : 0.0;
    // a frame's first BS goes out a whole line before its BE, so that it stands as far from the
    // BS of line 1 as from the one before it
    video.frame_lead = late ? 520.0 : 0.0;
    for (int x = 0; x < 2; x++)
      source[x].bs_lead = late ? 520.0 : 30.0;
    ns_wait(1000.0);

    // lanes placed anew, then both links reset
    for (int x = 0; x < 2; x++) begin
      source[x].tu_data = rng.range(30, 50);
      offset = place_rng.range(0, 39);
      late_lane = place_rng.range(0, 3);
      for (int l = 0; l < 4; l++)
        source[x].place_lane(l, late && l == late_lane ? BS_LATE_SYMBOLS : 0, offset);
      if (late)
        note($sformatf("link %0d lane %0d is %0d symbols late", x, late_lane, BS_LATE_SYMBOLS));
    end
    fork
      reset_link(0);
      reset_link(1);
    join
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();

    // every lane of both links once, each place on both links
    for (int i = 0; i < 8; i++)
      break_lane_bs(i % 2, (i / 2 + i % 2) % 4, bs_place_e'(i % 3));
    producing = 0;
    wait_frames_out();
  endtask

  // one overflow of link A in every frame of the burst, which is more than 255 and stops short
  // of the counter's saturation at 65535, far out of reach of a short run
  localparam int OVERFLOW_FRAMES = 262;

  task automatic overflow_count();
    logic [31:0] align_a;
    logic [31:0] align_b;
    logic [31:0] realigns_before;
    logic [31:0] realigns_after;
    int last_line;
    reg_write(R_CLEAR, 32'h1);
    ns_wait(1000.0);
    reg_expect(R_ALIGN_A, 32'h0);
    reg_expect(R_ALIGN_B, 32'h0);
    reg_read(R_REALIGN, realigns_before);
    for (int x = 0; x < 2; x++)
      source[x].tu_data = 60;
    // Link B runs 24 words behind, so that link A alone fills up and the realignment that follows
    // holds link B before its half is full.
    set_link_skew(24.0 * 64.0 / 60.0 * LINK_NS);

    // frames of one line of 321 words per lane, each of which overflows the 256 words of a half
    ready_mode = READY_LOW;
    chk.disrupt($realtime, 2);
    for (int i = 0; i < OVERFLOW_FRAMES; i++)
      add_frame(3424, 1, 0, 1, i == 0 ? $realtime + 500.0 - video.offset : 0.0);
    last_line = video.lines.size() - 1;
    while (source[1].number < last_line)
      link_wait(1, 16);
    ns_wait(1000.0);
    // the checker looks only 16 frames ahead for a frame start
    ready_mode = READY_HIGH;
    chk.disrupt($realtime, 2);
    chk.skip_to(video.frames.size());
    add_random_frame($realtime + 500.0 - video.offset);
    add_random_frame(0.0);
    wait_recovered();
    wait_frames_out();

    reg_read(R_ALIGN_A, align_a);
    reg_read(R_ALIGN_B, align_b);
    reg_read(R_REALIGN, realigns_after);
    note($sformatf("ALIGN_A %08h ALIGN_B %08h after %0d frames, %0d realignments", align_a, align_b, OVERFLOW_FRAMES, realigns_after[15:0] - realigns_before[15:0]));
    $display("FIGURE overflows_a %0d", align_a[31:16]);
    if (align_a !== {16'(OVERFLOW_FRAMES), 16'h0})
      fail($sformatf("ALIGN_A reads %08h, expected %0d overflows and no restart", align_a, OVERFLOW_FRAMES));
    if (align_b !== 32'h0)
      fail($sformatf("ALIGN_B reads %08h, expected 0", align_b));
    if (realigns_after[15:0] - realigns_before[15:0] < OVERFLOW_FRAMES)
      fail("fewer realignments than overflows");
    expect_status_up();
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int sweep_core = int'(300.0 / core_period) + 1;
    int sweep_link = int'(300.0 / LINK_NS) + 1;
    int sweep_register = 16;
    for (int x = 0; x < 2; x++) begin
      source[x].tu_data = rng.range(30, 50);
      random_lanes(x, PLACE_SYMBOLS);
    end
    traffic_width_min = 16;
    traffic_width_max = 96;
    traffic_lines_min = 2;
    traffic_lines_max = 3;
    traffic_blank_min = 1;
    traffic_blank_max = 1;
    traffic_ahead = 1000.0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    realign_frames = 3;
    bring_up();
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();

    // core alone, with the 30-bit format that must survive it
    note("core reset alone");
    disrupt_scheduled();
    set_format(1);
    disrupt_scheduled();
    wait_recovered();
    ns_wait(rng.range(0, 800));
    ready_mode = READY_HIGH;
    reset_core();
    wait_recovered();
    ready_mode = READY_RANDOM;

    // each link alone, with an inversion programmed and after an aligner restart; every reset
    // places another lane last, so that each lane once closes the aligner's group
    for (int x = 0; x < 2; x++) begin
      note($sformatf("link %0d reset alone", x));
      set_link(x, 1, x ? 4'b0100 : 4'b0010);
      disrupt_scheduled();
      wait_recovered();
      break_marker(x);
      for (int late = 0; late < 4; late++) begin
        ns_wait(rng.range(0, 800));
        reset_link(x, 3, late);
        wait_recovered();
        expect_link_counters_zero(x);
      end
    end

    // register alone, with every control away from its default
    note("register reset alone");
    set_link(0, 0, 4'b0110);
    set_link(1, 1, 4'b1001);
    reg_write(R_IRQ_ENABLE, 32'h7F);
    disrupt_scheduled();
    wait_recovered();
    ns_wait(rng.range(0, 800));
    disrupt_scheduled();
    reset_register(3, R_CTRL, CTRL_RESET);
    reg_expect(R_CTRL_LINKA, 32'h1);
    reg_expect(R_CTRL_LINKB, 32'h1);
    reg_expect(R_IRQ_ENABLE, 32'h0);
    ns_wait(ROUNDS_NS);
    disrupt_scheduled();
    wait_recovered();
    expect_status_up();

    // a link reset inside a long register reset: with no control copy to start from, link A
    // must stay in reset and the output stopped until the register bank is back
    note("link A reset inside a register reset");
    ns_wait(rng.range(0, 800));
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    reset_link(0);
    ns_wait(LINK_START_NS);
    chk.forbid = 1;
    ns_wait(3000.0);
    chk.forbid = 0;
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
    chk.disrupt($realtime + LINK_START_NS, realign_frames);
    wait_recovered();
    expect_link_counters_zero(0);

    // all together, each at its own minimum length
    note("all resets together");
    ns_wait(rng.range(0, 800));
    ready_mode = READY_HIGH;
    fork
      reset_core();
      reset_link(0);
      reset_link(1);
      reset_register(3, R_ID, ID_VALUE);
    join
    chk.disrupt($realtime + ROUNDS_NS, realign_frames);
    wait_recovered();
    ready_mode = READY_RANDOM;

    // core reset swept over the cycles after a control write; with ENABLE at 0 no beat may follow it
    note($sformatf("core reset swept over %0d cycles", sweep_core));
    for (int k = 0; k < sweep_core; k++) begin
      bit enable = k % 2;
      chk.disrupt($realtime, 2);
      reg_write(R_CTRL, {ctrl_value[31:1], enable});
      ctrl_value[0] = enable;
      core_wait(k);
      reset_core();
      if (!enable) begin
        chk.forbid = 1;
        ns_wait(1500.0);
        chk.forbid = 0;
        reg_read(R_STATUS, status);
        if (status[4])
          fail($sformatf("core runs after a reset %0d cycles after ENABLE=0 was written", k));
        expect_sof = 0;
      end else
        wait_recovered();
    end
    reg_write(R_CTRL, {ctrl_value[31:1], 1'b1});
    ctrl_value[0] = 1;
    chk.disrupt($realtime, 2);
    wait_recovered();

    // link A reset swept over the link cycles after a control write that the source follows
    note($sformatf("link A reset swept over %0d cycles", sweep_link));
    for (int k = 0; k < sweep_link; k++) begin
      chk.disrupt($realtime, 2);
      set_link(0, 1, k % 2 ? 4'b0010 : 4'b0000);
      link_wait(0, k);
      reset_link(0);
      wait_recovered();
      expect_link_counters_zero(0);
    end

    // register reset swept over the cycles after a control write that must not survive it
    note($sformatf("register reset swept over %0d cycles", sweep_register));
    // the write may reach link B before the reset and stay until the defaults follow, two rounds later
    for (int k = 0; k < sweep_register; k++) begin
      chk.disrupt($realtime + 20.0 * (k + 5) + ROUNDS_NS, 2);
      reg_write(R_CTRL_LINKB, 32'h0000_0081);
      repeat (k)
        @(posedge clk_reg);
      reset_register(3, R_CTRL_LINKB, 32'h1);
      ns_wait(ROUNDS_NS);
      disrupt_scheduled();
      wait_recovered();
    end
    start_resets();
    producing = 0;
    wait_frames_out();
    expect_status_up();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int pulses;
    int long_pulses;
    int frames_before;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] irq_after;
    bit stop;
    int high_for;
    source[0].tu_data = 40;
    source[1].tu_data = 40;
    random_lanes(0, 3);
    random_lanes(1, 3);
    bring_up(0);

    // reset values, STATUS first so that no channel round has completed yet
    reg_expect(R_STATUS, 32'h0);
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_CTRL, CTRL_RESET);
    reg_expect(R_CTRL_LINKA, 32'h1);
    reg_expect(R_CTRL_LINKB, 32'h1);
    reg_expect(R_IRQ_STATUS, 32'h0);
    reg_expect(R_IRQ_ENABLE, 32'h0);
    reg_expect(R_CLEAR, 32'h0);
    for (int a = R_ERRORS_A; a <= R_CRC_B; a++)
      reg_expect(a[7:0], 32'h0);
    ns_wait(1500.0);
    reg_expect(R_STATUS, 32'h0000_0700);

    // a register reset while link B has no clock: COPY_B waits for a round with link B
    link_running[1] = 0;
    ns_wait(400.0);
    reset_register(3, R_STATUS, 32'h0);
    ns_wait(1500.0);
    reg_expect(R_STATUS, 32'h0000_0300);
    link_running[1] = 1;
    ns_wait(1500.0);
    reg_expect(R_STATUS, 32'h0000_0700);

    // read and write; every read drives random data on reg_wdata, which must change nothing
    reg_write(R_CTRL, 32'hFFFF_FFFE);
    repeat (2)
      reg_expect(R_CTRL, 32'h0000_FF02);
    reg_write(R_CTRL, 32'h5A5A_A5A4);
    repeat (2)
      reg_expect(R_CTRL, 32'h0000_A500);
    reg_write(R_CTRL_LINKA, 32'hFFFF_FFFF);
    repeat (2)
      reg_expect(R_CTRL_LINKA, 32'h0000_00F1);
    reg_write(R_CTRL_LINKA, 32'h0000_0000);
    repeat (2)
      reg_expect(R_CTRL_LINKA, 32'h0000_0000);
    reg_write(R_CTRL_LINKB, 32'hA5A5_A5A4);
    repeat (2)
      reg_expect(R_CTRL_LINKB, 32'h0000_00A0);
    reg_write(R_CTRL_LINKB, 32'h5A5A_5A5B);
    repeat (2)
      reg_expect(R_CTRL_LINKB, 32'h0000_0051);
    reg_write(R_IRQ_ENABLE, 32'hFFFF_FFFF);
    repeat (2)
      reg_expect(R_IRQ_ENABLE, 32'h0000_01FF);
    reg_write(R_IRQ_ENABLE, 32'h0);
    repeat (2)
      reg_expect(R_IRQ_ENABLE, 32'h0);
    if (reg_irq_seen)
      fail("reg_irq high with nothing set");

    // read-only and unused addresses ignore writes; the bursts run every second cycle
    for (int a = 0; a < 256; a++)
      if (a == R_ID || a == R_STATUS || (a >= R_ERRORS_A && a <= R_CRC_B) || a > R_CRC_B)
        reg_write(a[7:0], 32'hFFFF_FFFF ^ a);
    reg_expect(R_ID, ID_VALUE);
    reg_expect(R_STATUS, 32'h0000_0700);
    for (int a = R_ERRORS_A; a <= R_CRC_B; a++)
      reg_expect(a[7:0], 32'h0);
    for (int a = R_CRC_B + 1; a < 256; a++) begin
      reg_expect(a[7:0], 32'h0);
      if (a > R_CRC_B + 1 && reg_ack_gap != 2)
        fail($sformatf("back-to-back reads acknowledged %0d cycles apart", reg_ack_gap));
    end

    // defaults again, then traffic
    reg_write(R_CTRL, CTRL_RESET);
    reg_write(R_CTRL_LINKA, 32'h1);
    reg_write(R_CTRL_LINKB, 32'h1);
    ns_wait(800.0);
    raise_locks();
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();

    // two writes to one control register within one round: the last wins
    chk.disrupt($realtime, 2);
    reg_write(R_CTRL_LINKA, 32'h0000_0011);
    reg_write(R_CTRL_LINKA, 32'h0000_0001);
    reg_write(R_CTRL, 32'h0000_4003);
    reg_write(R_CTRL, 32'h0000_4001);
    chk.disrupt($realtime + ROUNDS_NS, 2);
    wait_recovered();
    reg_expect(R_CTRL_LINKA, 32'h1);
    reg_expect(R_CTRL, CTRL_RESET);

    // reg_irq follows IRQ_STATUS and IRQ_ENABLE one cycle after the change, on CODE_B, which
    // nothing else sets while FRAME keeps changing
    reg_write(R_IRQ_STATUS, 32'h7F);
    source[1].lane[2].code_errors = 1;
    ns_wait(3500.0);
    reg_read(R_IRQ_STATUS, data);
    if (!data[IRQ_CODE_B] || !data[IRQ_FRAME])
      fail($sformatf("IRQ_STATUS %02h lacks CODE_B or FRAME", data));
    if (reg_irq_seen)
      fail("reg_irq high with IRQ_ENABLE at 0");

    // writes of all ones to read-only and unused addresses clear no IRQ_STATUS bit
    for (int a = 0; a < 256; a++)
      if (a == R_ID || a == R_STATUS || a > R_CLEAR)
        reg_write(a[7:0], 32'hFFFF_FFFF);
    reg_read(R_IRQ_STATUS, irq_after);
    if ((irq_after & data) != data)
      fail($sformatf("IRQ_STATUS went from %02h to %02h under writes to other addresses", data, irq_after));
    reg_expect(R_CTRL, CTRL_RESET);
    reg_expect(R_CTRL_LINKA, 32'h1);
    reg_expect(R_CTRL_LINKB, 32'h1);
    reg_expect(R_IRQ_ENABLE, 32'h0);
    reg_write(R_IRQ_ENABLE, 32'h1 << IRQ_CODE_B);
    if (reg_irq_seen)
      fail("reg_irq rose in the cycle of the IRQ_ENABLE write");
    @(posedge clk_reg);
    if (!reg_irq_seen)
      fail("reg_irq not high one cycle after IRQ_ENABLE was written");
    reg_write(R_IRQ_STATUS, 32'h1 << IRQ_CODE_B);
    if (!reg_irq_seen)
      fail("reg_irq fell in the cycle of the W1C");
    @(posedge clk_reg);
    if (reg_irq_seen)
      fail("reg_irq still high one cycle after CODE_B was cleared");
    reg_read(R_IRQ_STATUS, data);
    if (data[IRQ_CODE_B])
      fail("CODE_B not cleared by writing 1");
    // clear the FRAME events of the steps before, or a first W1C that meets a new event leaves
    // reg_irq high for four cycles
    reg_write(R_IRQ_STATUS, 32'h1 << IRQ_FRAME);
    reg_write(R_IRQ_ENABLE, 32'h10);

    // W1C every second cycle while frames complete: no FRAME event may be lost
    reg_read(R_FRAMES, count_before);
    pulses = 0;
    long_pulses = 0;
    high_for = 0;
    stop = 0;
    fork
      begin
        // a one-cycle gap every 16 writes moves the accepting edges to the other parity
        for (int i = 0; i < 1500; i++) begin
          reg_write(R_IRQ_STATUS, 32'h10);
          if (i % 16 == 15)
            @(posedge clk_reg);
        end
        stop = 1;
      end
      begin
        while (!stop) begin
          @(posedge clk_reg);
          if (reg_irq_seen)
            high_for++;
          else if (high_for != 0) begin
            pulses++;
            if (high_for == 2)
              long_pulses++;
            if (high_for > 3)
              fail($sformatf("FRAME stayed set %0d cycles under W1C every second cycle", high_for));
            high_for = 0;
          end
        end
      end
    join
    // an event at the end of the window is still set or still on reg_irq
    reg_read(R_FRAMES, count_after);
    reg_read(R_IRQ_STATUS, data);
    if (high_for != 0 || data[IRQ_FRAME])
      pulses++;
    note($sformatf("FRAMES moved by %0d, %0d interrupt pulses, %0d of them with the W1C at the event's edge", count_after[15:0] - count_before[15:0], pulses, long_pulses));
    if (pulses < count_after[15:0] - count_before[15:0])
      fail("a FRAME event was lost to a W1C at the same edge");
    if (long_pulses == 0)
      fail("no FRAME event met a W1C at its edge");
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_IRQ_STATUS, 32'h7F);
    producing = 0;
    wait_frames_out();
    align_interrupts();
    add_random_frame($realtime + 1000.0 - video.offset);
    producing = 1;
    chk.disrupt($realtime, 2);
    wait_recovered();

    // CLEAR against counting code errors on link B
    for (int i = 0; i < 8; i++) begin
      int sent_before;
      int sent_sure;
      int sent_late;
      int sent_after;
      fork
        begin
          for (int n = 0; n < 40; n++) begin
            source[1].lane[1].code_errors++;
            ns_wait(60.0);
          end
        end
        begin
          ns_wait(rng.range(100, 600));
          sent_before = source[1].code_errors_done();
          reg_write(R_CLEAR, 32'h1);
          ns_wait(800.0);
          sent_sure = source[1].code_errors_done();
          ns_wait(1600.0);
          sent_late = source[1].code_errors_done();
          ns_wait(700.0);
          reg_read(R_ERRORS_B, data);
          sent_after = source[1].code_errors_done();
          if (data[15:0] > sent_after - sent_before)
            fail($sformatf("ERRORS_B counts %0d after CLEAR, only %0d errors were sent since", data[15:0], sent_after - sent_before));
          if (data[15:0] < sent_late - sent_sure)
            fail($sformatf("ERRORS_B counts %0d after CLEAR, at least %0d were sent after it took effect", data[15:0], sent_late - sent_sure));
        end
      join
    end
    producing = 0;
    wait_frames_out();
    expect_status_up();
  endtask

  task automatic test_phase();
    // link clocks at six fifths of the core period, so that every step is one fixed phase
    link_period[0] = core_period * 1.2;
    link_period[1] = core_period * 1.2;
    link_delay[1] = 2.9;
    source[0].tu_data = 36;
    source[1].tu_data = 36;
    random_lanes(0, 3);
    random_lanes(1, 3);
    traffic_width_min = 32;
    traffic_width_max = 128;
    traffic_lines_min = 2;
    traffic_lines_max = 4;
    bring_up();
    add_random_frame(first_start());
    producing = 1;
    wait_recovered();
    for (int step = 0; step < int'(core_period / 0.1) + 1; step++) begin
      core_stretch = 0.1;
      ns_wait(600.0);
    end
    producing = 0;
    wait_frames_out();
    check_crc_rest(1);
    expect_no_overflow();
    expect_status_up();
  endtask

  // count-based interrupts at a register reset, a CLEAR, an event right after a CLEAR and a
  // saturated count
  typedef enum int {COUNT_CODE_A, COUNT_CODE_B, COUNT_OVERFLOW, COUNT_REALIGN, COUNT_FRAME} count_e;

  localparam int COUNTS = 5;
  localparam logic [31:0] COUNT_IRQS = 32'h7C;

  function automatic int count_irq(count_e c);
    case (c)
      COUNT_CODE_A: return IRQ_CODE_A;
      COUNT_CODE_B: return IRQ_CODE_B;
      COUNT_OVERFLOW: return IRQ_OVERFLOW;
      COUNT_REALIGN: return IRQ_REALIGN;
      default: return IRQ_FRAME;
    endcase
  endfunction

  function automatic string count_name(count_e c);
    case (c)
      COUNT_CODE_A: return "CODE_A";
      COUNT_CODE_B: return "CODE_B";
      COUNT_OVERFLOW: return "OVERFLOW";
      COUNT_REALIGN: return "REALIGN";
      default: return "FRAME";
    endcase
  endfunction

  // OVERFLOW follows both links, so the larger of their counts stands for it
  task automatic read_count(count_e c, output int value);
    logic [31:0] data;
    logic [31:0] other;
    case (c)
      COUNT_CODE_A: reg_read(R_ERRORS_A, data);
      COUNT_CODE_B: reg_read(R_ERRORS_B, data);
      COUNT_REALIGN: reg_read(R_REALIGN, data);
      COUNT_FRAME: reg_read(R_FRAMES, data);
      default: begin
        reg_read(R_ALIGN_A, data);
        reg_read(R_ALIGN_B, other);
        data = data[31:16] > other[31:16] ? data[31:16] : other[31:16];
      end
    endcase
    value = data[15:0];
  endtask

  // expected is a count, or -1 for any count but 0; bit c of mask selects count c
  task automatic expect_counts(string name, int expected, logic [COUNTS-1:0] mask = '1);
    int value;
    for (int c = 0; c < COUNTS; c++)
      if (mask[c]) begin
        read_count(count_e'(c), value);
        if (expected < 0 ? value == 0 : value != expected)
          fail($sformatf("%s: %s count is %0d, expected %0d", name, count_name(count_e'(c)), value, expected));
      end
  endtask

  task automatic expect_count_irq(string name, logic [COUNTS-1:0] expected, logic [COUNTS-1:0] mask = '1);
    logic [31:0] data;
    reg_read(R_IRQ_STATUS, data);
    note($sformatf("%s: IRQ_STATUS %02h", name, data));
    for (int c = 0; c < COUNTS; c++)
      if (mask[c] && data[count_irq(count_e'(c))] != expected[c])
        fail($sformatf("%s: %s reads %0d, expected %0d", name, count_name(count_e'(c)), data[count_irq(count_e'(c))], expected[c]));
  endtask

  // Reads the counts from the CLEAR write on. A round lasts longer than three reads, so a round
  // that took a count of 0 is always seen. An event that was counted without a 0 before it fell
  // between the CLEAR and the next round.
  task automatic poll_after_clear(logic [COUNTS-1:0] mask, real duration, output bit placed);
    int value;
    real stop = $realtime + duration;
    placed = 1;
    while ($realtime < stop)
      for (int c = 0; c < COUNTS; c++)
        if (mask[c]) begin
          read_count(count_e'(c), value);
          if (value == 0)
            placed = 0;
        end
  endtask

  task automatic count_clear();
    reg_write(R_CLEAR, 32'h1);
    ns_wait(2.0 * ROUNDS_NS);
  endtask

  // one event of the given counts after a CLEAR of a count of start_count, moved later each try
  // until it falls before the next round
  task automatic count_event_after_clear(count_e c, int start_count);
    bit placed = 0;
    logic [COUNTS-1:0] mask = c == COUNT_CODE_A ? 5'b00011 : 5'b00001 << c;
    string name = $sformatf("%s after a CLEAR of a count of %0d", c == COUNT_CODE_A ? "one code error on each link" : count_name(c), start_count);
    int attempt;
    for (attempt = 1; attempt <= 8 && !placed; attempt++) begin
      count_clear();
      case (c)
        COUNT_FRAME: begin
          for (int i = 0; i < start_count; i++)
            add_random_frame(i == 0 ? $realtime + 1000.0 - video.offset : 0.0);
          wait_frames_out();
        end
        COUNT_REALIGN:
          repeat (start_count) begin
            write_ctrl(0, 0, int'(ctrl_value[15:8]));
            ns_wait(ROUNDS_NS);
            chk.disrupt($realtime, 2);
            write_ctrl(1, 0, int'(ctrl_value[15:8]));
            ns_wait(2.0 * ROUNDS_NS);
          end
        default: begin
          source[0].lane[2].code_errors = start_count;
          source[1].lane[1].code_errors = start_count;
        end
      endcase
      ns_wait(2.0 * ROUNDS_NS);
      expect_counts({"before ", name}, start_count, mask);
      reg_write(R_IRQ_STATUS, COUNT_IRQS);

      // the frame waits behind pix_ready, and ENABLE goes back to 1 right after the CLEAR, so
      // that the round that carries the CLEAR usually carries it too
      if (c == COUNT_FRAME) begin
        ready_mode = READY_LOW;
        add_random_frame($realtime + 500.0 - video.offset);
        ns_wait(3000.0);
        expect_counts({"frame held before ", name}, start_count, mask);
      end
      if (c == COUNT_REALIGN) begin
        write_ctrl(0, 0, int'(ctrl_value[15:8]));
        ns_wait(ROUNDS_NS);
      end
      ns_wait(10.0 * (attempt - 1));
      reg_write(R_CLEAR, 32'h1);
      if (c == COUNT_REALIGN) begin
        chk.disrupt($realtime, 2);
        write_ctrl(1, 0, int'(ctrl_value[15:8]));
      end
      fork
        begin
          ns_wait(50.0 * (attempt - 1));
          if (c == COUNT_FRAME)
            ready_mode = READY_HIGH;
          else if (c == COUNT_CODE_A) begin
            source[0].lane[0].code_errors = 1;
            source[1].lane[0].code_errors = 1;
          end
        end
        poll_after_clear(mask, 1500.0, placed);
      join
      if (c == COUNT_FRAME)
        wait_frames_out();
      if (placed)
        expect_counts({"after ", name}, 1, mask);
    end
    if (!placed)
      fail($sformatf("%s: no try placed the event before the round after the CLEAR", name));
    else
      note($sformatf("%s: placed at try %0d", name, attempt - 1));
    expect_count_irq(name, start_count == 1 ? 5'b00000 : 5'b11111, mask);
  endtask

  // OVERFLOW after a CLEAR of a count of 1. Every frame overflows link A once, so the next
  // overflow comes one frame period after the last one read, and each try sends the CLEAR a
  // little earlier before it.
  task automatic overflow_step(output real step_t, output int value);
    logic [31:0] data;
    int start_value;
    real deadline = $realtime + 10000.0;
    reg_read(R_ALIGN_A, data);
    start_value = data[31:16];
    do
      reg_read(R_ALIGN_A, data);
    while (data[31:16] == start_value && $realtime < deadline);
    step_t = $realtime;
    value = data[31:16];
  endtask

  task automatic overflow_after_clear();
    real first_t;
    real step_t;
    real period;
    real stop;
    int value;
    bit placed = 0;
    int attempt;
    int last_line;
    logic [31:0] data;
    ready_mode = READY_LOW;
    chk.disrupt($realtime, 2);
    for (int i = 0; i < 24; i++)
      add_frame(3424, 1, 0, 1, i == 0 ? $realtime + 500.0 - video.offset : 0.0);
    last_line = video.lines.size() - 1;
    overflow_step(first_t, value);
    overflow_step(step_t, value);
    period = step_t - first_t;
    for (attempt = 1; attempt <= 8 && !placed; attempt++) begin
      reg_write(R_CLEAR, 32'h1);
      do
        overflow_step(step_t, value);
      while (value != 1 && $realtime < first_t + 100000.0);
      reg_write(R_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
      ns_wait(step_t + period - 150.0 - 50.0 * attempt - $realtime);
      reg_write(R_CLEAR, 32'h1);
      placed = 1;
      stop = $realtime + 1500.0;
      while ($realtime < stop) begin
        reg_read(R_ALIGN_A, data);
        if (data[31:16] == 0)
          placed = 0;
      end
      placed = placed && data[31:16] == 1;
    end
    if (!placed)
      fail("OVERFLOW after a CLEAR of a count of 1: no try placed the overflow before the round after the CLEAR");
    else
      note($sformatf("OVERFLOW after a CLEAR of a count of 1: placed at try %0d", attempt - 1));
    expect_count_irq("OVERFLOW after a CLEAR of a count of 1", 5'b00000, 5'b00100);

    while (source[1].number < last_line)
      link_wait(1, 16);
    ns_wait(1000.0);
    ready_mode = READY_HIGH;
    chk.disrupt($realtime, 2);
    chk.skip_to(video.frames.size());
    add_random_frame($realtime + 500.0 - video.offset);
    add_random_frame(0.0);
    wait_recovered();
    wait_frames_out();
  endtask

  // called from the overflow run, whose first burst has left every count but the code errors
  // above 0
  task automatic count_interrupts();
    source[0].lane[1].code_errors = 3;
    source[1].lane[2].code_errors = 3;
    ns_wait(1500.0);
    expect_counts("counts at start", -1);

    // register reset
    reg_write(R_IRQ_STATUS, COUNT_IRQS);
    reset_register(3, R_ID, ID_VALUE);
    ns_wait(2.0 * ROUNDS_NS);
    expect_count_irq("register reset with counts above 0", 5'b11111);

    // CLEAR
    reg_write(R_IRQ_STATUS, COUNT_IRQS);
    count_clear();
    expect_counts("counts after a CLEAR", 0);
    expect_count_irq("CLEAR with counts above 0", 5'b11111);
    reg_write(R_IRQ_STATUS, COUNT_IRQS);
    count_clear();
    expect_count_irq("CLEAR with counts at 0", 5'b00000);
    reset_register(3, R_ID, ID_VALUE);
    ns_wait(2.0 * ROUNDS_NS);
    expect_count_irq("register reset with counts at 0", 5'b00000);

    // one event after a CLEAR of a count of 1 and of 2
    traffic_width_min = 64;
    traffic_width_max = 64;
    traffic_lines_min = 2;
    traffic_lines_max = 2;
    for (int start_count = 1; start_count <= 2; start_count++) begin
      count_event_after_clear(COUNT_CODE_A, start_count);
      count_event_after_clear(COUNT_FRAME, start_count);
      count_event_after_clear(COUNT_REALIGN, start_count);
    end

    // code error counts saturated by errors on every blanking symbol of every lane
    for (int x = 0; x < 2; x++)
      for (int l = 0; l < 4; l++)
        source[x].lane[l].code_errors = 16400;
    while (source[0].injections_pending() + source[1].injections_pending() != 0)
      ns_wait(1000.0);
    ns_wait(2.0 * ROUNDS_NS);
    expect_counts("code errors saturated", 65535, 5'b00011);
    expect_count_irq("code errors that saturate the counts", 5'b00011, 5'b00011);
    reg_write(R_IRQ_STATUS, COUNT_IRQS);
    source[0].lane[0].code_errors = 2;
    source[1].lane[0].code_errors = 2;
    ns_wait(2.0 * ROUNDS_NS);
    expect_counts("code errors saturated", 65535, 5'b00011);
    expect_count_irq("code errors on saturated counts", 5'b00000, 5'b00011);
    traffic_width_min = 512;
    traffic_width_max = 512;
    traffic_lines_min = 3;
    traffic_lines_max = 3;
  endtask

  // ALIGN_A and ALIGN_B interrupts, against the restart counts in ALIGN_A and ALIGN_B
  task automatic expect_align_irq(string name, logic [1:0] expected);
    logic [31:0] data;
    reg_read(R_IRQ_STATUS, data);
    if (data[IRQ_ALIGN_B:IRQ_ALIGN_A] != expected)
      fail($sformatf("%s: ALIGN_B and ALIGN_A read %02b in IRQ_STATUS, expected %02b", name, data[IRQ_ALIGN_B:IRQ_ALIGN_A], expected));
  endtask

  task automatic read_restarts(int x, output int count);
    logic [31:0] data;
    reg_read(x ? R_ALIGN_B : R_ALIGN_A, data);
    count = data[15:0];
  endtask

  // in runs that neither clear the counts nor reset a link or the registers, a bit is set
  // exactly for a link that has counted a restart
  task automatic expect_align_irq_counts();
    int count_a;
    int count_b;
    ns_wait(ROUNDS_NS);
    read_restarts(0, count_a);
    read_restarts(1, count_b);
    expect_align_irq($sformatf("%0d and %0d aligner restarts", count_a, count_b), {count_b != 0, count_a != 0});
  endtask

  // one BS on a random lane arrives as data, once the aligner has read again
  task automatic break_idle_bs(int x);
    int l = place_rng.range(0, 3);
    int done = source[x].lane[l].bs_corruptions_done;
    ns_wait(400.0);
    source[x].lane[l].bs_corruptions = 1;
    while (source[x].lane[l].bs_corruptions_done == done)
      link_wait(x, 1);
  endtask

  task automatic make_restart(int x);
    int first_count;
    int count;
    real deadline;
    read_restarts(x, first_count);
    break_idle_bs(x);
    deadline = $realtime + 2000.0;
    do
      read_restarts(x, count);
    while (count == first_count && $realtime < deadline);
    if (count == first_count)
      fail($sformatf("no aligner restart of link %0d counted after a broken BS", x));
  endtask

  task automatic align_irq_follows_enable(int irq);
    reg_write(R_IRQ_ENABLE, 32'h1 << irq);
    if (reg_irq_seen)
      fail("reg_irq rose in the cycle of the IRQ_ENABLE write");
    @(posedge clk_reg);
    if (!reg_irq_seen)
      fail($sformatf("reg_irq not high one cycle after IRQ_ENABLE bit %0d was set", irq));
    reg_write(R_IRQ_ENABLE, 32'h0);
    if (!reg_irq_seen)
      fail("reg_irq fell in the cycle of the IRQ_ENABLE write");
    @(posedge clk_reg);
    if (reg_irq_seen)
      fail($sformatf("reg_irq still high one cycle after IRQ_ENABLE bit %0d was cleared", irq));
    reg_write(R_IRQ_ENABLE, 32'h1 << irq);
    @(posedge clk_reg);
    reg_write(R_IRQ_STATUS, 32'h1 << irq);
    if (!reg_irq_seen)
      fail("reg_irq fell in the cycle of the W1C");
    @(posedge clk_reg);
    if (reg_irq_seen)
      fail($sformatf("reg_irq still high one cycle after bit %0d was cleared", irq));
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  // W1C of both bits every second cycle while BSs break one at a time on alternate links, 1 us
  // apart, so that every restart is taken by a round of its own
  localparam int ALIGN_BREAKS = 24;

  task automatic align_w1c_against_restarts();
    int start_counts [2];
    int end_counts [2];
    int restarts;
    int pulses = 0;
    int long_pulses = 0;
    int high_for = 0;
    bit stop = 0;
    logic [31:0] data;
    read_restarts(0, start_counts[0]);
    read_restarts(1, start_counts[1]);
    reg_write(R_IRQ_ENABLE, ALIGN_IRQS);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          reg_write(R_IRQ_STATUS, ALIGN_IRQS);
          if (i % 16 == 15)
            @(posedge clk_reg);
        end
        stop = 1;
      end
      begin
        while (!stop) begin
          @(posedge clk_reg);
          if (reg_irq_seen)
            high_for++;
          else if (high_for != 0) begin
            pulses++;
            if (high_for == 2)
              long_pulses++;
            if (high_for > 3)
              fail($sformatf("an ALIGN bit stayed set %0d cycles under W1C every second cycle", high_for));
            high_for = 0;
          end
        end
      end
      for (int i = 0; i < ALIGN_BREAKS; i++) begin
        break_idle_bs(i % 2);
        ns_wait(600.0);
      end
    join
    reg_read(R_IRQ_STATUS, data);
    if (high_for != 0 || data[IRQ_ALIGN_A] || data[IRQ_ALIGN_B])
      pulses++;
    read_restarts(0, end_counts[0]);
    read_restarts(1, end_counts[1]);
    restarts = end_counts[0] - start_counts[0] + end_counts[1] - start_counts[1];
    note($sformatf("%0d broken BSs, %0d aligner restarts, %0d interrupt pulses, %0d of them with the W1C at the event's edge", ALIGN_BREAKS, restarts, pulses, long_pulses));
    if (restarts < ALIGN_BREAKS)
      fail($sformatf("%0d aligner restarts counted for %0d broken BSs", restarts, ALIGN_BREAKS));
    if (pulses < ALIGN_BREAKS || pulses > restarts)
      fail($sformatf("%0d interrupt pulses for %0d broken BSs and %0d restarts", pulses, ALIGN_BREAKS, restarts));
    if (long_pulses == 0)
      fail("no restart event met a W1C at its edge");
    reg_write(R_IRQ_ENABLE, 32'h0);
  endtask

  // A restart after a CLEAR of a count of 1, moved later each try until the restart count goes
  // from 1 to 1 with no round between that took a 0, which places the restart before the
  // round that follows the clear.
  task automatic restart_after_clear(int x);
    bit placed = 0;
    int count;
    real stop;
    for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
      reg_write(R_CLEAR, 32'h1);
      ns_wait(2.0 * ROUNDS_NS);
      make_restart(x);
      ns_wait(2.0 * ROUNDS_NS);
      read_restarts(x, count);
      if (count != 1)
        continue;
      reg_write(R_IRQ_STATUS, ALIGN_IRQS);
      ns_wait(400.0 + 10.0 * attempt);
      reg_write(R_CLEAR, 32'h1);
      placed = 1;
      fork
        begin
          ns_wait(30.0 * attempt);
          source[x].lane[place_rng.range(0, 3)].bs_corruptions = 1;
        end
        begin
          stop = $realtime + 1500.0;
          while ($realtime < stop) begin
            read_restarts(x, count);
            if (count == 0)
              placed = 0;
          end
        end
      join
      placed = placed && count == 1;
    end
    if (!placed)
      fail("no restart could be placed between a CLEAR and the next round");
    expect_align_irq("restart after a CLEAR of a count of 1", x ? 2'b10 : 2'b01);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
  endtask

  // every second BS of link A lane 0 broken, so that the aligner restarts every second line
  task automatic restart_storm(int restarts);
    int done;
    int line;
    repeat (restarts) begin
      done = source[0].lane[0].bs_corruptions_done;
      source[0].lane[0].bs_corruptions = 1;
      while (source[0].lane[0].bs_corruptions_done == done)
        link_wait(0, 1);
      line = source[0].number;
      while (source[0].number == line)
        link_wait(0, 1);
    end
  endtask

  // called from the registers run with no frame left
  task automatic align_interrupts();
    int count [2];
    int restarts;
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);

    // short idle lines, so that a broken BS follows soon after any moment
    video.idle_period = 60.0;
    for (int x = 0; x < 2; x++) begin
      read_restarts(1 - x, count[1 - x]);
      make_restart(x);
      ns_wait(ROUNDS_NS);
      read_restarts(1 - x, restarts);
      if (restarts != count[1 - x])
        fail($sformatf("link %0d restarted with link %0d", 1 - x, x));
      expect_align_irq($sformatf("restart of link %0d", x), x ? 2'b10 : 2'b01);
      align_irq_follows_enable(IRQ_ALIGN_A + x);
    end
    align_w1c_against_restarts();

    // CLEAR of a count of 2, then a restart right after a CLEAR
    make_restart(0);
    make_restart(0);
    ns_wait(ROUNDS_NS);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    reg_write(R_CLEAR, 32'h1);
    ns_wait(2.0 * ROUNDS_NS);
    read_restarts(0, count[0]);
    if (count[0] != 0)
      fail($sformatf("ALIGN_A counts %0d restarts after a CLEAR", count[0]));
    expect_align_irq("CLEAR of a count of 2", 2'b00);
    restart_after_clear(0);

    // register resets, a short one after the restart was taken and a long one around a restart
    make_restart(1);
    ns_wait(ROUNDS_NS);
    reset_register(3, R_ID, ID_VALUE);
    ns_wait(2.0 * ROUNDS_NS);
    expect_align_irq("register reset", 2'b00);
    read_restarts(1, count[1]);
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    break_idle_bs(1);
    ns_wait(ROUNDS_NS);
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
    registers_to_defaults();
    ns_wait(2.0 * ROUNDS_NS);
    read_restarts(1, restarts);
    if (restarts == count[1])
      fail("no aligner restart counted for a BS broken inside a register reset");
    expect_align_irq("restart inside a register reset", 2'b10);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);

    // link reset after the restart was taken
    make_restart(1);
    ns_wait(ROUNDS_NS);
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    reset_link(1);
    ns_wait(LINK_START_NS + 2.0 * ROUNDS_NS);
    read_restarts(1, count[1]);
    expect_align_irq("link reset", {count[1] != 0, 1'b0});

    // saturated restart count: lines of three link cycles, and a restart every second line
    video.idle_period = 3.0 * LINK_NS;
    read_restarts(0, count[0]);
    note($sformatf("%0d restarts of link A to saturate its count", 65535 - count[0]));
    restart_storm(65535 - count[0] + 16);
    video.idle_period = 60.0;
    ns_wait(2.0 * ROUNDS_NS);
    read_restarts(0, count[0]);
    if (count[0] != 65535)
      fail($sformatf("ALIGN_A counts %0d restarts after the storm, expected 65535", count[0]));
    reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    repeat (3) begin
      break_idle_bs(0);
      ns_wait(ROUNDS_NS);
      expect_align_irq("restart with the count at 65535", 2'b01);
      reg_write(R_IRQ_STATUS, ALIGN_IRQS);
    end
    video.idle_period = 250.0;
  endtask

  // run control
  task automatic finish_run();
    chk.finish();
    if (chk.beats_seen == 0)
      fail("no beat came out");
    note($sformatf("%0d frames exact, %0d tolerated after disruptions, %0d beats", chk.frames_exact, chk.frames_tolerated, chk.beats_seen));
    frame_period_report();
    $display("FIGURE cycles %0d", core_cycles - core_cycles_start);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  real watchdog_ns = 1000000.0;

  initial begin
    #1;
    wait (configured);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // the resets fall just after time 0, so that every flip-flop sees their assertion
  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_lnk_n = 2'b00;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fail_limit=%d", error_limit));
    rng = new(seed, 1);
    ready_rng = new(seed, 2);
    glitch_rng = new(seed, 3);
    port_rng = new(seed, 4);
    place_rng = new(seed, 5);
    port_idle();
    video = new;
    chk = new(video);
    for (int x = 0; x < 2; x++) begin
      rng_c stream;
      stream = new(seed, 10 + x);
      source[x] = new(x, video, stream);
      link_period[x] = LINK_NS;
      link_spread[x] = 0;
      link_delay[x] = 0.4 + rng.range(0, 29) / 10.0;
      link_running[x] = 1;
      link_glitch[x] = 0;
      lock_target[x] = 0;
      link_ctrl[x] = 32'h1;
      lnk_data[x] = 160'h0;
    end
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, lane FIFO depth %0d", test_name, seed, core_period, LANE_FIFO_DEPTH));
    check_scrambler();
    if (test_name == "overflow")
      watchdog_ns = 2000000.0;
    if (test_name == "registers")
      watchdog_ns = 6000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    configured = 1;
    case (test_name)
      "workload": test_workload();
      "ready75": test_ready75();
      "frames24": small_frames(0, 8);
      "frames30": begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        small_frames(1, 8);
      end
      "skew": test_skew();
      "errors": test_errors();
      "lossa": test_loss(0);
      "lossb": test_loss(1);
      "overflow": test_overflow();
      "resets": test_resets();
      "registers": test_registers();
      "phase": test_phase();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (test_name inside {"workload", "ready75", "frames24", "frames30", "skew", "lossa", "lossb", "phase"})
      expect_align_irq_counts();
    finish_run();
  end

endmodule

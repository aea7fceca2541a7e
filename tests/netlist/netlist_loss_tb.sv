`timescale 1ns/1ps

module netlist_loss_tb;

  localparam real CORE_PERIOD = 6.25;
  localparam real LINK_PERIOD = 7.407;
  localparam real REG_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real LOCK_DELAY = 2.0;
  localparam int STREAM_MAX = 4096;
  localparam int BEAT_MAX = 1024;
  localparam int FRAME_MAX = 16;

  // the PHY's clean cycles after lock falls, and the block's limit for closing the gate
  localparam int CLEAN_CYCLES = 8;
  localparam int GATE_LIMIT = 4;

  // lock returns this many link cycles ahead of the next pass's first frame, about 2 us, which
  // leaves time for link control, symbol lock and realignment
  localparam int RETURN_LEAD = 270;
  localparam int CLOCK_LEAD = 4;

  logic clk_core = 1'b0;
  logic clk_lnka = 1'b0;
  logic clk_lnkb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic lnka_lock = 1'b1;
  logic lnkb_lock = 1'b1;
  logic [159:0] lnka_data;
  logic [159:0] lnkb_data;

  wire pix_valid;
  wire pix_sof;
  wire pix_sol;
  wire pix_eol;
  wire pix_eof;
  wire [239:0] pix_data;
  wire reg_ack;
  wire reg_irq;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;
  wire gate_clock;

  edprx dut (
    .clk_core(clk_core),
    .clk_lnka(clk_lnka),
    .clk_lnkb(clk_lnkb),
    .clk_reg(clk_reg),
    .rst_core_n(rst_n),
    .rst_lnka_n(rst_n),
    .rst_lnkb_n(rst_n),
    .rst_reg_n(rst_n),
    .lnka_lock(lnka_lock),
    .lnkb_lock(lnkb_lock),
    .lnka_data(lnka_data),
    .lnkb_data(lnkb_data),
    .pix_ready(1'b1),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // output of the link A root clock gate, found in the netlist by cell type
  `include "gate_probe.svh"

  // layout delays, where the run asks for them
  bit delays = 1'b0;

  initial begin
    string sdf_name;
    if ($value$plusargs("sdf=%s", sdf_name)) begin
      $sdf_annotate(sdf_name, dut);
      delays = 1'b1;
    end
  end

  // link data changes this long after its clock edge, 0.4 to 3.3 ns at the pins
  real data_delay = 1.5;

  // case files
  logic [159:0] stream_a [STREAM_MAX];
  logic [159:0] stream_b [STREAM_MAX];
  logic [243:0] reference [BEAT_MAX];
  int stream_length;
  int beat_count;
  int frame_count;
  int frame_first [FRAME_MAX];
  int frame_beats [FRAME_MAX];
  logic [31:0] frame_cycles [2 * FRAME_MAX];
  int frame_start [FRAME_MAX];
  int frame_end [FRAME_MAX];

  int failures = 0;

  task automatic fault(input string text);
    failures++;
    if (failures <= 20) begin
      $display("%t: %s", $realtime, text);
    end
  endtask

  function automatic int reference_frame(input logic [243:0] beat);
    for (int frame = 0; frame < frame_count; frame++) begin
      if (reference[frame_first[frame]] === beat) begin
        return frame;
      end
    end
    return -1;
  endfunction

  initial begin
    string case_name;
    string frames_name;
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("frames=%s", frames_name)) begin
      $fatal(1, "netlist loss: FAIL, no +case or +frames given");
    end
    $readmemh({case_name, ".linka.hex"}, stream_a);
    $readmemh({case_name, ".linkb.hex"}, stream_b);
    $readmemh({case_name, ".beats.hex"}, reference);
    $readmemh(frames_name, frame_cycles);
    void'($value$plusargs("link_data_delay=%f", data_delay));

    stream_length = 0;
    while (stream_length < STREAM_MAX && !$isunknown(stream_a[stream_length])) begin
      stream_length++;
    end
    beat_count = 0;
    frame_count = 0;
    while (beat_count < BEAT_MAX && !$isunknown(reference[beat_count])) begin
      if (reference[beat_count][243]) begin
        frame_first[frame_count] = beat_count;
        frame_beats[frame_count] = 0;
        frame_count++;
      end
      frame_beats[frame_count - 1]++;
      beat_count++;
    end

    // frame starts on link A, in link cycles of the stream, from the reference model
    for (int frame = 0; frame < frame_count; frame++) begin
      if ($isunknown({frame_cycles[2 * frame], frame_cycles[2 * frame + 1]})) begin
        $fatal(1, "netlist loss: FAIL, no link cycles for frame %0d", frame);
      end
      frame_start[frame] = frame_cycles[2 * frame];
      frame_end[frame] = frame_cycles[2 * frame + 1];
    end
    if (stream_length == 0 || $isunknown(stream_b[stream_length - 1]) || frame_count < 2) begin
      $fatal(1, "netlist loss: FAIL, case %s has %0d link cycles and %0d frames", case_name,
             stream_length, frame_count);
    end
    $display("case %s: %0d link cycles, %0d frames of %0d beats", case_name, stream_length,
             frame_count, frame_beats[0]);
  end

  // clocks
  // Each link source runs on a free-running clock of its own, and the port clock follows it
  // only while the link runs, so the stream goes on through an outage.
  bit link_a_running = 1'b1;
  int source_a = 0;
  int source_b = 0;
  event source_a_edge;
  event core_sample;
  event reg_sample;

  initial begin
    lnka_data = '0;
    #1.1;
    forever begin
      if (link_a_running) begin
        clk_lnka = 1'b1;
      end
      ->source_a_edge;
      lnka_data <= #(data_delay) stream_a[source_a % stream_length];
      source_a++;
      #(LINK_PERIOD / 2.0);
      clk_lnka = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    lnkb_data = '0;
    #2.3;
    forever begin
      clk_lnkb = 1'b1;
      lnkb_data <= #(data_delay) stream_b[source_b % stream_length];
      source_b++;
      #(LINK_PERIOD / 2.0);
      clk_lnkb = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      ->core_sample;
      #SAMPLE_LEAD;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(REG_PERIOD / 2.0 - SAMPLE_LEAD);
      ->reg_sample;
      #SAMPLE_LEAD;
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
    end
  end

  // unknown outputs, from the release of the resets on
  bit checking = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;

  int unknown_samples [string];
  real unknown_last [string];

  task automatic unknown(input string port, input string value);
    if (!unknown_samples.exists(port)) begin
      unknown_samples[port] = 0;
      fault($sformatf("unknown output: %s %s", port, value));
    end
    unknown_samples[port]++;
    unknown_last[port] = $realtime;
  endtask

  always @(core_sample) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({pix_valid, pix_sof, pix_sol, pix_eol, pix_eof})) begin
        unknown("pixel flags", $sformatf("%b", {pix_valid, pix_sof, pix_sol, pix_eol, pix_eof}));
      end
      if ($isunknown(pix_data)) begin
        unknown("pix_data", $sformatf("%h", pix_data));
      end
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          unknown($sformatf("scan_out[%0d]", chain), "x");
        end
      end
    end
  end

  always @(reg_sample) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown({reg_ack, reg_irq, reg_rdata})) begin
        unknown("register outputs", $sformatf("reg_ack %b reg_irq %b reg_rdata %h", reg_ack,
                                              reg_irq, reg_rdata));
      end
    end
  end

  // root clock gate: rising edges at its output from the fall of lnka_lock on
  bit lock_fallen = 1'b0;
  bit lock_returned = 1'b0;
  int gate_edges = 0;
  real last_gate_edge = -1.0;

  real last_link_edge = 0.0;
  real gate_lag = -1.0;

  always @(posedge clk_lnka) begin
    last_link_edge = $realtime;
  end

  always @(posedge gate_clock) begin
    if (lock_fallen && !lock_returned) begin
      gate_edges++;
    end else if (!lock_fallen) begin
      last_gate_edge = $realtime;
      if (checking && gate_lag < 0.0) begin
        gate_lag = $realtime - last_link_edge;
      end
    end
  end

  // output frames
  // A frame is told by its first beat, since the case's frames differ. Every frame that ends
  // before the lock falls, and the second frame that starts after it returns with the rest of
  // that pass, must come out exactly and in order.
  logic [243:0] required [$];
  string required_name;
  int required_position = 0;
  int required_skip = 0;
  int required_skip_limit = 0;
  bit required_strict = 1'b0;
  bit required_active = 1'b0;
  int frames_after_return = 0;
  int output_frame = -1;
  int output_position = 0;
  bit output_open = 1'b0;
  bit output_exact = 1'b0;
  bit output_after_return = 1'b0;
  int first_exact = -1;
  int first_exact_order = 0;
  int beats_out = 0;

  task automatic require_frames(input string name, input int first, input int count, input int skip,
                                input bit strict);
    required.delete();
    for (int offset = 0; offset < count; offset++) begin
      int frame = (first + offset) % frame_count;
      for (int beat = 0; beat < frame_beats[frame]; beat++) begin
        required.push_back(reference[frame_first[frame] + beat]);
      end
    end
    required_name = name;
    required_position = 0;
    required_skip = 0;
    required_skip_limit = skip;
    required_strict = strict;
    required_active = 1'b1;
  endtask

  function automatic bit required_done();
    return required_position == required.size() && required.size() > 0;
  endfunction

  function automatic void close_frame(input bit ended);
    if (output_open) begin
      $display("%t: frame out: case frame %0d, %0d beats, %s%s", $realtime, output_frame,
               output_position, ended ? "ended" : "cut", output_exact ? ", exact" : "");
    end
    output_open = 1'b0;
    if (output_frame >= 0 && output_after_return && ended && output_exact
        && output_position == frame_beats[output_frame] && first_exact < 0) begin
      first_exact = output_frame;
      first_exact_order = frames_after_return;
    end
    output_frame = -1;
  endfunction

  always @(core_sample) begin
    logic [243:0] beat;
    if (checking && pix_valid === 1'b1) begin
      beat = {pix_sof, pix_sol, pix_eol, pix_eof, pix_data};
      beats_out++;

      // frame by frame, for the report
      if (pix_sof) begin
        close_frame(1'b0);
        output_frame = reference_frame(beat);
        output_position = 0;
        output_open = 1'b1;
        output_exact = output_frame >= 0;
        output_after_return = lock_returned;
        if (lock_returned) begin
          frames_after_return++;
        end
      end
      if (output_open) begin
        if (output_frame < 0 || output_position >= frame_beats[output_frame]
            || reference[frame_first[output_frame] + output_position] !== beat) begin
          output_exact = 1'b0;
        end
        output_position++;
        if (pix_eof) begin
          close_frame(1'b1);
        end
      end

      // the required sequence
      if (required_active && !required_done()) begin
        if (required_position == 0) begin
          if (pix_sof && beat === required[0]) begin
            required_position = 1;
          end else if (pix_sof) begin
            required_skip++;
            if (required_skip > required_skip_limit) begin
              fault($sformatf("%s: frame %0d out starts with %h, expected %h", required_name,
                              required_skip, beat, required[0]));
              required_active = 1'b0;
            end
          end
        end else if (beat !== required[required_position]) begin
          fault($sformatf("%s: beat %0d is %h, expected %h", required_name, required_position,
                          beat, required[required_position]));
          required_active = 1'b0;
        end else begin
          required_position++;
        end
      end else if (required_active && required_strict) begin
        fault($sformatf("%s: beat %h after the last required frame", required_name, beat));
        required_active = 1'b0;
      end
    end
  end

  // sequence
  int drop_cycle;
  int return_cycle;
  int startup_frames;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    #0.5;

    // frames that end before the drop, which falls in the middle of the first pass's last frame
    drop_cycle = (frame_start[frame_count - 1] + frame_end[frame_count - 1]) / 2;
    startup_frames = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_end[frame] < drop_cycle) begin
        startup_frames++;
      end
    end
    return_cycle = frame_start[0] + stream_length - RETURN_LEAD;
    if (return_cycle <= drop_cycle + CLEAN_CYCLES + CLOCK_LEAD) begin
      $fatal(1, "netlist loss: FAIL, the case leaves no time for an outage");
    end

    // resets for four register cycles, released with both locks high
    repeat (2) @(posedge clk_reg);
    #1.0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #1.0;
    rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: resets released", $realtime);
    require_frames("frames before the drop", 0, startup_frames, 0, 1'b0);

    // lock falls mid-frame, the clock gives its clean cycles and stops
    wait (source_a == drop_cycle);
    @(source_a_edge);
    #LOCK_DELAY;
    lnka_lock = 1'b0;
    lock_fallen = 1'b1;
    $display("%t: lnka_lock falls at link A cycle %0d, in frame %0d", $realtime, source_a,
             frame_count - 1);
    if (!required_done()) begin
      fault($sformatf("frames before the drop: %0d of %0d beats out", required_position,
                      required.size()));
    end
    required_active = 1'b0;
    if (last_gate_edge < 0.0 || $realtime - last_gate_edge > LINK_PERIOD + LOCK_DELAY) begin
      fault($sformatf("the link A gate was not running before the drop (last edge at %0.2f ns)",
                      last_gate_edge));
    end
    $display("link A gate output lags clk_lnka by %0.3f ns", gate_lag);
    if (delays && gate_lag <= 0.0) begin
      fault("the layout delays did not reach the link A clock gate");
    end
    repeat (CLEAN_CYCLES) @(source_a_edge);
    #(LINK_PERIOD / 2.0);
    link_a_running = 1'b0;
    $display("%t: clk_lnka stops after %0d cycles", $realtime, CLEAN_CYCLES);

    // clock first, then lock on the clean clock
    wait (source_a == return_cycle - CLOCK_LEAD);
    @(source_a_edge);
    #(LINK_PERIOD / 2.0);
    link_a_running = 1'b1;
    repeat (CLOCK_LEAD) @(source_a_edge);
    #LOCK_DELAY;
    lnka_lock = 1'b1;
    lock_returned = 1'b1;
    $display("%t: lnka_lock returns at link A cycle %0d", $realtime, source_a);
    $display("gating delay: %0d link cycles (limit %0d)", gate_edges, GATE_LIMIT);
    if (gate_edges > GATE_LIMIT) begin
      fault($sformatf("the link A root clock gate passed %0d edges after lnka_lock fell", gate_edges));
    end

    // the first frame after lock is free, and every later frame of the pass must be exact
    require_frames("frames after lock", 1, frame_count - 1, 1, 1'b1);
    while (!required_done() && source_a < frame_end[frame_count - 1] + stream_length + RETURN_LEAD) begin
      @(posedge clk_core);
    end
    repeat (200) @(posedge clk_core);
    close_frame(1'b0);

    if (!required_done()) begin
      fault($sformatf("frames after lock: %0d of %0d beats out", required_position,
                      required.size()));
    end
    if (first_exact < 0) begin
      $display("first exact frame after lock: none");
    end else begin
      $display("first exact frame after lock: case frame %0d, frame %0d out after lock",
               first_exact, first_exact_order);
    end
    $display("required exact from the second frame after lock: case frames 1 to %0d",
             frame_count - 1);
    foreach (unknown_samples[port]) begin
      $display("unknown output %s: %0d samples, the last at %0.2f ns", port, unknown_samples[port],
               unknown_last[port]);
    end
    if (failures == 0) begin
      $display("netlist loss: PASS, %0d beats, %0d pixel and %0d register samples", beats_out,
               core_samples, reg_samples);
    end else begin
      $error("netlist loss: FAIL, %0d faults", failures);
    end
    $finish;
  end

endmodule

module edprx_align_irq_tb;
  import edprx_pkg::*;

  localparam int IRQ_ALIGN = 7;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;

  logic       clk_reg = 1'b0;
  logic       clk_core = 1'b0;
  logic [1:0] clk_link = '0;
  logic       rst_reg_n = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [1:0] rst_link_n = '0;

  always #10 clk_reg = !clk_reg;
  always #3.125 clk_core = !clk_core;
  always #3.7035 clk_link[0] = !clk_link[0];
  always #3.79 clk_link[1] = !clk_link[1];

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // channels
  logic                  core_req;
  logic                  core_ack;
  logic [CORE_CTL_W-1:0] core_ctl_held;
  logic [CORE_STS_W-1:0] core_sts_held;
  logic [CORE_CTL_W-1:0] core_ctl;
  logic                  core_ctl_valid;
  logic                  core_clear;

  logic [1:0]            link_req;
  logic [1:0]            link_ack;
  logic [LINK_CTL_W-1:0] link_ctl [2];
  logic [LINK_STS_W-1:0] link_sts [2];

  edprx_reg_bank u_bank (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq  (reg_irq),
    .lock_a   (1'b0),
    .lock_b   (1'b0),
    .core_req (core_req),
    .core_ack (core_ack),
    .core_ctl (core_ctl_held),
    .core_sts (core_sts_held),
    .linka_req(link_req[0]),
    .linka_ack(link_ack[0]),
    .linka_ctl(link_ctl[0]),
    .linka_sts(link_sts[0]),
    .linkb_req(link_req[1]),
    .linkb_ack(link_ack[1]),
    .linkb_ctl(link_ctl[1]),
    .linkb_sts(link_sts[1])
  );

  edprx_reg_channel_dst #(.CTL_W(CORE_CTL_W), .STS_W(CORE_STS_W)) u_core_dst (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .req      (core_req),
    .ack      (core_ack),
    .ctl_in   (core_ctl_held),
    .ctl      (core_ctl),
    .ctl_valid(core_ctl_valid),
    .clear    (core_clear),
    .sts_live ('0),
    .sts_held (core_sts_held),
    .taken    ()
  );

  int      reg_edges = 0;
  realtime reg_edge_time = 0.0;
  int      align_events [2] = '{0, 0};
  int      align_edge [2] = '{0, 0};
  realtime align_take [2] = '{0.0, 0.0};

  // links, as seen by the monitors below
  logic [1:0] restart_request = '0;
  logic [1:0] restart_drive = '0;
  logic [1:0] restart_flag;

  realtime link_period [2] = '{0.0, 0.0};
  realtime link_edge_time [2] = '{0.0, 0.0};
  int      takes [2] = '{0, 0};
  realtime take_time [2] = '{0.0, 0.0};
  int      flag_takes [2] = '{0, 0};
  realtime flag_take_time [2] = '{0.0, 0.0};
  realtime flag_take_before [2] = '{0.0, 0.0};
  int      flag_take_edge [2] = '{0, 0};

  for (genvar l = 0; l < 2; l++) begin : g_link
    edprx_link #(
      .DEPTH (8)
    ) u_link (
      .clk         (clk_link[l]),
      .rst_n       (rst_link_n[l]),
      .scan_mode   (1'b0),
      .lock        (1'b0),
      .data_in     ('0),
      .req         (link_req[l]),
      .ack         (link_ack[l]),
      .ctl_in      (link_ctl[l]),
      .sts_held    (link_sts[l]),
      .mem_clk     (),
      .mem_wr_en   (),
      .mem_wr_addr (),
      .mem_wr_data (),
      .wr_gray     (),
      .live        (),
      .hold        (),
      .rd_gray     ('0),
      .clear       (1'b0),
      .realign     (1'b0)
    );

    // lock is low, so the receive path stays in reset and its restart output
    // is forced from here instead, to 0 between pulses because a release
    // would keep the forced 1 until the held output changes
    always @(negedge clk_link[l]) begin
      if (restart_request[l]) begin
        force u_link.restart = 1'b1;
        restart_drive[l] = 1'b1;
      end else begin
        force u_link.restart = 1'b0;
        restart_drive[l] = 1'b0;
      end
    end

    assign restart_flag[l] = u_link.restart_flag;

    always @(posedge clk_link[l]) begin
      link_period[l] = $realtime - link_edge_time[l];
      link_edge_time[l] = $realtime;
    end

    // ack rises at the edge that takes the status word
    always @(posedge link_ack[l]) begin
      if (link_sts[l][LINK_STS_RESTARTED]) begin
        flag_takes[l]++;
        flag_take_time[l] = $realtime;
        flag_take_before[l] = take_time[l];
        flag_take_edge[l] = reg_edges;
      end
      takes[l]++;
      take_time[l] = $realtime;
    end
  end

  // register side
  always @(posedge clk_reg) begin
    reg_edges++;
    reg_edge_time = $realtime;
  end

  // sampled just after the edge, to stay clear of the bank's own updates
  logic [1:0] align_bit = '0;

  always @(posedge clk_reg) begin
    #0.1;
    for (int l = 0; l < 2; l++) begin
      if (u_bank.irq_status[IRQ_ALIGN + l] && !align_bit[l]) begin
        align_events[l]++;
        align_edge[l] = reg_edges;
        align_take[l] = take_time[l];
      end
    end
    align_bit = u_bank.irq_status[IRQ_ALIGN +: 2];
  end

  int    errors = 0;
  int    sweep_errors = 0;
  string link_name [2] = '{"A", "B"};

  task automatic fail(string text);
    errors++;
    sweep_errors++;
    if (sweep_errors <= 10) begin
      $display("%0t ERROR %s", $realtime, text);
    end
  endtask

  task automatic end_sweep(string name);
    if (sweep_errors == 0) begin
      $display("  %s: pass", name);
    end else begin
      $display("  %s: FAIL, %0d errors", name, sweep_errors);
    end
    sweep_errors = 0;
  endtask

  // bridge
  task automatic access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge clk_reg);
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic check_irq(string label, logic [31:0] want);
    logic [31:0] value;
    access(1'b0, ADDR_IRQ_STATUS, 32'd0, value);
    if (value !== want) begin
      fail($sformatf("%s: IRQ_STATUS %h expected %h", label, value, want));
    end
  endtask

  task automatic clear_irq();
    logic [31:0] unused;
    access(1'b1, ADDR_IRQ_STATUS, 32'h1FF, unused);
  endtask

  // a round has ended once req has risen and fallen after the call
  task automatic wait_rounds(int l, int rounds);
    repeat (rounds) begin
      wait (!link_req[l]);
      wait (link_req[l]);
      wait (!link_req[l]);
    end
    repeat (2) @(posedge clk_reg);
  endtask

  task automatic wait_take(int l);
    int count;
    count = takes[l];
    wait (takes[l] != count);
  endtask

  // returns at the edge that sees restart high
  task automatic restart_link(int l, output realtime at);
    restart_request[l] = 1'b1;
    wait (restart_drive[l]);
    @(posedge clk_link[l]);
    at = $realtime;
    restart_request[l] = 1'b0;
    #0.01;
    if (!restart_flag[l]) begin
      fail($sformatf("link %s: restart not held by the link", link_name[l]));
    end
  endtask

  // resets of the minimum length
  task automatic reset_register();
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  task automatic reset_link(int l);
    rst_link_n[l] = 1'b0;
    repeat (3) @(posedge clk_link[l]);
    @(negedge clk_link[l]);
    rst_link_n[l] = 1'b1;
  endtask

  function automatic realtime smaller(realtime a, realtime b);
    return a < b ? a : b;
  endfunction

  function automatic realtime larger(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  function automatic int link_cycles(int l, realtime span);
    return int'($floor(span / link_period[l] + 0.001));
  endfunction

  // a later restart is reported once, and the bench leaves IRQ_STATUS clear
  task automatic check_later_restart(int l, string label);
    int      events;
    realtime at;

    check_irq({label, ", before a later restart"}, 32'd0);
    events = align_events[l];
    restart_link(l, at);
    wait_rounds(l, 3);
    if (align_events[l] - events != 1) begin
      fail($sformatf("%s: %0d ALIGN_%s events after a later restart", label, align_events[l] - events, link_name[l]));
    end
    check_irq({label, ", after a later restart"}, 32'd1 << (IRQ_ALIGN + l));
    clear_irq();
    check_irq({label, ", after the write-one clear"}, 32'd0);
  endtask

  // case 1, register reset after the take
  int      lost_at [2][12];
  int      round_end_min [2] = '{99, 99};
  int      round_end_max [2] = '{0, 0};
  realtime take_phase_min = 99.0;
  realtime take_phase_max = 0.0;

  task automatic register_reset_after_take(int l, int cycles, realtime phase);
    int      events;
    int      count;
    int      edge_take;
    int      cycle;
    int      set_before;
    logic    status_at_reset;
    realtime at;
    string   label;

    events = align_events[l];
    count = flag_takes[l];
    restart_link(l, at);
    wait (flag_takes[l] != count);
    edge_take = reg_edges;
    #0.01;
    if (restart_flag[l]) begin
      fail($sformatf("link %s: restart flag held after the take", link_name[l]));
    end
    take_phase_min = smaller(take_phase_min, $realtime - reg_edge_time);
    take_phase_max = larger(take_phase_max, $realtime - reg_edge_time);
    if (cycles == 0) begin
      #0.04;
    end else begin
      repeat (cycles) @(posedge clk_reg);
      #(phase);
    end

    cycle = reg_edges - edge_take;
    set_before = align_events[l] - events;
    status_at_reset = u_bank.irq_status[IRQ_ALIGN + l];
    label = $sformatf("link %s, register reset %.2f ns after the take (%0d register edges)", link_name[l],
                      $realtime - flag_take_time[l], cycle);
    reset_register();

    if (set_before == 0) begin
      lost_at[l][cycle]++;
      if (status_at_reset) begin
        fail({label, ": ALIGN set without a round end"});
      end
    end else begin
      round_end_min[l] = int'(smaller(round_end_min[l], align_edge[l] - edge_take));
      round_end_max[l] = int'(larger(round_end_max[l], align_edge[l] - edge_take));
      if (set_before != 1 || !status_at_reset) begin
        fail($sformatf("%s: %0d events and ALIGN %b before the reset", label, set_before, status_at_reset));
      end
    end

    check_irq({label, ", after the reset"}, 32'd0);
    wait_rounds(l, 4);
    if (align_events[l] - events != set_before) begin
      fail($sformatf("%s: ALIGN_%s set by a round after the reset", label, link_name[l]));
    end
    check_later_restart(l, label);
  endtask

  // case 1 take side, register reset from the round start to the take
  int      early_taken [2] = '{0, 0};
  int      early_untaken [2] = '{0, 0};
  int      early_lost [2] = '{0, 0};
  int      early_kept [2] = '{0, 0};
  realtime early_lost_min [2] = '{99.0, 99.0};
  realtime early_lost_max [2] = '{0.0, 0.0};

  task automatic register_reset_before_take(int l, realtime delay);
    int      events;
    int      count;
    realtime at;
    realtime reset_time;
    realtime late;
    string   label;

    wait_take(l);
    restart_link(l, at);
    events = align_events[l];
    count = flag_takes[l];
    wait (!link_req[l]);
    wait (link_req[l]);
    #(delay);

    reset_time = $realtime;
    if (flag_takes[l] != count) begin
      early_taken[l]++;
      reset_register();
      events = align_events[l];
      wait_rounds(l, 4);
      if (align_events[l] != events) begin
        fail($sformatf("link %s, register reset %.2f ns after req rose and after the take: ALIGN_%s set by a round after the reset",
                       link_name[l], delay, link_name[l]));
      end
      check_later_restart(l, "register reset after the take");
      return;
    end

    // A request that the link's synchronizer already holds is still taken after the reset
    // asserts. That take belongs to the round that the reset interrupts, so the restart is
    // lost as in case 1; a restart that no round took before the reset ended is set later.
    early_untaken[l]++;
    label = $sformatf("link %s, register reset %.2f ns after req rose, before the take", link_name[l], delay);
    reset_register();
    if (flag_takes[l] != count) begin
      early_lost[l]++;
      late = flag_take_time[l] - reset_time;
      early_lost_min[l] = smaller(early_lost_min[l], late);
      early_lost_max[l] = larger(early_lost_max[l], late);
      label = $sformatf("%s, taken by the link %.2f ns after the reset asserted", label, late);
      wait_rounds(l, 4);
      if (align_events[l] != events) begin
        fail($sformatf("%s: ALIGN_%s set by a round after the reset", label, link_name[l]));
      end
    end else begin
      early_kept[l]++;
      wait_rounds(l, 4);
      if (align_events[l] - events != 1) begin
        fail($sformatf("%s: %0d ALIGN_%s events where one was due", label, align_events[l] - events, link_name[l]));
      end
      clear_irq();
    end
    check_later_restart(l, label);
  endtask

  // case 2, link reset between the restart and the take
  int link_lost_at [2][40];
  int link_after_take_set [2] = '{0, 0};
  int link_after_take_lost [2] = '{0, 0};
  int take_cycle_min [2] = '{99, 99};
  int after_take_edge_set [2] = '{0, 0};
  int after_take_edge_lost [2] = '{0, 0};
  realtime after_take_lost_max [2] = '{0.0, 0.0};

  task automatic link_reset_after_restart(int l, int cycles, realtime phase);
    int      events;
    int      count;
    int      cycle;
    int      reset_edge;
    realtime at;
    realtime reset_time;
    string   label;

    wait_take(l);
    restart_link(l, at);
    events = align_events[l];
    count = flag_takes[l];
    repeat (cycles) @(posedge clk_link[l]);
    #(phase);

    reset_time = $realtime;
    reset_edge = reg_edges;
    cycle = link_cycles(l, reset_time - at);
    label = $sformatf("link %s, link reset %.2f ns after the restart (%0d link cycles)", link_name[l], reset_time - at, cycle);
    reset_link(l);
    wait_rounds(l, 4);

    if (flag_takes[l] == count || flag_take_time[l] > reset_time) begin
      link_lost_at[l][cycle]++;
      if (align_events[l] != events) begin
        fail($sformatf("%s, before the take: %0d ALIGN_%s events", label, align_events[l] - events, link_name[l]));
      end
      if (flag_takes[l] != count) begin
        fail({label, ", before the take: the flag survived the reset"});
      end
    end else begin
      // the round ends once a register edge has sampled ack before the reset drops it
      take_cycle_min[l] = int'(smaller(take_cycle_min[l], link_cycles(l, flag_take_time[l] - at)));
      if (align_events[l] - events == 1 && align_take[l] == flag_take_time[l]) begin
        link_after_take_set[l]++;
        after_take_edge_set[l] += reset_edge != flag_take_edge[l];
        if (reset_edge == flag_take_edge[l]) begin
          fail({label, ", after the take and before a register edge: ALIGN set"});
        end
      end else if (align_events[l] == events) begin
        link_after_take_lost[l]++;
        after_take_edge_lost[l] += reset_edge != flag_take_edge[l];
        after_take_lost_max[l] = larger(after_take_lost_max[l], reset_time - flag_take_time[l]);
        if (reset_edge != flag_take_edge[l]) begin
          fail({label, ", after the take and a register edge: restart lost"});
        end
      end else begin
        fail($sformatf("%s, after the take: %0d ALIGN_%s events", label, align_events[l] - events, link_name[l]));
      end
      clear_irq();
    end
    check_later_restart(l, label);
  endtask

  // case 2 take side, restart swept across a take without reset
  int carried_next_cycle [2] = '{0, 0};
  int carried_at_take [2] = '{0, 0};
  int carried_other [2] = '{0, 0};

  task automatic restart_near_take(int l, realtime delay);
    int      events;
    int      count;
    realtime at;
    string   label;

    wait (!link_req[l]);
    wait (link_req[l]);
    #(delay);
    events = align_events[l];
    count = flag_takes[l];
    restart_link(l, at);
    wait_rounds(l, 3);
    label = $sformatf("link %s, restart %.2f ns after req rose", link_name[l], delay);

    if (flag_takes[l] - count != 1 || align_events[l] - events != 1) begin
      fail($sformatf("%s: %0d takes with the flag and %0d ALIGN_%s events", label, flag_takes[l] - count, align_events[l] - events, link_name[l]));
    end else if (flag_take_before[l] > at || flag_take_time[l] <= at) begin
      fail($sformatf("%s: carried by the take %.2f ns after it, not by the first take after it", label, flag_take_time[l] - at));
    end else if (align_take[l] != flag_take_time[l]) begin
      fail({label, ": ALIGN set at the end of another round"});
    end else if (flag_take_before[l] == at) begin
      carried_at_take[l]++;
    end else if (link_cycles(l, flag_take_time[l] - at) == 1) begin
      carried_next_cycle[l]++;
    end else begin
      carried_other[l]++;
    end
    clear_irq();
  endtask

  realtime phases [5] = '{0.5, 5.0, 10.0, 15.0, 19.5};
  realtime link_phases [4] = '{0.5, 2.5, 4.5, 6.5};

  initial begin
    int total;
    int first;
    int last;

    // start
    repeat (4) @(posedge clk_reg);
    fork
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge clk_link[0]);
        rst_link_n[0] = 1'b1;
      end
      begin
        @(negedge clk_link[1]);
        rst_link_n[1] = 1'b1;
      end
    join
    wait_rounds(0, 2);
    wait_rounds(1, 2);
    check_irq("after reset", 32'd0);
    end_sweep("start");

    for (int l = 0; l < 2; l++) begin

      // case 1
      for (int repeats = 0; repeats < 3; repeats++) begin
        register_reset_after_take(l, 0, 0.0);
        for (int cycles = 1; cycles <= 7; cycles++) begin
          foreach (phases[p]) begin
            register_reset_after_take(l, cycles, phases[p]);
          end
        end
      end
      total = 0;
      for (int cycle = 0; cycle < 12; cycle++) begin
        total += lost_at[l][cycle];
      end
      $display("case 1, link %s: register reset 0 to 7 cycles after the take that carries the restart, at 5 phases, 108 timings",
               link_name[l]);
      $display("  restart lost (reset before the round end): %0d timings, by cycle after the take: %0d %0d %0d %0d %0d %0d %0d %0d",
               total, lost_at[l][0], lost_at[l][1], lost_at[l][2], lost_at[l][3], lost_at[l][4], lost_at[l][5],
               lost_at[l][6], lost_at[l][7]);
      $display("  bit set before the reset (reset after the round end): %0d timings, round end %0d to %0d cycles after the take",
               108 - total, round_end_min[l], round_end_max[l]);
      if (total == 0 || total == 108) begin
        fail($sformatf("case 1, link %s: one side of the round end never hit", link_name[l]));
      end
      for (int cycle = 0; cycle < round_end_min[l] && cycle < 12; cycle++) begin
        if (lost_at[l][cycle] == 0) begin
          fail($sformatf("case 1, link %s: no reset in cycle %0d after the take", link_name[l], cycle));
        end
      end
      end_sweep($sformatf("case 1, link %s", link_name[l]));

      // case 1, take side
      for (int step = 1; step <= 60; step++) begin
        register_reset_before_take(l, 0.5 * step);
      end
      $display("case 1 take side, link %s: register reset 0.5 to 30 ns after req rose, with a restart waiting, 60 timings",
               link_name[l]);
      $display("  reset before the take: %0d timings, taken by no round before the reset ended (set later) in %0d, taken by the interrupted round (lost) in %0d",
               early_untaken[l], early_kept[l], early_lost[l]);
      if (early_lost[l] != 0) begin
        $display("  the interrupted round took the word %.2f to %.2f ns after the reset asserted",
                 early_lost_min[l], early_lost_max[l]);
      end
      $display("  reset after the take: %0d timings", early_taken[l]);
      if (early_kept[l] == 0 || early_lost[l] == 0 || early_taken[l] == 0) begin
        fail($sformatf("case 1 take side, link %s: a timing class was never hit", link_name[l]));
      end
      end_sweep($sformatf("case 1 take side, link %s", link_name[l]));

      // case 2
      for (int cycles = 0; cycles <= 32; cycles++) begin
        foreach (link_phases[p]) begin
          link_reset_after_restart(l, cycles, link_phases[p]);
        end
      end
      total = 0;
      first = -1;
      last = -1;
      for (int cycle = 0; cycle < 40; cycle++) begin
        total += link_lost_at[l][cycle];
        if (link_lost_at[l][cycle] != 0) begin
          first = first < 0 ? cycle : first;
          last = cycle;
        end
      end
      $display("case 2, link %s: link reset 0 to 32 cycles after the restart, at 4 phases, 132 timings", link_name[l]);
      $display("  before the take (restart lost): %0d timings in cycles %0d to %0d after the restart, first take %0d cycles after it",
               total, first, last, take_cycle_min[l]);
      $display("  after the take: %0d timings, bit set at that round end in %0d, restart lost in %0d (reset up to %.2f ns after the take)",
               link_after_take_set[l] + link_after_take_lost[l], link_after_take_set[l], link_after_take_lost[l],
               after_take_lost_max[l]);
      $display("  after the take, with a register edge before the reset: set %0d, lost %0d; without one: set %0d, lost %0d",
               after_take_edge_set[l], after_take_edge_lost[l], link_after_take_set[l] - after_take_edge_set[l],
               link_after_take_lost[l] - after_take_edge_lost[l]);
      if (total == 0 || link_after_take_set[l] == 0 || link_after_take_lost[l] == 0) begin
        fail($sformatf("case 2, link %s: a timing class was never hit", link_name[l]));
      end
      for (int cycle = 0; cycle < take_cycle_min[l] && cycle < 40; cycle++) begin
        if (link_lost_at[l][cycle] == 0) begin
          fail($sformatf("case 2, link %s: no reset in cycle %0d after the restart", link_name[l], cycle));
        end
      end
      end_sweep($sformatf("case 2, link %s", link_name[l]));

      // case 2, take side
      for (int step = 0; step < 160; step++) begin
        restart_near_take(l, 0.25 * step);
      end
      $display("case 2 take side, link %s: restart 0 to 40 ns after req rose, no reset, 160 timings", link_name[l]);
      $display("  one cycle before the take: %0d, at the take edge (next round): %0d, earlier: %0d",
               carried_next_cycle[l], carried_at_take[l], carried_other[l]);
      if (carried_next_cycle[l] == 0 || carried_at_take[l] == 0) begin
        fail($sformatf("case 2 take side, link %s: the take edge was never met from both sides", link_name[l]));
      end
      end_sweep($sformatf("case 2 take side, link %s", link_name[l]));
    end

    $display("take phases after a register edge: %.2f to %.2f ns", take_phase_min, take_phase_max);
    if (errors == 0) begin
      $display("PASS edprx_align_irq_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL edprx_align_irq_tb: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule

`timescale 1ns/1ps

module edprx_link_ctrl_tb;

  localparam real PERIOD = 7.407;

  logic clk;
  logic rst_n;
  logic root_rst_n;
  logic scan_mode;
  logic lock;
  logic ctl_valid;
  logic clear;
  logic clear_seen;
  logic gate_enable;
  logic domain_rst_n;
  logic gclk;
  int   errors;
  int   gated_edges;
  int   max_gated_edges;
  real  rise_time;

  initial begin
    #(1.0e5);
    $fatal(1, "time limit reached");
  end

  initial begin
    clk = 0;
    forever #(PERIOD / 2.0) clk = !clk;
  end

  edprx_reset_sync u_rst_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst_n_out(root_rst_n));

  edprx_link_ctrl u_ctrl (
    .clk(clk), .rst_n(root_rst_n), .scan_mode(scan_mode), .lock(lock), .ctl_valid(ctl_valid),
    .clear(clear), .clear_seen(clear_seen), .gate_enable(gate_enable), .domain_rst_n(domain_rst_n)
  );

  edprx_clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(scan_mode), .gclk(gclk));

  always @(posedge gclk) begin
    gated_edges++;
    rise_time = $realtime;
  end

  // no shortened pulse on the gated clock
  always @(negedge gclk) begin
    if (rise_time >= 0.0 && $realtime - rise_time < PERIOD / 2.0 - 0.01) begin
      $error("gated clock pulse of %.2f ns", $realtime - rise_time);
      errors++;
    end
  end

  // the domain reset follows a closing gate by one edge, and never
  // releases while the gate is closed
  bit closed_before;

  always @(posedge clk) begin
    if (!scan_mode && domain_rst_n && !gate_enable && closed_before) begin
      $error("domain out of reset with the gate closed");
      errors++;
    end
    closed_before = !gate_enable;
  end

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // cycles from lock high until the domain leaves reset
  task automatic bring_up(int ctl_delay, int clear_delay, output int gated_before, output int cycles);
    int count = 0;
    gated_edges = 0;
    lock = 1;
    fork
      begin
        repeat (ctl_delay) @(posedge clk);
        ctl_valid = 1;
      end
      begin
        repeat (clear_delay) @(posedge clk);
        clear = 1;
      end
    join_none
    while (!domain_rst_n) begin
      @(posedge clk);
      count++;
      if (count > 200) begin
        $error("domain never left reset");
        errors++;
        break;
      end
    end
    gated_before = gated_edges;
    cycles = count;
  endtask

  initial begin
    int gated_before;
    int cycles;

    errors = 0;
    rise_time = -1.0;
    max_gated_edges = 0;
    scan_mode = 0;
    lock = 0;
    ctl_valid = 0;
    clear = 0;
    rst_n = 0;
    #(30.0);
    rst_n = 1;
    repeat (5) @(posedge clk);
    expect_true(gated_edges == 0, "gated clock runs before lock");

    // normal bring-up
    bring_up(1, 1, gated_before, cycles);
    $display("bring-up: %0d root cycles, %0d gated edges before release", cycles, gated_before);
    expect_true(cycles >= 2 + 16 + 8, "domain released before lock was held 16 cycles and 8 gated cycles passed");
    expect_true(gated_before >= 8, "fewer than 8 gated edges before release");

    // release waits for the control copy and for clear
    lock = 0;
    ctl_valid = 0;
    clear = 0;
    repeat (10) @(posedge clk);
    bring_up(80, 1, gated_before, cycles);
    expect_true(cycles >= 80, "domain released before the control copy was valid");
    lock = 0;
    clear = 0;
    repeat (10) @(posedge clk);
    bring_up(1, 90, gated_before, cycles);
    expect_true(cycles >= 90, "domain released before clear was seen");
    clear = 0;

    // a lock glitch during the wait starts the count again
    lock = 0;
    repeat (10) @(posedge clk);
    gated_edges = 0;
    lock = 1;
    repeat (10) @(posedge clk);
    lock = 0;
    @(posedge clk);
    lock = 1;
    repeat (17) @(posedge clk);
    expect_true(gated_edges == 0, "gate opened less than 16 cycles after a lock glitch");
    clear = 1;
    wait (domain_rst_n);

    // lock falling at every 0.1 ns of the period
    for (int step = 0; step < 74; step++) begin
      @(posedge clk);
      #(0.1 * step);
      gated_edges = 0;
      lock = 0;
      repeat (8) @(posedge clk);
      #(1.0);
      if (gated_edges > max_gated_edges) begin
        max_gated_edges = gated_edges;
      end
      expect_true(gated_edges <= 3, $sformatf("%0d gated edges after lock fell at %.1f ns", gated_edges, 0.1 * step));
      expect_true(!domain_rst_n, "domain not in reset after lock fell");
      lock = 1;
      wait (domain_rst_n);
    end
    $display("lock sweep: at most %0d gated edges after lock fell", max_gated_edges);

    // lock falling while the gate is open but the domain still in reset
    lock = 0;
    clear = 0;
    repeat (10) @(posedge clk);
    lock = 1;
    repeat (22) @(posedge clk);
    lock = 0;
    repeat (4) @(posedge clk);
    gated_edges = 0;
    repeat (10) @(posedge clk);
    expect_true(gated_edges == 0, "gate stays open after lock fell in OPEN");

    // port reset closes the gate at once
    lock = 1;
    clear = 1;
    wait (domain_rst_n);
    #(2.0);
    rst_n = 0;
    #(0.5);
    expect_true(!domain_rst_n, "port reset does not reach the domain at once");
    gated_edges = 0;
    repeat (4) @(posedge clk);
    expect_true(gated_edges <= 1, "gated clock runs in port reset");
    rst_n = 1;

    // shift mode: gate open and the domain reset follows the port
    scan_mode = 1;
    lock = 0;
    #(1.0);
    expect_true(domain_rst_n == rst_n, "domain reset does not follow the port in scan mode");
    gated_edges = 0;
    repeat (5) @(posedge clk);
    #(1.0);
    expect_true(gated_edges == 5, "gate closed in scan mode");
    rst_n = 0;
    #(1.0);
    expect_true(!domain_rst_n, "domain reset does not follow the port in scan mode");
    rst_n = 1;
    #(1.0);
    expect_true(domain_rst_n, "domain reset does not follow the port in scan mode");
    scan_mode = 0;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module edprx_reg_bank_tb;
  import edprx_pkg::*;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_lnka = 1'b0;
  logic clk_lnkb = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lnka_n = 1'b0;
  logic rst_lnkb_n = 1'b0;

  always #10 clk_reg = !clk_reg;
  always #3.125 clk_core = !clk_core;
  logic lnka_running = 1'b1;

  always #3.7035 clk_lnka = !clk_lnka && lnka_running;
  always #3.79 clk_lnkb = !clk_lnkb;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        lock_a = 1'b0;
  logic        lock_b = 1'b0;

  // channels
  logic                  core_req;
  logic                  core_ack;
  logic [CORE_CTL_W-1:0] core_ctl_held;
  logic [CORE_STS_W-1:0] core_sts_held;
  logic [CORE_CTL_W-1:0] core_ctl;
  logic                  core_ctl_valid;
  logic                  core_clear;
  logic [CORE_STS_W-1:0] core_sts_live = '0;

  logic                  linka_req;
  logic                  linka_ack;
  logic [LINK_CTL_W-1:0] linka_ctl_held;
  logic [LINK_STS_W-1:0] linka_sts_held;
  logic [LINK_CTL_W-1:0] linka_ctl;
  logic                  linka_ctl_valid;
  logic                  linka_clear;
  logic [LINK_STS_W-1:0] linka_sts_live = '0;

  logic                  linkb_req;
  logic                  linkb_ack;
  logic [LINK_CTL_W-1:0] linkb_ctl_held;
  logic [LINK_STS_W-1:0] linkb_sts_held;
  logic [LINK_CTL_W-1:0] linkb_ctl;
  logic                  linkb_ctl_valid;
  logic                  linkb_clear;
  logic [LINK_STS_W-1:0] linkb_sts_live = '0;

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
    .lock_a   (lock_a),
    .lock_b   (lock_b),
    .core_req (core_req),
    .core_ack (core_ack),
    .core_ctl (core_ctl_held),
    .core_sts (core_sts_held),
    .linka_req(linka_req),
    .linka_ack(linka_ack),
    .linka_ctl(linka_ctl_held),
    .linka_sts(linka_sts_held),
    .linkb_req(linkb_req),
    .linkb_ack(linkb_ack),
    .linkb_ctl(linkb_ctl_held),
    .linkb_sts(linkb_sts_held)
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
    .sts_live (core_sts_live),
    .sts_held (core_sts_held)
  );

  edprx_reg_channel_dst #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W)) u_linka_dst (
    .clk      (clk_lnka),
    .rst_n    (rst_lnka_n),
    .req      (linka_req),
    .ack      (linka_ack),
    .ctl_in   (linka_ctl_held),
    .ctl      (linka_ctl),
    .ctl_valid(linka_ctl_valid),
    .clear    (linka_clear),
    .sts_live (linka_sts_live),
    .sts_held (linka_sts_held)
  );

  edprx_reg_channel_dst #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W)) u_linkb_dst (
    .clk      (clk_lnkb),
    .rst_n    (rst_lnkb_n),
    .req      (linkb_req),
    .ack      (linkb_ack),
    .ctl_in   (linkb_ctl_held),
    .ctl      (linkb_ctl),
    .ctl_valid(linkb_ctl_valid),
    .clear    (linkb_clear),
    .sts_live (linkb_sts_live),
    .sts_held (linkb_sts_held)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic expect_equal(string name, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got %h expected %h", name, got, want));
    end
  endtask

  // port protocol
  logic ack_due = 1'b0;

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      if (reg_ack !== ack_due) begin
        fail($sformatf("reg_ack %b where %b was due", reg_ack, ack_due));
      end
      if (!reg_ack && reg_rdata !== '0) begin
        fail("reg_rdata not zero without reg_ack");
      end
    end else if (reg_ack || reg_irq || reg_rdata != '0) begin
      fail("port outputs not low in reset");
    end
    ack_due = rst_reg_n && reg_req && !reg_ack;
  end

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
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
    expect_equal($sformatf("write %h data", addr), unused, 32'd0);
  endtask

  task automatic check_reg(logic [7:0] addr, logic [31:0] want);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    expect_equal($sformatf("register %h", addr), value, want);
  endtask

  // a copy has arrived once a round that started after the call has finished
  task automatic wait_rounds(int rounds);
    repeat (rounds) begin
      fork
        begin
          wait (!core_req);
          wait (core_req);
          wait (!core_req);
        end
        begin
          wait (!linka_req);
          wait (linka_req);
          wait (!linka_req);
        end
        begin
          wait (!linkb_req);
          wait (linkb_req);
          wait (!linkb_req);
        end
      join
    end
    repeat (2) @(posedge clk_reg);
  endtask

  // clear pulses seen in each far domain
  int core_clears = 0;
  int linka_clears = 0;
  int linkb_clears = 0;

  always @(posedge clk_core) begin
    if (core_clear) begin
      core_clears++;
    end
  end

  always @(posedge clk_lnka) begin
    if (linka_clear) begin
      linka_clears++;
    end
  end

  always @(posedge clk_lnkb) begin
    if (linkb_clear) begin
      linkb_clears++;
    end
  end

  function automatic logic [CORE_STS_W-1:0] core_status(logic run, logic [15:0] realigns, logic [15:0] mismatches,
                                                        logic [15:0] frames, logic [15:0] r, logic [15:0] g,
                                                        logic [15:0] b);
    logic [CORE_STS_W-1:0] word;
    word = '0;
    word[CORE_STS_RUN] = run;
    word[CORE_STS_REALIGNS +: 16] = realigns;
    word[CORE_STS_MISMATCHES +: 16] = mismatches;
    word[CORE_STS_FRAMES +: 16] = frames;
    word[CORE_STS_CRC_R +: 16] = r;
    word[CORE_STS_CRC_G +: 16] = g;
    word[CORE_STS_CRC_B +: 16] = b;
    return word;
  endfunction

  function automatic logic [LINK_STS_W-1:0] link_status(logic ready, logic [15:0] code, logic [15:0] vote,
                                                        logic [15:0] restarts, logic [15:0] overflows);
    logic [LINK_STS_W-1:0] word;
    word = '0;
    word[LINK_STS_READY] = ready;
    word[LINK_STS_CODE_ERRORS +: 16] = code;
    word[LINK_STS_VOTE_ERRORS +: 16] = vote;
    word[LINK_STS_RESTARTS +: 16] = restarts;
    word[LINK_STS_OVERFLOWS +: 16] = overflows;
    return word;
  endfunction

  task automatic release_resets();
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
        @(negedge clk_lnka);
        rst_lnka_n = 1'b1;
      end
      begin
        @(negedge clk_lnkb);
        rst_lnkb_n = 1'b1;
      end
    join
  endtask

  int seed;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(posedge clk_reg);
    release_resets();

    // access in the first cycle after reset
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_req = 1'b1;
    reg_addr = 8'h00;
    @(negedge clk_reg);
    if (!reg_ack) begin
      fail("no access in the first cycle after reset");
    end
    expect_equal("ID in the first cycle", reg_rdata, 32'h45445058);
    reg_req = 1'b0;

    // reset values
    check_reg(8'h01, 32'h00004001);
    check_reg(8'h02, 32'h00000001);
    check_reg(8'h03, 32'h00000001);
    check_reg(8'h05, 32'h0);
    check_reg(8'h06, 32'h0);
    check_reg(8'h07, 32'h0);
    for (int addr = 8'h08; addr <= 8'h0F; addr++) begin
      check_reg(8'(addr), 32'h0);
    end
    check_reg(8'h10, 32'h0);
    check_reg(8'hFF, 32'h0);

    // defaults reach every domain, without a clear pulse
    wait_rounds(1);
    check_reg(8'h04, 32'h00000700);
    expect_equal("core copy", 32'(core_ctl), 32'h101);
    expect_equal("link A copy", 32'(linka_ctl), 32'h01);
    expect_equal("link B copy", 32'(linkb_ctl), 32'h01);
    if (!core_ctl_valid || !linka_ctl_valid || !linkb_ctl_valid) begin
      fail("copy not valid after a round");
    end

    // control writes, read-only and unused addresses
    write_reg(8'h01, 32'hFFFF_A5F2);
    write_reg(8'h02, 32'hFFFF_FF5E);
    write_reg(8'h03, 32'h0000_00A1);
    write_reg(8'h00, 32'h0);
    write_reg(8'h04, 32'hFFFF_FFFF);
    write_reg(8'h0E, 32'hFFFF_FFFF);
    write_reg(8'h40, 32'hFFFF_FFFF);
    check_reg(8'h01, 32'h0000_A502);
    check_reg(8'h02, 32'h0000_0050);
    check_reg(8'h03, 32'h0000_00A1);
    check_reg(8'h00, 32'h45445058);
    check_reg(8'h0E, 32'h0);
    check_reg(8'h40, 32'h0);
    wait_rounds(2);
    expect_equal("core copy", 32'(core_ctl), {21'd0, 1'b0, 8'hA5, 1'b1, 1'b0});
    expect_equal("link A copy", 32'(linka_ctl), {26'd0, 1'b0, 4'h5, 1'b0});
    expect_equal("link B copy", 32'(linkb_ctl), {26'd0, 1'b0, 4'hA, 1'b1});

    // two writes within one round: the last value arrives
    write_reg(8'h01, 32'h0000_1101);
    write_reg(8'h01, 32'h0000_2203);
    wait_rounds(2);
    expect_equal("core copy after two writes", 32'(core_ctl), {21'd0, 1'b0, 8'h22, 1'b1, 1'b1});

    // snapshots, their registers and their interrupts
    @(negedge clk_core);
    core_sts_live = core_status(1'b1, 16'd3, 16'd2, 16'd7, 16'h1234, 16'h5678, 16'h9ABC);
    @(negedge clk_lnka);
    linka_sts_live = link_status(1'b1, 16'd5, 16'd6, 16'd1, 16'd0);
    @(negedge clk_lnkb);
    linkb_sts_live = link_status(1'b1, 16'd0, 16'd9, 16'd2, 16'd4);
    wait_rounds(2);
    check_reg(8'h04, 32'h0000_071C);
    check_reg(8'h08, {16'd6, 16'd5});
    check_reg(8'h09, {16'd9, 16'd0});
    check_reg(8'h0A, {16'd0, 16'd1});
    check_reg(8'h0B, {16'd4, 16'd2});
    check_reg(8'h0C, {16'd2, 16'd3});
    check_reg(8'h0D, 32'd7);
    check_reg(8'h0E, 32'h5678_1234);
    check_reg(8'h0F, 32'h0000_9ABC);
    check_reg(8'h05, 32'b0111100);
    if (reg_irq) begin
      fail("reg_irq high with no interrupt enabled");
    end

    // enable, then clear with write-one
    write_reg(8'h06, 32'hFFFF_FF10);
    repeat (2) @(posedge clk_reg);
    if (!reg_irq) begin
      fail("reg_irq low with FRAME enabled and set");
    end
    write_reg(8'h05, 32'h0000_0010);
    repeat (2) @(posedge clk_reg);
    if (reg_irq) begin
      fail("reg_irq high after its bit was cleared");
    end
    check_reg(8'h05, 32'b0101100);
    write_reg(8'h05, 32'h7F);
    check_reg(8'h05, 32'h0);

    // an unchanged snapshot sets nothing, a changed field sets its own bit
    wait_rounds(2);
    check_reg(8'h05, 32'h0);
    @(negedge clk_lnkb);
    linkb_sts_live = link_status(1'b1, 16'd1, 16'd9, 16'd2, 16'd4);
    wait_rounds(2);
    check_reg(8'h05, 32'b1000000);
    write_reg(8'h05, 32'h7F);

    // lock status and loss
    @(negedge clk_reg);
    lock_a = 1'b1;
    lock_b = 1'b1;
    repeat (4) @(posedge clk_reg);
    check_reg(8'h04, 32'h0000_071F);
    check_reg(8'h05, 32'h0);
    write_reg(8'h06, 32'h01);

    // lock loss seen at the edge that accepts a write of one to its bit: it stays set
    @(negedge clk_reg);
    lock_b = 1'b0;
    repeat (3) @(posedge clk_reg);
    check_reg(8'h05, 32'h02);
    fork
      begin
        @(negedge clk_reg);
        lock_a = 1'b0;
      end
      begin
        repeat (3) @(negedge clk_reg);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = 8'h05;
        reg_wdata = 32'h03;
        @(negedge clk_reg);
        if (!reg_ack) begin
          fail("write not acknowledged");
        end
        reg_req = 1'b0;
        reg_we = 1'b0;
      end
    join
    check_reg(8'h05, 32'h01);
    repeat (2) @(posedge clk_reg);
    if (!reg_irq) begin
      fail("reg_irq low with LOCK_LOST_A enabled and set");
    end
    write_reg(8'h05, 32'h01);
    write_reg(8'h06, 32'h00);

    // counter clear, twice within one round
    core_clears = 0;
    linka_clears = 0;
    linkb_clears = 0;
    write_reg(8'h07, 32'h1);
    write_reg(8'h07, 32'h1);
    wait_rounds(4);
    if (core_clears < 1 || linka_clears < 1 || linkb_clears < 1 || core_clears > 2 || linka_clears > 2 || linkb_clears > 2) begin
      fail($sformatf("clear pulses %0d %0d %0d after two CLEAR writes", core_clears, linka_clears, linkb_clears));
    end
    core_clears = 0;
    linka_clears = 0;
    linkb_clears = 0;
    write_reg(8'h07, 32'h2);
    wait_rounds(3);
    if (core_clears + linka_clears + linkb_clears != 0) begin
      fail("clear pulse without bit 0");
    end
    write_reg(8'h07, 32'h1);
    wait_rounds(3);
    if (core_clears != 1 || linka_clears != 1 || linkb_clears != 1) begin
      fail($sformatf("clear pulses %0d %0d %0d after one CLEAR write", core_clears, linka_clears, linkb_clears));
    end

    // core reset in mid-round: the copy returns with the register value and no clear
    core_clears = 0;
    write_reg(8'h01, 32'h0000_3300);
    wait (core_req);
    repeat ($urandom_range(6)) @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    if (core_ctl_valid) begin
      fail("core copy valid in reset");
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_rounds(2);
    if (!core_ctl_valid || core_clears != 0) begin
      fail("core copy after its reset");
    end
    expect_equal("core copy after its reset", 32'(core_ctl), {21'd0, core_ctl[10], 8'h33, 1'b0, 1'b0});

    // link A reset while a write is on its way
    write_reg(8'h02, 32'h0000_0030);
    rst_lnka_n = 1'b0;
    repeat (5) @(posedge clk_lnka);
    @(negedge clk_lnka);
    rst_lnka_n = 1'b1;
    wait_rounds(2);
    expect_equal("link A copy after its reset", 32'(linka_ctl), {26'd0, linka_ctl[5], 4'h3, 1'b0});

    // register reset in mid-round: defaults reach every domain
    wait (linkb_req);
    repeat ($urandom_range(4)) @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    check_reg(8'h01, 32'h0000_4001);
    wait_rounds(2);
    expect_equal("core copy after register reset", 32'(core_ctl & 11'h3FF), 32'h101);
    expect_equal("link A copy after register reset", 32'(linka_ctl & 6'h1F), 32'h01);
    expect_equal("link B copy after register reset", 32'(linkb_ctl & 6'h1F), 32'h01);
    check_reg(8'h04, 32'h0000_071C);
    check_reg(8'h0D, 32'd7);

    // register reset while link A holds ack with its clock stopped
    write_reg(8'h02, 32'h0000_0040);
    wait (linka_ack);
    @(negedge clk_lnka);
    lnka_running = 1'b0;
    repeat (5) @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_reg);
    check_reg(8'h04, 32'h0000_0500 | 32'(core_sts_live[CORE_STS_RUN]) << 4 | 32'h8);
    lnka_running = 1'b1;
    wait_rounds(2);
    check_reg(8'h04, 32'h0000_071C);
    expect_equal("link A copy after its clock returned", 32'(linka_ctl & 6'h1F), 32'h01);

    // back-to-back accesses every second cycle
    for (int i = 0; i < 8; i++) begin
      check_reg(8'h03, 32'h1);
    end

    if (errors == 0) begin
      $display("PASS edprx_reg_bank_tb");
    end else begin
      $display("FAIL edprx_reg_bank_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("watchdog");
    $finish;
  end

endmodule

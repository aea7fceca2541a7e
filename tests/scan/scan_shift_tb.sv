`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN = 256;
  localparam int CYCLES = MAX_LENGTH + PATTERN;
  localparam real HALF_PERIOD = 20.0;
  localparam string CLOCK_NAMES [4] = '{"clk_core", "clk_lnka", "clk_lnkb", "clk_reg"};

  logic clock = 1'b0;
  logic [3:0] running = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // one clock per domain, each a copy of the 25 MHz shift clock while it runs
  wire clk_core = clock & running[0];
  wire clk_lnka = clock & running[1];
  wire clk_lnkb = clock & running[2];
  wire clk_reg = clock & running[3];

  wire pix_valid;
  wire pix_sof;
  wire pix_sol;
  wire pix_eol;
  wire pix_eof;
  wire [239:0] pix_data;
  wire reg_ack;
  wire reg_irq;
  wire [31:0] reg_rdata;

  // shift mode: synchronizers bypassed by the reset ports, which stay released
  edprx dut (
    .clk_core(clk_core),
    .clk_lnka(clk_lnka),
    .clk_lnkb(clk_lnkb),
    .clk_reg(clk_reg),
    .rst_core_n(1'b1),
    .rst_lnka_n(1'b1),
    .rst_lnkb_n(1'b1),
    .rst_reg_n(1'b1),
    .lnka_lock(1'b1),
    .lnkb_lock(1'b1),
    .lnka_data(160'd0),
    .lnkb_data(160'd0),
    .pix_ready(1'b0),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD clock = ~clock;

  int length [CHAINS];
  logic driven [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  // a pattern of the chain's own, so that swapped chains are told apart
  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  function automatic int mismatches(int chain, int delay);
    automatic int count = 0;
    for (int n = delay; n < delay + PATTERN; n++) begin
      if (seen[chain][n] !== driven[chain][n - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  // chains 0 to 5 shift on link A, 6 to 11 on link B, 12 to 14 on the core and 15 on the register clock
  function automatic int domain(int chain);
    if (chain <= 5) return 1;
    if (chain <= 11) return 2;
    if (chain <= 14) return 0;
    return 3;
  endfunction

  // shifts a fresh pattern with the given clocks and checks each chain that they move
  task automatic shift(input logic [3:0] clocks, input int cycles, input bit list, inout int failed);
    automatic int checked = 0;
    automatic int wrong = 0;

    @(negedge clock);
    running = clocks;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = scan_out[chain];
        lfsr[chain] = step(lfsr[chain]);
        driven[chain][n] = lfsr[chain][0];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven[chain][n];
      end
    end
    running = '0;

    // each bit must leave exactly length cycles after it entered
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors;
      automatic int found = -1;
      if (!clocks[domain(chain)]) begin
        continue;
      end
      checked++;
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        if (list) begin
          $display("chain %2d on %s: %4d flip-flops, the pattern leaves after exactly %0d cycles", chain,
                   CLOCK_NAMES[domain(chain)], length[chain], length[chain]);
        end
        continue;
      end
      for (int delay = 1; delay <= cycles - PATTERN; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          found = delay;
          break;
        end
      end
      wrong++;
      if (found < 0) begin
        $display("chain %2d on %s: %4d flip-flops, %0d of %0d bits wrong at that length, and no length fits",
                 chain, CLOCK_NAMES[domain(chain)], length[chain], errors, PATTERN);
      end else begin
        $display("chain %2d on %s: %4d flip-flops, but the pattern leaves after %0d cycles", chain,
                 CLOCK_NAMES[domain(chain)], length[chain], found);
      end
    end
    if (!list) begin
      $display("%s alone: %0d of %0d chains shift", CLOCK_NAMES[$clog2(clocks)], checked - wrong, checked);
    end
    failed += wrong;
  endtask

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;
    int cycles;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    if (longest + PATTERN > CYCLES) begin
      $fatal(1, "a chain of %0d exceeds the bench's %0d", longest, MAX_LENGTH);
    end
    cycles = longest + PATTERN;

    // all clocks together, as the mode runs, then each alone to show that its chains need no other
    shift(4'b1111, cycles, 1'b1, failed);
    for (int clock_index = 0; clock_index < 4; clock_index++) begin
      shift(4'(1 << clock_index), cycles, 1'b0, failed);
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d faults", failed);
    end
    $finish;
  end

endmodule

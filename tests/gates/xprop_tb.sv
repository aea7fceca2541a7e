`timescale 1ns/10ps

module xprop_tb;

  localparam real CORE_HALF = 3.125;
  localparam real LINK_HALF = 3.7035;
  localparam real REG_HALF = 10.0;
  localparam int CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_lnka = 1'b0;
  logic clk_lnkb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic lnka_lock = 1'b0;
  logic lnkb_lock = 1'b0;
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = '0;
  logic checking = 1'b0;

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
    .lnka_data(160'd0),
    .lnkb_data(160'd0),
    .pix_ready(1'b1),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // link clocks start out of phase with the core and with each other
  always #CORE_HALF clk_core = ~clk_core;
  initial begin
    #1.1;
    forever #LINK_HALF clk_lnka = ~clk_lnka;
  end
  initial begin
    #2.3;
    forever #LINK_HALF clk_lnkb = ~clk_lnkb;
  end
  always #REG_HALF clk_reg = ~clk_reg;

  int failures = 0;
  int pixel_checks = 0;
  int register_checks = 0;
  int acks = 0;

  task automatic fault(input string text);
    failures++;
    if (failures <= 20) begin
      $display("%t: %s", $realtime, text);
    end
  endtask

  // pixel side, sampled between core edges
  always @(negedge clk_core) begin
    if (checking) begin
      pixel_checks++;
      if ($isunknown({pix_valid, pix_sof, pix_sol, pix_eol, pix_eof})) begin
        fault($sformatf("pixel control unknown: valid %b sof %b sol %b eol %b eof %b",
                        pix_valid, pix_sof, pix_sol, pix_eol, pix_eof));
      end else if (!pix_valid && ({pix_sof, pix_sol, pix_eol, pix_eof} !== 4'b0 || pix_data !== '0)) begin
        fault($sformatf("pixel outputs not zero while pix_valid is low: flags %b, data %h",
                        {pix_sof, pix_sol, pix_eol, pix_eof}, pix_data));
      end
    end
  end

  // register side, sampled between register edges
  always @(negedge clk_reg) begin
    if (checking) begin
      register_checks++;
      if ($isunknown({reg_ack, reg_irq})) begin
        fault($sformatf("register control unknown: ack %b irq %b", reg_ack, reg_irq));
      end else if (!reg_ack && reg_rdata !== '0) begin
        fault($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        fault($sformatf("reg_rdata %h unknown with reg_ack", reg_rdata));
      end
      if (reg_ack === 1'b1) begin
        acks++;
      end
    end
  end

  // one read of an address, held until it is acknowledged
  task automatic read(input logic [7:0] address);
    @(negedge clk_reg);
    reg_addr = address;
    reg_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge clk_reg);
      #0.1;
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);

    // clocks run on the unknown start, then every reset for four register cycles, which covers
    // three cycles of every clock
    repeat (2) @(posedge clk_reg);
    #1.0;
    rst_n = 1'b0;

    // the resets assert asynchronously, so the outputs are low before the next clock edge
    #0.2;
    if ({pix_valid, pix_sof, pix_sol, pix_eol, pix_eof, reg_ack, reg_irq} !== 7'b0 || pix_data !== '0
        || reg_rdata !== '0) begin
      fault($sformatf("outputs not low as the resets assert: pix_valid %b flags %b reg_ack %b reg_irq %b",
                      pix_valid, {pix_sof, pix_sol, pix_eol, pix_eof}, reg_ack, reg_irq));
    end
    #0.8;
    checking = 1'b1;
    repeat (4) @(posedge clk_reg);
    #1.0;
    rst_n = 1'b1;

    // idle with both links down, then up with no symbols
    repeat (CORE_CYCLES / 2) @(posedge clk_core);
    lnka_lock = 1'b1;
    lnkb_lock = 1'b1;
    repeat (CORE_CYCLES / 2) @(posedge clk_core);

    // the register port answers every address with a known word
    for (int address = 0; address < 16; address++) begin
      read(address[7:0]);
    end
    repeat (4) @(posedge clk_reg);

    if (acks != 16) begin
      fault($sformatf("%0d of 16 reads acknowledged", acks));
    end
    if (failures == 0) begin
      $display("xprop: PASS, %0d pixel and %0d register samples, %0d reads", pixel_checks,
               register_checks, acks);
    end else begin
      $error("xprop: FAIL, %0d faults", failures);
    end
    $finish;
  end

endmodule

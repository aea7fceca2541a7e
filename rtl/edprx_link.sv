module edprx_link
  import edprx_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  lock,
  input  logic [159:0]          data_in,
  input  logic                  req,
  output logic                  ack,
  input  logic [LINK_CTL_W-1:0] ctl_in,
  output logic [LINK_STS_W-1:0] sts_held,
  output logic                  mem_clk,
  output logic [4:0]            mem_wr_en,
  output logic [39:0]           mem_wr_addr,
  output logic [143:0]          mem_wr_data,
  output logic [8:0]            wr_gray,
  output logic                  live,
  output logic                  hold,
  input  logic [8:0]            rd_gray,
  input  logic                  clear,
  input  logic                  realign
);

  logic                  root_rst_n;
  logic                  domain_rst_n;
  logic                  gate_enable;
  logic                  gclk;
  logic                  clear_seen;
  logic [LINK_CTL_W-1:0] ctl;
  logic                  ctl_valid;
  logic                  counter_clear;
  logic                  sts_taken;
  logic                  restart_flag;
  logic [LINK_STS_W-1:0] sts_live;
  logic                  word_valid;
  logic [127:0]          word_data;
  logic [15:0]           word_marker;
  logic                  ready;
  logic [4:0]            code_errors;
  logic [2:0]            vote_errors;
  logic                  restart;
  logic                  overflow;
  logic [15:0]           code_count;
  logic [15:0]           vote_count;
  logic [15:0]           restart_count;
  logic [15:0]           overflow_count;

  // root part
  edprx_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (root_rst_n)
  );

  edprx_link_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (root_rst_n),
    .scan_mode    (scan_mode),
    .lock         (lock),
    .ctl_valid    (ctl_valid),
    .clear        (clear),
    .clear_seen   (clear_seen),
    .gate_enable  (gate_enable),
    .domain_rst_n (domain_rst_n)
  );

  edprx_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  edprx_reg_channel_dst #(
    .CTL_W (LINK_CTL_W),
    .STS_W (LINK_STS_W)
  ) u_channel (
    .clk       (clk),
    .rst_n     (root_rst_n),
    .req       (req),
    .ack       (ack),
    .ctl_in    (ctl_in),
    .ctl       (ctl),
    .ctl_valid (ctl_valid),
    .clear     (counter_clear),
    .sts_live  (sts_live),
    .sts_held  (sts_held),
    .taken     (sts_taken)
  );

  // gated part
  edprx_link_rx #(
    .DEPTH (DEPTH)
  ) u_rx (
    .clk         (gclk),
    .rst_n       (domain_rst_n),
    .scan_mode   (scan_mode),
    .data_in     (data_in),
    .invert      (ctl[LINK_CTL_INVERT +: 4]),
    .scramble    (ctl[LINK_CTL_SCRAMBLE]),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .ready       (ready),
    .code_errors (code_errors),
    .vote_errors (vote_errors),
    .restart     (restart)
  );

  edprx_buf_write u_write (
    .clk         (gclk),
    .rst_n       (domain_rst_n),
    .clear_seen  (clear_seen),
    .realign     (realign),
    .rd_gray     (rd_gray),
    .ready       (ready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .wr_gray     (wr_gray),
    .live        (live),
    .hold        (hold),
    .overflow    (overflow)
  );

  // link counters
  // they run on the root clock, so a clear arrives while the gate is
  // closed, and their steps come from gated registers that are reset
  // whenever the gate is closed
  edprx_counter #(.W(16), .STEP_W(5)) u_code_count (
    .clk   (clk),
    .rst_n (root_rst_n),
    .clear (counter_clear),
    .step  (code_errors),
    .value (code_count)
  );

  edprx_counter #(.W(16), .STEP_W(3)) u_vote_count (
    .clk   (clk),
    .rst_n (root_rst_n),
    .clear (counter_clear),
    .step  (vote_errors),
    .value (vote_count)
  );

  edprx_counter #(.W(16), .STEP_W(1)) u_restart_count (
    .clk   (clk),
    .rst_n (root_rst_n),
    .clear (counter_clear),
    .step  (restart),
    .value (restart_count)
  );

  edprx_counter #(.W(16), .STEP_W(1)) u_overflow_count (
    .clk   (clk),
    .rst_n (root_rst_n),
    .clear (counter_clear),
    .step  (overflow),
    .value (overflow_count)
  );

  // restart flag
  // held until a channel round takes it, so that a restart is reported once
  // whatever a clear or a saturated count does to the restart count
  always_ff @(posedge clk or negedge root_rst_n) begin
    if (!root_rst_n) begin
      restart_flag <= 1'b0;
    end else begin
      restart_flag <= restart || restart_flag && !sts_taken;
    end
  end

  assign sts_live = {restart_flag, overflow_count, restart_count, vote_count, code_count, ready};

  assign mem_clk = gclk;

endmodule

module edprx
  import edprx_pkg::*;
#(
  parameter int LANE_FIFO_DEPTH = 47
) (
  input  logic         clk_lnka,
  input  logic         rst_lnka_n,
  input  logic         lnka_lock,
  input  logic [159:0] lnka_data,
  input  logic         clk_lnkb,
  input  logic         rst_lnkb_n,
  input  logic         lnkb_lock,
  input  logic [159:0] lnkb_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [239:0] pix_data,
  output logic         pix_sof,
  output logic         pix_sol,
  output logic         pix_eol,
  output logic         pix_eof,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan ports are connected by scan insertion
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  output logic [15:0]  scan_out
);

  logic                  core_rst_n;
  logic                  reg_rst_n;

  logic                  linka_req;
  logic                  linka_ack;
  logic [LINK_CTL_W-1:0] linka_ctl;
  logic [LINK_STS_W-1:0] linka_sts;
  logic                  linkb_req;
  logic                  linkb_ack;
  logic [LINK_CTL_W-1:0] linkb_ctl;
  logic [LINK_STS_W-1:0] linkb_sts;
  logic                  core_req;
  logic                  core_ack;
  logic [CORE_CTL_W-1:0] core_ctl_in;
  logic [CORE_STS_W-1:0] core_sts;
  logic [CORE_CTL_W-1:0] core_ctl;
  logic                  core_ctl_valid;
  logic                  core_clear;
  logic [CORE_STS_W-1:0] core_sts_live;

  logic                  mem_clk_a;
  logic [4:0]            mem_wr_en_a;
  logic [39:0]           mem_wr_addr_a;
  logic [143:0]          mem_wr_data_a;
  logic [8:0]            wr_gray_a;
  logic                  live_a;
  logic                  hold_a;
  logic [8:0]            rd_gray_a;
  logic                  clear_a;
  logic                  mem_clk_b;
  logic [4:0]            mem_wr_en_b;
  logic [39:0]           mem_wr_addr_b;
  logic [143:0]          mem_wr_data_b;
  logic [8:0]            wr_gray_b;
  logic                  live_b;
  logic                  hold_b;
  logic [8:0]            rd_gray_b;
  logic                  clear_b;
  logic [1:0]            realign;

  logic [9:0]            mem_rd_en;
  logic [79:0]           mem_rd_addr;
  logic [127:0]          mem_rd_data_a;
  logic [15:0]           mem_rd_marker_a;
  logic [127:0]          mem_rd_data_b;
  logic [15:0]           mem_rd_marker_b;

  logic                  wf_push;
  logic [255:0]          wf_data;
  logic [15:0]           wf_marker;
  logic                  wf_pop;
  logic                  flush;
  logic                  word_valid;
  logic [271:0]          word_data;
  logic                  room;
  logic                  beat_valid;
  logic [239:0]          beat_data;
  logic                  beat_sof;
  logic                  beat_sol;
  logic                  beat_eol;
  logic                  beat_eof;

  logic                  run;
  logic                  realign_step;
  logic                  mismatch_step;
  logic [15:0]           realign_count;
  logic [15:0]           mismatch_count;
  logic [15:0]           frames;
  logic [15:0]           crc_r;
  logic [15:0]           crc_g;
  logic [15:0]           crc_b;

  // reset synchronizers
  edprx_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  edprx_reset_sync u_reg_rst_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  // links
  edprx_link #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_link_a (
    .clk         (clk_lnka),
    .rst_n       (rst_lnka_n),
    .scan_mode   (scan_mode),
    .lock        (lnka_lock),
    .data_in     (lnka_data),
    .req         (linka_req),
    .ack         (linka_ack),
    .ctl_in      (linka_ctl),
    .sts_held    (linka_sts),
    .mem_clk     (mem_clk_a),
    .mem_wr_en   (mem_wr_en_a),
    .mem_wr_addr (mem_wr_addr_a),
    .mem_wr_data (mem_wr_data_a),
    .wr_gray     (wr_gray_a),
    .live        (live_a),
    .hold        (hold_a),
    .rd_gray     (rd_gray_a),
    .clear       (clear_a),
    .realign     (realign[0])
  );

  edprx_link #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_link_b (
    .clk         (clk_lnkb),
    .rst_n       (rst_lnkb_n),
    .scan_mode   (scan_mode),
    .lock        (lnkb_lock),
    .data_in     (lnkb_data),
    .req         (linkb_req),
    .ack         (linkb_ack),
    .ctl_in      (linkb_ctl),
    .sts_held    (linkb_sts),
    .mem_clk     (mem_clk_b),
    .mem_wr_en   (mem_wr_en_b),
    .mem_wr_addr (mem_wr_addr_b),
    .mem_wr_data (mem_wr_data_b),
    .wr_gray     (wr_gray_b),
    .live        (live_b),
    .hold        (hold_b),
    .rd_gray     (rd_gray_b),
    .clear       (clear_b),
    .realign     (realign[1])
  );

  // deskew buffer banks
  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    edprx_sram_256x32 u_bank_a (
      .wr_clk  (mem_clk_a),
      .wr_en   (mem_wr_en_a[lane]),
      .wr_addr (mem_wr_addr_a[8*lane +: 8]),
      .wr_data (mem_wr_data_a[32*lane +: 32]),
      .rd_clk  (clk_core),
      .rd_en   (mem_rd_en[lane]),
      .rd_addr (mem_rd_addr[8*lane +: 8]),
      .rd_data (mem_rd_data_a[32*lane +: 32])
    );

    edprx_sram_256x32 u_bank_b (
      .wr_clk  (mem_clk_b),
      .wr_en   (mem_wr_en_b[lane]),
      .wr_addr (mem_wr_addr_b[8*lane +: 8]),
      .wr_data (mem_wr_data_b[32*lane +: 32]),
      .rd_clk  (clk_core),
      .rd_en   (mem_rd_en[5+lane]),
      .rd_addr (mem_rd_addr[40+8*lane +: 8]),
      .rd_data (mem_rd_data_b[32*lane +: 32])
    );
  end

  edprx_sram_256x16 u_marker_a (
    .wr_clk  (mem_clk_a),
    .wr_en   (mem_wr_en_a[4]),
    .wr_addr (mem_wr_addr_a[39:32]),
    .wr_data (mem_wr_data_a[143:128]),
    .rd_clk  (clk_core),
    .rd_en   (mem_rd_en[4]),
    .rd_addr (mem_rd_addr[39:32]),
    .rd_data (mem_rd_marker_a)
  );

  edprx_sram_256x16 u_marker_b (
    .wr_clk  (mem_clk_b),
    .wr_en   (mem_wr_en_b[4]),
    .wr_addr (mem_wr_addr_b[39:32]),
    .wr_data (mem_wr_data_b[143:128]),
    .rd_clk  (clk_core),
    .rd_en   (mem_rd_en[9]),
    .rd_addr (mem_rd_addr[79:72]),
    .rd_data (mem_rd_marker_b)
  );

  // core read side
  edprx_buf_read u_read (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ctl_valid       (core_ctl_valid),
    .enable          (core_ctl[CORE_CTL_ENABLE]),
    .skew            (core_ctl[CORE_CTL_SKEW +: 8]),
    .live_a          (live_a),
    .hold_a          (hold_a),
    .wr_gray_a       (wr_gray_a),
    .clear_a         (clear_a),
    .rd_gray_a       (rd_gray_a),
    .live_b          (live_b),
    .hold_b          (hold_b),
    .wr_gray_b       (wr_gray_b),
    .clear_b         (clear_b),
    .rd_gray_b       (rd_gray_b),
    .realign         (realign),
    .mem_rd_en       (mem_rd_en),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_data_a   (mem_rd_data_a),
    .mem_rd_marker_a (mem_rd_marker_a),
    .mem_rd_data_b   (mem_rd_data_b),
    .mem_rd_marker_b (mem_rd_marker_b),
    .wf_push         (wf_push),
    .wf_data         (wf_data),
    .wf_marker       (wf_marker),
    .flush           (flush),
    .wf_pop          (wf_pop),
    .run             (run),
    .realign_step    (realign_step),
    .mismatch_step   (mismatch_step)
  );

  // output path
  edprx_word_fifo u_word_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .flush      (flush),
    .push       (wf_push),
    .push_data  ({wf_marker, wf_data}),
    .word_valid (word_valid),
    .word_data  (word_data),
    .pop        (wf_pop)
  );

  edprx_gearbox u_gearbox (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flush      (flush),
    .format     (core_ctl[CORE_CTL_FORMAT]),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (wf_pop),
    .room       (room),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_sof),
    .beat_sol   (beat_sol),
    .beat_eol   (beat_eol),
    .beat_eof   (beat_eof)
  );

  edprx_output u_output (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_sof),
    .beat_sol   (beat_sol),
    .beat_eol   (beat_eol),
    .beat_eof   (beat_eof),
    .room       (room),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .pix_eol    (pix_eol),
    .pix_eof    (pix_eof)
  );

  edprx_frame_crc u_frame_crc (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .format     (core_ctl[CORE_CTL_FORMAT]),
    .clear      (core_clear),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_sof   (beat_sof),
    .beat_eof   (beat_eof),
    .crc_r      (crc_r),
    .crc_g      (crc_g),
    .crc_b      (crc_b),
    .frames     (frames)
  );

  // core status
  edprx_counter #(.W(16), .STEP_W(1)) u_realign_count (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .clear (core_clear),
    .step  (realign_step),
    .value (realign_count)
  );

  edprx_counter #(.W(16), .STEP_W(1)) u_mismatch_count (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .clear (core_clear),
    .step  (mismatch_step),
    .value (mismatch_count)
  );

  assign core_sts_live = {crc_b, crc_g, crc_r, frames, mismatch_count, realign_count, run};

  edprx_reg_channel_dst #(
    .CTL_W (CORE_CTL_W),
    .STS_W (CORE_STS_W)
  ) u_core_channel (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .req       (core_req),
    .ack       (core_ack),
    .ctl_in    (core_ctl_in),
    .ctl       (core_ctl),
    .ctl_valid (core_ctl_valid),
    .clear     (core_clear),
    .sts_live  (core_sts_live),
    .sts_held  (core_sts),
    // the core's status word carries no event flag
    /* verilator lint_off PINCONNECTEMPTY */
    .taken     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // registers
  edprx_reg_bank u_reg_bank (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .lock_a    (lnka_lock),
    .lock_b    (lnkb_lock),
    .core_req  (core_req),
    .core_ack  (core_ack),
    .core_ctl  (core_ctl_in),
    .core_sts  (core_sts),
    .linka_req (linka_req),
    .linka_ack (linka_ack),
    .linka_ctl (linka_ctl),
    .linka_sts (linka_sts),
    .linkb_req (linkb_req),
    .linkb_ack (linkb_ack),
    .linkb_ctl (linkb_ctl),
    .linkb_sts (linkb_sts)
  );

  assign scan_out = '0;

endmodule

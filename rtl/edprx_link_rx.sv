module edprx_link_rx #(
  parameter int DEPTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  // open in functional use, as in the aligner
  input  logic         scan_mode = 1'b0,
  input  logic [159:0] data_in,
  input  logic [3:0]   invert,
  input  logic         scramble,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [15:0]  word_marker,
  output logic         ready,
  output logic [4:0]   code_errors,
  output logic [2:0]   vote_errors,
  output logic         restart
);

  logic [159:0] lane_sym;
  logic [3:0]   lane_locked;
  logic [3:0]   lane_scr_ready;
  logic [2:0]   lane_errors [4];
  logic [159:0] aligned_sym;
  logic         aligned_valid;
  logic         aligned_ready;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    edprx_lane_rx u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .data_in   (data_in[40 * l +: 40]),
      .invert    (invert[l]),
      .scramble  (scramble),
      .sym       (lane_sym[40 * l +: 40]),
      .locked    (lane_locked[l]),
      .scr_ready (lane_scr_ready[l]),
      .err_count (lane_errors[l])
    );
  end

  edprx_lane_align #(
    .DEPTH (DEPTH)
  ) u_align (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .sym_in    (lane_sym),
    .locked    (lane_locked),
    .scr_ready (lane_scr_ready),
    .sym_out   (aligned_sym),
    .sym_valid (aligned_valid),
    .ready     (aligned_ready),
    .restart   (restart)
  );

  edprx_unpack u_unpack (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym         (aligned_sym),
    .sym_valid   (aligned_valid),
    .sym_ready   (aligned_ready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_marker (word_marker),
    .vote_errors (vote_errors),
    .ready       (ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_errors <= '0;
    end else begin
      code_errors <= 5'(lane_errors[0]) + 5'(lane_errors[1]) + 5'(lane_errors[2]) + 5'(lane_errors[3]);
    end
  end

endmodule

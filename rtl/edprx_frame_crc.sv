module edprx_frame_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         format,
  input  logic         clear,
  input  logic         beat_valid,
  input  logic [239:0] beat_data,
  input  logic         beat_sof,
  input  logic         beat_eof,
  output logic [15:0]  crc_r,
  output logic [15:0]  crc_g,
  output logic [15:0]  crc_b,
  output logic [15:0]  frames
);

  localparam int PIXELS = 8;

  logic [15:0] running [3];
  logic [15:0] start [3];
  logic [15:0] next [3];

  // color 0 is red, in the top bits of each 30-bit pixel
  for (genvar color = 0; color < 3; color++) begin : g_color
    localparam int TOP = 29 - 10 * color;

    logic [10*PIXELS-1:0] stream_30;
    logic [8*PIXELS-1:0]  stream_24;
    logic [15:0]          next_30;
    logic [15:0]          next_24;

    // pixel 0 goes first, so it takes the top of the stream
    for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
      assign stream_30[10*(PIXELS-1-pixel) +: 10] = beat_data[30*pixel + TOP -: 10];
      assign stream_24[8*(PIXELS-1-pixel) +: 8] = beat_data[30*pixel + TOP -: 8];
    end

    assign start[color] = beat_sof ? 16'd0 : running[color];

    edprx_crc_update #(.BITS(10 * PIXELS)) u_update_30 (
      .state(start[color]),
      .data (stream_30),
      .next (next_30)
    );

    edprx_crc_update #(.BITS(8 * PIXELS)) u_update_24 (
      .state(start[color]),
      .data (stream_24),
      .next (next_24)
    );

    assign next[color] = format ? next_30 : next_24;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[color] <= '0;
      end else if (beat_valid) begin
        running[color] <= next[color];
      end
    end
  end

  // frame results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_r <= '0;
      crc_g <= '0;
      crc_b <= '0;
    end else if (beat_valid && beat_eof) begin
      crc_r <= next[0];
      crc_g <= next[1];
      crc_b <= next[2];
    end
  end

  edprx_counter #(.W(16), .STEP_W(1)) u_frames (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(clear),
    .step (beat_valid && beat_eof),
    .value(frames)
  );

endmodule

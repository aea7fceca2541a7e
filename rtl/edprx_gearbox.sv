module edprx_gearbox
  import edprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         format,
  input  logic         word_valid,
  input  logic [271:0] word_data,
  output logic         word_pop,
  input  logic         room,
  output logic         beat_valid,
  output logic [239:0] beat_data,
  output logic         beat_sof,
  output logic         beat_sol,
  output logic         beat_eol,
  output logic         beat_eof
);

  localparam int LANES = 8;
  localparam int HOLD_W = 60;

  logic [HOLD_W-1:0] hold [LANES];
  logic [5:0]        count;
  logic              start_line;
  logic              start_frame;
  logic              end_line;
  logic              end_frame;

  logic [15:0] marker;
  logic [5:0]  pixel_bits;
  logic [5:0]  two_pixel_bits;
  logic [2:0]  last_bytes;
  logic [5:0]  word_bits;
  logic        take;
  logic        restart;
  logic [5:0]  base_count;
  logic [5:0]  window_count;
  logic        line_ending;
  logic        frame_ending;
  logic        line_first;
  logic        frame_first;
  logic        beat;
  logic        last_beat;
  logic        short_line;
  logic        hold_empty;

  logic [63:0]  window [LANES];
  logic [239:0] pixels;

  assign marker = word_data[271:256];
  assign pixel_bits = format ? 6'd30 : 6'd24;
  assign two_pixel_bits = format ? 6'd60 : 6'd48;

  // word intake
  assign take = word_valid && !flush && !end_line && count < pixel_bits;
  assign word_pop = take;

  assign last_bytes = {1'b0, marker[MARK_LAST_BYTES +: 2]} + 3'd1;
  assign word_bits = marker[MARK_LINE_END] ? {last_bytes, 3'b000} : 6'd32;

  // a line start drops any residual of a line that lost its end, which keeps
  // every line on a pixel boundary
  assign restart = take && marker[MARK_LINE_START];
  assign base_count = restart ? 6'd0 : count;
  assign window_count = base_count + (take ? word_bits : 6'd0);
  assign hold_empty = restart || count == 6'd0;

  // line state seen by this cycle's beat
  assign line_ending = end_line || (take && marker[MARK_LINE_END]);
  assign frame_ending = end_frame || (take && marker[MARK_FRAME_END]);
  assign line_first = start_line || restart;
  assign frame_first = restart ? marker[MARK_FRAME_START] : start_frame;

  assign beat = room && !flush && window_count >= pixel_bits;
  assign last_beat = line_ending && window_count < two_pixel_bits;
  assign short_line = line_ending && window_count < pixel_bits;

  // per-lane window and pixel
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] held;
    logic [63:0] shifted;

    assign held = hold_empty ? 64'd0 : {hold[lane], 4'b0000};
    assign shifted = take ? {word_data[32*lane +: 32], 32'd0} >> base_count[4:0] : 64'd0;
    assign window[lane] = held | shifted;

    assign pixels[30*lane +: 30] = format ? window[lane][63:34] :
                                   {window[lane][63:56], 2'b00, window[lane][55:48], 2'b00, window[lane][47:40], 2'b00};

    always_ff @(posedge clk) begin
      if (!beat) begin
        hold[lane] <= window[lane][63:4];
      end else if (format) begin
        hold[lane] <= {window[lane][33:0], 26'd0};
      end else begin
        hold[lane] <= {window[lane][39:0], 20'd0};
      end
    end
  end

  // bit count and line flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      start_line <= 1'b0;
      start_frame <= 1'b0;
      end_line <= 1'b0;
      end_frame <= 1'b0;
    end else if (flush) begin
      count <= '0;
      start_line <= 1'b0;
      start_frame <= 1'b0;
      end_line <= 1'b0;
      end_frame <= 1'b0;
    end else if (beat && last_beat || !beat && short_line) begin
      count <= '0;
      start_line <= 1'b0;
      start_frame <= 1'b0;
      end_line <= 1'b0;
      end_frame <= 1'b0;
    end else begin
      count <= beat ? window_count - pixel_bits : window_count;
      start_line <= line_first && !beat;
      start_frame <= frame_first && !beat;
      end_line <= line_ending;
      end_frame <= frame_ending;
    end
  end

  // beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_sol <= 1'b0;
      beat_eol <= 1'b0;
      beat_eof <= 1'b0;
    end else begin
      beat_valid <= beat;
      beat_sof <= beat && line_first && frame_first;
      beat_sol <= beat && line_first;
      beat_eol <= beat && last_beat;
      beat_eof <= beat && last_beat && frame_ending;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      beat_data <= pixels;
    end
  end

  // the reset only disables the checks below
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) window_count <= 6'(HOLD_W));
  /* verilator lint_on SYNCASYNCNET */

endmodule

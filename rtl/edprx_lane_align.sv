module edprx_lane_align
  import edprx_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] sym_in,
  input  logic [3:0]   locked,
  input  logic [3:0]   scr_ready,
  output logic [159:0] sym_out,
  output logic         sym_valid,
  output logic         ready,
  output logic         restart
);

  // sym_out is the last of the DEPTH entries, so the lines hold DEPTH - 1
  localparam int LENGTH = DEPTH - 1;
  localparam int COUNT_W = $clog2(LENGTH);

  logic [39:0]        delay_q [4][LENGTH];
  logic [COUNT_W-1:0] count_q [4];
  logic [3:0]         started_q;
  logic [3:0]         marker_in;
  logic [39:0]        read_data [4];
  logic [3:0]         marker_out;
  logic [3:0]         error_out;
  logic               reading;
  logic               all_locked;
  logic               overflow;
  logic               mismatch;
  logic               lost_lock;
  logic               restart_now;

  function automatic logic is_marker(input logic [9:0] symbol);
    return symbol[SYM_CTRL] && (symbol[SYM_BYTE +: 8] == SYM_BS || symbol[SYM_BYTE +: 8] == SYM_SR);
  endfunction

  // lane delay lines shift every cycle, each lane is read at its own tap
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      delay_q[l][0] <= sym_in[40 * l +: 40];
      for (int e = 1; e < LENGTH; e++) begin
        delay_q[l][e] <= delay_q[l][e - 1];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      marker_in[l] = is_marker(sym_in[40 * l +: 10]);
      read_data[l] = delay_q[l][0];
      for (int e = 1; e < LENGTH; e++) begin
        if (count_q[l] == COUNT_W'(e)) begin
          read_data[l] = delay_q[l][e];
        end
      end
      marker_out[l] = is_marker(read_data[l][9:0]);
      error_out[l] = read_data[l][SYM_ERR];
    end
  end

  // restart conditions
  assign all_locked = &locked;
  assign reading = &started_q;
  assign lost_lock = (|started_q) && !all_locked;

  always_comb begin
    overflow = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (started_q[l] && !reading && count_q[l] == COUNT_W'(LENGTH - 1)) begin
        overflow = 1'b1;
      end
    end
  end

  // a lane whose slot 0 carries a code error can be either, so it breaks no read
  assign mismatch = reading && (|marker_out) && !(&(marker_out | error_out));
  assign restart_now = overflow || mismatch || lost_lock;

  // lane start and tap counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= '0;
      for (int l = 0; l < 4; l++) begin
        count_q[l] <= '0;
      end
    end else if (restart_now) begin
      started_q <= '0;
    end else if (!reading) begin
      for (int l = 0; l < 4; l++) begin
        if (started_q[l]) begin
          count_q[l] <= count_q[l] + 1'b1;
        end else if (marker_in[l] && all_locked) begin
          started_q[l] <= 1'b1;
          count_q[l] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      sym_out[40 * l +: 40] <= read_data[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      ready <= 1'b0;
      restart <= 1'b0;
    end else begin
      sym_valid <= reading && !restart_now;
      ready <= reading && !restart_now && all_locked && (&scr_ready);
      restart <= restart_now;
    end
  end

endmodule

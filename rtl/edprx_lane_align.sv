module edprx_lane_align
  import edprx_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  // open in functional use, where the entry gates follow their enables
  input  logic         scan_mode = 1'b0,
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
  // ages reach twice the deepest tap before they saturate
  localparam int AGE_W = COUNT_W + 1;

  logic [159:0]       entry_q [LENGTH];
  logic [COUNT_W-1:0] write_q;
  logic [COUNT_W-1:0] write_next;
  logic [LENGTH-1:0]  enable_q;
  logic [LENGTH-1:0]  read_q [4];
  logic [AGE_W:0]     back [4];
  logic [LENGTH-1:0]  read_start [4];
  logic [COUNT_W-1:0] count_q [4];
  logic [AGE_W-1:0]   age_q [4];
  logic [AGE_W-1:0]   interval_q [4];
  logic [3:0]         seen_q;
  logic [3:0]         marker_ready_q;
  logic [3:0]         read_ready_q;
  logic               reading_q;
  logic [3:0]         marker_in;
  logic [AGE_W-1:0]   age [4];
  logic [AGE_W-1:0]   current [4];
  logic [3:0]         below_current [4];
  logic [3:0]         below_interval [4];
  logic [3:0]         reachable;
  logic               near;
  logic [3:0]         closes;
  logic [39:0]        read_data [4];
  logic [3:0]         marker_out;
  logic [3:0]         error_out;
  logic [3:0]         restart_out;
  logic [3:0]         lane_ready;
  logic               all_locked;
  logic               start;
  logic               mismatch;
  logic               lost_lock;
  logic               restart_now;

  function automatic logic is_marker(input logic [9:0] symbol);
    return symbol[SYM_CTRL] && (symbol[SYM_BYTE +: 8] == SYM_BS || symbol[SYM_BYTE +: 8] == SYM_SR);
  endfunction

  function automatic logic is_restart(input logic [9:0] symbol);
    return symbol[SYM_CTRL] && (symbol[SYM_BYTE +: 8] == SYM_SR);
  endfunction

  // write pointer and entry enables
  // enable_q is the one-hot of write_q, registered from the next value so that each entry's
  // clock gate takes its enable straight from a flip-flop
  assign write_next = (write_q == COUNT_W'(LENGTH - 1)) ? '0 : write_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      enable_q <= LENGTH'(1);
    end else begin
      write_q <= write_next;
      for (int e = 0; e < LENGTH; e++) begin
        enable_q[e] <= write_next == COUNT_W'(e);
      end
    end
  end

  // circular entries, one clock gate each
  for (genvar e = 0; e < LENGTH; e++) begin : g_entry
    logic         entry_clk;
    logic [159:0] data_q;

    edprx_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_q[e]),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= sym_in;
    end

    assign entry_q[e] = data_q;
  end

  // Each lane reads the entry written count_q + 1 cycles ago, which holds what a shifting line
  // would hold at tap count_q. The one-hot read position rotates with the write pointer, so only
  // two select lines change a cycle, and a group close loads it from the write pointer less the
  // new tap.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      back[l] = (AGE_W + 1)'(write_q) - (AGE_W + 1)'(age[l]);
      if (back[l][AGE_W]) begin
        back[l] = back[l] + (AGE_W + 1)'(LENGTH);
      end
      for (int e = 0; e < LENGTH; e++) begin
        read_start[l][e] = back[l] == (AGE_W + 1)'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        read_q[l] <= LENGTH'(1) << (LENGTH - 1);
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!restart_now && start) begin
          read_q[l] <= read_start[l];
        end else begin
          read_q[l] <= {read_q[l][LENGTH-2:0], read_q[l][LENGTH-1]};
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      marker_in[l] = is_marker(sym_in[40 * l +: 10]);
      read_data[l] = '0;
      for (int e = 0; e < LENGTH; e++) begin
        read_data[l] = read_data[l] | ({40{read_q[l][e]}} & entry_q[e][40 * l +: 40]);
      end
      marker_out[l] = is_marker(read_data[l][9:0]);
      restart_out[l] = is_restart(read_data[l][9:0]);
      error_out[l] = read_data[l][SYM_ERR];
    end
  end

  // cycles since each locked lane's last marker, and between its last two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= '0;
      marker_ready_q <= '0;
      for (int l = 0; l < 4; l++) begin
        age_q[l] <= '0;
        interval_q[l] <= '1;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!locked[l]) begin
          seen_q[l] <= 1'b0;
          marker_ready_q[l] <= 1'b0;
          age_q[l] <= '0;
          interval_q[l] <= '1;
        end else if (marker_in[l]) begin
          seen_q[l] <= 1'b1;
          marker_ready_q[l] <= scr_ready[l];
          age_q[l] <= AGE_W'(1);
          interval_q[l] <= seen_q[l] ? age_q[l] : '1;
        end else if (age_q[l] != '1) begin
          age_q[l] <= age_q[l] + 1'b1;
        end
      end
    end
  end

  // A marker closes a group when every lane's last marker is within reach of the taps and
  // nearer than half the shortest marker interval of any lane. A lane that missed a marker has
  // a long interval of its own, and only the other lanes' intervals keep it from closing a line
  // early. The ages are compared with each interval instead of their minimum to keep the
  // comparators on register outputs, and the marker decode only selects their results.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      current[k] = seen_q[k] ? age_q[k] : '1;
    end
    for (int m = 0; m < 4; m++) begin
      age[m] = marker_in[m] ? '0 : age_q[m];
      reachable[m] = (marker_in[m] || seen_q[m]) && (age[m] < AGE_W'(LENGTH));
      for (int k = 0; k < 4; k++) begin
        below_current[m][k] = {age_q[m], 1'b0} < {1'b0, current[k]};
        below_interval[m][k] = {age_q[m], 1'b0} < {1'b0, interval_q[k]};
      end
    end

    near = 1'b1;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        if (!marker_in[m] && !(marker_in[k] ? below_current[m][k] : below_interval[m][k])) begin
          near = 1'b0;
        end
      end
    end

    for (int l = 0; l < 4; l++) begin
      closes[l] = marker_in[l] && seen_q[l];
    end
  end

  assign all_locked = &locked;
  assign start = !reading_q && all_locked && (&reachable) && near && (|closes);

  // restart conditions
  assign lost_lock = reading_q && !all_locked;

  // a lane whose slot 0 carries a code error can be either, so it breaks no read
  assign mismatch = reading_q && (|marker_out) && !(&(marker_out | error_out));
  assign restart_now = mismatch || lost_lock;

  // taps are the lanes' ages when the group closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        count_q[l] <= '0;
      end
    end else if (restart_now) begin
      reading_q <= 1'b0;
    end else if (start) begin
      reading_q <= 1'b1;
      for (int l = 0; l < 4; l++) begin
        count_q[l] <= COUNT_W'(age[l]);
      end
    end
  end

  // Readiness of the symbols that each lane reads. A descrambler becomes ready at an SR, which
  // is a marker itself, so a lane's reads are ready from its first read on if the marker at its
  // tap was, and otherwise from the first SR that it reads. A loss of readiness is a loss of lock,
  // which restarts the aligner.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_ready[l] = read_ready_q[l] || restart_out[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!reading_q) begin
          read_ready_q[l] <= marker_in[l] ? scr_ready[l] : marker_ready_q[l];
        end else begin
          read_ready_q[l] <= lane_ready[l];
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
      sym_valid <= reading_q && !restart_now;
      ready <= reading_q && !restart_now && (&lane_ready);
      restart <= restart_now;
    end
  end

endmodule

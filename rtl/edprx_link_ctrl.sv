module edprx_link_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic lock,
  input  logic ctl_valid,
  input  logic clear,
  output logic clear_seen,
  output logic gate_enable,
  output logic domain_rst_n
);

  typedef enum logic [1:0] {
    OFF,
    WAIT,
    OPEN,
    RUN
  } state_t;

  state_t     state_q;
  state_t     state_d;
  logic       lock_seen;
  logic [3:0] count_q;
  logic       count_done;
  logic       gate_open_q;
  logic       domain_rst_n_q;

  // lock and clear synchronizers
  edprx_sync #(.W(1)) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lock),
    .q     (lock_seen)
  );

  edprx_sync #(.W(1)) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear),
    .q     (clear_seen)
  );

  // sequence
  assign count_done = (state_q == WAIT) ? (count_q == 4'd15) : (count_q == 4'd7);

  always_comb begin
    state_d = state_q;
    if (!lock_seen) begin
      state_d = OFF;
    end else begin
      case (state_q)
        OFF: state_d = WAIT;
        WAIT: begin
          if (count_done) begin
            state_d = OPEN;
          end
        end
        OPEN: begin
          if (count_done && ctl_valid && clear_seen) begin
            state_d = RUN;
          end
        end
        default: state_d = RUN;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      gate_open_q <= 1'b0;
      domain_rst_n_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (state_d != state_q) begin
        count_q <= '0;
      end else if (!count_done) begin
        count_q <= count_q + 4'd1;
      end
      gate_open_q <= (state_d == OPEN) || (state_d == RUN);
      domain_rst_n_q <= (state_q == RUN) && lock_seen;
    end
  end

  // the gate latch sees only register outputs, and the domain reset
  // follows one edge after the enable falls
  assign gate_enable = lock_seen && gate_open_q;

  assign domain_rst_n = scan_mode ? rst_n : domain_rst_n_q;

endmodule

module edprx_reg_channel_src #(
  parameter int CTL_W = 11,
  parameter int STS_W = 97,
  parameter int COMPARE_W = STS_W
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [CTL_W-1:0] ctl,
  output logic             req,
  input  logic             ack,
  output logic [CTL_W-1:0] ctl_held,
  input  logic [STS_W-1:0] sts_in,
  output logic [STS_W-1:0] sts,
  output logic             sts_update,
  output logic             round_end,
  output logic             copied
);

  logic       ack_seen;
  logic [1:0] settle;
  logic       start;
  logic       finish;

  edprx_sync #(.W(1)) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  // the synchronizer reads low for two cycles after a reset even while the far
  // end still holds ack, and no round may start before it shows the real level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign start = settle[1] && !req && !ack_seen;
  assign finish = req && ack_seen;

  // four-phase round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      copied <= 1'b0;
      sts_update <= 1'b0;
      round_end <= 1'b0;
      sts <= '0;
    end else begin
      sts_update <= 1'b0;
      round_end <= finish;
      if (start) begin
        req <= 1'b1;
      end
      if (finish) begin
        req <= 1'b0;
        copied <= 1'b1;
        sts <= sts_in;
        sts_update <= sts_in[COMPARE_W-1:0] != sts[COMPARE_W-1:0];
      end
    end
  end

  // no reset here, because the far end may still be loading the word when a
  // register reset arrives
  always_ff @(posedge clk) begin
    if (start) begin
      ctl_held <= ctl;
    end
  end

endmodule

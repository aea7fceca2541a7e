module edprx_reg_channel_dst #(
  parameter int CTL_W = 11,
  parameter int STS_W = 97
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  output logic             ack,
  input  logic [CTL_W-1:0] ctl_in,
  output logic [CTL_W-1:0] ctl,
  output logic             ctl_valid,
  output logic             clear,
  input  logic [STS_W-1:0] sts_live,
  output logic [STS_W-1:0] sts_held,
  output logic             taken
);

  // the clear bit is the top bit of every control word
  localparam int CLEAR_BIT = CTL_W - 1;

  logic req_seen;
  logic load;

  edprx_sync #(.W(1)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_seen)
  );

  assign load = req_seen && !ack;
  assign taken = load;

  // four-phase round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      ctl <= '0;
      ctl_valid <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      if (load) begin
        ack <= 1'b1;
        ctl <= ctl_in;
        ctl_valid <= 1'b1;
        clear <= ctl_valid && ctl_in[CLEAR_BIT] && !ctl[CLEAR_BIT];
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // no reset here, because the register side may still be taking the word
  // when this domain is reset
  always_ff @(posedge clk) begin
    if (load) begin
      sts_held <= sts_live;
    end
  end

endmodule

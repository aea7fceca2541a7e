module edprx_counter #(
  parameter int W = 16,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [W-1:0]      value
);

  logic [W:0] sum;

  assign sum = {1'b0, value} + (W + 1)'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (sum[W]) begin
      value <= '1;
    end else begin
      value <= sum[W-1:0];
    end
  end

endmodule

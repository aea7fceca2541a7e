module edprx_counter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        clear = 1'b0;
  logic [2:0]  step = '0;
  logic [4:0]  value;
  logic        single = 1'b0;
  logic [15:0] single_value;

  edprx_counter #(.W(5), .STEP_W(3)) u_wide_step (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(clear),
    .step (step),
    .value(value)
  );

  edprx_counter #(.W(16), .STEP_W(1)) u_single (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(clear),
    .step (single),
    .value(single_value)
  );

  int errors = 0;
  int model = 0;
  int single_model = 0;
  int saturated = 0;
  int cleared_with_step = 0;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      if (value !== 5'(model) || single_value !== 16'(single_model)) begin
        errors++;
        $error("cycle %0d: %0d %0d expected %0d %0d", cycle, value, single_value, model, single_model);
      end
      clear = $urandom_range(40) == 0;
      step = 3'($urandom);
      single = 1'($urandom);
      if (cycle > 2000) begin
        step = 3'd7;
        single = 1'b1;
        clear = $urandom_range(200) == 0;
      end
      if (clear) begin
        model = 0;
        single_model = 0;
        if (step != 0) begin
          cleared_with_step++;
        end
      end else begin
        model = model + step > 31 ? 31 : model + step;
        single_model = single_model + single > 65535 ? 65535 : single_model + single;
        if (model == 31) begin
          saturated++;
        end
      end
    end

    if (saturated == 0 || cleared_with_step == 0) begin
      errors++;
      $error("saturation or clear with a step never reached");
    end
    if (errors == 0) begin
      $display("PASS edprx_counter_tb");
    end else begin
      $display("FAIL edprx_counter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

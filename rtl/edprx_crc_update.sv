module edprx_crc_update #(
  parameter int BITS = 80
) (
  input  logic [15:0]     state,
  input  logic [BITS-1:0] data,
  output logic [15:0]     next
);

  // x^16 + x^15 + x^2 + 1, data[BITS-1] shifted in first
  localparam logic [15:0] POLY = 16'h8005;
  localparam int TERMS = BITS + 16;

  // the serial register runs on term vectors with one bit per input of
  // {state, data}, and each result lists the inputs that its bit sums
  function automatic logic [TERMS-1:0] term_mask(int out_bit);
    logic [15:0][TERMS-1:0] crc;
    logic [TERMS-1:0]       feedback;
    for (int i = 0; i < 16; i++) begin
      crc[i] = '0;
      crc[i][BITS + i] = 1'b1;
    end
    for (int k = BITS - 1; k >= 0; k--) begin
      feedback = crc[15];
      feedback[k] = !feedback[k];
      for (int i = 15; i > 0; i--) begin
        crc[i] = POLY[i] ? crc[i - 1] ^ feedback : crc[i - 1];
      end
      crc[0] = feedback;
    end
    return crc[out_bit];
  endfunction

  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [TERMS-1:0] MASK = term_mask(j);
    assign next[j] = ^(MASK & {state, data});
  end

endmodule

package edprx_lane_tb_pkg;

  localparam logic [7:0] K_BS = 8'hBC;
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] K_BE = 8'hFB;
  localparam logic [7:0] K_FS = 8'hFE;
  localparam logic [7:0] K_FE = 8'hF7;

  // 5b/6b codes for negative disparity, written abcdei
  localparam logic [5:0] SIX_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };

  // 3b/4b codes for negative disparity, written fghj; entry 8 is the alternate x.7
  localparam logic [3:0] FOUR_MINUS [9] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110, 4'b0111
  };

  function automatic int ones(input logic [9:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // code in wire order: bit 0 is a, bit 9 is j
  function automatic logic [9:0] wire_order(input logic [5:0] six, input logic [3:0] four);
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // results come back packed, because inout arguments of functions are not
  // copied back reliably by every simulator: {disparity after, code}
  function automatic logic [10:0] encode(input logic [7:0] value, input bit control, input bit rd);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six;
    logic [3:0] four;
    bit         rd_six;
    int         index;
    logic [9:0] code;

    low = value[4:0];
    high = value[7:5];
    if (control && low == 5'd28) begin
      six = 6'b001111;
    end else begin
      six = SIX_MINUS[low];
    end
    if (rd && (ones({4'd0, six}) != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    rd_six = (ones({4'd0, six}) == 3) ? rd : (ones({4'd0, six}) > 3);

    index = int'(high);
    if (high == 3'd7 && (control
                         || (!rd_six && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                         || (rd_six && (low == 5'd11 || low == 5'd13 || low == 5'd14)))) begin
      index = 8;
    end
    four = FOUR_MINUS[index];
    if (rd_six && (ones({6'd0, four}) != 2 || four == 4'b1100)) begin
      four = ~four;
    end

    // K28 with positive disparity is the complement of its negative form
    if (control && low == 5'd28) begin
      code = wire_order(6'b001111, FOUR_MINUS[index] ^ ((high == 3'd0 || high == 3'd3 || high == 3'd4
                                                          || high == 3'd7) ? 4'b1111 : 4'b0000));
      if (rd) begin
        code = ~code;
      end
    end else begin
      code = wire_order(six, four);
    end

    if (ones(code) != 5) begin
      rd = (ones(code) > 5);
    end
    return {rd, code};
  endfunction

  // invalid code (alternate x.7 after D.3) that ends at the given disparity and
  // cannot form a comma with its neighbours
  function automatic logic [9:0] broken_code(input bit rd_after);
    return rd_after ? wire_order(6'b110001, 4'b0111) : wire_order(6'b001110, 4'b1000);
  endfunction

  // {state after, scrambled byte}, G(X) = X^16 + X^5 + X^4 + X^3 + 1
  function automatic logic [23:0] scramble(input logic [7:0] value, input logic [15:0] state);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] ^ state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    end
    return {state, result};
  endfunction

  // one symbol time, common to the four lanes of a link
  typedef struct {
    bit         control;
    logic [7:0] value [4];
    bit         broken [4];
  } slot_t;

  // one line as the unpacker must deliver it
  typedef struct {
    logic [7:0] bytes [4][$];
    bit         frame_start;
    bit         frame_end;
    int         number;
    int         error_byte;
  } line_t;

endpackage

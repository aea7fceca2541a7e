module edprx_dec8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       ctrl,
  output logic       code_err,
  output logic       disp_err,
  output logic       rd_out,
  output logic       rd_fixed
);

  // sub-blocks in wire order, so that literals read abcdei and fghj
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_value;
  logic [2:0] ones_six;
  logic [2:0] ones_four;
  logic [4:0] low;
  logic [2:0] high;
  logic       six_known;
  logic       k28;
  logic       k28_positive;
  logic       alternate;
  logic       primary;
  logic       alternate_data;
  logic       alternate_ctrl;
  logic       run_of_five;
  logic       six_minus;
  logic       six_plus;
  logic       rd_six_minus;
  logic       rd_six_plus;
  logic       four_minus;
  logic       four_plus;
  logic       valid_minus;
  logic       valid_plus;
  logic       valid;
  logic       rd_six;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  assign ones_six = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign ones_four = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

  // 6b to 5b
  always_comb begin
    six_known = 1'b1;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: low = 5'd28;
      default: begin
        low = 5'd0;
        six_known = 1'b0;
      end
    endcase
  end

  // K28 with positive disparity is the complement of its negative form,
  // so its 4b part decodes through the inverted table
  assign k28 = (six == 6'b001111) || (six == 6'b110000);
  assign k28_positive = (six == 6'b110000);
  assign four_value = k28_positive ? ~four : four;

  // 4b to 3b
  always_comb begin
    case (four_value)
      4'b1011, 4'b0100: high = 3'd0;
      4'b1001:          high = 3'd1;
      4'b0101:          high = 3'd2;
      4'b1100, 4'b0011: high = 3'd3;
      4'b1101, 4'b0010: high = 3'd4;
      4'b1010:          high = 3'd5;
      4'b0110:          high = 3'd6;
      default:          high = 3'd7;
    endcase
  end

  // x.7 forms
  assign primary = (four == 4'b1110) || (four == 4'b0001);
  assign alternate = (four == 4'b0111) || (four == 4'b1000);
  assign alternate_data = ((four == 4'b0111) && (six == 6'b100011 || six == 6'b010011 || six == 6'b001011))
                       || ((four == 4'b1000) && (six == 6'b110100 || six == 6'b101100 || six == 6'b011100));
  assign alternate_ctrl = ((four == 4'b1000) && (six == 6'b111010 || six == 6'b110110 || six == 6'b101110
                                                 || six == 6'b011110 || six == 6'b001111))
                       || ((four == 4'b0111) && (six == 6'b000101 || six == 6'b001001 || six == 6'b010001
                                                 || six == 6'b100001 || six == 6'b110000));
  assign run_of_five = (six[1] == six[0]) && (six[0] == four[3]) && (four[3] == four[2]) && (four[2] == four[1]);

  // disparity forms for each starting disparity
  assign six_minus = (ones_six == 3'd4) || (ones_six == 3'd3 && six != 6'b000111);
  assign six_plus = (ones_six == 3'd2) || (ones_six == 3'd3 && six != 6'b111000);
  assign rd_six_minus = (ones_six == 3'd4);
  assign rd_six_plus = (ones_six != 3'd2);

  function automatic logic four_fits(input logic rd, input logic [3:0] nibble, input logic [2:0] ones);
    if (rd) begin
      four_fits = (ones == 3'd1) || (ones == 3'd2 && nibble != 4'b1100);
    end else begin
      four_fits = (ones == 3'd3) || (ones == 3'd2 && nibble != 4'b0011);
    end
  endfunction

  assign four_minus = four_fits(rd_six_minus, four, ones_four);
  assign four_plus = four_fits(rd_six_plus, four, ones_four);
  assign valid_minus = six_minus && four_minus;
  assign valid_plus = six_plus && four_plus;

  assign valid = six_known
              && (ones_four != 3'd0) && (ones_four != 3'd4)
              && !run_of_five
              && !(alternate && !alternate_data && !alternate_ctrl)
              && !(k28 && primary)
              && (valid_minus || valid_plus);

  assign code_err = !valid;
  assign disp_err = valid && !(rd_in ? valid_plus : valid_minus);
  assign ctrl = valid && (k28 || alternate_ctrl);
  assign data = {high, low};

  // the symbol sets the disparity after it whatever came before
  assign rd_fixed = (ones_six != 3'd3) || (six == 6'b111000) || (six == 6'b000111)
                 || (ones_four != 3'd2) || (four == 4'b1100) || (four == 4'b0011);

  // a symbol in error leaves the disparity its own bits give
  always_comb begin
    if (ones_six > 3'd3) begin
      rd_six = 1'b1;
    end else if (ones_six < 3'd3) begin
      rd_six = 1'b0;
    end else if (six == 6'b111000) begin
      rd_six = 1'b0;
    end else if (six == 6'b000111) begin
      rd_six = 1'b1;
    end else begin
      rd_six = rd_in;
    end

    if (ones_four > 3'd2) begin
      rd_out = 1'b1;
    end else if (ones_four < 3'd2) begin
      rd_out = 1'b0;
    end else if (four == 4'b1100) begin
      rd_out = 1'b0;
    end else if (four == 4'b0011) begin
      rd_out = 1'b1;
    end else begin
      rd_out = rd_six;
    end
  end

endmodule

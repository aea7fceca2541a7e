`timescale 1ns/1ps

package edprx_tb_pkg;

  // decoded control symbols
  localparam logic [7:0] K_BS = 8'hBC;
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] K_BE = 8'hFB;
  localparam logic [7:0] K_FS = 8'hFE;
  localparam logic [7:0] K_FE = 8'hF7;
  // K28.2, a valid control symbol that the link does not use
  localparam logic [7:0] K_STRAY = 8'h5C;

  // register addresses
  localparam logic [7:0] R_ID = 8'h00;
  localparam logic [7:0] R_CTRL = 8'h01;
  localparam logic [7:0] R_CTRL_LINKA = 8'h02;
  localparam logic [7:0] R_CTRL_LINKB = 8'h03;
  localparam logic [7:0] R_STATUS = 8'h04;
  localparam logic [7:0] R_IRQ_STATUS = 8'h05;
  localparam logic [7:0] R_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] R_CLEAR = 8'h07;
  localparam logic [7:0] R_ERRORS_A = 8'h08;
  localparam logic [7:0] R_ERRORS_B = 8'h09;
  localparam logic [7:0] R_ALIGN_A = 8'h0A;
  localparam logic [7:0] R_ALIGN_B = 8'h0B;
  localparam logic [7:0] R_REALIGN = 8'h0C;
  localparam logic [7:0] R_FRAMES = 8'h0D;
  localparam logic [7:0] R_CRC_RG = 8'h0E;
  localparam logic [7:0] R_CRC_B = 8'h0F;

  localparam logic [31:0] ID_VALUE = 32'h4544_5058;
  localparam logic [31:0] CTRL_RESET = 32'h0000_4001;

  // IRQ_STATUS bits
  localparam int IRQ_LOCK_LOST_A = 0;
  localparam int IRQ_LOCK_LOST_B = 1;
  localparam int IRQ_REALIGN = 2;
  localparam int IRQ_OVERFLOW = 3;
  localparam int IRQ_FRAME = 4;
  localparam int IRQ_CODE_A = 5;
  localparam int IRQ_CODE_B = 6;
  localparam int IRQ_ALIGN_A = 7;
  localparam int IRQ_ALIGN_B = 8;
  localparam logic [31:0] ALIGN_IRQS = 32'h180;

  // error reporting
  int error_count = 0;
  int error_limit = 20;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // random numbers
  // xorshift64* streams, so that each user draws the same values in every simulator
  class rng_c;
    longint unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = (64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 64'd1)) ^ (longint'(stream) << 40) ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction

    function logic [7:0] byte_value();
      int unsigned value = next();
      return value[7:0];
    endfunction
  endclass

  // 8b/10b
  // 6b and 4b tables as abcdei and fghj for a negative running disparity
  function automatic logic [5:0] table6(logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] table4(logic [2:0] y, bit alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // transmission order abcdeifghj (a leftmost) to the field order of the link port, a in bit 0
  function automatic logic [9:0] to_field(logic [9:0] sent);
    logic [9:0] field;
    for (int i = 0; i < 10; i++)
      field[i] = sent[9 - i];
    return field;
  endfunction

  // returns {running disparity after, code}; disparity 0 is negative
  function automatic logic [10:0] encode(logic [7:0] value, bit control, bit disparity);
    logic [9:0] sent;
    logic [5:0] code6;
    logic [3:0] code4;
    logic [4:0] x;
    logic [2:0] y;
    bit middle;
    bit alternate;
    if (control) begin
      case (value)
        K_BS: sent = 10'b001111_1010;
        K_SR: sent = 10'b001111_0100;
        K_BE: sent = 10'b110110_1000;
        K_FS: sent = 10'b011110_1000;
        K_STRAY: sent = 10'b001111_0101;
        default: sent = 10'b111010_1000;
      endcase
      if (disparity)
        sent = ~sent;
      return {(ones(sent) == 5) ? disparity : !disparity, to_field(sent)};
    end
    x = value[4:0];
    y = value[7:5];
    code6 = table6(x);
    if (disparity) begin
      if (x == 5'd7)
        code6 = 6'b000111;
      else if (ones({4'b0, code6}) != 3)
        code6 = ~code6;
    end
    middle = (ones({4'b0, code6}) == 3) ? disparity : !disparity;
    alternate = (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    code4 = table4(y, alternate);
    if (middle && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7))
      code4 = ~code4;
    sent = {code6, code4};
    return {(ones({6'b0, code4}) == 2) ? middle : !middle, to_field(sent)};
  endfunction

  // a data byte whose other-disparity code is a disparity error in exactly one sub-block and
  // leaves the running disparity where it was, so that the receiver counts exactly one error
  function automatic bit disparity_error_ok(logic [7:0] value);
    logic [4:0] x = value[4:0];
    logic [2:0] y = value[7:5];
    bit balanced6 = ones({4'b0, table6(x)}) == 3;
    if (x == 5'd7)
      return 0;
    if (!balanced6)
      return y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6;
    return y == 3'd0 || y == 3'd4;
  endfunction

  // invalid 6b sub-block with a 4b sub-block that restores the disparity
  function automatic logic [9:0] code_error(bit disparity);
    return to_field(disparity ? 10'b000011_1011 : 10'b111100_0100);
  endfunction

  // the primary x.7 where the alternate is required (D.20.P7 at negative, D.11.P7 at positive
  // disparity); it flips the running disparity, and these two hold no comma of their own
  function automatic logic [10:0] primary_x7(bit disparity);
    return {!disparity, to_field(disparity ? 10'b110100_0001 : 10'b001011_1110)};
  endfunction

  // an injected code must not form a comma with the symbol before it, or the lane could relock
  function automatic bit false_comma(logic [9:0] first, logic [9:0] second);
    logic [19:0] stream = {second, first};
    for (int i = 1; i < 14; i++)
      if (i != 10 && (stream[i +: 7] == 7'b1111100 || stream[i +: 7] == 7'b0000011))
        return 1;
    return 0;
  endfunction

  // scrambler, G(X) = X^16 + X^5 + X^4 + X^3 + 1 in Galois form: returns {next state, keystream byte}
  function automatic logic [23:0] scramble_step(logic [15:0] state);
    logic [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = state[15];
      state = {state[14:0], 1'b0} ^ (key[i] ? 16'h0039 : 16'h0000);
    end
    return {state, key};
  endfunction

  // keystream for zero data after an SR
  localparam logic [7:0] SCRAMBLED_ZEROS [16] = '{8'hFF, 8'h17, 8'hC0, 8'h14, 8'hB2, 8'hE7, 8'h02, 8'h82,
                                                  8'h72, 8'h6E, 8'h28, 8'hA6, 8'hBE, 8'h6D, 8'hBF, 8'h8D};

  function automatic void check_scrambler();
    logic [15:0] state = 16'hFFFF;
    logic [23:0] step;
    for (int i = 0; i < 16; i++) begin
      step = scramble_step(state);
      state = step[23:8];
      if (step[7:0] !== SCRAMBLED_ZEROS[i])
        fail($sformatf("scrambler byte %0d after an SR is %02h, expected %02h", i, step[7:0], SCRAMBLED_ZEROS[i]));
    end
  endfunction

  // frame CRC, x^16 + x^15 + x^2 + 1, fed most significant bit first
  function automatic logic [15:0] crc_feed(logic [15:0] crc, logic [9:0] value, int bits);
    bit feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h8005;
    end
    return crc;
  endfunction

  // {red, green, blue} CRCs after one more pixel
  function automatic logic [47:0] crc_add(logic [47:0] crc, logic [29:0] pixel, bit wide);
    if (wide)
      return {crc_feed(crc[47:32], pixel[29:20], 10), crc_feed(crc[31:16], pixel[19:10], 10), crc_feed(crc[15:0], pixel[9:0], 10)};
    return {crc_feed(crc[47:32], {2'b00, pixel[29:22]}, 8), crc_feed(crc[31:16], {2'b00, pixel[19:12]}, 8), crc_feed(crc[15:0], {2'b00, pixel[9:2]}, 8)};
  endfunction

  // frames
  // pixels are kept in the output form: R in 29:20, G in 19:10, B in 9:0
  class frame_c;
    int index;
    int width;
    int lines;
    bit wide;
    real start_ns;
    int unsigned pixel[];
    logic [47:0] crc;

    function new(int width, int lines, bit wide, rng_c rng, bit black = 0);
      int unsigned value;
      this.width = width;
      this.lines = lines;
      this.wide = wide;
      pixel = new[width * lines];
      foreach (pixel[i]) begin
        value = black ? 0 : rng.next();
        if (wide)
          pixel[i] = value & 32'h3FFF_FFFF;
        else
          pixel[i] = {2'b00, value[23:16], 2'b00, value[15:8], 2'b00, value[7:0], 2'b00};
      end
      crc = 0;
      foreach (pixel[i])
        crc = crc_add(crc, pixel[i][29:0], wide);
    endfunction

    function int beats();
      return lines * width / 8;
    endfunction

    function logic [239:0] beat(int number);
      logic [239:0] data;
      int base = number * 8;
      for (int i = 0; i < 8; i++)
        data[30 * i +: 30] = pixel[base + i][29:0];
      return data;
    endfunction

    // {sof, sol, eol, eof}
    function logic [3:0] flags(int number);
      int per_line = width / 8;
      bit first = number % per_line == 0;
      bit last = number % per_line == per_line - 1;
      return {number == 0, first, last, number == beats() - 1};
    endfunction
  endclass

  // video schedule shared by both link sources
  // an active line is timed by its BE, a vertical blanking line by its BS
  class line_c;
    bit active;
    frame_c frame;
    int y;
    real t;
    bit sr;
    bit vb_flag;
  endclass

  class video_c;
    line_c lines[$];
    frame_c frames[$];
    real idle_period = 250.0;
    int idle_sr_every = 4;
    int blank_run = 0;
    // the smaller time offset of the two sources, so that frame starts are real times
    real offset = 0.0;
    // extra time before a frame's first BE, for sources that send its BS early
    real frame_lead = 0.0;

    function real last_t();
      return lines.size() == 0 ? 0.0 : lines[lines.size() - 1].t;
    endfunction

    function bit last_active();
      return lines.size() != 0 && lines[lines.size() - 1].active;
    endfunction

    function void push_blank(real t);
      line_c line = new;
      line.active = 0;
      line.t = t;
      line.vb_flag = 1;
      line.sr = last_active() || blank_run % idle_sr_every == idle_sr_every - 1;
      blank_run = line.sr ? 0 : blank_run + 1;
      lines.push_back(line);
    endfunction

    function line_c get(int number);
      while (number >= lines.size())
        push_blank(last_t() + idle_period);
      return lines[number];
    endfunction

    // appends a frame whose first BE comes no earlier than start
    function void add_frame(frame_c frame, real start, real line_period, int blank_lines, real blank_period);
      real t;
      while (last_t() + 2.0 * idle_period < start)
        push_blank(last_t() + idle_period);
      t = last_t() + idle_period + frame_lead;
      if (start > t)
        t = start;
      frame.index = frames.size();
      frame.start_ns = t + offset;
      frames.push_back(frame);
      for (int y = 0; y < frame.lines; y++) begin
        line_c line = new;
        line.active = 1;
        line.frame = frame;
        line.y = y;
        line.t = t + y * line_period;
        line.vb_flag = y == 0;
        line.sr = last_active() && lines[lines.size() - 1].frame != frame;
        blank_run = 0;
        lines.push_back(line);
      end
      for (int i = 0; i < blank_lines; i++)
        push_blank(last_t() + (i == 0 ? line_period : blank_period));
    endfunction
  endclass

  // link source
  typedef enum int {KIND_CONTROL, KIND_PIXEL, KIND_BLANK, KIND_FILL, KIND_INFO} kind_e;

  class lane_c;
    logic [7:0] bytes[$];
    bit disparity;
    logic [9:0] delay[$];
    logic [9:0] last;
    logic [39:0] previous;
    int offset;
    int code_errors;
    int disparity_errors;
    int fe_corruptions;
    int bs_corruptions;
    int code_errors_done;
    int disparity_errors_done;
    int fe_corruptions_done;
    int bs_corruptions_done;
  endclass

  typedef enum int {ST_BLANK, ST_GROUP, ST_DATA, ST_PAD} source_state_e;

  class link_source;
    int link;
    video_c video;
    rng_c rng;
    bit scramble = 1;
    logic [3:0] invert = 4'b0000;
    int tu_size = 64;
    int tu_data = 42;
    int hb_min = 2;
    real bs_lead = 30.0;
    real offset_ns = 0.0;
    bit garbage = 0;
    lane_c lane[4];

    source_state_e state = ST_BLANK;
    int number = -1;
    line_c current;
    bit line_done = 0;
    int blank_count;
    int be_slot;
    int byte_count;
    int position;
    int tu_position;
    int pad_left;
    bit pad_first;
    logic [7:0] mvid;
    logic [7:0] maud;
    logic [15:0] lfsr = 16'hFFFF;
    int blanking_starts = 0;
    int srs_sent = 0;
    real sr_sent_t = 0.0;
    // stray control symbols in blanking, one lane and one slot (1 to 3) at a time
    int strays = 0;
    int strays_done = 0;

    function new(int link, video_c video, rng_c rng);
      this.link = link;
      this.video = video;
      this.rng = rng;
      foreach (lane[l]) begin
        lane[l] = new;
        lane[l].previous = {rng.next(), rng.byte_value()};
      end
    endfunction

    // symbol skew in symbols and bit offset within the 40-bit word
    function void place_lane(int l, int skew, int offset);
      logic [10:0] coded;
      lane[l].offset = offset;
      lane[l].delay.delete();
      repeat (skew) begin
        coded = encode(rng.byte_value(), 0, lane[l].disparity);
        lane[l].disparity = coded[10];
        lane[l].last = coded[9:0];
        lane[l].delay.push_back(coded[9:0]);
      end
    endfunction

    // the lane stream of one line: pixels 8j + 4*link + l, most significant bit first
    function void load_line(frame_c frame, int y);
      int bits = frame.wide ? 10 : 8;
      logic [7:0] value;
      int filled;
      logic [29:0] pixel;
      logic [9:0] component;
      for (int l = 0; l < 4; l++) begin
        lane[l].bytes.delete();
        value = 0;
        filled = 0;
        for (int j = 0; j < frame.width / 8; j++) begin
          pixel = frame.pixel[y * frame.width + 8 * j + 4 * link + l][29:0];
          for (int c = 2; c >= 0; c--) begin
            component = pixel[10 * c +: 10];
            if (!frame.wide)
              component = {2'b00, component[9:2]};
            for (int b = bits - 1; b >= 0; b--) begin
              value[7 - filled] = component[b];
              filled++;
              if (filled == 8) begin
                lane[l].bytes.push_back(value);
                value = 0;
                filled = 0;
              end
            end
          end
        end
        if (filled != 0)
          lane[l].bytes.push_back(value);
      end
      byte_count = lane[0].bytes.size();
    endfunction

    function bit next_due(real now);
      line_c following;
      if (line_done)
        return 1;
      if (state != ST_BLANK)
        return 0;
      if (current != null && current.active)
        return 0;
      following = video.get(number + 1);
      if (following.active)
        return now >= following.t - bs_lead + offset_ns;
      return now >= following.t + offset_ns;
    endfunction

    // one symbol time on all four lanes: {control, byte} per lane
    function void slot(real now, int s, output logic [8:0] symbol[4], output kind_e kind);
      if (s == 0 && next_due(now)) begin
        number++;
        current = video.get(number);
        line_done = 0;
        state = ST_GROUP;
        blanking_starts++;
        if (current.sr) begin
          srs_sent++;
          sr_sent_t = now;
        end
        mvid = rng.byte_value();
        maud = rng.byte_value();
        if (current.active) begin
          load_line(current.frame, current.y);
          be_slot = rng.range(0, 3);
        end
        foreach (symbol[l])
          symbol[l] = {1'b1, current.sr ? K_SR : K_BS};
        kind = KIND_CONTROL;
        return;
      end
      case (state)
        ST_GROUP: begin
          foreach (symbol[l])
            symbol[l] = {1'b0, s == 1 ? {7'b0, current.vb_flag} : s == 2 ? mvid : maud};
          kind = KIND_INFO;
          if (s == 3) begin
            state = ST_BLANK;
            blank_count = 0;
          end
        end
        ST_BLANK: begin
          if (current != null && current.active && s == be_slot && blank_count >= hb_min && now >= current.t + offset_ns) begin
            foreach (symbol[l])
              symbol[l] = {1'b1, K_BE};
            kind = KIND_CONTROL;
            state = ST_DATA;
            position = 0;
            tu_position = 0;
          end else begin
            foreach (symbol[l])
              symbol[l] = {1'b0, rng.byte_value()};
            kind = KIND_BLANK;
            blank_count++;
          end
        end
        ST_DATA: begin
          if (tu_position < tu_data) begin
            foreach (symbol[l])
              symbol[l] = {1'b0, lane[l].bytes[position]};
            kind = KIND_PIXEL;
            position++;
            tu_position++;
            if (position == byte_count) begin
              if (s == 3)
                line_done = 1;
              else begin
                state = ST_PAD;
                pad_first = 1;
                pad_left = s == 2 ? 5 : 3 - s;
              end
            end
          end else if (tu_position == tu_data) begin
            foreach (symbol[l])
              symbol[l] = {1'b1, K_FS};
            kind = KIND_CONTROL;
            tu_position++;
          end else if (tu_position == tu_size - 1) begin
            foreach (symbol[l])
              symbol[l] = {1'b1, K_FE};
            kind = KIND_CONTROL;
            tu_position = 0;
          end else begin
            foreach (symbol[l])
              symbol[l] = {1'b0, rng.byte_value()};
            kind = KIND_FILL;
            tu_position++;
          end
        end
        default: begin
          // the line is closed with FS ... FE so that its BS follows in slot 0
          if (pad_first) begin
            foreach (symbol[l])
              symbol[l] = {1'b1, K_FS};
            kind = KIND_CONTROL;
            pad_first = 0;
          end else if (pad_left == 1) begin
            foreach (symbol[l])
              symbol[l] = {1'b1, K_FE};
            kind = KIND_CONTROL;
          end else begin
            foreach (symbol[l])
              symbol[l] = {1'b0, rng.byte_value()};
            kind = KIND_FILL;
          end
          pad_left--;
          if (pad_left == 0)
            line_done = 1;
        end
      endcase
    endfunction

    function logic [9:0] encode_lane(lane_c target, logic [8:0] symbol, kind_e kind, bit stray);
      logic [10:0] coded;
      if (kind == KIND_CONTROL && symbol == {1'b1, K_FE} && target.fe_corruptions > 0) begin
        target.fe_corruptions--;
        target.fe_corruptions_done++;
        symbol = {1'b0, rng.byte_value()};
      end
      if (kind == KIND_CONTROL && symbol == {1'b1, K_BS} && target.bs_corruptions > 0) begin
        target.bs_corruptions--;
        target.bs_corruptions_done++;
        symbol = {1'b0, rng.byte_value()};
      end
      if (stray) begin
        coded = encode(K_STRAY, 1, target.disparity);
        if (!false_comma(target.last, coded[9:0])) begin
          strays--;
          strays_done++;
          target.disparity = coded[10];
          target.last = coded[9:0];
          return target.last;
        end
      end
      // every second code error is a primary x.7, which also moves the running disparity
      if (kind == KIND_BLANK && target.code_errors > 0) begin
        coded = target.code_errors_done % 2 ? primary_x7(target.disparity) : {target.disparity, code_error(target.disparity)};
        if (!false_comma(target.last, coded[9:0])) begin
          target.code_errors--;
          target.code_errors_done++;
          target.disparity = coded[10];
          target.last = coded[9:0];
          return target.last;
        end
      end
      if (kind == KIND_PIXEL && target.disparity_errors > 0 && disparity_error_ok(symbol[7:0])) begin
        coded = encode(symbol[7:0], 0, !target.disparity);
        if (!false_comma(target.last, coded[9:0])) begin
          target.disparity_errors--;
          target.disparity_errors_done++;
          target.last = coded[9:0];
          return target.last;
        end
      end
      coded = encode(symbol[7:0], symbol[8], target.disparity);
      target.disparity = coded[10];
      target.last = coded[9:0];
      return target.last;
    endfunction

    // one link clock: 160 bits, lane l symbol s at 40l + 10s
    function logic [159:0] step(real now);
      logic [159:0] word;
      logic [8:0] symbol[4];
      kind_e kind;
      logic [23:0] scrambled;
      logic [39:0] fresh;
      logic [79:0] window;
      int stray_lane;
      for (int s = 0; s < 4; s++) begin
        slot(now, s, symbol, kind);
        if (kind == KIND_CONTROL && symbol[0] == {1'b1, K_SR})
          lfsr = 16'hFFFF;
        else begin
          scrambled = scramble_step(lfsr);
          lfsr = scrambled[23:8];
          if (kind != KIND_CONTROL && scramble)
            foreach (symbol[l])
              symbol[l][7:0] = symbol[l][7:0] ^ scrambled[7:0];
        end
        stray_lane = (kind == KIND_BLANK && strays > 0 && s == 1 + strays_done % 3) ? (strays_done / 3) % 4 : -1;
        foreach (lane[l])
          lane[l].delay.push_back(encode_lane(lane[l], symbol[l], kind, l == stray_lane));
      end
      foreach (lane[l]) begin
        for (int s = 0; s < 4; s++)
          fresh[10 * s +: 10] = lane[l].delay.pop_front();
        window = {fresh, lane[l].previous};
        lane[l].previous = fresh;
        word[40 * l +: 40] = window[40 - lane[l].offset +: 40];
        if (invert[l])
          word[40 * l +: 40] = ~word[40 * l +: 40];
        if (garbage)
          word[40 * l +: 40] = {rng.next(), rng.byte_value()};
      end
      return word;
    endfunction

    function int code_errors_done();
      int total = 0;
      foreach (lane[l])
        total += lane[l].code_errors_done;
      return total;
    endfunction

    function int disparity_errors_done();
      int total = 0;
      foreach (lane[l])
        total += lane[l].disparity_errors_done;
      return total;
    endfunction

    function int injections_pending();
      int total = 0;
      foreach (lane[l])
        total += lane[l].code_errors + lane[l].disparity_errors + lane[l].fe_corruptions + lane[l].bs_corruptions;
      return total + strays;
    endfunction
  endclass

  // output checker
  class checker_c;
    video_c video;
    real event_t[$];
    int event_frames[$];
    int next_index = 0;
    frame_c current;
    int beat_number;
    bit in_frame = 0;
    bit skipping = 0;
    bit forbid = 0;
    logic [47:0] seen_crc;
    bit seen_wide;
    bit seen_exact;
    int completions = 0;
    logic [47:0] completion_crc[$];
    bit completion_exact[$];
    int frames_exact = 0;
    int frames_tolerated = 0;
    real required_done_start = -1.0;
    int beats_seen = 0;
    bit measure = 0;
    real line_first;
    real active_ns = 0.0;
    longint active_pixels = 0;
    // per frame index: time of its first beat, and whether it came out exact
    real first_beat_t[int];
    bit frame_exact[int];
    // sent data: per half beat, bit f is set for every flag pattern f with which it was sent
    bit sent_check = 0;
    logic [15:0] sent_a[logic [119:0]];
    logic [15:0] sent_b[logic [119:0]];
    real stop_t[$];
    bit open = 0;
    real open_sof_t;
    real open_last_t;
    int open_beats;
    int halves_unsent = 0;
    int frames_cut = 0;

    function new(video_c video);
      this.video = video;
    endfunction

    // output may be lost from t on; frames are exact again from the nth frame to start after t
    function void disrupt(real t, int frames);
      event_t.push_back(t);
      event_frames.push_back(frames);
    endfunction

    function bit optional(frame_c frame);
      int rank;
      foreach (event_t[i]) begin
        if (frame.start_ns <= event_t[i])
          return 1;
        rank = 0;
        for (int j = frame.index - 1; j >= 0 && video.frames[j].start_ns > event_t[i]; j--)
          rank++;
        if (rank < event_frames[i] - 1)
          return 1;
      end
      return 0;
    endfunction

    function real latest_event();
      real latest = 0.0;
      foreach (event_t[i])
        if (event_t[i] > latest)
          latest = event_t[i];
      return latest;
    endfunction

    // half beats of pixels 0 to 3 come from link A, 4 to 7 from link B
    function void register_frame(frame_c frame);
      logic [239:0] data;
      logic [3:0] flags;
      for (int n = 0; n < frame.beats(); n++) begin
        data = frame.beat(n);
        flags = frame.flags(n);
        if (!sent_a.exists(data[119:0]))
          sent_a[data[119:0]] = 0;
        if (!sent_b.exists(data[239:120]))
          sent_b[data[239:120]] = 0;
        sent_a[data[119:0]][flags] = 1;
        sent_b[data[239:120]][flags] = 1;
      end
    endfunction

    // a link reset or lock loss that may cut the frame on its way out
    function void link_stop(real t);
      stop_t.push_back(t);
    endfunction

    function void half_check(int link, logic [119:0] half, logic [3:0] flags);
      logic [15:0] patterns = 0;
      string name = link ? "4 to 7" : "0 to 3";
      if (link ? sent_b.exists(half) : sent_a.exists(half))
        patterns = link ? sent_b[half] : sent_a[half];
      if (patterns[flags])
        return;
      halves_unsent++;
      if (patterns == 0)
        fail($sformatf("beat %0d of the output frame from %0.1f ns, flags %b: pixels %s are no data that link %s sent",
                       open_beats, open_sof_t, flags, name, link ? "B" : "A"));
      else
        fail($sformatf("beat %0d of the output frame from %0.1f ns: pixels %s were sent, but not with flags %b",
                       open_beats, open_sof_t, name, flags));
      for (int i = 0; i < 4; i++)
        fail($sformatf("  pixel %0d is %08h", 4 * link + i, half[30 * i +: 30]));
    endfunction

    // Frames that the output opened shortly before a link stop, or that were still on their way
    // when it came, may end without pix_eof.
    localparam real STOP_MARGIN_NS = 200.0;
    localparam real CUT_NS = 400.0;

    function void close_open(string reason);
      bit excused = 0;
      if (!open)
        return;
      foreach (stop_t[i])
        if (stop_t[i] >= open_sof_t - STOP_MARGIN_NS && stop_t[i] <= open_last_t + STOP_MARGIN_NS)
          excused = 1;
      if (!excused) begin
        frames_cut++;
        fail($sformatf("output frame from %0.1f ns ends after %0d beats without pix_eof (%s), last beat at %0.1f ns",
                       open_sof_t, open_beats, reason, open_last_t));
      end
      open = 0;
    endfunction

    function void sent_watch(real now);
      if (sent_check && open && now - open_last_t > CUT_NS)
        close_open($sformatf("no beat for %0.0f ns", CUT_NS));
    endfunction

    function void sent_beat(logic [239:0] data, logic [3:0] flags, real now);
      if (flags[3]) begin
        close_open("a new frame starts");
        open = 1;
        open_sof_t = now;
        open_beats = 0;
      end else if (!open)
        fail($sformatf("beat with flags %b outside an output frame", flags));
      half_check(0, data[119:0], flags);
      half_check(1, data[239:120], flags);
      open_beats++;
      open_last_t = now;
      if (flags[0])
        open = 0;
    endfunction

    function void sent_start();
      sent_check = 1;
      halves_unsent = 0;
      frames_cut = 0;
    endfunction

    function void sent_finish();
      close_open("at the end of the phase");
      sent_check = 0;
    endfunction

    function void core_reset();
      completions = 0;
      completion_crc.delete();
      completion_exact.delete();
      in_frame = 0;
      skipping = 0;
    endfunction

    function void close_frame(bit complete);
      if (in_frame && !complete) begin
        if (!optional(current))
          fail($sformatf("frame %0d ends after beat %0d of %0d without pix_eof", current.index, beat_number, current.beats()));
        frames_tolerated++;
      end
      in_frame = 0;
    endfunction

    function void skip_to(int index);
      for (int j = next_index; j < index; j++)
        if (!optional(video.frames[j]))
          fail($sformatf("frame %0d is missing from the output", j));
      next_index = index;
    endfunction

    function void beat(logic [239:0] data, logic [3:0] flags, bit wide, real now, real period);
      int found = -1;
      logic [3:0] expected_flags;
      beats_seen++;
      if (sent_check)
        sent_beat(data, flags, now);
      if (forbid)
        fail("beat while the output must be stopped");
      if (flags[3] && !flags[2])
        fail("pix_sof without pix_sol");
      if (flags[0] && !flags[1])
        fail("pix_eof without pix_eol");

      if (flags[3]) begin
        close_frame(0);
        skipping = 0;
        seen_crc = 0;
        seen_wide = wide;
        seen_exact = 0;
        for (int j = next_index; j < video.frames.size() && j < next_index + 16; j++)
          if (video.frames[j].beat(0) == data) begin
            found = j;
            break;
          end
        if (found < 0) begin
          if (next_index < video.frames.size() && !optional(video.frames[next_index])) begin
            fail($sformatf("frame start matches no frame sent, frame %0d expected", next_index));
            for (int i = 0; i < 8; i++)
              if (data[30 * i +: 30] !== video.frames[next_index].beat(0)[30 * i +: 30])
                fail($sformatf("  pixel %0d is %08h, expected %08h", i, data[30 * i +: 30], video.frames[next_index].beat(0)[30 * i +: 30]));
          end
          skipping = 1;
        end else begin
          skip_to(found);
          first_beat_t[found] = now;
          current = video.frames[found];
          next_index = found + 1;
          in_frame = 1;
          seen_exact = 1;
          beat_number = 0;
        end
      end

      for (int i = 0; i < 8; i++)
        seen_crc = crc_add(seen_crc, data[30 * i +: 30], seen_wide);

      if (!in_frame) begin
        if (!skipping && next_index < video.frames.size() && !optional(video.frames[next_index]))
          fail("beat outside a frame");
        if (!skipping)
          skipping = 1;
      end else begin
        expected_flags = current.flags(beat_number);
        if (data !== current.beat(beat_number) || flags !== expected_flags) begin
          if (!optional(current)) begin
            fail($sformatf("frame %0d beat %0d of %0d: flags %b expected %b", current.index, beat_number, current.beats(), flags, expected_flags));
            for (int i = 0; i < 8; i++)
              if (data[30 * i +: 30] !== current.beat(beat_number)[30 * i +: 30])
                fail($sformatf("  pixel %0d is %08h, expected %08h", i, data[30 * i +: 30], current.beat(beat_number)[30 * i +: 30]));
          end
          frames_tolerated++;
          in_frame = 0;
          skipping = 1;
          seen_exact = 0;
        end else begin
          if (measure && expected_flags[2])
            line_first = now;
          if (measure && expected_flags[1]) begin
            active_ns += now - line_first + period;
            active_pixels += current.width;
          end
          beat_number++;
        end
      end

      if (flags[0]) begin
        completions++;
        completion_crc.push_back(seen_crc);
        completion_exact.push_back(seen_exact && in_frame);
        if (in_frame) begin
          frames_exact++;
          frame_exact[current.index] = 1;
          if (!optional(current) && current.start_ns > required_done_start)
            required_done_start = current.start_ns;
        end
        in_frame = 0;
        skipping = 0;
      end
    endfunction

    function bit all_done();
      return next_index >= video.frames.size() && !in_frame;
    endfunction

    function void finish();
      if (in_frame && !optional(current))
        fail($sformatf("frame %0d still incomplete at the end", current.index));
      for (int j = next_index; j < video.frames.size(); j++)
        if (!optional(video.frames[j]))
          fail($sformatf("frame %0d never came out", j));
    endfunction

    function real rate_mps();
      return active_ns > 0.0 ? active_pixels * 1000.0 / active_ns : 0.0;
    endfunction
  endclass

endpackage

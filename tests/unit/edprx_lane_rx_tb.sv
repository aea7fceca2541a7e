module edprx_lane_rx_tb;

  import edprx_lane_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic [39:0] data_in;
  logic        invert;
  logic        scramble;
  logic [39:0] sym;
  logic        locked;
  logic        scr_ready;
  logic [2:0]  err_count;

  logic [9:0]  dec_code;
  logic        dec_rd_in;
  logic [7:0]  dec_data;
  logic        dec_ctrl;
  logic        dec_code_err;
  logic        dec_disp_err;
  logic        dec_rd_out;
  logic        dec_rd_fixed;

  int          failures;
  int          seed;
  int          checked;

  // decoder tables from the encoder
  bit          known [2][1024];
  logic [8:0]  meaning [2][1024];
  bit          after [2][1024];

  // source stream and what the lane must deliver
  bit          bits [$];
  logic [9:0]  expect_sym [$];
  bit          expect_broken [$];
  int          sr_index [$];
  int          slip_at;
  int          compare_end;
  bit          lane_rd;
  logic [15:0] lfsr;

  // lane output while locked
  logic [9:0]  seen_sym [$];
  int          lock_rises;
  int          lock_falls;
  int          relock_seen;
  int          ready_rises;
  logic        locked_d;
  logic        scr_ready_d;

  edprx_lane_rx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_in   (data_in),
    .invert    (invert),
    .scramble  (scramble),
    .sym       (sym),
    .locked    (locked),
    .scr_ready (scr_ready),
    .err_count (err_count)
  );

  edprx_dec8b10b u_dec (
    .code     (dec_code),
    .rd_in    (dec_rd_in),
    .data     (dec_data),
    .ctrl     (dec_ctrl),
    .code_err (dec_code_err),
    .disp_err (dec_disp_err),
    .rd_out   (dec_rd_out),
    .rd_fixed (dec_rd_fixed)
  );

  always #5 clk = ~clk;

  function automatic void fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void check_code(input int r, input int c);
    if (known[r][c]) begin
      if (dec_code_err || dec_disp_err || {dec_ctrl, dec_data} != meaning[r][c] || dec_rd_out != after[r][c]) begin
        fail($sformatf("decode %b rd %0d gives %b/%h err %b%b rd %b", c[9:0], r, dec_ctrl, dec_data,
                       dec_code_err, dec_disp_err, dec_rd_out));
      end
      if (dec_rd_fixed != (!known[1 - r][c] || after[1 - r][c] == after[r][c])) begin
        fail($sformatf("decode %b rd %0d: rd_fixed %b", c[9:0], r, dec_rd_fixed));
      end
      checked++;
    end else if (known[1 - r][c]) begin
      if (dec_code_err || !dec_disp_err || {dec_ctrl, dec_data} != meaning[1 - r][c]
          || dec_rd_out != after[1 - r][c]) begin
        fail($sformatf("disparity case %b rd %0d gives err %b%b rd %b", c[9:0], r, dec_code_err,
                       dec_disp_err, dec_rd_out));
      end
    end else if (!dec_code_err || dec_disp_err || dec_ctrl) begin
      fail($sformatf("invalid %b rd %0d not flagged", c[9:0], r));
    end
  endfunction

  // every code against the encoder's tables, from both disparities

  task automatic check_decoder();

    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 1024; c++) begin
        known[r][c] = 1'b0;
      end
      for (int v = 0; v < 268; v++) begin
        logic [7:0] value;
        bit         control;
        bit         rd;
        logic [9:0] code;
        control = (v >= 256);
        if (v < 256) begin
          value = 8'(v);
        end else if (v < 264) begin
          value = {3'(v - 256), 5'd28};
        end else begin
          value = {3'd7, (v == 264) ? 5'd23 : (v == 265) ? 5'd27 : (v == 266) ? 5'd29 : 5'd30};
        end
        {rd, code} = encode(value, control, bit'(r));
        if (known[r][code]) begin
          fail($sformatf("encoder gives %b twice", code));
        end
        known[r][code] = 1'b1;
        meaning[r][code] = {control, value};
        after[r][code] = rd;
      end
    end

    checked = 0;
    for (int n = 0; n < 2048; n++) begin
      dec_code = n[9:0];
      dec_rd_in = n[10];
      #1;
      check_code(int'(dec_rd_in), int'(dec_code));
    end
    $display("decoder: %0d codes checked against both disparities", checked);
  endtask

  // PCI Express 1.x scrambler output for zero data after a reset
  localparam logic [7:0] KEYSTREAM [16] = '{
    8'hFF, 8'h17, 8'hC0, 8'h14, 8'hB2, 8'hE7, 8'h02, 8'h82, 8'h72, 8'h6E, 8'h28, 8'hA6, 8'hBE, 8'h6D, 8'hBF, 8'h8D
  };

  task automatic check_keystream();
    logic [15:0] state;
    logic [23:0] scrambled;
    state = 16'hFFFF;
    for (int i = 0; i < 16; i++) begin
      scrambled = edprx_lane_tb_pkg::scramble(8'h00, state);
      state = scrambled[23:8];
      if (scrambled[7:0] != KEYSTREAM[i]) begin
        fail($sformatf("scrambler byte %0d after an SR is %h, expected %h", i, scrambled[7:0], KEYSTREAM[i]));
      end
    end
  endtask

  // one source symbol and its expected decoder output
  task automatic put(input bit control, input logic [7:0] value, input bit broken = 1'b0);
    logic [7:0]  sent;
    logic [9:0]  code;
    logic [23:0] scrambled;
    scrambled = edprx_lane_tb_pkg::scramble(value, lfsr);
    if (control && value == K_SR) begin
      lfsr = 16'hFFFF;
      sent = value;
      sr_index.push_back(expect_sym.size());
    end else begin
      lfsr = scrambled[23:8];
      sent = (scramble && !control) ? scrambled[7:0] : value;
    end
    {lane_rd, code} = encode(sent, control, lane_rd);
    if (broken) begin
      code = broken_code(lane_rd);
    end
    for (int i = 0; i < 10; i++) begin
      bits.push_back(code[i] ^ invert);
    end
    expect_sym.push_back({broken, control, value});
    expect_broken.push_back(broken);
  endtask

  task automatic put_line(input bit reset_scrambler, input int error_at);
    int length;
    put(1'b1, reset_scrambler ? K_SR : K_BS);
    put(1'b0, 8'($urandom));
    put(1'b0, 8'($urandom));
    put(1'b0, 8'($urandom));
    repeat ($urandom_range(2, 9)) put(1'b0, 8'($urandom));
    put(1'b1, K_BE);
    length = $urandom_range(8, 60);
    for (int i = 0; i < length; i++) begin
      if (i == length / 2) begin
        put(1'b1, K_FS);
        repeat ($urandom_range(0, 5)) put(1'b0, 8'($urandom));
        put(1'b1, K_FE);
      end
      put(1'b0, 8'($urandom), i == error_at);
    end
    while (expect_sym.size() % 4 != 0) begin
      put(1'b0, 8'($urandom));
    end
  endtask

  // lane output while locked
  always @(posedge clk) begin
    if (rst_n && locked) begin
      int errors;
      errors = 0;
      for (int s = 0; s < 4; s++) begin
        seen_sym.push_back(sym[10 * s +: 10]);
        errors += int'(sym[10 * s + 9]);
      end
      if (int'(err_count) != errors) begin
        fail($sformatf("err_count %0d with %0d flagged symbols", err_count, errors));
      end
    end
    if (rst_n && locked && !locked_d) begin
      lock_rises++;
      relock_seen = seen_sym.size();
    end
    if (rst_n && !locked && locked_d) begin
      lock_falls++;
    end
    if (rst_n && scr_ready && !scr_ready_d) begin
      ready_rises++;
      if (sym[8:0] != {1'b1, K_SR}) begin
        fail($sformatf("scr_ready rose with %h in slot 0, not with an SR", sym[9:0]));
      end
    end
    if (rst_n && scr_ready && !locked) begin
      fail("scr_ready without lock");
    end
    locked_d <= locked;
    scr_ready_d <= scr_ready;
  end

  // from an SR on, the output must follow the source symbol for symbol
  function automatic int match_from_sr(input int first_seen, input int last_seen);
    int start;
    int best;
    best = -1;
    foreach (sr_index[k]) begin
      bit good;
      start = sr_index[k];
      good = 1'b1;
      for (int i = first_seen; i < last_seen && good; i++) begin
        int e;
        e = start + i - first_seen;
        if (e >= compare_end) begin
          break;
        end
        if (expect_broken[e]) begin
          good = seen_sym[i][9];
        end else begin
          good = (seen_sym[i] == {1'b0, expect_sym[e][8:0]});
        end
      end
      if (good) begin
        best = start;
      end
    end
    return best;
  endfunction

  initial begin
    int lines;
    int offset;
    int first_sr;
    int matched;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    failures = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    data_in = '0;
    locked_d = 1'b0;
    scr_ready_d = 1'b0;

    check_decoder();
    check_keystream();

    invert = 1'($urandom);
    scramble = 1'b1;
    lane_rd = 1'($urandom);
    lfsr = 16'($urandom);

    // random bit offset, then two parts with a bit slip between them
    offset = $urandom_range(0, 39);
    for (int i = 0; i < offset; i++) begin
      bits.push_back(1'(i));
    end
    lines = 0;
    repeat (3) begin
      put_line(1'b0, -1);
      lines++;
    end
    put_line(1'b1, -1);
    put_line(1'b0, 20);
    repeat (3) put_line(1'b0, -1);
    slip_at = expect_sym.size();
    repeat ($urandom_range(1, 9)) bits.push_back(1'($urandom));
    repeat (3) put_line(1'b0, -1);
    put_line(1'b1, -1);
    repeat (3) put_line(1'b0, -1);
    compare_end = expect_sym.size();
    put_line(1'b0, -1);
    $display("lane: offset %0d invert %0d, %0d symbols, slip after symbol %0d", offset, invert, expect_sym.size(),
             slip_at);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (bits.size() >= 40) begin
      @(negedge clk);
      for (int i = 0; i < 40; i++) begin
        data_in[i] = bits.pop_front();
      end
    end
    @(negedge clk);
    data_in = {20{2'b01}};
    repeat (10) @(posedge clk);

    // first part: lock, then the first SR
    first_sr = -1;
    foreach (seen_sym[i]) begin
      if (i % 4 == 0 && seen_sym[i][8:0] == {1'b1, K_SR}) begin
        first_sr = i;
        break;
      end
    end
    if (first_sr < 0) begin
      fail("no SR in slot 0 after lock");
    end else begin
      int second_sr;
      second_sr = -1;
      for (int i = relock_seen + (4 - relock_seen % 4) % 4; i < seen_sym.size(); i += 4) begin
        if (seen_sym[i][8:0] == {1'b1, K_SR}) begin
          second_sr = i;
          break;
        end
      end
      matched = match_from_sr(first_sr, first_sr + 4 * ((slip_at - sr_index[0]) / 4) - 8);
      if (matched != sr_index[0]) begin
        fail("output before the slip does not follow the source");
      end
      if (second_sr < 0) begin
        fail("no SR in slot 0 after the relock");
      end else begin
        matched = match_from_sr(second_sr, seen_sym.size());
        if (matched != sr_index[1]) begin
          fail("output after the relock does not follow the source");
        end
      end
    end

    if (lock_rises != 2 || lock_falls != 1) begin
      fail($sformatf("lock rose %0d and fell %0d times, expected a relock", lock_rises, lock_falls));
    end
    if (ready_rises != 2) begin
      fail($sformatf("scr_ready rose %0d times", ready_rises));
    end

    if (failures == 0) begin
      $display("PASS edprx_lane_rx_tb");
    end else begin
      $error("FAIL edprx_lane_rx_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL edprx_lane_rx_tb: timeout");
    $finish;
  end

endmodule

module edprx_buf_read_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic         hold,
  input  logic [8:0]   wr_gray,
  input  logic         issue_next,
  input  logic         issue,
  input  logic         idle,
  input  logic         move,
  output logic         up,
  output logic         hold_seen,
  output logic         filled,
  output logic         clear,
  output logic [8:0]   rd_gray,
  output logic [4:0]   mem_rd_en,
  output logic [39:0]  mem_rd_addr,
  input  logic [127:0] mem_rd_data,
  input  logic [15:0]  mem_rd_marker,
  output logic [127:0] word_data,
  output logic [15:0]  word_marker
);

  logic         live_seen;
  logic [8:0]   wr_gray_seen;
  logic [8:0]   wr_ptr_d;
  logic [8:0]   wr_ptr_q;
  logic         up_q;
  logic         clear_q;
  logic         low_seen_q;
  logic         zero;
  logic [8:0]   issue_ptr_q;
  logic [8:0]   read_ptr_q;
  logic [8:0]   rd_gray_q;
  logic [4:0]   rd_en_q;
  logic [7:0]   rd_addr_q [5];
  logic [127:0] capture_data_q;
  logic [15:0]  capture_marker_q;
  logic [127:0] transport_data_q;
  logic [15:0]  transport_marker_q;

  // crossings from the writer
  edprx_sync #(.W(1)) u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (live),
    .q     (live_seen)
  );

  edprx_sync #(.W(1)) u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold),
    .q     (hold_seen)
  );

  edprx_sync #(.W(9)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      wr_ptr_d[i] = ^(wr_gray_seen >> i);
    end
  end

  // half handshake
  assign zero = idle && !up_q && !clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      up_q <= 1'b0;
      clear_q <= 1'b1;
      low_seen_q <= 1'b0;
    end else begin
      wr_ptr_q <= wr_ptr_d;
      if (up_q) begin
        if (!live_seen) begin
          up_q <= 1'b0;
        end
      end else if (zero) begin
        clear_q <= 1'b1;
      end else if (clear_q) begin
        // a live level from before the clear is not trusted
        if (!live_seen) begin
          low_seen_q <= 1'b1;
        end else if (low_seen_q && wr_gray_seen == '0) begin
          up_q <= 1'b1;
          clear_q <= 1'b0;
          low_seen_q <= 1'b0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr_q <= '0;
      read_ptr_q <= '0;
      rd_gray_q <= '0;
      rd_en_q <= '0;
      for (int b = 0; b < 5; b++) begin
        rd_addr_q[b] <= '0;
      end
    end else begin
      if (zero) begin
        issue_ptr_q <= '0;
        read_ptr_q <= '0;
      end else if (move) begin
        issue_ptr_q <= wr_ptr_q;
        read_ptr_q <= wr_ptr_q;
      end else begin
        issue_ptr_q <= issue_ptr_q + {8'd0, issue_next};
        read_ptr_q <= read_ptr_q + {8'd0, rd_en_q[0]};
      end
      rd_gray_q <= read_ptr_q ^ (read_ptr_q >> 1);

      // each bank keeps its own address copy at its pins
      rd_en_q <= {5{issue}};
      for (int b = 0; b < 5; b++) begin
        if (zero) begin
          rd_addr_q[b] <= '0;
        end else if (move) begin
          rd_addr_q[b] <= wr_ptr_q[7:0];
        end else if (rd_en_q[b]) begin
          rd_addr_q[b] <= rd_addr_q[b] + 8'd1;
        end
      end
    end
  end

  // capture at DOUT, then transport
  always_ff @(posedge clk) begin
    capture_data_q <= mem_rd_data;
    capture_marker_q <= mem_rd_marker;
    transport_data_q <= capture_data_q;
    transport_marker_q <= capture_marker_q;
  end

  assign up = up_q;
  assign filled = (issue_ptr_q != wr_ptr_q);
  assign clear = clear_q;
  assign rd_gray = rd_gray_q;
  assign mem_rd_en = rd_en_q;
  assign word_data = transport_data_q;
  assign word_marker = transport_marker_q;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      mem_rd_addr[8*b +: 8] = rd_addr_q[b];
    end
  end

endmodule

module edprx_word_fifo_release11 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         push,
  input  logic [271:0] push_data,
  output logic         word_valid,
  output logic [271:0] word_data,
  input  logic         pop
);

  // the head register is the eighth entry
  localparam int STORE = 7;

  logic [271:0] store [STORE];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   store_count;
  logic         head_free;
  logic         store_empty;
  logic         store_write;
  logic         store_read;
  logic [271:0] store_head;

  assign head_free = !word_valid || pop;
  assign store_empty = store_count == 3'd0;
  assign store_read = head_free && !store_empty;
  assign store_write = push && !(head_free && store_empty);

  // head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (head_free) begin
      word_valid <= !store_empty || push;
    end
  end

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_index == 3'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (!store_empty) begin
        word_data <= store_head;
      end else begin
        word_data <= push_data;
      end
    end
  end

  // store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end else if (flush) begin
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_index <= write_index == 3'(STORE - 1) ? 3'd0 : write_index + 3'd1;
      end
      if (store_read) begin
        read_index <= read_index == 3'(STORE - 1) ? 3'd0 : read_index + 3'd1;
      end
      store_count <= store_count + 3'(store_write) - 3'(store_read);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_index] <= push_data;
    end
  end

  // the reset only disables the checks below
  /* verilator lint_off SYNCASYNCNET */
  // a full FIFO never sees a push, because the reader holds one credit per entry
  assert property (@(posedge clk) disable iff (!rst_n)
    !(!flush && push && word_valid && !pop && store_count == 3'(STORE)));

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !word_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule

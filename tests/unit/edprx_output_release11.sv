module edprx_output_release11 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [239:0] beat_data,
  input  logic         beat_sof,
  input  logic         beat_sol,
  input  logic         beat_eol,
  input  logic         beat_eof,
  output logic         room,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [239:0] pix_data,
  output logic         pix_sof,
  output logic         pix_sol,
  output logic         pix_eol,
  output logic         pix_eof
);

  // the port registers are the last entry
  localparam int DEPTH = 4;
  localparam int STORE = DEPTH - 1;
  localparam int ENTRY_W = 244;

  logic [ENTRY_W-1:0] store [STORE];
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [1:0]         store_count;
  logic [ENTRY_W-1:0] beat_entry;
  logic [ENTRY_W-1:0] head_next;
  logic               head_free;
  logic               store_empty;
  logic               store_write;
  logic               store_read;
  logic [2:0]         used;
  logic [2:0]         used_next;
  logic [ENTRY_W-1:0] store_head;

  assign beat_entry = {beat_sof, beat_sol, beat_eol, beat_eof, beat_data};

  assign head_free = !pix_valid || pix_ready;
  assign store_empty = store_count == 2'd0;
  assign store_read = head_free && !store_empty;
  assign store_write = beat_valid && !(head_free && store_empty);

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_index == 2'(i)) begin
        store_head = store[i];
      end
    end
  end

  // port registers, cleared while no beat is offered
  always_comb begin
    if (!store_empty) begin
      head_next = store_head;
    end else if (beat_valid) begin
      head_next = beat_entry;
    end else begin
      head_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      {pix_sof, pix_sol, pix_eol, pix_eof, pix_data} <= '0;
    end else if (head_free) begin
      pix_valid <= !store_empty || beat_valid;
      {pix_sof, pix_sol, pix_eol, pix_eof, pix_data} <= head_next;
    end
  end

  // store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_index <= write_index == 2'(STORE - 1) ? 2'd0 : write_index + 2'd1;
      end
      if (store_read) begin
        read_index <= read_index == 2'(STORE - 1) ? 2'd0 : read_index + 2'd1;
      end
      store_count <= store_count + 2'(store_write) - 2'(store_read);
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_index] <= beat_entry;
    end
  end

  // room must also cover the beat that the gearbox may produce at this edge
  // and the one at the next edge, because it reaches the gearbox a cycle late
  assign used = 3'(pix_valid) + 3'(store_count);
  assign used_next = used + 3'(beat_valid) - 3'(pix_valid && pix_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= used_next + 3'(room) <= 3'(DEPTH - 1);
    end
  end

  // the reset only disables the checks below
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && store_count == 2'(STORE) && !head_free));
  /* verilator lint_on SYNCASYNCNET */

endmodule

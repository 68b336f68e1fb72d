module pixel_fifo (
  input logic pix_clk,
  input logic core_clk,
  input logic pix_rst_n,
  input logic core_rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic pix_valid,
  input logic [63:0] pix_data,
  output logic pix_ready,
  input logic core_ready,
  output logic beat_valid,
  output logic [63:0] beat_data,
  output logic beat_mark,
  input logic beat_ready
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // the write side is reset by either domain, the read side by the core alone
  logic either_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign either_rst_n = pix_rst_n & core_rst_n;

  reset_sync u_write_reset_sync (
    .clk(pix_clk),
    .rst_n_in(either_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_rst_n)
  );

  // write side
  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_count_seen;
  logic [4:0] write_count_next;
  logic core_ready_seen;
  logic ready_reg;
  logic mark_pending;
  logic write;
  logic full_next;
  logic clear_request;
  logic clear_done;
  logic clear_done_seen;

  sync_cell #(.WIDTH(5)) u_read_pointer_sync (
    .clk(pix_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  sync_cell u_clear_done_sync (
    .clk(pix_clk),
    .rst_n(write_rst_n),
    .d(clear_done),
    .q(clear_done_seen)
  );

  sync_cell u_core_ready_sync (
    .clk(pix_clk),
    .rst_n(write_rst_n),
    .d(core_ready),
    .q(core_ready_seen)
  );

  assign pix_ready = ready_reg & ~test_mode;
  assign write = pix_valid & pix_ready;
  assign write_count_next = write_count + {4'd0, write};
  assign read_count_seen = from_gray(read_gray_seen);
  assign full_next = (write_count_next[4] != read_count_seen[4]) && (write_count_next[3:0] == read_count_seen[3:0]);

  // a reset of this side asks the read side to clear, and no beat is written until its answer has come and gone
  always_ff @(posedge pix_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      clear_request <= 1'b1;
    end else if (clear_done_seen) begin
      clear_request <= 1'b0;
    end
  end

  // ready is registered for the port budget, so it looks one write ahead
  always_ff @(posedge pix_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      ready_reg <= 1'b0;
      mark_pending <= 1'b1;
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      ready_reg <= core_ready_seen & ~full_next & ~clear_request & ~clear_done_seen;
      if (write) begin
        mark_pending <= 1'b0;
      end
    end
  end

  // storage, one clock gate per entry in place of the write multiplexers
  logic [DEPTH-1:0][64:0] storage;
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(pix_clk),
      .enable(write && (write_count[3:0] == entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      storage[entry] <= {mark_pending, pix_data};
    end
  end

  // read side
  logic [4:0] read_count;
  logic [4:0] read_count_next;
  logic [4:0] write_gray_seen;
  logic [4:0] write_gray_held;
  logic clear_request_seen;
  logic not_empty;
  logic load;

  sync_cell u_clear_request_sync (
    .clk(core_clk),
    .rst_n(read_rst_n),
    .d(clear_request),
    .q(clear_request_seen)
  );

  sync_cell #(.WIDTH(5)) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // the write pointer jumps to 0 as the clear request rises, so one more stage here lets the request arrive no later
  // than the jump and a pointer caught half way is never read
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_held <= '0;
    end else begin
      write_gray_held <= write_gray_seen;
    end
  end

  assign not_empty = (read_gray != write_gray_held);
  assign load = ~clear_request_seen & not_empty & (~beat_valid | beat_ready);
  assign read_count_next = read_count + {4'd0, load};

  // a pix reset empties this side at a core edge, so the parser sees a beat either whole or not at all
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
      clear_done <= 1'b0;
    end else if (clear_request_seen) begin
      read_count <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
      clear_done <= (read_gray == '0);
    end else begin
      read_count <= read_count_next;
      read_gray <= to_gray(read_count_next);
      clear_done <= 1'b0;
      if (load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {beat_mark, beat_data} <= storage[read_count[3:0]];
    end
  end

endmodule

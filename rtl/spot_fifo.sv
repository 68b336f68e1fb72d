module spot_fifo (
  input logic core_clk,
  input logic tx_clk,
  input logic core_rst_n,
  input logic tx_rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic rec_valid,
  input logic [255:0] rec_data,
  output logic rec_ready,
  output logic spot_valid,
  output logic [63:0] spot_data,
  input logic spot_ready
);

  import dace_spf_pkg::*;

  localparam int SLOTS = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // the write side is reset by the core alone and the tx side only by both resets together. a reset of one side
  // reaches the tx side as a clear request from the write side, so no lone reset edge reaches the output register
  logic both_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic tx_reset_held_n;
  logic tx_out_of_reset;

  assign both_rst_n = core_rst_n | tx_rst_n;

  reset_sync u_write_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk(tx_clk),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_rst_n)
  );

  // a tx reset reaches the write side as a level in core_clk, stretched so that a short pulse is not missed
  reset_sync u_tx_reset_sync (
    .clk(core_clk),
    .rst_n_in(tx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(tx_reset_held_n)
  );

  sync_cell u_tx_reset_level_sync (
    .clk(core_clk),
    .rst_n(write_rst_n),
    .d(tx_reset_held_n),
    .q(tx_out_of_reset)
  );

  // write side
  logic [2:0] write_count;
  logic [2:0] write_count_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] read_gray_seen;
  logic [2:0] read_count_seen;
  logic store;
  logic full_next;
  logic clear_request;
  logic clear_done;
  logic clear_done_seen;

  sync_cell #(.WIDTH(3)) u_read_pointer_sync (
    .clk(core_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  sync_cell u_clear_done_sync (
    .clk(core_clk),
    .rst_n(write_rst_n),
    .d(clear_done),
    .q(clear_done_seen)
  );

  assign store = rec_valid & rec_ready;
  assign write_count_next = write_count + {2'd0, store};
  assign read_count_seen = from_gray(read_gray_seen);
  assign full_next = (write_count_next[2] != read_count_seen[2]) && (write_count_next[1:0] == read_count_seen[1:0]);

  // a reset of either side asks the tx side to clear, and no record is stored until its answer has come and gone
  always_ff @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      clear_request <= 1'b1;
    end else if (!tx_out_of_reset) begin
      clear_request <= 1'b1;
    end else if (clear_done_seen) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      rec_ready <= 1'b0;
    end else if (clear_request) begin
      write_count <= '0;
      write_gray <= '0;
      rec_ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      rec_ready <= ~full_next & tx_out_of_reset & ~clear_done_seen;
    end
  end

  // storage, one clock gate per record slot
  logic [SLOTS-1:0][255:0] storage;
  logic [SLOTS-1:0] slot_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk(core_clk),
      .enable(store && (write_count[1:0] == slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      storage[slot] <= rec_data;
    end
  end

  // read side
  logic [2:0] read_count;
  logic [2:0] write_gray_seen;
  logic [2:0] write_gray_held;
  logic clear_request_seen;
  logic record_open;
  logic available;

  sync_cell u_clear_request_sync (
    .clk(tx_clk),
    .rst_n(read_rst_n),
    .d(clear_request),
    .q(clear_request_seen)
  );

  sync_cell #(.WIDTH(3)) u_write_pointer_sync (
    .clk(tx_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // a core reset moves the write pointer to 0 as the clear request rises, so one more stage here lets the request
  // arrive no later than the jump and a pointer caught half way is never read
  always_ff @(posedge tx_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_held <= '0;
    end else begin
      write_gray_held <= write_gray_seen;
    end
  end

  assign available = (read_gray != write_gray_held);

  // output register and word position
  logic valid_reg;
  logic [63:0] data_reg;
  logic [1:0] word_position;
  logic output_free;
  logic filler;
  logic from_fifo;
  logic load;
  logic [255:0] slot_record;
  logic [63:0] slot_word;

  // a record already started whose slot was emptied by a reset is finished with filler words
  assign filler = (word_position != 2'd0) & ~record_open;
  assign from_fifo = available & ((word_position == 2'd0) | record_open);
  assign output_free = ~valid_reg | spot_ready;

  // no word is loaded while the tx side clears, and fillers wait until the request is withdrawn
  assign load = output_free & ~clear_request_seen & (filler | from_fifo);

  assign slot_record = storage[read_count[1:0]];
  assign slot_word = slot_record[64*word_position +: 64];

  always_ff @(posedge tx_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      record_open <= 1'b0;
      clear_done <= 1'b0;
    end else if (clear_request_seen) begin
      read_count <= '0;
      read_gray <= '0;
      record_open <= 1'b0;
      clear_done <= (read_gray == '0);
    end else begin
      clear_done <= 1'b0;
      if (load && !filler) begin
        if (word_position == 2'd3) begin
          read_count <= read_count + 3'd1;
          read_gray <= to_gray(read_count + 3'd1);
          record_open <= 1'b0;
        end else begin
          record_open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge tx_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      valid_reg <= 1'b0;
      word_position <= '0;
      data_reg <= '0;
    end else if (load) begin
      valid_reg <= 1'b1;
      word_position <= word_position + 2'd1;
      data_reg <= filler ? {TAG_ABORTED, 62'd0} : slot_word;
    end else if (spot_ready) begin
      valid_reg <= 1'b0;
    end
  end

  assign spot_valid = valid_reg & ~test_mode;
  assign spot_data = data_reg;

endmodule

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

  // a reset of either domain empties both sides at the same instant
  logic either_rst_n;
  logic both_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic output_rst_n;

  assign either_rst_n = core_rst_n & tx_rst_n;
  assign both_rst_n = core_rst_n | tx_rst_n;

  reset_sync u_write_reset_sync (
    .clk(core_clk),
    .rst_n_in(either_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk(tx_clk),
    .rst_n_in(either_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_rst_n)
  );

  // the output register outlives a reset of one side, so a cut record can be finished
  reset_sync u_output_reset_sync (
    .clk(tx_clk),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(output_rst_n)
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

  sync_cell #(.WIDTH(3)) u_read_pointer_sync (
    .clk(core_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  assign store = rec_valid & rec_ready;
  assign write_count_next = write_count + {2'd0, store};
  assign read_count_seen = from_gray(read_gray_seen);
  assign full_next = (write_count_next[2] != read_count_seen[2]) && (write_count_next[1:0] == read_count_seen[1:0]);

  always_ff @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      rec_ready <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      rec_ready <= ~full_next;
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
  logic record_open;
  logic available;

  sync_cell #(.WIDTH(3)) u_write_pointer_sync (
    .clk(tx_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign available = (read_gray != write_gray_seen);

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

  // read_rst_n stops new words while either side is in reset
  assign load = output_free & read_rst_n & (filler | from_fifo);

  assign slot_record = storage[read_count[1:0]];
  assign slot_word = slot_record[64*word_position +: 64];

  always_ff @(posedge tx_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      record_open <= 1'b0;
    end else if (load && !filler) begin
      if (word_position == 2'd3) begin
        read_count <= read_count + 3'd1;
        read_gray <= to_gray(read_count + 3'd1);
        record_open <= 1'b0;
      end else begin
        record_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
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

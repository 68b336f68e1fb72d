module union_find
  import dace_spf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic rs_wr_valid,
  input  label_t rs_wr_addr,
  input  parent_entry_t rs_wr_data,

  input  logic ld_rd_valid,
  input  label_t ld_rd_addr,
  output parent_entry_t ld_rd_data,
  input  logic ld_wr_valid,
  input  label_t ld_wr_addr,
  input  parent_entry_t ld_wr_data,
  output logic ld_wr_ready,

  input  logic fl_rd_valid,
  input  label_t fl_rd_addr,
  output logic [15:0] fl_rd_data,
  input  logic fl_wr_valid,
  input  label_t fl_wr_addr,
  input  logic [15:0] fl_wr_data,
  output logic fl_wr_ready,

  output logic obs_valid,
  output label_t obs_addr,
  output logic [15:0] obs_data,

  output logic free_valid,
  output label_t free_label,

  output logic core_ready
);

  logic [LABEL_W:0] clear_index;
  logic clearing;
  logic clear_done;

  logic grant_clear;
  logic grant_flush;
  logic grant_loader;
  logic accept_valid;
  label_t accept_addr;
  logic [15:0] accept_data;

  logic write_en;
  label_t write_addr;
  logic [15:0] write_data;
  logic write_free;

  logic [15:0] copy0_rd_data;
  logic [15:0] copy1_rd_data;
  parent_entry_t find_data;

  logic [15:0] flush_data;
  logic forward_valid;
  logic [15:0] forward_data;
  logic forward_valid_late;
  logic [15:0] forward_data_late;
  logic hit_accept;
  logic hit_write;

  // port A arbitration: resolver, clear sweep, flush, loader
  assign clearing = !clear_index[LABEL_W];
  assign grant_clear = !rs_wr_valid && clearing;
  assign fl_wr_ready = !rs_wr_valid && !clearing;
  assign grant_flush = fl_wr_valid && fl_wr_ready;
  assign ld_wr_ready = !rs_wr_valid && !clearing && !fl_wr_valid;
  assign grant_loader = ld_wr_valid && ld_wr_ready;

  assign accept_valid = rs_wr_valid || grant_clear || grant_flush || grant_loader;

  always_comb begin
    if (rs_wr_valid) begin
      accept_addr = rs_wr_addr;
      accept_data = rs_wr_data;
    end else if (grant_clear) begin
      accept_addr = clear_index[LABEL_W-1:0];
      accept_data = '0;
    end else if (grant_flush) begin
      accept_addr = fl_wr_addr;
      accept_data = fl_wr_data;
    end else begin
      accept_addr = ld_wr_addr;
      accept_data = ld_wr_data;
    end
  end

  assign obs_valid = accept_valid;
  assign obs_addr = accept_addr;
  assign obs_data = accept_data;

  // clear sweep after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (grant_clear) begin
        clear_index <= clear_index + 1'b1;
      end
      clear_done <= !clearing;
      core_ready <= clear_done;
    end
  end

  // port A registers, shared by both copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_free <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      write_en <= accept_valid;
      write_free <= grant_flush && !fl_wr_data[LABEL_W];
      free_valid <= write_en && write_free;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      write_addr <= accept_addr;
      write_data <= accept_data;
    end
    if (write_en && write_free) begin
      free_label <= write_addr;
    end
  end

  sram_2p_512x16 u_parent0 (
    .clk(clk),
    .wr_en(write_en),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(ld_rd_valid),
    .rd_addr(ld_rd_addr),
    .rd_data(copy0_rd_data)
  );

  sram_2p_512x16 u_parent1 (
    .clk(clk),
    .wr_en(write_en),
    .wr_addr(write_addr),
    .wr_data(write_data),
    .rd_en(fl_rd_valid),
    .rd_addr(fl_rd_addr),
    .rd_data(copy1_rd_data)
  );

  // loader finds, captured next to the macro
  // Read data is taken every cycle with no enable in front of the register,
  // which the macro allows because it holds its output between reads.
  always_ff @(posedge clk) begin
    find_data <= parent_entry_t'(copy0_rd_data);
  end

  assign ld_rd_data = find_data;

  // flush reads with forwarding
  // The macro returns old data for a write at the edge of the read, and a write
  // accepted in the request cycle reaches the macro one edge after the read, so
  // both are forwarded.
  assign hit_accept = accept_valid && accept_addr == fl_rd_addr;
  assign hit_write = write_en && write_addr == fl_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_valid_late <= 1'b0;
    end else begin
      forward_valid <= fl_rd_valid && (hit_accept || hit_write);
      forward_valid_late <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fl_rd_valid) begin
      forward_data <= hit_accept ? accept_data : write_data;
    end
    forward_data_late <= forward_data;
    flush_data <= copy1_rd_data;
  end

  assign fl_rd_data = forward_valid_late ? forward_data_late : flush_data;

endmodule

module dace_spf
  import dace_spf_pkg::*;
(
  input logic core_clk,
  input logic pix_clk,
  input logic tx_clk,
  input logic scan_clk,
  input logic core_rst_n,
  input logic pix_rst_n,
  input logic tx_rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic pix_valid,
  input logic [63:0] pix_data,
  output logic pix_ready,
  output logic spot_valid,
  output logic [63:0] spot_data,
  input logic spot_ready,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // clocks
  logic clk;
  logic pix_clock;
  logic tx_clock;

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk)
  );

  clock_mux u_pix_clock_mux (
    .clk_func(pix_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(pix_clock)
  );

  clock_mux u_tx_clock_mux (
    .clk_func(tx_clk),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(tx_clock)
  );

  // core reset
  logic rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // input fifo
  logic core_ready;
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_mark;
  logic beat_ready;

  pixel_fifo u_pixel_fifo (
    .pix_clk(pix_clock),
    .core_clk(clk),
    .pix_rst_n(pix_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .core_ready(core_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_mark(beat_mark),
    .beat_ready(beat_ready)
  );

  // parser
  logic ps_valid;
  ps_item_t ps_item;
  logic ps_ready;

  stream_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_mark(beat_mark),
    .beat_ready(beat_ready),
    .ps_valid(ps_valid),
    .ps_item(ps_item),
    .ps_ready(ps_ready)
  );

  // run extractor
  logic rs_valid;
  run_item_t rs_item;
  logic rs_ready;

  run_extractor u_extractor (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .ps_valid(ps_valid),
    .ps_item(ps_item),
    .ps_ready(ps_ready),
    .rs_valid(rs_valid),
    .rs_item(rs_item),
    .rs_ready(rs_ready)
  );

  // resolver to accumulator and flush
  logic op_valid;
  acc_op_t op_item;
  logic op_ready;
  logic fd_valid;
  frame_info_t fd_info;
  logic [1:0] fd_seq;
  logic fd_ready;

  // parent table port for the flush
  logic fl_rd_valid;
  label_t fl_rd_addr;
  parent_entry_t fl_rd_data;
  logic fl_wr_valid;
  label_t fl_wr_addr;
  parent_entry_t fl_wr_data;
  logic fl_wr_ready;
  logic obs_valid;
  label_t obs_addr;
  parent_entry_t obs_data;

  // label pool
  logic pool_alloc_valid;
  label_t pool_alloc_label;
  logic pool_alloc_take;
  logic pool_free_valid;
  label_t pool_free_label;

  // resolver parent writes and union notices
  logic parent_write_valid;
  label_t parent_write_addr;
  parent_entry_t parent_write_data;
  logic union_valid;
  label_t union_from;
  label_t union_to;

  // run list writes
  logic list_write_valid;
  logic list_write_bank;
  logic [9:0] list_write_index;
  logic [7:0] list_write_y;
  logic [7:0] list_write_xs;
  logic [7:0] list_write_xe;
  label_t list_write_label;
  logic [10:0] list_count;
  logic write_bank;

  // loader control and next row
  logic take_valid;
  logic [7:0] take_row;
  logic take_frame_start;
  logic take_list_ok;
  logic loader_cancel;
  logic next_ready;
  logic [RUNS_PER_ROW-1:0] next_valid;
  logic [RUNS_PER_ROW-1:0][7:0] next_xs;
  logic [RUNS_PER_ROW-1:0][7:0] next_xe;
  logic [RUNS_PER_ROW-1:0][LABEL_W-1:0] next_label;

  // run list reads
  logic list_read_valid;
  logic list_read_bank;
  logic [9:0] list_read_index;
  logic list_read_ready;
  logic list_data_valid;
  logic [7:0] list_data_y;
  logic [7:0] list_data_xs;
  logic [7:0] list_data_xe;
  label_t list_data_label;

  // loader finds and compression
  logic find_valid;
  label_t find_addr;
  parent_entry_t find_data;
  logic compress_valid;
  label_t compress_addr;
  parent_entry_t compress_data;
  logic compress_ready;

  label_resolver u_resolver (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .rs_valid(rs_valid),
    .rs_item(rs_item),
    .rs_ready(rs_ready),
    .op_valid(op_valid),
    .op_item(op_item),
    .op_ready(op_ready),
    .fd_valid(fd_valid),
    .fd_info(fd_info),
    .fd_seq(fd_seq),
    .fd_ready(fd_ready),
    .alloc_valid(pool_alloc_valid),
    .alloc_label(pool_alloc_label),
    .alloc_take(pool_alloc_take),
    .pw_valid(parent_write_valid),
    .pw_addr(parent_write_addr),
    .pw_data(parent_write_data),
    .union_valid(union_valid),
    .union_from(union_from),
    .union_to(union_to),
    .lw_valid(list_write_valid),
    .lw_bank(list_write_bank),
    .lw_index(list_write_index),
    .lw_y(list_write_y),
    .lw_xs(list_write_xs),
    .lw_xe(list_write_xe),
    .lw_label(list_write_label),
    .list_count(list_count),
    .write_bank(write_bank),
    .take_valid(take_valid),
    .take_row(take_row),
    .take_frame_start(take_frame_start),
    .take_list_ok(take_list_ok),
    .cancel(loader_cancel),
    .n_ready(next_ready),
    .n_valid(next_valid),
    .n_xs(next_xs),
    .n_xe(next_xe),
    .n_label(next_label)
  );

  label_pool u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(pool_alloc_valid),
    .alloc_label(pool_alloc_label),
    .alloc_take(pool_alloc_take),
    .free_valid(pool_free_valid),
    .free_label(pool_free_label)
  );

  union_find u_union_find (
    .clk(clk),
    .rst_n(rst_n),
    .rs_wr_valid(parent_write_valid),
    .rs_wr_addr(parent_write_addr),
    .rs_wr_data(parent_write_data),
    .ld_rd_valid(find_valid),
    .ld_rd_addr(find_addr),
    .ld_rd_data(find_data),
    .ld_wr_valid(compress_valid),
    .ld_wr_addr(compress_addr),
    .ld_wr_data(compress_data),
    .ld_wr_ready(compress_ready),
    .fl_rd_valid(fl_rd_valid),
    .fl_rd_addr(fl_rd_addr),
    .fl_rd_data(fl_rd_data),
    .fl_wr_valid(fl_wr_valid),
    .fl_wr_addr(fl_wr_addr),
    .fl_wr_data(fl_wr_data),
    .fl_wr_ready(fl_wr_ready),
    .obs_valid(obs_valid),
    .obs_addr(obs_addr),
    .obs_data(obs_data),
    .free_valid(pool_free_valid),
    .free_label(pool_free_label),
    .core_ready(core_ready)
  );

  run_list u_run_list (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(list_write_valid),
    .wr_bank(list_write_bank),
    .wr_index(list_write_index),
    .wr_y(list_write_y),
    .wr_xs(list_write_xs),
    .wr_xe(list_write_xe),
    .wr_label(list_write_label),
    .rd_valid(list_read_valid),
    .rd_bank(list_read_bank),
    .rd_index(list_read_index),
    .rd_ready(list_read_ready),
    .rd_data_valid(list_data_valid),
    .rd_y(list_data_y),
    .rd_xs(list_data_xs),
    .rd_xe(list_data_xe),
    .rd_label(list_data_label)
  );

  prev_frame_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .take_valid(take_valid),
    .take_row(take_row),
    .take_frame_start(take_frame_start),
    .take_list_ok(take_list_ok),
    .cancel(loader_cancel),
    .write_bank(write_bank),
    .list_count(list_count),
    .union_valid(union_valid),
    .union_from(union_from),
    .union_to(union_to),
    .n_ready(next_ready),
    .n_valid(next_valid),
    .n_xs(next_xs),
    .n_xe(next_xe),
    .n_label(next_label),
    .rd_valid(list_read_valid),
    .rd_bank(list_read_bank),
    .rd_index(list_read_index),
    .rd_ready(list_read_ready),
    .rd_data_valid(list_data_valid),
    .rd_y(list_data_y),
    .rd_xs(list_data_xs),
    .rd_xe(list_data_xe),
    .rd_label(list_data_label),
    .find_valid(find_valid),
    .find_addr(find_addr),
    .find_data(find_data),
    .comp_valid(compress_valid),
    .comp_addr(compress_addr),
    .comp_data(compress_data),
    .comp_ready(compress_ready)
  );

  // moment accumulator
  logic em_rd_valid;
  label_t em_rd_label;
  logic em_rd_ready;
  logic em_rd_data_valid;
  logic [255:0] em_rd_data;
  logic tr_valid;
  logic [255:0] tr_record;
  logic tr_ready;
  logic acc_done_valid;
  logic [15:0] acc_done_truncated;

  moment_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .op_valid(op_valid),
    .op_item(op_item),
    .op_ready(op_ready),
    .em_rd_valid(em_rd_valid),
    .em_rd_label(em_rd_label),
    .em_rd_ready(em_rd_ready),
    .em_rd_data_valid(em_rd_data_valid),
    .em_rd_data(em_rd_data),
    .tr_valid(tr_valid),
    .tr_record(tr_record),
    .tr_ready(tr_ready),
    .acc_done_valid(acc_done_valid),
    .acc_done_truncated(acc_done_truncated)
  );

  // closure and flush
  logic rec_valid;
  logic [255:0] rec_data;
  logic rec_ready;

  spot_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .fd_valid(fd_valid),
    .fd_info(fd_info),
    .fd_seq(fd_seq),
    .fd_ready(fd_ready),
    .fl_rd_valid(fl_rd_valid),
    .fl_rd_addr(fl_rd_addr),
    .fl_rd_data(fl_rd_data),
    .fl_wr_valid(fl_wr_valid),
    .fl_wr_addr(fl_wr_addr),
    .fl_wr_data(fl_wr_data),
    .fl_wr_ready(fl_wr_ready),
    .obs_valid(obs_valid),
    .obs_addr(obs_addr),
    .obs_data(obs_data),
    .em_rd_valid(em_rd_valid),
    .em_rd_label(em_rd_label),
    .em_rd_ready(em_rd_ready),
    .em_rd_data_valid(em_rd_data_valid),
    .em_rd_data(em_rd_data),
    .tr_valid(tr_valid),
    .tr_record(tr_record),
    .tr_ready(tr_ready),
    .acc_done_valid(acc_done_valid),
    .acc_done_truncated(acc_done_truncated),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

  // output fifo
  spot_fifo u_spot_fifo (
    .core_clk(clk),
    .tx_clk(tx_clock),
    .core_rst_n(core_rst_n),
    .tx_rst_n(tx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .spot_valid(spot_valid),
    .spot_data(spot_data),
    .spot_ready(spot_ready)
  );

endmodule

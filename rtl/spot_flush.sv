module spot_flush
  import dace_spf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic fd_valid,
  input frame_info_t fd_info,
  input logic [1:0] fd_seq,
  output logic fd_ready,
  output logic fl_rd_valid,
  output label_t fl_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input parent_entry_t fl_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fl_wr_valid,
  output label_t fl_wr_addr,
  output parent_entry_t fl_wr_data,
  input logic fl_wr_ready,
  input logic obs_valid,
  input label_t obs_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input parent_entry_t obs_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic em_rd_valid,
  output label_t em_rd_label,
  input logic em_rd_ready,
  input logic em_rd_data_valid,
  input logic [255:0] em_rd_data,
  input logic tr_valid,
  input logic [255:0] tr_record,
  output logic tr_ready,
  input logic acc_done_valid,
  input logic [15:0] acc_done_truncated,
  output logic rec_valid,
  output logic [255:0] rec_data,
  input logic rec_ready
);

  localparam int GROUPS = NUM_LABELS / 32;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [255:0] format_record(input moment_record_t record, input logic [1:0] tag);
    logic [255:0] words;
    words[63:0] = {tag, record.count, record.sum, record.span};
    words[127:64] = {tag, record.sum_x, record.first_frame, 2'd0};
    words[191:128] = {tag, record.sum_y, record.xmin, record.xmax, 2'd0};
    words[255:192] = {tag, record.sum_frame, record.ymin, record.ymax, record.saturated, 3'd0};
    return words;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // flush state
  logic busy;
  logic trigger;
  frame_info_t info;
  logic series_end;
  logic [1:0] frame_seq;
  logic [15:0] spot_count;
  logic [15:0] truncated_count;
  logic done_seen;
  logic done_pending;
  logic [15:0] done_pending_count;
  logic trailer_load;
  logic trailer_loaded;
  logic flush_end;

  assign fd_ready = !busy;
  assign trigger = fd_valid && !busy;

  // write observation, applied one cycle late
  logic observed;
  label_t observed_addr;
  logic observed_live_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observed <= 1'b0;
      observed_addr <= '0;
      observed_live_root <= 1'b0;
    end else begin
      observed <= obs_valid;
      observed_addr <= obs_addr;
      observed_live_root <= obs_data.live && obs_data.parent == obs_addr;
    end
  end

  // closed-root maps
  logic [NUM_LABELS-1:0] old_map;
  logic [NUM_LABELS-1:0] curr_map;
  logic [NUM_LABELS-1:0] emit_map;
  logic [NUM_LABELS-1:0] observed_hit;
  logic [NUM_LABELS-1:0] old_seen;
  logic [NUM_LABELS-1:0] curr_seen;
  logic [NUM_LABELS-1:0] group_clear_mask;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_clear;

  always_comb begin
    observed_hit = '0;
    observed_hit[observed_addr] = observed;
  end

  assign old_seen = old_map & ~observed_hit;
  assign curr_seen = (curr_map & ~observed_hit) | (observed_hit & {NUM_LABELS{observed_live_root}});

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_clear_mask[g*32 +: 32] = {32{group_clear[g]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_map <= '0;
      curr_map <= '0;
      emit_map <= '0;
    end else if (trigger) begin
      if (fd_info.done_kind != DONE_NEXT) begin
        emit_map <= old_seen | curr_seen;
        old_map <= '0;
      end else begin
        emit_map <= old_seen;
        old_map <= curr_seen;
      end
      curr_map <= '0;
    end else begin
      old_map <= old_seen;
      curr_map <= curr_seen;
      emit_map <= emit_map & ~group_clear_mask;
    end
  end

  // scan, first group with a closed root
  logic [31:0] word_q;
  logic [3:0] word_group;
  logic [3:0] group_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |emit_map[g*32 +: 32];
    end
  end

  always_comb begin
    group_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 4'(g);
      end
    end
  end

  logic group_take;

  assign group_take = word_q == '0 && group_any != '0;

  always_comb begin
    group_clear = '0;
    group_clear[group_first] = group_take;
  end

  // scan, labels of the taken group
  logic label_full;
  label_t label_q;
  logic label_take;
  logic [4:0] word_first;
  logic read_grant;

  always_comb begin
    word_first = '0;
    for (int i = 31; i >= 0; i--) begin
      if (word_q[i]) begin
        word_first = 5'(i);
      end
    end
  end

  assign label_take = word_q != '0 && (!label_full || read_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      word_group <= '0;
      label_full <= 1'b0;
      label_q <= '0;
    end else begin
      if (group_take) begin
        word_q <= emit_map[group_first*32 +: 32];
        word_group <= group_first;
      end else if (label_take) begin
        word_q[word_first] <= 1'b0;
      end
      if (label_take) begin
        label_full <= 1'b1;
        label_q <= {word_group, word_first};
      end else if (read_grant) begin
        label_full <= 1'b0;
      end
    end
  end

  // record reads
  logic [1:0] reads_out;
  logic [1:0] queue_used;
  logic [1:0] held_frees;
  logic room;

  assign room = {1'b0, queue_used} + {1'b0, reads_out} < 3'd2;
  assign em_rd_valid = label_full && done_seen && room && !tr_valid && held_frees != 2'd2;
  assign em_rd_label = label_q;
  assign read_grant = em_rd_valid && em_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_out <= 2'd0;
    end else begin
      reads_out <= reads_out + {1'b0, read_grant} - {1'b0, em_rd_data_valid};
    end
  end

  // A root is freed as soon as its read is granted. The read reaches the
  // macros at the next edge, long before the label can be allocated and
  // written again.
  label_t free_first;
  label_t free_second;
  logic free_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_frees <= 2'd0;
      free_first <= '0;
      free_second <= '0;
    end else begin
      if (free_write && held_frees != 2'd0) begin
        free_first <= free_second;
        if (read_grant) begin
          if (held_frees == 2'd1) begin
            free_first <= label_q;
          end else begin
            free_second <= label_q;
          end
        end
      end else if (read_grant) begin
        if (held_frees == 2'd0) begin
          free_first <= label_q;
        end else begin
          free_second <= label_q;
        end
      end
      held_frees <= held_frees + {1'b0, read_grant} - {1'b0, free_write && held_frees != 2'd0};
    end
  end

  // freeing sweep, its read request straight from registers
  logic [9:0] sweep_addr;
  logic [9:0] sweep_addr_next;
  logic sweep_request;
  logic sweep_sent;
  label_t sweep_sent_addr;
  logic sweep_back;
  label_t sweep_back_addr;
  logic [2:0] sweep_frees;
  label_t [3:0] sweep_queue;
  logic [1:0] sweep_head;
  logic sweep_free;
  logic sweep_write;
  logic [1:0] seq_next;
  logic sweep_room;

  assign seq_next = frame_seq + 2'd1;
  assign sweep_addr_next = sweep_addr + {9'd0, sweep_request};
  assign sweep_room = {1'b0, sweep_frees} + {3'd0, sweep_sent} + {3'd0, sweep_back} + {3'd0, sweep_request} < 4'd4;
  assign fl_rd_valid = sweep_request;
  assign fl_rd_addr = sweep_addr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 10'd512;
      sweep_request <= 1'b0;
      sweep_sent <= 1'b0;
      sweep_back <= 1'b0;
    end else begin
      if (trigger) begin
        sweep_addr <= '0;
        sweep_request <= 1'b1;
      end else begin
        sweep_addr <= sweep_addr_next;
        sweep_request <= !sweep_addr_next[9] && sweep_room;
      end
      sweep_sent <= sweep_request;
      sweep_back <= sweep_sent;
    end
  end

  always_ff @(posedge clk) begin
    sweep_sent_addr <= fl_rd_addr;
    sweep_back_addr <= sweep_sent_addr;
  end

  assign sweep_free = sweep_back && fl_rd_data.live && fl_rd_data.parent != sweep_back_addr
    && fl_rd_data.link_seq != seq_next && (series_end || fl_rd_data.link_seq != frame_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_frees <= '0;
      sweep_head <= '0;
    end else begin
      sweep_frees <= sweep_frees + {2'd0, sweep_free} - {2'd0, sweep_write};
      if (sweep_write) begin
        sweep_head <= sweep_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_free) begin
      sweep_queue[sweep_head + sweep_frees[1:0]] <= sweep_back_addr;
    end
  end

  // frees share port a, emitted roots first
  assign fl_wr_valid = held_frees != 2'd0 || sweep_frees != '0;
  assign fl_wr_addr = held_frees != 2'd0 ? free_first : sweep_queue[sweep_head];
  assign free_write = fl_wr_ready;
  assign sweep_write = fl_wr_ready && held_frees == 2'd0 && sweep_frees != '0;

  always_comb begin
    fl_wr_data = '0;
    fl_wr_data.parent = fl_wr_addr;
  end

  // frame done from the accumulator
  logic done_take;

  assign done_take = busy && !done_seen && done_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_pending_count <= '0;
      done_seen <= 1'b0;
      truncated_count <= '0;
    end else begin
      done_pending <= acc_done_valid || (done_pending && !done_take);
      if (acc_done_valid) begin
        done_pending_count <= acc_done_truncated;
      end
      if (trigger) begin
        done_seen <= 1'b0;
      end else if (done_take) begin
        done_seen <= 1'b1;
        truncated_count <= done_pending_count;
      end
    end
  end

  // record queue
  logic [255:0] queue_head;
  logic [255:0] queue_second;
  logic [255:0] new_record;
  logic queue_in;
  logic queue_out;
  logic spot_in;
  logic piece_in;
  logic [19:0] read_count;
  logic [255:0] trailer;

  assign read_count = em_rd_data[19:0];
  assign spot_in = em_rd_data_valid && read_count >= info.min_size;
  assign tr_ready = room && !em_rd_data_valid && !flush_end;
  assign piece_in = tr_valid && tr_ready;

  always_comb begin
    trailer = '0;
    trailer[63:0] = {TAG_TRAILER, info.frame, info.done_kind, spot_count, truncated_count, 12'd0};
    trailer[127:64] = {TAG_TRAILER, info.row_drops, info.list_drops, info.pool_drops, 14'd0};
    trailer[191:128] = {TAG_TRAILER, info.hunt_count, info.threshold, info.min_size, info.span, 4'd0};
    trailer[255:192] = {TAG_TRAILER, info.runs_labeled, 46'd0};
  end

  always_comb begin
    if (trailer_load) begin
      new_record = trailer;
    end else if (em_rd_data_valid) begin
      new_record = format_record(em_rd_data, TAG_SPOT);
    end else begin
      new_record = format_record(tr_record, TAG_TRUNCATED);
    end
  end

  assign queue_in = spot_in || piece_in || trailer_load;
  assign queue_out = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= 2'd0;
    end else begin
      queue_used <= queue_used + {1'b0, queue_in} - {1'b0, queue_out};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_out) begin
      if (queue_used == 2'd2) begin
        queue_head <= queue_second;
      end else begin
        queue_head <= new_record;
      end
      queue_second <= new_record;
    end else if (queue_in) begin
      if (queue_used == 2'd0) begin
        queue_head <= new_record;
      end else begin
        queue_second <= new_record;
      end
    end
  end

  assign rec_valid = queue_used != 2'd0;
  assign rec_data = queue_head;

  // flush control
  logic emission_done;
  logic sweep_done;

  assign emission_done = done_seen && group_any == '0 && word_q == '0 && !label_full && reads_out == 2'd0 && held_frees == 2'd0;
  assign sweep_done = sweep_addr[9] && !sweep_request && !sweep_sent && !sweep_back && sweep_frees == '0;
  assign flush_end = busy && emission_done && sweep_done;
  assign trailer_load = flush_end && room && !trailer_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      trailer_loaded <= 1'b0;
      frame_seq <= 2'd0;
      series_end <= 1'b0;
      spot_count <= '0;
    end else begin
      if (trigger) begin
        busy <= 1'b1;
        trailer_loaded <= 1'b0;
        frame_seq <= fd_seq;
        series_end <= fd_info.done_kind != DONE_NEXT;
        spot_count <= '0;
      end else begin
        if (trailer_load) begin
          trailer_loaded <= 1'b1;
        end
        if (trailer_loaded && queue_out && queue_used == 2'd1) begin
          busy <= 1'b0;
        end
        if (spot_in && spot_count != '1) begin
          spot_count <= spot_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      info <= fd_info;
    end
  end

endmodule

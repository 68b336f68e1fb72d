module label_resolver
  import dace_spf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic rs_valid,
  input  run_item_t rs_item,
  output logic rs_ready,

  output logic op_valid,
  output acc_op_t op_item,
  input  logic op_ready,

  output logic fd_valid,
  output frame_info_t fd_info,
  output logic [1:0] fd_seq,
  input  logic fd_ready,

  input  logic alloc_valid,
  input  label_t alloc_label,
  output logic alloc_take,

  output logic pw_valid,
  output label_t pw_addr,
  output parent_entry_t pw_data,

  output logic union_valid,
  output label_t union_from,
  output label_t union_to,

  output logic lw_valid,
  output logic lw_bank,
  output logic [9:0] lw_index,
  output logic [7:0] lw_y,
  output logic [7:0] lw_xs,
  output logic [7:0] lw_xe,
  output label_t lw_label,
  output logic [10:0] list_count,
  output logic write_bank,

  output logic take_valid,
  output logic [7:0] take_row,
  output logic take_frame_start,
  output logic take_list_ok,
  output logic cancel,
  input  logic n_ready,
  input  logic [RUNS_PER_ROW-1:0] n_valid,
  input  logic [RUNS_PER_ROW-1:0][7:0] n_xs,
  input  logic [RUNS_PER_ROW-1:0][7:0] n_xe,
  input  logic [RUNS_PER_ROW-1:0][LABEL_W-1:0] n_label
);

  localparam int HELD = RUNS_PER_ROW;
  localparam int PAIR = 2 * RUNS_PER_ROW;
  localparam int PAYLOAD_W = $bits(run_t);
  localparam int ITEM_W = PAYLOAD_W + 2;
  localparam int COUNT_W = $clog2(RUNS_PER_ROW + 1);
  localparam int FOLD_PTR_W = $clog2(FOLD_QUEUE_DEPTH);
  localparam int FOLD_COUNT_W = $clog2(FOLD_QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    STEP_START,
    STEP_UNION,
    STEP_FINAL
  } step_t;

  typedef struct packed {
    logic marker;
    label_t label;
    logic fresh;
    run_t run;
  } queued_op_t;

  typedef struct packed {
    label_t keep;
    label_t gone;
  } fold_pair_t;

  function automatic logic [PAIR-1:0] lowest_one(input logic [PAIR-1:0] bits);
    logic [PAIR-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < PAIR; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic label_t pick_label(input logic [PAIR-1:0] one_hot, input label_t [PAIR-1:0] labels);
    label_t result;
    result = '0;
    for (int i = 0; i < PAIR; i++) begin
      result = result | (labels[i] & {LABEL_W{one_hot[i]}});
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] count);
    return count == 16'hFFFF ? count : count + 16'd1;
  endfunction

  // input queue, payload packed by kind
  logic [1:0][ITEM_W-1:0] in_entry;
  logic in_write;
  logic in_read;
  logic [1:0] in_count;
  logic in_push;
  logic [ITEM_W-1:0] in_packed;
  logic head_valid;
  rs_kind_t head_kind;
  /* verilator lint_off UNUSEDSIGNAL */
  run_t head_run;
  /* verilator lint_on UNUSEDSIGNAL */

  // item under resolution
  logic b_valid;
  rs_kind_t b_kind;
  logic [PAYLOAD_W-1:0] b_payload;
  run_t b_run;
  frame_config_t b_config;
  frame_done_t b_done_info;
  logic [PAIR-1:0] b_over;
  logic [PAIR-1:0] b_first;
  logic b_any;
  logic b_load;
  logic b_free;
  logic b_done;

  // held runs
  logic [HELD-1:0] p_valid;
  logic [HELD-1:0][7:0] p_xs;
  logic [HELD-1:0][7:0] p_xe;
  label_t [HELD-1:0] p_label;
  logic [COUNT_W-1:0] c_count;
  logic [HELD-1:0][7:0] c_xs;
  logic [HELD-1:0][7:0] c_xe;
  label_t [HELD-1:0] c_label;
  logic [HELD-1:0] f_valid;
  logic [HELD-1:0][7:0] f_xs;
  logic [HELD-1:0][7:0] f_xe;
  label_t [HELD-1:0] f_label;
  logic [HELD-1:0] c_valid;

  logic [HELD-1:0] head_over_p;
  logic [HELD-1:0] head_over_f;
  logic [PAIR-1:0] head_over;

  // label selection and unions
  step_t step;
  label_t current_label;
  label_t [PAIR-1:0] held_label;
  logic [PAIR-1:0] pick_one;
  label_t picked_label;
  label_t start_label;
  logic [HELD-1:0] p_same;
  logic [HELD-1:0] f_same;
  logic [HELD-1:0] c_same;
  logic [HELD-1:0] p_current;
  logic [HELD-1:0] f_current;
  logic [HELD-1:0] c_current;
  logic need_union;
  logic [PAIR-1:0] held_differs;
  logic [PAIR-1:0] union_first;
  logic current_larger;
  label_t keep_label;
  label_t gone_label;
  logic more_unions;
  logic [HELD-1:0] p_rewrite;
  logic [HELD-1:0] c_rewrite;
  logic [HELD-1:0] f_rewrite;

  logic is_run;
  logic start_cycle;
  logic start_drop;
  logic start_final;
  logic start_union;
  logic union_fire;
  logic final_fire;
  logic write_final;
  label_t final_label;
  logic run_done;

  // frame events
  logic [8:0] row_index;
  logic [1:0] seq;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_config_t frame_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic prev_complete;
  logic list_ok;
  logic row_end_go;
  logic frame_start_go;
  logic fd_sent;
  logic fd_push;
  logic frame_done_go;
  logic frame_complete;
  logic [15:0] list_drops;
  logic [15:0] pool_drops;
  logic [15:0] runs_labeled;

  // accumulator queue
  queued_op_t [1:0] op_entry;
  queued_op_t op_head;
  logic op_write;
  logic op_read;
  logic [1:0] op_count;
  logic op_space;
  logic op_push;
  logic op_pop;
  queued_op_t op_next;

  // fold queue
  fold_pair_t [FOLD_QUEUE_DEPTH-1:0] fold_entry;
  fold_pair_t fold_head;
  logic [FOLD_PTR_W-1:0] fold_write;
  logic [FOLD_PTR_W-1:0] fold_read;
  logic [FOLD_COUNT_W-1:0] fold_count;
  logic fold_space;
  logic fold_empty;
  logic fold_pop;
  logic fold_hold;
  logic offer_take;
  logic taken;
  logic taken_fold;
  logic [1:0] markers_queued;
  logic op_pop_marker;
  logic marker_clk;
  logic [15:0] marker_frame;
  logic [5:0] marker_span;

  logic pw_union;

  // gated clocks
  logic [1:0] in_clk;
  logic b_clk;
  logic union_clk;
  logic p_range_clk;
  logic f_range_clk;
  logic c_range_clk;
  logic write_clk;
  logic [1:0] op_clk;
  logic [FOLD_QUEUE_DEPTH-1:0] fold_clk;
  logic load_f;

  // input queue
  always_comb begin
    in_packed = {rs_item.kind, rs_item.run};
    if (rs_item.kind == RS_FRAME_START) begin
      in_packed = {rs_item.kind, PAYLOAD_W'(rs_item.config_info)};
    end else if (rs_item.kind == RS_FRAME_DONE) begin
      in_packed = {rs_item.kind, PAYLOAD_W'(rs_item.done_info)};
    end
  end

  assign rs_ready = in_count != 2'd2;
  assign in_push = rs_valid && rs_ready;
  assign head_valid = in_count != 2'd0;
  assign head_kind = rs_kind_t'(in_entry[in_read][ITEM_W-1 -: 2]);
  assign head_run = run_t'(in_entry[in_read][PAYLOAD_W-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_write <= 1'b0;
      in_read <= 1'b0;
      in_count <= 2'd0;
    end else begin
      if (in_push) begin
        in_write <= !in_write;
      end
      if (b_load) begin
        in_read <= !in_read;
      end
      if (in_push && !b_load) begin
        in_count <= in_count + 2'd1;
      end else if (b_load && !in_push) begin
        in_count <= in_count - 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_in
    clock_gate u_gate (
      .clk(clk),
      .enable(in_push && in_write == 1'(k)),
      .test_enable(test_enable),
      .gated_clk(in_clk[k])
    );

    logic [ITEM_W-1:0] entry_q;

    always_ff @(posedge in_clk[k]) begin
      entry_q <= in_packed;
    end

    assign in_entry[k] = entry_q;
  end

  // overlap masks, a stage ahead of the label selection
  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      head_over_p[i] = p_valid[i] && p_xs[i] <= head_run.xe && head_run.xs <= p_xe[i];
      head_over_f[i] = f_valid[i] && f_xs[i] <= head_run.xe && head_run.xs <= f_xe[i];
    end
  end

  assign head_over = {head_over_f, head_over_p};

  // Held ranges change when a row end or frame start completes, so nothing
  // enters the stage in that cycle and the next masks see the new sets.
  assign b_free = !b_valid || (b_done && b_kind != RS_ROW_END && b_kind != RS_FRAME_START);
  assign b_load = head_valid && b_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_kind <= RS_RUN;
    end else if (b_load) begin
      b_valid <= 1'b1;
      b_kind <= head_kind;
    end else if (b_done) begin
      b_valid <= 1'b0;
    end
  end

  clock_gate u_b_gate (
    .clk(clk),
    .enable(b_load),
    .test_enable(test_enable),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_payload <= in_entry[in_read][PAYLOAD_W-1:0];
    b_over <= head_kind == RS_RUN ? head_over : '0;
    b_first <= head_kind == RS_RUN ? lowest_one(head_over) : '0;
    b_any <= head_kind == RS_RUN && head_over != '0;
  end

  assign b_run = run_t'(b_payload);
  assign b_config = frame_config_t'(b_payload[$bits(frame_config_t)-1:0]);
  assign b_done_info = frame_done_t'(b_payload[$bits(frame_done_t)-1:0]);

  // label selection
  // One picker and one comparator bank serve both steps: at the start they
  // compare with the leftmost overlapping label, in a union with the other
  // label. Entries equal to the run's current label are kept as flags, so a
  // union needs no compare with it.
  assign held_label = {f_label, p_label};
  assign held_differs = b_over & ~{f_current, p_current};
  assign union_first = lowest_one(held_differs);
  assign pick_one = step == STEP_START ? b_first : union_first;
  assign picked_label = pick_label(pick_one, held_label);
  assign start_label = b_any ? picked_label : alloc_label;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      p_same[i] = p_label[i] == picked_label;
      f_same[i] = f_label[i] == picked_label;
      c_same[i] = c_label[i] == picked_label;
    end
  end

  assign need_union = b_any && (b_over & ~{f_same, p_same}) != '0;

  // one union: the larger root goes under the smaller
  assign current_larger = current_label > picked_label;
  assign keep_label = current_larger ? picked_label : current_label;
  assign gone_label = current_larger ? current_label : picked_label;
  assign p_rewrite = current_larger ? p_current : p_same;
  assign f_rewrite = current_larger ? f_current : f_same;
  assign c_rewrite = current_larger ? c_current : c_same;
  assign more_unions = (held_differs & ~{f_same, p_same}) != '0;

  assign is_run = b_valid && b_kind == RS_RUN;
  assign start_cycle = is_run && step == STEP_START;
  assign start_drop = start_cycle && !b_any && !alloc_valid;
  assign start_union = start_cycle && need_union;
  assign start_final = start_cycle && !start_drop && !need_union && op_space;
  assign union_fire = is_run && step == STEP_UNION && fold_space;
  assign final_fire = is_run && step == STEP_FINAL && op_space;
  assign write_final = start_final || final_fire;
  assign final_label = start_final ? start_label : current_label;
  assign run_done = start_drop || write_final;
  assign alloc_take = start_final && !b_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_START;
    end else if (run_done) begin
      step <= STEP_START;
    end else if (start_union) begin
      step <= STEP_UNION;
    end else if (union_fire && !more_unions) begin
      step <= STEP_FINAL;
    end
  end

  clock_gate u_union_gate (
    .clk(clk),
    .enable(start_union || union_fire),
    .test_enable(test_enable),
    .gated_clk(union_clk)
  );

  always_ff @(posedge union_clk) begin
    if (start_union) begin
      current_label <= picked_label;
      p_current <= p_same;
      f_current <= f_same;
      c_current <= c_same;
    end else begin
      current_label <= keep_label;
      p_current <= p_current | p_same;
      f_current <= f_current | f_same;
      c_current <= c_current | c_same;
    end
  end

  // frame events
  assign list_ok = !b_config.series_start && prev_complete;
  assign row_end_go = b_valid && b_kind == RS_ROW_END && (row_index >= 9'd255 || n_ready);
  assign frame_start_go = b_valid && b_kind == RS_FRAME_START && (!list_ok || n_ready);
  assign fd_push = b_valid && b_kind == RS_FRAME_DONE && !fd_sent && op_space && fold_empty;
  assign frame_done_go = b_valid && b_kind == RS_FRAME_DONE && fd_sent && fd_ready;
  assign frame_complete = b_done_info.done_kind == DONE_NEXT && row_index == 9'd256;
  assign b_done = run_done || row_end_go || frame_start_go || frame_done_go;

  // held sets
  // The current row is a shift register: a new run enters at the top, so the
  // valid entries are the top c_count ones, in ascending x from the lowest.
  assign load_f = row_end_go || frame_start_go;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      c_valid[i] = i >= HELD - int'(c_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= '0;
      f_valid <= '0;
      c_count <= '0;
    end else if (frame_start_go) begin
      p_valid <= '0;
      f_valid <= list_ok ? n_valid : '0;
      c_count <= '0;
    end else if (row_end_go) begin
      p_valid <= c_valid;
      f_valid <= row_index < 9'd255 ? n_valid : '0;
      c_count <= '0;
    end else if (write_final && c_count != COUNT_W'(HELD)) begin
      c_count <= c_count + 1'b1;
    end
  end

  clock_gate u_p_range_gate (
    .clk(clk),
    .enable(row_end_go),
    .test_enable(test_enable),
    .gated_clk(p_range_clk)
  );

  clock_gate u_f_range_gate (
    .clk(clk),
    .enable(load_f),
    .test_enable(test_enable),
    .gated_clk(f_range_clk)
  );

  clock_gate u_c_range_gate (
    .clk(clk),
    .enable(write_final),
    .test_enable(test_enable),
    .gated_clk(c_range_clk)
  );

  always_ff @(posedge p_range_clk) begin
    p_xs <= c_xs;
    p_xe <= c_xe;
  end

  always_ff @(posedge f_range_clk) begin
    f_xs <= n_xs;
    f_xe <= n_xe;
  end

  always_ff @(posedge c_range_clk) begin
    c_xs <= {b_run.xs, c_xs[HELD-1:1]};
    c_xe <= {b_run.xe, c_xe[HELD-1:1]};
  end

  for (genvar i = 0; i < HELD; i++) begin : g_slot
    logic p_clk;
    logic f_clk;
    logic c_clk;
    label_t p_q;
    label_t f_q;
    label_t c_q;
    label_t c_shift;

    clock_gate u_p_gate (
      .clk(clk),
      .enable(row_end_go || (union_fire && p_rewrite[i])),
      .test_enable(test_enable),
      .gated_clk(p_clk)
    );

    clock_gate u_f_gate (
      .clk(clk),
      .enable(load_f || (union_fire && f_rewrite[i])),
      .test_enable(test_enable),
      .gated_clk(f_clk)
    );

    clock_gate u_c_gate (
      .clk(clk),
      .enable(write_final || (union_fire && c_rewrite[i])),
      .test_enable(test_enable),
      .gated_clk(c_clk)
    );

    if (i == HELD - 1) begin : g_top
      assign c_shift = final_label;
    end else begin : g_below
      assign c_shift = c_label[i+1];
    end

    always_ff @(posedge p_clk) begin
      p_q <= row_end_go ? c_label[i] : keep_label;
    end

    always_ff @(posedge f_clk) begin
      f_q <= load_f ? n_label[i] : keep_label;
    end

    always_ff @(posedge c_clk) begin
      c_q <= write_final ? c_shift : keep_label;
    end

    assign p_label[i] = p_q;
    assign f_label[i] = f_q;
    assign c_label[i] = c_q;
  end

  // parent writes and union notice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_union <= 1'b0;
    end else begin
      pw_valid <= union_fire || write_final;
      pw_union <= union_fire;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(union_fire || write_final),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    pw_addr <= union_fire ? gone_label : final_label;
    pw_data <= '{zero: 2'b00, link_seq: seq, touch_seq: seq, live: 1'b1, parent: union_fire ? keep_label : final_label};
    lw_bank <= seq[0];
    lw_index <= list_count[9:0];
    lw_y <= b_run.y;
    lw_xs <= b_run.xs;
    lw_xe <= b_run.xe;
    lw_label <= final_label;
  end

  assign union_valid = pw_valid && pw_union;
  assign union_from = pw_addr;
  assign union_to = pw_data.parent;

  // run list writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
    end else begin
      lw_valid <= write_final && list_count != 11'd1024;
    end
  end

  assign write_bank = seq[0];

  // frame state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      seq <= '0;
      frame_config <= '{frame: 16'd0, threshold: RESET_THRESHOLD, min_size: RESET_MIN_SIZE, span: RESET_SPAN, series_start: 1'b1};
      prev_complete <= 1'b0;
      list_count <= '0;
      list_drops <= '0;
      pool_drops <= '0;
      runs_labeled <= '0;
      fd_valid <= 1'b0;
      fd_sent <= 1'b0;
      fd_seq <= '0;
      cancel <= 1'b0;
      take_valid <= 1'b0;
      take_row <= '0;
      take_frame_start <= 1'b0;
      take_list_ok <= 1'b0;
    end else begin
      take_valid <= (row_end_go && row_index < 9'd255) || frame_start_go;
      take_row <= frame_start_go ? 8'd0 : row_index[7:0] + 8'd1;
      take_frame_start <= frame_start_go;
      take_list_ok <= list_ok;
      cancel <= fd_push && !frame_complete;

      if (frame_start_go) begin
        row_index <= '0;
        seq <= seq + 2'd1;
        frame_config <= b_config;
        prev_complete <= 1'b0;
        list_count <= '0;
        list_drops <= '0;
        pool_drops <= '0;
        runs_labeled <= '0;
      end else begin
        if (row_end_go) begin
          row_index <= row_index + 9'd1;
        end
        if (write_final && list_count != 11'd1024) begin
          list_count <= list_count + 11'd1;
        end
        if (write_final && list_count == 11'd1024) begin
          list_drops <= saturate_add(list_drops);
        end
        if (write_final) begin
          runs_labeled <= saturate_add(runs_labeled);
        end
        if (start_drop) begin
          pool_drops <= saturate_add(pool_drops);
        end
      end

      if (fd_push) begin
        fd_valid <= 1'b1;
        fd_sent <= 1'b1;
        fd_seq <= seq;
        prev_complete <= frame_complete;
      end else if (frame_done_go) begin
        fd_valid <= 1'b0;
        fd_sent <= 1'b0;
      end
    end
  end

  // Every source of the frame summary holds until the handshake: the item
  // stays in the stage and counters and configuration change only at the
  // next frame start.
  assign fd_info.frame = frame_config.frame;
  assign fd_info.done_kind = b_done_info.done_kind;
  assign fd_info.threshold = frame_config.threshold;
  assign fd_info.min_size = frame_config.min_size;
  assign fd_info.span = frame_config.span;
  assign fd_info.hunt_count = b_done_info.hunt_count;
  assign fd_info.row_drops = b_done_info.row_drops;
  assign fd_info.list_drops = list_drops;
  assign fd_info.pool_drops = pool_drops;
  assign fd_info.runs_labeled = runs_labeled;

  // accumulator queue
  // Folds wait in a queue of their own and are offered only while this queue is empty, so an accumulation can
  // overtake queued folds but a fold never overtakes an earlier accumulation. The frame end enters only behind the
  // last fold.
  assign op_space = op_count != 2'd2;
  assign op_push = write_final || fd_push;
  assign op_head = op_entry[op_read];
  assign op_pop = taken && !taken_fold;

  always_comb begin
    op_next = '0;
    op_next.marker = fd_push;
    op_next.label = final_label;
    op_next.fresh = start_final && !b_any;
    op_next.run = b_run;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_count <= 2'd0;
    end else begin
      if (op_push) begin
        op_write <= !op_write;
      end
      if (op_pop) begin
        op_read <= !op_read;
      end
      if (op_push && !op_pop) begin
        op_count <= op_count + 2'd1;
      end else if (op_pop && !op_push) begin
        op_count <= op_count - 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_op
    clock_gate u_gate (
      .clk(clk),
      .enable(op_push && op_write == 1'(k)),
      .test_enable(test_enable),
      .gated_clk(op_clk[k])
    );

    queued_op_t entry_q;

    always_ff @(posedge op_clk[k]) begin
      entry_q <= op_next;
    end

    assign op_entry[k] = entry_q;
  end

  // fold queue
  assign fold_space = fold_count != FOLD_COUNT_W'(FOLD_QUEUE_DEPTH);
  assign fold_empty = fold_count == '0;
  // The read pointer never passes the last entry, but the head is selected entry by entry with a default of 0, so
  // that it is defined for every pointer value and no x of an out-of-range read can reach the accumulator.
  always_comb begin
    fold_head = '0;
    for (int k = 0; k < FOLD_QUEUE_DEPTH; k++) begin
      if (fold_read == FOLD_PTR_W'(k)) begin
        fold_head = fold_entry[k];
      end
    end
  end
  // A fold issued just before an accumulation delays it by four cycles, so folds also wait while a run is about to
  // be resolved, unless their queue is full.
  assign fold_hold = (is_run || (head_valid && head_kind == RS_RUN)) && fold_space;
  assign fold_pop = taken && taken_fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_write <= '0;
      fold_read <= '0;
      fold_count <= '0;
    end else begin
      if (union_fire) begin
        fold_write <= fold_write == FOLD_PTR_W'(FOLD_QUEUE_DEPTH - 1) ? '0 : fold_write + 1'b1;
      end
      if (fold_pop) begin
        fold_read <= fold_read == FOLD_PTR_W'(FOLD_QUEUE_DEPTH - 1) ? '0 : fold_read + 1'b1;
      end
      if (union_fire && !fold_pop) begin
        fold_count <= fold_count + 1'b1;
      end else if (fold_pop && !union_fire) begin
        fold_count <= fold_count - 1'b1;
      end
    end
  end

  for (genvar k = 0; k < FOLD_QUEUE_DEPTH; k++) begin : g_fold
    clock_gate u_gate (
      .clk(clk),
      .enable(union_fire && fold_write == FOLD_PTR_W'(k)),
      .test_enable(test_enable),
      .gated_clk(fold_clk[k])
    );

    fold_pair_t entry_q;

    always_ff @(posedge fold_clk[k]) begin
      entry_q <= '{keep: keep_label, gone: gone_label};
    end

    assign fold_entry[k] = entry_q;
  end

  // offer to the accumulator
  // A taken operation leaves its queue a cycle after the handshake and is offered, not valid, in that cycle, since
  // the accumulator loads its compute stage from it then.
  assign op_valid = !taken && (op_count != 2'd0 || (!fold_empty && !fold_hold));
  assign offer_take = op_valid && op_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_fold <= 1'b0;
    end else begin
      taken <= offer_take;
      if (offer_take) begin
        taken_fold <= op_count == 2'd0;
      end
    end
  end

  // Operations ahead of a queued frame end belong to that frame, and the next frame's configuration may already
  // be in place, so they take the frame number and span kept with the frame end.
  assign op_pop_marker = op_pop && op_head.marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers_queued <= 2'd0;
    end else if (fd_push && !op_pop_marker) begin
      markers_queued <= markers_queued + 2'd1;
    end else if (op_pop_marker && !fd_push) begin
      markers_queued <= markers_queued - 2'd1;
    end
  end

  clock_gate u_marker_gate (
    .clk(clk),
    .enable(fd_push),
    .test_enable(test_enable),
    .gated_clk(marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_frame <= frame_config.frame;
    marker_span <= frame_config.span;
  end

  always_comb begin
    op_item = '0;
    op_item.frame = markers_queued != 2'd0 ? marker_frame : frame_config.frame;
    op_item.span = markers_queued != 2'd0 ? marker_span : frame_config.span;
    if (taken ? !taken_fold : op_count != 2'd0) begin
      op_item.kind = op_head.marker ? OP_FRAME_DONE : OP_ACC;
      op_item.label = op_head.label;
      op_item.fresh = op_head.fresh;
      op_item.run = op_head.run;
    end else begin
      op_item.kind = OP_FOLD;
      op_item.label = fold_head.keep;
      op_item.from_label = fold_head.gone;
    end
  end

endmodule

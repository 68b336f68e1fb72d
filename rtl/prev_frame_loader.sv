module prev_frame_loader
  import dace_spf_pkg::*;
#(
  parameter int PATH_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic take_valid,
  input  logic [7:0] take_row,
  input  logic take_frame_start,
  input  logic take_list_ok,
  input  logic cancel,
  input  logic write_bank,
  input  logic [10:0] list_count,

  input  logic union_valid,
  input  label_t union_from,
  input  label_t union_to,

  output logic n_ready,
  output logic [RUNS_PER_ROW-1:0] n_valid,
  output logic [RUNS_PER_ROW-1:0][7:0] n_xs,
  output logic [RUNS_PER_ROW-1:0][7:0] n_xe,
  output logic [RUNS_PER_ROW-1:0][LABEL_W-1:0] n_label,

  output logic rd_valid,
  output logic rd_bank,
  output logic [9:0] rd_index,
  input  logic rd_ready,
  input  logic rd_data_valid,
  input  logic [7:0] rd_y,
  input  logic [7:0] rd_xs,
  input  logic [7:0] rd_xe,
  input  label_t rd_label,

  output logic find_valid,
  output label_t find_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  parent_entry_t find_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic comp_valid,
  output label_t comp_addr,
  output parent_entry_t comp_data,
  input  logic comp_ready
);

  localparam int SLOT_W = $clog2(RUNS_PER_ROW);
  localparam int QUEUE_DEPTH = 4;
  localparam int HOPS_W = 4;
  localparam int HISTORY = 4;

  // list position
  logic list_active;
  logic list_bank;
  logic [10:0] list_pos;
  logic [10:0] bound;
  logic bound_live;
  logic [7:0] target;
  logic row_active;
  logic [10:0] read_next;
  logic [SLOT_W:0] slot_count;
  logic [5:0] pending;

  // run reads in flight, three cycles to data
  logic [2:0] track_valid;
  logic [2:0] track_kill;
  logic [2:0] track_live;
  logic [1:0] live_count;
  logic read_go;
  logic returned;
  logic accept_run;
  logic skip_run;
  logic stop_row;
  logic row_finished;
  logic kill_all;

  // finds waiting for a token
  logic [QUEUE_DEPTH-1:0][SLOT_W-1:0] queue_slot;
  label_t [QUEUE_DEPTH-1:0] queue_label;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;

  // token ring: issue, macro, compare
  logic issue_valid;
  logic [1:0] issue_id;
  logic [SLOT_W-1:0] issue_slot;
  label_t issue_addr;
  logic [HOPS_W-1:0] issue_hops;
  logic macro_valid;
  logic [1:0] macro_id;
  logic [SLOT_W-1:0] macro_slot;
  label_t macro_addr;
  logic [HOPS_W-1:0] macro_hops;
  logic compare_valid;
  logic [1:0] compare_id;
  logic [SLOT_W-1:0] compare_slot;
  label_t compare_addr;
  logic [HOPS_W-1:0] compare_hops;

  logic is_root;
  logic walk_on;
  logic walk_done;
  label_t root_label;

  // recent unions, newest first; entry 0 is the resolver's own register
  logic [HISTORY-1:0] history_valid;
  label_t [HISTORY-1:0] history_from;
  label_t [HISTORY-1:0] history_to;

  // path buffers, one per token; entry 3 only fills the 2-bit index range
  label_t [3:0][PATH_DEPTH-1:0] path_addr;
  logic [3:0][PATH_DEPTH-1:0][1:0] path_touch;
  logic [3:0][PATH_DEPTH-1:0][1:0] path_link;

  assign path_addr[3] = '0;
  assign path_touch[3] = '0;
  assign path_link[3] = '0;

  // compression writes
  logic [$clog2(PATH_DEPTH+1)-1:0] comp_count;
  label_t [PATH_DEPTH-1:0] comp_node;
  logic [PATH_DEPTH-1:0][1:0] comp_touch;
  logic [PATH_DEPTH-1:0][1:0] comp_link;
  label_t comp_root;
  logic comp_load;
  logic [HOPS_W-1:0] comp_nodes;

  logic start_row;
  logic clear_all;

  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [2:0] path_clk;
  logic comp_clk;

  // control events
  assign clear_all = cancel || (take_valid && take_frame_start && !take_list_ok);
  assign start_row = take_valid && !clear_all;

  // run reads
  assign track_live = track_valid & ~track_kill;
  assign live_count = 2'(track_live[0]) + 2'(track_live[1]) + 2'(track_live[2]);
  assign rd_valid = row_active && !take_valid && read_next < bound && 4'(queue_count) + 4'(live_count) < 4'(QUEUE_DEPTH);
  assign rd_bank = list_bank;
  assign rd_index = read_next[9:0];
  assign read_go = rd_valid && rd_ready;

  assign returned = rd_data_valid && track_live[2];
  assign accept_run = returned && rd_y == target && slot_count < (SLOT_W+1)'(RUNS_PER_ROW);
  assign skip_run = returned && (rd_y < target || (rd_y == target && !accept_run));
  assign stop_row = returned && rd_y > target;
  assign kill_all = stop_row || clear_all;
  assign row_finished = row_active && read_next >= bound && live_count == 2'd0;

  assign n_ready = !take_valid && !row_active && pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_kill <= '0;
    end else begin
      track_valid <= {track_valid[1:0], read_go};
      if (kill_all) begin
        track_kill <= '1;
      end else begin
        track_kill <= {track_kill[1:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_active <= 1'b0;
      list_bank <= 1'b0;
      list_pos <= '0;
      bound <= '0;
      bound_live <= 1'b0;
      target <= '0;
      row_active <= 1'b0;
      read_next <= '0;
    end else begin
      if (take_valid && take_frame_start) begin
        bound_live <= 1'b0;
      end else if (bound_live) begin
        bound <= list_count;
      end

      if (clear_all) begin
        list_active <= 1'b0;
        row_active <= 1'b0;
      end else if (start_row && take_frame_start) begin
        target <= 8'd1;
        row_active <= list_active;
        read_next <= list_pos;
      end else if (start_row && take_row == 8'd255) begin
        list_active <= 1'b1;
        list_bank <= write_bank;
        list_pos <= '0;
        read_next <= '0;
        bound <= list_count;
        bound_live <= 1'b1;
        target <= 8'd0;
        row_active <= 1'b1;
      end else if (start_row) begin
        target <= take_row + 8'd1;
        row_active <= list_active;
        read_next <= list_pos;
      end else begin
        if (read_go) begin
          read_next <= read_next + 1'b1;
        end
        if (accept_run || skip_run) begin
          list_pos <= list_pos + 1'b1;
        end
        if (stop_row || row_finished) begin
          row_active <= 1'b0;
        end
      end
    end
  end

  // held runs of the next row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid <= '0;
      slot_count <= '0;
      pending <= '0;
    end else begin
      if (clear_all || start_row) begin
        n_valid <= '0;
        slot_count <= '0;
      end else if (accept_run) begin
        n_valid[slot_count[SLOT_W-1:0]] <= 1'b1;
        slot_count <= slot_count + 1'b1;
      end

      if (clear_all) begin
        pending <= '0;
      end else if (accept_run && !walk_done) begin
        pending <= pending + 1'b1;
      end else if (walk_done && !accept_run) begin
        pending <= pending - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < RUNS_PER_ROW; i++) begin : g_slot
    logic range_clk;
    logic label_clk;
    logic insert;
    logic [7:0] xs_q;
    logic [7:0] xe_q;
    label_t label_q;

    assign insert = walk_done && compare_slot == SLOT_W'(i);

    clock_gate u_range_gate (
      .clk(clk),
      .enable(accept_run && slot_count[SLOT_W-1:0] == SLOT_W'(i)),
      .test_enable(test_enable),
      .gated_clk(range_clk)
    );

    clock_gate u_label_gate (
      .clk(clk),
      .enable(insert || (history_valid[0] && label_q == history_from[0])),
      .test_enable(test_enable),
      .gated_clk(label_clk)
    );

    always_ff @(posedge range_clk) begin
      xs_q <= rd_xs;
      xe_q <= rd_xe;
    end

    always_ff @(posedge label_clk) begin
      label_q <= insert ? root_label : history_to[0];
    end

    assign n_xs[i] = xs_q;
    assign n_xe[i] = xe_q;
    assign n_label[i] = label_q;
  end

  // find queue
  assign queue_push = accept_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (clear_all) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && queue_write == 2'(k)),
      .test_enable(test_enable),
      .gated_clk(queue_clk[k])
    );

    logic [SLOT_W-1:0] slot_q;
    label_t label_q;

    always_ff @(posedge queue_clk[k]) begin
      slot_q <= slot_count[SLOT_W-1:0];
      label_q <= rd_label;
    end

    assign queue_slot[k] = slot_q;
    assign queue_label[k] = label_q;
  end

  // token ring
  assign find_valid = issue_valid;
  assign find_addr = issue_addr;

  assign is_root = find_data.parent == compare_addr || !find_data.live || find_data.parent > compare_addr;
  assign walk_on = compare_valid && !is_root;
  assign walk_done = compare_valid && is_root;
  assign queue_pop = !walk_on && queue_count != '0;

  // A root read at edge E misses unions registered by the resolver from E-2 on,
  // so the result is passed through the last four unions, oldest first. Later
  // unions reach it through the rewrite of the held entries.
  always_comb begin
    root_label = compare_addr;
    for (int k = HISTORY - 1; k >= 0; k--) begin
      if (history_valid[k] && root_label == history_from[k]) begin
        root_label = history_to[k];
      end
    end
  end

  assign history_valid[0] = union_valid;
  assign history_from[0] = union_from;
  assign history_to[0] = union_to;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid[HISTORY-1:1] <= '0;
    end else begin
      history_valid[HISTORY-1:1] <= history_valid[HISTORY-2:0];
    end
  end

  always_ff @(posedge clk) begin
    history_from[HISTORY-1:1] <= history_from[HISTORY-2:0];
    history_to[HISTORY-1:1] <= history_to[HISTORY-2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      compare_valid <= 1'b0;
      issue_id <= 2'd0;
      macro_id <= 2'd1;
      compare_id <= 2'd2;
    end else begin
      issue_valid <= !clear_all && (walk_on || queue_pop);
      macro_valid <= !clear_all && issue_valid;
      compare_valid <= !clear_all && macro_valid;
      issue_id <= compare_id;
      macro_id <= issue_id;
      compare_id <= macro_id;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_on) begin
      issue_slot <= compare_slot;
      issue_addr <= find_data.parent;
      issue_hops <= compare_hops + HOPS_W'(compare_hops != '1);
    end else begin
      issue_slot <= queue_slot[queue_read];
      issue_addr <= queue_label[queue_read];
      issue_hops <= '0;
    end
    macro_slot <= issue_slot;
    macro_addr <= issue_addr;
    macro_hops <= issue_hops;
    compare_slot <= macro_slot;
    compare_addr <= macro_addr;
    compare_hops <= macro_hops;
  end

  // a token writes its buffer only while it walks the first nodes
  for (genvar t = 0; t < 3; t++) begin : g_path
    clock_gate u_gate (
      .clk(clk),
      .enable(walk_on && compare_id == 2'(t) && compare_hops < HOPS_W'(PATH_DEPTH)),
      .test_enable(test_enable),
      .gated_clk(path_clk[t])
    );

    label_t [PATH_DEPTH-1:0] addr_q;
    logic [PATH_DEPTH-1:0][1:0] touch_q;
    logic [PATH_DEPTH-1:0][1:0] link_q;

    always_ff @(posedge path_clk[t]) begin
      for (int k = 0; k < PATH_DEPTH; k++) begin
        if (compare_hops == HOPS_W'(k)) begin
          addr_q[k] <= compare_addr;
          touch_q[k] <= find_data.touch_seq;
          link_q[k] <= find_data.link_seq;
        end
      end
    end

    assign path_addr[t] = addr_q;
    assign path_touch[t] = touch_q;
    assign path_link[t] = link_q;
  end

  // path compression
  // Each non-root node that does not already point at the root gets the root,
  // with its own tags. A path found while the previous one is still being
  // written is not compressed.
  assign comp_nodes = compare_hops > HOPS_W'(PATH_DEPTH) ? HOPS_W'(PATH_DEPTH) : compare_hops - HOPS_W'(compare_hops != '0);
  assign comp_load = walk_done && comp_count == '0 && comp_nodes != '0;
  assign comp_valid = comp_count != '0;
  assign comp_addr = comp_node[0];
  assign comp_data = '{zero: 2'b00, link_seq: comp_link[0], touch_seq: comp_touch[0], live: 1'b1, parent: comp_root};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_count <= '0;
    end else if (clear_all) begin
      comp_count <= '0;
    end else if (comp_load) begin
      comp_count <= comp_nodes[$bits(comp_count)-1:0];
    end else if (comp_valid && comp_ready) begin
      comp_count <= comp_count - 1'b1;
    end
  end

  clock_gate u_comp_gate (
    .clk(clk),
    .enable(comp_load || (comp_valid && comp_ready)),
    .test_enable(test_enable),
    .gated_clk(comp_clk)
  );

  always_ff @(posedge comp_clk) begin
    if (comp_load) begin
      comp_node <= path_addr[compare_id];
      comp_touch <= path_touch[compare_id];
      comp_link <= path_link[compare_id];
      comp_root <= root_label;
    end else begin
      comp_node <= comp_node >> LABEL_W;
      comp_touch <= comp_touch >> 2;
      comp_link <= comp_link >> 2;
    end
  end

endmodule

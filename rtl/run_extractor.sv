module run_extractor
  import dace_spf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic ps_valid,
  input ps_item_t ps_item,
  output logic ps_ready,
  output logic rs_valid,
  output run_item_t rs_item,
  input logic rs_ready
);

  localparam int COUNT_W = $clog2(RUNS_PER_ROW + 3);
  localparam logic [COUNT_W-1:0] RUN_LIMIT = COUNT_W'(RUNS_PER_ROW);

  // beat segments
  typedef struct packed {
    logic [1:0] first;
    logic [1:0] last;
    logic [2:0] n;
    logic [17:0] s;
    logic [25:0] sx;
  } segment_t;

  typedef struct packed {
    frame_config_t config_info;
    frame_done_t done_info;
  } frame_payload_t;

  // x = 4 * col + lane, so sx = 4 * col * s + the sum of count times lane
  function automatic segment_t make_segment(input logic [3:0] mask, input logic [63:0] counts, input logic [5:0] col);
    segment_t segment;
    logic [18:0] lane_count;
    logic [18:0] weighted;
    logic [23:0] scaled;
    segment.first = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
    segment.last = mask[3] ? 2'd3 : mask[2] ? 2'd2 : mask[1] ? 2'd1 : 2'd0;
    segment.n = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
    segment.s = '0;
    weighted = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        lane_count = {3'd0, counts[16*lane +: 16]};
        segment.s = segment.s + lane_count[17:0];
        weighted = weighted + lane_count * 19'(lane);
      end
    end
    scaled = segment.s * col;
    segment.sx = {scaled, 2'd0} + {7'd0, weighted};
    return segment;
  endfunction

  // threshold compare
  logic [15:0] threshold;
  logic beat_valid;
  ps_kind_t beat_kind;
  logic [7:0] beat_row;
  logic [5:0] beat_col;
  logic [3:0] beat_foreground;
  logic [$bits(frame_payload_t)-1:0] beat_payload;
  logic segment_load;
  logic beat_take;
  logic beat_clk;

  assign ps_ready = ~beat_valid | segment_load;
  assign beat_take = ps_ready & ps_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= RESET_THRESHOLD;
      beat_valid <= 1'b0;
    end else if (ps_ready) begin
      beat_valid <= ps_valid;
      if (ps_valid && ps_item.kind == PS_FRAME_START) begin
        threshold <= ps_item.config_info.threshold;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= ps_item.kind;
    beat_row <= ps_item.row;
    beat_col <= ps_item.col;
    for (int lane = 0; lane < 4; lane++) begin
      beat_foreground[lane] <= ps_item.data[16*lane +: 16] >= threshold;
    end
    if (ps_item.kind == PS_PIXEL) begin
      beat_payload <= $bits(beat_payload)'(ps_item.data);
    end else begin
      beat_payload <= {ps_item.config_info, ps_item.done_info};
    end
  end

  // segments of a beat
  logic [3:0] starts;
  logic [3:0][1:0] starts_before;
  logic [3:0] first_mask;
  logic [3:0] second_mask;

  always_comb begin
    starts[0] = beat_foreground[0];
    for (int lane = 1; lane < 4; lane++) begin
      starts[lane] = beat_foreground[lane] & ~beat_foreground[lane-1];
    end
    starts_before[0] = {1'b0, starts[0]};
    for (int lane = 1; lane < 4; lane++) begin
      starts_before[lane] = starts_before[lane-1] + {1'b0, starts[lane]};
    end
    for (int lane = 0; lane < 4; lane++) begin
      first_mask[lane] = beat_foreground[lane] & (starts_before[lane] == 2'd1);
      second_mask[lane] = beat_foreground[lane] & (starts_before[lane] == 2'd2);
    end
    // a second segment starts at lane 2 at the earliest
    second_mask[1:0] = 2'b00;
  end

  logic in_valid;
  ps_kind_t in_kind;
  logic [7:0] in_row;
  logic [5:0] in_col;
  logic [2*$bits(segment_t)-1:0] in_payload;
  segment_t in_first;
  segment_t in_second;
  frame_payload_t in_frame;
  logic in_consume;

  assign segment_load = ~in_valid | in_consume;

  // a beat keeps its two segments and a frame item its fields in one register
  assign in_first = in_payload[$bits(segment_t)-1:0];
  assign in_second = in_payload[2*$bits(segment_t)-1:$bits(segment_t)];
  assign in_frame = in_payload[$bits(frame_payload_t)-1:0];

  logic segment_take;
  logic segment_clk;

  assign segment_take = segment_load & beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (segment_load) begin
      in_valid <= beat_valid;
    end
  end

  clock_gate u_segment_gate (
    .clk(clk),
    .enable(segment_take),
    .test_enable(test_enable),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    in_kind <= beat_kind;
    in_row <= beat_row;
    in_col <= beat_col;
    if (beat_kind == PS_PIXEL) begin
      in_payload <= {make_segment(second_mask, beat_payload[63:0], beat_col), make_segment(first_mask, beat_payload[63:0], beat_col)};
    end else begin
      in_payload <= $bits(in_payload)'(beat_payload);
    end
  end

  // run carried between beats of a row
  logic open;
  logic [7:0] open_xs;
  logic [8:0] open_n;
  logic [23:0] open_s;
  logic [31:0] open_sx;
  logic [COUNT_W-1:0] run_count;
  logic [15:0] row_drops;
  logic [3:0] emitted;

  // carried run a and new runs b and c
  logic row_last;
  logic has_first;
  logic has_second;
  logic leading;
  segment_t segment_b;
  logic has_b;
  logic has_c;
  run_t run_a;
  run_t run_b;
  run_t run_c;

  assign row_last = (in_col == 6'd63);
  assign has_first = (in_first.n != 3'd0);
  assign has_second = (in_second.n != 3'd0);
  assign leading = has_first & (in_first.first == 2'd0);
  assign segment_b = (open & leading) ? in_second : in_first;
  assign has_b = (open & leading) ? has_second : has_first;
  assign has_c = ~(open & leading) & has_second;

  always_comb begin
    run_a.y = in_row;
    run_a.xs = open_xs;
    run_a.xe = leading ? {in_col, in_first.last} : {in_col, 2'd0} - 8'd1;
    run_a.n = open_n + (leading ? {6'd0, in_first.n} : 9'd0);
    run_a.s = open_s + (leading ? {6'd0, in_first.s} : 24'd0);
    run_a.sx = open_sx + (leading ? {6'd0, in_first.sx} : 32'd0);

    run_b.y = in_row;
    run_b.xs = {in_col, segment_b.first};
    run_b.xe = {in_col, segment_b.last};
    run_b.n = {6'd0, segment_b.n};
    run_b.s = {6'd0, segment_b.s};
    run_b.sx = {6'd0, segment_b.sx};

    run_c.y = in_row;
    run_c.xs = {in_col, in_second.first};
    run_c.xe = {in_col, in_second.last};
    run_c.n = {6'd0, in_second.n};
    run_c.s = {6'd0, in_second.s};
    run_c.sx = {6'd0, in_second.sx};
  end

  // a run closes at a background lane or at the end of the row
  logic reach_a;
  logic reach_b;
  logic reach_c;
  logic close_a;
  logic close_b;
  logic close_c;
  logic keep_a;
  logic keep_b;
  logic keep_c;
  logic [1:0] closed_total;
  logic [1:0] dropped_total;
  logic [COUNT_W-1:0] index_b;
  logic [COUNT_W-1:0] index_c;

  assign reach_a = open & leading & (in_first.last == 2'd3);
  assign reach_b = has_b & (segment_b.last == 2'd3);
  assign reach_c = has_c & (in_second.last == 2'd3);
  assign close_a = open & ~(reach_a & ~row_last);
  assign close_b = has_b & ~(reach_b & ~row_last);
  assign close_c = has_c & ~(reach_c & ~row_last);
  assign index_b = run_count + COUNT_W'(close_a);
  assign index_c = index_b + COUNT_W'(close_b);
  assign keep_a = close_a & (run_count < RUN_LIMIT);
  assign keep_b = close_b & (index_b < RUN_LIMIT);
  assign keep_c = close_c & (index_c < RUN_LIMIT);
  assign closed_total = {1'b0, close_a} + {1'b0, close_b} + {1'b0, close_c};
  assign dropped_total = closed_total - ({1'b0, keep_a} + {1'b0, keep_b} + {1'b0, keep_c});

  // items in order, one a cycle
  logic [3:0] pending;
  logic [3:0] first_pending;
  logic queue_room;
  logic push;
  logic frame_item;
  logic [1:0] item_kind;
  logic [92:0] item_payload;

  assign frame_item = (in_kind != PS_PIXEL);
  assign pending = frame_item ? 4'b0001 & ~emitted : {row_last, keep_c, keep_b, keep_a} & ~emitted;
  assign first_pending = pending & (~pending + 4'd1);
  assign push = in_valid & (pending != 4'd0) & queue_room;
  assign in_consume = in_valid & ((pending == 4'd0) | (queue_room & (pending == first_pending)));

  always_comb begin
    if (in_kind == PS_FRAME_START) begin
      item_kind = RS_FRAME_START;
      item_payload = in_frame;
    end else if (in_kind == PS_FRAME_DONE) begin
      item_kind = RS_FRAME_DONE;
      item_payload = {in_frame.config_info, in_frame.done_info.done_kind, in_frame.done_info.hunt_count, row_drops};
    end else if (first_pending[0]) begin
      item_kind = RS_RUN;
      item_payload = {4'd0, run_a};
    end else if (first_pending[1]) begin
      item_kind = RS_RUN;
      item_payload = {4'd0, run_b};
    end else if (first_pending[2]) begin
      item_kind = RS_RUN;
      item_payload = {4'd0, run_c};
    end else begin
      item_kind = RS_ROW_END;
      item_payload = {4'd0, in_row, 81'd0};
    end
  end

  // state update
  logic [16:0] drops_sum;
  logic [COUNT_W:0] count_sum;

  assign drops_sum = {1'b0, row_drops} + {15'd0, dropped_total};
  assign count_sum = {1'b0, run_count} + (COUNT_W+1)'(closed_total);

  logic open_write;
  logic open_clk;

  assign open_write = in_consume & (in_kind == PS_PIXEL) & (reach_a | reach_b | reach_c) & ~row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      run_count <= '0;
      row_drops <= '0;
      emitted <= '0;
    end else if (in_consume) begin
      emitted <= '0;
      if (in_kind == PS_PIXEL) begin
        open <= (reach_a | reach_b | reach_c) & ~row_last;
        if (row_last) begin
          run_count <= '0;
        end else if (count_sum > (COUNT_W+1)'(RUN_LIMIT)) begin
          run_count <= RUN_LIMIT;
        end else begin
          run_count <= count_sum[COUNT_W-1:0];
        end
        row_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      end else begin
        // an aborted frame drops its open run
        open <= 1'b0;
        run_count <= '0;
        if (in_kind == PS_FRAME_START) begin
          row_drops <= '0;
        end
      end
    end else if (push) begin
      emitted <= emitted | first_pending;
    end
  end

  clock_gate u_open_gate (
    .clk(clk),
    .enable(open_write),
    .test_enable(test_enable),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (reach_a) begin
      open_n <= run_a.n;
      open_s <= run_a.s;
      open_sx <= run_a.sx;
    end else if (reach_b) begin
      open_xs <= run_b.xs;
      open_n <= run_b.n;
      open_s <= run_b.s;
      open_sx <= run_b.sx;
    end else begin
      open_xs <= run_c.xs;
      open_n <= run_c.n;
      open_s <= run_c.s;
      open_sx <= run_c.sx;
    end
  end

  // output queue
  logic [1:0][94:0] queue;
  logic [94:0] head;
  logic [1:0] queue_count;
  logic queue_write;
  logic queue_read;
  logic pop;

  assign queue_room = (queue_count != 2'd2);
  assign rs_valid = (queue_count != 2'd0);
  assign pop = rs_valid & rs_ready;
  assign head = queue[queue_read];

  // fields that the kind does not use carry other bits of the entry
  always_comb begin
    rs_item.kind = rs_kind_t'(head[94:93]);
    rs_item.run = head[88:0];
    {rs_item.config_info, rs_item.done_info} = head[92:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        queue_write <= ~queue_write;
      end
      if (pop) begin
        queue_read <= ~queue_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (queue_write == 1'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= {item_kind, item_payload};
    end
  end

endmodule

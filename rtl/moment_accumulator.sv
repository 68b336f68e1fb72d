module moment_accumulator
  import dace_spf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic op_valid,
  input acc_op_t op_item,
  output logic op_ready,
  input logic em_rd_valid,
  input label_t em_rd_label,
  output logic em_rd_ready,
  output logic em_rd_data_valid,
  output logic [255:0] em_rd_data,
  output logic tr_valid,
  output logic [255:0] tr_record,
  input logic tr_ready,
  output logic acc_done_valid,
  output logic [15:0] acc_done_truncated
);

  localparam logic [19:0] COUNT_MAX = '1;

  // A record without its pad bits, for the registers that hold one, so that no register holds a constant.
  typedef struct packed {
    logic [7:0] ymax;
    logic [7:0] ymin;
    logic [41:0] sum_frame;
    logic [7:0] xmax;
    logic [7:0] xmin;
    logic [43:0] sum_y;
    logic [15:0] first_frame;
    logic [43:0] sum_x;
    logic [5:0] span;
    logic [35:0] sum;
    logic saturated;
    logic [19:0] count;
  } record_bits_t;

  function automatic record_bits_t strip(input moment_record_t record);
    strip = '{ymax: record.ymax, ymin: record.ymin, sum_frame: record.sum_frame, xmax: record.xmax,
              xmin: record.xmin, sum_y: record.sum_y, first_frame: record.first_frame, sum_x: record.sum_x,
              span: record.span, sum: record.sum, saturated: record.saturated, count: record.count};
  endfunction

  function automatic moment_record_t pad(input record_bits_t bits);
    pad = '0;
    pad.ymax = bits.ymax;
    pad.ymin = bits.ymin;
    pad.sum_frame = bits.sum_frame;
    pad.xmax = bits.xmax;
    pad.xmin = bits.xmin;
    pad.sum_y = bits.sum_y;
    pad.first_frame = bits.first_frame;
    pad.sum_x = bits.sum_x;
    pad.span = bits.span;
    pad.sum = bits.sum;
    pad.saturated = bits.saturated;
    pad.count = bits.count;
  endfunction

  // op kinds
  logic offer_acc;
  logic offer_fold;
  logic offer_marker;

  assign offer_acc = op_item.kind == OP_ACC;
  assign offer_fold = op_item.kind == OP_FOLD;
  assign offer_marker = !offer_acc && !offer_fold;

  // op registers
  label_t stage_label;
  logic stage_fold;
  logic stage_fresh;
  run_t stage_run;
  logic [15:0] stage_frame;
  logic [5:0] stage_span;
  logic [31:0] stage_sum_y;

  // pipeline flags
  logic issued;
  logic reading;
  logic acc_compute;
  logic fold_first;
  logic fold_merge;
  logic fold_rebase;

  // issue spacing
  logic [2:0] since_issue;
  logic last_was_fold;
  logic spacing_ok;

  // piece room
  logic [1:0] piece_credits_used;
  logic [1:0] pieces_needed;
  logic credit_ok;

  // macro inputs
  logic mem_en;
  logic mem_we;
  logic mem_emitter;
  label_t mem_addr;
  logic [3:0][63:0] mem_rdata;
  record_bits_t write_bits;
  record_bits_t write_main;
  logic [41:0] write_sum_frame;
  moment_record_t write_q;
  label_t write_addr;

  // issue decision
  logic issue_possible;
  logic write_load;
  logic second_load;
  logic issue;
  logic pipe_empty;
  logic marker_done;
  logic emitter_grant;
  logic [1:0] emitter_wait;
  logic emitter_turn;

  // A fold reads record a in the cycle after record b, so it must not start in the cycle before a write.
  always_comb begin
    if (last_was_fold) begin
      spacing_ok = since_issue >= 3'd3;
    end else begin
      spacing_ok = since_issue >= 3'd2;
    end
    if (offer_fold && (fold_merge || (reading && !stage_fold))) begin
      spacing_ok = 1'b0;
    end
  end

  assign pieces_needed = offer_fold ? 2'd2 : 2'd1;
  assign credit_ok = {1'b0, piece_credits_used} + {1'b0, pieces_needed} <= 3'd2;
  assign write_load = acc_compute || fold_rebase;
  assign issue_possible = spacing_ok && credit_ok && !write_load && !second_load;
  assign issue = op_valid && !offer_marker && issue_possible && !emitter_turn;

  assign pipe_empty = !(issued || reading || acc_compute || fold_first || fold_merge || fold_rebase || (mem_en && mem_we));
  assign marker_done = op_valid && offer_marker && pipe_empty && piece_credits_used == 2'd0;
  assign op_ready = offer_marker ? pipe_empty && piece_credits_used == 2'd0 : issue_possible && !emitter_turn;

  assign em_rd_ready = !write_load && !second_load && !issue;
  assign emitter_grant = em_rd_valid && em_rd_ready;

  // A read that has waited two cycles stops new issues until it is granted. Back-to-back folds and
  // accumulations otherwise take every macro cycle, and the flush falls behind the spot port.
  assign emitter_turn = em_rd_valid && emitter_wait == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitter_wait <= 2'd0;
    end else if (!em_rd_valid || emitter_grant) begin
      emitter_wait <= 2'd0;
    end else if (emitter_wait != 2'd2) begin
      emitter_wait <= emitter_wait + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_issue <= 3'd7;
      last_was_fold <= 1'b0;
    end else if (issue) begin
      since_issue <= 3'd1;
      last_was_fold <= offer_fold;
    end else if (since_issue != 3'd7) begin
      since_issue <= since_issue + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      reading <= 1'b0;
      acc_compute <= 1'b0;
      fold_first <= 1'b0;
      fold_merge <= 1'b0;
      fold_rebase <= 1'b0;
    end else begin
      issued <= issue;
      reading <= issued;
      acc_compute <= reading && !stage_fold;
      fold_first <= reading && stage_fold;
      fold_merge <= fold_first;
      fold_rebase <= fold_merge;
    end
  end

  // compute stage
  // The resolver keeps offering a taken operation, not valid, in the cycle after the handshake, so the stage loads
  // it from the resolver's queue then.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(issued),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_label <= op_item.label;
    stage_fold <= offer_fold;
    stage_fresh <= op_item.fresh;
    stage_run <= op_item.run;
    stage_frame <= op_item.frame;
    stage_span <= op_item.span;
  end

  // run product
  always_ff @(posedge clk) begin
    stage_sum_y <= stage_run.s * stage_run.y;
  end

  // macro access, record b of a fold first and record a in the next cycle, from the operation still offered
  assign second_load = issued && offer_fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_emitter <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_en <= write_load || second_load || issue || emitter_grant;
      mem_we <= write_load;
      mem_emitter <= emitter_grant;
      if (write_load) begin
        mem_addr <= acc_compute ? stage_label : write_addr;
      end else if (second_load) begin
        mem_addr <= op_item.label;
      end else if (issue) begin
        mem_addr <= offer_acc ? op_item.label : op_item.from_label;
      end else begin
        mem_addr <= em_rd_label;
      end
    end
  end

  sram_1p_512x64 u_moment0 (
    .clk(clk),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_q[63:0]),
    .rdata(mem_rdata[0])
  );

  sram_1p_512x64 u_moment1 (
    .clk(clk),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_q[127:64]),
    .rdata(mem_rdata[1])
  );

  sram_1p_512x64 u_moment2 (
    .clk(clk),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_q[191:128]),
    .rdata(mem_rdata[2])
  );

  sram_1p_512x64 u_moment3 (
    .clk(clk),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_q[255:192]),
    .rdata(mem_rdata[3])
  );

  // capture next to the macros
  record_bits_t read_bits;
  moment_record_t read_q;

  always_ff @(posedge clk) begin
    read_bits <= strip({mem_rdata[3], mem_rdata[2], mem_rdata[1], mem_rdata[0]});
  end

  assign read_q = pad(read_bits);

  // The write register always holds the newest write, so a read of its
  // address takes it instead of the macro data, whether or not the write
  // has reached the macro yet.
  logic last_read;
  logic last_read_emitter;
  label_t last_read_addr;
  logic forward_hit;
  logic write_full;
  logic merge_load;
  moment_record_t record_in;

  assign merge_load = acc_compute || fold_merge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_read <= 1'b0;
      last_read_emitter <= 1'b0;
      last_read_addr <= '0;
      forward_hit <= 1'b0;
      write_full <= 1'b0;
      write_addr <= '0;
      em_rd_data_valid <= 1'b0;
    end else begin
      last_read <= mem_en && !mem_we;
      last_read_emitter <= mem_en && !mem_we && mem_emitter;
      last_read_addr <= mem_addr;
      if (merge_load) begin
        forward_hit <= last_read && last_read_addr == stage_label;
        write_full <= 1'b1;
        write_addr <= stage_label;
      end else begin
        forward_hit <= last_read && write_full && last_read_addr == write_addr;
      end
      em_rd_data_valid <= last_read_emitter;
    end
  end

  assign record_in = forward_hit ? write_q : read_q;

  assign em_rd_data = record_in;

  // fold record b, also the second piece place
  record_bits_t hold_b_bits;
  moment_record_t hold_b;
  logic [5:0] hold_b_age;
  logic hold_b_empty;
  logic hold_b_trunc;

  // rebase of the younger record
  logic [35:0] young_sum;
  logic [5:0] rebase_delta;

  // merge of x (the record read last) with y (the run, or record b)
  moment_record_t run_record;
  moment_record_t merge_y;
  logic [15:0] x_age;
  logic [5:0] x_age_low;
  logic [5:0] y_age;
  logic x_trunc;
  logic x_empty;
  logic y_empty;
  logic x_older;
  logic [5:0] age_delta;
  logic [20:0] count_total;
  logic saturate;
  logic [35:0] product_value;
  logic [5:0] product_age;
  logic [41:0] frame_product;
  logic [41:0] frame_base;
  logic [41:0] frame_addend;
  logic [41:0] frame_sum;
  logic [6:0] x_span_rebased;
  logic [6:0] y_span_rebased;
  moment_record_t merged;
  moment_record_t merge_result;

  always_comb begin
    run_record = '0;
    run_record.count = {11'd0, stage_run.n};
    run_record.sum = {12'd0, stage_run.s};
    run_record.sum_x = {12'd0, stage_run.sx};
    run_record.first_frame = stage_frame;
    run_record.sum_y = {12'd0, stage_sum_y};
    run_record.xmin = stage_run.xs;
    run_record.xmax = stage_run.xe;
    run_record.ymin = stage_run.y;
    run_record.ymax = stage_run.y;
  end

  assign merge_y = stage_fold ? hold_b : run_record;
  assign x_age = stage_frame - record_in.first_frame;
  assign x_age_low = stage_frame[5:0] - record_in.first_frame[5:0];
  assign y_age = stage_fold ? hold_b_age : 6'd0;
  assign x_trunc = record_in.count != '0 && x_age >= {10'd0, stage_span} && !(stage_fresh && !stage_fold);
  assign x_empty = record_in.count == '0 || x_trunc || (stage_fresh && !stage_fold);
  assign y_empty = stage_fold && hold_b_empty;
  assign x_older = x_age_low >= y_age;
  assign age_delta = x_older ? x_age_low - y_age : y_age - x_age_low;
  assign count_total = {1'b0, record_in.count} + {1'b0, merge_y.count};
  assign saturate = record_in.saturated || merge_y.saturated || count_total[20];

  // One product serves the age term of an accumulation and, a cycle after a
  // fold merge, the rebase term of the younger record. The two never fall in
  // the same cycle.
  assign product_value = fold_rebase ? young_sum : {12'd0, stage_run.s};
  assign product_age = fold_rebase ? rebase_delta : x_age_low;
  assign frame_product = product_value * product_age;
  assign frame_base = fold_rebase ? write_q.sum_frame : record_in.sum_frame;
  assign frame_addend = (stage_fold && !fold_rebase) ? merge_y.sum_frame : frame_product;
  assign frame_sum = frame_base + frame_addend;
  assign x_span_rebased = {1'b0, record_in.span} + (x_older ? 7'd0 : {1'b0, age_delta});
  assign y_span_rebased = {1'b0, merge_y.span} + (x_older ? {1'b0, age_delta} : 7'd0);

  // a saturated merge keeps the sums of record x
  always_comb begin
    merged = record_in;
    if (saturate) begin
      merged.count = COUNT_MAX;
      merged.saturated = 1'b1;
    end else begin
      merged.count = count_total[19:0];
      merged.sum = record_in.sum + merge_y.sum;
      merged.sum_x = record_in.sum_x + merge_y.sum_x;
      merged.sum_y = record_in.sum_y + merge_y.sum_y;
      merged.sum_frame = frame_sum;
    end
    if (!x_older) begin
      merged.first_frame = merge_y.first_frame;
    end
    merged.span = x_span_rebased > y_span_rebased ? x_span_rebased[5:0] : y_span_rebased[5:0];
    if (merge_y.xmin < record_in.xmin) begin
      merged.xmin = merge_y.xmin;
    end
    if (merge_y.xmax > record_in.xmax) begin
      merged.xmax = merge_y.xmax;
    end
    if (merge_y.ymin < record_in.ymin) begin
      merged.ymin = merge_y.ymin;
    end
    if (merge_y.ymax > record_in.ymax) begin
      merged.ymax = merge_y.ymax;
    end
  end

  always_comb begin
    if (x_empty && y_empty) begin
      merge_result = '0;
    end else if (x_empty) begin
      merge_result = merge_y;
    end else if (y_empty) begin
      merge_result = record_in;
    end else begin
      merge_result = merged;
    end
  end

  // rebase operands
  logic rebase_clk;

  clock_gate u_rebase_gate (
    .clk(clk),
    .enable(fold_merge),
    .test_enable(test_enable),
    .gated_clk(rebase_clk)
  );

  always_ff @(posedge rebase_clk) begin
    young_sum <= x_older ? merge_y.sum : record_in.sum;
    rebase_delta <= (x_empty || y_empty || saturate) ? 6'd0 : age_delta;
  end

  // result register, with the frame sum written again by the rebase
  logic write_clk;
  logic write_sum_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  clock_gate u_write_sum_gate (
    .clk(clk),
    .enable(merge_load || fold_rebase),
    .test_enable(test_enable),
    .gated_clk(write_sum_clk)
  );

  always_ff @(posedge write_clk) begin
    write_main <= strip(merge_result);
  end

  always_ff @(posedge write_sum_clk) begin
    write_sum_frame <= merge_load ? merge_result.sum_frame : frame_sum;
  end

  always_comb begin
    write_bits = write_main;
    write_bits.sum_frame = write_sum_frame;
  end

  assign write_q = pad(write_bits);

  // truncated pieces, a before b
  record_bits_t piece_bits;
  moment_record_t piece;
  logic piece_full;
  logic hold_b_piece;
  logic piece_first;
  logic acc_piece;
  logic take_piece;
  logic take_hold_b;
  logic piece_out;
  logic hold_b_out;
  logic piece_release;

  assign acc_piece = acc_compute && x_trunc;
  assign take_piece = (acc_piece && !piece_full) || (fold_merge && x_trunc);
  assign take_hold_b = fold_first || (acc_piece && piece_full);

  logic hold_b_clk;
  logic fold_first_clk;
  logic piece_clk;

  clock_gate u_hold_b_gate (
    .clk(clk),
    .enable(take_hold_b),
    .test_enable(test_enable),
    .gated_clk(hold_b_clk)
  );

  clock_gate u_fold_first_gate (
    .clk(clk),
    .enable(fold_first),
    .test_enable(test_enable),
    .gated_clk(fold_first_clk)
  );

  clock_gate u_piece_gate (
    .clk(clk),
    .enable(take_piece),
    .test_enable(test_enable),
    .gated_clk(piece_clk)
  );

  always_ff @(posedge hold_b_clk) begin
    hold_b_bits <= strip(record_in);
  end

  always_ff @(posedge fold_first_clk) begin
    hold_b_age <= x_age[5:0];
    hold_b_trunc <= record_in.count != '0 && x_age >= {10'd0, stage_span};
    hold_b_empty <= record_in.count == '0 || x_age >= {10'd0, stage_span};
  end

  always_ff @(posedge piece_clk) begin
    piece_bits <= strip(record_in);
  end

  assign hold_b = pad(hold_b_bits);
  assign piece = pad(piece_bits);

  assign tr_valid = piece_full || hold_b_piece;
  assign tr_record = (piece_full && (piece_first || !hold_b_piece)) ? piece : hold_b;
  assign piece_out = tr_ready && piece_full && (piece_first || !hold_b_piece);
  assign hold_b_out = tr_ready && hold_b_piece && !(piece_full && piece_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_full <= 1'b0;
      hold_b_piece <= 1'b0;
      piece_first <= 1'b0;
    end else begin
      if (take_piece) begin
        piece_full <= 1'b1;
      end else if (piece_out) begin
        piece_full <= 1'b0;
      end
      if (acc_piece && piece_full) begin
        hold_b_piece <= 1'b1;
      end else if (fold_merge && hold_b_trunc) begin
        hold_b_piece <= 1'b1;
      end else if (hold_b_out) begin
        hold_b_piece <= 1'b0;
      end
      if (take_piece) begin
        piece_first <= !hold_b_piece || hold_b_out;
      end else if (acc_piece && piece_full) begin
        piece_first <= 1'b1;
      end
    end
  end

  // Every op reserves room for the pieces it can make when it issues, so a
  // piece never waits inside the pipeline.
  assign piece_release = (acc_compute && !x_trunc) || (fold_merge && !x_trunc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_credits_used <= 2'd0;
    end else begin
      piece_credits_used <= piece_credits_used + (issue ? pieces_needed : 2'd0) - {1'b0, piece_release}
        - {1'b0, fold_merge && !hold_b_trunc} - {1'b0, piece_out} - {1'b0, hold_b_out};
    end
  end

  // frame done answer
  logic [15:0] piece_count;
  logic piece_made;

  assign piece_made = acc_piece || (fold_merge && x_trunc) || (fold_merge && hold_b_trunc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done_valid <= 1'b0;
      piece_count <= '0;
    end else begin
      acc_done_valid <= marker_done;
      if (acc_done_valid) begin
        piece_count <= '0;
      end else if (piece_made) begin
        if (fold_merge && x_trunc && hold_b_trunc) begin
          piece_count <= piece_count >= 16'hFFFE ? 16'hFFFF : piece_count + 16'd2;
        end else if (piece_count != '1) begin
          piece_count <= piece_count + 16'd1;
        end
      end
    end
  end

  assign acc_done_truncated = piece_count;

endmodule

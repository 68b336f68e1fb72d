`timescale 1ns/1ps

module dace_spf_tb;

  import dace_spf_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam logic [63:0] FILLER = {TAG_ABORTED, 62'd0};

  // clocks
  logic core_clk;
  logic pix_clk;
  logic tx_clk;
  logic scan_clk;
  real core_period;

  // resets and test
  logic core_rst_n;
  logic pix_rst_n;
  logic tx_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // pixel and spot ports
  logic pix_valid;
  logic [63:0] pix_data;
  wire pix_ready;
  wire spot_valid;
  wire [63:0] spot_data;
  logic spot_ready;

  dace_spf dut (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .tx_clk(tx_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .pix_rst_n(pix_rst_n),
    .tx_rst_n(tx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .spot_valid(spot_valid),
    .spot_data(spot_data),
    .spot_ready(spot_ready),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pix_clk rises at 16n+8 ns and tx_clk at 8n ns, so every pix edge is also a tx edge. Resets move
  // 2 ns after a pix edge, and both sides sample at their falling edge, so a sample shows the reset
  // state of the next rising edge. Only the phase scenes assert a reset elsewhere in the period.
  initial begin
    pix_clk = 1'b0;
    forever #8 pix_clk = ~pix_clk;
  end

  initial begin
    tx_clk = 1'b1;
    forever #4 tx_clk = ~tx_clk;
  end

  initial begin
    core_period = 8.695;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    core_clk = 1'b0;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // bench state
  string test_name;
  int errors = 0;
  bit finished = 0;
  int timeout_us = 0;
  bit figures = 0;
  string stall_figure = "";
  int stall_limit = -1;
  longint stall_base = 0;
  bit monitor_on = 0;

  // pictures
  int picture_first[int];
  int picture_count[int];
  int picture_noise[int];
  int picture_seed[int];
  int shape_x0[$];
  int shape_x1[$];
  int shape_y0[$];
  int shape_y1[$];
  int shape_value[$];
  int shape_step[$];
  int shape_dx[$];
  int shape_dy[$];
  int shape_nx[$];
  int shape_ny[$];
  int row_pixel[256];
  int cached_picture = -1;
  int cached_row = -1;

  // expected records
  int flush_count = 0;
  int flush_spots[$];
  int flush_lose[$];
  bit flush_void[$];
  bit flush_timed[$];
  int flush_bound[$];
  int flush_frame[$];
  int flush_first[$];
  logic [63:0] trailer_word[$];
  int trailer_first[$];
  int trailer_count[$];
  logic [63:0] spot_word[$];
  bit spot_used[$];
  int piece_count = 0;
  int piece_group[$];
  int piece_before[$];
  logic [63:0] piece_word[$];
  bit piece_used[$];
  int flush_head = 0;
  int piece_head = 0;
  int dropped_flush = -1;

  // link figures
  bit link_started = 0;
  longint link_stalls = 0;
  longint beats_sent = 0;
  real header_time[$];
  int flush_cycles_max = 0;
  int flushes_timed = 0;

  // spot side
  string tx_queue[$];
  bit tx_busy = 0;
  int ready_mode = 0;
  int ready_percent = 0;
  int unsigned ready_lfsr = 32'h1d872b41;
  longint spot_transfers = 0;
  longint take_target = 0;
  bit resets_busy = 0;
  bit reset_seen = 0;
  string reset_domains[$];
  int reset_lengths[$];
  event reset_request;

  // a reset placed against an edge of one clock
  string phase_domain;
  int phase_ns = 0;
  string phase_clock;
  int phase_edge = 0;
  int phase_offset_ps = 0;
  bit phase_armed = 0;
  bit phase_from_beat = 0;
  event phase_request;
  real core_edge = 0.0;
  real core_edge_before = 0.0;
  real pix_edge = 0.0;
  real tx_edge = 0.0;
  int word_position = 0;
  logic [63:0] record[4];
  bit transfer_due = 0;
  real assertion_time = -1.0;

  // the tx side around a reset of tx or core: loading for a few edges, stopped, then released
  localparam int SPOT_RUNNING = 0;
  localparam int SPOT_LOADING = 1;
  localparam int SPOT_STOPPED = 2;
  localparam int SPOT_RELEASED = 3;
  localparam real RELEASE_FIGURES_NS = 50.0;
  int spot_stage = SPOT_STOPPED;
  real last_load_edge = 0.0;
  real spot_assertion = 0.0;
  bit spot_release_due = 0;
  int spot_release_edge = 0;
  real store_edge = 0.0;
  bit spot_release_long = 0;
  bit filler_due = 0;
  int tx_edges = 0;
  longint words_loaded = 0;
  longint records_taken = 0;
  bit cut_pending = 0;
  longint cut_record = -1;
  int cut_words = 0;
  bit cut_by_core = 0;
  longint dropped_last = -1;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TAKE = 3;

  // reporting

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%0d beats sent, %0d of %0d flushes and %0d of %0d pieces checked, %0d link stall cycles, at %0t",
      beats_sent, flush_head, flush_count, piece_head, piece_count, link_stalls, $time);
    if (flushes_timed > 0) begin
      $display("longest flush %0d core cycles over %0d flushes", flush_cycles_max, flushes_timed);
    end
    if (figures) begin
      $display("FIGURE link_stall_cycles %0d", link_stalls);
      $display("FIGURE flush_cycles %0d", flush_cycles_max);
    end
    if (stall_figure != "") begin
      $display("FIGURE %s %0d", stall_figure, link_stalls);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void check_stalls();
    if (stall_limit >= 0 && link_stalls - stall_base > stall_limit) begin
      fail($sformatf("%0d link stall cycles where at most %0d are allowed", link_stalls - stall_base, stall_limit));
    end
    stall_limit = -1;
  endfunction

  function automatic string words_text(input logic [63:0] w0, input logic [63:0] w1, input logic [63:0] w2,
                                       input logic [63:0] w3);
    return $sformatf("%016h %016h %016h %016h", w0, w1, w2, w3);
  endfunction

  // pixel values, the same function as the model's

  function automatic int noise(input int x, input int y, input int seed, input int bits);
    logic [31:0] h;
    h = {seed[15:0], y[7:0], x[7:0]};
    h = ((h >> 16) ^ h) * 32'h045d9f3b;
    h = ((h >> 16) ^ h) * 32'h045d9f3b;
    h = (h >> 16) ^ h;
    return int'(h[15:0]) & ((1 << bits) - 1);
  endfunction

  function automatic void build_row(input int picture, input int y);
    int first;
    int last;
    int value;
    for (int x = 0; x < 256; x++) begin
      row_pixel[x] = noise(x, y, picture_seed[picture], picture_noise[picture]);
    end
    first = picture_first[picture];
    last = first + picture_count[picture];
    for (int s = first; s < last; s++) begin
      for (int j = 0; j < shape_ny[s]; j++) begin
        if (y >= shape_y0[s] + j * shape_dy[s] && y <= shape_y1[s] + j * shape_dy[s]) begin
          for (int i = 0; i < shape_nx[s]; i++) begin
            for (int x = shape_x0[s] + i * shape_dx[s]; x <= shape_x1[s] + i * shape_dx[s]; x++) begin
              value = shape_value[s] + shape_step[s] * ((x ^ y) & 7);
              if (value > row_pixel[x]) begin
                row_pixel[x] = value;
              end
            end
          end
        end
      end
    end
    cached_picture = picture;
    cached_row = y;
  endfunction

  function automatic logic [63:0] picture_beat(input int picture, input int index);
    int y;
    int x;
    y = index / 64;
    x = 4 * (index % 64);
    if (picture != cached_picture || y != cached_row) begin
      build_row(picture, y);
    end
    return {row_pixel[x + 3][15:0], row_pixel[x + 2][15:0], row_pixel[x + 1][15:0], row_pixel[x][15:0]};
  endfunction

  // expectation file

  function automatic void load_expected(input string path);
    int fd;
    string line;
    string kind;
    int fields;
    int spots;
    int lose;
    int void_flag;
    int timed;
    int frame;
    int bound;
    int group;
    int ahead_of;
    logic [63:0] w[4];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      finish_bench();
    end
    while ($fgets(line, fd) > 0) begin
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind == "#" || kind == "end") begin
        continue;
      end
      if (kind == "flush") begin
        fields = $sscanf(line, "%s %d %d %d %d %d %d", kind, spots, lose, void_flag, timed, frame, bound);
        if (fields < 7) begin
          bound = -1;
        end
        else if (timed == 0) begin
          fail($sformatf("the flush of frame %0d has a bound but is not timed", frame));
        end
        flush_spots.push_back(spots);
        flush_lose.push_back(lose);
        flush_void.push_back(void_flag != 0);
        flush_timed.push_back(timed != 0);
        flush_bound.push_back(bound);
        flush_frame.push_back(frame);
        flush_first.push_back(spot_used.size());
        trailer_first.push_back(trailer_word.size());
        trailer_count.push_back(0);
      end
      else if (kind == "spot") begin
        fields = $sscanf(line, "%s %h %h %h %h", kind, w[0], w[1], w[2], w[3]);
        for (int k = 0; k < 4; k++) begin
          spot_word.push_back(w[k]);
        end
        spot_used.push_back(1'b0);
      end
      else if (kind == "trailer") begin
        fields = $sscanf(line, "%s %h %h %h %h", kind, w[0], w[1], w[2], w[3]);
        for (int k = 0; k < 4; k++) begin
          trailer_word.push_back(w[k]);
        end
        trailer_count[trailer_count.size() - 1]++;
      end
      else if (kind == "piece") begin
        fields = $sscanf(line, "%s %d %d %h %h %h %h", kind, group, ahead_of, w[0], w[1], w[2], w[3]);
        piece_group.push_back(group);
        piece_before.push_back(ahead_of);
        for (int k = 0; k < 4; k++) begin
          piece_word.push_back(w[k]);
        end
        piece_used.push_back(1'b0);
      end
      else begin
        fail({"unknown line in ", path, ": ", line});
      end
    end
    $fclose(fd);
    flush_count = flush_spots.size();
    piece_count = piece_group.size();
    if (flush_count == 0) begin
      fail({"no flush expected in ", path});
    end
  endfunction

  // record checks

  // the sums of a saturated record are those at the moment of saturation and are not compared
  function automatic bit spot_matches(input int index, input logic [63:0] words[4], input int length);
    logic [63:0] mask[4];
    mask[0] = 64'hffff_ffff_ffff_ffff;
    mask[1] = 64'hffff_ffff_ffff_ffff;
    mask[2] = 64'hffff_ffff_ffff_ffff;
    mask[3] = 64'hffff_ffff_ffff_ffff;
    if (spot_word[4 * index + 3][3]) begin
      mask[0][41:6] = '0;
      mask[1][61:18] = '0;
      mask[2][61:18] = '0;
      mask[3][61:20] = '0;
    end
    for (int k = 0; k < length; k++) begin
      if ((spot_word[4 * index + k] & mask[k]) !== (words[k] & mask[k])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // a cut record's few real words can fit several spots, and then none of them is taken as sent
  function automatic bit take_spot(input int flush, input logic [63:0] words[4], input int length);
    int first;
    int found;
    int candidates;
    first = flush_first[flush];
    candidates = 0;
    for (int j = first; j < first + flush_spots[flush]; j++) begin
      if (!spot_used[j] && spot_matches(j, words, length)) begin
        if (candidates == 0) begin
          found = j;
        end
        candidates++;
        if (length == 4) begin
          break;
        end
      end
    end
    if (candidates == 1 || (candidates > 0 && length == 4)) begin
      spot_used[found] = 1'b1;
    end
    return candidates > 0;
  endfunction

  function automatic void check_spot(input logic [63:0] words[4]);
    if (flush_head >= flush_count) begin
      fail({"spot record after the last expected trailer: ", words_text(words[0], words[1], words[2], words[3])});
      return;
    end
    if (!take_spot(flush_head, words, 4)) begin
      fail($sformatf("spot record not expected in the flush of frame %0d: %s", flush_frame[flush_head],
        words_text(words[0], words[1], words[2], words[3])));
    end
  endfunction

  function automatic void check_piece(input logic [63:0] words[4]);
    int group;
    bit found;
    if (piece_head >= piece_count) begin
      fail({"truncated piece not expected: ", words_text(words[0], words[1], words[2], words[3])});
      return;
    end
    // a piece cut in frame g comes after the trailer of frame g - 2 and before that of frame g
    if (flush_head < piece_before[piece_head] - 1 || flush_head > piece_before[piece_head]) begin
      fail($sformatf("truncated piece %0d arrives after %0d trailers, want %0d or %0d", piece_head, flush_head,
        piece_before[piece_head] - 1, piece_before[piece_head]));
    end
    group = piece_group[piece_head];
    found = 0;
    for (int j = piece_head; j < piece_count && piece_group[j] == group; j++) begin
      if (!piece_used[j] && piece_word[4 * j] === words[0] && piece_word[4 * j + 1] === words[1]
          && piece_word[4 * j + 2] === words[2] && piece_word[4 * j + 3] === words[3]) begin
        piece_used[j] = 1'b1;
        found = 1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("truncated piece %0d differs: got %s, want %s", piece_head,
        words_text(words[0], words[1], words[2], words[3]),
        words_text(piece_word[4 * piece_head], piece_word[4 * piece_head + 1], piece_word[4 * piece_head + 2],
          piece_word[4 * piece_head + 3])));
      piece_head++;
      return;
    end
    while (piece_head < piece_count && piece_used[piece_head]) begin
      piece_head++;
    end
  endfunction

  function automatic void check_trailer(input logic [63:0] words[4], input real at);
    int missing;
    int cycles;
    int first;
    bit matched;
    if (flush_head >= flush_count) begin
      fail({"trailer not expected: ", words_text(words[0], words[1], words[2], words[3])});
      return;
    end
    // a scene whose outcome depends on the phase of a reset lists every allowed trailer
    matched = 0;
    for (int j = 0; j < trailer_count[flush_head]; j++) begin
      first = trailer_first[flush_head] + 4 * j;
      if (!matched && words[0] === trailer_word[first] && words[1] === trailer_word[first + 1]
          && words[2] === trailer_word[first + 2] && words[3] === trailer_word[first + 3]) begin
        matched = 1;
        if (trailer_count[flush_head] > 1) begin
          $display("trailer of frame %0d takes form %0d of %0d", flush_frame[flush_head], j + 1,
            trailer_count[flush_head]);
        end
      end
    end
    if (!matched && trailer_count[flush_head] == 1) begin
      first = trailer_first[flush_head];
      for (int k = 0; k < 4; k++) begin
        if (words[k] !== trailer_word[first + k]) begin
          fail($sformatf("trailer of frame %0d word %0d: got %016h, want %016h", flush_frame[flush_head], k,
            words[k], trailer_word[first + k]));
        end
      end
    end
    else if (!matched) begin
      fail($sformatf("trailer of frame %0d matches none of its %0d allowed forms: %s", flush_frame[flush_head],
        trailer_count[flush_head], words_text(words[0], words[1], words[2], words[3])));
    end
    missing = 0;
    first = flush_first[flush_head];
    for (int j = first; j < first + flush_spots[flush_head]; j++) begin
      if (!spot_used[j]) begin
        missing++;
        if (missing > flush_lose[flush_head]) begin
          fail($sformatf("spot record missing from the flush of frame %0d: %s", flush_frame[flush_head],
            words_text(spot_word[4 * j], spot_word[4 * j + 1], spot_word[4 * j + 2], spot_word[4 * j + 3])));
        end
      end
    end
    if (missing > 0 && flush_lose[flush_head] > 0) begin
      $display("flush of frame %0d: %0d records lost to a reset, %0d allowed", flush_frame[flush_head], missing,
        flush_lose[flush_head]);
    end
    if (flush_timed[flush_head]) begin
      if (header_time.size() == 0) begin
        fail("timed trailer without the header that ended its frame");
      end
      else begin
        cycles = int'(((at - header_time.pop_front()) / core_period) + 0.999);
        flushes_timed++;
        if (cycles > flush_cycles_max) begin
          flush_cycles_max = cycles;
        end
        if (flush_bound[flush_head] >= 0) begin
          $display("flush of frame %0d took %0d core cycles, bound %0d", flush_frame[flush_head], cycles,
            flush_bound[flush_head]);
          if (cycles > flush_bound[flush_head]) begin
            fail($sformatf("the flush of frame %0d takes %0d core cycles, more than %0d", flush_frame[flush_head],
              cycles, flush_bound[flush_head]));
          end
        end
      end
    end
    flush_head++;
  endfunction

  function automatic int real_words(input logic [63:0] words[4]);
    int count;
    count = 0;
    while (count < 4 && words[count][63:62] != TAG_ABORTED) begin
      count++;
    end
    return count;
  endfunction

  // a record cut by a reset holds the words that the tx side loaded before it stopped, then fillers
  function automatic void check_cut(input logic [63:0] words[4], input bit dropped);
    bit found;
    int count;
    count = real_words(words);
    $display("record cut after %0d real words", cut_words);
    if (count < cut_words) begin
      fail($sformatf("word %0d of a cut record was loaded before the clear but reads as a filler", count));
    end
    else if (count > cut_words) begin
      fail($sformatf("word %0d of a cut record is %016h, want the aborted filler", cut_words, words[cut_words]));
    end
    for (int k = count; k < 4; k++) begin
      if (words[k] !== FILLER) begin
        fail($sformatf("word %0d of a cut record is %016h, want the aborted filler", k, words[k]));
      end
    end
    if (count == 0) begin
      fail("a cut record holds no real word");
      return;
    end
    if (words[0][63:62] != TAG_SPOT) begin
      fail($sformatf("cut record with tag %0d; only spot records are cut by these scenes", words[0][63:62]));
      return;
    end
    found = 0;
    if (dropped) begin
      found = take_spot(dropped_flush, words, count);
    end
    else if (flush_head < flush_count) begin
      found = take_spot(flush_head, words, count);
    end
    if (!found) begin
      fail({"the real words of a cut record match no expected spot: ",
        words_text(words[0], words[1], words[2], words[3])});
    end
  endfunction

  function automatic void check_record(input real at);
    logic [1:0] tag;
    longint index;
    bit dropped;
    tag = record[0][63:62];
    index = records_taken;
    records_taken++;

    // records that the tx side started before a core reset stopped it belong to the flush that the reset dropped
    dropped = cut_by_core && dropped_flush >= 0 && index <= dropped_last;
    if (cut_pending && index == cut_record) begin
      cut_pending = 0;
      check_cut(record, dropped);
      return;
    end
    for (int k = 1; k < 4; k++) begin
      if (record[k][63:62] != tag) begin
        fail($sformatf("record words carry tags %0d and %0d: %s", tag, record[k][63:62],
          words_text(record[0], record[1], record[2], record[3])));
        return;
      end
    end
    if (dropped && tag == TAG_SPOT) begin
      if (!take_spot(dropped_flush, record, 4)) begin
        fail({"a record sent across a core reset matches no spot of the dropped flush: ",
          words_text(record[0], record[1], record[2], record[3])});
      end
      return;
    end
    case (tag)
      TAG_SPOT: check_spot(record);
      TAG_TRUNCATED: check_piece(record);
      TAG_TRAILER: check_trailer(record, at);
      default: fail({"aborted filler outside a cut record: ", words_text(record[0], record[1], record[2], record[3])});
    endcase
  endfunction

  function automatic void take_word(input logic [63:0] word, input real at);
    record[word_position] = word;
    word_position++;
    if (word_position == 4) begin
      check_record(at);
      word_position = 0;
    end
  endfunction

  // resets

  function automatic void reset_asserted(input string domain);
    assertion_time = $realtime;
    if (domain == "tx" || domain == "core") begin
      spot_assertion = $realtime;
      spot_release_due = 0;
      cut_by_core = domain == "core";
      dropped_last = -1;
      // a tx edge at the very instant of the assertion may see the reset or not, so it counts as one before it
      if (spot_stage == SPOT_RUNNING || spot_stage == SPOT_RELEASED) begin
        spot_stage = SPOT_LOADING;
        if (domain == "core") begin
          last_load_edge = edge_after("tx", $realtime, 2);
        end
        else begin
          last_load_edge = edge_after("tx", edge_after("core", $realtime, 3), 2);
        end
      end
    end
    if (domain == "core" && flush_head < flush_count && flush_void[flush_head]) begin
      dropped_flush = flush_head;
      dropped_last = 64'h7fff_ffff_ffff_ffff;
      if (flush_timed[flush_head] && header_time.size() > 0) begin
        void'(header_time.pop_front());
      end
      $display("flush of frame %0d dropped by the core reset", flush_frame[flush_head]);
      flush_head++;
    end
  endfunction

  function automatic void drive_reset(input string domain, input logic level);
    case (domain)
      "pix": pix_rst_n = level;
      "core": core_rst_n = level;
      "tx": tx_rst_n = level;
      default: fail({"unknown reset domain ", domain});
    endcase
  endfunction

  // asserted 2 ns after the next pix edge, or at the time given; released 2 ns after a pix edge
  task automatic pulse_reset(input string domain, input int ns, input real at);
    int edges;
    edges = (ns + 15) / 16;
    if (at < 0.0) begin
      @(posedge pix_clk);
      #2;
    end
    else if (at > $realtime) begin
      #(at - $realtime);
    end
    reset_asserted(domain);
    drive_reset(domain, 1'b0);
    reset_seen = 1;
    $display("%s reset asserted at %0.3f ns for %0d ns", domain, $realtime, ns);
    repeat (edges) @(posedge pix_clk);
    #2;
    drive_reset(domain, 1'b1);
  endtask

  // rising edge number count of a clock after a time; an edge within half a picosecond of it is not counted
  function automatic real edge_after(input string clock, input real from, input int count);
    real period;
    real next_edge;
    case (clock)
      "core": begin
        period = core_edge - core_edge_before;
        next_edge = core_edge;
      end
      "pix": begin
        period = 16.0;
        next_edge = pix_edge;
      end
      "tx": begin
        period = 8.0;
        next_edge = tx_edge;
      end
      default: begin
        fail({"unknown clock ", clock});
        return from;
      end
    endcase
    while (next_edge < from + 0.0005) begin
      next_edge += period;
    end
    return next_edge + (count - 1) * period;
  endfunction

  always @(posedge core_clk) begin
    core_edge_before = core_edge;
    core_edge = $realtime;
  end

  always @(posedge pix_clk) begin
    pix_edge = $realtime;
    pix_edges++;
  end

  always @(posedge tx_clk) begin
    tx_edge = $realtime;
    tx_edges++;
  end

  initial begin : phase_pulser
    real at;
    forever begin
      @(phase_request);
      // core edges are counted from the pix edge that takes the beat, so that each count meets the same
      // step of the input FIFO's read side in every scene
      if (phase_from_beat && phase_clock == "core") begin
        @(posedge pix_clk);
      end
      at = edge_after(phase_clock, $realtime, phase_edge) + phase_offset_ps / 1000.0;
      if (at < $realtime) begin
        fail($sformatf("a reset %0d ps from edge %0d of %s lies in the past", phase_offset_ps, phase_edge,
          phase_clock));
      end
      pulse_reset(phase_domain, phase_ns, at);
      resets_busy = 0;
    end
  end

  // a reset placed against the edges that follow the next beat offered, or now with start set
  function automatic void request_phase(input string domain, input int ns, input string clock, input int count,
                                        input int offset_ps, input bit start);
    phase_domain = domain;
    phase_ns = ns;
    phase_clock = clock;
    phase_edge = count;
    phase_offset_ps = offset_ps;
    resets_busy = 1;
    reset_seen = 0;
    phase_from_beat = !start;
    if (start) begin
      ->phase_request;
    end
    else begin
      phase_armed = 1;
    end
  endfunction

  function automatic void request_reset(input string domain, input int ns);
    reset_domains.push_back(domain);
    reset_lengths.push_back(ns);
    resets_busy = 1;
    reset_seen = 0;
    ->reset_request;
  endfunction

  initial begin : reset_pulser
    forever begin
      while (reset_domains.size() == 0) begin
        @(reset_request);
      end
      pulse_reset(reset_domains.pop_front(), reset_lengths.pop_front(), -1.0);
      if (reset_domains.size() == 0) begin
        resets_busy = 0;
      end
    end
  end

  task automatic power_up();
    repeat (6) @(posedge pix_clk);
    #2;
    pix_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
  endtask

  // scan shift through the clock multiplexers: resets asserted while test_mode moves, released in shift
  task automatic scan_shift(input int cycles);
    repeat (4) @(posedge pix_clk);
    #2;
    test_mode = 1'b1;
    repeat (4) @(posedge pix_clk);
    #2;
    pix_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    scan_en = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      scan_in = 8'($urandom);
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    @(posedge pix_clk);
    #2;
    pix_rst_n = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    repeat (4) @(posedge pix_clk);
    #2;
    test_mode = 1'b0;
    $display("scan shift of %0d cycles done at %0t", cycles, $time);
    power_up();
  endtask

  // pixel side: one beat offered from a falling edge until it is taken

  task automatic send_beat(input logic [63:0] data, input bit is_header, input bit ends);
    pix_valid = 1'b1;
    pix_data = data;
    if (phase_armed) begin
      phase_armed = 0;
      ->phase_request;
    end
    while (pix_ready !== 1'b1) begin
      if (link_started) begin
        link_stalls++;
      end
      @(negedge pix_clk);
    end
    @(negedge pix_clk);
    beats_sent++;
    if (is_header) begin
      link_started = 1;
      if (ends) begin
        header_time.push_back($realtime - 8.0);
      end
    end
  endtask

  task automatic idle_pixel_side();
    pix_valid = 1'b0;
    pix_data = 64'd0;
  endtask

  task automatic run_stimulus(input string path);
    int fd;
    string line;
    string kind;
    string rest;
    int fields;
    int a;
    int b;
    int c;
    int d;
    string clock;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      finish_bench();
    end
    while ($fgets(line, fd) > 0) begin
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind == "#") begin
        continue;
      end
      case (kind)
        "runs_per_row": begin
          fields = $sscanf(line, "%s %d", kind, a);
          if (a != RUNS_PER_ROW) begin
            fail($sformatf("cases were made for RUNS_PER_ROW %0d, the package has %0d: rerun the case generator",
              a, RUNS_PER_ROW));
            finish_bench();
          end
        end
        "timeout_us": fields = $sscanf(line, "%s %d", kind, timeout_us);
        "figures": figures = 1;
        "stall_figure": fields = $sscanf(line, "%s %s", kind, stall_figure);
        "stall_limit": begin
          fields = $sscanf(line, "%s %d", kind, stall_limit);
          stall_base = link_stalls;
        end
        "stall_end": check_stalls();
        "phase": begin
          fields = $sscanf(line, "%s %s %d %s %d %d", kind, rest, a, clock, b, c);
          request_phase(rest, a, clock, b, c, 0);
        end
        "waitphase": begin
          idle_pixel_side();
          wait (reset_seen);
          @(negedge pix_clk);
        end
        "drain": begin
          fields = $sscanf(line, "%s %d %d", kind, a, b);
          idle_pixel_side();
          while (flush_head < a || piece_head < b || word_position != 0 || cut_pending || tx_queue.size() > 0
                 || tx_busy) begin
            @(negedge pix_clk);
          end
        end
        "powerup": begin
          power_up();
          @(negedge pix_clk);
        end
        "scan": begin
          fields = $sscanf(line, "%s %d", kind, a);
          scan_shift(a);
          @(negedge pix_clk);
        end
        "picture": begin
          fields = $sscanf(line, "%s %d %d %d %d", kind, a, b, c, d);
          picture_first[a] = shape_x0.size();
          picture_count[a] = d;
          picture_noise[a] = b;
          picture_seed[a] = c;
        end
        "shape": begin
          int s[10];
          fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", kind, s[0], s[1], s[2], s[3], s[4], s[5], s[6],
            s[7], s[8], s[9]);
          shape_x0.push_back(s[0]);
          shape_x1.push_back(s[1]);
          shape_y0.push_back(s[2]);
          shape_y1.push_back(s[3]);
          shape_value.push_back(s[4]);
          shape_step.push_back(s[5]);
          shape_dx.push_back(s[6]);
          shape_dy.push_back(s[7]);
          shape_nx.push_back(s[8]);
          shape_ny.push_back(s[9]);
        end
        "header": begin
          fields = $sscanf(line, "%s %h %d", kind, value, a);
          send_beat(value, 1, a != 0);
        end
        "raw": begin
          fields = $sscanf(line, "%s %h", kind, value);
          send_beat(value, 0, 0);
        end
        "beats": begin
          fields = $sscanf(line, "%s %d %d %d", kind, a, b, c);
          for (int k = b; k < b + c; k++) begin
            send_beat(picture_beat(a, k), 0, 0);
          end
        end
        "reset": begin
          fields = $sscanf(line, "%s %s %d", kind, rest, a);
          idle_pixel_side();
          request_reset(rest, a);
          wait (reset_seen);
          @(negedge pix_clk);
        end
        "tx": tx_queue.push_back(line.substr(3, line.len() - 1));
        "idle": begin
          fields = $sscanf(line, "%s %d", kind, a);
          idle_pixel_side();
          #(a);
          @(negedge pix_clk);
        end
        "waittx": begin
          idle_pixel_side();
          while (tx_queue.size() > 0 || tx_busy) begin
            @(negedge pix_clk);
          end
        end
        "end": break;
        default: fail({"unknown line in ", path, ": ", line});
      endcase
    end
    $fclose(fd);
    idle_pixel_side();
  endtask

  // pixel port monitor; pix_ready and the resets are steady from a falling edge to the next rising one

  int pix_edges = 0;
  int pix_release_edge = -1;
  bit pix_release_exact = 0;
  real pix_assertion = 0.0;
  real core_release = 0.0;
  bit core_clear_seen = 0;

  always @(negedge pix_rst_n) begin
    pix_assertion = $realtime;
    pix_release_edge = -1;
  end

  // the release figures hold for a pix reset of 50 ns or more once the core's table clear has ended
  always @(posedge pix_rst_n) begin
    if (core_rst_n === 1'b1) begin
      pix_release_edge = pix_edges;
      pix_release_exact = $realtime - pix_assertion > RELEASE_FIGURES_NS - 0.0005 && core_clear_seen;
    end
  end

  always @(negedge core_rst_n) begin
    core_clear_seen = 0;
    pix_release_edge = -1;
  end

  always @(posedge core_rst_n) begin
    core_release = $realtime;
  end

  always @(negedge pix_rst_n or negedge core_rst_n) begin
    #0.001;
    if (monitor_on && pix_ready !== 1'b0) begin
      fail("pix_ready is still high after a pix or core reset is asserted");
    end
  end

  always @(negedge pix_clk) begin
    bit in_reset;
    int release_edges;
    in_reset = pix_rst_n !== 1'b1 || core_rst_n !== 1'b1;
    release_edges = pix_edges - pix_release_edge + 1;

    // a reset asserted at this very instant is judged at the next edge
    if (monitor_on && $realtime != assertion_time) begin
      if (test_mode === 1'b1 && pix_ready !== 1'b0) begin
        fail("pix_ready is not low in test mode");
      end
      else if (in_reset && pix_ready !== 1'b0) begin
        fail("pix_ready is not low while the pix or core domain is in reset");
      end
      else if (pix_ready === 1'b1 && $realtime + 8.0 < core_release + 515 * (core_edge - core_edge_before)) begin
        fail($sformatf("pix_ready is high %0.3f ns after the core reset ends, before the 515-cycle table clear",
          $realtime + 8.0 - core_release));
      end
      else if (!in_reset && pix_release_edge >= 0 && release_edges < 10 && pix_ready !== 1'b0) begin
        fail($sformatf("pix_ready is high at pix edge %0d after the pix reset ends, before the tenth", release_edges));
      end
      else if (!in_reset && pix_release_edge >= 0 && release_edges == 10 && pix_release_exact && test_mode !== 1'b1
               && pix_ready !== 1'b1) begin
        fail("pix_ready is not high at the tenth pix edge after the pix reset ends");
      end
    end
    if (!in_reset && pix_release_edge >= 0 && release_edges >= 10) begin
      pix_release_edge = -1;
    end
    if (pix_ready === 1'b1 && !in_reset) begin
      core_clear_seen = 1;
    end
  end

  // spot port: checks of the presented word, the spot_ready pattern and the transfers, all at the
  // falling edge of tx_clk for the rising edge that follows

  bit spot_held = 0;
  bit spot_next_due = 0;
  logic spot_valid_before = 1'b0;
  logic [63:0] spot_data_before = 64'd0;
  bit spot_test_before = 0;
  int spot_phase = 0;
  real spot_delay_end = 0.0;

  function automatic void spot_command(input string command);
    string word;
    string argument;
    int number;
    int count;
    int offset;
    int fields;
    word = "";
    argument = "";
    number = 0;
    fields = $sscanf(command, "%s %s %d", word, argument, number);
    if (word == "ready" && argument == "high") begin
      ready_mode = READY_HIGH;
    end
    else if (word == "ready" && argument == "low") begin
      ready_mode = READY_LOW;
    end
    else if (word == "ready" && argument == "random") begin
      ready_mode = READY_RANDOM;
      ready_percent = number;
    end
    else if (word == "take") begin
      fields = $sscanf(command, "%s %d", word, number);
      ready_mode = READY_TAKE;
      take_target = spot_transfers + number;
      spot_phase = 1;
      tx_busy = 1;
    end
    else if (word == "waitvalid") begin
      spot_phase = 2;
      tx_busy = 1;
    end
    else if (word == "waitrelease") begin
      spot_phase = 3;
      tx_busy = 1;
    end
    else if (word == "reset") begin
      request_reset(argument, number);
      spot_phase = 4;
      tx_busy = 1;
    end
    else if (word == "cut") begin
      // words flow from the next rising edge on, and the reset lands against one of their edges
      fields = $sscanf(command, "%s %s %d %d %d", word, argument, number, count, offset);
      ready_mode = READY_HIGH;
      request_phase(argument, number, "tx", count, offset, 1);
      spot_phase = 4;
      tx_busy = 1;
    end
    else if (word == "delay") begin
      fields = $sscanf(command, "%s %d", word, number);
      spot_delay_end = $realtime + number;
      spot_phase = 5;
      tx_busy = 1;
    end
    else begin
      fail({"unknown spot side command: ", command});
    end
  endfunction

  // the words loaded before the tx side stops; an open record is then cut and waits for its fillers
  function automatic void stop_loads();
    spot_stage = SPOT_STOPPED;
    filler_due = words_loaded % 4 != 0;
    if (filler_due) begin
      cut_pending = 1;
      cut_record = words_loaded / 4;
      cut_words = int'(words_loaded % 4);
    end
    if (dropped_last >= 0) begin
      dropped_last = (words_loaded + 3) / 4 - 1;
    end
  endfunction

  // both resets together clear the output register and the word position
  always @(negedge tx_rst_n or negedge core_rst_n) begin
    if (tx_rst_n !== 1'b1 && core_rst_n !== 1'b1) begin
      spot_stage = SPOT_STOPPED;
      spot_assertion = $realtime;
      spot_release_due = 0;
      cut_pending = 0;
      cut_record = -1;
      filler_due = 0;
      words_loaded = 0;
      records_taken = 0;
    end
  end

  always @(posedge tx_rst_n or posedge core_rst_n) begin
    if (tx_rst_n === 1'b1 && core_rst_n === 1'b1) begin
      spot_release_due = 1;
      spot_release_edge = tx_edges;
      spot_release_long = $realtime - spot_assertion > RELEASE_FIGURES_NS - 0.0005;
      store_edge = edge_after("core", $realtime, 11);
    end
  end

  always @(negedge tx_clk) begin
    bit in_reset;
    bit both_in_reset;
    bit loaded;
    bit output_free;
    int release_edges;
    in_reset = tx_rst_n !== 1'b1 || core_rst_n !== 1'b1;
    both_in_reset = tx_rst_n !== 1'b1 && core_rst_n !== 1'b1;

    // a word loaded at the rising edge just passed
    output_free = spot_valid_before !== 1'b1 || transfer_due;
    loaded = test_mode !== 1'b1 && !spot_test_before && spot_valid === 1'b1 && output_free;
    if (spot_stage == SPOT_LOADING && tx_edge > last_load_edge + 0.0005) begin
      stop_loads();
    end
    release_edges = tx_edges - spot_release_edge;

    // presented word and spot_valid; a reset asserted at this very instant is judged at the next edge
    if (monitor_on && $realtime != assertion_time) begin
      if (test_mode === 1'b1 && spot_valid !== 1'b0) begin
        fail("spot_valid is not low in test mode");
      end
      if (spot_held && !both_in_reset && test_mode !== 1'b1 && !spot_test_before) begin
        if (spot_valid !== 1'b1) begin
          fail("spot_valid fell before the presented word was taken");
        end
        else if (spot_data !== spot_data_before) begin
          fail($sformatf("spot_data changed from %016h to %016h before it was taken", spot_data_before, spot_data));
        end
      end
      if (spot_next_due && !in_reset && !cut_pending && spot_valid !== 1'b1) begin
        fail($sformatf("gap after word %0d of a record", word_position - 1));
      end
    end

    // loads around a reset of tx or core
    if (monitor_on && loaded && spot_stage == SPOT_STOPPED) begin
      fail($sformatf("word %016h is loaded at the tx edge of %0.3f ns, after the reset has stopped the tx side",
        spot_data, tx_edge));
    end
    else if (monitor_on && spot_stage == SPOT_RELEASED) begin
      if (loaded && release_edges < 7) begin
        fail($sformatf("word %016h is loaded at tx edge %0d after the reset ends, before the seventh", spot_data,
          release_edges));
      end
      else if (loaded && spot_data !== FILLER && tx_edge < store_edge + 0.0005) begin
        fail($sformatf("word %016h is loaded at tx edge %0d after the reset ends, before a record can be stored",
          spot_data, release_edges));
      end
      else if (!loaded && filler_due && spot_release_long && release_edges >= 9 && output_free) begin
        fail("no filler of the cut record is loaded by the ninth tx edge after the reset ends");
        filler_due = 0;
      end
    end
    if (loaded) begin
      words_loaded++;
      if (spot_stage == SPOT_RELEASED && filler_due && spot_data === FILLER) begin
        $display("first filler of the cut record at tx edge %0d after the reset ends", release_edges);
        filler_due = 0;
      end
    end
    if (spot_stage == SPOT_STOPPED && spot_release_due) begin
      spot_stage = SPOT_RELEASED;
      spot_release_due = 0;
    end
    else if (spot_stage == SPOT_RELEASED && !filler_due && tx_edge > store_edge + 0.0005) begin
      spot_stage = SPOT_RUNNING;
    end

    // spot side commands
    if (tx_busy) begin
      case (spot_phase)
        1: tx_busy = spot_transfers < take_target;
        2: tx_busy = spot_valid !== 1'b1;
        3: tx_busy = pix_rst_n !== 1'b1 || core_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || resets_busy;
        4: tx_busy = resets_busy;
        5: tx_busy = $realtime < spot_delay_end;
        default: tx_busy = 0;
      endcase
      if (!tx_busy && spot_phase == 1) begin
        ready_mode = READY_LOW;
      end
    end
    while (!tx_busy && tx_queue.size() > 0) begin
      spot_command(tx_queue.pop_front());
    end

    // spot_ready for the next rising edge
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    case (ready_mode)
      READY_HIGH: spot_ready = 1'b1;
      READY_RANDOM: spot_ready = (ready_lfsr % 100) < ready_percent;
      READY_TAKE: spot_ready = spot_transfers < take_target;
      default: spot_ready = 1'b0;
    endcase
    // the packer's ready moves only here, so a tx reset asserted in the half period before a rising edge
    // still sees the word taken at that edge
    if (tx_rst_n !== 1'b1) begin
      spot_ready = 1'b0;
    end

    // transfer at the next rising edge; the words of a record follow each other without gaps
    spot_next_due = 0;
    transfer_due = 0;
    if (monitor_on && spot_valid === 1'b1 && spot_ready === 1'b1) begin
      transfer_due = 1;
      spot_transfers++;
      spot_next_due = word_position < 3 && !in_reset && !cut_pending;
      take_word(spot_data, $realtime + 4.0);
    end

    spot_held = spot_valid === 1'b1 && spot_ready !== 1'b1;
    spot_valid_before = spot_valid;
    spot_data_before = spot_data;
    spot_test_before = test_mode === 1'b1;
  end

  // watchdog

  initial begin : watchdog
    wait (timeout_us > 0);
    #(longint'(timeout_us) * 1000);
    fail($sformatf("watchdog: %0d us passed; waiting for flush %0d of %0d and piece %0d of %0d", timeout_us,
      flush_head, flush_count, piece_head, piece_count));
    finish_bench();
  end

  // main

  initial begin : main
    int seed;
    core_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    scan_clk = 1'b0;
    pix_valid = 1'b0;
    pix_data = 64'd0;
    spot_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      ready_lfsr = ready_lfsr ^ seed;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("test %s", test_name);
    load_expected({"tests/cases/", test_name, ".exp"});
    #20;
    monitor_on = 1;
    run_stimulus({"tests/cases/", test_name, ".stim"});
    while (flush_head < flush_count || piece_head < piece_count) begin
      #1000;
    end
    #10000;
    check_stalls();
    if (word_position != 0) begin
      fail($sformatf("the spot port stopped inside a record after word %0d", word_position));
    end
    finish_bench();
  end

endmodule

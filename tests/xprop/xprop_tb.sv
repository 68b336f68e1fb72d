`timescale 1ns/1ps

module xprop_tb;

  localparam logic [31:0] SYNC_WORD = 32'hDACE_5FA3;
  localparam logic [15:0] FRAME_NUMBER = 16'd7;
  localparam int ROWS_SENT = 6;
  localparam int ROW_BEATS = 64;
  localparam logic [1:0] TAG_TRAILER = 2'd2;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  wire pix_ready;
  wire spot_valid;
  wire [63:0] spot_data;
  logic spot_ready = 1'b1;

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

  // the three clocks start at unrelated phases
  initial begin
    #1.3;
    forever #4.3475 core_clk = ~core_clk;
  end

  initial begin
    #5.1;
    forever #8.0 pix_clk = ~pix_clk;
  end

  initial begin
    #2.9;
    forever #4.0 tx_clk = ~tx_clk;
  end

  // outputs are judged at the falling edge of their own clock, from the time when every domain has been in reset
  // for at least four of its cycles
  bit checking = 1'b0;
  int unknowns = 0;
  int words = 0;
  int trailer_words = 0;

  task automatic flag_unknown(string what);
    unknowns++;
    if (unknowns <= 10) begin
      $error("%s is unknown at %0t", what, $realtime);
    end
  endtask

  always @(negedge pix_clk) begin
    if (checking && $isunknown(pix_ready)) begin
      flag_unknown("pix_ready");
    end
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      if ($isunknown(spot_valid)) begin
        flag_unknown("spot_valid");
      end else if (spot_valid && $isunknown(spot_data[63:62])) begin
        flag_unknown("the tag of spot_data");
      end
    end
  end

  // each word taken, and the four of the first trailer
  always @(posedge tx_clk) begin
    if (checking && spot_valid === 1'b1 && spot_ready) begin
      words++;
      if (trailer_words > 0 || spot_data[63:62] === TAG_TRAILER) begin
        trailer_words++;
      end
    end
  end

  task automatic send_beat(logic [63:0] data);
    @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_data = data;
    do begin
      @(posedge pix_clk);
    end while (pix_ready !== 1'b1);
    @(negedge pix_clk);
    pix_valid = 1'b0;
  endtask

  function automatic logic [63:0] header(logic [7:0] kind, logic [15:0] number);
    return {SYNC_WORD, kind, ~kind, number};
  endfunction

  // two small spots in the first rows, on a background under the threshold
  function automatic logic [63:0] pixels(int row, int beat);
    logic [15:0] count = 16'd20;
    if ((row == 1 || row == 2) && beat == 2) begin
      count = 16'd500;
    end
    if ((row == 3 || row == 4) && beat == 40) begin
      count = 16'd800;
    end
    return {4{count}};
  endfunction

  initial begin
    #2ms;
    $error("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // all three domains in reset with the clocks running, released apart
    #100;
    checking = 1'b1;
    #103.1 core_rst_n = 1'b1;
    #28.8 tx_rst_n = 1'b1;
    #25.8 pix_rst_n = 1'b1;

    // pix_ready rises once the core has swept its label table
    fork
      begin
        wait (pix_ready === 1'b1);
      end
      begin
        #50us;
        $error("pix_ready did not rise within 50 us of reset");
      end
    join_any
    disable fork;

    // configuration with threshold 100, minimum size 2 and longest span 4
    send_beat(header(8'h01, 16'd0));
    send_beat({22'd0, 6'd4, 20'd2, 16'd100});

    // a frame cut after a few rows by a reset of the pix domain alone
    send_beat(header(8'h02, FRAME_NUMBER));
    for (int row = 0; row < ROWS_SENT; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        send_beat(pixels(row, beat));
      end
    end
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    repeat (4) @(negedge pix_clk);
    pix_rst_n = 1'b1;

    // the first beat after the reset closes the aborted frame, and the flush sends its open spots and trailer
    send_beat(header(8'h03, 16'd0));
    fork
      begin
        wait (trailer_words >= 4);
      end
      begin
        #200us;
        $error("no complete trailer within 200 us of the pix reset");
      end
    join_any
    disable fork;
    #2us;

    if (unknowns == 0 && trailer_words >= 4) begin
      $display("XPROP PASS: %0d words taken, no unknown control output", words);
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs, %0d words taken", unknowns, words);
    end
    $finish;
  end

endmodule

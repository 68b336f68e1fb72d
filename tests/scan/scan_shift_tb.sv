`timescale 1ns/1ps

module scan_shift_tb;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  `include "chains.svh"

  // every chain shifts its own pattern for long enough that the longest chain passes on as many bits as it holds,
  // with room to see a chain that is longer than expected
  localparam int SHIFTS = 2 * LONGEST_CHAIN + 64;

  // the functional clocks keep running, and the clock multiplexers must keep them out of shift
  always #4.3475 core_clk = ~core_clk;
  always #8.0 pix_clk = ~pix_clk;
  always #4.0 tx_clk = ~tx_clk;
  always #20.0 scan_clk = ~scan_clk;

  bit pattern [CHAIN_COUNT][SHIFTS];
  logic seen [CHAIN_COUNT][SHIFTS];

  // xorshift, a different seed for each chain. The second round takes the same bits with every other one inverted,
  // so that any two neighbours in a chain hold different bits in one round or the other, and two flops that changed
  // places are seen wherever they stand.
  function automatic void make_patterns(int round);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int unsigned state = 32'h9E37_79B9 * (chain + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[7] ^ (round == 1 && shift % 2 == 1);
      end
    end
  endfunction

  // the number of shifts after which scan_out repeats the pattern, or -1 where none fits
  function automatic int fitting_length(int chain);
    for (int length = 1; length < SHIFTS - 64; length++) begin
      bit fits = 1'b1;
      for (int shift = length; shift < SHIFTS && fits; shift++) begin
        if (seen[chain][shift] !== (pattern[chain][shift - length] ^ OUTPUT_INVERTED[chain])) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return length;
      end
    end
    return -1;
  endfunction

  int failures = 0;

  // scan_out is sampled and scan_in driven at the falling edge, halfway between shifts
  initial begin
    for (int round = 0; round < 2; round++) begin
      make_patterns(round);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge scan_clk);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          seen[chain][shift] = scan_out[chain];
          scan_in[chain] = pattern[chain][shift];
        end
      end
      @(negedge scan_clk);

      // at scan_out, the pattern delayed by exactly the chain length
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic int wrong = 0;
        automatic int first_wrong = -1;
        for (int shift = length; shift < SHIFTS; shift++) begin
          if (seen[chain][shift] !== (pattern[chain][shift - length] ^ OUTPUT_INVERTED[chain])) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = shift;
            end
          end
        end
        if (wrong == 0) begin
          $display("chain %0d: scan_out repeats %0d bits after %0d shifts", chain, SHIFTS - length, length);
        end else begin
          automatic int fitted = fitting_length(chain);
          failures++;
          if (fitted < 0) begin
            $error("chain %0d: %0d of %0d bits wrong at scan_out, first at shift %0d, and no chain length fits",
                   chain, wrong, SHIFTS - length, first_wrong);
          end else begin
            $error("chain %0d: scan_out repeats the pattern after %0d shifts, not %0d", chain, fitted, length);
          end
        end
      end

      // each flop holds the bit shifted in as many shifts ago as its place in the chain
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int misplaced = 0;
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if ((flop_state[chain][position] ^ flop_inverted[chain][position]) !== pattern[chain][SHIFTS - 1 - position]) begin
            if (misplaced < 4) begin
              $display("chain %0d: flop %0d holds %b where %b was shifted in", chain, position,
                       flop_state[chain][position], pattern[chain][SHIFTS - 1 - position]);
            end
            misplaced++;
          end
        end
        if (misplaced != 0) begin
          failures++;
          $error("chain %0d: %0d flops hold the wrong bit for their place in the stitched order", chain, misplaced);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, 2 rounds of %0d shifts at 40 ns", CHAIN_COUNT, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d chain checks failed", failures);
    end
    $finish;
  end

endmodule

module reset_sync (
  input logic clk,
  input logic rst_n_in,
  input logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // a mux cell keeps the reset net free of glitches. test mode passes the port through so that scan shift never resets the domain
  clock_mux u_bypass (
    .clk_func(second_stage),
    .clk_scan(rst_n_in),
    .select_scan(test_mode),
    .clk_out(rst_n_out)
  );

endmodule

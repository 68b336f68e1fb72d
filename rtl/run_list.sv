module run_list
  import dace_spf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wr_valid,
  input  logic wr_bank,
  input  logic [9:0] wr_index,
  input  logic [7:0] wr_y,
  input  logic [7:0] wr_xs,
  input  logic [7:0] wr_xe,
  input  label_t wr_label,

  input  logic rd_valid,
  input  logic rd_bank,
  input  logic [9:0] rd_index,
  output logic rd_ready,
  output logic rd_data_valid,
  output logic [7:0] rd_y,
  output logic [7:0] rd_xs,
  output logic [7:0] rd_xe,
  output label_t rd_label
);

  localparam int ENTRY_W = 24 + LABEL_W;

  logic read_go;
  logic write_a;
  logic write_b;
  logic read_a;
  logic read_b;

  logic [8:0] addr_a;
  logic [8:0] addr_b;
  logic en_a0;
  logic en_a1;
  logic en_b0;
  logic en_b1;
  logic we_a;
  logic we_b;
  logic [ENTRY_W-1:0] wdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rdata_a0;
  logic [63:0] rdata_a1;
  logic [63:0] rdata_b0;
  logic [63:0] rdata_b1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic read_issued;
  logic [1:0] read_macro;
  logic read_done;
  logic [1:0] done_macro;
  logic [1:0] out_macro;
  logic [3:0][ENTRY_W-1:0] captured;
  logic [ENTRY_W-1:0] out_entry;

  // a write to the bank blocks the loader's read for that cycle
  assign rd_ready = !(wr_valid && wr_bank == rd_bank);
  assign read_go = rd_valid && rd_ready;
  assign write_a = wr_valid && !wr_bank;
  assign write_b = wr_valid && wr_bank;
  assign read_a = read_go && !rd_bank;
  assign read_b = read_go && rd_bank;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_a0 <= 1'b0;
      en_a1 <= 1'b0;
      en_b0 <= 1'b0;
      en_b1 <= 1'b0;
      we_a <= 1'b0;
      we_b <= 1'b0;
    end else begin
      en_a0 <= write_a ? !wr_index[9] : read_a && !rd_index[9];
      en_a1 <= write_a ? wr_index[9] : read_a && rd_index[9];
      en_b0 <= write_b ? !wr_index[9] : read_b && !rd_index[9];
      en_b1 <= write_b ? wr_index[9] : read_b && rd_index[9];
      we_a <= write_a;
      we_b <= write_b;
    end
  end

  always_ff @(posedge clk) begin
    if (write_a) begin
      addr_a <= wr_index[8:0];
    end else if (read_a) begin
      addr_a <= rd_index[8:0];
    end
    if (write_b) begin
      addr_b <= wr_index[8:0];
    end else if (read_b) begin
      addr_b <= rd_index[8:0];
    end
    if (wr_valid) begin
      wdata <= {wr_y, wr_xs, wr_xe, wr_label};
    end
  end

  sram_1p_512x64 u_runs_a0 (
    .clk(clk),
    .en(en_a0),
    .we(we_a),
    .addr(addr_a),
    .wdata({{(64-ENTRY_W){1'b0}}, wdata}),
    .rdata(rdata_a0)
  );

  sram_1p_512x64 u_runs_a1 (
    .clk(clk),
    .en(en_a1),
    .we(we_a),
    .addr(addr_a),
    .wdata({{(64-ENTRY_W){1'b0}}, wdata}),
    .rdata(rdata_a1)
  );

  sram_1p_512x64 u_runs_b0 (
    .clk(clk),
    .en(en_b0),
    .we(we_b),
    .addr(addr_b),
    .wdata({{(64-ENTRY_W){1'b0}}, wdata}),
    .rdata(rdata_b0)
  );

  sram_1p_512x64 u_runs_b1 (
    .clk(clk),
    .en(en_b1),
    .we(we_b),
    .addr(addr_b),
    .wdata({{(64-ENTRY_W){1'b0}}, wdata}),
    .rdata(rdata_b1)
  );

  // read tracking and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_issued <= read_go;
      read_done <= read_issued;
      rd_data_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {rd_bank, rd_index[9]};
    done_macro <= read_macro;
    out_macro <= done_macro;
    captured[0] <= rdata_a0[ENTRY_W-1:0];
    captured[1] <= rdata_a1[ENTRY_W-1:0];
    captured[2] <= rdata_b0[ENTRY_W-1:0];
    captured[3] <= rdata_b1[ENTRY_W-1:0];
  end

  assign out_entry = captured[out_macro];
  assign rd_y = out_entry[ENTRY_W-1 -: 8];
  assign rd_xs = out_entry[ENTRY_W-9 -: 8];
  assign rd_xe = out_entry[ENTRY_W-17 -: 8];
  assign rd_label = out_entry[LABEL_W-1:0];

endmodule

// The failing case of the x-default check: a netlist in the reference's form whose priority multiplexer
// passes its x default to a register whenever neither select is high. The check must refuse it.
module unguarded_x(clk, a, b, sa, sb, q);
  input clk;
  input a;
  input b;
  input sa;
  input sb;
  output q;
  wire y;
  \$pmux  #(
    .S_WIDTH(32'd2),
    .WIDTH(32'd1)
  ) pick (
    .A(1'bx),
    .B({ a, b }),
    .S({ sa, sb }),
    .Y(y)
  );
  \$dff  #(
    .CLK_POLARITY(1'h1),
    .WIDTH(32'd1)
  ) keep (
    .CLK(clk),
    .D(y),
    .Q(q)
  );
endmodule

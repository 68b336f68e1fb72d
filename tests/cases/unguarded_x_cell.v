// The second failing case of the x-default check: a priority multiplexer whose x default reaches the input
// of a kit cell whenever neither select is high, and nothing else. The check must refuse it.
module unguarded_x_cell(a, b, sa, sb);
  input a;
  input b;
  input sa;
  input sb;
  wire y;
  wire unused;
  \$pmux  #(
    .S_WIDTH(32'd2),
    .WIDTH(32'd1)
  ) pick (
    .A(1'bx),
    .B({ a, b }),
    .S({ sa, sb }),
    .Y(y)
  );
  sg13g2_buf_1 pass (
    .A(y),
    .X(unused)
  );
endmodule

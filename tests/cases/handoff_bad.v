module ginan_vs (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire d;
 wire q;

 BUFx2_ASAP7_75t_R input_buffer (.A(a),
    .Y(d));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(d),
    .QN(q));
 BUFx2_ASAP7_75t_R output_buffer (.A(q),
    .Y(y));
endmodule

module eco_case (clk,
    scan_en,
    scan_in,
    sel,
    a,
    b,
    y,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input sel;
 input [1:0] a;
 input b;
 output y;
 output scan_out;

 wire clknet_0;
 wire net1;
 wire sel_n;
 wire d0;
 wire d1;
 wire q0_n;
 wire q1_n;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 INVx1_ASAP7_75t_R _10_ (.A(sel),
    .Y(sel_n));
 AO21x1_ASAP7_75t_R _11_ (.A1(sel_n),
    .A2(a[0]),
    .B(sel),
    .Y(d0));
 AND2x2_ASAP7_75t_R _12_ (.A(a[1]),
    .B(b),
    .Y(d1));
 SDFHx1_ASAP7_75t_R \ident[0]$_DFF_P_  (.CLK(clknet_0),
    .D(d0),
    .QN(q0_n),
    .SE(net1),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \ident[1]$_DFF_P_  (.CLK(clknet_0),
    .D(d1),
    .QN(q1_n),
    .SE(net1),
    .SI(q0_n));
 INVx1_ASAP7_75t_R _13_ (.A(q1_n),
    .Y(y));
 BUFx2_ASAP7_75t_R output1 (.A(q1_n),
    .Y(scan_out));
endmodule

module eco_case(clk, scan_en, scan_in, sel, a, b, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input sel;
  input [1:0] a;
  input b;
  output y;
  output scan_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  TIELOx1_ASAP7_75t_R _20_ (
    .L(scan_out)
  );
  INVx1_ASAP7_75t_R _21_ (
    .A(sel),
    .Y(_00_)
  );
  AND2x2_ASAP7_75t_R _22_ (
    .A(_00_),
    .B(a[0]),
    .Y(_01_)
  );
  AND2x2_ASAP7_75t_R _23_ (
    .A(a[1]),
    .B(b),
    .Y(_02_)
  );
  DFFHQNx1_ASAP7_75t_R \ident[0]$_DFF_P_  (
    .QN(_03_),
    .CLK(clk),
    .D(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \ident[1]$_DFF_P_  (
    .QN(_04_),
    .CLK(clk),
    .D(_02_)
  );
  NAND2x1_ASAP7_75t_R _24_ (
    .A(_04_),
    .B(b),
    .Y(y)
  );
endmodule

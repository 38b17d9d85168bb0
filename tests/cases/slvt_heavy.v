module tomato_sra (clk, data_in, data_out);
  input clk;
  input [3:0] data_in;
  output [1:0] data_out;

  wire [9:0] node;

  // four of ten logic cells are SLVT
  INVx1_ASAP7_75t_SL first_inverter (.A(data_in[0]), .Y(node[0]));
  NAND2xp5_ASAP7_75t_SL first_nand (.A(node[0]), .B(data_in[1]), .Y(node[1]));
  NOR2xp33_ASAP7_75t_SL first_nor (.A(node[1]), .B(data_in[2]), .Y(node[2]));
  BUFx2_ASAP7_75t_SL first_buffer (.A(node[2]), .Y(node[3]));
  INVx1_ASAP7_75t_L second_inverter (.A(data_in[3]), .Y(node[4]));
  AND2x2_ASAP7_75t_L second_and (.A(node[3]), .B(node[4]), .Y(node[5]));
  OR2x2_ASAP7_75t_L second_or (.A(node[5]), .B(node[0]), .Y(node[6]));
  DFFHQNx1_ASAP7_75t_R first_register (.CLK(clk), .D(node[6]), .QN(node[7]));
  INVx1_ASAP7_75t_R third_inverter (.A(node[7]), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R third_buffer (.A(node[1]), .Y(data_out[1]));

  // physical cells, which are not counted
  TAPCELL_ASAP7_75t_R first_tap ();
  TAPCELL_ASAP7_75t_R second_tap ();
  DECAPx1_ASAP7_75t_SL first_decap ();
  FILLERxp5_ASAP7_75t_SL first_filler ();
endmodule

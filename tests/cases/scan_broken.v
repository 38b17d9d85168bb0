module tomato_sra (clk, ring_clk, rst_n, data_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input data_in;
  output data_out;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first_word_n;
  wire first_word;
  wire second_word_n;
  wire second_word_gated;
  wire third_word_n;
  wire first_stage_n;
  wire reset_n_out_n;
  wire reset_n;

  // chain 0 runs through a gate after its second flip-flop
  SDFHx1_ASAP7_75t_R first_word (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_word_n));
  INVx1_ASAP7_75t_R first_word_inverter (.A(first_word_n), .Y(first_word));
  SDFHx1_ASAP7_75t_R second_word (.CLK(clk), .D(first_word), .SE(scan_en), .SI(first_word), .QN(second_word_n));
  NAND2xp5_ASAP7_75t_R scan_gate (.A(second_word_n), .B(reset_n), .Y(second_word_gated));
  SDFHx1_ASAP7_75t_R third_word (.CLK(clk), .D(reset_n), .SE(scan_en), .SI(second_word_gated), .QN(third_word_n));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(third_word_n), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R data_out_inverter (.A(third_word_n), .Y(data_out));

  // chain 1, core reset synchronizer
  SDFHx1_ASAP7_75t_R \u_core_reset.first_stage  (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(first_stage_n));
  SDFHx1_ASAP7_75t_R \u_core_reset.reset_n_out  (.CLK(clk), .D(first_stage_n), .SE(scan_en), .SI(first_stage_n), .QN(reset_n_out_n));
  INVx1_ASAP7_75t_R reset_inverter (.A(reset_n_out_n), .Y(reset_n));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(reset_n_out_n), .Y(scan_out[1]));
endmodule

module tomato_sra (clk, rst_n, ring_clk, ring_rst_n, frm_valid, frm_ready, frm_desc, hret_valid, hret_ready,
    hret_data, rel_valid, rel_ready, rel_desc, wup_valid, wup_ready, wup_data, slow_valid, slow_ready, slow_desc,
    evt_valid, evt_ready, evt_data, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in,
    scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input frm_valid;
  output frm_ready;
  input [127:0] frm_desc;
  input hret_valid;
  output hret_ready;
  input [63:0] hret_data;
  output rel_valid;
  input rel_ready;
  output [127:0] rel_desc;
  output wup_valid;
  input wup_ready;
  output [63:0] wup_data;
  output slow_valid;
  input slow_ready;
  output [127:0] slow_desc;
  output evt_valid;
  input evt_ready;
  output [31:0] evt_data;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire core_first_n;
  wire core_reset;
  wire core_reset_n;
  wire ready_n;
  wire return_ready_n;
  wire return_ready_next;
  wire ring_first_n;
  wire ring_reset;
  wire ring_reset_n;
  wire ring_valid_n;
  wire ring_valid_next;

  // core reset synchronizer and a reset ready
  DFFHQNx1_ASAP7_75t_R \u_core_reset.first_stage  (.CLK(clk), .D(rst_n), .QN(core_first_n));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.reset_n_out  (.CLK(clk), .D(core_first_n), .QN(core_reset));
  INVx1_ASAP7_75t_R core_reset_inverter (.A(core_reset), .Y(core_reset_n));
  DFFHQNx1_ASAP7_75t_R \u_intake.frm_ready  (.CLK(clk), .D(core_reset_n), .QN(ready_n));
  INVx1_ASAP7_75t_R frm_ready_inverter (.A(ready_n), .Y(frm_ready));

  // the host return ready toggles and has no reset
  XOR2xp5_ASAP7_75t_R return_toggle (.A(return_ready_n), .B(hret_valid), .Y(return_ready_next));
  DFFHQNx1_ASAP7_75t_R \u_intake.hret_ready  (.CLK(clk), .D(return_ready_next), .QN(return_ready_n));
  INVx1_ASAP7_75t_R hret_ready_inverter (.A(return_ready_n), .Y(hret_ready));

  // idle outputs
  TIELOx1_ASAP7_75t_R rel_valid_tie (.L(rel_valid));
  TIELOx1_ASAP7_75t_R wup_valid_tie (.L(wup_valid));
  TIELOx1_ASAP7_75t_R slow_valid_tie (.L(slow_valid));
  TIELOx1_ASAP7_75t_R evt_valid_tie (.L(evt_valid));

  // ring reset synchronizer and a reset valid
  DFFHQNx1_ASAP7_75t_R \u_ring_reset.first_stage  (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_first_n));
  DFFHQNx1_ASAP7_75t_R \u_ring_reset.reset_n_out  (.CLK(ring_clk), .D(ring_first_n), .QN(ring_reset));
  INVx1_ASAP7_75t_R ring_reset_inverter (.A(ring_reset), .Y(ring_reset_n));
  AND2x2_ASAP7_75t_R ring_valid_gate (.A(ring_reset_n), .B(ring_in_valid), .Y(ring_valid_next));
  DFFHQNx1_ASAP7_75t_R \u_ring.ring_out_valid  (.CLK(ring_clk), .D(ring_valid_next), .QN(ring_valid_n));
  INVx1_ASAP7_75t_R ring_out_valid_inverter (.A(ring_valid_n), .Y(ring_out_valid));
endmodule

module parse_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         p3_frame,
  input  logic         p3_inject,
  input  logic         p3_return,
  input  logic         p3_read,
  input  logic         p3_write,
  input  logic         p3_add,
  input  logic         p3_sweep,
  input  logic [3:0]   p3_table,
  input  logic [8:0]   p3_index,
  input  logic [38:0]  p3_return_data,
  input  logic [124:0] frame_descriptor,
  input  logic [124:0] inject_descriptor,
  output logic         t4_frame,
  output logic         t4_return,
  output logic         t4_read,
  output logic         t4_write,
  output logic         t4_add,
  output logic         t4_sweep,
  output logic [3:0]   t4_table,
  output logic [1:0]   t4_way,
  output logic [6:0]   t4_set,
  output logic [21:0]  t4_stream,
  output logic [8:0]   t4_slot,
  output logic [8:0]   t4_context,
  output logic [124:0] t4_descriptor,
  output logic [47:0]  t4_end,
  output logic         t4_stream_wide,
  output logic         t4_offset_wide,
  output logic         r6_inject
);

  logic slot_phase;
  logic issue_cycle;
  logic t4_inject;

  // slot phase, as in sra_issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end
    else begin
      slot_phase <= !slot_phase;
    end
  end

  assign issue_cycle = slot_phase;

  // t4_inject is read only through r6_inject, which sra_lookup loads outside issue cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_inject <= 1'b0;
    end
    else if (!issue_cycle) begin
      r6_inject <= t4_inject;
    end
  end

  sra_parse u_parse (.*);

endmodule

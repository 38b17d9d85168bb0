module sra_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_cycle,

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
  output logic         t4_inject,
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
  output logic         t4_offset_wide
);

  // descriptor fields
  logic         frame;
  logic [124:0] descriptor;
  logic [8:0]   slot;
  logic [21:0]  stream;
  logic [48:0]  frame_end;
  logic [6:0]   hash;

  assign frame = p3_frame || p3_inject;
  assign descriptor = p3_inject ? inject_descriptor : frame_descriptor;
  assign slot = descriptor[8:0];
  assign stream = descriptor[30:9];
  assign frame_end = {1'b0, descriptor[86:39]} + {33'd0, descriptor[102:87]};
  assign hash = stream[6:0] ^ stream[13:7] ^ stream[20:14] ^ {stream[21], slot[8:3]} ^ {slot[2:0], 4'b0000};

  // operands by operation
  logic [6:0]   set;
  logic [8:0]   operation_slot;
  logic [8:0]   operation_context;
  logic [124:0] operand;

  always_comb begin
    if (frame) begin
      set = hash;
    end
    else if (p3_sweep) begin
      set = p3_index[6:0];
    end
    else begin
      set = p3_index[8:2];
    end
  end

  always_comb begin
    if (frame) begin
      operation_slot = slot;
      operation_context = p3_index;
    end
    else if (p3_return) begin
      operation_slot = p3_return_data[17:9];
      operation_context = p3_return_data[8:0];
    end
    else if (p3_sweep) begin
      operation_slot = {p3_index[7:0], 1'b0};
      operation_context = {p3_index[7:0], 1'b0};
    end
    else begin
      operation_slot = p3_index;
      operation_context = p3_index;
    end
  end

  assign operand = p3_return ? {86'd0, p3_return_data} : descriptor;

  // t4 register
  logic operation_valid;
  logic parse_clock;

  assign operation_valid = frame || p3_return || p3_read || p3_write || p3_add || p3_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_frame <= 1'b0;
      t4_inject <= 1'b0;
      t4_return <= 1'b0;
      t4_read <= 1'b0;
      t4_write <= 1'b0;
      t4_add <= 1'b0;
      t4_sweep <= 1'b0;
    end
    else if (!issue_cycle) begin
      t4_frame <= frame;
      t4_inject <= p3_inject;
      t4_return <= p3_return;
      t4_read <= p3_read;
      t4_write <= p3_write;
      t4_add <= p3_add;
      t4_sweep <= p3_sweep;
    end
  end

  sra_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (!issue_cycle && operation_valid),
    .test_enable (scan_en),
    .gated_clock (parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    t4_table <= p3_table;
    t4_way <= p3_index[1:0];
    t4_set <= set;
    t4_stream <= stream;
    t4_slot <= operation_slot;
    t4_context <= operation_context;
    t4_descriptor <= operand;
    t4_end <= frame_end[47:0];
    t4_stream_wide <= |descriptor[38:31];
    t4_offset_wide <= frame_end[48];
  end

endmodule

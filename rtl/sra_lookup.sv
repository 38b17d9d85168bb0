module sra_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_cycle,

  input  logic        t4_frame,
  input  logic        t4_inject,
  input  logic        t4_return,
  input  logic        t4_read,
  input  logic        t4_write,
  input  logic        t4_add,
  input  logic        t4_sweep,
  input  logic [3:0]  t4_table,
  input  logic [1:0]  t4_way,
  input  logic [6:0]  t4_set,
  input  logic [21:0] t4_stream,
  input  logic [8:0]  t4_slot,
  input  logic [8:0]  t4_context,
  input  logic        t4_stream_wide,
  input  logic        t4_offset_wide,
  input  logic [31:0] table_word,

  output logic        r6_frame,
  output logic        r6_inject,
  output logic        r6_return,
  output logic        r6_read,
  output logic        r6_write,
  output logic        r6_add,
  output logic        r6_sweep,
  output logic [2:0]  r6_table,
  output logic [8:0]  r6_context,
  output logic [8:0]  r6_slot,
  output logic        r6_hit,
  output logic        r6_context_access,
  output logic        r6_connection_access,

  output logic        tag_done,
  output logic        tag_load,
  output logic [31:0] tag_word
);

  // t4 read, t5 write back
  logic        lookup;
  logic        tag_access;
  logic        tag_write;
  logic        read_low;
  logic        read_high;
  logic        write_low;
  logic        write_high;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [63:0] low_write_data;
  logic [63:0] high_write_data;
  logic [63:0] way_replaced;
  logic [63:0] valid_cleared;

  assign lookup = t4_frame && !t4_stream_wide && !t4_offset_wide;
  assign tag_access = (t4_read || t4_write) && t4_table[0];
  assign tag_write = t4_write && t4_table[0];
  assign read_low = lookup || t4_sweep || (tag_access && !t4_way[1]);
  assign read_high = lookup || t4_sweep || (tag_access && t4_way[1]);
  assign write_low = t4_sweep || (tag_write && !t4_way[1]);
  assign write_high = t4_sweep || (tag_write && t4_way[1]);

  // a way is written into the pair read in t4; the sweep clears both valid bits
  assign way_replaced = t4_way[1] ?
                        (t4_way[0] ? {table_word, high_data[31:0]} : {high_data[63:32], table_word}) :
                        (t4_way[0] ? {table_word, low_data[31:0]} : {low_data[63:32], table_word});
  assign valid_cleared = 64'hFFFF_FFFE_FFFF_FFFE;
  assign low_write_data = t4_sweep ? (low_data & valid_cleared) : way_replaced;
  assign high_write_data = t4_sweep ? (high_data & valid_cleared) : way_replaced;

  sram_1rw_128x64 u_tags_low (
    .clk        (clk),
    .enable     (issue_cycle ? read_low : write_low),
    .write      (!issue_cycle && write_low),
    .address    (t4_set),
    .write_data (low_write_data),
    .read_data  (low_data)
  );

  sram_1rw_128x64 u_tags_high (
    .clk        (clk),
    .enable     (issue_cycle ? read_high : write_high),
    .write      (!issue_cycle && write_high),
    .address    (t4_set),
    .write_data (high_write_data),
    .read_data  (high_data)
  );

  // t5 compare, lowest matching way first
  logic [127:0] ways;
  logic [3:0]   match;
  logic         hit;
  logic [1:0]   hit_way;

  assign ways = {high_data, low_data};

  for (genvar way = 0; way < 4; way++) begin : way_compare
    assign match[way] = ways[32*way] && (ways[32*way+1 +: 22] == t4_stream) && (ways[32*way+23 +: 9] == t4_slot);
  end

  assign hit = lookup && (|match);

  always_comb begin
    if (match[0]) begin
      hit_way = 2'd0;
    end
    else if (match[1]) begin
      hit_way = 2'd1;
    end
    else if (match[2]) begin
      hit_way = 2'd2;
    end
    else begin
      hit_way = 2'd3;
    end
  end

  // tag table operations finish in t5
  assign tag_done = !issue_cycle && tag_access;
  assign tag_load = t4_read;
  assign tag_word = ways[32*t4_way +: 32];

  // r6 register
  logic frame_access;
  logic table_context;
  logic table_connection;

  assign frame_access = t4_frame && hit;
  assign table_context = (t4_read || t4_write) && (t4_table[2] || t4_table[3]);
  assign table_connection = (t4_read || t4_write) && t4_table[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_frame <= 1'b0;
      r6_inject <= 1'b0;
      r6_return <= 1'b0;
      r6_read <= 1'b0;
      r6_write <= 1'b0;
      r6_add <= 1'b0;
      r6_sweep <= 1'b0;
      r6_context_access <= 1'b0;
      r6_connection_access <= 1'b0;
    end
    else if (!issue_cycle) begin
      r6_frame <= t4_frame;
      r6_inject <= t4_inject;
      r6_return <= t4_return;
      r6_read <= t4_read && !t4_table[0];
      r6_write <= t4_write && !t4_table[0];
      r6_add <= t4_add;
      r6_sweep <= t4_sweep;
      r6_context_access <= frame_access || t4_return || table_context;
      r6_connection_access <= frame_access || t4_return || t4_add || table_connection;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_cycle) begin
      r6_table <= t4_table[3:1];
      r6_context <= t4_frame ? {t4_set, hit_way} : t4_context;
      r6_slot <= t4_slot;
      r6_hit <= hit;
    end
  end

endmodule

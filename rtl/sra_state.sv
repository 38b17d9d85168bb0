module sra_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_cycle,

  input  logic         r6_sweep,
  input  logic         r6_context_access,
  input  logic         r6_connection_access,
  input  logic [8:0]   r6_context,
  input  logic [8:0]   r6_slot,

  output logic [127:0] m7_state,
  output logic [255:0] m7_ranges,
  output logic [127:0] m7_connection,

  input  logic [127:0] w9_state,
  input  logic [255:0] w9_ranges,
  input  logic [127:0] w9_connection,
  input  logic         w9_write_state,
  input  logic         w9_write_ranges,
  input  logic         w9_write_connection
);

  // operation held from m8 to w9
  logic       held_context_access;
  logic       held_connection_access;
  logic       held_sweep;
  logic [8:0] held_context;
  logic [8:0] held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_context_access <= 1'b0;
      held_connection_access <= 1'b0;
      held_sweep <= 1'b0;
    end
    else if (!issue_cycle) begin
      held_context_access <= r6_context_access;
      held_connection_access <= r6_connection_access;
      held_sweep <= r6_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_cycle) begin
      held_context <= r6_context;
      held_slot <= r6_slot;
    end
  end

  // r6 read and forward decision
  logic forward_context;
  logic forward_connection;
  logic read_context_a;
  logic read_context_b;
  logic read_connection_a;
  logic read_connection_b;

  assign forward_context = r6_context_access && held_context_access && (r6_context == held_context);
  assign forward_connection = r6_connection_access && held_connection_access && (r6_slot == held_slot);
  assign read_context_a = r6_context_access && !r6_context[0];
  assign read_context_b = r6_context_access && r6_context[0];
  assign read_connection_a = r6_connection_access && !r6_slot[0];
  assign read_connection_b = r6_connection_access && r6_slot[0];

  logic select_state_forward;
  logic select_state_a;
  logic select_state_b;
  logic select_ranges_a;
  logic select_ranges_b;
  logic select_ranges_sweep;
  logic select_connection_forward;
  logic select_connection_a;
  logic select_connection_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_state_forward <= 1'b0;
      select_state_a <= 1'b0;
      select_state_b <= 1'b0;
      select_ranges_a <= 1'b0;
      select_ranges_b <= 1'b0;
      select_ranges_sweep <= 1'b0;
      select_connection_forward <= 1'b0;
      select_connection_a <= 1'b0;
      select_connection_b <= 1'b0;
    end
    else if (issue_cycle) begin
      select_state_forward <= forward_context;
      select_state_a <= (read_context_a && !forward_context) || r6_sweep;
      select_state_b <= read_context_b && !forward_context;
      select_ranges_a <= read_context_a && !forward_context;
      select_ranges_b <= read_context_b && !forward_context;
      select_ranges_sweep <= r6_sweep;
      select_connection_forward <= forward_connection;
      select_connection_a <= (read_connection_a && !forward_connection) || r6_sweep;
      select_connection_b <= read_connection_b && !forward_connection;
    end
  end

  // w9 write
  logic       sweep_write;
  logic       write_state_a;
  logic       write_state_b;
  logic       write_ranges_a;
  logic       write_ranges_b;
  logic       write_connection_a;
  logic       write_connection_b;
  logic [7:0] context_address;
  logic [7:0] connection_address;

  assign sweep_write = held_sweep && !issue_cycle;
  assign write_state_a = (w9_write_state && !held_context[0]) || sweep_write;
  assign write_state_b = (w9_write_state && held_context[0]) || sweep_write;
  assign write_ranges_a = w9_write_ranges && !held_context[0];
  assign write_ranges_b = w9_write_ranges && held_context[0];
  assign write_connection_a = (w9_write_connection && !held_slot[0]) || sweep_write;
  assign write_connection_b = (w9_write_connection && held_slot[0]) || sweep_write;
  assign context_address = issue_cycle ? r6_context[8:1] : held_context[8:1];
  assign connection_address = issue_cycle ? r6_slot[8:1] : held_slot[8:1];

  // the sweep carries bank b of both words in the ranges part of the record
  logic [127:0] state_a_write_data;
  logic [127:0] state_b_write_data;
  logic [127:0] connection_a_write_data;
  logic [127:0] connection_b_write_data;

  assign state_a_write_data = {w9_state[127:122], w9_state[121] && !held_sweep, w9_state[120:0]};
  assign state_b_write_data = held_sweep ? {w9_ranges[127:122], 1'b0, w9_ranges[120:0]} : w9_state;
  assign connection_a_write_data = {w9_connection[127:1], w9_connection[0] && !held_sweep};
  assign connection_b_write_data = held_sweep ? {w9_ranges[255:129], 1'b0} : w9_connection;

  // memories
  logic [127:0] state_a_data;
  logic [127:0] state_b_data;
  logic [255:0] ranges_a_data;
  logic [255:0] ranges_b_data;
  logic [127:0] connection_a_data;
  logic [127:0] connection_b_data;

  sram_1rw_256x128 u_connection_a (
    .clk        (clk),
    .enable     ((issue_cycle && (read_connection_a || r6_sweep)) || write_connection_a),
    .write      (write_connection_a),
    .address    (connection_address),
    .write_data (connection_a_write_data),
    .read_data  (connection_a_data)
  );

  sram_1rw_256x128 u_connection_b (
    .clk        (clk),
    .enable     ((issue_cycle && (read_connection_b || r6_sweep)) || write_connection_b),
    .write      (write_connection_b),
    .address    (connection_address),
    .write_data (connection_b_write_data),
    .read_data  (connection_b_data)
  );

  sram_1rw_256x128 u_context_a (
    .clk        (clk),
    .enable     ((issue_cycle && (read_context_a || r6_sweep)) || write_state_a),
    .write      (write_state_a),
    .address    (context_address),
    .write_data (state_a_write_data),
    .read_data  (state_a_data)
  );

  sram_1rw_256x128 u_context_b (
    .clk        (clk),
    .enable     ((issue_cycle && (read_context_b || r6_sweep)) || write_state_b),
    .write      (write_state_b),
    .address    (context_address),
    .write_data (state_b_write_data),
    .read_data  (state_b_data)
  );

  sram_1rw_256x256 u_ranges_a (
    .clk        (clk),
    .enable     ((issue_cycle && read_context_a) || write_ranges_a),
    .write      (write_ranges_a),
    .address    (context_address),
    .write_data (w9_ranges),
    .read_data  (ranges_a_data)
  );

  sram_1rw_256x256 u_ranges_b (
    .clk        (clk),
    .enable     ((issue_cycle && read_context_b) || write_ranges_b),
    .write      (write_ranges_b),
    .address    (context_address),
    .write_data (w9_ranges),
    .read_data  (ranges_b_data)
  );

  // m7 select between memory and the w9 record
  assign m7_state = ({128{select_state_forward}} & w9_state) |
                    ({128{select_state_a}} & state_a_data) |
                    ({128{select_state_b}} & state_b_data);
  assign m7_ranges = ({256{select_state_forward}} & w9_ranges) |
                     ({256{select_ranges_a}} & ranges_a_data) |
                     ({256{select_ranges_b}} & ranges_b_data) |
                     ({256{select_ranges_sweep}} & {connection_b_data, state_b_data});
  assign m7_connection = ({128{select_connection_forward}} & w9_connection) |
                         ({128{select_connection_a}} & connection_a_data) |
                         ({128{select_connection_b}} & connection_b_data);

endmodule

module sra_merge #(
  parameter int RANGES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_cycle,

  input  logic         t4_frame,
  input  logic         t4_return,
  input  logic [124:0] t4_descriptor,
  input  logic [47:0]  t4_end,
  input  logic         t4_stream_wide,
  input  logic         t4_offset_wide,

  input  logic         r6_frame,
  input  logic         r6_inject,
  input  logic         r6_return,
  input  logic         r6_read,
  input  logic         r6_write,
  input  logic         r6_add,
  input  logic         r6_sweep,
  input  logic [2:0]   r6_table,
  input  logic [8:0]   r6_context,
  input  logic [8:0]   r6_slot,
  input  logic         r6_hit,

  input  logic [127:0] m7_state,
  input  logic [255:0] m7_ranges,
  input  logic [127:0] m7_connection,

  output logic [127:0] w9_state,
  output logic [255:0] w9_ranges,
  output logic [127:0] w9_connection,
  output logic         w9_write_state,
  output logic         w9_write_ranges,
  output logic         w9_write_connection,

  input  logic [255:0] table_data,
  input  logic [15:0]  event_mask,
  input  logic         tag_done,
  input  logic         tag_load,
  input  logic [31:0]  tag_word,

  output logic         push_release,
  output logic [127:0] push_release_descriptor,
  output logic         push_slow,
  output logic [127:0] push_slow_descriptor,
  output logic         push_event,
  output logic [31:0]  push_event_data,
  output logic [1:0]   push_update_count,
  output logic [63:0]  push_update_data0,
  output logic [63:0]  push_update_data1,
  output logic         unreserve_release,
  output logic         unreserve_slow,
  output logic         unreserve_event,
  output logic [1:0]   unreserve_updates,

  output logic         table_done,
  output logic [1:0]   table_done_status,
  output logic         table_done_load,
  output logic [255:0] table_done_data,
  output logic         event_raised
);

  // three operand sum, carry save ahead of one carry chain
  function automatic logic [21:0] sum3(
    input logic [21:0] first_term,
    input logic [21:0] second_term,
    input logic [21:0] third_term,
    input logic        carry_in
  );
    logic [21:0] partial;
    logic [21:0] carries;
    partial = first_term ^ second_term ^ third_term;
    carries = {(first_term[20:0] & second_term[20:0]) |
               (first_term[20:0] & third_term[20:0]) |
               (second_term[20:0] & third_term[20:0]), carry_in};
    return partial + carries;
  endfunction

  function automatic logic negative3(
    input logic [21:0] first_term,
    input logic [21:0] second_term,
    input logic [21:0] third_term,
    input logic        carry_in
  );
    logic        sign;
    logic [20:0] magnitude_unused;
    {sign, magnitude_unused} = sum3(first_term, second_term, third_term, carry_in);
    return sign;
  endfunction

  // frame carried from t5
  logic         carry_clock;
  logic         carry_load;
  logic [124:0] r6_descriptor;
  logic [47:0]  r6_end;
  logic         r6_stream_wide;
  logic         r6_offset_wide;
  logic [27:0]  r6_end_high_less;
  logic [27:0]  r6_start_high_more;

  assign carry_load = !issue_cycle && (t4_frame || t4_return);

  sra_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gated_clock (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    r6_descriptor <= t4_descriptor;
    r6_end <= t4_end;
    r6_stream_wide <= t4_stream_wide;
    r6_offset_wide <= t4_offset_wide;
    r6_end_high_less <= {1'b0, t4_end[47:21]} - 28'd1;
    r6_start_high_more <= {1'b0, t4_descriptor[86:60]} + 28'd1;
  end

  // m7 record fields
  logic [47:0] m7_delivered;
  logic [20:0] m7_final_size;
  logic [20:0] m7_stream_limit;
  logic [20:0] m7_highest;
  logic [8:0]  m7_context_slot;
  logic        m7_context_valid;
  logic        m7_connection_valid;
  logic [47:0] m7_connection_limit;
  logic [47:0] m7_connection_total;
  logic [47:0] start_offset;
  logic [47:0] end_offset;
  logic [20:0] consumed;

  assign m7_delivered = m7_state[47:0];
  assign m7_final_size = m7_state[68:48];
  assign m7_stream_limit = m7_state[90:70];
  assign m7_highest = m7_state[111:91];
  assign m7_context_slot = m7_state[120:112];
  assign m7_context_valid = m7_state[121];
  assign m7_connection_valid = m7_connection[0];
  assign m7_connection_limit = m7_connection[48:1];
  assign m7_connection_total = m7_connection[96:49];
  assign start_offset = r6_descriptor[86:39];
  assign end_offset = r6_end;
  assign consumed = r6_descriptor[38:18];

  // position of the frame against the delivered point
  logic        start_not_above;
  logic        end_not_above;
  logic        end_below;
  logic        end_window;
  logic        end_inside;
  logic        start_floor;
  logic [20:0] end_relative;
  logic [20:0] end_last;

  assign start_not_above = start_offset <= m7_delivered;
  assign end_not_above = end_offset <= m7_delivered;
  assign end_below = end_offset < m7_delivered;
  assign end_window = $signed({r6_end_high_less, end_offset[20:0]}) < $signed({1'b0, m7_delivered});
  assign end_inside = !end_below && end_window;
  assign start_floor = {r6_start_high_more, start_offset[20:0]} < {1'b0, m7_delivered};
  assign end_relative = end_offset[20:0] - m7_delivered[20:0];
  assign end_last = end_offset[20:0] + ~m7_delivered[20:0];

  // window compares, each taken straight from the absolute offsets
  logic [21:0] delivered_low;
  logic [21:0] delivered_inverse;
  logic [21:0] end_low;
  logic [21:0] end_inverse;
  logic [21:0] start_low;
  logic [21:0] increase_less;
  logic        above_final;
  logic        below_final;
  logic        below_highest;
  logic        above_limit;
  logic        above_highest;

  assign delivered_low = m7_delivered[21:0];
  assign delivered_inverse = ~m7_delivered[21:0];
  assign end_low = end_offset[21:0];
  assign end_inverse = ~end_offset[21:0];
  assign start_low = start_offset[21:0];

  assign above_final = !negative3(end_low, delivered_inverse, ~{1'b0, m7_final_size}, 1'b1);
  assign below_final = !negative3({1'b0, m7_final_size}, delivered_low, end_inverse, 1'b0);
  assign below_highest = !negative3({1'b0, m7_highest}, delivered_low, end_inverse, 1'b0);
  assign above_limit = !negative3(end_low, delivered_inverse, ~{1'b0, m7_stream_limit}, 1'b1);
  assign increase_less = sum3(end_low, delivered_inverse, ~{1'b0, m7_highest}, 1'b1);
  assign above_highest = !increase_less[21];

  // range compares
  logic [RANGES-1:0] joined;
  logic [RANGES-1:0] extends_below;
  logic [RANGES-1:0] extends_above;

  for (genvar i = 0; i < RANGES; i++) begin : range_compare
    logic [21:0] first;
    logic [21:0] last;
    logic        first_within_end;
    logic        last_touches_start;
    logic        first_below_start;
    logic        last_below_end;

    assign first = {2'b00, m7_ranges[40*i +: 20]};
    assign last = {2'b00, m7_ranges[40*i+20 +: 20]};
    assign first_within_end = negative3(first, delivered_low, end_inverse, 1'b0);
    assign last_touches_start = negative3(start_low, delivered_inverse, ~last, 1'b0);
    assign first_below_start = !negative3(start_low, delivered_inverse, ~first, 1'b1);
    assign last_below_end = negative3(last, delivered_low, end_inverse, 1'b1);

    assign joined[i] = m7_ranges[240+i] && first_within_end && (start_not_above || last_touches_start);
    assign extends_below[i] = joined[i] && !start_not_above && first_below_start;
    assign extends_above[i] = joined[i] && !last_below_end;
  end

  // host return limit
  logic [21:0] limit_sum;
  logic        clamped;
  logic [20:0] return_limit;

  assign limit_sum = {1'b0, m7_stream_limit} + {1'b0, consumed};
  assign clamped = limit_sum > 22'h100000;
  assign return_limit = clamped ? 21'h100000 : limit_sum[20:0];

  // owner and connection headroom
  logic        owner_match;
  logic [48:0] headroom;

  assign owner_match = m7_context_valid && (m7_context_slot == r6_slot) && m7_connection_valid;
  assign headroom = {1'b0, m7_connection_limit} - {1'b0, m7_connection_total};

  // m8 register
  logic         record_clock;
  logic         record_load;
  logic         r6_valid;
  logic         m8_frame;
  logic         m8_inject;
  logic         m8_return;
  logic         m8_read;
  logic         m8_write;
  logic         m8_add;
  logic         m8_sweep;
  logic         m8_valid;
  logic [2:0]   m8_table;
  logic [8:0]   m8_context;
  logic [8:0]   m8_slot;
  logic [127:0] m8_state;
  logic [255:0] m8_ranges;
  logic [127:0] m8_connection;
  logic [124:0] m8_descriptor;
  logic [47:0]  m8_end;
  logic         m8_stream_wide;
  logic         m8_offset_wide;
  logic         m8_context_ok;
  logic         m8_stale;
  logic         m8_start_not_above;
  logic         m8_end_not_above;
  logic         m8_end_below;
  logic         m8_end_inside;
  logic         m8_start_floor;
  logic [20:0]  m8_end_relative;
  logic [20:0]  m8_end_last;
  logic         m8_above_final;
  logic         m8_below_final;
  logic         m8_below_highest;
  logic         m8_above_limit;
  logic         m8_above_highest;
  logic [20:0]  m8_increase_less;
  logic [RANGES-1:0] m8_joined;
  logic [RANGES-1:0] m8_extends_below;
  logic [RANGES-1:0] m8_extends_above;
  logic [20:0]  m8_return_limit;
  logic         m8_clamped;
  logic [48:0]  m8_headroom;

  assign r6_valid = r6_frame || r6_return || r6_read || r6_write || r6_add || r6_sweep;
  assign record_load = !issue_cycle && r6_valid;
  assign m8_valid = m8_frame || m8_return || m8_read || m8_write || m8_add || m8_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m8_frame <= 1'b0;
      m8_inject <= 1'b0;
      m8_return <= 1'b0;
      m8_read <= 1'b0;
      m8_write <= 1'b0;
      m8_add <= 1'b0;
      m8_sweep <= 1'b0;
    end
    else if (!issue_cycle) begin
      m8_frame <= r6_frame;
      m8_inject <= r6_inject;
      m8_return <= r6_return;
      m8_read <= r6_read;
      m8_write <= r6_write;
      m8_add <= r6_add;
      m8_sweep <= r6_sweep;
    end
  end

  sra_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    m8_table <= r6_table;
    m8_context <= r6_context;
    m8_slot <= r6_slot;
    m8_state <= m7_state;
    m8_ranges <= m7_ranges;
    m8_connection <= m7_connection;
    m8_descriptor <= r6_descriptor;
    m8_end <= r6_end;
    m8_stream_wide <= r6_stream_wide;
    m8_offset_wide <= r6_offset_wide;
    m8_context_ok <= r6_hit && owner_match;
    m8_stale <= !owner_match;
    m8_start_not_above <= start_not_above;
    m8_end_not_above <= end_not_above;
    m8_end_below <= end_below;
    m8_end_inside <= end_inside;
    m8_start_floor <= start_floor;
    m8_end_relative <= end_relative;
    m8_end_last <= end_last;
    m8_above_final <= above_final;
    m8_below_final <= below_final;
    m8_below_highest <= below_highest;
    m8_above_limit <= above_limit;
    m8_above_highest <= above_highest;
    m8_increase_less <= increase_less[20:0];
    m8_joined <= joined;
    m8_extends_below <= extends_below;
    m8_extends_above <= extends_above;
    m8_return_limit <= return_limit;
    m8_clamped <= clamped;
    m8_headroom <= headroom;
  end

  // m8 record fields
  logic [47:0] m8_delivered;
  logic [20:0] m8_final_size;
  logic        m8_final_known;
  logic [20:0] m8_stream_limit;
  logic [20:0] m8_highest;
  logic [47:0] m8_connection_limit;
  logic [47:0] m8_connection_total;
  logic [RANGES-1:0] m8_range_valid;
  logic [19:0] m8_first [RANGES];
  logic [19:0] m8_last [RANGES];
  logic        fin;

  assign m8_delivered = m8_state[47:0];
  assign m8_final_size = m8_state[68:48];
  assign m8_final_known = m8_state[69];
  assign m8_stream_limit = m8_state[90:70];
  assign m8_highest = m8_state[111:91];
  assign m8_connection_limit = m8_connection[48:1];
  assign m8_connection_total = m8_connection[96:49];
  assign m8_range_valid = m8_ranges[240 +: RANGES];
  assign fin = m8_descriptor[103];

  // start past the delivered point, for the merged range and the release position
  logic [21:0] start_relative;

  assign start_relative = m8_descriptor[60:39] - m8_delivered[21:0];

  for (genvar i = 0; i < RANGES; i++) begin : range_fields
    assign m8_first[i] = m8_ranges[40*i +: 20];
    assign m8_last[i] = m8_ranges[40*i+20 +: 20];
  end

  // final size and flow control checks
  logic end_beyond;
  logic past_final;
  logic short_of_final;
  logic short_of_highest;
  logic raises_highest;
  logic final_size_error;
  logic stream_flow_error;
  logic connection_flow_error;
  logic check_failed;

  assign end_beyond = !m8_end_below && !m8_end_inside;
  assign past_final = end_beyond || (m8_end_inside && m8_above_final);
  assign short_of_final = m8_end_below || (m8_end_inside && m8_below_final);
  assign short_of_highest = m8_end_below || (m8_end_inside && m8_below_highest);
  assign raises_highest = m8_end_inside && m8_above_highest;
  assign final_size_error = m8_final_known ? (past_final || (fin && short_of_final)) : (fin && short_of_highest);
  assign stream_flow_error = end_beyond || (m8_end_inside && m8_above_limit);
  assign connection_flow_error = m8_headroom[48] ||
                                 (raises_highest && !(|m8_headroom[47:21]) && (m8_increase_less >= m8_headroom[20:0]));
  assign check_failed = final_size_error || stream_flow_error || connection_flow_error;

  // frame outcome
  logic       early_slow;
  logic       protocol_error;
  logic       frame_update;
  logic       duplicate;
  logic       overflow;
  logic       merging;
  logic       merge_advance;
  logic       merge_place;
  logic       fin_take;
  logic       highest_take;
  logic       return_update;
  logic       slow;
  logic [2:0] slow_reason;
  logic       return_event;
  logic [3:0] event_code;

  assign early_slow = m8_stream_wide || m8_offset_wide || !m8_context_ok;
  assign protocol_error = m8_frame && !early_slow && check_failed;
  assign frame_update = m8_frame && !early_slow && !check_failed;
  assign duplicate = m8_end_not_above || (m8_descriptor[102:87] == 16'd0);
  assign overflow = frame_update && !duplicate && !m8_start_not_above && !(|m8_joined) && (&m8_range_valid);
  assign merging = frame_update && !duplicate && !overflow;
  assign merge_advance = merging && m8_start_not_above;
  assign merge_place = merging && !m8_start_not_above;
  assign fin_take = frame_update && fin;
  assign highest_take = frame_update && raises_highest;
  assign return_update = m8_return && !m8_stale;
  assign slow = early_slow || check_failed || overflow;
  assign return_event = m8_return && (m8_stale || m8_clamped);

  always_comb begin
    if (m8_stream_wide) begin
      slow_reason = 3'd2;
    end
    else if (m8_offset_wide) begin
      slow_reason = 3'd3;
    end
    else if (!m8_context_ok) begin
      slow_reason = 3'd1;
    end
    else if (check_failed) begin
      slow_reason = 3'd5;
    end
    else begin
      slow_reason = 3'd4;
    end
  end

  always_comb begin
    if (m8_return) begin
      event_code = m8_stale ? 4'd4 : 4'd5;
    end
    else if (final_size_error) begin
      event_code = 4'd1;
    end
    else if (stream_flow_error) begin
      event_code = 4'd2;
    end
    else begin
      event_code = 4'd3;
    end
  end

  // merged range
  logic [19:0]       below_first;
  logic [19:0]       above_last;
  logic [19:0]       merged_first;
  logic [20:0]       merged_last;
  logic [20:0]       shift;
  logic [RANGES-1:0] candidates;
  logic [RANGES-1:0] place;

  always_comb begin
    below_first = '0;
    above_last = '0;
    for (int i = 0; i < RANGES; i++) begin
      below_first = below_first | ({20{m8_extends_below[i]}} & m8_first[i]);
      above_last = above_last | ({20{m8_extends_above[i]}} & m8_last[i]);
    end
  end

  assign merged_first = (|m8_extends_below) ? below_first : start_relative[19:0];
  assign merged_last = (|m8_extends_above) ? {1'b0, above_last} : m8_end_last;
  assign shift = ~merged_last;

  assign candidates = (|m8_joined) ? m8_joined : ~m8_range_valid;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < RANGES; i++) begin
      place[i] = candidates[i] && !taken;
      taken = taken || candidates[i];
    end
  end

  // ranges after the merge, moved down when the delivered point advances
  logic [255:0] ranges_merged;

  always_comb begin
    ranges_merged = m8_ranges;
    for (int i = 0; i < RANGES; i++) begin
      logic [19:0] first_moved;
      logic [19:0] last_moved;
      first_moved = m8_first[i] + shift[19:0];
      last_moved = m8_last[i] + shift[19:0];
      if (merge_place && place[i]) begin
        ranges_merged[40*i +: 20] = merged_first;
        ranges_merged[40*i+20 +: 20] = merged_last[19:0];
        ranges_merged[240+i] = 1'b1;
      end
      else if (merging) begin
        ranges_merged[240+i] = m8_range_valid[i] && !m8_joined[i];
        if (merge_advance) begin
          ranges_merged[40*i +: 20] = first_moved;
          ranges_merged[40*i+20 +: 20] = last_moved;
        end
      end
    end
  end

  // context state after the frame or return
  logic [47:0] delivered_step;
  logic [47:0] delivered_next;
  logic [20:0] end_moved;
  logic [20:0] final_moved;
  logic [20:0] limit_moved;
  logic [20:0] highest_moved;
  logic [20:0] final_next;
  logic [20:0] limit_next;
  logic [20:0] highest_next;

  // delivered point plus last plus one, taken as a single subtraction
  assign delivered_step = m8_delivered - {28'hFFFFFFF, ~above_last};
  assign end_moved = m8_end_relative + shift;
  assign final_moved = m8_final_size + shift;
  assign limit_moved = m8_stream_limit + shift;
  assign highest_moved = m8_highest + shift;

  always_comb begin
    delivered_next = m8_delivered;
    if (merge_advance) begin
      delivered_next = (|m8_extends_above) ? delivered_step : m8_end;
    end
  end

  always_comb begin
    if (fin_take) begin
      final_next = merge_advance ? end_moved : m8_end_relative;
    end
    else begin
      final_next = merge_advance ? final_moved : m8_final_size;
    end
  end

  always_comb begin
    if (return_update) begin
      limit_next = m8_return_limit;
    end
    else begin
      limit_next = merge_advance ? limit_moved : m8_stream_limit;
    end
  end

  always_comb begin
    if (highest_take) begin
      highest_next = merge_advance ? end_moved : m8_end_relative;
    end
    else begin
      highest_next = merge_advance ? highest_moved : m8_highest;
    end
  end

  // connection total and limit
  logic [47:0] total_addend;
  logic        total_carry;
  logic [47:0] total_sum;
  logic        total_unused_carry;
  logic [47:0] total_next;
  logic [47:0] limit_addend;
  logic [47:0] connection_limit_next;

  assign total_addend = m8_add ? {16'd0, table_data[31:0]} : {27'd0, m8_increase_less};
  assign total_carry = !m8_add;
  // the carry in rides on an extra low bit
  assign {total_sum, total_unused_carry} = {m8_connection_total, total_carry} + {total_addend, total_carry};
  assign total_next = (m8_add || highest_take) ? total_sum : m8_connection_total;
  assign limit_addend = m8_add ? {16'd0, table_data[63:32]} : {27'd0, m8_descriptor[38:18]};
  assign connection_limit_next = (m8_add || return_update) ? m8_connection_limit + limit_addend : m8_connection_limit;

  // w9 record
  logic         result_clock;
  logic         result_load;
  logic         table_state;
  logic         table_ranges;
  logic         table_connection;
  logic [127:0] state_next;
  logic [255:0] ranges_next;
  logic [127:0] connection_next;

  assign result_load = issue_cycle && m8_valid;
  assign table_connection = m8_write && m8_table[0];
  assign table_state = m8_write && m8_table[1];
  assign table_ranges = m8_write && m8_table[2];
  assign state_next = table_state ? table_data[127:0] :
                      {m8_state[127:112], highest_next, limit_next, m8_final_known || fin_take, final_next, delivered_next};
  assign ranges_next = table_ranges ? table_data : ranges_merged;
  assign connection_next = table_connection ? table_data[127:0] :
                           {m8_connection[127:97], total_next, connection_limit_next, m8_connection[0]};

  sra_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  logic [2:0] w9_slow_reason;
  logic       w9_duplicate;
  logic [3:0] w9_event_code;
  logic [1:0] w9_table;

  always_ff @(posedge result_clock) begin
    w9_state <= state_next;
    w9_ranges <= ranges_next;
    w9_connection <= connection_next;
    w9_slow_reason <= slow_reason;
    w9_duplicate <= duplicate;
    w9_event_code <= event_code;
    w9_table <= m8_table[1:0];
  end

  // w9 pulses
  logic w9_frame;
  logic w9_release;
  logic w9_return;
  logic w9_return_update;
  logic w9_add;
  logic w9_read;
  logic w9_table_finish;
  logic w9_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w9_write_state <= 1'b0;
      w9_write_ranges <= 1'b0;
      w9_write_connection <= 1'b0;
      w9_frame <= 1'b0;
      w9_release <= 1'b0;
      w9_return <= 1'b0;
      w9_return_update <= 1'b0;
      w9_add <= 1'b0;
      w9_read <= 1'b0;
      w9_table_finish <= 1'b0;
      w9_event <= 1'b0;
    end
    else begin
      w9_write_state <= issue_cycle && (frame_update || return_update || table_state);
      w9_write_ranges <= issue_cycle && (merging || table_ranges);
      w9_write_connection <= issue_cycle && (highest_take || return_update || m8_add || table_connection);
      w9_frame <= issue_cycle && m8_frame;
      w9_release <= issue_cycle && m8_frame && !slow;
      w9_return <= issue_cycle && m8_return;
      w9_return_update <= issue_cycle && return_update;
      w9_add <= issue_cycle && m8_add;
      w9_read <= issue_cycle && m8_read;
      w9_table_finish <= issue_cycle && (m8_read || m8_write || m8_inject || m8_add);
      w9_event <= issue_cycle && (protocol_error || return_event);
    end
  end

  // w9 outputs
  logic        add_over_limit;
  logic        event_now;
  logic [3:0]  event_code_now;
  logic [21:0] position;
  logic        fin_reached;
  logic [47:0] stream_window;
  logic [63:0] stream_update;
  logic [63:0] connection_update;
  logic [255:0] table_word;

  assign add_over_limit = w9_add && (w9_connection[96:49] > w9_connection[48:1]);
  assign event_now = w9_event || add_over_limit;
  assign event_code_now = w9_add ? 4'd3 : w9_event_code;
  assign event_raised = event_now;
  assign push_event = event_now && !event_mask[event_code_now];
  assign push_event_data = {w9_frame ? m8_descriptor[113:104] : 10'd0,
                            w9_add ? 9'd0 : m8_context,
                            m8_slot,
                            event_code_now};
  assign unreserve_event = (w9_frame || w9_return || w9_add) && !push_event;

  assign position = m8_start_floor ? 22'h200000 : start_relative;
  assign fin_reached = w9_state[69] && (w9_state[68:48] == 21'd0);
  assign push_release = w9_release;
  assign push_release_descriptor = {1'b0, w9_duplicate, fin_reached, w9_state[47:0], m8_descriptor[102:87],
                                    position, m8_context, m8_slot, m8_descriptor[124:104]};
  assign unreserve_release = w9_frame && !w9_release;

  assign push_slow = w9_frame && !w9_release;
  assign push_slow_descriptor = {w9_slow_reason, m8_descriptor};
  assign unreserve_slow = w9_release;

  assign stream_window = w9_state[47:0] + {27'd0, w9_state[90:70]};
  assign stream_update = {6'd0, stream_window, m8_context, 1'b0};
  assign connection_update = {6'd0, w9_connection[48:1], m8_slot, 1'b1};
  assign push_update_count = w9_return_update ? 2'd2 : (w9_add ? 2'd1 : 2'd0);
  assign push_update_data0 = w9_add ? connection_update : stream_update;
  assign push_update_data1 = connection_update;
  assign unreserve_updates = (w9_return && !w9_return_update) ? 2'd2 : 2'd0;

  // table operation finish
  always_comb begin
    if (w9_table[0]) begin
      table_word = {128'd0, w9_connection};
    end
    else if (w9_table[1]) begin
      table_word = {128'd0, w9_state};
    end
    else begin
      table_word = w9_ranges;
    end
  end

  assign table_done = tag_done || w9_table_finish;
  assign table_done_status = 2'd0;
  assign table_done_load = tag_done ? tag_load : w9_read;
  assign table_done_data = tag_done ? {224'd0, tag_word} : table_word;

endmodule

module sra_issue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_available,
  output logic        frame_take,
  input  logic        return_available,
  output logic        return_take,
  input  logic [38:0] return_data,
  input  logic        table_request,
  output logic        table_take,
  input  logic [3:0]  table_operation,
  input  logic [3:0]  table_select,
  input  logic [8:0]  table_index,

  input  logic [4:0]  release_credits,
  input  logic [4:0]  slow_credits,
  input  logic [4:0]  event_credits,
  input  logic [4:0]  update_credits,
  output logic        reserve_release,
  output logic        reserve_slow,
  output logic        reserve_event,
  output logic [1:0]  reserve_updates,

  output logic        core_ready,
  output logic        issue_cycle,

  output logic        p3_frame,
  output logic        p3_inject,
  output logic        p3_return,
  output logic        p3_read,
  output logic        p3_write,
  output logic        p3_add,
  output logic        p3_sweep,
  output logic [3:0]  p3_table,
  output logic [8:0]  p3_index,
  output logic [38:0] p3_return_data
);

  // slot counter
  logic slot_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end
    else begin
      slot_phase <= !slot_phase;
    end
  end

  assign issue_cycle = slot_phase;

  // init sweep, then two idle slots so that its last writes land before any lookup
  logic [8:0] sweep_count;
  logic       sweep_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      core_ready <= 1'b0;
    end
    else if (issue_cycle && !core_ready) begin
      sweep_count <= sweep_count + 9'd1;
      if (sweep_count == 9'd257) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign sweep_take = issue_cycle && !core_ready && !sweep_count[8];

  // credits
  logic frame_credit;
  logic return_credit;
  logic add_credit;
  logic table_read;
  logic table_write;
  logic table_inject;
  logic table_add;
  logic table_credit;

  assign frame_credit = (release_credits != 5'd0) && (slow_credits != 5'd0) && (event_credits != 5'd0);
  assign return_credit = (update_credits > 5'd1) && (event_credits != 5'd0);
  assign add_credit = (update_credits != 5'd0) && (event_credits != 5'd0);
  assign table_read = table_operation == 4'd0;
  assign table_write = table_operation == 4'd1;
  assign table_inject = table_operation == 4'd2;
  assign table_add = table_operation == 4'd3;
  assign table_credit = table_read || table_write || (table_inject && frame_credit) || (table_add && add_credit);

  // arbitration
  logic       frame_go;
  logic       return_go;
  logic       table_go;
  logic [3:0] table_losses;
  logic       table_first;

  assign frame_go = core_ready && frame_available && frame_credit;
  assign return_go = core_ready && return_available && return_credit;
  assign table_go = core_ready && table_request && table_credit;
  assign table_first = table_losses == 4'd8;

  assign frame_take = issue_cycle && frame_go;
  assign table_take = issue_cycle && !frame_go && table_go && (table_first || !return_go);
  assign return_take = issue_cycle && !frame_go && return_go && !(table_go && table_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_losses <= 4'd0;
    end
    else if (table_take) begin
      table_losses <= 4'd0;
    end
    else if (return_take && table_go) begin
      table_losses <= table_losses + 4'd1;
    end
  end

  // reservation
  logic inject_take;
  logic add_take;

  assign inject_take = table_take && table_inject;
  assign add_take = table_take && table_add;
  assign reserve_release = frame_take || inject_take;
  assign reserve_slow = frame_take || inject_take;
  assign reserve_event = frame_take || inject_take || return_take || add_take;
  assign reserve_updates = return_take ? 2'd2 : (add_take ? 2'd1 : 2'd0);

  // p3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_frame <= 1'b0;
      p3_inject <= 1'b0;
      p3_return <= 1'b0;
      p3_read <= 1'b0;
      p3_write <= 1'b0;
      p3_add <= 1'b0;
      p3_sweep <= 1'b0;
    end
    else if (issue_cycle) begin
      p3_frame <= frame_take;
      p3_inject <= inject_take;
      p3_return <= return_take;
      p3_read <= table_take && table_read;
      p3_write <= table_take && table_write;
      p3_add <= add_take;
      p3_sweep <= sweep_take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      p3_table <= {table_select == 4'd3, table_select == 4'd2, table_select == 4'd1, table_select == 4'd0};
      p3_index <= sweep_take ? {1'b0, sweep_count[7:0]} : table_index;
      p3_return_data <= return_data;
    end
  end

endmodule

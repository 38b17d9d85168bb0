`timescale 1ns / 1ps

package sra_bench_pkg;
  import sra_ref_pkg::*;
  import sra_tb_pkg::*;

`ifdef SRA_RANGES
  localparam int RANGES = `SRA_RANGES;
`else
  localparam int RANGES = 6;
`endif
  localparam int RING_TIMEOUT = 400;
  localparam int SWEEP_CYCLES = 512;

  // ready patterns of the sinks
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_SQUARE = 3;
  localparam int READY_HELD = 4;

  class sra_bench;
    virtual sra_tb_if vif;
    string test;
    int seed = 0;
    real period_ns;
    int errors = 0;

    sra_ref model;
    sra_scoreboard scoreboard;
    sra_traffic traffic;

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL %0d ns: %s", $time, text);
    endfunction

    // source and sink settings
    bit [127:0] frame_list[$];
    bit [63:0] return_list[$];
    bit frames_on = 0;
    bit returns_on = 0;
    int frame_percent = 0;
    int frame_long_percent = 0;
    int frame_gap = 0;
    int frame_gap_long = 0;
    int return_percent = 0;
    int return_every = 0;
    int ready_mode[4] = '{default: 0};
    int ready_percent[4] = '{default: 0};

    // clock domain state
    longint cycle = 0;
    bit frame_offered = 0;
    bit return_offered = 0;
    longint last_frame_transfer = 0;
    int next_frame_gap = 0;
    longint frames_at_return = 0;
    longint frames_in = 0;
    longint returns_in = 0;
    longint rel_count = 0;
    longint dup_count = 0;
    longint slow_count = 0;
    longint wup_count = 0;
    longint evt_count = 0;
    longint total_frames_in = 0;
    longint total_returns_in = 0;
    int reset_low_edges = 0;
    longint reset_rise_cycle = 0;
    bit reset_quiet = 0;
    bit awaiting_ready = 0;
    longint ready_rise_cycle = 0;
    longint accept_cycle[int];
    bit latency_shown[int];
    int latency_max = 0;
    int latency_min = 0;
    int latency_count = 0;
    bit [127:0] previous_data[4] = '{default: 0};
    bit previous_stall[4] = '{default: 0};
    bit measuring = 0;
    longint measured_transfers = 0;
    int pause_handle = -1;
    bit log_releases = 0;
    bit [127:0] release_log[$];
    int release_latency[int];
    bit log_transfers = 0;
    longint frame_transfer_log[$];
    longint output_transfer_log[$];
    int watch_handle = -1;
    int watch_count = 0;

    function bit [127:0] port_data(int port);
      case (port)
        PORT_REL:  return vif.rel_desc;
        PORT_SLOW: return vif.slow_desc;
        PORT_WUP:  return 128'(vif.wup_data);
        default:   return 128'(vif.evt_data);
      endcase
    endfunction

    function bit port_valid(int port);
      case (port)
        PORT_REL:  return vif.rel_valid === 1'b1;
        PORT_SLOW: return vif.slow_valid === 1'b1;
        PORT_WUP:  return vif.wup_valid === 1'b1;
        default:   return vif.evt_valid === 1'b1;
      endcase
    endfunction

    function bit port_ready(int port);
      case (port)
        PORT_REL:  return vif.rel_ready === 1'b1;
        PORT_SLOW: return vif.slow_ready === 1'b1;
        PORT_WUP:  return vif.wup_ready === 1'b1;
        default:   return vif.evt_ready === 1'b1;
      endcase
    endfunction

    function bit next_ready(int port);
      case (ready_mode[port])
        READY_ALWAYS:  return 1;
        READY_RANDOM:  return $urandom_range(99) < ready_percent[port];
        READY_PATTERN: return ((cycle + port * 5) % 7) != 3 && ((cycle + port * 3) % 11) > 1;
        READY_SQUARE:  return (cycle / (ready_percent[port] + 1)) % 2 == 0;
        default:       return 0;
      endcase
    endfunction

    // the frame named by pause_handle waits two cycles more, which leaves one slot free before it
    function int pause_cycles();
      if (pause_handle >= 0 && frame_list.size() > 0 && int'(frame_list[0][124:104]) == pause_handle)
        return 2;
      return 0;
    endfunction

    function bit next_frame(output bit [127:0] desc);
      if (frame_list.size() > 0) begin
        desc = frame_list.pop_front();
        return 1;
      end
      return traffic.next_frame(desc);
    endfunction

    function bit next_return(output bit [63:0] data);
      if (return_list.size() > 0) begin
        data = return_list.pop_front();
        return 1;
      end
      return traffic.next_return(data);
    endfunction

    task clock_edge();
      bit transfer;
      cycle++;

      // core reset window
      if (vif.rst_n !== 1'b1) begin
        reset_low_edges++;
        if (reset_low_edges == 4) begin
          scoreboard.flush();
          traffic.handle_stream.delete();
          traffic.streams.delete();
          accept_cycle.delete();
          latency_shown.delete();
        end
        if (reset_low_edges >= 4)
          reset_quiet = 1;
      end else if (reset_low_edges > 0) begin
        reset_low_edges = 0;
        reset_rise_cycle = cycle;
        awaiting_ready = 1;
        frames_in = 0;
        returns_in = 0;
        rel_count = 0;
        dup_count = 0;
        slow_count = 0;
        wup_count = 0;
        evt_count = 0;
        scoreboard.clear_counts();
      end
      if (reset_quiet && vif.rst_n === 1'b1 && cycle > reset_rise_cycle + SWEEP_CYCLES)
        reset_quiet = 0;
      if (reset_quiet) begin
        if (vif.frm_ready !== 1'b0 || vif.hret_ready !== 1'b0)
          fail($sformatf("ready is not low during the core reset or its sweep (frm %b hret %b)", vif.frm_ready,
                         vif.hret_ready));
        for (int p = 0; p < 4; p++)
          if (port_valid(p))
            fail($sformatf("%s_valid is high during the core reset or its sweep", port_name(p)));
      end
      if (awaiting_ready && vif.rst_n === 1'b1 && vif.frm_ready === 1'b1) begin
        awaiting_ready = 0;
        ready_rise_cycle = cycle;
        if (cycle - reset_rise_cycle > SWEEP_CYCLES + 100)
          fail($sformatf("frm_ready rose %0d cycles after the core reset", cycle - reset_rise_cycle));
      end

      // outputs
      for (int p = 0; p < 4; p++) begin
        bit v;
        bit [127:0] d;
        v = port_valid(p);
        d = port_data(p);
        if (vif.rst_n === 1'b1 && !reset_quiet && previous_stall[p]) begin
          if (!v)
            fail($sformatf("%s_valid fell without a transfer", port_name(p)));
          else if (d != previous_data[p])
            fail($sformatf("%s data changed without a transfer: %h then %h", port_name(p), previous_data[p], d));
        end
        previous_stall[p] = v && !port_ready(p);
        previous_data[p] = d;

        // The watched handle is counted in every cycle, even in the two after rst_n falls, in which the
        // outputs still transfer but the scoreboard no longer looks.
        if (watch_handle >= 0 && v && port_ready(p) &&
            ((p == PORT_REL && int'(d[20:0]) == watch_handle) || (p == PORT_SLOW && int'(d[124:104]) == watch_handle)))
          watch_count++;
        if (p == PORT_REL && v && !latency_shown.exists(int'(d[20:0])) && accept_cycle.exists(int'(d[20:0]))) begin
          int latency;
          latency = int'(cycle - 1 - accept_cycle[int'(d[20:0])]);
          latency_shown[int'(d[20:0])] = 1;
          if (log_releases)
            release_latency[int'(d[20:0])] = latency;
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
        if (v && port_ready(p) && vif.rst_n === 1'b1 && !reset_quiet) begin
          scoreboard.observe(p, d);
          case (p)
            PORT_REL: begin
              rel_count++;
              if (log_transfers)
                output_transfer_log.push_back(cycle);
              if (log_releases)
                release_log.push_back(d);
              if (d[126])
                dup_count++;
              accept_cycle.delete(int'(d[20:0]));
              latency_shown.delete(int'(d[20:0]));
            end
            PORT_SLOW: begin
              slow_count++;
              if (log_transfers)
                output_transfer_log.push_back(cycle);
              accept_cycle.delete(int'(d[124:104]));
            end
            PORT_WUP: wup_count++;
            default: evt_count++;
          endcase
        end
      end

      // frame source
      transfer = frame_offered && vif.frm_ready === 1'b1;
      if (transfer) begin
        sra_op op;
        op = new(KIND_FRAME);
        op.data = vif.frm_desc;
        op.cycle = cycle;
        scoreboard.add(op);
        accept_cycle[int'(vif.frm_desc[124:104])] = cycle;
        if (log_transfers)
          frame_transfer_log.push_back(cycle);
        frames_in++;
        total_frames_in++;
        if (measuring)
          measured_transfers++;
        frame_offered = 0;
        last_frame_transfer = cycle;
        next_frame_gap = ($urandom_range(99) < frame_long_percent) ? frame_gap_long : frame_gap;
      end
      if (!frame_offered && frames_on && cycle + 1 - last_frame_transfer >= next_frame_gap + pause_cycles() &&
          $urandom_range(99) < frame_percent) begin
        bit [127:0] d;
        if (next_frame(d)) begin
          frame_offered = 1;
          d[127:125] = 3'($urandom_range(7));
          vif.frm_desc <= d;
        end
      end
      vif.frm_valid <= frame_offered;

      // host return source
      transfer = return_offered && vif.hret_ready === 1'b1;
      if (transfer) begin
        sra_op op;
        op = new(KIND_RETURN);
        op.data = 128'(vif.hret_data);
        op.cycle = cycle;
        scoreboard.add(op);
        returns_in++;
        total_returns_in++;
        if (measuring)
          measured_transfers++;
        return_offered = 0;
      end
      if (!return_offered && returns_on && $urandom_range(99) < return_percent &&
          (return_every == 0 || total_frames_in >= frames_at_return + return_every)) begin
        bit [63:0] d;
        if (next_return(d)) begin
          return_offered = 1;
          d[63:39] = 25'($urandom);
          frames_at_return = total_frames_in;
          vif.hret_data <= d;
        end
      end
      vif.hret_valid <= return_offered;

      // sinks
      vif.rel_ready <= next_ready(PORT_REL);
      vif.slow_ready <= next_ready(PORT_SLOW);
      vif.wup_ready <= next_ready(PORT_WUP);
      vif.evt_ready <= next_ready(PORT_EVT);

      scoreboard.advance();
      if (scoreboard.errors > 0 && errors == 0)
        errors = scoreboard.errors;
    endtask

    // ring monitor
    longint ring_cycle = 0;
    bit [63:0] ring_packets[$];
    longint ring_packet_cycle[$];
    bit [7:0] ring_partial[$];
    longint ring_partial_start = 0;
    longint ring_in_start = 0;
    int ring_in_count = 0;
    longint ring_reset_cycle = 0;
    bit ring_lock = 0;

    task ring_edge();
      ring_cycle++;
      if (vif.ring_rst_n !== 1'b1)
        ring_reset_cycle = ring_cycle;
      if (vif.ring_in_valid === 1'b1) begin
        if (ring_in_count == 0)
          ring_in_start = ring_cycle;
        ring_in_count++;
      end else begin
        ring_in_count = 0;
      end
      if (vif.ring_out_valid === 1'b1) begin
        if (ring_partial.size() == 0)
          ring_partial_start = ring_cycle;
        ring_partial.push_back(vif.ring_out_data);
        if (ring_partial.size() == 8) begin
          bit [63:0] packet;
          foreach (ring_partial[i])
            packet[63 - 8 * i -: 8] = ring_partial[i];
          // nothing that the node sends before its reset has acted counts
          if (ring_partial_start > ring_reset_cycle + 2) begin
            ring_packets.push_back(packet);
            ring_packet_cycle.push_back(ring_partial_start);
          end
          ring_partial.delete();
        end
      end else if (ring_partial.size() > 0) begin
        if (ring_cycle > ring_reset_cycle + 4)
          fail($sformatf("ring output packet broken after %0d bytes", ring_partial.size()));
        ring_partial.delete();
      end
    endtask

    // ring master
    task ring_send(bit [63:0] packet, output longint first_cycle, input int bytes = 8);
      for (int i = 0; i < bytes; i++) begin
        @(posedge vif.ring_clk);
        if (i == 0)
          first_cycle = ring_cycle;
        vif.ring_in_valid <= 1;
        vif.ring_in_data <= packet[63 - 8 * i -: 8];
      end
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 0;
      vif.ring_in_data <= '0;
    endtask

    task ring_receive(output bit [63:0] packet, output bit answered, input int timeout,
                                output longint first_cycle);
      longint start;
      start = ring_cycle;
      answered = 0;
      while (ring_cycle - start < timeout) begin
        if (ring_packets.size() > 0) begin
          packet = ring_packets.pop_front();
          first_cycle = ring_packet_cycle.pop_front();
          answered = 1;
          return;
        end
        @(posedge vif.ring_clk);
      end
    endtask

    task ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output int status, output bit [31:0] read_data, output bit answered,
                               input int timeout = RING_TIMEOUT);
      bit [63:0] request;
      bit [63:0] response;
      longint first;
      while (ring_lock) @(posedge vif.ring_clk);
      ring_lock = 1;
      if (ring_packets.size() > 0) begin
        fail($sformatf("unexpected ring packet %h", ring_packets[0]));
        ring_packets.delete();
        ring_packet_cycle.delete();
      end
      request = {8'd0, 7'd0, write, address, data};
      ring_send(request, first);
      ring_receive(response, answered, timeout, first);
      status = -1;
      read_data = '0;
      if (answered) begin
        status = int'(response[54:53]);
        read_data = response[31:0];
        if (!response[55])
          fail($sformatf("ring answer %h to %h has no response bit", response, request));
        if (response[47:32] != address)
          fail($sformatf("ring answer %h carries another address than %h", response, request));
        if (status == 3)
          fail($sformatf("ring answer %h has status 3", response));
        if (response[63:56] != 0 || response[48] != write || response[52:49] != 0)
          fail($sformatf("ring answer %h has other hops or command bits than expected for %h", response,
                         request));
        if (write && read_data != data)
          fail($sformatf("ring write answer %h does not carry the write data of %h", response, request));
        if (!write && status != STATUS_OK && read_data != 0)
          fail($sformatf("ring read answered %0d carries data: %h", status, response));
      end
      ring_lock = 0;
    endtask

    // busy answers are repeated, since the access was not made
    task reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, input int expected = STATUS_OK);
      int status;
      bit answered;
      int attempts;
      status = STATUS_BUSY;
      attempts = 0;
      while (attempts < 200 && status == STATUS_BUSY) begin
        ring_access(write, address, data, status, read_data, answered);
        if (!answered) begin
          fail($sformatf("no ring answer to %s of %h", write ? "write" : "read", address));
          return;
        end
        if (expected == STATUS_BUSY)
          attempts = 200;
        attempts++;
      end
      if (status != expected)
        fail($sformatf("%s of register %h answered %0d, expected %0d", write ? "write" : "read", address, status,
                       expected));
    endtask

    task reg_access_wide(input bit write, input bit [15:0] address, input bit [31:0] data, input int expected);
      int status;
      bit answered;
      bit [31:0] read_data;
      ring_access(write, address, data, status, read_data, answered);
      if (!answered || status != expected)
        fail($sformatf("access to %h answered %0d (answered %0d), expected %0d", address, status, answered,
                       expected));
    endtask

    task reg_read(input bit [11:0] address, output bit [31:0] data);
      reg_access(0, address, 0, data);
    endtask

    task reg_write(input bit [11:0] address, input bit [31:0] data);
      bit [31:0] unused;
      reg_access(1, address, data, unused);
    endtask

    task reg_expect(input bit [11:0] address, input bit [31:0] expected);
      bit [31:0] data;
      reg_read(address, data);
      if (data != expected)
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    // staging word and table operations
    bit [255:0] staging = 0;
    bit [7:0] staging_known = 0;
    int commands_started = 0;
    bit [31:0] last_command = 0;
    int last_table_status = 0;
    sra_op unconfirmed;

    // an accepted write to the staging word shows that the table operation before it has finished
    task confirm_table();
      if (unconfirmed != null) begin
        unconfirmed.done = 1;
        unconfirmed = null;
        scoreboard.advance();
      end
    endtask

    task stage(bit [255:0] value, int words = 8);
      for (int i = 0; i < words; i++) begin
        if (!staging_known[i] || staging[32 * i +: 32] != value[32 * i +: 32]) begin
          reg_write(REG_DATA0 + 12'(i), value[32 * i +: 32]);
          confirm_table();
          staging[32 * i +: 32] = value[32 * i +: 32];
          staging_known[i] = 1;
        end
      end
    endtask

    task wait_table(sra_op op, output longint ring_cycles, input int read_words = 8);
      bit [31:0] status;
      longint start;
      start = ring_cycle;
      status = 1;
      for (int attempt = 0; attempt < 2000 && status[0]; attempt++)
        reg_read(REG_STATUS, status);
      ring_cycles = ring_cycle - start;
      if (status[0])
        fail($sformatf("table operation %0d on table %0d never finished", op.operation, op.table_id));
      op.seen_status = int'(status[2:1]);
      last_table_status = op.seen_status;
      if (status[31:16] != 0 || status[7:3] != 0 || status[15:8] != 8'(commands_started))
        fail($sformatf("STATUS reads %h after %0d table operations were started", status, commands_started));
      if (op.operation == OP_READ && op.seen_status == STATUS_OK) begin
        op.seen_known = '0;
        for (int i = 0; i < read_words; i++) begin
          bit [31:0] data;
          reg_read(REG_DATA0 + 12'(i), data);
          op.seen_staging[32 * i +: 32] = data;
          op.seen_known[32 * i +: 32] = '1;
        end
        for (int i = read_words; i < 8; i++)
          op.seen_staging[32 * i +: 32] = '0;
        staging = op.seen_staging;
        staging_known = '0;
        for (int i = 0; i < read_words; i++)
          staging_known[i] = 1;
      end
      op.done = 1;
      scoreboard.advance();
    endtask

    function bit [31:0] command_word(int operation, int table_id, int index);
      return {15'd0, index[8:0], table_id[3:0], operation[3:0]};
    endfunction

    // a command for an unknown operation or table is refused and starts nothing
    task write_command(int operation, int table_id, int index);
      int expected;
      int status;
      bit answered;
      bit [31:0] read_data;
      int attempts;
      expected = (operation > 3 || table_id > 3) ? STATUS_ERROR : STATUS_OK;
      status = STATUS_BUSY;
      attempts = 0;
      while (attempts < 200 && status == STATUS_BUSY) begin
        ring_access(1, REG_COMMAND, command_word(operation, table_id, index), status, read_data, answered);
        if (!answered) begin
          fail("no ring answer to a COMMAND write");
          return;
        end
        attempts++;
      end
      if (status != expected)
        fail($sformatf("COMMAND write of operation %0d on table %0d answered %0d, expected %0d", operation,
                       table_id, status, expected));
      if (status == STATUS_OK) begin
        commands_started++;
        last_command = command_word(operation, table_id, index);
      end
    endtask

    function bit [31:0] status_word(bit running, int last);
      return {16'd0, 8'(commands_started), 5'd0, last[1:0], running};
    endfunction

    // writes wait only for the next staging write, every other operation is followed to its end
    task table_command(int operation, int table_id, int index, int read_words = 8, bit follow = 1);
      sra_op op;
      bit [31:0] unused;
      longint ring_cycles;
      op = new(KIND_TABLE);
      op.operation = operation;
      op.table_id = table_id;
      op.index = index;
      op.staging = staging;
      confirm_table();
      scoreboard.add(op);
      write_command(operation, table_id, index);
      if (operation == OP_WRITE && table_id <= 3 && !follow) begin
        unconfirmed = op;
        return;
      end
      wait_table(op, ring_cycles, read_words);
    endtask

    task settle_tables();
      longint ring_cycles;
      if (unconfirmed != null) begin
        wait_table(unconfirmed, ring_cycles);
        unconfirmed = null;
      end
    endtask

    task table_write(int table_id, int index, bit [255:0] value);
      stage(value, table_id == TABLE_TAG ? 1 : table_id == TABLE_RANGES ? 8 : 4);
      table_command(OP_WRITE, table_id, index, 8, 0);
    endtask

    task table_read(int table_id, int index, int read_words = 8);
      table_command(OP_READ, table_id, index, read_words);
    endtask

    task inject(bit [127:0] desc);
      stage(256'(desc), 4);
      table_command(OP_INJECT, TABLE_TAG, 0);
    endtask

    task connection_add(int slot, bit [31:0] added_total, bit [31:0] added_limit);
      stage({192'd0, added_limit, added_total}, 2);
      table_command(OP_CONNECTION_ADD, TABLE_CONNECTION, slot);
    endtask

    task set_event_mask(bit [31:0] mask);
      wait_quiet();
      reg_write(REG_EVENT_MASK, mask);
      model.event_mask = mask;
    endtask

    // installs
    int ways_used[128] = '{default: 0};

    task install_connection(bit [8:0] slot, longint limit, longint total = 0);
      table_write(TABLE_CONNECTION, slot, 256'(make_connection(1, limit, total)));
    endtask

    task install_stream(input bit [8:0] slot, input bit [29:0] stream_id, input longint delivered,
                                  input int limit, output int context_index, input int highest = 0);
      int set;
      set = tag_set(stream_id, slot);
      if (ways_used[set] >= 4)
        fail($sformatf("bench ran out of ways in set %0d", set));
      context_index = set * 4 + ways_used[set];
      ways_used[set]++;
      table_write(TABLE_RANGES, context_index, '0);
      table_write(TABLE_CONTEXT, context_index, 256'(make_context(1, slot, delivered, limit, highest)));
      table_write(TABLE_TAG, context_index, 256'(make_tag(1, stream_id[21:0], slot)));
      settle_tables();
    endtask

    task remove_stream(int context_index);
      table_write(TABLE_TAG, context_index, '0);
      table_write(TABLE_CONTEXT, context_index, '0);
    endtask

    task add_traffic_stream(bit [8:0] slot, bit [29:0] stream_id, longint delivered, int limit,
                                      longint size);
      int context_index;
      install_stream(slot, stream_id, delivered, limit, context_index);
      void'(traffic.add_stream(context_index, slot, stream_id, delivered, size < 0 ? -1 : delivered + size));
    endtask

    // traffic control
    task cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_quiet(int limit = 30000);
      int waited;
      waited = 0;
      while (!(frame_list.size() == 0 && return_list.size() == 0 && !frame_offered && !return_offered &&
               scoreboard.drained() && scoreboard.handle_out.size() == 0 && unconfirmed == null)) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("outputs did not drain: %0d frames, %0d returns, %0d table operations pending",
                         scoreboard.frames.size(), scoreboard.returns.size(), scoreboard.tables.size()));
          scoreboard.dump();
          return;
        end
      end
      cycles(40);
      scoreboard.check_reads(1);
      if (!scoreboard.idle()) begin
        fail("outputs seen that no operation predicts");
        scoreboard.dump();
      end
    endtask

    task stop_traffic();
      traffic.enabled = 0;
      wait_quiet();
    endtask

    task send(bit [127:0] desc);
      frame_list.push_back(desc);
    endtask

    task send_raw(input bit [8:0] slot, input bit [29:0] stream_id, input longint offset, input int length,
                            input bit fin, output int handle, input bit [2:0] reserved = 0);
      bit [127:0] desc;
      handle = traffic.new_handle();
      desc = make_frame(slot, stream_id, offset, length, fin, handle[20:0]);
      desc[127:125] = reserved;
      frame_list.push_back(desc);
    endtask

    function bit [127:0] frame_of(int context_index, longint offset, int length, bit fin = 0,
                                            output int handle);
      bit [31:0] t;
      t = model.tag_word[context_index];
      handle = traffic.new_handle();
      return make_frame(t[31:23], {8'd0, t[22:1]}, offset, length, fin, handle[20:0]);
    endfunction

    task send_frame(input int context_index, input longint offset, input int length, input bit fin,
                              output int handle);
      send(frame_of(context_index, offset, length, fin, handle));
    endtask

    task send_return(int context_index, int consumed, int slot = -1);
      bit [127:0] c;
      c = model.context_word[context_index];
      return_list.push_back(make_return(context_index[8:0], slot < 0 ? c[120:112] : slot[8:0], consumed));
    endtask

    // expectations on the committed outcome of one frame
    function string outcome_text(int handle);
      if (!scoreboard.outcome.exists(handle))
        return "missing";
      return $sformatf("%s %h", port_name(scoreboard.outcome_port[handle]), scoreboard.outcome[handle]);
    endfunction

    task expect_release(int handle, longint delivered, bit duplicate, bit fin_reached,
                                  longint position = 64'h7fff_ffff_ffff_ffff);
      bit [127:0] d;
      if (!scoreboard.outcome.exists(handle) || scoreboard.outcome_port[handle] != PORT_REL) begin
        fail($sformatf("frame %0d was expected on the release port, not %s", handle, outcome_text(handle)));
        return;
      end
      d = scoreboard.outcome[handle];
      if (longint'(d[124:77]) != delivered || d[126] != duplicate || d[125] != fin_reached)
        fail($sformatf("frame %0d released %h, expected delivered %0d duplicate %0d fin_reached %0d", handle, d,
                       delivered, duplicate, fin_reached));
      if (position != 64'h7fff_ffff_ffff_ffff && longint'(signed'(d[60:39])) != position)
        fail($sformatf("frame %0d released at position %0d, expected %0d", handle, signed'(d[60:39]), position));
    endtask

    task expect_slow(int handle, int reason);
      if (!scoreboard.outcome.exists(handle) || scoreboard.outcome_port[handle] != PORT_SLOW ||
          int'(scoreboard.outcome[handle][127:125]) != reason)
        fail($sformatf("frame %0d was expected on the slow path with reason %0d, not %s", handle, reason,
                       outcome_text(handle)));
    endtask

    task expect_event(int code, int context_index, int detail = -1);
      foreach (scoreboard.event_log[i]) begin
        if (int'(scoreboard.event_log[i][3:0]) == code && int'(scoreboard.event_log[i][21:13]) == context_index &&
            (detail < 0 || int'(scoreboard.event_log[i][31:22]) == detail)) begin
          scoreboard.event_log.delete(i);
          return;
        end
      end
      fail($sformatf("no event %0d for context %0d", code, context_index));
    endtask

    task expect_update(bit kind, int index, longint limit);
      foreach (scoreboard.update_log[i]) begin
        if (scoreboard.update_log[i][0] == kind && int'(scoreboard.update_log[i][9:1]) == index &&
            longint'(scoreboard.update_log[i][57:10]) == limit) begin
          scoreboard.update_log.delete(i);
          return;
        end
      end
      fail($sformatf("no window update kind %0d index %0d limit %0d", kind, index, limit));
    endtask

    function longint context_field(int context_index, int low, int bits);
      bit [127:0] c;
      c = model.context_word[context_index];
      return longint'((c >> low) & ((128'd1 << bits) - 1));
    endfunction

    // counters, exact when the block is quiet
    task check_counters();
      bit [31:0] value;
      reg_expect(REG_FRAMES, 32'(frames_in));
      reg_expect(REG_RELEASES, 32'(rel_count));
      reg_expect(REG_DUPLICATES, 32'(dup_count));
      reg_expect(REG_SLOW, 32'(slow_count));
      reg_expect(REG_EVENTS, 32'(scoreboard.events));
      reg_expect(REG_RETURNS, 32'(returns_in));
      reg_expect(REG_UPDATES, 32'(wup_count));
      if (rel_count != scoreboard.releases || slow_count != scoreboard.slow || wup_count != scoreboard.updates)
        fail("bench counts disagree with the scoreboard");
    endtask

    // counters read under traffic lie between the counts at the request and at the answer
    task check_counter_bounds(bit [11:0] address);
      longint low;
      longint high;
      bit [31:0] value;
      case (address)
        REG_FRAMES: low = frames_in;
        REG_RETURNS: low = returns_in;
        REG_RELEASES: low = rel_count;
        REG_DUPLICATES: low = dup_count;
        REG_SLOW: low = slow_count;
        REG_UPDATES: low = wup_count;
        default: low = evt_count;
      endcase
      reg_read(address, value);
      case (address)
        REG_FRAMES: high = frames_in;
        REG_RETURNS: high = returns_in;
        REG_RELEASES, REG_DUPLICATES, REG_SLOW: high = frames_in + 64;
        REG_UPDATES: high = 2 * returns_in + 64;
        default: high = frames_in + returns_in + 64;
      endcase
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("counter %h reads %0d under traffic, outside %0d to %0d", address, value, low, high));
    endtask

    // resets
    task start();
      vif.rst_n = 0;
      vif.ring_rst_n = 0;
      vif.frm_valid = 0;
      vif.frm_desc = '0;
      vif.hret_valid = 0;
      vif.hret_data = '0;
      vif.rel_ready = 0;
      vif.wup_ready = 0;
      vif.slow_ready = 0;
      vif.evt_ready = 0;
      vif.ring_in_valid = 0;
      vif.ring_in_data = '0;
      vif.scan_en = 0;
      vif.scan_in = '0;
      #60;
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1;
      #7.3;
      vif.rst_n = 1;
      wait_ready();
    endtask

    task wait_ready();
      int waited;
      waited = 0;
      while (!(vif.rst_n === 1'b1 && vif.frm_ready === 1'b1 && !awaiting_ready)) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 5000) begin
          fail("frm_ready never rose after the core reset");
          return;
        end
      end
      staging = '0;
      staging_known = '1;
      commands_started = 0;
      last_command = '0;
      last_table_status = STATUS_OK;
      for (int i = 0; i < 128; i++)
        ways_used[i] = 0;
    endtask

    task core_reset(real low_ns);
      vif.rst_n = 0;
      #(low_ns);
      vif.rst_n = 1;
    endtask

    // runs
    task setup_streams(int count, longint size, int limit, bit share_connections = 1);
      for (int i = 0; i < 4; i++)
        install_connection(9'(3 + 7 * i), 64'd1 << 44);
      for (int i = 0; i < count; i++)
        add_traffic_stream(9'(3 + 7 * (i % 4)), 30'(4 * i + 1 + (i / 4) * 1000), (i % 3 == 0) ? 0 : 64'(i) * 12345678,
                           limit, size < 0 ? -1 : size + $urandom_range(0, int'(size)));
      settle_tables();
    endtask

    bit ring_reads_stop = 0;

    task ring_counter_reads(bit table_reads);
      bit [11:0] counters[7];
      counters = '{REG_FRAMES, REG_RELEASES, REG_DUPLICATES, REG_SLOW, REG_EVENTS, REG_RETURNS, REG_UPDATES};
      while (!ring_reads_stop) begin
        check_counter_bounds(counters[$urandom_range(6)]);
        if (table_reads && traffic.streams.size() > 0) begin
          sra_stream s;
          s = traffic.streams[$urandom_range(traffic.streams.size() - 1)];
          case ($urandom_range(2))
            0: table_read(TABLE_CONTEXT, s.context_index, 4);
            1: table_read(TABLE_RANGES, s.context_index, 8);
            default: table_read(TABLE_TAG, s.context_index, 2);
          endcase
        end
      end
    endtask

    task run_workload();
      longint window;
      real mops;
      frame_gap = 2;
      frame_gap_long = 3;
      frame_long_percent = 17;
      return_percent = 100;
      traffic.reorder = 3;
      traffic.duplicate_percent = 3;
      traffic.error_percent = 1;
      traffic.return_size = 24000;
      traffic.stick_percent = 40;
      setup_streams(8, -1, 1 << 19);
      traffic.enabled = 1;
      ring_reads_stop = 0;
      fork
        ring_counter_reads(0);
      join_none
      cycles(1500);
      window = 16000;
      measured_transfers = 0;
      measuring = 1;
      cycles(int'(window));
      measuring = 0;
      mops = real'(measured_transfers) / (real'(window) * period_ns / 1000.0);
      $display("FIGURE mops %0.2f", mops);
      $display("workload: %0d frames and returns in %0d cycles, %0d releases, %0d updates", measured_transfers,
               window, rel_count, wup_count);
      if (mops < 425.0)
        fail($sformatf("throughput %0.2f M/s is below one operation every two cycles", mops));
      ring_reads_stop = 1;
      while (ring_lock) @(posedge vif.ring_clk);
      stop_traffic();
      check_counters();
    endtask

    task run_paced();
      longint worst;
      frame_gap = 2;
      frame_gap_long = 3;
      frame_long_percent = 17;
      return_every = 10;
      traffic.reorder = 2;
      traffic.duplicate_percent = 2;
      traffic.return_size = 30000;
      traffic.stick_percent = 30;
      setup_streams(6, -1, 1 << 19);
      traffic.enabled = 1;
      latency_max = 0;
      latency_min = 1000;
      latency_count = 0;
      cycles(200);
      worst = 0;
      for (int i = 0; i < 30; i++) begin
        sra_stream s;
        longint ring_cycles;
        sra_op op;
        s = traffic.streams[$urandom_range(traffic.streams.size() - 1)];
        op = new(KIND_TABLE);
        op.operation = OP_READ;
        op.table_id = (i % 2 == 0) ? TABLE_TAG : TABLE_CONTEXT;
        op.index = s.context_index;
        op.staging = staging;
        scoreboard.add(op);
        write_command(OP_READ, op.table_id, op.index);
        wait_table(op, ring_cycles, op.table_id == TABLE_TAG ? 2 : 5);
        if (ring_cycles > worst)
          worst = ring_cycles;
        check_counter_bounds(REG_FRAMES);
      end
      $display("paced: table reads finished within %0d ring cycles of their command", worst);
      if (worst > 200)
        fail($sformatf("a table read waited %0d ring cycles for a slot", worst));
      stop_traffic();
      $display("FIGURE release_latency_cycles %0d", latency_max);
      $display("paced: %0d releases timed, from cycle %0d to cycle %0d", latency_count, latency_min, latency_max);
      if (latency_max > 12)
        fail($sformatf("release latency %0d cycles is above 12", latency_max));
      check_counters();
    endtask

    task run_backpressure();
      int waited;
      frame_percent = 75;
      return_percent = 30;
      for (int p = 0; p < 4; p++) begin
        ready_mode[p] = (seed % 2 == 0) ? READY_PATTERN + (p % 2) : READY_RANDOM;
        ready_percent[p] = 35 + 15 * p;
      end
      traffic.reorder = 10;
      traffic.duplicate_percent = 6;
      traffic.error_percent = 5;
      traffic.stale_percent = 5;
      traffic.clamp_percent = 3;
      traffic.return_size = 8000;
      traffic.stick_percent = 30;
      traffic.min_length = 1;
      traffic.max_length = 1500;
      setup_streams(10, 50000, 65536);
      traffic.enabled = 1;
      ring_reads_stop = 0;
      fork
        ring_counter_reads(1);
      join_none
      waited = 0;
      while (!traffic.all_finished() && waited < 40000) begin
        cycles(100);
        waited += 100;
        if (waited == 12000) begin
          ready_mode[PORT_REL] = READY_HELD;
          cycles(300);
          ready_mode[PORT_REL] = READY_RANDOM;
        end
      end
      if (!traffic.all_finished())
        fail("streams did not reach their final size");
      ring_reads_stop = 1;
      while (ring_lock) @(posedge vif.ring_clk);
      stop_traffic();
      $display("backpressure: %0d frames, %0d returns, %0d releases, %0d slow, %0d events", frames_in, returns_in,
               rel_count, slow_count, evt_count);
      for (int r = 1; r < 6; r++)
        $display("backpressure: slow reason %0d seen %0d times", r, scoreboard.reason_count[r]);
      check_counters();
    endtask

    function new(virtual sra_tb_if bus, real clock_period);
      vif = bus;
      period_ns = clock_period;
      errors = 0;
      cycle = 0;
      ring_cycle = 0;
      ring_reset_cycle = 0;
      ring_lock = 0;
      frames_on = 1;
      returns_on = 1;
      frame_percent = 100;
      frame_long_percent = 0;
      frame_gap = 1;
      frame_gap_long = 1;
      next_frame_gap = 1;
      return_percent = 100;
      return_every = 0;
      for (int p = 0; p < 4; p++) begin
        ready_mode[p] = READY_ALWAYS;
        ready_percent[p] = 100;
      end
      latency_max = 0;
      measuring = 0;
      unconfirmed = null;
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      model = new(RANGES);
      if (model.id_value == 0)
        fail($sformatf("no identity is known for stepping %s", model.stepping));
      scoreboard = new(model);
      traffic = new(model);
      scoreboard.traffic = traffic;
    endfunction

    virtual task run_test();
      case (test)
        "workload":     run_workload();
        "paced":        run_paced();
        "backpressure": run_backpressure();
        default:        fail($sformatf("unknown test %s", test));
      endcase
    endtask

    task main();
      start();
      run_test();
      wait_quiet();
      reg_expect(REG_ID, model.id_value);
      if (ring_packets.size() > 0)
        fail($sformatf("unexpected ring packet %h", ring_packets[0]));
      errors += scoreboard.errors;
      $display("%s: %0d frames, %0d host returns, %0d operations checked, %0d cycles", test, total_frames_in,
               total_returns_in, scoreboard.committed, cycle);
      if (errors > 0)
        $display("BENCH FAIL %0d errors", errors);
      else
        $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage

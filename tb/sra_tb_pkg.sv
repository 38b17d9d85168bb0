package sra_tb_pkg;
  import sra_ref_pkg::*;

  localparam int KIND_FRAME  = 0;
  localparam int KIND_RETURN = 1;
  localparam int KIND_TABLE  = 2;

  class sra_op;
    int kind = 0;
    bit [127:0] data = 0;
    int operation = 0;
    int table_id = 0;
    int index = 0;
    bit [255:0] staging = 0;
    longint cycle = 0;
    int handle = 0;
    bit done = 0;
    int seen_status = 0;
    bit [255:0] seen_staging = 0;
    bit [255:0] seen_known = 0;

    function new(int op_kind);
      kind = op_kind;
      handle = -1;
      done = 0;
      seen_status = STATUS_OK;
      seen_staging = '0;
      seen_known = '0;
    endfunction

    function string describe();
      case (kind)
        KIND_FRAME:
          return $sformatf("frame handle %0d slot %0d stream %0d offset %0d length %0d fin %0d (cycle %0d)",
                           data[124:104], data[8:0], data[38:9], data[86:39], data[102:87], data[103], cycle);
        KIND_RETURN:
          return $sformatf("host return context %0d slot %0d consumed %0d (cycle %0d)", data[8:0], data[17:9],
                           data[38:18], cycle);
        default:
          return $sformatf("table operation %0d table %0d index %0d", operation, table_id, index);
      endcase
    endfunction
  endclass

  // one stream of the random traffic
  class sra_stream;
    int context_index = 0;
    bit [8:0] slot = 0;
    bit [29:0] stream_id = 0;
    longint base = 0;
    longint size = 0;
    longint next_new = 0;
    longint delivered_seen = 0;
    longint returned = 0;
    bit finished = 0;
    bit fin_only_end = 0;
    longint recent_offset[$];
    int recent_length[$];
    bit recent_fin[$];
    longint resend_offset[$];
    int resend_length[$];
    bit resend_fin[$];
    longint hold_offset[$];
    int hold_length[$];
    bit hold_fin[$];
  endclass

  class sra_traffic;
    sra_ref model;
    sra_stream streams[$];
    int next_handle = 0;
    int handle_stream[int];
    longint handle_offset[int];
    int handle_length[int];
    bit handle_fin[int];

    int error_percent = 0;
    int duplicate_percent = 0;
    int reorder = 0;
    int min_length = 0;
    int max_length = 0;
    int clamp_percent = 0;
    int stale_percent = 0;
    int return_size = 0;
    int stick_percent = 0;
    int last_index = 0;
    bit enabled = 0;

    longint frames_made = 0;
    longint returns_made = 0;

    function new(sra_ref reference);
      model = reference;
      next_handle = 1;
      error_percent = 0;
      duplicate_percent = 3;
      reorder = 3;
      min_length = 64;
      max_length = 1400;
      clamp_percent = 0;
      stale_percent = 0;
      return_size = 16384;
      stick_percent = 0;
      last_index = -1;
      enabled = 0;
      frames_made = 0;
      returns_made = 0;
    endfunction

    function int new_handle();
      int h;
      h = next_handle;
      next_handle = (next_handle + 1) % (1 << 21);
      return h;
    endfunction

    function sra_stream add_stream(int context_index, bit [8:0] slot, bit [29:0] stream_id, longint base,
                                   longint size);
      sra_stream s;
      s = new();
      s.context_index = context_index;
      s.slot = slot;
      s.stream_id = stream_id;
      s.base = base;
      s.size = size;
      s.next_new = base;
      s.delivered_seen = base;
      s.returned = 0;
      s.finished = 0;
      s.fin_only_end = ($urandom_range(3) == 0);
      streams.push_back(s);
      return s;
    endfunction

    function bit all_finished();
      foreach (streams[i])
        if (!streams[i].finished)
          return 0;
      return 1;
    endfunction

    // committed limit of the stream, which only grows, so a frame below it never breaks flow control
    function longint stream_limit(sra_stream s);
      bit [127:0] c;
      c = model.context_word[s.context_index];
      if (!c[121] || c[120:112] != s.slot)
        return -1;
      return longint'(c[47:0]) + longint'(c[90:70]);
    endfunction

    function bit [127:0] record(sra_stream s, int index, longint offset, int length, bit fin);
      int h;
      h = new_handle();
      handle_stream[h] = index;
      handle_offset[h] = offset;
      handle_length[h] = length;
      handle_fin[h] = fin;
      frames_made++;
      return make_frame(s.slot, s.stream_id, offset, length, fin, h[20:0]);
    endfunction

    function bit [127:0] error_frame(sra_stream s);
      int kind;
      longint offset;
      int length;
      bit [29:0] sid;
      bit [127:0] c;
      longint highest;
      int h;
      c = model.context_word[s.context_index];
      highest = longint'(c[47:0]) + longint'(c[111:91]);
      kind = $urandom_range(5);
      sid = s.stream_id;
      length = $urandom_range(1, 200);
      offset = s.next_new;
      case (kind)
        0: begin
          if (highest > 10) begin
            longint finish;
            finish = $urandom_range(1, 1000);
            if (finish >= highest)
              finish = highest - 1;
            finish = highest - finish;
            length = $urandom_range(0, (finish > 300) ? 300 : int'(finish));
            offset = finish - length;
            h = new_handle();
            frames_made++;
            return make_frame(s.slot, sid, offset, length, 1, h[20:0]);
          end
          offset = s.next_new + WINDOW + $urandom_range(1, 5000);
        end
        1: offset = s.next_new + WINDOW + $urandom_range(1, 5000);
        2: sid = 30'h300000 + $urandom_range(0, 4095);
        3: sid = (30'd1 << 22) + $urandom_range(0, 100000);
        4: offset = OFFSET_TOP - $urandom_range(0, 150);
        default: begin
          h = new_handle();
          frames_made++;
          return make_frame(s.slot ^ 9'h155, sid, offset, length, 0, h[20:0]);
        end
      endcase
      h = new_handle();
      frames_made++;
      return make_frame(s.slot, sid, offset, length, 0, h[20:0]);
    endfunction

    function bit next_frame(output bit [127:0] desc);
      int candidates[$];
      int index;
      sra_stream s;
      longint limit;
      if (!enabled)
        return 0;
      foreach (streams[i])
        if (!streams[i].finished && stream_limit(streams[i]) >= 0)
          candidates.push_back(i);
      if (candidates.size() == 0)
        return 0;
      index = candidates[$urandom_range(candidates.size() - 1)];
      if (last_index >= 0 && last_index < streams.size() && $urandom_range(99) < stick_percent)
        foreach (candidates[i])
          if (candidates[i] == last_index)
            index = last_index;
      last_index = index;
      s = streams[index];
      limit = stream_limit(s);

      if (s.resend_offset.size() > 0 && $urandom_range(1) == 0) begin
        longint offset;
        int length;
        bit fin;
        offset = s.resend_offset.pop_front();
        length = s.resend_length.pop_front();
        fin = s.resend_fin.pop_front();
        desc = record(s, index, offset, length, fin);
        return 1;
      end
      if ($urandom_range(99) < error_percent) begin
        desc = error_frame(s);
        return 1;
      end
      if ($urandom_range(99) < duplicate_percent && s.recent_offset.size() > 0) begin
        int k;
        k = $urandom_range(s.recent_offset.size() - 1);
        desc = record(s, index, s.recent_offset[k], s.recent_length[k], s.recent_fin[k]);
        return 1;
      end

      while (s.hold_offset.size() < reorder && (s.size < 0 || s.next_new < s.size ||
             (s.next_new == s.size && s.fin_only_end))) begin
        longint offset;
        int length;
        bit fin;
        offset = s.next_new;
        length = $urandom_range(min_length, max_length);
        fin = 0;
        if (s.size >= 0) begin
          if (offset == s.size) begin
            length = 0;
            fin = 1;
            s.fin_only_end = 0;
          end else if (offset + length >= s.size) begin
            length = int'(s.size - offset);
            fin = !s.fin_only_end;
          end
        end
        if (offset + length > limit)
          break;
        s.hold_offset.push_back(offset);
        s.hold_length.push_back(length);
        s.hold_fin.push_back(fin);
        s.next_new = offset + length;
        if (fin)
          s.next_new = s.size + 1;
      end
      if (s.hold_offset.size() > 0) begin
        int k;
        longint offset;
        int length;
        bit fin;
        k = $urandom_range(s.hold_offset.size() - 1);
        offset = s.hold_offset[k];
        length = s.hold_length[k];
        fin = s.hold_fin[k];
        s.hold_offset.delete(k);
        s.hold_length.delete(k);
        s.hold_fin.delete(k);
        s.recent_offset.push_back(offset);
        s.recent_length.push_back(length);
        s.recent_fin.push_back(fin);
        if (s.recent_offset.size() > 12) begin
          void'(s.recent_offset.pop_front());
          void'(s.recent_length.pop_front());
          void'(s.recent_fin.pop_front());
        end
        desc = record(s, index, offset, length, fin);
        return 1;
      end
      return 0;
    endfunction

    function bit next_return(output bit [63:0] data);
      sra_stream s;
      int consumed;
      if (!enabled || streams.size() == 0)
        return 0;
      s = streams[$urandom_range(streams.size() - 1)];
      returns_made++;
      if ($urandom_range(99) < stale_percent) begin
        case ($urandom_range(2))
          0: return make_return(s.context_index ^ 9'h100, s.slot, 100);
          1: return make_return(s.context_index, s.slot ^ 9'h0a0, 100);
          default: return make_return(9'h1ff ^ s.context_index[8:0], 9'h1ff, 100);
        endcase
      end
      if ($urandom_range(99) < clamp_percent) begin
        data = make_return(s.context_index, s.slot, int'(WINDOW) + $urandom_range(1, 1000));
        return 1;
      end
      consumed = int'(s.delivered_seen - s.base - s.returned);
      if (consumed > return_size)
        consumed = $urandom_range(return_size / 2, return_size);
      if (consumed < 0)
        consumed = 0;
      s.returned += consumed;
      data = make_return(s.context_index, s.slot, consumed);
      return 1;
    endfunction

    function void on_commit(sra_op op, sra_result r);
      int h;
      sra_stream s;
      if (op.kind != KIND_FRAME && !(op.kind == KIND_TABLE && op.operation == OP_INJECT))
        return;
      h = op.kind == KIND_FRAME ? int'(op.data[124:104]) : int'(op.staging[124:104]);
      if (!handle_stream.exists(h))
        return;
      s = streams[handle_stream[h]];
      if (r.rel.size() > 0) begin
        longint delivered;
        delivered = longint'(r.rel[0][124:77]);
        if (delivered > s.delivered_seen)
          s.delivered_seen = delivered;
        if (r.rel[0][125])
          s.finished = 1;
      end else if (r.reason == RANGE_OVERFLOW || r.reason == NO_CONTEXT) begin
        s.resend_offset.push_back(handle_offset[h]);
        s.resend_length.push_back(handle_length[h]);
        s.resend_fin.push_back(handle_fin[h]);
      end
      handle_stream.delete(h);
      handle_offset.delete(h);
      handle_length.delete(h);
      handle_fin.delete(h);
    endfunction
  endclass

  // predicts in slot order, which it learns from the outputs where two pending operations do not commute
  class sra_scoreboard;
    sra_ref model;
    sra_traffic traffic;
    sra_op frames[$];
    sra_op returns[$];
    sra_op tables[$];
    bit [127:0] seen_rel[$];
    bit [127:0] seen_slow[$];
    bit [127:0] seen_wup[$];
    bit [127:0] seen_evt[$];
    bit handle_out[int];
    int handle_port[int];

    // table reads are checked against every value their word took while they were pending
    sra_op reads[$];
    bit [255:0] read_value[$][$];
    bit [255:0] read_mask[$][$];

    int errors = 0;
    longint releases = 0;
    longint duplicates = 0;
    longint slow = 0;
    longint events = 0;
    longint updates = 0;
    longint committed = 0;
    longint returns_committed = 0;
    longint stale_returns = 0;
    longint clamped_returns = 0;
    longint reason_count[8] = '{default: 0};
    longint code_count[8] = '{default: 0};
    bit record_outcomes = 0;
    bit [127:0] outcome[int];
    int outcome_port[int];
    bit [31:0] event_log[$];
    bit [63:0] update_log[$];

    function new(sra_ref reference);
      model = reference;
      errors = 0;
      record_outcomes = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      releases = 0;
      duplicates = 0;
      slow = 0;
      events = 0;
      updates = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL scoreboard: %s", text);
    endfunction

    function int seen_count(int port);
      case (port)
        PORT_REL:  return seen_rel.size();
        PORT_SLOW: return seen_slow.size();
        PORT_WUP:  return seen_wup.size();
        default:   return seen_evt.size();
      endcase
    endfunction

    function bit [127:0] seen_item(int port, int index);
      case (port)
        PORT_REL:  return seen_rel[index];
        PORT_SLOW: return seen_slow[index];
        PORT_WUP:  return seen_wup[index];
        default:   return seen_evt[index];
      endcase
    endfunction

    function void seen_pop(int port);
      case (port)
        PORT_REL:  void'(seen_rel.pop_front());
        PORT_SLOW: void'(seen_slow.pop_front());
        PORT_WUP:  void'(seen_wup.pop_front());
        default:   void'(seen_evt.pop_front());
      endcase
    endfunction

    function int op_handle(sra_op op);
      if (op.kind == KIND_FRAME)
        return int'(op.data[124:104]);
      if (op.kind == KIND_TABLE && op.operation == OP_INJECT && op.table_id <= 3)
        return int'(op.staging[124:104]);
      return -1;
    endfunction

    function void add(sra_op op);
      int h;
      h = op_handle(op);
      op.handle = h;
      if (h >= 0) begin
        if (handle_out.exists(h))
          fail($sformatf("bench reused handle %0d while it is outstanding", h));
        handle_out[h] = 1;
      end
      if (op.kind == KIND_TABLE && op.operation == OP_READ && op.table_id <= 3) begin
        bit [255:0] values[$];
        bit [255:0] masks[$];
        values.push_back(model.get(op.table_id, op.index));
        masks.push_back(model.known_mask(op.table_id, op.index));
        reads.push_back(op);
        read_value.push_back(values);
        read_mask.push_back(masks);
        return;
      end
      case (op.kind)
        KIND_FRAME:  frames.push_back(op);
        KIND_RETURN: returns.push_back(op);
        default:     tables.push_back(op);
      endcase
    endfunction

    function void observe(int port, bit [127:0] data);
      int h;
      h = -1;
      if (port == PORT_REL)
        h = int'(data[20:0]);
      if (port == PORT_SLOW)
        h = int'(data[124:104]);
      if (h >= 0) begin
        if (!handle_out.exists(h))
          fail($sformatf("%s descriptor %h carries handle %0d, which is not outstanding", port_name(port), data, h));
        else if (handle_port.exists(h))
          fail($sformatf("handle %0d left twice (%s, then %s %h)", h, port_name(handle_port[h]), port_name(port),
                         data));
        else
          handle_port[h] = port;
      end
      case (port)
        PORT_REL:  seen_rel.push_back(data);
        PORT_SLOW: seen_slow.push_back(data);
        PORT_WUP:  seen_wup.push_back(data);
        default:   seen_evt.push_back(data);
      endcase
    endfunction

    function sra_result run_op(sra_op op);
      sra_result r;
      r = new();
      case (op.kind)
        KIND_FRAME:  model.frame(op.data, r);
        KIND_RETURN: model.host_return(op.data[63:0], r);
        default:     model.table_operation(op.operation, op.table_id, op.index, op.staging, r);
      endcase
      return r;
    endfunction

    function void judge(sra_op ops[$], sra_result results[$], output bit consistent, output bit complete);
      int used[4];
      consistent = 1;
      complete = 1;
      for (int p = 0; p < 4; p++)
        used[p] = 0;
      foreach (ops[k]) begin
        sra_result r;
        r = results[k];
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < r.count(p); i++) begin
            if (used[p] < seen_count(p)) begin
              if (r.item(p, i) != seen_item(p, used[p]))
                consistent = 0;
            end else begin
              complete = 0;
            end
            used[p]++;
          end
        end
        if (ops[k].handle >= 0) begin
          if (!handle_port.exists(ops[k].handle))
            complete = 0;
          else if ((handle_port[ops[k].handle] == PORT_REL) != (r.rel.size() > 0))
            consistent = 0;
        end
        if (ops[k].kind == KIND_TABLE) begin
          if (!ops[k].done) begin
            complete = 0;
          end else begin
            if (ops[k].seen_status != r.status)
              consistent = 0;
            if (ops[k].operation == OP_READ && r.status == STATUS_OK &&
                !model.same_word(ops[k].table_id, ops[k].seen_staging, r.staging,
                                 r.staging_known & ops[k].seen_known))
              consistent = 0;
          end
        end
      end
    endfunction

    function void judge_alone(sra_op x, output bit consistent, output bit complete);
      sra_op ops[$];
      sra_result results[$];
      ops.push_back(x);
      model.begin_trial();
      results.push_back(run_op(x));
      model.end_trial(0);
      judge(ops, results, consistent, complete);
    endfunction

    function void judge_order(sra_op ops[$], output bit consistent, output bit complete);
      sra_result results[$];
      model.begin_trial();
      foreach (ops[k])
        results.push_back(run_op(ops[k]));
      model.end_trial(0);
      judge(ops, results, consistent, complete);
    endfunction

    function void footprint(sra_op op, ref int keys[$]);
      bit [127:0] d;
      if (op.kind == KIND_RETURN) begin
        keys.push_back(TABLE_CONTEXT * 512 + int'(op.data[8:0]));
        keys.push_back(TABLE_CONNECTION * 512 + int'(op.data[17:9]));
        return;
      end
      if (op.kind == KIND_TABLE) begin
        if (op.operation == OP_CONNECTION_ADD) begin
          keys.push_back(TABLE_CONNECTION * 512 + op.index);
          return;
        end
        if (op.operation != OP_INJECT) begin
          if (op.table_id <= 3 && op.operation <= 3)
            keys.push_back(op.table_id * 512 + op.index);
          return;
        end
        d = op.staging[127:0];
      end else begin
        d = op.data;
      end
      begin
        int set;
        int found;
        set = tag_set(d[38:9], d[8:0]);
        for (int way = 0; way < 4; way++)
          keys.push_back(TABLE_TAG * 512 + set * 4 + way);
        found = model.lookup(d[38:9], d[8:0]);
        if (found >= 0) begin
          keys.push_back(TABLE_CONTEXT * 512 + found);
          keys.push_back(TABLE_RANGES * 512 + found);
          keys.push_back(TABLE_CONNECTION * 512 + int'(d[8:0]));
        end
      end
    endfunction

    function void forget_footprint(sra_op op);
      int keys[$];
      footprint(op, keys);
      foreach (keys[i])
        model.forget(keys[i] / 512, keys[i] % 512);
    endfunction

    function bit same_results(sra_result a, sra_result b);
      for (int p = 0; p < 4; p++) begin
        if (a.count(p) != b.count(p))
          return 0;
        for (int i = 0; i < a.count(p); i++)
          if (a.item(p, i) != b.item(p, i))
            return 0;
      end
      return a.status == b.status && a.staging == b.staging;
    endfunction

    function bit commute(sra_op x, sra_op y);
      int fx[$];
      int fy[$];
      int keys[$];
      bit overlap;
      sra_result xy_x;
      sra_result xy_y;
      sra_result yx_x;
      sra_result yx_y;
      sra_result xy;
      sra_result yx;
      bit [255:0] state_xy[$];
      bit [255:0] state_yx[$];
      footprint(x, fx);
      footprint(y, fy);
      overlap = 0;
      foreach (fx[i])
        foreach (fy[j])
          if (fx[i] == fy[j])
            overlap = 1;
      if (!overlap)
        return 1;
      foreach (fx[i])
        keys.push_back(fx[i]);
      foreach (fy[i])
        keys.push_back(fy[i]);

      model.begin_trial();
      xy_x = run_op(x);
      xy_y = run_op(y);
      foreach (keys[i])
        state_xy.push_back(model.get(keys[i] / 512, keys[i] % 512));
      model.end_trial(0);
      model.begin_trial();
      yx_y = run_op(y);
      yx_x = run_op(x);
      foreach (keys[i])
        state_yx.push_back(model.get(keys[i] / 512, keys[i] % 512));
      model.end_trial(0);

      foreach (keys[i])
        if (state_xy[i] != state_yx[i])
          return 0;
      if (!same_results(xy_x, yx_x) || !same_results(xy_y, yx_y))
        return 0;
      // both on one port means that the order shows
      for (int p = 0; p < 4; p++)
        if (xy_x.count(p) > 0 && xy_y.count(p) > 0)
          return 0;
      return 1;
    endfunction

    function void commit(sra_op x);
      sra_result r;
      r = run_op(x);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < r.count(p); i++)
          seen_pop(p);
      releases += r.rel.size();
      duplicates += r.duplicates;
      slow += r.slow.size();
      events += r.events_raised;
      updates += r.wup.size();
      if (r.slow.size() > 0)
        reason_count[r.slow[0][127:125]]++;
      foreach (r.evt[i])
        code_count[r.evt[i][3:0]]++;
      if (x.kind == KIND_RETURN) begin
        returns_committed++;
        if (r.wup.size() == 0)
          stale_returns++;
        else if (r.events_raised > 0)
          clamped_returns++;
      end
      if (record_outcomes) begin
        if (x.handle >= 0) begin
          outcome[x.handle] = r.rel.size() > 0 ? r.rel[0] : r.slow[0];
          outcome_port[x.handle] = r.rel.size() > 0 ? PORT_REL : PORT_SLOW;
        end
        foreach (r.evt[i])
          event_log.push_back(r.evt[i][31:0]);
        foreach (r.wup[i])
          update_log.push_back(r.wup[i][63:0]);
      end
      if (x.handle >= 0) begin
        handle_out.delete(x.handle);
        handle_port.delete(x.handle);
      end
      if (model.warning != "") begin
        fail(model.warning);
        model.warning = "";
      end
      committed++;
      foreach (reads[i]) begin
        bit [255:0] value;
        value = model.get(reads[i].table_id, reads[i].index);
        if (value != read_value[i][$]) begin
          read_value[i].push_back(value);
          read_mask[i].push_back(model.known_mask(reads[i].table_id, reads[i].index));
        end
      end
      case (x.kind)
        KIND_FRAME:  void'(frames.pop_front());
        KIND_RETURN: void'(returns.pop_front());
        default:     void'(tables.pop_front());
      endcase
      if (traffic != null)
        traffic.on_commit(x, r);
    endfunction

    function void explain(sra_op x);
      sra_result r;
      model.begin_trial();
      r = run_op(x);
      model.end_trial(0);
      $display("  pending %s", x.describe());
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < r.count(p); i++)
          $display("    predicts %s %h", port_name(p), r.item(p, i));
      if (x.kind == KIND_TABLE)
        $display("    predicts status %0d staging %h, seen status %0d staging %h (done %0d)", r.status, r.staging,
                 x.seen_status, x.seen_staging, x.done);
    endfunction

    function void dump();
      if (frames.size() > 0)
        explain(frames[0]);
      if (returns.size() > 0)
        explain(returns[0]);
      if (tables.size() > 0)
        explain(tables[0]);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < seen_count(p) && i < 3; i++)
          $display("    seen %s %h", port_name(p), seen_item(p, i));
    endfunction

    function void check_reads(bit final_check);
      for (int i = reads.size() - 1; i >= 0; i--) begin
        if (reads[i].done) begin
          bit found;
          found = 0;
          if (reads[i].seen_status == STATUS_OK) begin
            foreach (read_value[i][k])
              if (model.same_word(reads[i].table_id, reads[i].seen_staging, read_value[i][k],
                                  read_mask[i][k] & reads[i].seen_known))
                found = 1;
          end
          if (found || final_check) begin
            if (!found) begin
              fail($sformatf("%s read %h (status %0d), a value that the word never held", reads[i].describe(),
                             reads[i].seen_staging, reads[i].seen_status));
              foreach (read_value[i][k])
                $display("    held %h", read_value[i][k]);
            end
            reads.delete(i);
            read_value.delete(i);
            read_mask.delete(i);
          end
        end
      end
    endfunction

    function void advance();
      check_reads(0);
      forever begin
        sra_op heads[$];
        int queue_of[$];
        int pick;
        bit all_complete;
        if (frames.size() > 0) begin
          heads.push_back(frames[0]);
          queue_of.push_back(KIND_FRAME);
        end
        if (returns.size() > 0) begin
          heads.push_back(returns[0]);
          queue_of.push_back(KIND_RETURN);
        end
        if (tables.size() > 0) begin
          heads.push_back(tables[0]);
          queue_of.push_back(KIND_TABLE);
        end
        if (heads.size() == 0)
          return;
        pick = -1;
        all_complete = 1;
        foreach (heads[i]) begin
          bit consistent;
          bit complete;
          bit ok;
          judge_alone(heads[i], consistent, complete);
          if (!complete)
            all_complete = 0;
          if (!(consistent && complete))
            continue;
          // Several operations of another queue may have taken their slots before this head. Each order that puts
          // them first, up to the first one that does not commute with the head, must be ruled out or give the
          // same outputs.
          ok = 1;
          foreach (heads[j]) begin
            sra_op others[$];
            sra_op ahead[$];
            if (j == i || !ok)
              continue;
            queue(queue_of[j], others);
            foreach (others[k]) begin
              ahead.push_back(others[k]);
              if (!commute(heads[i], others[k])) begin
                sra_op order[$];
                bit other_consistent;
                bit other_complete;
                order = ahead;
                order.push_back(heads[i]);
                judge_order(order, other_consistent, other_complete);
                if (other_consistent) begin
                  if (!other_complete) begin
                    ok = 0;
                  end else begin
                    bit head_consistent;
                    bit head_complete;
                    order = ahead;
                    order.push_front(heads[i]);
                    judge_order(order, head_consistent, head_complete);
                    if (!(head_consistent && head_complete))
                      ok = 0;
                  end
                end
                break;
              end
            end
          end
          if (ok) begin
            pick = i;
            break;
          end
        end
        if (pick < 0) begin
          if (all_complete) begin
            fail("no pending operation explains the outputs seen");
            dump();
            // drop the oldest so that the run can end
            commit(heads[0]);
            continue;
          end
          return;
        end
        commit(heads[pick]);
      end
    endfunction

    function void queue(int kind, ref sra_op ops[$]);
      case (kind)
        KIND_FRAME:  ops = frames;
        KIND_RETURN: ops = returns;
        default:     ops = tables;
      endcase
    endfunction

    function bit idle();
      return drained() && reads.size() == 0;
    endfunction

    function bit drained();
      return frames.size() == 0 && returns.size() == 0 && tables.size() == 0 && seen_rel.size() == 0 &&
             seen_slow.size() == 0 && seen_wup.size() == 0 && seen_evt.size() == 0;
    endfunction

    // a core reset loses every operation in flight and every queued output
    function void flush();
      advance();
      // words that operations in flight may have written are unknown after the reset
      foreach (frames[i])
        forget_footprint(frames[i]);
      foreach (returns[i])
        forget_footprint(returns[i]);
      foreach (tables[i])
        forget_footprint(tables[i]);
      reads.delete();
      read_value.delete();
      read_mask.delete();
      frames.delete();
      returns.delete();
      tables.delete();
      seen_rel.delete();
      seen_slow.delete();
      seen_wup.delete();
      seen_evt.delete();
      handle_out.delete();
      handle_port.delete();
      model.core_reset();
      clear_counts();
    endfunction
  endclass

endpackage

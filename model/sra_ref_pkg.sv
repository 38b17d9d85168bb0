package sra_ref_pkg;

  // tables and operations
  localparam int TABLE_TAG        = 0;
  localparam int TABLE_CONNECTION = 1;
  localparam int TABLE_CONTEXT    = 2;
  localparam int TABLE_RANGES     = 3;

  localparam int OP_READ           = 0;
  localparam int OP_WRITE          = 1;
  localparam int OP_INJECT         = 2;
  localparam int OP_CONNECTION_ADD = 3;

  // output ports
  localparam int PORT_REL  = 0;
  localparam int PORT_SLOW = 1;
  localparam int PORT_WUP  = 2;
  localparam int PORT_EVT  = 3;

  // slow path reasons
  localparam int NO_CONTEXT     = 1;
  localparam int STREAM_ID_WIDE = 2;
  localparam int OFFSET_WIDE    = 3;
  localparam int RANGE_OVERFLOW = 4;
  localparam int PROTOCOL_ERROR = 5;

  // event codes
  localparam int FINAL_SIZE_ERROR              = 1;
  localparam int STREAM_FLOW_CONTROL_ERROR     = 2;
  localparam int CONNECTION_FLOW_CONTROL_ERROR = 3;
  localparam int STALE_RETURN                  = 4;
  localparam int RETURN_CLAMPED                = 5;

  // ring status
  localparam int STATUS_OK    = 0;
  localparam int STATUS_BUSY  = 1;
  localparam int STATUS_ERROR = 2;

  localparam longint WINDOW     = 64'd1 << 20;
  localparam longint OFFSET_TOP = (64'd1 << 48) - 1;

  // register map
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h001;
  localparam bit [11:0] REG_COMMAND    = 12'h002;
  localparam bit [11:0] REG_EVENT_MASK = 12'h003;
  localparam bit [11:0] REG_DATA0      = 12'h010;
  localparam bit [11:0] REG_FRAMES     = 12'h020;
  localparam bit [11:0] REG_RELEASES   = 12'h021;
  localparam bit [11:0] REG_DUPLICATES = 12'h022;
  localparam bit [11:0] REG_SLOW       = 12'h023;
  localparam bit [11:0] REG_EVENTS     = 12'h024;
  localparam bit [11:0] REG_RETURNS    = 12'h025;
  localparam bit [11:0] REG_UPDATES    = 12'h026;

  // identity register by stepping, 0 for a stepping that does not exist
  function automatic bit [31:0] stepping_identity(string stepping);
    case (stepping)
      "A":     return 32'h5352_4101;
      "B":     return 32'h5352_4102;
      default: return 32'h0;
    endcase
  endfunction

  // record packing
  function automatic bit [127:0] make_frame(bit [8:0] slot, bit [29:0] stream_id, longint offset, int length,
                                            bit fin, bit [20:0] handle);
    bit [127:0] d;
    d[8:0]     = slot;
    d[38:9]    = stream_id;
    d[86:39]   = offset[47:0];
    d[102:87]  = length[15:0];
    d[103]     = fin;
    d[124:104] = handle;
    return d;
  endfunction

  function automatic bit [63:0] make_return(bit [8:0] context_index, bit [8:0] slot, int consumed);
    bit [63:0] d;
    d[8:0]   = context_index;
    d[17:9]  = slot;
    d[38:18] = consumed[20:0];
    return d;
  endfunction

  function automatic bit [127:0] make_release(bit [20:0] handle, bit [8:0] slot, bit [8:0] context_index,
                                              longint position, int length, longint delivered,
                                              bit fin_reached, bit duplicate);
    bit [127:0] d;
    longint p;
    p = position;
    if (p < -(64'sd1 << 21))
      p = -(64'sd1 << 21);
    if (p > (64'sd1 << 21) - 1)
      p = (64'sd1 << 21) - 1;
    d[20:0]   = handle;
    d[29:21]  = slot;
    d[38:30]  = context_index;
    d[60:39]  = p[21:0];
    d[76:61]  = length[15:0];
    d[124:77] = delivered[47:0];
    d[125]    = fin_reached;
    d[126]    = duplicate;
    return d;
  endfunction

  function automatic bit [63:0] make_update(bit kind, bit [8:0] index, longint limit);
    bit [63:0] d;
    d[0]     = kind;
    d[9:1]   = index;
    d[57:10] = limit[47:0];
    return d;
  endfunction

  function automatic bit [31:0] make_event(int code, bit [8:0] slot, bit [8:0] context_index, bit [9:0] detail);
    bit [31:0] d;
    d[3:0]   = code[3:0];
    d[12:4]  = slot;
    d[21:13] = context_index;
    d[31:22] = detail;
    return d;
  endfunction

  function automatic bit [31:0] make_tag(bit valid, bit [21:0] stream_id, bit [8:0] slot);
    return {slot, stream_id, valid};
  endfunction

  function automatic bit [127:0] make_connection(bit valid, longint limit, longint total);
    bit [127:0] w;
    w[0]     = valid;
    w[48:1]  = limit[47:0];
    w[96:49] = total[47:0];
    return w;
  endfunction

  function automatic bit [127:0] make_context(bit valid, bit [8:0] slot, longint delivered, int limit,
                                              int highest = 0, bit final_known = 0, int final_size = 0);
    bit [127:0] w;
    w[47:0]    = delivered[47:0];
    w[68:48]   = final_size[20:0];
    w[69]      = final_known;
    w[90:70]   = limit[20:0];
    w[111:91]  = highest[20:0];
    w[120:112] = slot;
    w[121]     = valid;
    return w;
  endfunction

  function automatic bit [6:0] tag_set(bit [29:0] stream_id, bit [8:0] slot);
    bit [21:0] sid;
    sid = stream_id[21:0];
    return sid[6:0] ^ sid[13:7] ^ sid[20:14] ^ {sid[21], slot[8:3]} ^ {slot[2:0], 4'b0000};
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_REL:  return "rel";
      PORT_SLOW: return "slow";
      PORT_WUP:  return "wup";
      default:   return "evt";
    endcase
  endfunction

  function automatic int port_width(int port);
    case (port)
      PORT_REL, PORT_SLOW: return 128;
      PORT_WUP:            return 64;
      default:             return 32;
    endcase
  endfunction

  // outcome of one operation
  class sra_result;
    bit [127:0] rel[$];
    bit [127:0] slow[$];
    bit [127:0] wup[$];
    bit [127:0] evt[$];
    int events_raised;
    int duplicates;
    int status;
    bit [255:0] staging;
    bit [255:0] staging_known;
    int table_read;
    int reason;

    function void clear();
      rel.delete();
      slow.delete();
      wup.delete();
      evt.delete();
      events_raised = 0;
      duplicates = 0;
      status = STATUS_OK;
      staging = '0;
      staging_known = '0;
      table_read = -1;
      reason = 0;
    endfunction

    function new();
      clear();
    endfunction

    function int count(int port);
      case (port)
        PORT_REL:  return rel.size();
        PORT_SLOW: return slow.size();
        PORT_WUP:  return wup.size();
        default:   return evt.size();
      endcase
    endfunction

    function bit [127:0] item(int port, int index);
      case (port)
        PORT_REL:  return rel[index];
        PORT_SLOW: return slow[index];
        PORT_WUP:  return wup[index];
        default:   return evt[index];
      endcase
    endfunction

    function void append(sra_result other);
      foreach (other.rel[i])
        rel.push_back(other.rel[i]);
      foreach (other.slow[i])
        slow.push_back(other.slow[i]);
      foreach (other.wup[i])
        wup.push_back(other.wup[i]);
      foreach (other.evt[i])
        evt.push_back(other.evt[i]);
      events_raised += other.events_raised;
      duplicates += other.duplicates;
    endfunction
  endclass

  typedef struct {
    int table_id;
    int index;
    bit [255:0] word;
    bit known;
  } journal_entry_t;

  class sra_ref;
    int ranges;
    bit [31:0] tag_word[512];
    bit [127:0] connection_word[512];
    bit [127:0] context_word[512];
    bit [255:0] range_word[512];
    bit known[4][512];
    bit [31:0] event_mask;

    bit journal_on;
    journal_entry_t journal[$];

    string warning;

    // identity of the stepping under test, from +stepping rather than from the design
    string stepping;
    bit [31:0] id_value;

    // nothing is known before the first sweep but the valid bits that it clears
    function new(int ranges_count = 6);
      ranges = ranges_count;
      journal_on = 0;
      if (!$value$plusargs("stepping=%s", stepping))
        stepping = "A";
      id_value = stepping_identity(stepping);
      for (int i = 0; i < 512; i++) begin
        tag_word[i] = '0;
        connection_word[i] = '0;
        context_word[i] = '0;
        range_word[i] = '0;
        for (int t = 0; t < 4; t++)
          known[t][i] = 0;
      end
      core_reset();
    endfunction

    // the sweep clears the valid bits and keeps every other field
    function void core_reset();
      for (int i = 0; i < 512; i++) begin
        tag_word[i][0] = 0;
        connection_word[i][0] = 0;
        context_word[i][121] = 0;
      end
      journal.delete();
      clear_registers();
    endfunction

    function void forget(int table_id, int index);
      known[table_id][index] = 0;
    endfunction

    function int width(int table_id);
      case (table_id)
        TABLE_TAG:   return 32;
        TABLE_RANGES: return 256;
        default:     return 128;
      endcase
    endfunction

    function bit [255:0] get(int table_id, int index);
      case (table_id)
        TABLE_TAG:        return 256'(tag_word[index]);
        TABLE_CONNECTION: return 256'(connection_word[index]);
        TABLE_CONTEXT:    return 256'(context_word[index]);
        default:          return range_word[index];
      endcase
    endfunction

    function void put(int table_id, int index, bit [255:0] word, bit is_known = 1);
      if (journal_on)
        journal.push_back('{table_id, index, get(table_id, index), known[table_id][index]});
      case (table_id)
        TABLE_TAG:        tag_word[index] = word[31:0];
        TABLE_CONNECTION: connection_word[index] = word[127:0];
        TABLE_CONTEXT:    context_word[index] = word[127:0];
        default:          range_word[index] = word;
      endcase
      known[table_id][index] = is_known;
    endfunction

    function void begin_trial();
      journal.delete();
      journal_on = 1;
    endfunction

    function void end_trial(bit keep);
      if (!keep) begin
        while (journal.size() > 0) begin
          journal_entry_t e;
          e = journal.pop_back();
          journal_on = 0;
          put(e.table_id, e.index, e.word, e.known);
          journal_on = 1;
        end
      end
      journal.delete();
      journal_on = 0;
    endfunction

    function void raise_event(sra_result result, int code, bit [8:0] slot, bit [8:0] context_index,
                              bit [9:0] detail);
      result.events_raised++;
      if (!event_mask[code])
        result.evt.push_back(128'(make_event(code, slot, context_index, detail)));
    endfunction

    function void to_slow(sra_result result, bit [127:0] desc, int reason);
      bit [127:0] d;
      d = desc;
      d[127:125] = reason[2:0];
      result.slow.push_back(d);
      result.reason = reason;
    endfunction

    // tag lookup, -1 when no way matches
    function int lookup(bit [29:0] stream_id, bit [8:0] slot);
      int set;
      set = tag_set(stream_id, slot);
      for (int way = 0; way < 4; way++) begin
        bit [31:0] t;
        t = tag_word[set * 4 + way];
        if (t[0] && t[22:1] == stream_id[21:0] && t[31:23] == slot)
          return set * 4 + way;
      end
      return -1;
    endfunction

    function void frame(bit [127:0] desc, sra_result result);
      bit [8:0] slot;
      bit [29:0] stream_id;
      longint start;
      longint finish;
      longint length;
      bit fin;
      bit [20:0] handle;
      int context_index;
      bit [127:0] c;
      bit [127:0] conn;
      longint delivered;
      longint final_size;
      bit final_known;
      longint limit;
      longint highest;
      longint total;
      longint connection_limit;
      longint increase;
      int code;

      slot      = desc[8:0];
      stream_id = desc[38:9];
      start     = longint'(desc[86:39]);
      length    = longint'(desc[102:87]);
      fin       = desc[103];
      handle    = desc[124:104];
      finish    = start + length;

      // classification
      if (stream_id >= 30'd1 << 22) begin
        to_slow(result, desc, STREAM_ID_WIDE);
        return;
      end
      if (finish > OFFSET_TOP) begin
        to_slow(result, desc, OFFSET_WIDE);
        return;
      end
      context_index = lookup(stream_id, slot);
      if (context_index < 0) begin
        to_slow(result, desc, NO_CONTEXT);
        return;
      end
      c = context_word[context_index];
      conn = connection_word[slot];
      if (!c[121] || c[120:112] != slot || !conn[0]) begin
        to_slow(result, desc, NO_CONTEXT);
        return;
      end
      if (!known[TABLE_RANGES][context_index])
        warning = $sformatf("frame on context %0d whose range word was never written", context_index);

      delivered        = longint'(c[47:0]);
      final_known      = c[69];
      final_size       = delivered + longint'(c[68:48]);
      limit            = delivered + longint'(c[90:70]);
      highest          = delivered + longint'(c[111:91]);
      connection_limit = longint'(conn[48:1]);
      total            = longint'(conn[96:49]);

      // protocol checks
      code = 0;
      if (final_known) begin
        if (finish > final_size || (fin && finish != final_size))
          code = FINAL_SIZE_ERROR;
      end else if (fin && finish < highest) begin
        code = FINAL_SIZE_ERROR;
      end
      if (code == 0 && finish > limit)
        code = STREAM_FLOW_CONTROL_ERROR;
      increase = (finish > highest) ? finish - highest : 0;
      if (code == 0 && total + increase > connection_limit)
        code = CONNECTION_FLOW_CONTROL_ERROR;
      if (code != 0) begin
        to_slow(result, desc, PROTOCOL_ERROR);
        raise_event(result, code, slot, context_index[8:0], handle[9:0]);
        return;
      end

      // highest, total and final size
      if (finish > highest)
        highest = finish;
      total += increase;
      if (fin) begin
        final_known = 1;
        final_size = finish;
      end
      conn[96:49] = total[47:0];
      put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);

      if (length == 0 || finish <= delivered) begin
        c = make_context(1, slot, delivered, int'(limit - delivered), int'(highest - delivered), final_known,
                         int'(final_size - delivered));
        put(TABLE_CONTEXT, context_index, 256'(c), known[TABLE_CONTEXT][context_index]);
        result.rel.push_back(make_release(handle, slot, context_index[8:0], start - delivered, int'(length),
                                          delivered, final_known && final_size == delivered, 1));
        result.duplicates++;
        return;
      end

      begin
        bit [255:0] r;
        longint first;
        longint last;
        longint other_first[$];
        longint other_last[$];
        longint advance;
        longint new_delivered;
        bit [255:0] w;

        r = range_word[context_index];
        first = ((start > delivered) ? start : delivered) - delivered;
        last  = finish - 1 - delivered;
        for (int i = 0; i < ranges; i++) begin
          if (r[240 + i]) begin
            longint rf;
            longint rl;
            rf = longint'(r[40 * i +: 20]);
            rl = longint'(r[40 * i + 20 +: 20]);
            if (rf <= last + 1 && rl + 1 >= first) begin
              if (rf < first)
                first = rf;
              if (rl > last)
                last = rl;
            end else begin
              other_first.push_back(rf);
              other_last.push_back(rl);
            end
          end
        end

        advance = 0;
        if (first == 0) begin
          advance = last + 1;
        end else if (other_first.size() + 1 > ranges) begin
          c = make_context(1, slot, delivered, int'(limit - delivered), int'(highest - delivered), final_known,
                           int'(final_size - delivered));
          put(TABLE_CONTEXT, context_index, 256'(c), known[TABLE_CONTEXT][context_index]);
          to_slow(result, desc, RANGE_OVERFLOW);
          return;
        end else begin
          other_first.push_back(first);
          other_last.push_back(last);
        end

        new_delivered = delivered + advance;
        w = '0;
        for (int i = 240 + ranges; i < 256; i++)
          w[i] = r[i];
        foreach (other_first[i]) begin
          w[40 * i +: 20]      = 20'(other_first[i] - advance);
          w[40 * i + 20 +: 20] = 20'(other_last[i] - advance);
          w[240 + i]           = 1;
        end
        put(TABLE_RANGES, context_index, w, known[TABLE_RANGES][context_index]);
        c = make_context(1, slot, new_delivered, int'(limit - new_delivered), int'(highest - new_delivered),
                         final_known, int'(final_size - new_delivered));
        put(TABLE_CONTEXT, context_index, 256'(c), known[TABLE_CONTEXT][context_index]);
        result.rel.push_back(make_release(handle, slot, context_index[8:0], start - delivered, int'(length),
                                          new_delivered, final_known && final_size == new_delivered, 0));
      end
    endfunction

    function void host_return(bit [63:0] data, sra_result result);
      bit [8:0] context_index;
      bit [8:0] slot;
      longint consumed;
      bit [127:0] c;
      bit [127:0] conn;
      longint limit;
      longint connection_limit;

      context_index = data[8:0];
      slot = data[17:9];
      consumed = longint'(data[38:18]);
      c = context_word[context_index];
      conn = connection_word[slot];
      if (!c[121] || c[120:112] != slot || !conn[0]) begin
        raise_event(result, STALE_RETURN, slot, context_index, 0);
        return;
      end

      limit = longint'(c[90:70]) + consumed;
      if (limit > WINDOW) begin
        limit = WINDOW;
        raise_event(result, RETURN_CLAMPED, slot, context_index, 0);
      end
      c[90:70] = limit[20:0];
      put(TABLE_CONTEXT, context_index, 256'(c), known[TABLE_CONTEXT][context_index]);
      connection_limit = longint'(conn[48:1]) + consumed;
      conn[48:1] = connection_limit[47:0];
      put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
      result.wup.push_back(128'(make_update(0, context_index, longint'(c[47:0]) + limit)));
      result.wup.push_back(128'(make_update(1, slot, longint'(conn[48:1]))));
    endfunction

    function void connection_add(int slot, bit [31:0] added_total, bit [31:0] added_limit, sra_result result);
      bit [127:0] conn;
      longint total;
      longint limit;
      conn = connection_word[slot];
      total = longint'(conn[96:49]) + longint'(added_total);
      limit = longint'(conn[48:1]) + longint'(added_limit);
      conn[96:49] = total[47:0];
      conn[48:1] = limit[47:0];
      put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
      result.wup.push_back(128'(make_update(1, slot[8:0], longint'(conn[48:1]))));
      if (conn[96:49] > conn[48:1])
        raise_event(result, CONNECTION_FLOW_CONTROL_ERROR, slot[8:0], 0, 0);
    endfunction

    // known bits of a word as a read would return it
    function bit [255:0] known_mask(int table_id, int index);
      bit [255:0] m;
      if (known[table_id][index]) begin
        m = '0;
        for (int i = 0; i < width(table_id); i++)
          m[i] = 1;
        if (table_id == TABLE_CONTEXT && !context_word[index][69])
          m[68:48] = '0;
        for (int i = width(table_id); i < 256; i++)
          m[i] = 1;
      end else begin
        m = '1;
        for (int i = 0; i < width(table_id); i++)
          m[i] = 0;
        if (table_id != TABLE_RANGES)
          m[table_id == TABLE_CONTEXT ? 121 : 0] = 1;
      end
      return m;
    endfunction

    function void table_operation(int operation, int table_id, int index, bit [255:0] staging,
                                  sra_result result);
      result.staging = staging;
      if (table_id > 3 || operation > 3) begin
        result.status = STATUS_ERROR;
        return;
      end
      case (operation)
        OP_READ: begin
          result.staging = get(table_id, index);
          result.staging_known = known_mask(table_id, index);
          result.table_read = table_id;
        end
        OP_WRITE: begin
          bit [255:0] w;
          w = '0;
          for (int i = 0; i < width(table_id); i++)
            w[i] = staging[i];
          put(table_id, index, w, 1);
        end
        OP_INJECT: begin
          frame(staging[127:0], result);
        end
        default: begin
          connection_add(index, staging[31:0], staging[63:32], result);
        end
      endcase
    endfunction

    // register file, as the ring sees it
    bit [31:0] command;
    bit [255:0] staging;
    bit [31:0] counter[7];
    bit running;
    int last_status;
    int started;

    function void clear_registers();
      command = '0;
      staging = '0;
      for (int i = 0; i < 7; i++)
        counter[i] = '0;
      running = 0;
      last_status = STATUS_OK;
      started = 0;
      event_mask = '0;
    endfunction

    function bit [31:0] status_register();
      return {16'd0, 8'(started), 5'd0, last_status[1:0], running};
    endfunction

    // answer to one ring access, with the table operation that a command write starts left to the caller
    function int register_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
      read_data = write ? data : '0;
      if (address[15:12] != 0)
        return STATUS_ERROR;
      if (address >= 16'(REG_DATA0) && address <= 16'(REG_DATA0) + 7) begin
        if (!write) begin
          read_data = staging[32 * (address - REG_DATA0) +: 32];
          return STATUS_OK;
        end
        if (running)
          return STATUS_BUSY;
        staging[32 * (address - REG_DATA0) +: 32] = data;
        return STATUS_OK;
      end
      if (address >= 16'(REG_FRAMES) && address <= 16'(REG_UPDATES)) begin
        if (write)
          return STATUS_ERROR;
        read_data = counter[address - REG_FRAMES];
        return STATUS_OK;
      end
      case (address)
        16'(REG_ID): begin
          if (write)
            return STATUS_ERROR;
          read_data = id_value;
        end
        16'(REG_STATUS): begin
          if (write)
            return STATUS_ERROR;
          read_data = status_register();
        end
        16'(REG_COMMAND): begin
          if (!write) begin
            read_data = command;
          end else begin
            if (running)
              return STATUS_BUSY;
            if (data[3:0] > 3 || data[7:4] > 3) begin
              last_status = STATUS_ERROR;
              return STATUS_ERROR;
            end
            command = data;
            started++;
            running = 1;
          end
        end
        16'(REG_EVENT_MASK): begin
          if (write)
            event_mask = {16'd0, data[15:0]};
          else
            read_data = event_mask;
        end
        default: return STATUS_ERROR;
      endcase
      return STATUS_OK;
    endfunction

    // range words compare as sets, since their order in the word is free
    function bit same_word(int table_id, bit [255:0] seen, bit [255:0] expected, bit [255:0] mask);
      if (table_id == TABLE_RANGES) begin
        bit [39:0] a[$];
        bit [39:0] b[$];
        for (int i = 240 + ranges; i < 256; i++)
          if (mask[i] && seen[i] != expected[i])
            return 0;
        if (mask[0] == 0)
          return 1;
        for (int i = 0; i < ranges; i++) begin
          if (seen[240 + i])
            a.push_back(seen[40 * i +: 40]);
          if (expected[240 + i])
            b.push_back(expected[40 * i +: 40]);
        end
        a.sort();
        b.sort();
        if (a.size() != b.size())
          return 0;
        foreach (a[i])
          if (a[i] != b[i])
            return 0;
        return 1;
      end
      return ((seen ^ expected) & mask) == '0;
    endfunction
  endclass

endpackage

`timescale 1ns / 1ps

package sra_cases_pkg;
  import sra_ref_pkg::*;
  import sra_tb_pkg::*;
  import sra_bench_pkg::*;

  class sra_cases extends sra_bench;

    function new(virtual sra_tb_if bus, real clock_period);
      super.new(bus, clock_period);
    endfunction

    virtual task run_test();
      case (test)
        "errors":          run_errors();
        "fin":             run_fin();
        "overflow":        run_overflow();
        "ring":            run_ring();
        "core_reset":      run_core_reset();
        "ring_reset":      run_ring_reset();
        "ring_core_reset": run_ring_core_reset();
        "collide":         run_collide();
        default:           super.run_test();
      endcase
    endtask

    // protocol errors, classification order and host return checks
    task run_errors();
      int a;
      int a2;
      int b;
      int c;
      int d;
      int e;
      int f;
      int x0;
      int x1;
      int id[40];
      int u;
      longint base;
      scoreboard.record_outcomes = 1;

      install_connection(3, 64'd1 << 40);
      install_connection(7, 50000);
      install_connection(11, 64'd1 << 40);
      install_stream(3, 100, 0, 1 << 20, a);
      install_stream(3, 110, 0, 1 << 20, a2);
      install_stream(3, 101, 4194304, 1 << 20, b);
      install_stream(7, 200, 0, 1 << 20, c);
      install_stream(9, 300, 0, 1 << 20, d);

      // tag of slot 11 naming a context of slot 3, and a tag whose context is not valid
      e = tag_set(120, 11) * 4 + ways_used[tag_set(120, 11)]++;
      table_write(TABLE_RANGES, e, '0);
      table_write(TABLE_CONTEXT, e, 256'(make_context(1, 3, 0, 1 << 20)));
      table_write(TABLE_TAG, e, 256'(make_tag(1, 120, 11)));
      f = tag_set(130, 11) * 4 + ways_used[tag_set(130, 11)]++;
      table_write(TABLE_RANGES, f, '0);
      table_write(TABLE_CONTEXT, f, 256'(make_context(0, 11, 0, 1 << 20)));
      table_write(TABLE_TAG, f, 256'(make_tag(1, 130, 11)));
      settle_tables();

      // final size both ways
      send_frame(a, 0, 1000, 0, id[0]);
      send_frame(a, 500, 1000, 1, id[1]);
      send_frame(a, 1000, 600, 0, id[2]);
      send_frame(a, 0, 1400, 1, id[3]);
      send_frame(a, 0, 1500, 1, id[4]);
      send_frame(a, 1500, 0, 1, id[5]);
      send_frame(a, 1600, 0, 1, id[6]);
      send_frame(a, 1499, 1, 0, id[7]);
      wait_quiet();
      expect_release(id[0], 1000, 0, 0, 0);
      expect_release(id[1], 1500, 0, 1, -500);
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, a, id[2] % 1024);
      expect_slow(id[3], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, a, id[3] % 1024);
      expect_release(id[4], 1500, 1, 1, -1500);
      expect_release(id[5], 1500, 1, 1, 0);
      expect_slow(id[6], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, a, id[6] % 1024);
      expect_release(id[7], 1500, 1, 1, -1);

      // fin below the highest received end
      send_frame(a2, 0, 100, 0, id[0]);
      send_frame(a2, 2000, 1000, 0, id[1]);
      send_frame(a2, 100, 2400, 1, id[2]);
      send_frame(a2, 2999, 0, 1, id[3]);
      send_frame(a2, 2900, 100, 1, id[4]);
      send_frame(a2, 100, 1900, 0, id[5]);
      wait_quiet();
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, a2, id[2] % 1024);
      expect_slow(id[3], PROTOCOL_ERROR);
      expect_release(id[4], 100, 0, 0, 2800);
      expect_release(id[5], 3000, 0, 1, 0);

      // late retransmission 2 MiB below and a frame 2 MiB past the delivered point
      base = 4194304;
      send_frame(b, 2097152, 1000, 0, id[0]);
      send_frame(b, base + 2097152, 1000, 0, id[1]);
      send_frame(b, 0, 10, 0, id[2]);
      send_frame(b, base + (1 << 20) - 100, 100, 0, id[3]);
      send_frame(b, base + (1 << 20) - 50, 51, 0, id[4]);
      send_frame(b, base + (64'd1 << 40), 100, 0, id[5]);
      send_frame(b, base + (1 << 20), 0, 0, id[6]);
      send_frame(b, base + (1 << 20) + 1, 0, 0, id[7]);
      send_frame(b, OFFSET_TOP - 9, 5, 0, id[8]);
      send_frame(b, OFFSET_TOP - 9, 10, 0, id[9]);
      send_frame(b, OFFSET_TOP, 0, 0, id[10]);
      send_frame(b, base - 304, 404, 0, id[11]);
      wait_quiet();
      expect_release(id[0], base, 1, 0, -2097152);
      expect_slow(id[1], PROTOCOL_ERROR);
      expect_event(STREAM_FLOW_CONTROL_ERROR, b, id[1] % 1024);
      expect_release(id[2], base, 1, 0, -2097152);
      expect_release(id[3], base, 0, 0, (1 << 20) - 100);
      expect_slow(id[4], PROTOCOL_ERROR);
      expect_slow(id[5], PROTOCOL_ERROR);
      expect_release(id[6], base, 1, 0);
      expect_slow(id[7], PROTOCOL_ERROR);
      expect_slow(id[8], PROTOCOL_ERROR);
      expect_slow(id[9], OFFSET_WIDE);
      expect_slow(id[10], PROTOCOL_ERROR);
      expect_release(id[11], base + 100, 0, 0, -304);

      // connection flow control, host returns and connection add
      send_frame(c, 0, 30000, 0, id[0]);
      send_frame(c, 30000, 20000, 0, id[1]);
      send_frame(c, 50000, 1, 0, id[2]);
      send_frame(c, 0, 100, 0, id[3]);
      wait_quiet();
      expect_release(id[1], 50000, 0, 0, 0);
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, c, id[2] % 1024);
      expect_release(id[3], 50000, 1, 0);
      send_return(c, 10000);
      wait_quiet();
      expect_update(0, c, (1 << 20) + 10000);
      expect_update(1, 7, 60000);
      send_frame(c, 50000, 5000, 0, id[4]);
      wait_quiet();
      expect_release(id[4], 55000, 0, 0, 0);

      // a stream of slot 7 without a context: its bytes are credited by software
      send_raw(7, 250, 0, 3000, 0, id[5]);
      wait_quiet();
      expect_slow(id[5], NO_CONTEXT);
      scoreboard.event_log.delete();
      connection_add(7, 3000, 3000);
      wait_quiet();
      expect_update(1, 7, 63000);
      if (scoreboard.event_log.size() != 0)
        fail("connection add within the limit raised an event");
      send_frame(c, 55000, 5000, 0, id[6]);
      send_frame(c, 60000, 1, 0, id[7]);
      wait_quiet();
      expect_release(id[6], 60000, 0, 0, 0);
      expect_slow(id[7], PROTOCOL_ERROR);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, c, id[7] % 1024);
      connection_add(7, 10000, 0);
      wait_quiet();
      expect_update(1, 7, 63000);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, 0, 0);
      table_read(TABLE_CONNECTION, 7, 5);

      // contexts that the tag names but that cannot take the frame
      send_frame(d, 0, 10, 0, id[0]);
      send_frame(e, 0, 10, 0, id[1]);
      send_frame(f, 0, 10, 0, id[2]);
      send_raw(3, 999, 0, 10, 0, id[3]);
      send_raw(4, 100, 1500, 10, 0, id[4]);

      // check order
      send_raw(3, 30'd1 << 22, OFFSET_TOP - 4, 100, 0, id[5]);
      send_raw(3, 30'h3fff_ffff, 0, 10, 0, id[6]);
      send_raw(3, (30'd1 << 22) - 1, 0, 10, 0, id[7]);
      send_raw(3, 999, OFFSET_TOP, 1, 0, id[8]);
      send_raw(3, 100, OFFSET_TOP - 100, 200, 1, id[9], 3'b101);
      wait_quiet();
      for (int i = 0; i < 5; i++)
        expect_slow(id[i], NO_CONTEXT);
      expect_slow(id[5], STREAM_ID_WIDE);
      expect_slow(id[6], STREAM_ID_WIDE);
      expect_slow(id[7], NO_CONTEXT);
      expect_slow(id[8], OFFSET_WIDE);
      expect_slow(id[9], OFFSET_WIDE);
      table_read(TABLE_CONTEXT, e, 4);
      table_read(TABLE_CONTEXT, f, 4);
      table_read(TABLE_CONNECTION, 11, 4);

      // a protocol error ranks above a range overflow
      install_stream(3, 140, 0, 1 << 20, u);
      settle_tables();
      for (int i = 0; i < RANGES; i++)
        send_frame(u, 1000 * (i + 1), 100, 0, id[i]);
      send_frame(u, 9000, 100, 1, id[6]);
      send_frame(u, 8000, 100, 1, id[7]);
      send_frame(u, 8500, 100, 0, id[8]);
      wait_quiet();
      expect_slow(id[6], RANGE_OVERFLOW);
      expect_slow(id[7], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, u, id[7] % 1024);
      expect_slow(id[8], RANGE_OVERFLOW);

      // stale and clamped host returns
      if (model.context_word[509][121])
        fail("bench expected context 509 to be free");
      scoreboard.event_log.delete();
      send_return(d, 100);
      send_return(a, 100, 4);
      send_return(f, 100, 11);
      return_list.push_back(make_return(9'd509, 9'd3, 100));
      send_return(a, (1 << 21) - 1);
      wait_quiet();
      expect_event(STALE_RETURN, d, 0);
      expect_event(STALE_RETURN, a, 0);
      expect_event(STALE_RETURN, f, 0);
      expect_event(STALE_RETURN, 509, 0);
      expect_event(RETURN_CLAMPED, a, 0);
      expect_update(0, a, 1500 + (1 << 20));

      // masked events are counted but not sent
      set_event_mask((1 << FINAL_SIZE_ERROR) | (1 << STALE_RETURN));
      scoreboard.event_log.delete();
      send_frame(a, 1600, 0, 1, id[0]);
      send_return(d, 5);
      send_frame(b, base + (1 << 21), 10, 0, id[1]);
      wait_quiet();
      expect_slow(id[0], PROTOCOL_ERROR);
      expect_event(STREAM_FLOW_CONTROL_ERROR, b, id[1] % 1024);
      if (scoreboard.event_log.size() != 0)
        fail("a masked event was sent");
      check_counters();
      set_event_mask(0);

      // two ways with one tag: the lowest way is used
      x1 = tag_set(150, 3) * 4 + 1;
      x0 = tag_set(150, 3) * 4;
      if (ways_used[x0 / 4] != 0)
        fail("bench expected a free set for the way test");
      ways_used[x0 / 4] = 2;
      table_write(TABLE_RANGES, x0, '0);
      table_write(TABLE_RANGES, x1, '0);
      table_write(TABLE_CONTEXT, x0, 256'(make_context(1, 3, 0, 1 << 20)));
      table_write(TABLE_CONTEXT, x1, 256'(make_context(1, 3, 777, 1 << 20)));
      table_write(TABLE_TAG, x1, 256'(make_tag(1, 150, 3)));
      table_write(TABLE_TAG, x0, 256'(make_tag(1, 150, 3)));
      settle_tables();
      send_frame(x0, 0, 10, 0, id[0]);
      wait_quiet();
      expect_release(id[0], 10, 0, 0, 0);
      if (int'(scoreboard.outcome[id[0]][38:30]) != x0)
        fail("a frame did not take the lowest matching way");
      table_write(TABLE_TAG, x0, '0);
      settle_tables();
      send_frame(x1, 777, 10, 0, id[1]);
      wait_quiet();
      expect_release(id[1], 787, 0, 0, 0);

      far_offsets();
      full_sets();
      removed_stream_credit();
      check_counters();
    endtask

    // removal before the last host return
    task removed_stream_credit();
      int a;
      int b;
      int id[4];
      install_connection(19, 4);
      install_stream(19, 700, 0, 1 << 20, a);
      install_stream(19, 701, 0, 1 << 20, b);
      send_frame(a, 0, 2, 0, id[0]);
      send_frame(a, 2, 2, 1, id[1]);
      wait_quiet();
      expect_release(id[0], 2, 0, 0, 0);
      expect_release(id[1], 4, 0, 1, 0);

      remove_stream(a);
      settle_tables();
      scoreboard.event_log.delete();
      scoreboard.update_log.delete();
      send_return(a, 4, 19);
      wait_quiet();
      expect_event(STALE_RETURN, a, 0);
      if (scoreboard.update_log.size() != 0)
        fail("a host return after the removal sent a window update");
      table_read(TABLE_CONNECTION, 19, 4);
      if (model.connection_word[19] != make_connection(1, 4, 4))
        fail("a host return after the removal changed the connection word");

      send_frame(b, 0, 1, 0, id[2]);
      wait_quiet();
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, b, id[2] % 1024);
    endtask

    // frames 2^22 to 2^47 bytes past and below delivered points far from 0
    task far_offsets();
      longint points[4];
      int contexts[4];
      int past[4][48];
      int below[4][48];
      points = '{(64'd1 << 26) + 77777, 64'h5555_5555_5555, (64'd1 << 47) + (64'd1 << 30) + 4321,
                 64'h0fff_ffe0_1234};
      install_connection(13, 64'd1 << 47);
      foreach (points[i])
        install_stream(13, 30'(600 + i), points[i], 1 << 20, contexts[i]);

      foreach (points[i]) begin
        for (int k = 22; k < 48; k++) begin
          longint distance;
          distance = (64'd1 << k) + (k * 37) % 1000;
          past[i][k] = -1;
          below[i][k] = -1;
          if (points[i] + distance <= OFFSET_TOP)
            send_frame(contexts[i], points[i] + distance - 100, 100, 0, past[i][k]);
          if (points[i] >= distance + 200)
            send_frame(contexts[i], points[i] - distance - 200, 200, 0, below[i][k]);
        end
      end
      wait_quiet();

      foreach (points[i]) begin
        for (int k = 22; k < 48; k++) begin
          if (past[i][k] >= 0) begin
            expect_slow(past[i][k], PROTOCOL_ERROR);
            expect_event(STREAM_FLOW_CONTROL_ERROR, contexts[i], past[i][k] % 1024);
          end
          if (below[i][k] >= 0)
            expect_release(below[i][k], points[i], 1, 0, -(64'sd1 << 21));
        end
      end
    endtask

    // two sets that differ only in bit 0, with all four ways of both in use
    task full_sets();
      int low_set;
      int found[2];
      int contexts[$];
      longint points[$];
      int handles[$];
      int strangers[$];
      low_set = -1;
      for (int set = 0; set < 128 && low_set < 0; set += 2)
        if (ways_used[set] == 0 && ways_used[set + 1] == 0)
          low_set = set;
      if (low_set < 0) begin
        fail("bench found no free pair of sets");
        return;
      end

      found = '{0, 0};
      for (int stream = 2000; found[0] + found[1] < 10; stream++) begin
        int set;
        set = tag_set(30'(stream), 9'd3);
        if (set / 2 == low_set / 2 && found[set % 2] < 5) begin
          if (found[set % 2] < 4) begin
            int context_index;
            install_stream(3, 30'(stream), 64'(stream) * 1000, 1 << 20, context_index);
            contexts.push_back(context_index);
            points.push_back(64'(stream) * 1000);
          end else begin
            strangers.push_back(stream);
          end
          found[set % 2]++;
        end
      end

      // a miss in a full set must leave every way's context alone
      foreach (strangers[i]) begin
        int handle;
        send_raw(3, 30'(strangers[i]), 0, 0, 0, handle);
        handles.push_back(handle);
      end
      wait_quiet();
      foreach (strangers[i])
        expect_slow(handles[i], NO_CONTEXT);
      handles.delete();

      foreach (contexts[i]) begin
        int handle;
        send_frame(contexts[i], points[i], 100, 0, handle);
        handles.push_back(handle);
      end
      wait_quiet();
      foreach (contexts[i]) begin
        expect_release(handles[i], points[i] + 100, 0, 0, 0);
        table_read(TABLE_TAG, contexts[i], 1);
      end
    endtask

    // zero-length and fin-only frames
    task run_fin();
      int p;
      int q;
      int r;
      int s;
      int s2;
      int t1;
      int t2;
      int u;
      int id[20];
      longint base;
      scoreboard.record_outcomes = 1;
      install_connection(5, 64'd1 << 40);
      install_stream(5, 10, 0, 1 << 20, p);
      install_stream(5, 11, 0, 1 << 20, q);
      install_stream(5, 12, 777777, 1 << 20, r);
      install_stream(5, 13, 0, 1 << 20, s);
      install_stream(5, 14, 0, 1 << 20, s2);
      install_stream(5, 15, 0, 1 << 20, t1);
      install_stream(5, 16, 0, 1 << 20, t2);
      install_stream(5, 17, 0, 1 << 20, u);
      settle_tables();

      // B, A and a copy of A
      send_frame(p, 1000, 1000, 0, id[0]);
      send_frame(p, 0, 1000, 0, id[1]);
      send_frame(p, 0, 1000, 0, id[2]);
      send_frame(p, 2000, 0, 1, id[3]);
      wait_quiet();
      expect_release(id[0], 0, 0, 0, 1000);
      expect_release(id[1], 2000, 0, 0, 0);
      expect_release(id[2], 2000, 1, 0, -2000);
      expect_release(id[3], 2000, 1, 1, 0);

      // fin-only at the delivered point
      send_frame(q, 0, 0, 1, id[0]);
      wait_quiet();
      expect_release(id[0], 0, 1, 1, 0);
      table_read(TABLE_CONTEXT, q, 4);
      table_read(TABLE_RANGES, q, 8);
      send_frame(q, 0, 10, 0, id[1]);
      send_frame(q, 0, 0, 1, id[2]);
      send_frame(q, 0, 0, 0, id[3]);
      wait_quiet();
      expect_slow(id[1], PROTOCOL_ERROR);
      expect_release(id[2], 0, 1, 1, 0);
      expect_release(id[3], 0, 1, 1, 0);
      if (context_field(q, 0, 48) != 0)
        fail("fin-only frame at the delivered point moved it");

      // fin-only at the 1 MiB limit
      base = 777777;
      send_frame(r, base + (1 << 20), 0, 1, id[0]);
      wait_quiet();
      expect_release(id[0], base, 1, 0, 1 << 20);
      table_read(TABLE_CONTEXT, r, 4);
      if (context_field(r, 48, 21) != (1 << 20) || context_field(r, 91, 21) != (1 << 20))
        fail("fin-only frame at the limit did not set a final size of 2^20");
      send_frame(r, base, 100, 0, id[1]);
      send_frame(r, base + (1 << 20) + 1, 0, 1, id[2]);
      send_frame(r, base + (1 << 20) - 10, 10, 1, id[3]);
      wait_quiet();
      expect_release(id[1], base + 100, 0, 0, 0);
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_release(id[3], base + 100, 0, 0, (1 << 20) - 110);
      table_read(TABLE_CONTEXT, r, 4);
      table_read(TABLE_RANGES, r, 8);

      // fin-only inside the range list
      send_frame(s, 0, 100, 0, id[0]);
      send_frame(s, 500, 100, 0, id[1]);
      send_frame(s, 800, 100, 0, id[2]);
      send_frame(s, 700, 0, 1, id[3]);
      send_frame(s, 550, 0, 1, id[4]);
      send_frame(s, 900, 0, 1, id[5]);
      send_frame(s, 100, 400, 0, id[6]);
      send_frame(s, 600, 200, 0, id[7]);
      send_frame(s2, 0, 100, 0, id[8]);
      send_frame(s2, 500, 100, 0, id[9]);
      send_frame(s2, 600, 0, 1, id[10]);
      send_frame(s2, 100, 400, 0, id[11]);
      wait_quiet();
      expect_slow(id[3], PROTOCOL_ERROR);
      expect_slow(id[4], PROTOCOL_ERROR);
      expect_release(id[5], 100, 1, 0, 800);
      expect_release(id[6], 600, 0, 0, 0);
      expect_release(id[7], 900, 0, 1, 0);
      expect_release(id[10], 100, 1, 0, 500);
      expect_release(id[11], 600, 0, 1, 0);

      // both orders of [0,1000) and a fin-only frame at 1000
      send_frame(t1, 0, 1000, 0, id[0]);
      send_frame(t1, 1000, 0, 1, id[1]);
      send_frame(t2, 1000, 0, 1, id[2]);
      send_frame(t2, 0, 1000, 0, id[3]);
      wait_quiet();
      expect_release(id[0], 1000, 0, 0, 0);
      expect_release(id[1], 1000, 1, 1, 0);
      expect_release(id[2], 0, 1, 0, 1000);
      expect_release(id[3], 1000, 0, 1, 0);

      // length 0 without fin, at the delivered point and past the highest end
      send_frame(u, 0, 0, 0, id[0]);
      send_frame(u, 500, 0, 0, id[1]);
      send_frame(u, 400, 0, 1, id[2]);
      send_frame(u, 0, 300, 0, id[3]);
      send_frame(u, 100, 0, 0, id[4]);
      send_frame(u, 500, 0, 1, id[5]);
      wait_quiet();
      expect_release(id[0], 0, 1, 0, 0);
      expect_release(id[1], 0, 1, 0, 500);
      expect_slow(id[2], PROTOCOL_ERROR);
      expect_release(id[3], 300, 0, 0, 0);
      expect_release(id[4], 300, 1, 0, -200);
      expect_release(id[5], 300, 1, 0, 200);
      table_read(TABLE_CONTEXT, u, 4);
      table_read(TABLE_CONNECTION, 5, 4);
      check_counters();
    endtask

    // range overflow, return by inject, and install with frames waiting
    task run_overflow();
      int v;
      int w;
      int last_hole;
      int id[32];
      bit [127:0] held[32];
      sra_ref four_ranges;
      sra_result result;
      scoreboard.record_outcomes = 1;

      // the model at four ranges: five holes, the last with fin, reach fin after the inject
      begin
        int index;
        bit [127:0] last_hole;
        index = tag_set(1, 1) * 4;
        four_ranges = new(4);
        four_ranges.put(TABLE_CONNECTION, 1, 256'(make_connection(1, 1 << 30, 0)));
        four_ranges.put(TABLE_RANGES, index, '0);
        four_ranges.put(TABLE_CONTEXT, index, 256'(make_context(1, 1, 0, 1 << 20)));
        four_ranges.put(TABLE_TAG, index, 256'(make_tag(1, 1, 1)));
        for (int i = 1; i <= 5; i++) begin
          result = new();
          four_ranges.frame(make_frame(1, 1, 1000 * i, 100, i == 5, i), result);
          if ((i == 5) != (result.slow.size() == 1))
            fail($sformatf("model at four ranges: hole %0d gave %0d slow descriptors", i, result.slow.size()));
        end
        last_hole = make_frame(1, 1, 5000, 100, 1, 5);
        for (int i = 0; i < 5; i++) begin
          result = new();
          four_ranges.frame(make_frame(1, 1, i == 0 ? 0 : 1000 * i + 100, i == 0 ? 1000 : 900, 0, 10 + i), result);
        end
        result = new();
        four_ranges.frame(last_hole, result);
        if (result.rel.size() != 1 || !result.rel[0][125] || result.rel[0][124:77] != 5100)
          fail("model at four ranges: the injected hole did not reach the final size");
      end

      install_connection(5, 64'd1 << 40);
      install_stream(5, 20, 0, 1 << 20, v);
      settle_tables();

      // one hole more than there are ranges
      last_hole = 1000 * (RANGES + 1);
      for (int i = 1; i <= RANGES + 1; i++) begin
        held[i] = frame_of(v, 1000 * i, 100, 0, id[i]);
        send(held[i]);
      end
      send_frame(v, last_hole + 50, 0, 1, id[RANGES + 2]);
      held[RANGES + 3] = frame_of(v, last_hole + 100, 100, 1, id[RANGES + 3]);
      send(held[RANGES + 3]);
      wait_quiet();
      for (int i = 1; i <= RANGES; i++)
        expect_release(id[i], 0, 0, 0, 1000 * i);
      expect_slow(id[RANGES + 1], RANGE_OVERFLOW);
      expect_slow(id[RANGES + 2], PROTOCOL_ERROR);
      expect_slow(id[RANGES + 3], RANGE_OVERFLOW);
      table_read(TABLE_RANGES, v, 8);
      table_read(TABLE_CONTEXT, v, 4);
      if (context_field(v, 91, 21) != last_hole + 200 || context_field(v, 69, 1) != 1 ||
          context_field(v, 48, 21) != last_hole + 200)
        fail("overflowed frames did not raise the highest end and set the final size");
      send_frame(v, 0, 50, 1, id[10]);
      send_frame(v, 0, 1000, 0, id[11]);
      for (int i = 1; i <= RANGES; i++)
        send_frame(v, 1000 * i + 100, 900, 0, id[11 + i]);
      wait_quiet();
      expect_slow(id[10], PROTOCOL_ERROR);
      expect_release(id[11], 1100, 0, 0, 0);
      expect_release(id[11 + RANGES], last_hole, 0, 0, 0);
      inject(held[RANGES + 1]);
      wait_quiet();
      expect_release(id[RANGES + 1], last_hole + 100, 0, 0, 0);
      inject(held[RANGES + 3]);
      wait_quiet();
      expect_release(id[RANGES + 3], last_hole + 200, 0, 1, 0);

      // install while frames of the stream wait behind blocked outputs
      ready_mode[PORT_REL] = READY_HELD;
      ready_mode[PORT_SLOW] = READY_HELD;
      for (int i = 0; i < 20; i++) begin
        int handle;
        handle = traffic.new_handle();
        id[i] = handle;
        held[i] = make_frame(5, 21, 600 * i, 600, i == 19, handle[20:0]);
        send(held[i]);
      end
      cycles(60);
      install_stream(5, 21, 0, 1 << 20, w);
      ready_mode[PORT_REL] = READY_ALWAYS;
      ready_mode[PORT_SLOW] = READY_ALWAYS;
      wait_quiet();

      // frames that missed the tag come back by inject, with new frames of the stream beside them
      begin
        int missed;
        missed = 0;
        for (int i = 0; i < 20; i++) begin
          if (scoreboard.outcome_port[id[i]] == PORT_SLOW) begin
            missed++;
            fork
              begin
                int handle;
                send_frame(w, 0, 300, 0, handle);
              end
            join_none
            inject(held[i]);
          end
        end
        $display("overflow: %0d of 20 frames missed the tag and were injected", missed);
        if (missed == 0 || missed == 20)
          fail("the install did not fall between the waiting frames");
      end
      wait_quiet();
      table_read(TABLE_CONTEXT, w, 4);
      if (context_field(w, 0, 48) != 12000 || context_field(w, 69, 1) != 1)
        fail("stream did not reach its final size after the injects");

      range_count();
      overflow_highest();
      intake_capacity();
      check_counters();
    endtask

    // a frame at or below the delivered point is released with every range in use
    task range_count();
      int s1;
      int s2;
      int id[12];
      bit [127:0] late;
      install_stream(5, 24, 0, 1 << 20, s1);
      install_stream(5, 25, 0, 1 << 20, s2);

      // one byte missing below every range
      for (int i = 0; i < RANGES; i++)
        send_frame(s1, 2 * i + 2, 1, 0, id[i]);
      send_frame(s1, 0, 1, 0, id[RANGES]);
      late = frame_of(s1, 2 * RANGES + 2, 1, 0, id[RANGES + 1]);
      send(late);
      wait_quiet();
      for (int i = 0; i < RANGES; i++)
        expect_release(id[i], 0, 0, 0, 2 * i + 2);
      expect_release(id[RANGES], 1, 0, 0, 0);
      expect_slow(id[RANGES + 1], RANGE_OVERFLOW);
      table_read(TABLE_RANGES, s1, 8);
      send_frame(s1, 1, 2 * RANGES + 1, 0, id[RANGES + 2]);
      wait_quiet();
      expect_release(id[RANGES + 2], 2 * RANGES + 2, 0, 0, 0);
      inject(late);
      wait_quiet();
      expect_release(id[RANGES + 1], 2 * RANGES + 3, 0, 0, 0);

      // two bytes missing: one frame at the delivered point, one that starts below it
      for (int i = 0; i < RANGES; i++)
        send_frame(s2, 2 * i + 4, 1, 0, id[i]);
      send_frame(s2, 0, 1, 0, id[RANGES]);
      send_frame(s2, 0, 2, 0, id[RANGES + 1]);
      send_frame(s2, 2 * RANGES + 4, 1, 0, id[RANGES + 2]);
      wait_quiet();
      expect_release(id[RANGES], 1, 0, 0, 0);
      expect_release(id[RANGES + 1], 2, 0, 0, -1);
      expect_slow(id[RANGES + 2], RANGE_OVERFLOW);
      table_read(TABLE_RANGES, s2, 8);
    endtask

    // the overflowed frame still raises the highest received end, so a fin short of it is refused
    task overflow_highest();
      int s;
      int id[12];
      bit [127:0] late;
      install_stream(5, 26, 0, 1 << 20, s);
      for (int i = 0; i < RANGES; i++)
        send_frame(s, 2 * i + 1, 1, 0, id[i]);
      late = frame_of(s, 2 * RANGES + 1, 1, 0, id[RANGES]);
      send(late);
      send_frame(s, 0, 2, 1, id[RANGES + 1]);
      send_frame(s, 0, 2 * RANGES, 1, id[RANGES + 2]);
      send_frame(s, 0, 1, 0, id[RANGES + 3]);
      wait_quiet();
      expect_slow(id[RANGES], RANGE_OVERFLOW);
      expect_slow(id[RANGES + 1], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, s, id[RANGES + 1] % 1024);
      expect_slow(id[RANGES + 2], PROTOCOL_ERROR);
      expect_event(FINAL_SIZE_ERROR, s, id[RANGES + 2] % 1024);
      expect_release(id[RANGES + 3], 2, 0, 0, 0);
      table_read(TABLE_CONTEXT, s, 4);
      if (context_field(s, 91, 21) != 2 * RANGES || context_field(s, 69, 1) != 0)
        fail("the overflowed frame did not count in the highest received end");

      inject(late);
      send_frame(s, 2, 2 * RANGES, 1, id[RANGES + 4]);
      wait_quiet();
      expect_release(id[RANGES], 2, 0, 0, 2 * RANGES - 1);
      expect_release(id[RANGES + 4], 2 * RANGES + 2, 0, 1, 0);
    endtask

    // with release and slow held, frames go in until frm_ready stays low, and all of them leave once opened
    task intake_capacity();
      int stream_context;
      longint at_start;
      longint last;
      int still;
      install_stream(5, 23, 0, 1 << 20, stream_context);
      wait_quiet();
      ready_mode[PORT_REL] = READY_HELD;
      ready_mode[PORT_SLOW] = READY_HELD;
      for (int i = 0; i < 400; i++) begin
        int handle;
        if (i % 2 == 0)
          send_frame(stream_context, 100 * (i / 2), 100, 0, handle);
        else
          send_raw(5, 30'(9000 + i), 0, 10, 0, handle);
      end

      at_start = frames_in;
      last = frames_in;
      still = 0;
      for (int waited = 0; still < 300; waited++) begin
        cycles(1);
        if (frames_in != last || vif.frm_ready !== 1'b0)
          still = 0;
        else
          still++;
        last = frames_in;
        if (waited > 5000) begin
          fail("frm_ready did not stay low with the release and slow outputs held");
          break;
        end
      end
      $display("overflow: %0d frames taken with the release and slow outputs held", frames_in - at_start);

      frame_transfer_log.delete();
      output_transfer_log.delete();
      log_transfers = 1;
      ready_mode[PORT_REL] = READY_ALWAYS;
      ready_mode[PORT_SLOW] = READY_ALWAYS;
      wait_quiet();
      log_transfers = 0;
      table_read(TABLE_CONTEXT, stream_context, 4);
      if (context_field(stream_context, 0, 48) != 20000)
        fail("the held frames did not all reach the stream");
      refill_timing();
    endtask

    // The waiting frames keep the FIFO full, so each FIFO read frees the only entry. frm_ready is set at
    // the read and the next frame moves in the cycle after it, while the frame that was read leaves eight
    // cycles after the read. Every refill transfer therefore has an output seven cycles later.
    task refill_timing();
      bit output_at[longint];
      int late;
      foreach (output_transfer_log[i])
        output_at[output_transfer_log[i]] = 1;
      late = 0;
      foreach (frame_transfer_log[i])
        if (!output_at.exists(frame_transfer_log[i] + 7))
          late++;
      $display("overflow: %0d frames refilled the full intake, %0d of them not in the cycle after a FIFO read",
               frame_transfer_log.size(), late);
      if (frame_transfer_log.size() < 200)
        fail($sformatf("only %0d frames refilled the full intake", frame_transfer_log.size()));
      if (late > 0)
        fail($sformatf("%0d frames entered the full intake later than the cycle after a FIFO read", late));
      frame_transfer_log.delete();
      output_transfer_log.delete();
    endtask

    // every register, the four tables, statuses and the ring node itself
    task run_ring();
      bit [31:0] data;
      bit [11:0] unknown[$];
      bit [11:0] counters[7];
      int status;
      bit answered;
      bit [63:0] packet;
      longint first;
      int handle;
      int context_index;
      scoreboard.record_outcomes = 1;

      // identity, status and read-only registers
      reg_expect(REG_ID, model.id_value);
      reg_access(1, REG_ID, 32'h1234_5678, data, STATUS_ERROR);
      reg_expect(REG_ID, model.id_value);
      reg_expect(REG_STATUS, 0);
      reg_access(1, REG_STATUS, 32'h0000_0001, data, STATUS_ERROR);
      counters = '{REG_FRAMES, REG_RELEASES, REG_DUPLICATES, REG_SLOW, REG_EVENTS, REG_RETURNS, REG_UPDATES};
      foreach (counters[i]) begin
        reg_expect(counters[i], 0);
        reg_access(1, counters[i], 32'h55, data, STATUS_ERROR);
      end
      check_counters();

      // unknown addresses
      unknown = '{12'h004, 12'h00f, 12'h018, 12'h01f, 12'h027, 12'h02f, 12'h030, 12'h100, 12'h7ff, 12'hfff};
      foreach (unknown[i]) begin
        reg_access(0, unknown[i], 0, data, STATUS_ERROR);
        reg_access(1, unknown[i], 32'hdead_beef, data, STATUS_ERROR);
      end

      // read-write registers
      reg_write(REG_EVENT_MASK, 32'ha5a5_0036);
      reg_expect(REG_EVENT_MASK, 32'h0000_0036);
      reg_write(REG_EVENT_MASK, 0);
      reg_expect(REG_EVENT_MASK, 0);
      for (int i = 0; i < 8; i++)
        reg_write(REG_DATA0 + 12'(i), 32'h1111_1111 * (i + 1) ^ 32'h8000_0003);
      for (int i = 0; i < 8; i++)
        reg_expect(REG_DATA0 + 12'(i), 32'h1111_1111 * (i + 1) ^ 32'h8000_0003);
      for (int i = 0; i < 8; i++)
        staging[32 * i +: 32] = 32'h1111_1111 * (i + 1) ^ 32'h8000_0003;
      staging_known = '1;

      // write and read back every table
      table_write(TABLE_TAG, 300, 256'(make_tag(0, 22'h2a_aaaa, 9'h155)));
      table_read(TABLE_TAG, 300);
      reg_expect(REG_COMMAND, command_word(OP_READ, TABLE_TAG, 300));
      table_write(TABLE_CONNECTION, 400, 256'(make_connection(0, 48'h8765_4321_0fed, 48'h1234_5678_9abc)));
      table_read(TABLE_CONNECTION, 400);
      table_write(TABLE_CONTEXT, 301, 256'(make_context(0, 9'h1a5, 48'hfedc_ba98_7654, 21'h15555, 21'h0aaaa, 1, 21'h1f0f0)));
      table_read(TABLE_CONTEXT, 301);
      table_read(TABLE_TAG, 301);
      begin
        bit [255:0] word;
        word = '0;
        word[19:0] = 20'h00100;
        word[39:20] = 20'h001ff;
        word[99:80] = 20'h80000;
        word[119:100] = 20'hfffff;
        word[240] = 1;
        word[242] = 1;
        word[159:120] = 40'h12_3456_789a;
        word[255:246] = 10'h2b5;
        table_write(TABLE_RANGES, 302, word);
        table_read(TABLE_RANGES, 302);
        table_write(TABLE_RANGES, 302, '0);
      end
      table_write(TABLE_TAG, 300, '0);

      // unknown operations and tables
      table_command(4, TABLE_TAG, 0);
      reg_expect(REG_STATUS, status_word(0, STATUS_ERROR));
      table_command(15, TABLE_RANGES, 0);
      table_command(OP_READ, 4, 3);
      table_command(OP_WRITE, 15, 3);
      table_read(TABLE_CONNECTION, 400, 8);
      reg_expect(REG_STATUS, status_word(0, STATUS_OK));

      register_sweep();

      // connection add and inject
      install_connection(20, 1000);
      connection_add(20, 500, 200);
      connection_add(20, 800, 0);
      table_read(TABLE_CONNECTION, 20, 4);
      table_write(TABLE_CONNECTION, 30, 256'(make_connection(0, 5000, 100)));
      connection_add(30, 50, 70);
      table_read(TABLE_CONNECTION, 30, 4);
      wait_quiet();
      expect_update(1, 20, 1200);
      expect_update(1, 20, 1200);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, 0, 0);
      expect_update(1, 30, 5070);
      begin
        bit [127:0] desc;
        handle = traffic.new_handle();
        desc = make_frame(20, 77, 0, 10, 0, handle[20:0]);
        desc[127:125] = 3'b111;
        inject(desc);
        wait_quiet();
        expect_slow(handle, NO_CONTEXT);
      end
      install_connection(21, 64'd1 << 40);
      install_stream(21, 78, 5000, 1 << 20, context_index);
      begin
        bit [127:0] desc;
        desc = frame_of(context_index, 5000, 300, 0, handle);
        inject(desc);
        wait_quiet();
        expect_release(handle, 5300, 0, 0, 0);
      end

      // busy while a table operation waits behind a flood of frames
      for (int i = 0; i < 900; i++)
        send(make_frame(9'(100 + i % 7), 30'(5000 + i), 0, 10, 0, 21'(traffic.new_handle())));
      cycles(300);
      stage(256'h0, 1);
      begin
        sra_op op;
        op = new(KIND_TABLE);
        op.operation = OP_READ;
        op.table_id = TABLE_TAG;
        op.index = 5;
        op.staging = staging;
        scoreboard.add(op);
        write_command(OP_READ, TABLE_TAG, 5);
        reg_read(REG_STATUS, data);
        if (!data[0])
          fail("status shows no table operation while one waits for a slot");
        reg_access(1, REG_DATA0, 32'h7777, data, STATUS_BUSY);
        reg_access(1, REG_DATA0 + 12'd5, 32'h7777, data, STATUS_BUSY);
        reg_access(1, REG_COMMAND, command_word(OP_READ, TABLE_CONNECTION, 6), data, STATUS_BUSY);
        frame_list.delete();
        begin
          longint ring_cycles;
          wait_table(op, ring_cycles, 8);
        end
        reg_expect(REG_COMMAND, command_word(OP_READ, TABLE_TAG, 5));
      end
      wait_quiet();

      // requests for other nodes and responses pass through, two cycles later
      while (ring_lock) @(posedge vif.ring_clk);
      ring_lock = 1;
      ring_send({8'd2, 8'h01, 16'h0021, 32'hcafe_f00d}, first);
      ring_receive(packet, answered, 40, first);
      if (!answered || packet != {8'd1, 8'h01, 16'h0021, 32'hcafe_f00d})
        fail($sformatf("request for a later node came back as %h (answered %0d)", packet, answered));
      ring_send({8'd0, 8'hc1, 16'h0003, 32'h0000_0042}, first);
      ring_receive(packet, answered, 40, first);
      if (!answered || packet != {8'd0, 8'hc1, 16'h0003, 32'h0000_0042})
        fail($sformatf("response on the ring came back as %h (answered %0d)", packet, answered));
      ring_lock = 0;
      check_forward_delay();

      // a gap inside a packet drops it
      while (ring_lock) @(posedge vif.ring_clk);
      ring_lock = 1;
      ring_send({8'd0, 8'h01, 16'h0003, 32'h0000_0002}, first, 3);
      @(posedge vif.ring_clk);
      ring_send({32'h0000_0002, 32'h0}, first, 5);
      ring_receive(packet, answered, 60, first);
      if (answered)
        fail($sformatf("a packet with a gap was answered: %h", packet));
      ring_lock = 0;
      reg_expect(REG_EVENT_MASK, 0);
      check_counters();
    endtask

    // every address read, written and read again against the register model
    task register_sweep();
      bit [15:0] addresses[$];
      for (int a = 0; a < 'h40; a++)
        addresses.push_back(16'(a));
      addresses.push_back(16'h0ff);
      addresses.push_back(16'h100);
      addresses.push_back(16'h7ff);
      addresses.push_back(16'hfff);
      addresses.push_back(16'h1000);
      addresses.push_back(16'h8003);
      addresses.push_back(16'hf010);
      settle_tables();
      wait_quiet();
      if (staging_known != 8'hff)
        stage(staging, 8);
      model.counter[0] = 32'(frames_in);
      model.counter[1] = 32'(rel_count);
      model.counter[2] = 32'(dup_count);
      model.counter[3] = 32'(slow_count);
      model.counter[4] = 32'(scoreboard.events);
      model.counter[5] = 32'(returns_in);
      model.counter[6] = 32'(wup_count);
      model.staging = staging;
      model.command = last_command;
      model.last_status = last_table_status;
      model.running = 0;
      model.started = commands_started;
      for (int pass = 0; pass < 3; pass++) begin
        foreach (addresses[i]) begin
          bit write;
          bit [31:0] data;
          bit [31:0] expected;
          bit [31:0] seen;
          int status;
          int expected_status;
          bit answered;
          write = pass == 1;
          if (write && addresses[i] == 16'(REG_COMMAND))
            continue;
          data = 32'h5a00_0000 | 32'(addresses[i]) | (32'(pass) << 16);
          expected_status = model.register_access(write, addresses[i], data, expected);
          ring_access(write, addresses[i], data, status, seen, answered);
          if (!answered || status != expected_status || seen != expected)
            fail($sformatf("%s of %h answered %0d with %h, expected %0d with %h", write ? "write" : "read",
                           addresses[i], status, seen, expected_status, expected));
        end
      end
      staging = model.staging;
      staging_known = '1;
      set_event_mask(0);
    endtask

    // byte timing of a forwarded packet
    task check_forward_delay();
      longint first;
      longint out_first;
      bit [63:0] packet;
      bit answered;
      while (ring_lock) @(posedge vif.ring_clk);
      ring_lock = 1;
      ring_send({8'd5, 8'h00, 16'h0000, 32'h0}, first);
      first = ring_in_start;
      ring_receive(packet, answered, 40, out_first);
      if (!answered)
        fail("forwarded request was lost");
      else if (out_first - first != 2)
        fail($sformatf("forwarded request left %0d cycles after it entered, not two", out_first - first));
      ring_lock = 0;
    endtask

    // core reset in mid-traffic and the first accesses after it
    task run_core_reset();
      bit [31:0] data;
      int status;
      bit answered;
      int old_context;
      bit [8:0] old_slot;
      bit [29:0] old_stream;
      int handle;
      scoreboard.record_outcomes = 0;
      traffic.reorder = 3;
      traffic.error_percent = 2;
      frame_percent = 80;
      return_percent = 40;
      setup_streams(6, -1, 1 << 19);
      traffic.enabled = 1;
      old_context = traffic.streams[1].context_index;
      old_slot = traffic.streams[1].slot;
      old_stream = traffic.streams[1].stream_id;
      ring_reads_stop = 0;
      fork
        ring_counter_reads(0);
      join_none
      cycles(2500);
      ring_reads_stop = 1;
      while (ring_lock) @(posedge vif.ring_clk);
      reg_write(REG_EVENT_MASK, 32'h20);
      model.event_mask = 32'h20;
      for (int i = 0; i < 8; i++)
        reg_write(REG_DATA0 + 12'(i), 32'h0bad_0000 + i);
      ready_mode[PORT_REL] = READY_RANDOM;
      ready_percent[PORT_REL] = 50;

      // a staging write in flight when the reset arrives must not come back after it
      fork
        begin
          ring_access(1, REG_DATA0 + 12'd2, 32'h0000_1234, status, data, answered);
          if (!answered)
            fail("ring write in flight at the core reset got no answer");
        end
      join_none
      #(37.3 + $urandom_range(0, 900) / 1000.0);
      vif.rst_n = 0;
      #20;
      while (ring_lock) @(posedge vif.ring_clk);
      ring_access(0, REG_ID, 0, status, data, answered);
      if (!answered || status != STATUS_BUSY)
        fail($sformatf("ring access during the core reset answered %0d (answered %0d)", status, answered));
      #40;

      // first cycle after the reset ends
      @(posedge vif.clk);
      @(negedge vif.clk);
      vif.rst_n = 1;
      send_raw(old_slot, old_stream, 0, 10, 0, handle);
      return_list.push_back(make_return(9'(old_context), old_slot, 500));
      ring_access(0, REG_ID, 0, status, data, answered);
      if (!answered || status != STATUS_BUSY)
        fail($sformatf("ring access right after the core reset answered %0d (answered %0d)", status, answered));
      ring_access(1, REG_DATA0, 1, status, data, answered);
      if (!answered || status != STATUS_BUSY)
        fail($sformatf("ring write during the sweep answered %0d (answered %0d)", status, answered));
      traffic.enabled = 0;
      wait_ready();
      $display("core_reset: frm_ready rose %0d cycles after the reset", ready_rise_cycle - reset_rise_cycle);
      wait_quiet();

      // state after the reset
      reg_expect(REG_EVENT_MASK, 0);
      for (int i = 0; i < 8; i++)
        reg_expect(REG_DATA0 + 12'(i), 0);
      reg_expect(REG_STATUS, status_word(0, STATUS_OK));
      check_counters();
      if (scoreboard.code_count[STALE_RETURN] == 0)
        fail("host return for a context of before the reset was not stale");
      if (scoreboard.reason_count[NO_CONTEXT] == 0)
        fail("frame for a stream of before the reset did not miss");
      table_read(TABLE_TAG, old_context, 2);
      table_read(TABLE_CONTEXT, old_context, 4);
      table_read(TABLE_CONNECTION, old_slot, 4);

      // traffic again
      ready_mode[PORT_REL] = READY_ALWAYS;
      setup_streams(6, -1, 1 << 19);
      traffic.enabled = 1;
      cycles(2500);
      stop_traffic();
      check_counters();

      quiet_reset();
    endtask

    // The sweep ends on connection 510, so it is read first after a quiet reset: every field but
    // the valid bit must come back as it was written.
    task quiet_reset();
      int set;
      bit [31:0] tags[4];
      set = -1;
      for (int i = 127; i >= 0 && set < 0; i--)
        if (ways_used[i] == 0)
          set = i;
      tags = '{make_tag(1, 22'h2a_5a5a, 9'h1c3), make_tag(0, 22'h15_a5a5, 9'h03c), make_tag(1, 22'h3f_0f0f, 9'h0f0),
               make_tag(1, 22'h00_ff00, 9'h10f)};
      install_connection(510, 48'h1234_5678_9abc, 48'h0000_0abc_def0);
      install_connection(511, 48'h0fed_cba9_8765, 48'h0000_0123_4567);
      foreach (tags[way])
        table_write(TABLE_TAG, set * 4 + way, 256'(tags[way]));
      table_write(TABLE_CONTEXT, set * 4, 256'(make_context(1, 9'h1c3, 48'h0765_4321_0fed, 21'h0abcde, 21'h012345)));
      settle_tables();
      wait_quiet();

      core_reset(20.0);
      wait_ready();
      table_read(TABLE_CONNECTION, 510, 4);
      table_read(TABLE_CONNECTION, 511, 4);
      foreach (tags[way])
        table_read(TABLE_TAG, set * 4 + way, 1);
      table_read(TABLE_CONTEXT, set * 4, 4);
      check_counters();
    endtask

    // ring reset in mid-traffic, and a waiting table write across it
    task run_ring_reset();
      bit [31:0] data;
      longint accepted;
      longint first;
      int spare;
      scoreboard.record_outcomes = 0;
      traffic.reorder = 3;
      frame_percent = 70;
      return_percent = 30;
      setup_streams(6, -1, 1 << 19);
      traffic.enabled = 1;

      // idle ring, core busy
      cycles(1000);
      accepted = frames_in;
      ring_reset(6);
      if (frames_in == accepted)
        fail("the core stopped taking frames during the ring reset");
      access_after_ring_reset(0);

      // reset while a command is on its way in: it never ran, so software repeats it
      command_across_ring_reset(4, 0);

      // reset while the node waits for the acknowledge: the core has the request, so the command runs once
      // and its answer is lost
      command_across_ring_reset(7, 1);

      // reset while the answer to a command is on its way out: it ran, so software must not repeat it
      command_across_ring_reset(11, 1);

      // a table write waiting for a slot across a ring reset
      spare = tag_set(30'h2000, 9'd3) * 4 + ways_used[tag_set(30'h2000, 9'd3)];
      for (int i = 0; i < 900; i++)
        send(make_frame(9'(100 + i % 7), 30'(5000 + i), 0, 10, 0, 21'(traffic.new_handle())));
      cycles(300);
      stage(256'(make_tag(1, 22'h2000, 9'd3)), 1);
      begin
        sra_op op;
        longint ring_cycles;
        op = new(KIND_TABLE);
        op.operation = OP_WRITE;
        op.table_id = TABLE_TAG;
        op.index = spare;
        op.staging = staging;
        scoreboard.add(op);
        write_command(OP_WRITE, TABLE_TAG, spare);
        reg_read(REG_STATUS, data);
        if (!data[0])
          fail("table write did not wait behind the frames");
        ring_reset(6);
        access_after_ring_reset(1);
        reg_access(1, REG_DATA0, 32'h0, data, STATUS_BUSY);
        reg_access(1, REG_COMMAND, command_word(OP_WRITE, TABLE_TAG, spare ^ 1), data, STATUS_BUSY);
        frame_list.delete();
        wait_table(op, ring_cycles);
      end
      table_read(TABLE_TAG, spare, 2);
      table_read(TABLE_TAG, spare ^ 1, 2);

      // the last request before a reset must not run again
      begin
        int handle;
        sra_op op;
        longint ring_cycles;
        handle = traffic.new_handle();
        stage(256'(make_frame(9'd3, 30'h3000, 0, 10, 0, handle[20:0])), 4);
        op = new(KIND_TABLE);
        op.operation = OP_INJECT;
        op.table_id = TABLE_TAG;
        op.index = 0;
        op.staging = staging;
        scoreboard.add(op);
        write_command(OP_INJECT, TABLE_TAG, 0);
        ring_reset(6);
        access_after_ring_reset(0);
        wait_table(op, ring_cycles);
      end
      cycles(500);
      stop_traffic();
      check_counters();
    endtask

    task ring_reset(int ring_cycles);
      @(posedge vif.ring_clk);
      #1.3;
      vif.ring_rst_n = 0;
      repeat (ring_cycles) @(posedge vif.ring_clk);
      #1.1;
      vif.ring_rst_n = 1;
    endtask

    // a packet whose first byte is sampled at the second edge after the reset is lost, at the third it is taken
    task access_after_ring_reset(bit late);
      int status;
      bit answered;
      bit [31:0] data;
      if (late)
        @(posedge vif.ring_clk);
      ring_access(0, REG_ID, 0, status, data, answered, 60);
      if (!late && answered)
        fail($sformatf("a packet that began in the first cycle after a ring reset was answered (%0d, %h)", status,
                       data));
      if (late && (!answered || status != STATUS_OK || data != model.id_value))
        fail($sformatf("a packet that began in the second cycle after a ring reset answered %0d with %h (answered %0d)",
                       status, data, answered));
      ring_packets.delete();
      ring_packet_cycle.delete();
      reg_expect(REG_ID, model.id_value);
    endtask

    // an inject command cut by a ring reset after the given number of ring cycles, then repeated by the rule
    task command_across_ring_reset(int after, bit ran);
      int handle;
      sra_op op;
      bit [31:0] status;
      longint first;
      longint ring_cycles;
      bit [7:0] count;
      handle = traffic.new_handle();
      stage(256'(make_frame(9'd3, 30'h3001 + after, 0, 10, 0, handle[20:0])), 4);
      reg_read(REG_STATUS, status);
      count = status[15:8];
      op = new(KIND_TABLE);
      op.operation = OP_INJECT;
      op.table_id = TABLE_TAG;
      op.index = 0;
      op.staging = staging;
      scoreboard.add(op);
      while (ring_lock) @(posedge vif.ring_clk);
      ring_lock = 1;
      fork
        ring_send({8'd0, 8'h01, 16'(REG_COMMAND), command_word(OP_INJECT, TABLE_TAG, 0)}, first);
      join_none
      repeat (after) @(posedge vif.ring_clk);
      ring_reset(5);
      ring_packets.delete();
      ring_packet_cycle.delete();
      ring_lock = 0;
      access_after_ring_reset(after > 8);
      reg_read(REG_STATUS, status);
      if (status[15:8] == count) begin
        if (ran)
          fail($sformatf("a command whose answer was cut off after %0d ring cycles had not run", after));
        write_command(OP_INJECT, TABLE_TAG, 0);
      end else begin
        if (!ran)
          fail($sformatf("a command cut off on its way in after %0d ring cycles ran", after));
        commands_started++;
      end
      wait_table(op, ring_cycles);
    endtask

    // accesses cut by a core reset while the ring node waits for the acknowledge
    localparam int ACCESS_READ = 0;
    localparam int ACCESS_WRITE = 1;
    localparam int ACCESS_TABLE_WRITE = 2;
    localparam int ACCESS_INJECT = 3;
    localparam int CUT_STEPS = 80;
    localparam int CUT_INDEX = 301;

    int cut_answers[4][3];
    int cut_made[4];
    bit [255:0] cut_word;

    function string access_name(int access);
      case (access)
        ACCESS_READ:        return "EVENT_MASK read";
        ACCESS_WRITE:       return "EVENT_MASK write";
        ACCESS_TABLE_WRITE: return "COMMAND write of a range word";
        default:            return "COMMAND inject";
      endcase
    endfunction

    // rst_n falls 15 ns to 62 ns after the ring edge at which the node takes the sixth byte of the request,
    // in steps of 0.6 ns. This spans the last bytes of the request, the wait for the acknowledge and the
    // start of the response.
    task run_ring_core_reset();
      scoreboard.record_outcomes = 1;
      for (int access = 0; access < 4; access++) begin
        cut_made[access] = 0;
        for (int status = 0; status < 3; status++)
          cut_answers[access][status] = 0;
      end
      table_write(TABLE_RANGES, CUT_INDEX, '0);
      settle_tables();
      cut_word = '0;

      for (int access = 0; access < 4; access++)
        for (int step = 0; step < CUT_STEPS; step++)
          reset_in_wait(access, step);

      for (int access = 0; access < 4; access++) begin
        $display("ring_core_reset: %s answered OK %0d times and BUSY %0d times, made before the reset %0d times",
                 access_name(access), cut_answers[access][STATUS_OK], cut_answers[access][STATUS_BUSY],
                 cut_made[access]);
        if (cut_answers[access][STATUS_OK] == 0 || cut_answers[access][STATUS_BUSY] == 0)
          fail($sformatf("the core resets did not span the wait of the %s", access_name(access)));
      end
      check_counters();
    endtask

    // a range word read through the staging word, whatever the model expects of it
    task read_cut_word(output bit [255:0] word);
      sra_op op;
      longint ring_cycles;
      model.forget(TABLE_RANGES, CUT_INDEX);
      op = table_op(OP_READ, TABLE_RANGES, CUT_INDEX);
      op.staging = staging;
      scoreboard.add(op);
      write_command(OP_READ, TABLE_RANGES, CUT_INDEX);
      wait_table(op, ring_cycles, 1);
      word = op.seen_staging;
      model.put(TABLE_RANGES, CUT_INDEX, word);
    endtask

    task reset_in_wait(int access, int step);
      bit write;
      bit [11:0] address;
      bit [31:0] data;
      bit [31:0] mask;
      bit [31:0] seen;
      bit [255:0] word;
      bit [255:0] after;
      bit [127:0] descriptor;
      int status;
      bit answered;
      bit made;
      real offset;
      real hold;
      string text;

      // a short and a long reset in turn
      offset = 15.0 + 0.6 * step;
      hold = (step % 2 == 0) ? 8.0 : 47.0;
      text = $sformatf("%s with rst_n falling %0.1f ns after the sixth byte", access_name(access), offset);
      write = 1;
      data = '0;
      case (access)
        ACCESS_READ: begin
          mask = 32'h0100 + 32'(step);
          reg_write(REG_EVENT_MASK, mask);
          model.event_mask = mask;
          write = 0;
          address = REG_EVENT_MASK;
        end
        ACCESS_WRITE: begin
          address = REG_EVENT_MASK;
          data = 32'h0200 + 32'(step);
        end
        ACCESS_TABLE_WRITE: begin
          word = 256'(32'h7000_0000 + 32'(step));
          stage(word, 1);
          address = REG_COMMAND;
          data = command_word(OP_WRITE, TABLE_RANGES, CUT_INDEX);
        end
        default: begin
          sra_op op;
          int handle;
          handle = traffic.new_handle();
          descriptor = make_frame(9'd3, 30'h3100 + 30'(step), 0, 10, 0, handle[20:0]);
          stage(256'(descriptor), 4);
          op = table_op(OP_INJECT, TABLE_TAG, 0);
          op.staging = staging;
          scoreboard.add(op);
          watch_handle = handle;
          watch_count = 0;
          address = REG_COMMAND;
          data = command_word(OP_INJECT, TABLE_TAG, 0);
        end
      endcase
      cycles(step % 7);

      // both branches start on the same ring edge, so the seventh edge is the one that takes the sixth byte
      fork
        ring_access(write, 16'(address), data, status, seen, answered);
        begin
          repeat (7) @(posedge vif.ring_clk);
          #(offset);
          vif.rst_n = 0;
          #(hold);
          vif.rst_n = 1;
        end
      join

      if (!answered) begin
        fail($sformatf("%s got no answer", text));
        status = STATUS_BUSY;
      end else if (status != STATUS_OK && status != STATUS_BUSY) begin
        fail($sformatf("%s answered %0d", text, status));
        status = STATUS_BUSY;
      end else if (!write && status == STATUS_OK && seen != mask) begin
        fail($sformatf("%s answered OK with %h, not %h", text, seen, mask));
      end
      cut_answers[access][status]++;

      // the first access after the sweep, then the registers that the reset clears
      wait_ready();
      begin
        int first_status;
        bit first_answered;
        bit [31:0] identity;
        ring_access(0, REG_ID, 0, first_status, identity, first_answered);
        if (!first_answered || first_status != STATUS_OK || identity != model.id_value)
          fail($sformatf("after the %s, the first ID read answered %0d with %h (answered %0d)", text, first_status,
                         identity, first_answered));
      end
      reg_expect(REG_STATUS, 0);
      if (access <= ACCESS_WRITE)
        reg_expect(REG_EVENT_MASK, 0);
      else
        reg_expect(REG_DATA0, 0);

      // A BUSY answer means that the access was not made. Software repeats such a command, and the
      // repeat must then take effect exactly once.
      case (access)
        ACCESS_TABLE_WRITE: begin
          read_cut_word(after);
          made = after == word;
          if (!made && after != cut_word)
            fail($sformatf("after the %s, the range word reads %h, neither the old %h nor the written %h", text,
                           after, cut_word, word));
          if (made && status == STATUS_BUSY)
            fail($sformatf("the %s was answered BUSY, but the range word was written", text));
          if (status == STATUS_BUSY) begin
            stage(word, 1);
            write_command(OP_WRITE, TABLE_RANGES, CUT_INDEX);
            read_cut_word(after);
            if (after != word)
              fail($sformatf("the repeated %s left the range word at %h", text, after));
          end
          cut_word = after;
        end
        ACCESS_INJECT: begin
          made = watch_count > 0;
          if (made && status == STATUS_BUSY)
            fail($sformatf("the %s was answered BUSY, but its frame left", text));
          if (status == STATUS_BUSY)
            inject(descriptor);
          wait_quiet();
          if (watch_count != (made || status == STATUS_BUSY))
            fail($sformatf("the frame of the %s left %0d times", text, watch_count));
          watch_handle = -1;
        end
        default: made = status == STATUS_OK;
      endcase
      if (made)
        cut_made[access]++;
    endtask

    // a frame and a host return meeting on one context in every phase of the slot
    task run_collide();
      int x;
      int y;
      int id;
      int late;
      scoreboard.record_outcomes = 1;
      install_connection(3, 64'd1 << 40);
      install_stream(3, 40, 0, 5000, x);
      install_stream(3, 41, 0, 1 << 20, y);
      settle_tables();
      late = 0;
      for (int round = 0; round < 12; round++) begin
        int offset;
        longint delivered;
        longint limit;
        wait_quiet();
        cycles(round % 2 + 3);
        delivered = context_field(x, 0, 48);
        limit = context_field(x, 70, 21);
        offset = round / 2 - 2;
        latency_max = 0;
        if (offset < 0) begin
          send_frame(x, delivered, int'(limit) + 500, 0, id);
          cycles(-offset);
          send_return(x, 1000);
        end else begin
          send_return(x, 1000);
          cycles(offset);
          send_frame(x, delivered, int'(limit) + 500, 0, id);
        end
        wait_quiet();
        if (scoreboard.outcome_port[id] == PORT_SLOW)
          late++;
        // A frame taken a cycle or more after the return must see the raised limit, or a lost forward
        // would pass for the frame going first.
        if (offset > 0 && scoreboard.outcome_port[id] != PORT_REL)
          fail($sformatf("frame %0d cycles after a host return was checked against the old limit", offset));
        if (latency_max > 12)
          fail($sformatf("frame next to a host return (offset %0d) released in cycle %0d", offset, latency_max));
      end
      $display("collide: %0d of 12 frames took their slot before the host return", late);

      // frames and returns back to back with every ready toggling
      for (int p = 0; p < 4; p++) begin
        ready_mode[p] = READY_PATTERN;
      end
      traffic.streams.delete();
      void'(traffic.add_stream(y, 3, 41, 0, -1));
      traffic.reorder = 2;
      traffic.duplicate_percent = 10;
      traffic.return_size = 4000;
      traffic.enabled = 1;
      cycles(2000);
      for (int p = 0; p < 4; p++)
        ready_mode[p] = READY_SQUARE;
      for (int p = 0; p < 4; p++)
        ready_percent[p] = p;
      cycles(2000);

      // ring reads of the context while its frames flow
      for (int i = 0; i < 3; i++) begin
        table_read(TABLE_CONTEXT, y, 4);
        table_read(TABLE_RANGES, y, 8);
      end

      // a blocked output holds up only the operations that may write it
      for (int p = 0; p < 4; p++)
        ready_mode[p] = READY_ALWAYS;
      frame_gap = 2;
      frame_gap_long = 3;
      frame_long_percent = 17;
      cycles(100);
      blocked_output(PORT_REL, 0, 1);
      blocked_output(PORT_SLOW, 0, 1);
      blocked_output(PORT_WUP, 1, 0);
      blocked_output(PORT_EVT, 0, 0);
      stop_traffic();

      back_to_back();
      adjacent_slots();
      check_counters();
    endtask

    // two frames of one stream in consecutive cycles, with the first on either side of the slot boundary
    task back_to_back();
      int x;
      bit seen[2][2];
      install_connection(35, 64'd1 << 40);
      install_stream(35, 50, 0, 1 << 20, x);
      frame_gap = 1;
      frame_gap_long = 1;
      frame_long_percent = 0;
      log_releases = 1;
      seen = '{'{0, 0}, '{0, 0}};
      for (int round = 0; round < 16; round++) begin
        int order;
        int a;
        int b;
        int phase;
        longint d;
        bit [127:0] expected[2];
        order = round / 8;
        if (seen[order][0] && seen[order][1])
          continue;
        wait_quiet();
        cycles(round % 2 + 3);
        d = context_field(x, 0, 48);
        release_log.delete();
        if (order == 0) begin
          send_frame(x, d, 100, 0, a);
          send_frame(x, d + 100, 150, 0, b);
          expected[0] = make_release(a[20:0], 35, x[8:0], 0, 100, d + 100, 0, 0);
          expected[1] = make_release(b[20:0], 35, x[8:0], 0, 150, d + 250, 0, 0);
        end else begin
          send_frame(x, d + 100, 100, 0, a);
          send_frame(x, d, 100, 0, b);
          expected[0] = make_release(a[20:0], 35, x[8:0], 100, 100, d, 0, 0);
          expected[1] = make_release(b[20:0], 35, x[8:0], 0, 100, d + 200, 0, 0);
        end
        wait_quiet();
        if (release_log.size() != 2 || release_log[0] != expected[0] || release_log[1] != expected[1]) begin
          fail($sformatf("frames %0d and %0d in consecutive cycles were released out of order or wrong", a, b));
          foreach (release_log[i])
            $display("    released %h, expected %h", release_log[i], i < 2 ? expected[i] : 128'd0);
        end
        phase = release_latency.exists(a) ? release_latency[a] - 9 : -1;
        if (phase < 0 || phase > 1)
          fail($sformatf("frame %0d was not released in cycle 9 or 10", a));
        else
          seen[order][phase] = 1;
      end
      foreach (seen[order])
        if (!seen[order][0] || !seen[order][1])
          fail($sformatf("frame pairs of order %0d did not reach both phases of the slot", order));
      log_releases = 0;
      release_log.delete();
      release_latency.delete();
    endtask

    localparam int FLOW_FRAMES = 600;
    int flow[$];
    longint resume;

    // Frames of one context, 100 bytes each from offset 0, take every slot, so the table operation waits
    // for the one slot that is then left free. It lands between two known frames, and resume is the
    // offset of the second.
    task beside_flow(int context_index, sra_op op);
      bit [31:0] status;
      longint ring_cycles;
      frame_gap = 2;
      flow.delete();
      for (int j = 0; j <= FLOW_FRAMES; j++) begin
        int handle;
        send_frame(context_index, 100 * j, 100, 0, handle);
        flow.push_back(handle);
      end
      cycles(20);
      confirm_table();
      op.staging = staging;
      scoreboard.add(op);
      write_command(op.operation, op.table_id, op.index);
      reg_read(REG_STATUS, status);
      resume = 0;
      if (!status[0] || frame_list.size() < 4) begin
        fail($sformatf("table operation did not wait behind the frames (status %h, %0d frames left)", status,
                       frame_list.size()));
      end else begin
        resume = longint'(frame_list[1][86:39]);
        pause_handle = int'(frame_list[1][124:104]);
      end
      wait_table(op, ring_cycles, 4);
      wait_quiet();
      pause_handle = -1;
      frame_gap = 1;
    endtask

    function sra_op table_op(int operation, int table_id, int index);
      sra_op op;
      op = new(KIND_TABLE);
      op.operation = operation;
      op.table_id = table_id;
      op.index = index;
      return op;
    endfunction

    // requests that meet in adjacent slots
    task adjacent_slots();
      int r;
      int p;
      int q;
      int id[4];
      sra_op op;
      bit [255:0] word;
      install_connection(30, 10000);
      install_connection(31, 1000);
      install_connection(33, 64'd1 << 40);
      install_stream(30, 60, 0, 5000, r);
      install_stream(31, 61, 0, 1 << 20, p);
      install_stream(31, 62, 0, 1 << 20, q);
      frame_gap = 1;
      frame_gap_long = 1;
      frame_long_percent = 0;

      // two host returns of one context
      scoreboard.update_log.delete();
      send_return(r, 300);
      send_return(r, 700);
      wait_quiet();
      expect_update(0, r, 5300);
      expect_update(1, 30, 10300);
      expect_update(0, r, 6000);
      expect_update(1, 30, 11000);

      // two contexts of one slot against one connection total
      send_frame(p, 0, 600, 0, id[0]);
      send_frame(q, 0, 500, 0, id[1]);
      send_frame(q, 0, 400, 0, id[2]);
      send_frame(p, 600, 1, 0, id[3]);
      wait_quiet();
      expect_release(id[0], 600, 0, 0, 0);
      expect_slow(id[1], PROTOCOL_ERROR);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, q, id[1] % 1024);
      expect_release(id[2], 400, 0, 0, 0);
      expect_slow(id[3], PROTOCOL_ERROR);
      expect_event(CONNECTION_FLOW_CONTROL_ERROR, p, id[3] % 1024);
      table_read(TABLE_CONNECTION, 31, 4);
      if (model.connection_word[31] != make_connection(1, 1000, 1000))
        fail("frames of two contexts did not add up to the connection total");

      // a context state write, then a frame of that context
      begin
        int c;
        install_stream(33, 63, 0, 1 << 20, c);
        stage(256'(make_context(1, 33, 64'd1 << 30, 1 << 20)), 4);
        op = table_op(OP_WRITE, TABLE_CONTEXT, c);
        beside_flow(c, op);
        expect_release(flow[resume / 100 - 1], resume, 0, 0, 0);
        expect_release(flow[resume / 100], 64'd1 << 30, 1, 0, -(64'sd1 << 21));
      end

      // a range word write, then a frame of that context
      begin
        int c;
        install_stream(33, 64, 0, 1 << 20, c, 1 << 19);
        word = '0;
        word[19:0] = 100;
        word[39:20] = 199;
        word[240] = 1;
        stage(word, 8);
        op = table_op(OP_WRITE, TABLE_RANGES, c);
        beside_flow(c, op);
        expect_release(flow[resume / 100 - 1], resume, 0, 0, 0);
        expect_release(flow[resume / 100], resume + 200, 0, 0, 0);
        expect_release(flow[resume / 100 + 1], resume + 200, 1, 0, -100);
      end

      // a frame, then a ring read of its connection word
      begin
        int c;
        longint total;
        total = longint'(model.connection_word[33][96:49]);
        install_stream(33, 65, 0, 1 << 20, c);
        op = table_op(OP_READ, TABLE_CONNECTION, 33);
        beside_flow(c, op);
        if (longint'(op.seen_staging[96:49]) != total + resume)
          fail($sformatf("ring read next to a frame saw total %0d, expected %0d", op.seen_staging[96:49],
                         total + resume));
      end

      // an inject between two frames of its stream
      begin
        int c;
        int handle;
        longint far;
        install_stream(33, 66, 0, 1 << 20, c);
        far = 100 * FLOW_FRAMES;
        stage(256'(frame_of(c, far, 100, 0, handle)), 4);
        op = table_op(OP_INJECT, TABLE_TAG, 0);
        beside_flow(c, op);
        expect_release(handle, resume, 0, 0, far - resume);
        expect_release(flow[resume / 100], resume + 100, 0, 0, 0);
        expect_release(flow[FLOW_FRAMES - 1], far + 100, 0, 0, 0);
        expect_release(flow[FLOW_FRAMES], far + 100, 1, 0, -100);
      end
    endtask

    // hold one ready low, fill its queue, and see which of frames and host returns still get in
    task blocked_output(int port, bit frames_pass, bit returns_pass);
      longint frames_before;
      longint returns_before;
      ready_mode[port] = READY_HELD;
      if (port == PORT_SLOW)
        for (int i = 0; i < 300; i++)
          send(make_frame(9'd200, 30'(7000 + i), 0, 10, 0, 21'(traffic.new_handle())));
      if (port == PORT_EVT) begin
        frames_on = 0;
        for (int i = 0; i < 300; i++)
          return_list.push_back(make_return(9'd511, 9'd200, 1));
      end
      cycles(300);
      frames_on = 1;
      cycles(300);
      frames_before = frames_in;
      returns_before = returns_in;
      cycles(400);
      if (frames_pass != (frames_in > frames_before + 20))
        fail($sformatf("with %s held, %0d frames were taken in 400 cycles", port_name(port),
                       frames_in - frames_before));
      if (returns_pass != (returns_in > returns_before + 20))
        fail($sformatf("with %s held, %0d host returns were taken in 400 cycles", port_name(port),
                       returns_in - returns_before));
      frame_list.delete();
      return_list.delete();
      ready_mode[port] = READY_ALWAYS;
      cycles(200);
    endtask
  endclass

endpackage

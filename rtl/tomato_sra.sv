module tomato_sra #(
  parameter int RANGES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [127:0] frm_desc,
  input  logic         hret_valid,
  output logic         hret_ready,
  input  logic [63:0]  hret_data,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_desc,
  output logic         wup_valid,
  input  logic         wup_ready,
  output logic [63:0]  wup_data,
  output logic         slow_valid,
  input  logic         slow_ready,
  output logic [127:0] slow_desc,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [31:0]  evt_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  sra_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  sra_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

  // intake
  logic         core_ready;
  logic         frame_available;
  logic         frame_take;
  logic [127:0] frame_descriptor;
  logic         return_available;
  logic         return_take;
  logic [63:0]  return_data;
  logic         frame_accepted;
  logic         return_accepted;

  sra_intake u_intake (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .frm_valid        (frm_valid),
    .frm_ready        (frm_ready),
    .frm_desc         (frm_desc),
    .hret_valid       (hret_valid),
    .hret_ready       (hret_ready),
    .hret_data        (hret_data),
    .frame_available  (frame_available),
    .frame_take       (frame_take),
    .frame_descriptor (frame_descriptor),
    .return_available (return_available),
    .return_take      (return_take),
    .return_data      (return_data),
    .frame_accepted   (frame_accepted),
    .return_accepted  (return_accepted)
  );

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, frame_descriptor[127:125], return_data[63:39]};

  // register ring and registers
  logic         ring_request;
  logic         ring_request_write;
  logic [11:0]  ring_request_address;
  logic [31:0]  ring_request_write_data;
  logic         ring_acknowledge;
  logic [1:0]   ring_response_status;
  logic [31:0]  ring_response_read_data;
  logic         core_ready_ring;
  logic         register_request;
  logic         register_write;
  logic [11:0]  register_address;
  logic [31:0]  register_write_data;
  logic         register_response;
  logic [1:0]   register_status;
  logic [31:0]  register_read_data;

  sra_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_write_data (ring_request_write_data),
    .acknowledge        (ring_acknowledge),
    .response_status    (ring_response_status),
    .response_read_data (ring_response_read_data),
    .core_ready_ring    (core_ready_ring)
  );

  sra_ring_cdc u_ring_cdc (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_write_data  (ring_request_write_data),
    .acknowledge         (ring_acknowledge),
    .response_status     (ring_response_status),
    .response_read_data  (ring_response_read_data),
    .core_ready_ring     (core_ready_ring),
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .core_ready          (core_ready),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_response   (register_response),
    .register_status     (register_status),
    .register_read_data  (register_read_data)
  );

  logic         table_request;
  logic         table_take;
  logic [3:0]   table_operation;
  logic [3:0]   table_select;
  logic [8:0]   table_index;
  logic [255:0] table_data;
  logic         table_done;
  logic [1:0]   table_done_status;
  logic         table_done_load;
  logic [255:0] table_done_data;
  logic         release_sent;
  logic         duplicate_sent;
  logic         slow_sent;
  logic         update_sent;
  logic         event_raised;
  logic [15:0]  event_mask;

  sra_csr u_csr (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_response   (register_response),
    .register_status     (register_status),
    .register_read_data  (register_read_data),
    .table_request       (table_request),
    .table_take          (table_take),
    .table_operation     (table_operation),
    .table_select        (table_select),
    .table_index         (table_index),
    .table_data          (table_data),
    .table_done          (table_done),
    .table_done_status   (table_done_status),
    .table_done_load     (table_done_load),
    .table_done_data     (table_done_data),
    .frame_accepted      (frame_accepted),
    .return_accepted     (return_accepted),
    .release_sent        (release_sent),
    .duplicate_sent      (duplicate_sent),
    .slow_sent           (slow_sent),
    .update_sent         (update_sent),
    .event_raised        (event_raised),
    .event_mask          (event_mask)
  );

  // issue
  logic        issue_cycle;
  logic [4:0]  release_credits;
  logic [4:0]  slow_credits;
  logic [4:0]  event_credits;
  logic [4:0]  update_credits;
  logic        reserve_release;
  logic        reserve_slow;
  logic        reserve_event;
  logic [1:0]  reserve_updates;
  logic        p3_frame;
  logic        p3_inject;
  logic        p3_return;
  logic        p3_read;
  logic        p3_write;
  logic        p3_add;
  logic        p3_sweep;
  logic [3:0]  p3_table;
  logic [8:0]  p3_index;
  logic [38:0] p3_return_data;

  sra_issue u_issue (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .frame_available  (frame_available),
    .frame_take       (frame_take),
    .return_available (return_available),
    .return_take      (return_take),
    .return_data      (return_data[38:0]),
    .table_request    (table_request),
    .table_take       (table_take),
    .table_operation  (table_operation),
    .table_select     (table_select),
    .table_index      (table_index),
    .release_credits  (release_credits),
    .slow_credits     (slow_credits),
    .event_credits    (event_credits),
    .update_credits   (update_credits),
    .reserve_release  (reserve_release),
    .reserve_slow     (reserve_slow),
    .reserve_event    (reserve_event),
    .reserve_updates  (reserve_updates),
    .core_ready       (core_ready),
    .issue_cycle      (issue_cycle),
    .p3_frame         (p3_frame),
    .p3_inject        (p3_inject),
    .p3_return        (p3_return),
    .p3_read          (p3_read),
    .p3_write         (p3_write),
    .p3_add           (p3_add),
    .p3_sweep         (p3_sweep),
    .p3_table         (p3_table),
    .p3_index         (p3_index),
    .p3_return_data   (p3_return_data)
  );

  // parse
  logic         t4_frame;
  logic         t4_inject;
  logic         t4_return;
  logic         t4_read;
  logic         t4_write;
  logic         t4_add;
  logic         t4_sweep;
  logic [3:0]   t4_table;
  logic [1:0]   t4_way;
  logic [6:0]   t4_set;
  logic [21:0]  t4_stream;
  logic [8:0]   t4_slot;
  logic [8:0]   t4_context;
  logic [124:0] t4_descriptor;
  logic [47:0]  t4_end;
  logic         t4_stream_wide;
  logic         t4_offset_wide;

  sra_parse u_parse (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .issue_cycle       (issue_cycle),
    .p3_frame          (p3_frame),
    .p3_inject         (p3_inject),
    .p3_return         (p3_return),
    .p3_read           (p3_read),
    .p3_write          (p3_write),
    .p3_add            (p3_add),
    .p3_sweep          (p3_sweep),
    .p3_table          (p3_table),
    .p3_index          (p3_index),
    .p3_return_data    (p3_return_data),
    .frame_descriptor  (frame_descriptor[124:0]),
    .inject_descriptor (table_data[124:0]),
    .t4_frame          (t4_frame),
    .t4_inject         (t4_inject),
    .t4_return         (t4_return),
    .t4_read           (t4_read),
    .t4_write          (t4_write),
    .t4_add            (t4_add),
    .t4_sweep          (t4_sweep),
    .t4_table          (t4_table),
    .t4_way            (t4_way),
    .t4_set            (t4_set),
    .t4_stream         (t4_stream),
    .t4_slot           (t4_slot),
    .t4_context        (t4_context),
    .t4_descriptor     (t4_descriptor),
    .t4_end            (t4_end),
    .t4_stream_wide    (t4_stream_wide),
    .t4_offset_wide    (t4_offset_wide)
  );

  // lookup
  logic        r6_frame;
  logic        r6_inject;
  logic        r6_return;
  logic        r6_read;
  logic        r6_write;
  logic        r6_add;
  logic        r6_sweep;
  logic [2:0]  r6_table;
  logic [8:0]  r6_context;
  logic [8:0]  r6_slot;
  logic        r6_hit;
  logic        r6_context_access;
  logic        r6_connection_access;
  logic        tag_done;
  logic        tag_load;
  logic [31:0] tag_word;

  sra_lookup u_lookup (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .issue_cycle          (issue_cycle),
    .t4_frame             (t4_frame),
    .t4_inject            (t4_inject),
    .t4_return            (t4_return),
    .t4_read              (t4_read),
    .t4_write             (t4_write),
    .t4_add               (t4_add),
    .t4_sweep             (t4_sweep),
    .t4_table             (t4_table),
    .t4_way               (t4_way),
    .t4_set               (t4_set),
    .t4_stream            (t4_stream),
    .t4_slot              (t4_slot),
    .t4_context           (t4_context),
    .t4_stream_wide       (t4_stream_wide),
    .t4_offset_wide       (t4_offset_wide),
    .table_word           (table_data[31:0]),
    .r6_frame             (r6_frame),
    .r6_inject            (r6_inject),
    .r6_return            (r6_return),
    .r6_read              (r6_read),
    .r6_write             (r6_write),
    .r6_add               (r6_add),
    .r6_sweep             (r6_sweep),
    .r6_table             (r6_table),
    .r6_context           (r6_context),
    .r6_slot              (r6_slot),
    .r6_hit               (r6_hit),
    .r6_context_access    (r6_context_access),
    .r6_connection_access (r6_connection_access),
    .tag_done             (tag_done),
    .tag_load             (tag_load),
    .tag_word             (tag_word)
  );

  // state memories and forward
  logic [127:0] m7_state;
  logic [255:0] m7_ranges;
  logic [127:0] m7_connection;
  logic [127:0] w9_state;
  logic [255:0] w9_ranges;
  logic [127:0] w9_connection;
  logic         w9_write_state;
  logic         w9_write_ranges;
  logic         w9_write_connection;

  sra_state u_state (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .issue_cycle          (issue_cycle),
    .r6_sweep             (r6_sweep),
    .r6_context_access    (r6_context_access),
    .r6_connection_access (r6_connection_access),
    .r6_context           (r6_context),
    .r6_slot              (r6_slot),
    .m7_state             (m7_state),
    .m7_ranges            (m7_ranges),
    .m7_connection        (m7_connection),
    .w9_state             (w9_state),
    .w9_ranges            (w9_ranges),
    .w9_connection        (w9_connection),
    .w9_write_state       (w9_write_state),
    .w9_write_ranges      (w9_write_ranges),
    .w9_write_connection  (w9_write_connection)
  );

  // merge
  logic         push_release;
  logic [127:0] push_release_descriptor;
  logic         push_slow;
  logic [127:0] push_slow_descriptor;
  logic         push_event;
  logic [31:0]  push_event_data;
  logic [1:0]   push_update_count;
  logic [63:0]  push_update_data0;
  logic [63:0]  push_update_data1;
  logic         unreserve_release;
  logic         unreserve_slow;
  logic         unreserve_event;
  logic [1:0]   unreserve_updates;

  sra_merge #(
    .RANGES (RANGES)
  ) u_merge (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .issue_cycle             (issue_cycle),
    .t4_frame                (t4_frame),
    .t4_return               (t4_return),
    .t4_descriptor           (t4_descriptor),
    .t4_end                  (t4_end),
    .t4_stream_wide          (t4_stream_wide),
    .t4_offset_wide          (t4_offset_wide),
    .r6_frame                (r6_frame),
    .r6_inject               (r6_inject),
    .r6_return               (r6_return),
    .r6_read                 (r6_read),
    .r6_write                (r6_write),
    .r6_add                  (r6_add),
    .r6_sweep                (r6_sweep),
    .r6_table                (r6_table),
    .r6_context              (r6_context),
    .r6_slot                 (r6_slot),
    .r6_hit                  (r6_hit),
    .m7_state                (m7_state),
    .m7_ranges               (m7_ranges),
    .m7_connection           (m7_connection),
    .w9_state                (w9_state),
    .w9_ranges               (w9_ranges),
    .w9_connection           (w9_connection),
    .w9_write_state          (w9_write_state),
    .w9_write_ranges         (w9_write_ranges),
    .w9_write_connection     (w9_write_connection),
    .table_data              (table_data),
    .event_mask              (event_mask),
    .tag_done                (tag_done),
    .tag_load                (tag_load),
    .tag_word                (tag_word),
    .push_release            (push_release),
    .push_release_descriptor (push_release_descriptor),
    .push_slow               (push_slow),
    .push_slow_descriptor    (push_slow_descriptor),
    .push_event              (push_event),
    .push_event_data         (push_event_data),
    .push_update_count       (push_update_count),
    .push_update_data0       (push_update_data0),
    .push_update_data1       (push_update_data1),
    .unreserve_release       (unreserve_release),
    .unreserve_slow          (unreserve_slow),
    .unreserve_event         (unreserve_event),
    .unreserve_updates       (unreserve_updates),
    .table_done              (table_done),
    .table_done_status       (table_done_status),
    .table_done_load         (table_done_load),
    .table_done_data         (table_done_data),
    .event_raised            (event_raised)
  );

  // output queues
  sra_release u_release (
    .clk                     (clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .rel_ready               (rel_ready),
    .wup_ready               (wup_ready),
    .slow_ready              (slow_ready),
    .evt_ready               (evt_ready),
    .rel_valid               (rel_valid),
    .rel_desc                (rel_desc),
    .wup_valid               (wup_valid),
    .wup_data                (wup_data),
    .slow_valid              (slow_valid),
    .slow_desc               (slow_desc),
    .evt_valid               (evt_valid),
    .evt_data                (evt_data),
    .reserve_release         (reserve_release),
    .reserve_slow            (reserve_slow),
    .reserve_event           (reserve_event),
    .reserve_updates         (reserve_updates),
    .unreserve_release       (unreserve_release),
    .unreserve_slow          (unreserve_slow),
    .unreserve_event         (unreserve_event),
    .unreserve_updates       (unreserve_updates),
    .push_release            (push_release),
    .push_release_descriptor (push_release_descriptor),
    .push_slow               (push_slow),
    .push_slow_descriptor    (push_slow_descriptor),
    .push_event              (push_event),
    .push_event_data         (push_event_data),
    .push_update_count       (push_update_count),
    .push_update_data0       (push_update_data0),
    .push_update_data1       (push_update_data1),
    .release_credits         (release_credits),
    .slow_credits            (slow_credits),
    .event_credits           (event_credits),
    .update_credits          (update_credits),
    .release_sent            (release_sent),
    .duplicate_sent          (duplicate_sent),
    .slow_sent               (slow_sent),
    .update_sent             (update_sent)
  );

endmodule

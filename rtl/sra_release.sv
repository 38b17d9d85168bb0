module sra_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rel_ready,
  input  logic         wup_ready,
  input  logic         slow_ready,
  input  logic         evt_ready,
  output logic         rel_valid,
  output logic [127:0] rel_desc,
  output logic         wup_valid,
  output logic [63:0]  wup_data,
  output logic         slow_valid,
  output logic [127:0] slow_desc,
  output logic         evt_valid,
  output logic [31:0]  evt_data,

  input  logic         reserve_release,
  input  logic         reserve_slow,
  input  logic         reserve_event,
  input  logic [1:0]   reserve_updates,
  input  logic         unreserve_release,
  input  logic         unreserve_slow,
  input  logic         unreserve_event,
  input  logic [1:0]   unreserve_updates,

  input  logic         push_release,
  input  logic [127:0] push_release_descriptor,
  input  logic         push_slow,
  input  logic [127:0] push_slow_descriptor,
  input  logic         push_event,
  input  logic [31:0]  push_event_data,
  input  logic [1:0]   push_update_count,
  input  logic [63:0]  push_update_data0,
  input  logic [63:0]  push_update_data1,

  output logic [4:0]   release_credits,
  output logic [4:0]   slow_credits,
  output logic [4:0]   event_credits,
  output logic [4:0]   update_credits,
  output logic         release_sent,
  output logic         duplicate_sent,
  output logic         slow_sent,
  output logic         update_sent
);

  localparam int DUPLICATE_BIT = 126;

  logic duplicate_transfer;

  sra_queue #(
    .WIDTH (128)
  ) u_release_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve_count   ({1'b0, reserve_release}),
    .unreserve_count ({1'b0, unreserve_release}),
    .push_count      ({1'b0, push_release}),
    .push_data0      (push_release_descriptor),
    .push_data1      ('0),
    .out_ready       (rel_ready),
    .out_valid       (rel_valid),
    .out_data        (rel_desc),
    .credits         (release_credits),
    .sent            (release_sent)
  );

  sra_queue #(
    .WIDTH (128)
  ) u_slow_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve_count   ({1'b0, reserve_slow}),
    .unreserve_count ({1'b0, unreserve_slow}),
    .push_count      ({1'b0, push_slow}),
    .push_data0      (push_slow_descriptor),
    .push_data1      ('0),
    .out_ready       (slow_ready),
    .out_valid       (slow_valid),
    .out_data        (slow_desc),
    .credits         (slow_credits),
    .sent            (slow_sent)
  );

  // two updates per host return stay reserved for about ten cycles, so full
  // rate needs more than eight entries here
  sra_queue #(
    .WIDTH   (64),
    .ENTRIES (16)
  ) u_update_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve_count   (reserve_updates),
    .unreserve_count (unreserve_updates),
    .push_count      (push_update_count),
    .push_data0      (push_update_data0),
    .push_data1      (push_update_data1),
    .out_ready       (wup_ready),
    .out_valid       (wup_valid),
    .out_data        (wup_data),
    .credits         (update_credits),
    .sent            (update_sent)
  );

  sra_queue #(
    .WIDTH (32)
  ) u_event_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve_count   ({1'b0, reserve_event}),
    .unreserve_count ({1'b0, unreserve_event}),
    .push_count      ({1'b0, push_event}),
    .push_data0      (push_event_data),
    .push_data1      ('0),
    .out_ready       (evt_ready),
    .out_valid       (evt_valid),
    .out_data        (evt_data),
    .credits         (event_credits),
    .sent            ()
  );

  // duplicate counter pulse, registered like the others
  assign duplicate_transfer = rel_valid && rel_ready && rel_desc[DUPLICATE_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_sent <= 1'b0;
    end
    else begin
      duplicate_sent <= duplicate_transfer;
    end
  end

endmodule

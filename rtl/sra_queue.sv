module sra_queue #(
  parameter int WIDTH = 128,
  parameter int ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       reserve_count,
  input  logic [1:0]       unreserve_count,
  input  logic [1:0]       push_count,
  input  logic [WIDTH-1:0] push_data0,
  input  logic [WIDTH-1:0] push_data1,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [4:0]       credits,
  output logic             sent
);

  // stored entries behind the output register
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam logic [4:0] CAPACITY = 5'(ENTRIES + 1);

  logic [WIDTH-1:0]        storage [ENTRIES];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   stored;

  logic             have_data;
  logic             load;
  logic             pop;
  logic [POINTER_BITS-1:0] tail_next_entry;
  logic [POINTER_BITS:0]   stored_after_push;
  logic [4:0]       credits_base;
  logic [WIDTH-1:0] load_data;

  // pushes always enter storage at the tail; when storage is empty the first one
  // also goes straight to the output register, and the head then steps over it
  assign have_data = stored != '0 || push_count != 2'd0;
  assign load = !out_valid || out_ready;
  assign pop = out_valid && out_ready;
  assign tail_next_entry = tail + 1'b1;
  assign stored_after_push = stored + (POINTER_BITS + 1)'(push_count);
  assign credits_base = credits - {3'b000, reserve_count} + {3'b000, unreserve_count};
  assign load_data = stored != '0 ? storage[head] : push_data0;

  // storage entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = (push_count != 2'd0 && tail == POINTER_BITS'(entry)) || (push_count == 2'd2 && tail_next_entry == POINTER_BITS'(entry));

    sra_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= tail == POINTER_BITS'(entry) ? push_data0 : push_data1;
    end

    assign storage[entry] = entry_data;
  end

  // output register
  logic output_clock;

  sra_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && have_data),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= load_data;
  end

  // pointers, valid and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      out_valid <= 1'b0;
      credits <= CAPACITY;
      sent <= 1'b0;
    end
    else begin
      tail <= tail + POINTER_BITS'(push_count);
      if (load && have_data) begin
        head <= head + 1'b1;
        stored <= stored_after_push - 1'b1;
      end
      else begin
        stored <= stored_after_push;
      end
      if (load) begin
        out_valid <= have_data;
      end
      credits <= pop ? credits_base + 5'd1 : credits_base;
      sent <= pop;
    end
  end

  // A random start can leave the synchronized reset high before it has acted. The check therefore
  // starts two edges after the reset is seen high, and $past before the first edge reads low.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n, 2) |-> stored_after_push <= (POINTER_BITS + 1)'(ENTRIES))
    else $error("push without a reserved entry");

endmodule

module sra_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [127:0] frm_desc,
  input  logic         hret_valid,
  output logic         hret_ready,
  input  logic [63:0]  hret_data,

  output logic         frame_available,
  input  logic         frame_take,
  output logic [127:0] frame_descriptor,
  output logic         return_available,
  input  logic         return_take,
  output logic [63:0]  return_data,
  output logic         frame_accepted,
  output logic         return_accepted
);

  localparam logic [7:0] FIFO_LAST = 8'd127;

  // frame input register
  logic         frame_transfer;
  logic         input_valid;
  logic [127:0] input_descriptor;
  logic         input_clock;

  assign frame_transfer = frm_valid && frm_ready;

  sra_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (frame_transfer),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_descriptor <= frm_desc;
  end

  // intake fifo
  // The input register is written into the fifo in cycle 0, so a frame that finds
  // the fifo empty can be taken in cycle 1 and read out in cycle 2 without a bypass.
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic [7:0]   pending;
  logic         frame_room;

  assign frame_available = stored != 8'd0;
  assign pending = stored + {7'd0, input_valid};
  assign frame_accepted = input_valid;

  sram_2p_128x64 u_fifo_low (
    .clk           (clk),
    .write         (input_valid),
    .write_address (write_pointer),
    .write_data    (input_descriptor[63:0]),
    .read          (frame_available),
    .read_address  (read_pointer),
    .read_data     (frame_descriptor[63:0])
  );

  sram_2p_128x64 u_fifo_high (
    .clk           (clk),
    .write         (input_valid),
    .write_address (write_pointer),
    .write_data    (input_descriptor[127:64]),
    .read          (frame_available),
    .read_address  (read_pointer),
    .read_data     (frame_descriptor[127:64])
  );

  // Ready is registered, so it may only rise if the fifo still has an entry for a
  // frame that is transferred in the same cycle; every accepted frame counts in pending.
  always_comb begin
    if (frame_take && !frame_transfer) begin
      frame_room = 1'b1;
    end
    else if (frame_transfer && !frame_take) begin
      frame_room = pending < FIFO_LAST;
    end
    else begin
      frame_room = pending <= FIFO_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      frm_ready <= 1'b0;
    end
    else begin
      input_valid <= frame_transfer;
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (frame_take) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, input_valid} - {7'd0, frame_take};
      frm_ready <= core_ready && frame_room;
    end
  end

  // host return buffer, two entries
  logic        return_transfer;
  logic        return_write_pointer;
  logic        return_read_pointer;
  logic [1:0]  return_count;
  logic [1:0]  return_count_next;
  logic [63:0] return_entry [2];

  assign return_transfer = hret_valid && hret_ready;
  assign return_available = return_count != 2'd0;
  assign return_data = return_entry[return_read_pointer];
  assign return_count_next = return_count + {1'b0, return_transfer} - {1'b0, return_take};

  for (genvar entry = 0; entry < 2; entry++) begin : g_return_entry
    logic        entry_clock;
    logic [63:0] entry_data;

    sra_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_transfer && return_write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= hret_data;
    end

    assign return_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write_pointer <= 1'b0;
      return_read_pointer <= 1'b0;
      return_count <= '0;
      hret_ready <= 1'b0;
      return_accepted <= 1'b0;
    end
    else begin
      if (return_transfer) begin
        return_write_pointer <= !return_write_pointer;
      end
      if (return_take) begin
        return_read_pointer <= !return_read_pointer;
      end
      return_count <= return_count_next;
      hret_ready <= core_ready && return_count_next <= 2'd1;
      return_accepted <= return_transfer;
    end
  end

endmodule

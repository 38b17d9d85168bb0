module sra_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         register_request,
  input  logic         register_write,
  input  logic [11:0]  register_address,
  input  logic [31:0]  register_write_data,
  output logic         register_response,
  output logic [1:0]   register_status,
  output logic [31:0]  register_read_data,

  output logic         table_request,
  input  logic         table_take,
  output logic [3:0]   table_operation,
  output logic [3:0]   table_select,
  output logic [8:0]   table_index,
  output logic [255:0] table_data,
  input  logic         table_done,
  input  logic [1:0]   table_done_status,
  input  logic         table_done_load,
  input  logic [255:0] table_done_data,

  input  logic         frame_accepted,
  input  logic         return_accepted,
  input  logic         release_sent,
  input  logic         duplicate_sent,
  input  logic         slow_sent,
  input  logic         update_sent,
  input  logic         event_raised,
  output logic [15:0]  event_mask
);

  localparam logic [31:0] IDENTITY = sra_stepping_pkg::IDENTITY;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h002;
  localparam logic [11:0] ADDRESS_EVENT_MASK = 12'h003;
  localparam logic [7:0]  PAGE_DATA = 8'h01;
  localparam logic [7:0]  PAGE_COUNTERS = 8'h02;

  localparam int COUNTERS = 7;
  localparam int FRAMES = 0;
  localparam int RELEASES = 1;
  localparam int DUPLICATES = 2;
  localparam int SLOW = 3;
  localparam int EVENTS = 4;
  localparam int RETURNS = 5;
  localparam int UPDATES = 6;

  logic        running;
  logic [1:0]  last_status;
  logic [7:0]  operations_started;
  logic [31:0] staging [8];
  logic [31:0] counter [COUNTERS];

  // address decode
  logic        is_data;
  logic        is_counter;
  logic        is_command;
  logic        is_event_mask;
  logic        is_read_only;
  logic        is_known;
  logic [2:0]  data_word;
  logic [2:0]  counter_index;
  logic        command_valid;

  assign is_data = register_address[11:4] == PAGE_DATA && !register_address[3];
  assign is_counter = register_address[11:4] == PAGE_COUNTERS && register_address[3:0] < 4'(COUNTERS);
  assign is_command = register_address == ADDRESS_COMMAND;
  assign is_event_mask = register_address == ADDRESS_EVENT_MASK;
  assign is_read_only = register_address == ADDRESS_ID || register_address == ADDRESS_STATUS || is_counter;
  assign is_known = is_read_only || is_command || is_event_mask || is_data;
  assign data_word = register_address[2:0];
  assign counter_index = register_address[2:0];
  assign command_valid = register_write_data[3:0] <= 4'd3 && register_write_data[7:4] <= 4'd3;

  // access outcome
  logic [1:0]  access_status;
  logic [31:0] access_data;
  logic        write_command;
  logic        write_event_mask;
  logic        write_data;

  always_comb begin
    if (!core_ready) begin
      access_status = STATUS_BUSY;
    end
    else if (!is_known || (register_write && is_read_only)) begin
      access_status = STATUS_ERROR;
    end
    else if (register_write && running && (is_command || is_data)) begin
      access_status = STATUS_BUSY;
    end
    else if (register_write && is_command && !command_valid) begin
      access_status = STATUS_ERROR;
    end
    else begin
      access_status = STATUS_OK;
    end
  end

  assign write_command = register_request && register_write && is_command && access_status == STATUS_OK;
  assign write_event_mask = register_request && register_write && is_event_mask && access_status == STATUS_OK;
  assign write_data = register_request && register_write && is_data && access_status == STATUS_OK;

  always_comb begin
    access_data = '0;
    if (register_address == ADDRESS_ID) begin
      access_data = IDENTITY;
    end
    if (register_address == ADDRESS_STATUS) begin
      access_data = {16'd0, operations_started, 5'd0, last_status, running};
    end
    if (is_command) begin
      access_data = {15'd0, table_index, table_select, table_operation};
    end
    if (is_event_mask) begin
      access_data = {16'd0, event_mask};
    end
    if (is_data) begin
      access_data = staging[data_word];
    end
    if (is_counter) begin
      access_data = counter[counter_index];
    end
  end

  // response, one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_response <= 1'b0;
    end
    else begin
      register_response <= register_request;
    end
  end

  always_ff @(posedge clk) begin
    if (register_request) begin
      register_status <= access_status;
      if (register_write) begin
        register_read_data <= register_write_data;
      end
      else if (access_status == STATUS_OK) begin
        register_read_data <= access_data;
      end
      else begin
        register_read_data <= '0;
      end
    end
  end

  // command and table operation handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      table_request <= 1'b0;
      last_status <= STATUS_OK;
      operations_started <= '0;
      table_operation <= '0;
      table_select <= '0;
      table_index <= '0;
      event_mask <= '0;
    end
    else begin
      if (write_command) begin
        running <= 1'b1;
        table_request <= 1'b1;
        operations_started <= operations_started + 8'd1;
      end
      else if (table_take) begin
        table_request <= 1'b0;
      end
      if (table_done) begin
        running <= 1'b0;
        last_status <= table_done_status;
      end

      // an unknown operation or table finishes at once
      if (register_request && register_write && is_command && access_status == STATUS_ERROR) begin
        last_status <= STATUS_ERROR;
      end

      if (write_command) begin
        table_operation <= register_write_data[3:0];
        table_select <= register_write_data[7:4];
        table_index <= register_write_data[16:8];
      end
      if (write_event_mask) begin
        event_mask <= register_write_data[15:0];
      end
    end
  end

  // staging word, gated by word
  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic        word_enable;
    logic        word_clock;
    logic [31:0] word_data;

    assign word_enable = !rst_n || table_done_load || (write_data && data_word == 3'(word));

    sra_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word_data <= '0;
      end
      else if (table_done_load) begin
        word_data <= table_done_data[32*word +: 32];
      end
      else begin
        word_data <= register_write_data;
      end
    end

    assign staging[word] = word_data;
    assign table_data[32*word +: 32] = word_data;
  end

  // counters
  logic [COUNTERS-1:0] counter_step;

  assign counter_step[FRAMES] = frame_accepted;
  assign counter_step[RELEASES] = release_sent;
  assign counter_step[DUPLICATES] = duplicate_sent;
  assign counter_step[SLOW] = slow_sent;
  assign counter_step[EVENTS] = event_raised;
  assign counter_step[RETURNS] = return_accepted;
  assign counter_step[UPDATES] = update_sent;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end
      else if (counter_step[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

endmodule

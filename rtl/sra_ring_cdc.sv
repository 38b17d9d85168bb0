module sra_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_read_data,
  output logic        core_ready_ring,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        register_request,
  output logic        register_write,
  output logic [11:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_response,
  input  logic [1:0]  register_status,
  input  logic [31:0] register_read_data
);

  // ring side
  logic acknowledge_core;

  sra_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_core),
    .data_out (acknowledge)
  );

  sra_sync u_core_ready_sync (
    .clk      (ring_clk),
    .data_in  (core_ready),
    .data_out (core_ready_ring)
  );

  // clk side
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   request_core;
  logic   armed;
  logic   request_dropped;

  sra_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  // A request is taken only after it has been seen low since reset, so a request
  // that was already high when the clk side left reset is never half copied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      request_dropped <= 1'b0;
      register_request <= 1'b0;
      acknowledge_core <= 1'b0;
    end
    else begin
      register_request <= 1'b0;
      if (!request_core) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_core && armed) begin
            register_request <= 1'b1;
            request_dropped <= 1'b0;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!request_core) begin
            request_dropped <= 1'b1;
          end
          if (register_response) begin
            if (request_core && !request_dropped) begin
              acknowledge_core <= 1'b1;
              state <= ACKNOWLEDGED;
            end
            else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge_core <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command copy and held response
  always_ff @(posedge clk) begin
    if (state == IDLE && request_core && armed) begin
      register_write <= request_write;
      register_address <= request_address;
      register_write_data <= request_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && register_response) begin
      response_status <= register_status;
      response_read_data <= register_read_data;
    end
  end

endmodule

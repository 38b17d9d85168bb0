module sra_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_read_data,
  input  logic        core_ready_ring
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam int RESPONSE_BIT = 7;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [2:0]  byte_index;
  logic [2:0]  send_index;
  logic [3:0]  address_high;
  logic [1:0]  status;

  // receive position, a gap restarts the packet
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      byte_index <= '0;
    end
    else if (ring_in_valid) begin
      byte_index <= byte_index + 3'd1;
    end
    else begin
      byte_index <= '0;
    end
  end

  // Forwarding takes two cycles: the hops byte can only leave once the command
  // byte behind it tells a response, which passes unchanged, from a request.
  logic       stage_valid;
  logic       stage_first;
  logic       stage_forward;
  logic [7:0] stage_byte;
  logic       packet_forward;
  logic       packet_take;
  logic       header_complete;
  logic       header_response;
  logic       header_forward;
  logic       header_take;
  logic       forward_valid;
  logic [7:0] forward_byte;

  assign header_complete = stage_valid && stage_first && ring_in_valid && byte_index == 3'd1;
  assign header_response = ring_in_data[RESPONSE_BIT];
  assign header_forward = header_complete && (header_response || stage_byte != 8'd0);
  assign header_take = header_complete && !header_response && stage_byte == 8'd0 && state == IDLE;
  assign forward_valid = stage_first ? header_forward : stage_valid && stage_forward;
  assign forward_byte = stage_first && !header_response ? stage_byte - 8'd1 : stage_byte;

  always_ff @(posedge ring_clk) begin
    stage_byte <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_forward <= 1'b0;
      packet_forward <= 1'b0;
      packet_take <= 1'b0;
    end
    else begin
      stage_valid <= ring_in_valid;
      stage_first <= ring_in_valid && byte_index == 3'd0;
      if (header_complete) begin
        stage_forward <= header_forward;
        packet_forward <= header_forward;
        packet_take <= header_take;
      end
      else if (!ring_in_valid || byte_index == 3'd0) begin
        stage_forward <= 1'b0;
        packet_forward <= 1'b0;
        packet_take <= 1'b0;
      end
      else begin
        stage_forward <= packet_forward;
      end
    end
  end

  // command registers, written only while the request is low and never reset
  always_ff @(posedge ring_clk) begin
    if (header_take) begin
      request_write <= ring_in_data[0];
    end
    if (packet_take && ring_in_valid && byte_index == 3'd2) begin
      address_high <= ring_in_data[7:4];
      request_address[11:8] <= ring_in_data[3:0];
    end
    if (packet_take && ring_in_valid && byte_index == 3'd3) begin
      request_address[7:0] <= ring_in_data;
    end
    if (packet_take && ring_in_valid && byte_index >= 3'd4) begin
      request_write_data <= {request_write_data[23:0], ring_in_data};
    end

    // the data register carries the response
    if (state == PENDING && !request_write && (address_high != 4'd0 || !core_ready_ring)) begin
      request_write_data <= '0;
    end
    if (state == WAIT && !request_write && !core_ready_ring) begin
      request_write_data <= '0;
    end
    if (state == WAIT && !request_write && core_ready_ring && acknowledge) begin
      request_write_data <= response_read_data;
    end
  end

  // access through the crossing
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      send_index <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (packet_take && ring_in_valid && byte_index == 3'd7) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (address_high != 4'd0) begin
            status <= STATUS_ERROR;
            state <= RESPOND;
          end
          else if (!core_ready_ring) begin
            status <= STATUS_BUSY;
            state <= RESPOND;
          end
          else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready_ring) begin
            request <= 1'b0;
            status <= STATUS_BUSY;
            state <= RESPOND;
          end
          else if (acknowledge) begin
            request <= 1'b0;
            status <= response_status;
            state <= RESPOND;
          end
        end
        default: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response bytes
  logic [7:0] response_byte;

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'd0;
      3'd1: response_byte = {1'b1, status, 4'd0, request_write};
      3'd2: response_byte = {address_high, request_address[11:8]};
      3'd3: response_byte = request_address[7:0];
      3'd4: response_byte = request_write_data[31:24];
      3'd5: response_byte = request_write_data[23:16];
      3'd6: response_byte = request_write_data[15:8];
      default: response_byte = request_write_data[7:0];
    endcase
  end

  // ring output register, the response takes precedence
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end
    else begin
      ring_out_valid <= state == RESPOND || forward_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= state == RESPOND ? response_byte : forward_byte;
  end

endmodule

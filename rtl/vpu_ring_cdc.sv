// Register access crossing

module vpu_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [3:0]  start_reg,
  input  logic [31:0] start_data,
  output logic        idle,
  output logic        done,
  output logic        done_err,
  output logic [31:0] done_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_core_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_reg,
  output logic [31:0] req_data,
  input  logic        resp_valid,
  input  logic        resp_err,
  input  logic [31:0] resp_data
);

  // Both halves wait while either reset is asserted
  logic ring_side_rst_n;
  logic core_side_rst_n;

  assign ring_side_rst_n = ring_rst_n && core_rst_ring_n;
  assign core_side_rst_n = core_rst_n && ring_rst_core_n;

  // Raise and drop the request
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        request_write;
  logic [3:0]  request_reg;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        acknowledge;
  logic        answer_err;
  logic [31:0] answer_data;

  vpu_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (start && !ack_seen) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (ack_seen) begin
            request <= 1'b0;
            done <= 1'b1;
            ring_state <= RING_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request words while the request is up
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && start && !ack_seen) begin
      request_write <= start_write;
      request_reg <= start_reg;
      request_data <= start_data;
    end
  end

  // Sample the answer, which is still while the acknowledge is up
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && ack_seen) begin
      done_err <= answer_err;
      done_data <= answer_data;
    end
  end

  // An acknowledge still up after a reset of this half belongs to the
  // request before it, so a new request waits until it has fallen
  assign idle = ring_state == RING_IDLE && !ack_seen;

  // Perform and acknowledge
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        armed;

  vpu_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request that is already up when this half leaves reset may have been
  // performed before the reset, because a short reset can pass the ring
  // half unseen. It is not performed again. If it was answered, the same
  // answer is acknowledged again, and otherwise it is refused with an error.
  logic answered;
  logic old_request;
  logic answer_load;

  assign old_request = core_state == CORE_IDLE && request_seen && !armed;
  assign answer_load = core_side_rst_n && !answered
                     && (old_request || (core_state == CORE_ACCESS && resp_valid));

  // Keep the answer of a request until the request falls, through a reset of
  // either half, because the ring half may sample it at any ring_clk edge
  // until then. The flag clears while no request is seen, so it needs no reset.
  always_ff @(posedge clk) begin
    answered <= request_seen && (answered || answer_load);
  end

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
      armed <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && armed) begin
            req_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end else if (old_request) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        CORE_ACCESS: begin
          if (resp_valid) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_err <= old_request || resp_err;
      answer_data <= old_request ? 32'h0 : resp_data;
    end
  end

  // Pass the request words, read only after the synchronized request
  assign req_write = request_write;
  assign req_reg = request_reg;
  assign req_data = request_data;

endmodule

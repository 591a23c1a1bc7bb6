// Register ring node

module vpu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_core_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_frame,
  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_reg,
  output logic [31:0] req_data,
  input  logic        resp_valid,
  input  logic        resp_err,
  input  logic [31:0] resp_data
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_HOLD,
    NODE_ACCESS,
    NODE_SEND
  } node_state_t;

  node_state_t node_state;
  logic [47:0] frame;
  logic        in_ready;
  logic        out_valid;
  logic        taken;

  // Port handshakes
  assign ring_in_ready = in_ready;
  assign ring_out_valid = out_valid;
  assign taken = ring_in_valid && in_ready;

  // Split the frame
  logic [7:0]  frame_hop;
  logic        frame_response;
  logic        frame_write;
  logic [3:0]  frame_reg;
  logic [31:0] frame_data;
  logic        frame_local;

  assign frame_hop = frame[47:40];
  assign frame_response = frame[39];
  assign frame_write = frame[38];
  assign frame_reg = frame[35:32];
  assign frame_data = frame[31:0];
  assign frame_local = !frame_response && frame_hop == 8'h00;

  // Cross to the core registers
  logic        access_start;
  logic        access_idle;
  logic        access_done;
  logic        access_err;
  logic [31:0] access_data;

  assign access_start = node_state == NODE_HOLD && frame_local && core_rst_ring_n && access_idle;

  vpu_ring_cdc u_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_ring_n (core_rst_ring_n),
    .start           (access_start),
    .start_write     (frame_write),
    .start_reg       (frame_reg),
    .start_data      (frame_data),
    .idle            (access_idle),
    .done            (access_done),
    .done_err        (access_err),
    .done_data       (access_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_reg         (req_reg),
    .req_data        (req_data),
    .resp_valid      (resp_valid),
    .resp_err        (resp_err),
    .resp_data       (resp_data)
  );

  // Build responses
  logic [47:0] refusal;
  logic [47:0] answer;

  assign refusal = {8'h00, 1'b1, frame_write, 1'b1, 1'b0, frame_reg, 32'h0};
  assign answer = {8'h00, 1'b1, frame_write, access_err, 1'b0, frame_reg, frame_write ? 32'h0 : access_data};

  // Take one frame at a time
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          in_ready <= 1'b1;
          if (taken) begin
            in_ready <= 1'b0;
            node_state <= NODE_HOLD;
          end
        end
        NODE_HOLD: begin
          if (!frame_local || !core_rst_ring_n) begin
            out_valid <= 1'b1;
            node_state <= NODE_SEND;
          end else if (access_idle) begin
            node_state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (access_done || !core_rst_ring_n) begin
            out_valid <= 1'b1;
            node_state <= NODE_SEND;
          end
        end
        default: begin
          if (ring_out_ready) begin
            out_valid <= 1'b0;
            in_ready <= 1'b1;
            node_state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_IDLE && taken) begin
      frame <= ring_in_frame;
    end
  end

  // Forwarded requests lose one hop, responses pass unchanged
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_HOLD && frame_response) begin
      ring_out_frame <= frame;
    end else if (node_state == NODE_HOLD && !frame_local) begin
      ring_out_frame <= {frame_hop - 8'h01, frame[39:0]};
    end else if (node_state == NODE_HOLD && !core_rst_ring_n) begin
      ring_out_frame <= refusal;
    end else if (node_state == NODE_ACCESS && access_done) begin
      ring_out_frame <= answer;
    end else if (node_state == NODE_ACCESS && !core_rst_ring_n) begin
      ring_out_frame <= refusal;
    end
  end

endmodule

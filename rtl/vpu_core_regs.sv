// Core registers on the ring

module vpu_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [3:0]  req_reg,
  input  logic [31:0] req_data,
  output logic        resp_valid,
  output logic        resp_err,
  output logic [31:0] resp_data,
  output logic [1:0]  thread_enable,
  input  logic [1:0]  thread_busy,
  input  logic        load_busy,
  input  logic        store_busy,
  input  logic        fma_issue,
  input  logic [1:0]  illegal
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_FMA_COUNT = 4'd3;
  localparam logic [3:0] REG_SCRATCH = 4'd4;
  localparam logic [3:0] REG_ERROR = 4'd5;
  localparam logic [3:0] REG_CYCLE_SNAP = 4'd6;
  localparam logic [31:0] BLOCK_ID = 32'h56505530;

  logic [1:0]  control;
  logic [31:0] scratch;
  logic [1:0]  error;
  logic [31:0] fma_count;
  logic [31:0] cycle_count;
  logic [31:0] cycle_snap;

  // Decode the access
  logic writable;
  logic known;
  logic write_ok;
  logic [31:0] read_value;

  assign writable = req_reg == REG_CONTROL || req_reg == REG_SCRATCH || req_reg == REG_ERROR;
  assign known = req_reg <= REG_CYCLE_SNAP;
  assign write_ok = req_valid && req_write && writable;

  always_comb begin
    case (req_reg)
      REG_ID: read_value = BLOCK_ID;
      REG_CONTROL: read_value = {30'h0, control};
      REG_STATUS: read_value = {28'h0, store_busy, load_busy, thread_busy};
      REG_FMA_COUNT: read_value = fma_count;
      REG_SCRATCH: read_value = scratch;
      REG_ERROR: read_value = {30'h0, error};
      REG_CYCLE_SNAP: read_value = cycle_snap;
      default: read_value = 32'h0;
    endcase
  end

  // Answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= req_valid;
    end
  end

  logic response_clk;

  vpu_clock_gate u_response_gate (
    .clk_in      (clk),
    .enable      (req_valid),
    .test_enable (test_enable),
    .clk_out     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_err <= req_write ? !writable : !known;
    resp_data <= req_write ? 32'h0 : read_value;
  end

  // Write CONTROL and SCRATCH
  logic write_clk;

  vpu_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (!rst_n || write_ok),
    .test_enable (test_enable),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      scratch <= 32'h0;
    end else if (write_ok && req_reg == REG_CONTROL) begin
      control <= req_data[1:0];
    end else if (write_ok && req_reg == REG_SCRATCH) begin
      scratch <= req_data;
    end
  end

  // A new illegal instruction wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 2'b00;
    end else if (write_ok && req_reg == REG_ERROR) begin
      error <= (error & ~req_data[1:0]) | illegal;
    end else begin
      error <= error | illegal;
    end
  end

  // Count FMAs and cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_count <= 32'h0;
      cycle_count <= 32'h0;
    end else begin
      fma_count <= fma_count + 32'(fma_issue);
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // Take the cycle count with each FMA_COUNT read
  logic snapshot;
  logic snap_clk;

  assign snapshot = req_valid && !req_write && req_reg == REG_FMA_COUNT;

  vpu_clock_gate u_snap_gate (
    .clk_in      (clk),
    .enable      (!rst_n || snapshot),
    .test_enable (test_enable),
    .clk_out     (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      cycle_snap <= 32'h0;
    end else begin
      cycle_snap <= cycle_count;
    end
  end

  assign thread_enable = control;

endmodule

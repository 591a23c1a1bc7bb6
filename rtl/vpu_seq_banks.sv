// Scratchpad bank reservations

module vpu_seq_banks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0][6:0] check_row,
  output logic [1:0]      row_pending,
  output logic [1:0]      read_taken,
  output logic [1:0]      merge_taken,
  output logic            store_pending,
  input  logic            stream_valid,
  input  logic [6:0]      stream_row,
  input  logic            store_valid,
  input  logic [6:0]      store_row,
  input  logic [7:0]      store_lanes,
  input  logic            store_merge,
  output logic [1:0]      cmd_valid,
  output logic [1:0]      cmd_write,
  output logic [1:0]      cmd_stream,
  output logic [1:0]      cmd_rmw,
  output logic [5:0]      cmd_index0,
  output logic [5:0]      cmd_index1,
  output logic [7:0]      cmd_lanes0,
  output logic [7:0]      cmd_lanes1
);

  // Stage k of the store pipe holds a VST decided k cycles ago. Its merge
  // read leaves stage 3 and its write leaves stage 6.
  logic [5:0]      stage_valid;
  logic [5:0][6:0] stage_row;
  logic [5:0][7:0] stage_lanes;
  logic [2:0]      stage_merge;

  // Bit i of a bank's word reserves the cycle i+1 cycles after the current one
  logic [1:0][5:0] reserved;

  logic [1:0]      take_write;
  logic [1:0]      take_merge;
  logic [1:0]      take_stream;
  logic [1:0][5:0] index;
  logic [1:0][7:0] lanes;

  // Shift the store pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], store_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_row   <= {stage_row[4:0], store_row};
    stage_lanes <= {stage_lanes[4:0], store_lanes};
    stage_merge <= {stage_merge[1:0], store_merge};
  end

  // Reserve the write cycle, and the whole read-to-write window of a merge
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       mine;
    logic [5:0] claim;

    assign mine  = store_valid & (store_row[0] == b[0]);
    assign claim = {mine, {3{mine & store_merge}}, 2'b00};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[b] <= '0;
      end else begin
        reserved[b] <= {1'b0, reserved[b][5:1]} | claim;
      end
    end

    assign read_taken[b]  = reserved[b][0];
    assign merge_taken[b] = |reserved[b][5:3];

    assign take_write[b]  = stage_valid[5] & (stage_row[5][0] == b[0]);
    assign take_merge[b]  = stage_valid[2] & stage_merge[2] & (stage_row[2][0] == b[0]);
    assign take_stream[b] = stream_valid & (stream_row[0] == b[0]);

    always_comb begin
      if (take_write[b]) begin
        index[b] = stage_row[5][6:1];
        lanes[b] = stage_lanes[5];
      end else if (take_merge[b]) begin
        index[b] = stage_row[2][6:1];
        lanes[b] = stage_lanes[2];
      end else begin
        index[b] = stream_row[6:1];
        lanes[b] = 8'hFF;
      end
    end

    // Register the bank command
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_valid[b]  <= 1'b0;
        cmd_write[b]  <= 1'b0;
        cmd_stream[b] <= 1'b0;
        cmd_rmw[b]    <= 1'b0;
      end else begin
        cmd_valid[b]  <= take_write[b] | take_merge[b] | take_stream[b];
        cmd_write[b]  <= take_write[b];
        cmd_stream[b] <= take_stream[b] & ~take_write[b] & ~take_merge[b];
        cmd_rmw[b]    <= take_merge[b] & ~take_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_index0 <= index[0];
    cmd_index1 <= index[1];
    cmd_lanes0 <= lanes[0];
    cmd_lanes1 <= lanes[1];
  end

  // Look for earlier writes to each thread's next row
  for (genvar t = 0; t < 2; t++) begin : g_row
    logic [5:0] hit;
    for (genvar k = 0; k < 6; k++) begin : g_stage
      assign hit[k] = stage_valid[k] & (stage_row[k] == check_row[t]);
    end
    assign row_pending[t] = |hit;
  end

  assign store_pending = |stage_valid;

endmodule

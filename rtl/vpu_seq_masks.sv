// Mask file and compare merge

module vpu_seq_masks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0][7:0] pm,
  input  logic [1:0][7:0] ma,
  input  logic [1:0][7:0] mb,
  input  logic [1:0][7:0] md,
  output logic [1:0][7:0] pm_value,
  output logic [1:0][7:0] ma_value,
  output logic [1:0][7:0] mb_value,
  output logic [1:0]      pm_busy,
  output logic [1:0]      ma_busy,
  output logic [1:0]      mb_busy,
  output logic [1:0]      md_busy,
  input  logic [1:0]      write_pending,
  input  logic [1:0]      set_valid,
  input  logic [1:0][7:0] set_value,
  input  logic [1:0]      mark_valid,
  input  logic            issue_cmp,
  input  logic            issue_thread,
  input  logic [7:0]      issue_md,
  input  logic [7:0]      issue_lanes,
  input  logic            cmp_valid,
  input  logic [7:0]      cmp_bits
);

  logic [1:0][7:0][7:0] mask;
  logic [1:0][7:0]      busy;

  logic [3:0]           wait_valid;
  logic [3:0]           wait_thread;
  logic [3:0][7:0]      wait_md;
  logic [3:0][7:0]      wait_lanes;

  logic                 merge_valid;
  logic                 merge_thread;
  logic [7:0]           merge_md;
  logic [7:0]           merge_lanes;
  logic [7:0]           merge_bits;
  logic [7:0]           merge_old;
  logic [7:0]           merge_value;

  // Read with one-hot indices
  for (genvar t = 0; t < 2; t++) begin : g_read
    always_comb begin
      pm_value[t] = '0;
      ma_value[t] = '0;
      mb_value[t] = '0;
      for (int m = 0; m < 8; m++) begin
        pm_value[t] = pm_value[t] | (mask[t][m] & {8{pm[t][m]}});
        ma_value[t] = ma_value[t] | (mask[t][m] & {8{ma[t][m]}});
        mb_value[t] = mb_value[t] | (mask[t][m] & {8{mb[t][m]}});
      end
    end

    assign pm_busy[t] = |(busy[t] & pm[t]);
    assign ma_busy[t] = |(busy[t] & ma[t]);
    assign mb_busy[t] = |(busy[t] & mb[t]);
    assign md_busy[t] = |(busy[t] & md[t]);
  end

  // Follow compares from the issue register to their result in cycle I+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid  <= '0;
      merge_valid <= 1'b0;
    end else begin
      wait_valid  <= {wait_valid[2:0], issue_cmp};
      merge_valid <= wait_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    wait_thread  <= {wait_thread[2:0], issue_thread};
    wait_md      <= {wait_md[2:0], issue_md};
    wait_lanes   <= {wait_lanes[2:0], issue_lanes};
    merge_thread <= wait_thread[3];
    merge_md     <= wait_md[3];
    merge_lanes  <= wait_lanes[3] & {8{cmp_valid}};
    merge_bits   <= cmp_bits;
  end

  // Keep the old bit in inactive lanes
  always_comb begin
    merge_old = '0;
    for (int m = 0; m < 8; m++) begin
      merge_old = merge_old | (mask[merge_thread][m] & {8{merge_md[m]}});
    end
  end

  assign merge_value = (merge_old & ~merge_lanes) | (merge_bits & merge_lanes);

  // Write the mask file. Each thread's gate opens while a mask instruction
  // or a compare waits at its head, rather than at its issue, so that the
  // issue decision stays off the clock gate.
  for (genvar t = 0; t < 2; t++) begin : g_write
    logic [7:0][7:0] thread_mask;
    logic [7:0]      thread_busy;
    logic            mask_clk;

    assign mask[t] = thread_mask;
    assign busy[t] = thread_busy;

    vpu_clock_gate u_mask_gate (
      .clk_in      (clk),
      .enable      (!rst_n | write_pending[t] | (merge_valid & (merge_thread == t[0]))),
      .test_enable (test_enable),
      .clk_out     (mask_clk)
    );

    for (genvar m = 0; m < 8; m++) begin : g_mask
      logic merge_here;

      assign merge_here = merge_valid & (merge_thread == t[0]) & merge_md[m];

      always_ff @(posedge mask_clk) begin
        if (!rst_n) begin
          thread_mask[m] <= 8'hFF;
          thread_busy[m] <= 1'b0;
        end else begin
          if (set_valid[t] & md[t][m]) begin
            thread_mask[m] <= set_value[t];
          end else if (merge_here) begin
            thread_mask[m] <= merge_value;
          end
          if (mark_valid[t] & md[t][m]) begin
            thread_busy[m] <= 1'b1;
          end else if (merge_here) begin
            thread_busy[m] <= 1'b0;
          end
        end
      end
    end
  end

endmodule

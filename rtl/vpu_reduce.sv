// Reduction tree and result port

module vpu_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        res_issue_valid,
  input  logic [1:0]  res_issue_kind,
  input  logic        res_issue_thread,
  input  logic [7:0]  res_issue_data,
  input  logic        red_valid,
  input  logic [31:0] red_data0,
  input  logic [31:0] red_data1,
  input  logic [31:0] red_data2,
  input  logic [31:0] red_data3,
  output logic        res_valid,
  output logic        res_thread,
  output logic [31:0] res_data,
  input  logic        res_ready,
  output logic        res_credit
);

  localparam logic [1:0] KIND_VREDF = 2'd0;
  localparam logic [1:0] KIND_VREDI = 2'd1;

  // Partials arrive eight cycles after issue; each adder level takes four
  localparam int ARRIVAL = 8;
  localparam int ADD_LATENCY = 4;
  localparam int LAST = ARRIVAL + 2 * ADD_LATENCY;

  // Keep one slot per result in issue order
  logic [1:0]  slot_kind [4];
  logic [3:0]  slot_thread;
  logic [31:0] slot_data [4];
  logic [1:0]  write_slot;
  logic [1:0]  arrive_slot;
  logic [1:0]  read_slot;

  // Follow each result through the tree
  logic [LAST:0] stage_valid;
  logic          partial_valid;
  logic          total_valid;

  assign partial_valid = stage_valid[ARRIVAL];
  assign total_valid = stage_valid[LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], res_issue_valid};
    end
  end

  // Register partials and add
  logic        tree_clk;
  logic [31:0] partial [4];
  logic [31:0] low_sum;
  logic [31:0] high_sum;
  logic [31:0] float_total;
  logic [31:0] integer_total;

  vpu_clock_gate u_tree_gate (
    .clk_in      (clk),
    .enable      (red_valid || stage_valid[LAST-1:ARRIVAL] != '0),
    .test_enable (test_enable),
    .clk_out     (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    partial[0] <= red_data0;
    partial[1] <= red_data1;
    partial[2] <= red_data2;
    partial[3] <= red_data3;
  end

  vpu_fadd u_add_low (
    .clk (tree_clk),
    .a   (partial[0]),
    .b   (partial[1]),
    .sum (low_sum)
  );

  vpu_fadd u_add_high (
    .clk (tree_clk),
    .a   (partial[2]),
    .b   (partial[3]),
    .sum (high_sum)
  );

  vpu_fadd u_add_total (
    .clk (tree_clk),
    .a   (low_sum),
    .b   (high_sum),
    .sum (float_total)
  );

  assign integer_total = (partial[0] + partial[1]) + (partial[2] + partial[3]);

  // Fill slots at issue, add integer sums at arrival, read at the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      arrive_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      if (res_issue_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (partial_valid) begin
        arrive_slot <= arrive_slot + 2'd1;
      end
      if (total_valid) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  logic slot_clk;

  vpu_clock_gate u_slot_gate (
    .clk_in      (clk),
    .enable      (res_issue_valid || partial_valid),
    .test_enable (test_enable),
    .clk_out     (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (res_issue_valid) begin
      slot_kind[write_slot] <= res_issue_kind;
      slot_thread[write_slot] <= res_issue_thread;
      slot_data[write_slot] <= {24'h0, res_issue_data};
    end
    if (partial_valid && slot_kind[arrive_slot] == KIND_VREDI) begin
      slot_data[arrive_slot] <= integer_total;
    end
  end

  // Result queue behind the port register. Results enter the queue only and
  // the port register takes the oldest, so res_ready reaches only the port
  // register and the read pointer.
  logic [31:0] result;
  logic        pop;
  logic        advance;
  logic [31:0] queue_data [4];
  logic [3:0]  queue_thread;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_empty;

  assign result = slot_kind[read_slot] == KIND_VREDF ? float_total : slot_data[read_slot];
  assign pop = res_valid && res_ready;
  assign queue_empty = queue_write == queue_read;
  assign advance = (!res_valid || res_ready) && !queue_empty;

  logic queue_clk;

  vpu_clock_gate u_queue_gate (
    .clk_in      (clk),
    .enable      (total_valid),
    .test_enable (test_enable),
    .clk_out     (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data[queue_write[1:0]] <= result;
    queue_thread[queue_write[1:0]] <= slot_thread[read_slot];
  end

  // Pointers carry a wrap bit, so the queue is empty when they are equal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if (total_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (advance) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= 1'b1;
    end else if (pop) begin
      res_valid <= 1'b0;
    end
  end

  // Gate on a waiting result rather than on advance, so that res_ready stays
  // off the clock gate.
  logic port_clk;

  vpu_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (!queue_empty),
    .test_enable (test_enable),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (advance) begin
      res_thread <= queue_thread[queue_read[1:0]];
      res_data <= queue_data[queue_read[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= pop;
    end
  end

endmodule

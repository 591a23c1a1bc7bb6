// Issue port and thread queues

module vpu_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic        iss_thread,
  input  logic [63:0] iss_instr,
  input  logic [31:0] iss_scalar,
  output logic [1:0]  q_valid,
  output logic [63:0] q_instr0,
  output logic [31:0] q_scalar0,
  output logic [63:0] q_instr1,
  output logic [31:0] q_scalar1,
  input  logic [1:0]  q_pop
);

  // Four entries are offered to the core. A fifth absorbs the transfer that
  // can still arrive after the registered ready has seen the fourth.
  localparam int DEPTH = 5;

  logic        port_valid;
  logic        port_thread;
  logic [95:0] port_word;

  logic [1:0][DEPTH-1:0][95:0] entry;
  logic [1:0][DEPTH-1:0]       read_slot;
  logic [1:0][DEPTH-1:0]       write_slot;
  logic [1:0][2:0]             count;
  logic [1:0][95:0]            head;
  logic [1:0]                  push;
  logic [1:0]                  room;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= iss_valid & iss_ready;
    end
  end

  logic port_clk;

  vpu_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (iss_valid & iss_ready),
    .test_enable (test_enable),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_thread <= iss_thread;
    port_word   <= {iss_scalar, iss_instr};
  end

  for (genvar t = 0; t < 2; t++) begin : g_queue

    assign push[t] = port_valid & (port_thread == t[0]);

    // Write at the tail
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [95:0] word;
      logic        entry_clk;

      assign entry[t][e] = word;

      vpu_clock_gate u_entry_gate (
        .clk_in      (clk),
        .enable      (push[t] & write_slot[t][e]),
        .test_enable (test_enable),
        .clk_out     (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= port_word;
      end
    end

    // Advance the one-hot pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot[t]  <= DEPTH'(1);
        write_slot[t] <= DEPTH'(1);
        count[t]      <= 3'd0;
      end else begin
        if (push[t]) begin
          write_slot[t] <= {write_slot[t][DEPTH-2:0], write_slot[t][DEPTH-1]};
        end
        if (q_pop[t]) begin
          read_slot[t] <= {read_slot[t][DEPTH-2:0], read_slot[t][DEPTH-1]};
        end
        if (push[t] & !q_pop[t]) begin
          count[t] <= count[t] + 3'd1;
        end else if (!push[t] & q_pop[t]) begin
          count[t] <= count[t] - 3'd1;
        end
      end
    end

    // Select the oldest entry
    always_comb begin
      head[t] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head[t] = head[t] | (entry[t][e] & {96{read_slot[t][e]}});
      end
    end

    assign q_valid[t] = count[t] != 3'd0;

    // Pops of this cycle are left out, so the ready path starts at registers
    assign room[t] = (count[t] + {2'b00, push[t]}) < 3'd4;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= room[0] & room[1];
    end
  end

  assign q_instr0  = head[0][63:0];
  assign q_scalar0 = head[0][95:64];
  assign q_instr1  = head[1][63:0];
  assign q_scalar1 = head[1][95:64];

endmodule

// TSTORE engine

module vpu_store_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         tstore_valid,
  input  logic         tstore_thread,
  input  logic [25:0]  tstore_line,
  input  logic [6:0]   tstore_row,
  input  logic [6:0]   tstore_count,
  output logic         tstore_ready,
  output logic [1:0]   store_pending,
  output logic         store_busy,
  input  logic         check_thread,
  input  logic [5:0]   check_line,
  input  logic [25:0]  check_addr,
  input  logic [6:0]   check_count,
  output logic         check_meet,
  output logic         srd_valid,
  output logic [6:0]   srd_row,
  input  logic         srd_grant,
  input  logic         srd_data_valid,
  input  logic [255:0] srd_data,
  output logic         store_valid,
  output logic [25:0]  store_addr,
  output logic [511:0] store_data,
  input  logic         store_ready
);

  // Hold the command
  logic        cmd_active;
  logic        cmd_thread;
  logic [25:0] cmd_line;
  logic [6:0]  cmd_row;
  logic [6:0]  cmd_left;
  logic        tstore_accept;
  logic        line_start;

  assign tstore_ready = rst_n && !cmd_active;
  assign tstore_accept = tstore_valid && tstore_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_active <= 1'b0;
    end else if (tstore_accept) begin
      cmd_active <= tstore_count != 7'd0;
    end else if (line_start && cmd_left == 7'd1) begin
      cmd_active <= 1'b0;
    end
  end

  // Clock the command and line registers only when a command or a line starts
  logic command_clk;

  vpu_clock_gate u_command_gate (
    .clk_in      (clk),
    .enable      (tstore_accept || line_start),
    .test_enable (test_enable),
    .clk_out     (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (tstore_accept) begin
      cmd_thread <= tstore_thread;
      cmd_line <= tstore_line;
      cmd_row <= tstore_row;
      cmd_left <= tstore_count;
    end else if (line_start) begin
      cmd_line <= cmd_line + 26'd1;
      cmd_row <= cmd_row + 7'd2;
      cmd_left <= cmd_left - 7'd1;
    end
  end

  // Track the line buffer
  logic        buf_used;
  logic        buf_full;
  logic        fill_odd;
  logic        buf_thread;
  logic [25:0] buf_line;
  logic        line_move;

  // The next line may start as the previous one leaves, because its rows
  // come back two cycles after their grants at the earliest
  assign line_move = buf_full && !store_valid;
  assign line_start = rst_n && cmd_active && (!buf_used || line_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_used <= 1'b0;
    end else if (line_start) begin
      buf_used <= 1'b1;
    end else if (line_move) begin
      buf_used <= 1'b0;
    end
  end

  always_ff @(posedge command_clk) begin
    if (line_start) begin
      buf_line <= cmd_line;
      buf_thread <= cmd_thread;
    end
  end

  // Read rows, even row first
  logic       reading;
  logic       read_odd;
  logic [5:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (line_start) begin
      reading <= 1'b1;
    end else if (srd_grant && read_odd) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      read_odd <= 1'b0;
      read_row <= cmd_row[6:1];
    end else if (srd_grant) begin
      read_odd <= 1'b1;
    end
  end

  assign srd_valid = reading;
  assign srd_row = {read_row, read_odd};

  // Collect returned rows
  logic [255:0] buf_even;
  logic [255:0] buf_odd;
  logic         even_clk;
  logic         odd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_odd <= 1'b0;
      buf_full <= 1'b0;
    end else begin
      if (srd_data_valid) begin
        fill_odd <= !fill_odd;
      end
      if (srd_data_valid && fill_odd) begin
        buf_full <= 1'b1;
      end else if (line_move) begin
        buf_full <= 1'b0;
      end
    end
  end

  vpu_clock_gate u_even_gate (
    .clk_in      (clk),
    .enable      (srd_data_valid && !fill_odd),
    .test_enable (test_enable),
    .clk_out     (even_clk)
  );

  vpu_clock_gate u_odd_gate (
    .clk_in      (clk),
    .enable      (srd_data_valid && fill_odd),
    .test_enable (test_enable),
    .clk_out     (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    buf_even <= srd_data;
  end

  always_ff @(posedge odd_clk) begin
    buf_odd <= srd_data;
  end

  // Drive the store port
  logic store_thread;
  logic store_sent;
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_sent <= 1'b0;
    end else begin
      store_valid <= (store_valid && !store_ready) || line_move;
      store_sent <= store_valid && store_ready;
    end
  end

  vpu_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (line_move),
    .test_enable (test_enable),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    store_addr <= buf_line;
    store_data <= {buf_odd, buf_even};
    store_thread <= buf_thread;
  end

  // Lines per thread not yet taken by the store channel, counted down one
  // cycle after the handshake so that store_ready only reaches a register
  logic [7:0] pending [2];

  for (genvar thread = 0; thread < 2; thread++) begin : gen_pending
    logic [7:0] added;
    logic [7:0] removed;

    assign added = tstore_accept && tstore_thread == 1'(thread) ? 8'(tstore_count) : 8'd0;
    assign removed = store_sent && store_thread == 1'(thread) ? 8'd1 : 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[thread] <= 8'd0;
      end else begin
        pending[thread] <= pending[thread] + added - removed;
      end
    end

    assign store_pending[thread] = pending[thread] != 8'd0;
  end

  assign store_busy = cmd_active || store_pending != 2'b00;

  // Compare two transfers' row pairs, each a range of lines that wraps at 64
  function automatic logic lines_meet(input logic [5:0] line_a, input logic [7:0] count_a,
                                      input logic [5:0] line_b, input logic [7:0] count_b);
    logic [5:0] a_to_b;
    logic [5:0] b_to_a;

    a_to_b = line_b - line_a;
    b_to_a = line_a - line_b;
    lines_meet = count_a != 8'd0 && count_b != 8'd0
              && (8'(a_to_b) < count_a || 8'(b_to_a) < count_b);
  endfunction

  // Compare two ranges of memory lines, each wrapping at 2^26. One
  // difference serves both directions, because a count is below 128: B lies
  // behind A by less than count_b exactly when the difference is within 128
  // of 2^26 and its low bits plus count_b pass 128.
  function automatic logic addrs_meet(input logic [25:0] addr_a, input logic [6:0] count_a,
                                      input logic [25:0] addr_b, input logic [6:0] count_b);
    logic [25:0] a_to_b;
    logic [7:0]  wrapped;

    a_to_b = addr_b - addr_a;
    wrapped = {1'b0, a_to_b[6:0]} + {1'b0, count_b};
    addrs_meet = count_a != 7'd0 && count_b != 7'd0
              && ((a_to_b[25:7] == 19'd0 && a_to_b[6:0] < count_a)
                  || (&a_to_b[25:7] && wrapped > 8'd128));
  endfunction

  // Place one memory line within a range of lines
  function automatic logic addr_within(input logic [25:0] addr, input logic [25:0] first,
                                       input logic [6:0] count);
    logic [25:0] offset;

    offset = addr - first;
    addr_within = offset < 26'(count);
  endfunction

  // Report what a TLOAD of the same thread waits for: rows not yet read that
  // it writes (the line being read and the lines still to start), and memory
  // lines not yet accepted on the store channel that it fills (the lines
  // still to start, the line in the buffer and the line on the port)
  logic read_meet;
  logic command_meet;
  logic buffer_meet;
  logic port_meet;

  assign read_meet = reading && buf_thread == check_thread
                  && lines_meet(read_row, 8'd1, check_line, 8'(check_count));
  assign command_meet = cmd_active && cmd_thread == check_thread
                     && (lines_meet(cmd_row[6:1], 8'(cmd_left), check_line, 8'(check_count))
                         || addrs_meet(cmd_line, cmd_left, check_addr, check_count));
  assign buffer_meet = buf_used && buf_thread == check_thread
                    && addr_within(buf_line, check_addr, check_count);
  assign port_meet = store_valid && store_thread == check_thread
                  && addr_within(store_addr, check_addr, check_count);
  assign check_meet = read_meet || command_meet || buffer_meet || port_meet;

endmodule

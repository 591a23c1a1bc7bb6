// TLOAD engine

module vpu_load_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         both_rst,
  input  logic         test_enable,
  input  logic         tload_valid,
  input  logic         tload_thread,
  input  logic [25:0]  tload_line,
  input  logic [6:0]   tload_row,
  input  logic [6:0]   tload_count,
  output logic         tload_ready,
  output logic [1:0]   load_pending,
  output logic         load_busy,
  input  logic         check_thread,
  output logic         check_meet,
  output logic         fill_req_valid,
  output logic [25:0]  fill_req_addr,
  output logic [3:0]   fill_req_tag,
  input  logic         fill_req_ready,
  input  logic         fill_valid,
  input  logic [3:0]   fill_tag,
  input  logic [511:0] fill_data,
  output logic         fill_ready,
  output logic         lwr_valid,
  output logic [6:0]   lwr_row,
  output logic [255:0] lwr_data,
  input  logic         lwr_grant
);

  localparam int MAX_IN_FLIGHT = 8;

  // Hold the command
  logic        cmd_active;
  logic        cmd_thread;
  logic [25:0] cmd_line;
  logic [6:0]  cmd_row;
  logic [6:0]  cmd_left;
  logic        tload_accept;
  logic        request_load;

  assign tload_ready = rst_n && !cmd_active;
  assign tload_accept = tload_valid && tload_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_active <= 1'b0;
    end else if (tload_accept) begin
      cmd_active <= tload_count != 7'd0;
    end else if (request_load && cmd_left == 7'd1) begin
      cmd_active <= 1'b0;
    end
  end

  // Clock the command and request registers while a command is taken or a
  // request may start. The tag count is left out of the enable, because it
  // lies on the engine's slowest paths.
  logic command_clk;

  vpu_clock_gate u_command_gate (
    .clk_in      (clk),
    .enable      (tload_accept || (cmd_active && !fill_req_valid)),
    .test_enable (test_enable),
    .clk_out     (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (tload_accept) begin
      cmd_thread <= tload_thread;
      cmd_line <= tload_line;
      cmd_row <= tload_row;
      cmd_left <= tload_count;
    end else if (request_load) begin
      cmd_line <= cmd_line + 26'd1;
      cmd_row <= cmd_row + 7'd2;
      cmd_left <= cmd_left - 7'd1;
    end
  end

  // Track tags
  logic [15:0] in_flight;
  logic [15:0] stale;
  logic        request_sent;
  logic [15:0] sent_mask;
  logic [15:0] tag_busy;
  logic [3:0]  free_tag;
  logic [4:0]  outstanding;

  assign sent_mask = request_sent ? 16'd1 << fill_req_tag : 16'd0;
  assign tag_busy = in_flight | stale | sent_mask;

  // Find the lowest free tag and count the busy ones
  always_comb begin
    free_tag = 4'd0;
    for (int tag = 15; tag >= 0; tag--) begin
      if (!tag_busy[tag]) begin
        free_tag = 4'(tag);
      end
    end
  end

  always_comb begin
    outstanding = 5'd0;
    for (int tag = 0; tag < 16; tag++) begin
      outstanding = outstanding + 5'(tag_busy[tag]);
    end
  end

  // Stale tags count against the limit because their lines are still on
  // the way, and this also keeps a free tag whenever a request may start
  assign request_load = rst_n && cmd_active && !fill_req_valid && outstanding < 5'(MAX_IN_FLIGHT);

  // Drive the fill request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
    end else begin
      fill_req_valid <= (fill_req_valid && !fill_req_ready) || request_load;
    end
  end

  always_ff @(posedge command_clk) begin
    if (request_load) begin
      fill_req_addr <= cmd_line;
      fill_req_tag <= free_tag;
    end
  end

  // A request taken in the first cycle of a reset still goes stale, so
  // this register has no reset
  always_ff @(posedge clk) begin
    request_sent <= fill_req_valid && fill_req_ready;
  end

  // Record row and thread per tag
  logic [5:0]  tag_row [16];
  logic [15:0] tag_thread;

  always_ff @(posedge command_clk) begin
    if (request_load) begin
      tag_row[free_tag] <= cmd_row[6:1];
      tag_thread[free_tag] <= cmd_thread;
    end
  end

  // Capture fill beats
  logic         fin_valid;
  logic [3:0]   fin_tag;
  logic [511:0] fin_data;
  logic         fin_clk;
  logic         fin_hit;
  logic         fin_move;
  logic         fin_take;
  logic [15:0]  fin_mask;
  logic         buffer_free;

  // Load a beat only when it is taken. Every reader of fin_tag and fin_data
  // also checks fin_valid.
  vpu_clock_gate u_fill_gate (
    .clk_in      (clk),
    .enable      (fill_valid && fill_ready),
    .test_enable (test_enable),
    .clk_out     (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_tag <= fill_tag;
    fin_data <= fill_data;
  end

  // A line taken in the first cycle of a reset frees its tag, so the
  // valid flag has no reset; everything held is dropped during a reset
  always_ff @(posedge clk) begin
    fin_valid <= (fill_valid && fill_ready) || (fin_valid && !fin_take);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !(fin_valid && !fin_take) && !(fill_valid && fill_ready);
    end
  end

  assign fin_mask = fin_valid ? 16'd1 << fin_tag : 16'd0;
  assign fin_hit = fin_valid && (in_flight[fin_tag] || (request_sent && fill_req_tag == fin_tag));
  assign fin_move = rst_n && fin_hit && buffer_free;
  assign fin_take = !rst_n || fin_move || (fin_valid && !fin_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 16'd0;
    end else begin
      in_flight <= (in_flight | sent_mask) & ~(fin_move ? fin_mask : 16'd0);
    end
  end

  // Only a reset of both domains clears the stale tags
  always_ff @(posedge clk) begin
    if (both_rst) begin
      stale <= 16'd0;
    end else if (!rst_n) begin
      stale <= (stale | in_flight | sent_mask) & ~fin_mask;
    end else begin
      stale <= stale & ~fin_mask;
    end
  end

  // Buffer one line
  logic         buf_valid;
  logic         buf_odd;
  logic         buf_thread;
  logic [5:0]   buf_row;
  logic [511:0] buf_data;
  logic         buf_clk;
  logic         line_done;

  assign line_done = buf_valid && buf_odd && lwr_grant;
  assign buffer_free = !buf_valid || line_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid <= 1'b0;
    end else if (fin_move) begin
      buf_valid <= 1'b1;
    end else if (line_done) begin
      buf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_move) begin
      buf_odd <= 1'b0;
      buf_row <= tag_row[fin_tag];
      buf_thread <= tag_thread[fin_tag];
    end else if (lwr_grant) begin
      buf_odd <= 1'b1;
    end
  end

  // The gate opens whenever the buffer is free, a superset of a move that
  // keeps the tag lookup off the enable path
  vpu_clock_gate u_buffer_gate (
    .clk_in      (clk),
    .enable      (fin_valid && buffer_free),
    .test_enable (test_enable),
    .clk_out     (buf_clk)
  );

  always_ff @(posedge buf_clk) begin
    buf_data <= fin_data;
  end

  // Write rows, even row first
  assign lwr_valid = buf_valid;
  assign lwr_row = {buf_row, buf_odd};
  assign lwr_data = buf_odd ? buf_data[511:256] : buf_data[255:0];

  // Count lines owed per thread
  logic [7:0] pending [2];

  for (genvar thread = 0; thread < 2; thread++) begin : gen_pending
    logic [7:0] added;
    logic [7:0] removed;

    assign added = tload_accept && tload_thread == 1'(thread) ? 8'(tload_count) : 8'd0;
    assign removed = line_done && buf_thread == 1'(thread) ? 8'd1 : 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[thread] <= 8'd0;
      end else begin
        pending[thread] <= pending[thread] + added - removed;
      end
    end

    assign load_pending[thread] = pending[thread] != 8'd0;
  end

  assign load_busy = cmd_active || fill_req_valid || load_pending != 2'b00;

  // Report a thread with lines still owed, for a TSTORE of that thread: it
  // is handed to the store engine only after every line of the thread's
  // TLOADs taken here is written, so that it reads no row and overtakes no
  // fill request before an earlier TLOAD of the thread is done with it
  assign check_meet = load_pending[check_thread];

endmodule

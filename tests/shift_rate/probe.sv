// Clock edges in the shift workload's window

module shift_rate_probe #(
  parameter real WINDOW_START_NS = 1060.0,
  parameter real WINDOW_END_NS   = 1501.0
) (
  input logic clk,
  input logic test_mode,
  input logic pair_clk0,
  input logic pair_clk1,
  input logic pair_clk2,
  input logic pair_clk3,
  input logic clk_top
);

  int core_edges;
  int pair_edges [4];
  int top_edges;

  function automatic bit in_window();
    return $realtime >= WINDOW_START_NS && $realtime < WINDOW_END_NS;
  endfunction

  // Count rising edges inside the window
  always @(posedge clk)       if (in_window()) core_edges++;
  always @(posedge pair_clk0) if (in_window()) pair_edges[0]++;
  always @(posedge pair_clk1) if (in_window()) pair_edges[1]++;
  always @(posedge pair_clk2) if (in_window()) pair_edges[2]++;
  always @(posedge pair_clk3) if (in_window()) pair_edges[3]++;
  always @(posedge clk_top)   if (in_window()) top_edges++;

  always @(test_mode) $display("shift_rate: test_mode %0d at %0.1f ns", test_mode, $realtime);

  final $display("shift_rate: window %0.0f to %0.0f ns, clk %0d, u_pair0 %0d, u_pair1 %0d, u_pair2 %0d, u_pair3 %0d, top %0d rising edges",
                 WINDOW_START_NS, WINDOW_END_NS, core_edges, pair_edges[0], pair_edges[1], pair_edges[2], pair_edges[3],
                 top_edges);

endmodule

bind conure_vpu shift_rate_probe u_shift_rate_probe (
  .clk       (clk),
  .test_mode (test_mode),
  .pair_clk0 (pair_clk0),
  .pair_clk1 (pair_clk1),
  .pair_clk2 (pair_clk2),
  .pair_clk3 (pair_clk3),
  .clk_top   (clk_top)
);

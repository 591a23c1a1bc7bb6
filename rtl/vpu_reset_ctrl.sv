// Reset synchronizers and stretcher

module vpu_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic ring_rst_core_n,
  output logic both_rst,
  output logic ring_rst_ring_n,
  output logic core_rst_ring_n
);

  // Synchronize the core reset release
  logic release_n;

  vpu_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (release_n)
  );

  // Stretch to 64 cycles after release
  logic [5:0] stretch;
  logic       stretched;

  always_ff @(posedge clk) begin
    if (!release_n) begin
      stretch <= '0;
    end else if (!stretched) begin
      stretch <= stretch + 6'd1;
    end
  end

  assign stretched = stretch == 6'd63;

  always_ff @(posedge clk) begin
    core_rst_n <= release_n && stretched;
  end

  // Carry the core reset into the ring domain
  vpu_sync #(
    .STAGES (2)
  ) u_core_ring_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_ring_n)
  );

  // Synchronize the ring reset into both domains
  vpu_sync #(
    .STAGES (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_ring_n)
  );

  vpu_sync #(
    .STAGES (2)
  ) u_ring_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  assign both_rst = !core_rst_n && !ring_rst_core_n;

endmodule

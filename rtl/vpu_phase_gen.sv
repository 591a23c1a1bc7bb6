// Scan phase generator

module vpu_phase_gen (
  input  logic       clk,
  input  logic       test_mode,
  output logic       test_mode_sync,
  output logic [4:0] phase
);

  vpu_sync #(
    .STAGES (2)
  ) u_test_sync (
    .clk (clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  logic one_hot;

  assign one_hot = phase != 5'b00000 && (phase & (phase - 5'b00001)) == 5'b00000;

  // Rotate one enable through the five domains
  always_ff @(posedge clk) begin
    if (!test_mode_sync) begin
      phase <= 5'b11111;
    end else if (one_hot) begin
      phase <= {phase[3:0], phase[4]};
    end else begin
      phase <= 5'b00001;
    end
  end

endmodule

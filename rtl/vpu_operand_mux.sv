// Operand bypass mux

module vpu_operand_mux #(
  parameter int SOURCES = 5
) (
  input  logic [SOURCES-1:0]       select,
  input  logic [SOURCES-1:0][31:0] source,
  output logic [31:0]              value
);

  // OR the selected sources
  always_comb begin
    value = '0;
    for (int index = 0; index < SOURCES; index++) begin
      value = value | (source[index] & {32{select[index]}});
    end
  end

endmodule

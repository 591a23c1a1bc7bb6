// Register scoreboard of one thread

module vpu_seq_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic       wen,
  input  logic [4:0] rd,
  input  logic [2:0] depth,
  input  logic [4:0] look_a,
  input  logic [4:0] look_b,
  input  logic [4:0] look_c,
  input  logic [4:0] look_d,
  output logic [5:0] due_a,
  output logic [5:0] due_b,
  output logic [5:0] due_c,
  output logic [5:0] due_d
);

  // Bit i of a register's word is set when a write to it lands i+3 cycles
  // after the current cycle. The lookups give the words as they will be in
  // the next cycle, including the write that issues now.
  logic [31:0][5:0] due;
  logic [5:0]       start;
  logic             write;

  // Place a new write as seen from the next cycle
  assign start = {depth[2], 1'b0, depth[1], depth[0], 2'b00};
  assign write = issue & wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
    end else begin
      for (int r = 0; r < 32; r++) begin
        due[r] <= {1'b0, due[r][5:1]} | (start & {6{write & (rd == 5'(r))}});
      end
    end
  end

  // Look up the registers of the new micro-op
  assign due_a = {1'b0, due[look_a][5:1]} | (start & {6{write & (rd == look_a)}});
  assign due_b = {1'b0, due[look_b][5:1]} | (start & {6{write & (rd == look_b)}});
  assign due_c = {1'b0, due[look_c][5:1]} | (start & {6{write & (rd == look_c)}});
  assign due_d = {1'b0, due[look_d][5:1]} | (start & {6{write & (rd == look_d)}});

endmodule

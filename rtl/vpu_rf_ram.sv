// Register file SRAM
//
// Each port of the macro has its own clock, gated by the port's enable, so
// that an idle port takes no clock edge and draws no clock-pin energy. The
// enables stay on the macro's pins as well, which keeps the macro's
// behaviour the same with the gates open.

module vpu_rf_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  vpu_clock_gate u_gate_read (
    .clk_in      (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .clk_out     (read_clk)
  );

  vpu_clock_gate u_gate_write (
    .clk_in      (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .clk_out     (write_clk)
  );

  fakeregfile_64x64 u_mem (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule

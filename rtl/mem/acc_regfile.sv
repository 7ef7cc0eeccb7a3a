// Accumulator register file wrapper around one fakeregfile_128x64
module acc_regfile (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both enables are held off in test mode, so scan shift never disturbs the sums.
  logic macro_read;
  logic macro_write;

  assign macro_read = read_enable && !test_mode;
  assign macro_write = write_enable && !test_mode;

  // whole-word writes only
  fakeregfile_128x64 u_macro (
    .wclk(clock),
    .rclk(clock),
    .wen_in(macro_write),
    .ren_in(macro_read),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule

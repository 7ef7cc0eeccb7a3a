// Trace RAM wrapper around one fakeram_256x128
module trace_ram (
  input  logic         clock,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Chip enable and write enable are held off in test mode, so scan shift never writes
  // the references.
  logic chip_enable;
  logic macro_write;

  assign chip_enable = enable && !test_mode;
  assign macro_write = write_enable && !test_mode;

  fakeram_256x128 u_macro (
    .clk(clock),
    .ce_in(chip_enable),
    .we_in(macro_write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

// Test clock mux in front of the converter-clock flops
module clock_mux (
  input  logic test_mode,
  input  logic functional_clock,
  input  logic test_clock,
  output logic clock
);

  // The kit has no clock mux cell. test_mode is static in both modes, so a plain mux
  // cannot glitch, and it stays a module of its own so that the flow finds it by name.
  always_comb begin
    if (test_mode) begin
      clock = test_clock;
    end else begin
      clock = functional_clock;
    end
  end

endmodule

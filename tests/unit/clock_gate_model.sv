// Behavioural clock gate for unit benches, which run without the kit's cell models
module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  logic open;

  always_latch begin
    if (!clock) begin
      open = enable || scan_enable;
    end
  end

  assign gated_clock = clock && open;

endmodule

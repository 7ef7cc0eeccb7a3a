// Integrated clock gate, one kit ICG cell
module clock_gate #(
  // drive strength, rounded down to the sizes the kit has (1, 2, 3, 4, 5, 8)
  parameter int DRIVE = 1
) (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  // The cell is instantiated, not inferred, so that its enable latch and scan enable
  // survive synthesis. It is the LVT variant because that flavour has no share limit.
  if (DRIVE >= 8) begin : g_x8
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE >= 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_cell (
      .CLK(clock),
      .ENA(enable),
      .SE(scan_enable),
      .GCLK(gated_clock)
    );
  end

endmodule

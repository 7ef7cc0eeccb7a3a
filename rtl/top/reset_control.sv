// Block reset synchronizer and its register stage towards the lanes and the spine
module reset_control (
  input  logic       clock,
  input  logic       rst_n,
  output logic [7:0] lane_reset_n,
  output logic [7:0] slice_reset_n,
  output logic       spine_reset_n
);

  // rst_n is asynchronous at the pin, but the kit's scan flops have no asynchronous
  // reset, so the level itself is synchronized and core_clk must run during reset.
  logic reset_synced_n;

  synchronizer u_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(rst_n),
    .data_out(reset_synced_n)
  );

  // One flop per lane, slice and spine, each placed beside its destination, so the long
  // wire from the synchronizer gets a cycle of its own.
  always_ff @(posedge clock) begin
    lane_reset_n <= {8{reset_synced_n}};
    slice_reset_n <= {8{reset_synced_n}};
    spine_reset_n <= reset_synced_n;
  end

endmodule

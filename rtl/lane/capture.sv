// Converter capture flops, both edges of the converter clock
module capture (
  input  logic        clock,
  input  logic [11:0] conv_data,
  input  logic        conv_frame,
  output logic [25:0] sample
);

  logic [11:0] sample_i;
  logic        frame_rise;
  logic [11:0] sample_q;
  logic        frame_fall;

  // I and the vector frame bit
  always_ff @(posedge clock) begin
    sample_i <= conv_data;
    frame_rise <= conv_frame;
  end

  // Q and the shot frame bit, half a period later
  always_ff @(negedge clock) begin
    sample_q <= conv_data;
    frame_fall <= conv_frame;
  end

  assign sample = {frame_fall, sample_q, frame_rise, sample_i};

endmodule

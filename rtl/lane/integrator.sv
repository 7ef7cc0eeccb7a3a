// Matched-filter integration, decisions and errors, one row pair of y per cycle.
// The references of the running vector wait in a buffer that the reference bus fills one tone
// per beat. For each pair we form k_i = r_i1 - r_i0, add Re(y_i conj(k_i)) to the 40-bit
// integral over two pipelined real-part units, and after vector 63 compare A_i >>> 8 with the
// threshold. On gradient vectors the errors against both states go to the gradient unit a cycle
// after y, from the registered y and the buffer.
module integrator
  import xtc_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        flush,

  input  logic        reference_restart,
  input  logic        reference_valid,
  input  logic [63:0] reference_data,

  input  logic        threshold_write,
  input  logic [2:0]  threshold_index,
  input  logic [31:0] threshold_data,

  input  logic        y_valid,
  input  logic [1:0]  y_pair,
  input  logic [5:0]  y_vector,
  input  logic [31:0] y_even,
  input  logic [31:0] y_odd,

  output logic                  error_valid,
  output logic [1:0]            error_pair,
  output logic [5:0]            error_vector,
  output logic [1:0][1:0][31:0] errors,

  output logic        references_used,
  output logic [5:0]  references_vector,

  output logic        decision_valid,
  output logic [7:0]  decision_bits
);

  localparam int PAIRS = (TONES + 1) / 2;

  // reference buffer, tone layout {Q1, I1, Q0, I0}
  logic [2:0] beat;
  logic [63:0] reference [TONES];

  always_ff @(posedge clock) begin
    if (!reset_n || reference_restart) begin
      beat <= '0;
    end else if (reference_valid) begin
      beat <= beat + 3'd1;
    end
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_reference
    logic gated_clock;
    logic [63:0] value;

    clock_gate u_gate (
      .clock(clock),
      .enable(reference_valid && beat == 3'(tone)),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= reference_data;
    end

    assign reference[tone] = value;
  end

  // thresholds
  logic signed [31:0] threshold [TONES];

  for (genvar tone = 0; tone < TONES; tone++) begin : g_threshold
    logic gated_clock;
    logic signed [31:0] value;

    clock_gate u_gate (
      .clock(clock),
      .enable(!reset_n || (threshold_write && threshold_index == 3'(tone))),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= threshold_data;
      end
    end

    assign threshold[tone] = value;
  end

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  // stage I0: kernel and errors
  logic i0_valid;
  logic [1:0] i0_pair;
  logic [5:0] i0_vector;
  logic signed [15:0] i0_y_i [2];
  logic signed [15:0] i0_y_q [2];
  logic signed [16:0] i0_k_i [2];
  logic signed [16:0] i0_k_q [2];
  logic i0_clock;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= y_valid;
    end
  end

  clock_gate u_i0_gate (
    .clock(clock),
    .enable(y_valid),
    .scan_enable(scan_enable),
    .gated_clock(i0_clock)
  );

  always_ff @(posedge i0_clock) begin
    i0_pair <= y_pair;
    i0_vector <= y_vector;
  end

  for (genvar port = 0; port < 2; port++) begin : g_kernel
    logic [63:0] pair_reference;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [16:0] reference_i [2];
    logic signed [16:0] reference_q [2];

    assign pair_reference = reference[{y_pair, 1'(port)}];
    assign y_i = (port == 0) ? y_even[31:16] : y_odd[31:16];
    assign y_q = (port == 0) ? y_even[15:0] : y_odd[15:0];

    for (genvar state = 0; state < 2; state++) begin : g_state
      assign reference_i[state] = 17'($signed(pair_reference[32 * state +: 16]));
      assign reference_q[state] = 17'($signed(pair_reference[32 * state + 16 +: 16]));
    end

    always_ff @(posedge i0_clock) begin
      i0_y_i[port] <= y_i;
      i0_y_q[port] <= y_q;
      i0_k_i[port] <= reference_i[1] - reference_i[0];
      i0_k_q[port] <= reference_q[1] - reference_q[0];
    end
  end

  // stage E: errors of a gradient vector, one cycle after y
  // The errors read the buffer a cycle after references_used has released it. The next
  // sample's first beat can land at the end of that cycle at the earliest, and it writes
  // tone 0, so the last pair is still intact when it is read here.
  for (genvar port = 0; port < 2; port++) begin : g_error
    logic [63:0] pair_reference;

    assign pair_reference = reference[{i0_pair, 1'(port)}];

    for (genvar state = 0; state < 2; state++) begin : g_state
      logic signed [16:0] reference_i;
      logic signed [16:0] reference_q;

      assign reference_i = 17'($signed(pair_reference[32 * state +: 16]));
      assign reference_q = 17'($signed(pair_reference[32 * state + 16 +: 16]));
      assign errors[port][state] = {saturate(17'(i0_y_i[port]) - reference_i),
                                    saturate(17'(i0_y_q[port]) - reference_q)};
    end
  end

  assign error_valid = i0_valid && i0_vector[1:0] == 2'd0;
  assign error_pair = i0_pair;
  assign error_vector = i0_vector;

  // the buffer is free for the next vector once its last pair has been read
  assign references_used = y_valid && y_pair == 2'(PAIRS - 1);
  assign references_vector = y_vector;

  // stage IM1: product trees and the integral, restarted at s = 0
  logic im1_valid;
  logic [1:0] im1_pair;
  logic [5:0] im1_vector;
  logic [39:0] term_sum [2];
  logic [39:0] term_carry [2];
  logic im1_clock;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      im1_valid <= 1'b0;
    end else begin
      im1_valid <= i0_valid;
    end
  end

  clock_gate u_im1_gate (
    .clock(clock),
    .enable(i0_valid),
    .scan_enable(scan_enable),
    .gated_clock(im1_clock)
  );

  always_ff @(posedge im1_clock) begin
    im1_pair <= i0_pair;
    im1_vector <= i0_vector;
  end

  logic signed [39:0] integral [TONES];
  logic signed [39:0] sum [2];

  for (genvar port = 0; port < 2; port++) begin : g_product
    logic [39:0] base;
    logic [39:0] product_sum;
    logic [39:0] product_carry;

    assign base = (i0_vector == 6'd0) ? '0 : integral[{i0_pair, 1'(port)}];

    carry_save_products #(
      .MULTIPLIER_WIDTH(16),
      .MULTIPLICAND_WIDTH(17),
      .WIDTH(40),
      .NEGATE(2'b00)
    ) u_term (
      .multiplier({i0_y_q[port], i0_y_i[port]}),
      .multiplicand({i0_k_q[port], i0_k_i[port]}),
      .addend(base),
      .sum(product_sum),
      .carry(product_carry)
    );

    always_ff @(posedge im1_clock) begin
      term_sum[port] <= product_sum;
      term_carry[port] <= product_carry;
    end

    // stage IM2: final add
    assign sum[port] = term_sum[port] + term_carry[port];
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_integral
    logic gated_clock;
    logic signed [39:0] value;

    clock_gate u_gate (
      .clock(clock),
      .enable(im1_valid && im1_pair == 2'(tone / 2)),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= sum[tone % 2];
    end

    assign integral[tone] = value;
  end

  // stage CMP: thresholds after the last vector
  logic compare_valid;
  logic [1:0] compare_pair;
  logic compare_final;
  logic [1:0] above;
  logic [TONES-1:0] stored;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= im1_valid && im1_vector == 6'(SHOT_VECTORS - 1);
    end
  end

  always_ff @(posedge clock) begin
    if (im1_valid) begin
      compare_pair <= im1_pair;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_compare
    logic signed [31:0] scaled;

    assign scaled = integral[{compare_pair, 1'(port)}][39:8];
    assign above[port] = scaled > threshold[{compare_pair, 1'(port)}];
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_decision
    always_ff @(posedge clock) begin
      if (compare_valid && compare_pair == 2'(tone / 2)) begin
        stored[tone] <= above[tone % 2];
      end
    end
  end

  assign compare_final = compare_pair == 2'(PAIRS - 1);
  assign decision_valid = compare_valid && compare_final;

  always_comb begin
    decision_bits = '0;
    for (int tone = 0; tone < TONES; tone++) begin
      decision_bits[tone] = (compare_pair == 2'(tone / 2)) ? above[tone % 2] : stored[tone];
    end
  end

endmodule

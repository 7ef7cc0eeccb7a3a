// Gradient terms g_ijh = e_ih conj(x_j) of one gradient vector, one term per cycle.
// The errors arrive a row pair at a time and the samples are copied when the last pair lands,
// then both are held while the 128 terms run on one pipelined complex multiplier.
// Terms leave in the order i, then j, then h (h fastest), so the errors of rows 0 and 1 are
// finished with long before the next gradient vector overwrites them.
module gradient_unit
  import xtc_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,
  input  logic                  flush,

  input  logic                  error_valid,
  input  logic [1:0]            error_pair,
  input  logic [5:0]            error_vector,
  input  logic [1:0][1:0][31:0] errors,
  input  logic [23:0]           samples [TONES],

  output logic                  grad_valid,
  output logic                  grad_first,
  output logic                  grad_last,
  output logic [6:0]            grad_index,
  output logic [63:0]           grad_data
);

  localparam int PAIRS = (TONES + 1) / 2;

  logic start;
  assign start = error_valid && error_pair == 2'(PAIRS - 1);

  // error snapshot, {I, Q} per tone and state
  logic [31:0] error_held [TONES][2];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_error
    logic gated_clock;
    logic [1:0][1:0][31:0] value;

    clock_gate u_gate (
      .clock(clock),
      .enable(error_valid && error_pair == 2'(pair)),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= errors;
    end

    for (genvar port = 0; port < 2; port++) begin : g_port
      if (2 * pair + port < TONES) begin : g_tone
        assign error_held[2 * pair + port][0] = value[port][0];
        assign error_held[2 * pair + port][1] = value[port][1];
      end
    end
  end

  // sample snapshot
  logic [23:0] sample_held [TONES];
  logic sample_clock;

  clock_gate u_sample_gate (
    .clock(clock),
    .enable(start),
    .scan_enable(scan_enable),
    .gated_clock(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    for (int tone = 0; tone < TONES; tone++) begin
      sample_held[tone] <= samples[tone];
    end
  end

  // term counters
  logic running;
  logic [2:0] row;
  logic [2:0] column;
  logic state;
  logic first_vector;
  logic last_vector;
  logic final_term;

  assign final_term = row == 3'(TONES - 1) && column == 3'(TONES - 1) && state;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (final_term) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      row <= '0;
      column <= '0;
      state <= 1'b0;
      first_vector <= error_vector == 6'd0;
      last_vector <= error_vector == 6'(SHOT_VECTORS - 4);
    end else if (running) begin
      state <= !state;
      if (state) begin
        if (column == 3'(TONES - 1)) begin
          column <= '0;
          row <= row + 3'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  // stage G0: operand select
  logic g0_valid;
  logic g0_first;
  logic g0_last;
  logic [6:0] g0_index;
  logic signed [15:0] g0_error_i;
  logic signed [15:0] g0_error_q;
  logic signed [11:0] g0_sample_i;
  logic signed [11:0] g0_sample_q;
  logic g0_clock;
  logic [31:0] selected_error;
  logic [23:0] selected_sample;

  assign selected_error = error_held[row][state];
  assign selected_sample = sample_held[column];

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      g0_valid <= 1'b0;
    end else begin
      g0_valid <= running;
    end
  end

  clock_gate u_g0_gate (
    .clock(clock),
    .enable(running),
    .scan_enable(scan_enable),
    .gated_clock(g0_clock)
  );

  always_ff @(posedge g0_clock) begin
    g0_first <= first_vector;
    g0_last <= last_vector && final_term;
    g0_index <= {state, row, column};
    g0_error_i <= selected_error[31:16];
    g0_error_q <= selected_error[15:0];
    g0_sample_i <= selected_sample[11:0];
    g0_sample_q <= selected_sample[23:12];
  end

  // stage G1: product trees, ending on carry-save pairs
  // The errors are saturated to +-32767, so a term is at most 2 x 32767 x 2048 in magnitude
  // and fits 28 bits. The trees and the final add therefore work modulo 2^28.
  logic g1_valid;
  logic g1_first;
  logic g1_last;
  logic [6:0] g1_index;
  logic g1_clock;
  logic [27:0] real_sum;
  logic [27:0] real_carry;
  logic [27:0] imag_sum;
  logic [27:0] imag_carry;
  logic [27:0] g1_real_sum;
  logic [27:0] g1_real_carry;
  logic [27:0] g1_imag_sum;
  logic [27:0] g1_imag_carry;

  // gI = eI xI + eQ xQ
  carry_save_products #(
    .MULTIPLIER_WIDTH(12),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(28),
    .NEGATE(2'b00)
  ) u_real (
    .multiplier({g0_sample_q, g0_sample_i}),
    .multiplicand({g0_error_q, g0_error_i}),
    .addend('0),
    .sum(real_sum),
    .carry(real_carry)
  );

  // gQ = eQ xI - eI xQ
  carry_save_products #(
    .MULTIPLIER_WIDTH(12),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(28),
    .NEGATE(2'b10)
  ) u_imag (
    .multiplier({g0_sample_q, g0_sample_i}),
    .multiplicand({g0_error_i, g0_error_q}),
    .addend('0),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      g1_valid <= 1'b0;
    end else begin
      g1_valid <= g0_valid;
    end
  end

  clock_gate u_g1_gate (
    .clock(clock),
    .enable(g0_valid),
    .scan_enable(scan_enable),
    .gated_clock(g1_clock)
  );

  always_ff @(posedge g1_clock) begin
    g1_first <= g0_first;
    g1_last <= g0_last;
    g1_index <= g0_index;
    g1_real_sum <= real_sum;
    g1_real_carry <= real_carry;
    g1_imag_sum <= imag_sum;
    g1_imag_carry <= imag_carry;
  end

  // stage G2: final add
  logic signed [27:0] term_i;
  logic signed [27:0] term_q;

  assign term_i = g1_real_sum + g1_real_carry;
  assign term_q = g1_imag_sum + g1_imag_carry;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= g1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grad_first <= 1'b0;
      grad_last <= 1'b0;
      grad_index <= '0;
    end else if (g1_valid) begin
      grad_first <= g1_first;
      grad_last <= g1_last;
      grad_index <= g1_index;
    end
  end

  always_ff @(posedge clock) begin
    if (g1_valid) begin
      grad_data <= {32'(term_i), 32'(term_q)};
    end
  end

endmodule

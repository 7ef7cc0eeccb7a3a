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

  // stage G1: half products, error split at bit 8
  logic g1_valid;
  logic g1_first;
  logic g1_last;
  logic [6:0] g1_index;
  logic g1_clock;
  logic signed [7:0] error_i_high;
  logic signed [8:0] error_i_low;
  logic signed [7:0] error_q_high;
  logic signed [8:0] error_q_low;

  assign error_i_high = g0_error_i[15:8];
  assign error_i_low = $signed({1'b0, g0_error_i[7:0]});
  assign error_q_high = g0_error_q[15:8];
  assign error_q_low = $signed({1'b0, g0_error_q[7:0]});

  // gI = eI xI + eQ xQ and gQ = eQ xI - eI xQ, high and low error halves
  logic signed [20:0] real_high;
  logic signed [21:0] real_low;
  logic signed [20:0] imag_high;
  logic signed [21:0] imag_low;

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
    real_high <= g0_sample_i * error_i_high + g0_sample_q * error_q_high;
    real_low <= g0_sample_i * error_i_low + g0_sample_q * error_q_low;
    imag_high <= g0_sample_i * error_q_high - g0_sample_q * error_i_high;
    imag_low <= g0_sample_i * error_q_low - g0_sample_q * error_i_low;
  end

  // stage G2: halves joined
  logic signed [31:0] term_i;
  logic signed [31:0] term_q;

  assign term_i = (32'(real_high) <<< 8) + 32'(real_low);
  assign term_q = (32'(imag_high) <<< 8) + 32'(imag_low);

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
      grad_data <= {term_i, term_q};
    end
  end

endmodule

// Column-serial crosstalk subtraction y = x - C x on two complex multipliers.
// Each sample x_j from the deframer waits in a short queue, then issues the eight products of
// column j over four cycles, rows 2k and 2k+1 in slot k. We fold the subtraction and the rounding
// into the accumulators: they start at 2^14 - 1, take -C_ij x_j for every column and, on the
// diagonal, -(C_ii - 2^15) x_i, so after the last column y_i = sat16(Q_i >>> 15) is exactly
// sat16(x_i - ((P_i + 2^14) >>> 15)).
module crosstalk_mac
  import xtc_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        flush,

  input  logic        column_valid,
  input  logic        column_close,
  input  logic        column_close_only,
  input  logic [2:0]  column_tone,
  input  logic [5:0]  column_vector,
  input  logic [11:0] column_i,
  input  logic [11:0] column_q,
  output logic        column_overflow,

  output logic [1:0]  coefficient_pair,
  output logic [2:0]  coefficient_column,
  input  logic [31:0] coefficient_even,
  input  logic [31:0] coefficient_odd,
  input  logic        coefficient_hold,

  output logic        output_valid,
  output logic [1:0]  output_pair,
  output logic [5:0]  output_vector,
  output logic [31:0] output_even,
  output logic [31:0] output_odd,

  output logic [23:0] samples [TONES]
);

  localparam int PAIRS = (TONES + 1) / 2;
  localparam int QUEUE_DEPTH = 3;
  localparam logic signed [31:0] ROUNDING = 32'sd16383;

  typedef struct packed {
    logic        close;
    logic        close_only;
    logic [5:0]  vector;
    logic [2:0]  tone;
    logic [11:0] q;
    logic [11:0] i;
  } column_t;

  // input queue
  column_t queue [QUEUE_DEPTH];
  column_t queue_next [QUEUE_DEPTH];
  column_t incoming;
  logic [1:0] queue_count;
  logic [1:0] write_position;
  logic push;
  logic pop;

  assign incoming.close = column_close;
  assign incoming.close_only = column_close_only;
  assign incoming.vector = column_vector;
  assign incoming.tone = column_tone;
  assign incoming.q = column_q;
  assign incoming.i = column_i;
  assign push = column_valid && (queue_count != 2'(QUEUE_DEPTH) || pop);
  assign column_overflow = column_valid && !push;
  assign write_position = queue_count - 2'(pop);

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_next[entry] = queue[entry];
    end
    if (pop) begin
      for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
        queue_next[entry] = queue[entry + 1];
      end
    end
    if (push) begin
      queue_next[write_position] = incoming;
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push || pop) begin
        queue[entry] <= queue_next[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // issue
  column_t head;
  logic issue_valid;
  logic [1:0] slot;
  logic closed;
  logic completing;
  logic last_slot;
  logic [2:0] issue_column;
  logic [5:0] issue_vector;
  logic [11:0] issue_i;
  logic [11:0] issue_q;

  assign head = queue[0];
  assign issue_valid = queue_count != 0 && !coefficient_hold;
  assign completing = head.close && !closed;
  assign last_slot = slot == 2'(PAIRS - 1);
  assign pop = issue_valid && last_slot && (!completing || head.close_only);

  // A vector cut short by a framing error is finished with a zero column, so every vector
  // that entered the queue still reaches the integrator and the gradient unit.
  assign issue_column = completing ? 3'(TONES - 1) : head.tone;
  assign issue_vector = completing ? head.vector - 6'd1 : head.vector;
  assign issue_i = completing ? '0 : head.i;
  assign issue_q = completing ? '0 : head.q;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      slot <= '0;
      closed <= 1'b0;
    end else if (issue_valid) begin
      slot <= last_slot ? '0 : slot + 2'd1;
      if (last_slot) begin
        closed <= completing && !head.close_only;
      end
    end
  end

  assign coefficient_pair = slot;
  assign coefficient_column = issue_column;

  // samples of gradient vectors for the gradient unit
  for (genvar tone = 0; tone < TONES; tone++) begin : g_sample
    logic enable;
    logic gated_clock;
    logic [23:0] sample;

    assign enable = issue_valid && !completing && slot == 2'd0 && issue_column == 3'(tone)
                    && issue_vector[1:0] == 2'd0;

    clock_gate u_gate (
      .clock(clock),
      .enable(enable),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      sample <= {issue_q, issue_i};
    end

    assign samples[tone] = sample;
  end

  // stage A: coefficient and sample registers
  logic a_valid;
  logic [1:0] a_pair;
  logic [5:0] a_vector;
  logic a_first;
  logic a_last;
  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [16:0] a_real [2];
  logic signed [15:0] a_imag [2];
  logic a_clock;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
    end
  end

  clock_gate u_a_gate (
    .clock(clock),
    .enable(issue_valid),
    .scan_enable(scan_enable),
    .gated_clock(a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_pair <= slot;
    a_vector <= issue_vector;
    a_first <= issue_column == 3'd0;
    a_last <= issue_column == 3'(TONES - 1);
    a_i <= issue_i;
    a_q <= issue_q;
  end

  for (genvar port = 0; port < 2; port++) begin : g_fetch
    logic [31:0] fetched;
    logic diagonal;

    assign fetched = (port == 0) ? coefficient_even : coefficient_odd;
    assign diagonal = {slot, 1'(port)} == issue_column;

    // C_ii - 2^15 in 17 bits needs no adder
    always_ff @(posedge a_clock) begin
      if (diagonal) begin
        a_real[port] <= {1'b1, ~fetched[31], fetched[30:16]};
      end else begin
        a_real[port] <= {fetched[31], fetched[31:16]};
      end
      a_imag[port] <= fetched[15:0];
    end
  end

  // stage M1: product trees with the accumulator, ending on carry-save pairs
  logic m1_valid;
  logic [1:0] m1_pair;
  logic [5:0] m1_vector;
  logic m1_last;
  logic m1_clock;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= a_valid;
    end
  end

  clock_gate u_m1_gate (
    .clock(clock),
    .enable(a_valid),
    .scan_enable(scan_enable),
    .gated_clock(m1_clock)
  );

  always_ff @(posedge m1_clock) begin
    m1_pair <= a_pair;
    m1_vector <= a_vector;
    m1_last <= a_last;
  end

  logic signed [31:0] sum_i [2];
  logic signed [31:0] sum_q [2];
  logic signed [31:0] accumulator_i [TONES];
  logic signed [31:0] accumulator_q [TONES];

  for (genvar port = 0; port < 2; port++) begin : g_multiply
    // The trees form Q - p directly, with -pI = CQ xQ - CI xI and -pQ = -CQ xI - CI xQ.
    // They read the accumulator a stage ahead of its write, which is safe because a row
    // pair comes back only after PAIRS issue cycles, and its last write lands before that.
    logic [31:0] base_i;
    logic [31:0] base_q;
    logic [31:0] real_sum;
    logic [31:0] real_carry;
    logic [31:0] imag_sum;
    logic [31:0] imag_carry;

    assign base_i = a_first ? ROUNDING : accumulator_i[{a_pair, 1'(port)}];
    assign base_q = a_first ? ROUNDING : accumulator_q[{a_pair, 1'(port)}];

    carry_save_products #(
      .MULTIPLIER_WIDTH(12),
      .MULTIPLICAND_WIDTH(17),
      .WIDTH(32),
      .NEGATE(2'b01)
    ) u_real (
      .multiplier({a_q, a_i}),
      .multiplicand({17'(a_imag[port]), a_real[port]}),
      .addend(base_i),
      .sum(real_sum),
      .carry(real_carry)
    );

    carry_save_products #(
      .MULTIPLIER_WIDTH(12),
      .MULTIPLICAND_WIDTH(17),
      .WIDTH(32),
      .NEGATE(2'b11)
    ) u_imag (
      .multiplier({a_i, a_q}),
      .multiplicand({17'(a_imag[port]), a_real[port]}),
      .addend(base_q),
      .sum(imag_sum),
      .carry(imag_carry)
    );

    logic [31:0] m1_real_sum;
    logic [31:0] m1_real_carry;
    logic [31:0] m1_imag_sum;
    logic [31:0] m1_imag_carry;

    always_ff @(posedge m1_clock) begin
      m1_real_sum <= real_sum;
      m1_real_carry <= real_carry;
      m1_imag_sum <= imag_sum;
      m1_imag_carry <= imag_carry;
    end

    // stage M2: final add
    assign sum_i[port] = m1_real_sum + m1_real_carry;
    assign sum_q[port] = m1_imag_sum + m1_imag_carry;
  end

  // accumulators, one clock gate per row
  for (genvar row = 0; row < TONES; row++) begin : g_accumulator
    logic enable;
    logic gated_clock;
    logic signed [31:0] value_i;
    logic signed [31:0] value_q;

    assign enable = m1_valid && m1_pair == 2'(row / 2);

    clock_gate u_gate (
      .clock(clock),
      .enable(enable),
      .scan_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value_i <= sum_i[row % 2];
      value_q <= sum_q[row % 2];
    end

    assign accumulator_i[row] = value_i;
    assign accumulator_q[row] = value_q;
  end

  // outputs of a finished row pair
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= m1_valid && m1_last;
    end
  end

  always_ff @(posedge clock) begin
    if (m1_valid && m1_last) begin
      output_pair <= m1_pair;
      output_vector <= m1_vector;
    end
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

  logic signed [31:0] final_i [2];
  logic signed [31:0] final_q [2];

  for (genvar port = 0; port < 2; port++) begin : g_output
    assign final_i[port] = accumulator_i[{output_pair, 1'(port)}];
    assign final_q[port] = accumulator_q[{output_pair, 1'(port)}];
  end

  assign output_even = {saturate(final_i[0][31:15]), saturate(final_q[0][31:15])};
  assign output_odd = {saturate(final_i[1][31:15]), saturate(final_q[1][31:15])};

endmodule

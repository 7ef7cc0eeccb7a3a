// LMS update sequencer: turns the shot's gradient sums into coefficient deltas.
// At shot end it picks each tone's hypothesis, waits until the last gradient term is written,
// then reads G at {h_i, i, j} for every i and j and sends sat16((G + R) >>> step) per part,
// one delta per cycle. The rounding add is done as the shifted value plus bit step - 1 of G,
// which equals (G + 2^(step - 1)) >>> step in 33 bits. Only the low 16 bits of the shifted
// value and whether it lies above or below the 16-bit range are kept for the last stage.
module update_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        shot_end,
  input  logic        shot_abandoned,
  input  logic [7:0]  decisions,
  input  logic        running_mode,
  input  logic [7:0]  running_labels,
  input  logic        update_enable,
  input  logic [4:0]  update_step,
  input  logic        gradients_done,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] sum,

  output logic        delta_valid,
  output logic [5:0]  delta_address,
  output logic [31:0] delta_data,
  output logic        busy
);

  import xtc_pkg::TONES;

  localparam logic [2:0] LAST_TONE = 3'(TONES - 1);

  logic [7:0]  hypothesis;
  logic [4:0]  step;
  logic        issuing;
  logic        issued_all;
  logic [2:0]  row;
  logic [2:0]  column;
  logic        valid_read;
  logic        last_read;
  logic [5:0]  address_read;
  logic        valid_shift;
  logic        last_shift;
  logic [5:0]  address_shift;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic [4:0]  round_position;
  logic [31:0] shifted_i;
  logic [31:0] shifted_q;
  logic        round_clock;
  logic        valid_round;
  logic        last_round;
  logic [15:0] low_i;
  logic [15:0] low_q;
  logic        above_i;
  logic        above_q;
  logic        below_i;
  logic        below_q;
  logic        round_i;
  logic        round_q;

  // 16-bit value plus rounding bit, saturated to plus or minus 32767
  function automatic logic [15:0] saturate(input logic [15:0] low, input logic above,
                                           input logic below, input logic round);
    logic [16:0] total;
    total = {low[15], low} + {16'd0, round};
    if (above || total == 17'h08000) begin
      return 16'h7FFF;
    end else if (below || total == 17'h18000) begin
      return 16'h8001;
    end else begin
      return total[15:0];
    end
  endfunction

  // pick the hypotheses at shot end
  always_ff @(posedge clock) begin
    if (shot_end) begin
      hypothesis <= running_mode ? decisions : running_labels;
      step <= update_step;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issued_all <= 1'b0;
    end else begin
      if (shot_end && update_enable && !shot_abandoned) begin
        busy <= 1'b1;
        issued_all <= 1'b0;
      end else if (valid_round && last_round) begin
        busy <= 1'b0;
      end

      if (busy && gradients_done && !issuing && !issued_all) begin
        issuing <= 1'b1;
      end else if (issuing && row == LAST_TONE && column == LAST_TONE) begin
        issuing <= 1'b0;
        issued_all <= 1'b1;
      end
    end
  end

  // sum reads, one per cycle
  assign read_enable = issuing;
  assign read_address = {hypothesis[row], row, column};

  always_ff @(posedge clock) begin
    if (!issuing) begin
      row <= '0;
      column <= '0;
    end else if (column == LAST_TONE) begin
      row <= row + 3'd1;
      column <= '0;
    end else begin
      column <= column + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_read <= 1'b0;
      valid_shift <= 1'b0;
      valid_round <= 1'b0;
    end else begin
      valid_read <= issuing;
      valid_shift <= valid_read;
      valid_round <= valid_shift;
    end
  end

  always_ff @(posedge clock) begin
    if (issuing) begin
      address_read <= {row, column};
      last_read <= (row == LAST_TONE) && (column == LAST_TONE);
    end
    if (valid_read) begin
      address_shift <= address_read;
      last_shift <= last_read;
    end
  end

  // shift stage on the registered sum, the rounding bit is the last one shifted out
  assign sum_i = sum[63:32];
  assign sum_q = sum[31:0];
  assign round_position = step - 5'd1;
  assign shifted_i = sum_i >>> step;
  assign shifted_q = sum_q >>> step;

  clock_gate #(.DRIVE(4)) u_round_gate (
    .clock       (clock),
    .enable      (valid_shift),
    .scan_enable (scan_enable),
    .gated_clock (round_clock)
  );

  always_ff @(posedge round_clock) begin
    delta_address <= address_shift;
    last_round <= last_shift;
    low_i <= shifted_i[15:0];
    low_q <= shifted_q[15:0];
    above_i <= !shifted_i[31] && (shifted_i[30:15] != '0);
    above_q <= !shifted_q[31] && (shifted_q[30:15] != '0);
    below_i <= shifted_i[31] && (shifted_i[30:15] != '1);
    below_q <= shifted_q[31] && (shifted_q[30:15] != '1);
    round_i <= (step != '0) && sum_i[round_position];
    round_q <= (step != '0) && sum_q[round_position];
  end

  // round and saturate
  assign delta_valid = valid_round;
  assign delta_data = {saturate(low_i, above_i, below_i, round_i),
                       saturate(low_q, above_q, below_q, round_q)};

endmodule

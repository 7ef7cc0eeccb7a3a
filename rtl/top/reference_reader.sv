// Reference reader: answers a lane request for sample s with the TONES reference beats.
// It reads the trace words {s, w} one every other cycle and sends the low half of each word,
// then its high half, so the beats come out back to back from flops.
module reference_reader (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  input  logic         request,
  input  logic [5:0]   request_index,

  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  output logic         ref_valid,
  output logic [63:0]  ref_data
);

  import xtc_pkg::TONES;
  import xtc_pkg::TRACE_WORDS;

  localparam logic [1:0] LAST_WORD = 2'(TRACE_WORDS - 1);

  logic        pending;
  logic [5:0]  pending_index;
  logic        active;
  logic [5:0]  index;
  logic [1:0]  word;
  logic        gap;
  logic        issued;
  logic [1:0]  issued_word;
  logic        high_pending;
  logic [63:0] high_data;
  logic        beat_clock;
  logic        high_clock;

  // request held until the previous one has been read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (request) begin
      pending <= 1'b1;
    end else if (!active) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (request) begin
      pending_index <= request_index;
    end
  end

  // word reads, one every other cycle
  assign read_enable = active && !gap;
  assign read_address = {index, word};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      gap <= 1'b0;
      issued <= 1'b0;
    end else begin
      gap <= read_enable;
      issued <= read_enable;
      if (!active) begin
        active <= pending;
      end else if (read_enable && word == LAST_WORD) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!active) begin
      index <= pending_index;
      word <= '0;
    end else if (read_enable) begin
      word <= word + 2'd1;
    end
    if (read_enable) begin
      issued_word <= word;
    end
  end

  // beats, low half then high half
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ref_valid <= 1'b0;
      high_pending <= 1'b0;
    end else if (issued) begin
      ref_valid <= 1'b1;
      high_pending <= (2 * int'(issued_word) + 1 < TONES);
    end else begin
      ref_valid <= high_pending;
      high_pending <= 1'b0;
    end
  end

  clock_gate #(.DRIVE(4)) u_beat_gate (
    .clock       (clock),
    .enable      (issued || high_pending),
    .scan_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  clock_gate #(.DRIVE(4)) u_high_gate (
    .clock       (clock),
    .enable      (issued),
    .scan_enable (scan_enable),
    .gated_clock (high_clock)
  );

  always_ff @(posedge beat_clock) begin
    ref_data <= issued ? read_data[63:0] : high_data;
  end

  always_ff @(posedge high_clock) begin
    high_data <= read_data[127:64];
  end

endmodule

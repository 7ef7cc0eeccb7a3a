// Crosstalk matrix C, held in flops.
// The multipliers read the two coefficients of rows 2k and 2k+1 in column j every cycle.
// The update port takes one write per cycle: a delta added with a clamp, a load, or a read
// whose answer leaves on a register. An add or a read takes over the multiplier read port for
// its cycle (read_share), while the MAC holds its issue. Each coefficient sits behind its own
// clock gate, so a write clocks only the 32 flops it changes.
module coefficient_file
  import xtc_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic [1:0]  read_pair,
  input  logic [2:0]  read_column,
  output logic [31:0] read_even,
  output logic [31:0] read_odd,
  input  logic        read_share,

  input  logic        write_valid,
  input  logic        write_load,
  input  logic        answer_request,
  input  logic [5:0]  address,
  input  logic [31:0] write_data,

  output logic        answer_valid,
  output logic [31:0] answer_data
);

  // {I[31:16], Q[15:0]} of C[row][column]
  logic [31:0] coefficient [TONES][TONES];

  // read ports, shared with the update
  // The window rule keeps updates out of a shot, so the MAC waits at most for the last
  // one or two operations still on their way from the spine.
  logic [1:0] port_pair;
  logic [2:0] port_column;

  assign port_pair = read_share ? address[5:4] : read_pair;
  assign port_column = read_share ? address[2:0] : read_column;
  assign read_even = coefficient[{port_pair, 1'b0}][port_column];
  assign read_odd = coefficient[{port_pair, 1'b1}][port_column];

  // update read
  // Addresses keep the 8-tone layout, so a row or column of TONES or more has no
  // coefficient. It reads as 0 and its writes match no word below.
  logic address_valid;
  logic [31:0] stored;
  logic [31:0] current;
  logic pending_valid;
  logic [5:0] pending_address;
  logic [31:0] pending_value;

  assign address_valid = int'(address[5:3]) < TONES && int'(address[2:0]) < TONES;
  assign stored = !address_valid ? '0 : address[3] ? read_odd : read_even;

  // a word still waiting for its write is read from the write register
  assign current = (pending_valid && pending_address == address) ? pending_value : stored;

  // delta add, clamped per part
  function automatic logic [15:0] clamped_sum(input logic [15:0] value, input logic [15:0] delta);
    logic [16:0] sum;
    sum = {value[15], value} + {delta[15], delta};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  logic [31:0] next_value;
  always_comb begin
    if (write_load) begin
      next_value = write_data;
    end else begin
      next_value = {clamped_sum(current[31:16], write_data[31:16]),
                    clamped_sum(current[15:0], write_data[15:0])};
    end
  end

  // write register
  // The new value is written a cycle after the read and add, which keeps the fanout to the
  // coefficient words out of that path. Only words that exist are written.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid && address_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid) begin
      pending_address <= address;
      pending_value <= next_value;
    end
  end

  // storage, one clock gate per coefficient
  for (genvar row = 0; row < TONES; row++) begin : g_row
    for (genvar column = 0; column < TONES; column++) begin : g_column
      logic enable;
      logic gated_clock;
      logic [31:0] word;

      // reset must reach the flops through the gate
      assign enable = !reset_n || (pending_valid && pending_address == 6'(row * 8 + column));

      clock_gate u_gate (
        .clock(clock),
        .enable(enable),
        .scan_enable(scan_enable),
        .gated_clock(gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        if (!reset_n) begin
          word <= '0;
        end else begin
          word <= pending_value;
        end
      end

      assign coefficient[row][column] = word;
    end
  end

  // read answer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer_request;
    end
  end

  always_ff @(posedge clock) begin
    if (answer_request) begin
      answer_data <= current;
    end
  end

endmodule

// Gradient accumulator: read-modify-write of the sums in the 1R1W regfile.
// A term's sum is read in the cycle it arrives, registered out of the macro in the slice,
// added, and written back at the fourth edge. A term of s = 0 writes instead of adding.
// The lane sends each index once per gradient vector in a fixed order, so an index comes back
// only after about 136 cycles and the three-term window needs no forwarding.
module accumulator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        grad_valid,
  input  logic        grad_first,
  input  logic        grad_last,
  input  logic [6:0]  grad_index,
  input  logic [63:0] grad_data,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] sum_old,

  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  input  logic        shot_start,
  output logic        done
);

  logic        valid_read;
  logic        first_read;
  logic        last_read;
  logic [6:0]  index_read;
  logic [63:0] data_read;
  logic        valid_add;
  logic        first_add;
  logic        last_add;
  logic [6:0]  index_add;
  logic [63:0] data_add;
  logic        read_clock;
  logic        add_clock;
  logic        write_clock;
  logic [31:0] sum_i;
  logic [31:0] sum_q;
  logic        last_write;

  // read at the edge that takes the term
  assign read_enable = grad_valid && !grad_first;
  assign read_address = grad_index;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_read <= 1'b0;
      valid_add <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      valid_read <= grad_valid;
      valid_add <= valid_read;
      write_enable <= valid_add;
    end
  end

  clock_gate #(.DRIVE(4)) u_read_gate (
    .clock       (clock),
    .enable      (grad_valid),
    .scan_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    first_read <= grad_first;
    last_read <= grad_last;
    index_read <= grad_index;
    data_read <= grad_data;
  end

  clock_gate #(.DRIVE(4)) u_add_gate (
    .clock       (clock),
    .enable      (valid_read),
    .scan_enable (scan_enable),
    .gated_clock (add_clock)
  );

  always_ff @(posedge add_clock) begin
    first_add <= first_read;
    last_add <= last_read;
    index_add <= index_read;
    data_add <= data_read;
  end

  // add, I in the upper half
  always_comb begin
    if (first_add) begin
      sum_i = data_add[63:32];
      sum_q = data_add[31:0];
    end else begin
      sum_i = sum_old[63:32] + data_add[63:32];
      sum_q = sum_old[31:0] + data_add[31:0];
    end
  end

  clock_gate #(.DRIVE(4)) u_write_gate (
    .clock       (clock),
    .enable      (valid_add),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= index_add;
    write_data <= {sum_i, sum_q};
    last_write <= last_add;
  end

  // every sum of the shot is written once the last term's write edge has passed
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (shot_start) begin
      done <= 1'b0;
    end else if (write_enable && last_write) begin
      done <= 1'b1;
    end
  end

endmodule

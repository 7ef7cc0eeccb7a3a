// One converter lane: capture, elastic buffer, crosstalk subtraction, integration and gradient
module xtc_lane
  import xtc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in is left open until the flow stitches the chain
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,

  input  logic        conv_fclk,
  input  logic [11:0] conv_data,
  input  logic        conv_frame,

  output logic        ref_req,
  output logic [5:0]  ref_index,
  input  logic        ref_valid,
  input  logic [63:0] ref_data,

  output logic        grad_valid,
  output logic        grad_first,
  output logic        grad_last,
  output logic [6:0]  grad_index,
  output logic [63:0] grad_data,

  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [5:0]  upd_addr,
  input  logic [31:0] upd_data,
  input  logic        upd_arm,
  input  logic        upd_busy,
  input  logic        upd_link_reset,

  output logic        dec_start,
  output logic        dec_drop,
  output logic        dec_unarmed,
  output logic        dec_valid,
  output logic [7:0]  dec_bits,
  output logic [2:0]  dec_flags,
  output logic        dec_link_up,
  output logic        dec_read_valid,
  output logic [31:0] dec_read_data
);

  // the flow stitches the chain
  assign scan_out = 1'b0;

  // converter side
  logic converter_clock;
  logic [25:0] sample;
  logic link_reset_request;
  logic read_valid;
  logic [25:0] read_data;
  logic link_up;
  logic write_overflow;

  clock_mux u_clock_mux (
    .test_mode(test_mode),
    .functional_clock(conv_fclk),
    .test_clock(core_clk),
    .clock(converter_clock)
  );

  capture u_capture (
    .clock(converter_clock),
    .conv_data(conv_data),
    .conv_frame(conv_frame),
    .sample(sample)
  );

  elastic_buffer u_elastic_buffer (
    .converter_clock(converter_clock),
    .core_clock(core_clk),
    .core_reset_request(link_reset_request),
    .write_data(sample),
    .read_valid(read_valid),
    .read_data(read_data),
    .link_up(link_up),
    .write_overflow(write_overflow)
  );

  // framing
  logic link_reset;
  logic column_valid;
  logic column_close;
  logic column_close_only;
  logic [2:0] column_tone;
  logic [5:0] column_vector;
  logic [11:0] column_i;
  logic [11:0] column_q;
  logic column_overflow;
  logic window_start;
  logic window_drop;
  logic window_too_soon;
  logic window_unarmed;
  logic abandon;
  logic clock_lost;
  logic shot_framing_error;
  logic watchdog_expired;

  deframer u_deframer (
    .clock(core_clk),
    .reset_n(rst_n),
    .link_up(link_up),
    .link_reset(link_reset),
    .read_valid(read_valid),
    .read_data(read_data),
    .write_overflow(write_overflow),
    .column_overflow(column_overflow),
    .upd_arm(upd_arm),
    .upd_busy(upd_busy),
    .column_valid(column_valid),
    .column_close(column_close),
    .column_close_only(column_close_only),
    .column_tone(column_tone),
    .column_vector(column_vector),
    .column_i(column_i),
    .column_q(column_q),
    .window_start(window_start),
    .window_drop(window_drop),
    .window_too_soon(window_too_soon),
    .window_unarmed(window_unarmed),
    .abandon(abandon),
    .clock_lost(clock_lost),
    .shot_framing_error(shot_framing_error),
    .watchdog_expired(watchdog_expired)
  );

  // crosstalk subtraction
  logic [1:0] coefficient_pair;
  logic [2:0] coefficient_column;
  logic [31:0] coefficient_even;
  logic [31:0] coefficient_odd;
  logic coefficient_share;
  logic y_valid;
  logic [1:0] y_pair;
  logic [5:0] y_vector;
  logic [31:0] y_even;
  logic [31:0] y_odd;
  logic [23:0] samples [TONES];

  crosstalk_mac u_mac (
    .clock(core_clk),
    .reset_n(rst_n),
    .scan_enable(scan_en),
    .flush(abandon),
    .column_valid(column_valid),
    .column_close(column_close),
    .column_close_only(column_close_only),
    .column_tone(column_tone),
    .column_vector(column_vector),
    .column_i(column_i),
    .column_q(column_q),
    .column_overflow(column_overflow),
    .coefficient_pair(coefficient_pair),
    .coefficient_column(coefficient_column),
    .coefficient_even(coefficient_even),
    .coefficient_odd(coefficient_odd),
    .coefficient_hold(coefficient_share),
    .output_valid(y_valid),
    .output_pair(y_pair),
    .output_vector(y_vector),
    .output_even(y_even),
    .output_odd(y_odd),
    .samples(samples)
  );

  // coefficients
  logic coefficient_write;
  logic coefficient_load;
  logic coefficient_answer;
  logic [5:0] update_address;
  logic [31:0] update_data;
  logic threshold_write;

  coefficient_file u_coefficients (
    .clock(core_clk),
    .reset_n(rst_n),
    .scan_enable(scan_en),
    .read_pair(coefficient_pair),
    .read_column(coefficient_column),
    .read_even(coefficient_even),
    .read_odd(coefficient_odd),
    .read_share(coefficient_share),
    .write_valid(coefficient_write),
    .write_load(coefficient_load),
    .answer_request(coefficient_answer),
    .address(update_address),
    .write_data(update_data),
    .answer_valid(dec_read_valid),
    .answer_data(dec_read_data)
  );

  // integration and errors
  logic error_valid;
  logic [1:0] error_pair;
  logic [5:0] error_vector;
  logic [1:0][1:0][31:0] errors;
  logic references_used;
  logic [5:0] references_vector;
  logic decision_valid;
  logic [7:0] decision_bits;

  integrator u_integrator (
    .clock(core_clk),
    .reset_n(rst_n),
    .scan_enable(scan_en),
    .flush(abandon),
    .reference_restart(ref_req),
    .reference_valid(ref_valid),
    .reference_data(ref_data),
    .threshold_write(threshold_write),
    .threshold_index(update_address[2:0]),
    .threshold_data(update_data),
    .y_valid(y_valid),
    .y_pair(y_pair),
    .y_vector(y_vector),
    .y_even(y_even),
    .y_odd(y_odd),
    .error_valid(error_valid),
    .error_pair(error_pair),
    .error_vector(error_vector),
    .errors(errors),
    .references_used(references_used),
    .references_vector(references_vector),
    .decision_valid(decision_valid),
    .decision_bits(decision_bits)
  );

  gradient_unit u_gradient (
    .clock(core_clk),
    .reset_n(rst_n),
    .scan_enable(scan_en),
    .flush(abandon),
    .error_valid(error_valid),
    .error_pair(error_pair),
    .error_vector(error_vector),
    .errors(errors),
    .samples(samples),
    .grad_valid(grad_valid),
    .grad_first(grad_first),
    .grad_last(grad_last),
    .grad_index(grad_index),
    .grad_data(grad_data)
  );

  // control
  lane_control u_control (
    .clock(core_clk),
    .reset_n(rst_n),
    .upd_valid(upd_valid),
    .upd_op(upd_op),
    .upd_addr(upd_addr),
    .upd_data(upd_data),
    .upd_link_reset(upd_link_reset),
    .coefficient_write(coefficient_write),
    .coefficient_load(coefficient_load),
    .coefficient_answer(coefficient_answer),
    .coefficient_share(coefficient_share),
    .update_address(update_address),
    .update_data(update_data),
    .threshold_write(threshold_write),
    .link_reset(link_reset),
    .link_reset_request(link_reset_request),
    .link_up(link_up),
    .watchdog_expired(watchdog_expired),
    .window_start(window_start),
    .window_drop(window_drop),
    .window_too_soon(window_too_soon),
    .window_unarmed(window_unarmed),
    .abandon(abandon),
    .clock_lost(clock_lost),
    .shot_framing_error(shot_framing_error),
    .decision_valid(decision_valid),
    .decision_bits(decision_bits),
    .references_used(references_used),
    .references_vector(references_vector),
    .ref_req(ref_req),
    .ref_index(ref_index),
    .dec_start(dec_start),
    .dec_drop(dec_drop),
    .dec_unarmed(dec_unarmed),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits),
    .dec_flags(dec_flags),
    .dec_link_up(dec_link_up)
  );

endmodule

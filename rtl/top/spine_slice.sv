// Spine slice of one lane: trace RAM, gradient sums, LMS update, shot and result queues.
// Commands for the lane arrive from the decoder one beat per cycle and are applied in order,
// so the configuration rule is decided here on the header with every earlier command of the
// lane already counted. Configuration, reads and deltas share the lane's update bus, and the
// rule keeps them apart in time.
module spine_slice (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // decoder broadcast
  input  logic         command_select,
  input  logic         command_shot,
  input  logic         command_config,
  input  logic         command_item,
  input  logic         command_link_reset,
  input  logic         command_read,
  input  logic [1:0]   command_space,
  input  logic [7:0]   command_address,
  input  logic         command_second,
  input  logic [63:0]  command_data,

  // lane
  input  logic         ref_req,
  input  logic [5:0]   ref_index,
  output logic         ref_valid,
  output logic [63:0]  ref_data,
  input  logic         grad_valid,
  input  logic         grad_first,
  input  logic         grad_last,
  input  logic [6:0]   grad_index,
  input  logic [63:0]  grad_data,
  output logic         upd_valid,
  output logic [1:0]   upd_op,
  output logic [5:0]   upd_addr,
  output logic [31:0]  upd_data,
  output logic         upd_arm,
  output logic         upd_busy,
  output logic         upd_link_reset,
  input  logic         dec_start,
  input  logic         dec_drop,
  input  logic         dec_unarmed,
  input  logic         dec_valid,
  input  logic [7:0]   dec_bits,
  input  logic [2:0]   dec_flags,
  input  logic         dec_link_up,
  input  logic         dec_read_valid,
  input  logic [31:0]  dec_read_data,

  // result arbiter
  input  logic         result_pop,
  output logic         result_valid,
  output logic [28:0]  result_word
);

  import xtc_pkg::*;

  localparam logic [7:0] TONE_MASK = 8'((1 << TONES) - 1);

  logic         beat_clock;
  logic [1:0]   beat_space;
  logic [7:0]   beat_address;
  logic         beat_second;
  logic [63:0]  beat_data;
  logic         shot;
  logic         header;
  logic         data_beat;
  logic         item;
  logic         link_reset;
  logic         read;
  logic         busy;
  logic         config_accepted;
  logic         read_allowed;
  logic         discard;
  logic         discard_read;

  logic         armed;
  logic         queue_busy;
  logic         running_mode;
  logic [7:0]   running_labels;
  logic [7:0]   running_tag;
  logic         reject_valid;
  logic [25:0]  reject_word;
  logic         window_valid;
  logic [25:0]  window_word;
  logic         flush_free;
  logic         flush_valid;
  logic [25:0]  flush_word;

  logic         decision_valid;
  logic [25:0]  decision_word;
  logic         command_word_valid;
  logic [25:0]  command_word;
  logic         read_issue;
  logic         read_lost;
  logic         read_free;

  logic         update_enable;
  logic [4:0]   update_step;
  logic         gradients_done;
  logic         delta_valid;
  logic [5:0]   delta_address;
  logic [31:0]  delta_data;
  logic         update_busy;

  logic         register_write;
  logic         coefficient_write;
  logic         trace_write;
  logic [63:0]  trace_low;
  logic         trace_low_write;
  logic         trace_low_clock;
  logic         update_load;
  logic         update_clock;

  logic         trace_enable;
  logic [7:0]   trace_address;
  logic [127:0] trace_read_data;
  logic         reader_enable;
  logic [7:0]   reader_address;

  logic         sum_read_enable;
  logic [6:0]   sum_read_address;
  logic [63:0]  sum_read_data;
  logic         sum_read_issued;
  logic         sum_clock;
  logic [63:0]  sum_registered;
  logic         accumulate_read;
  logic [6:0]   accumulate_address;
  logic         update_read;
  logic [6:0]   update_address;
  logic         sum_write_enable;
  logic [6:0]   sum_write_address;
  logic [63:0]  sum_write_data;

  // decoder broadcast, registered on arrival
  // Every beat is taken into flops here before any decode, because the decoder sits at the
  // far end of the spine. Only this lane's beats load the payload.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      shot <= 1'b0;
      header <= 1'b0;
      data_beat <= 1'b0;
      link_reset <= 1'b0;
      read <= 1'b0;
    end else begin
      shot <= command_select && command_shot;
      header <= command_select && command_config;
      data_beat <= command_select && command_item;
      link_reset <= command_select && command_link_reset;
      read <= command_select && command_read;
    end
  end

  clock_gate #(.DRIVE(4)) u_beat_gate (
    .clock       (clock),
    .enable      (command_select),
    .scan_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_space <= command_space;
    beat_address <= command_address;
    beat_second <= command_second;
    beat_data <= command_data;
  end

  // command decode
  assign item = data_beat && config_accepted;
  assign busy = queue_busy || update_busy;

  assign read_allowed = !busy && (beat_space == SPACE_COEFFICIENT);
  assign discard_read = read && !read_allowed;
  assign discard = (header && (busy || beat_space == 2'd3)) || discard_read;
  assign read_issue = read && read_allowed && read_free;
  assign read_lost = read && read_allowed && !read_free;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_accepted <= 1'b0;
    end else if (header) begin
      config_accepted <= !busy && (beat_space != 2'd3);
    end
  end

  assign register_write = item && (beat_space == SPACE_REGISTER);
  assign coefficient_write = item && (beat_space == SPACE_COEFFICIENT);
  assign trace_write = item && (beat_space == SPACE_TRACE) && beat_second;

  // registers kept in the slice
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_enable <= 1'b0;
      update_step <= '0;
    end else if (register_write && beat_address == REG_LMS_CONTROL) begin
      update_enable <= beat_data[8];
      update_step <= beat_data[4:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      upd_link_reset <= 1'b0;
    end else begin
      upd_link_reset <= link_reset;
    end
  end

  // update bus, deltas and configuration never overlap
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= delta_valid || coefficient_write || read_issue
                   || (register_write && beat_address[7:3] == REG_THRESHOLD[7:3]);
    end
  end

  assign update_load = delta_valid || register_write || coefficient_write || read_issue;

  clock_gate #(.DRIVE(3)) u_update_gate (
    .clock       (clock),
    .enable      (update_load),
    .scan_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (delta_valid) begin
      upd_op <= UPD_ADD;
      upd_addr <= delta_address;
      upd_data <= delta_data;
    end else begin
      upd_data <= beat_data[31:0];
      if (register_write) begin
        upd_op <= UPD_REGISTER;
        upd_addr <= {3'd0, beat_address[2:0]};
      end else begin
        upd_op <= coefficient_write ? UPD_LOAD : UPD_READ;
        upd_addr <= beat_address[5:0];
      end
    end
  end

  // shot commands
  shot_queue u_shots (
    .clock          (clock),
    .reset_n        (reset_n),
    .shot_valid     (shot),
    .shot_mode      (beat_data[56]),
    .shot_labels    (beat_data[55:48]),
    .shot_tag       (beat_data[47:40]),
    .link_reset     (link_reset),
    .lane_link_up   (dec_link_up),
    .window_start   (dec_start),
    .window_drop    (dec_drop),
    .window_unarmed (dec_unarmed),
    .window_cause   (dec_flags[0]),
    .shot_end       (dec_valid),
    .armed          (armed),
    .busy           (queue_busy),
    .running_mode   (running_mode),
    .running_labels (running_labels),
    .running_tag    (running_tag),
    .reject_valid   (reject_valid),
    .reject_word    (reject_word),
    .window_valid   (window_valid),
    .window_word    (window_word),
    .flush_free     (flush_free),
    .flush_valid    (flush_valid),
    .flush_word     (flush_word)
  );

  assign upd_arm = armed;
  assign upd_busy = update_busy;

  // result words
  always_comb begin
    decision_valid = dec_valid;
    decision_word = '0;
    decision_word[21:14] = running_tag;
    if (dec_flags[0]) begin
      decision_word[25:22] = RES_ABANDONED;
      decision_word[0] = dec_flags[1];
    end else begin
      decision_word[25:22] = RES_DECISION;
      decision_word[13:6] = dec_bits & TONE_MASK;
      decision_word[5] = running_mode;
      decision_word[4] = dec_flags[2];
    end

    command_word_valid = reject_valid || discard;
    command_word = reject_word;
    if (discard) begin
      command_word = '0;
      command_word[25:22] = RES_CONFIG_DISCARDED;
      command_word[21:20] = beat_space;
      command_word[19:12] = beat_address;
      command_word[0] = discard_read;
    end
  end

  result_queue u_results (
    .clock             (clock),
    .reset_n           (reset_n),
    .decision_valid    (decision_valid),
    .decision_word     (decision_word),
    .window_valid      (window_valid),
    .window_word       (window_word),
    .flush_valid       (flush_valid),
    .flush_word        (flush_word),
    .flush_free        (flush_free),
    .command_valid     (command_word_valid),
    .command_word      (command_word),
    .read_issue        (read_issue),
    .read_address      (beat_address[5:0]),
    .read_lost         (read_lost),
    .read_free         (read_free),
    .read_answer_valid (dec_read_valid),
    .read_answer_data  (dec_read_data),
    .pop               (result_pop),
    .head_valid        (result_valid),
    .head_word         (result_word)
  );

  // trace RAM, written in two beats, low half first
  assign trace_low_write = item && (beat_space == SPACE_TRACE) && !beat_second;

  clock_gate #(.DRIVE(4)) u_trace_low_gate (
    .clock       (clock),
    .enable      (trace_low_write),
    .scan_enable (scan_en),
    .gated_clock (trace_low_clock)
  );

  always_ff @(posedge trace_low_clock) begin
    trace_low <= beat_data;
  end

  reference_reader u_reader (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (scan_en),
    .request       (ref_req),
    .request_index (ref_index),
    .read_enable   (reader_enable),
    .read_address  (reader_address),
    .read_data     (trace_read_data),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data)
  );

  assign trace_enable = trace_write || reader_enable;
  assign trace_address = trace_write ? beat_address : reader_address;

  trace_ram u_trace_ram (
    .clock        (clock),
    .test_mode    (test_mode),
    .enable       (trace_enable),
    .write_enable (trace_write),
    .address      (trace_address),
    .write_data   ({beat_data, trace_low}),
    .read_data    (trace_read_data)
  );

  // gradient sums and the update
  accumulator u_accumulator (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (scan_en),
    .grad_valid    (grad_valid),
    .grad_first    (grad_first),
    .grad_last     (grad_last),
    .grad_index    (grad_index),
    .grad_data     (grad_data),
    .read_enable   (accumulate_read),
    .read_address  (accumulate_address),
    .sum_old       (sum_registered),
    .write_enable  (sum_write_enable),
    .write_address (sum_write_address),
    .write_data    (sum_write_data),
    .shot_start    (dec_start),
    .done          (gradients_done)
  );

  update_sequencer u_sequencer (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_en),
    .shot_end       (dec_valid),
    .shot_abandoned (dec_flags[0]),
    .decisions      (dec_bits),
    .running_mode   (running_mode),
    .running_labels (running_labels),
    .update_enable  (update_enable),
    .update_step    (update_step),
    .gradients_done (gradients_done),
    .read_enable    (update_read),
    .read_address   (update_address),
    .sum            (sum_registered),
    .delta_valid    (delta_valid),
    .delta_address  (delta_address),
    .delta_data     (delta_data),
    .busy           (update_busy)
  );

  assign sum_read_enable = accumulate_read || update_read;
  assign sum_read_address = update_read ? update_address : accumulate_address;

  // macro output registered once for both readers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sum_read_issued <= 1'b0;
    end else begin
      sum_read_issued <= sum_read_enable;
    end
  end

  clock_gate #(.DRIVE(4)) u_sum_gate (
    .clock       (clock),
    .enable      (sum_read_issued),
    .scan_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_registered <= sum_read_data;
  end

  acc_regfile u_acc_regfile (
    .clock         (clock),
    .test_mode     (test_mode),
    .read_enable   (sum_read_enable),
    .read_address  (sum_read_address),
    .read_data     (sum_read_data),
    .write_enable  (sum_write_enable),
    .write_address (sum_write_address),
    .write_data    (sum_write_data)
  );

endmodule

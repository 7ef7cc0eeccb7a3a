// Shot commands of one lane: a queue of two and the running shot.
// The lane pops the head when it starts or drops a window. When the link goes down the queue
// is flushed one command at a time, but only after the lane has reported its running shot, so
// ABANDONED always comes out ahead of the COMMAND_FLUSHED words.
module shot_queue (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        shot_valid,
  input  logic        shot_mode,
  input  logic [7:0]  shot_labels,
  input  logic [7:0]  shot_tag,
  input  logic        link_reset,
  input  logic        lane_link_up,

  input  logic        window_start,
  input  logic        window_drop,
  input  logic        window_unarmed,
  input  logic        window_cause,
  input  logic        shot_end,

  output logic        armed,
  output logic        busy,
  output logic        running_mode,
  output logic [7:0]  running_labels,
  output logic [7:0]  running_tag,

  output logic        reject_valid,
  output logic [25:0] reject_word,
  output logic        window_valid,
  output logic [25:0] window_word,
  input  logic        flush_free,
  output logic        flush_valid,
  output logic [25:0] flush_word
);

  import xtc_pkg::RES_COMMAND_REJECTED;
  import xtc_pkg::RES_COMMAND_FLUSHED;
  import xtc_pkg::RES_WINDOW_DROPPED;
  import xtc_pkg::RES_WINDOW_UNARMED;

  logic [16:0] entry [2];
  logic [1:0]  count;
  logic        running;
  logic        link_down_held;
  logic        link_seen_low;
  logic        link_down;
  logic        flushing;
  logic        push;
  logic        pop;
  logic        flush_pop;
  logic [7:0]  head_tag;

  // link state, held down from the command until the lane has gone down and come back
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      link_down_held <= 1'b0;
      link_seen_low <= 1'b0;
    end else if (link_reset) begin
      link_down_held <= 1'b1;
      link_seen_low <= 1'b0;
    end else if (link_down_held) begin
      if (!lane_link_up) begin
        link_seen_low <= 1'b1;
      end
      if (link_seen_low && lane_link_up) begin
        link_down_held <= 1'b0;
      end
    end
  end

  assign link_down = link_down_held || !lane_link_up;

  // queue of two, head in entry 0
  assign head_tag = entry[0][7:0];
  assign flush_pop = flushing && !running && (count != 2'd0) && flush_free && !window_start && !window_drop;
  assign pop = window_start || window_drop || flush_pop;
  assign reject_valid = shot_valid && (link_down || flushing || count == 2'd2);
  assign push = shot_valid && !reject_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= '0;
      flushing <= 1'b0;
    end else begin
      count <= count - {1'b0, pop && count != 2'd0} + {1'b0, push};
      if (link_down && count != 2'd0) begin
        flushing <= 1'b1;
      end else if (count == 2'd0) begin
        flushing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push) begin
      if (count == 2'd0 || (count == 2'd1 && pop)) begin
        entry[0] <= {shot_mode, shot_labels, shot_tag};
      end else begin
        entry[1] <= {shot_mode, shot_labels, shot_tag};
      end
    end
  end

  // running shot
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (window_start) begin
      running <= 1'b1;
    end else if (shot_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (window_start) begin
      {running_mode, running_labels, running_tag} <= entry[0];
    end
  end

  assign armed = (count != 2'd0) && !flushing;
  assign busy = running || (count != 2'd0);

  // result words
  always_comb begin
    reject_word = '0;
    reject_word[25:22] = RES_COMMAND_REJECTED;
    reject_word[21:14] = shot_tag;
    reject_word[0] = link_down || flushing;

    window_valid = window_drop || window_unarmed;
    window_word = '0;
    if (window_drop) begin
      window_word[25:22] = RES_WINDOW_DROPPED;
      window_word[21:14] = head_tag;
      window_word[0] = window_cause;
    end else begin
      window_word[25:22] = RES_WINDOW_UNARMED;
    end

    flush_valid = flush_pop;
    flush_word = '0;
    flush_word[25:22] = RES_COMMAND_FLUSHED;
    flush_word[21:14] = head_tag;
  end

endmodule

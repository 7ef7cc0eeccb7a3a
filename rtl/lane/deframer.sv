// Tone and vector framing of the buffer words, shot windows and the converter watchdog.
// The tone counter follows the rising-edge frame bit, and a window opens at a tone 0 that also
// carries the falling-edge frame bit. Only the words of a running shot go on to the multipliers,
// tagged with their tone and vector. The link going down abandons a running shot.
module deframer
  import xtc_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        link_up,
  input  logic        link_reset,
  input  logic        read_valid,
  input  logic [25:0] read_data,
  input  logic        write_overflow,
  input  logic        column_overflow,

  input  logic        upd_arm,
  input  logic        upd_busy,

  output logic        column_valid,
  output logic        column_close,
  output logic        column_close_only,
  output logic [2:0]  column_tone,
  output logic [5:0]  column_vector,
  output logic [11:0] column_i,
  output logic [11:0] column_q,

  output logic        window_start,
  output logic        window_drop,
  output logic        window_too_soon,
  output logic        window_unarmed,
  output logic        abandon,
  output logic        clock_lost,
  output logic        shot_framing_error,
  output logic        watchdog_expired
);

  localparam logic [5:0] LAST_VECTOR = 6'(SHOT_VECTORS - 1);
  localparam logic [2:0] LAST_TONE = 3'(TONES - 1);

  logic aligned;
  logic [2:0] tone;
  logic running;
  logic [5:0] vector;
  logic gap_known;
  logic [2:0] gap_count;
  logic [3:0] idle_cycles;

  // word fields
  logic frame_rise;
  logic frame_fall;
  assign frame_rise = read_data[12];
  assign frame_fall = read_data[25];
  assign column_i = read_data[11:0];
  assign column_q = read_data[24:13];

  // link state
  logic link_down;
  assign link_down = !link_up || link_reset || watchdog_expired;
  assign abandon = running && link_down;
  assign clock_lost = watchdog_expired;

  // tone position
  logic usable;
  logic [2:0] expected;
  logic [2:0] word_tone;
  logic misframe;
  logic vector_start;

  assign usable = read_valid && !link_down && (aligned || frame_rise);
  assign expected = (tone == LAST_TONE) ? 3'd0 : tone + 3'd1;
  assign word_tone = (!aligned || frame_rise) ? 3'd0 : expected;
  assign misframe = usable && aligned && frame_rise && expected != 3'd0;
  assign vector_start = usable && word_tone == 3'd0;

  // windows
  logic window;
  logic too_soon;
  assign window = vector_start && !running && frame_fall;
  assign too_soon = gap_known && gap_count < 3'(MIN_GAP);
  assign window_unarmed = window && !upd_arm;
  assign window_drop = window && upd_arm && (too_soon || upd_busy);
  assign window_too_soon = too_soon;
  assign window_start = window && upd_arm && !too_soon && !upd_busy;

  // shot words
  logic cut_short;
  logic shot_word;
  logic shot_done;
  assign cut_short = running && vector_start && vector == LAST_VECTOR;
  assign shot_word = usable && ((running && !cut_short) || window_start);
  assign shot_done = shot_word && vector == LAST_VECTOR && word_tone == LAST_TONE;

  // A realigned frame leaves the vector before it open, so that word asks the multiplier
  // to close it first. A cut in the last vector sends the close on its own.
  assign column_valid = shot_word || cut_short;
  assign column_close = misframe && running;
  assign column_close_only = cut_short;
  assign column_tone = word_tone;

  always_comb begin
    if (window_start) begin
      column_vector = '0;
    end else if (running && vector_start) begin
      column_vector = vector + 6'd1;
    end else begin
      column_vector = vector;
    end
  end

  // framing and shot state
  always_ff @(posedge clock) begin
    if (!reset_n || link_down) begin
      aligned <= 1'b0;
      tone <= '0;
    end else if (usable) begin
      aligned <= 1'b1;
      tone <= word_tone;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || link_down) begin
      running <= 1'b0;
      vector <= '0;
    end else if (window_start) begin
      running <= 1'b1;
      vector <= '0;
    end else if (shot_done || cut_short) begin
      running <= 1'b0;
    end else if (running && vector_start) begin
      vector <= vector + 6'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || window_start) begin
      shot_framing_error <= 1'b0;
    end else if (running && (misframe || (usable && frame_fall) || write_overflow
                             || column_overflow)) begin
      shot_framing_error <= 1'b1;
    end
  end

  // vectors since the end of the last accepted window
  always_ff @(posedge clock) begin
    if (!reset_n || link_down) begin
      gap_known <= 1'b0;
      gap_count <= '0;
    end else if (shot_done) begin
      gap_known <= 1'b1;
      gap_count <= '0;
    end else if (cut_short) begin
      gap_known <= 1'b1;
      gap_count <= 3'd1;
    end else if (vector_start && !running && !window_start && gap_count != 3'(MIN_GAP)) begin
      gap_count <= gap_count + 3'd1;
    end
  end

  // watchdog
  always_ff @(posedge clock) begin
    if (!reset_n || link_down || !aligned || read_valid) begin
      idle_cycles <= '0;
    end else begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      watchdog_expired <= 1'b0;
    end else begin
      watchdog_expired <= !link_down && aligned && !read_valid
                          && idle_cycles == 4'(WATCHDOG_CYCLES - 1);
    end
  end

endmodule

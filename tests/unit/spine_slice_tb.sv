// Unit bench of one spine slice, with the bench standing in for the lane, decoder and arbiter
module spine_slice_tb;

  import xtc_pkg::*;

  localparam int SHOTS = 5;
  localparam int VECTOR_TERMS = 2 * TONES * TONES;
  localparam int TERMS = 16 * VECTOR_TERMS;
  localparam int DELTAS = TONES * TONES;

  // four vector slots of 4.25 cycles per tone
  localparam int GRADIENT_SPACING = 17 * TONES;
  localparam logic [7:0] TONE_MASK = 8'((1 << TONES) - 1);

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic test_mode = 1'b0;

  logic        command_select = 1'b0;
  logic        command_shot = 1'b0;
  logic        command_config = 1'b0;
  logic        command_item = 1'b0;
  logic        command_link_reset = 1'b0;
  logic        command_read = 1'b0;
  logic [1:0]  command_space = '0;
  logic [7:0]  command_address = '0;
  logic        command_second = 1'b0;
  logic [63:0] command_data = '0;

  logic        ref_req = 1'b0;
  logic [5:0]  ref_index = '0;
  logic        ref_valid;
  logic [63:0] ref_data;
  logic        grad_valid = 1'b0;
  logic        grad_first = 1'b0;
  logic        grad_last = 1'b0;
  logic [6:0]  grad_index = '0;
  logic [63:0] grad_data = '0;
  logic        upd_valid;
  logic [1:0]  upd_op;
  logic [5:0]  upd_addr;
  logic [31:0] upd_data;
  logic        upd_arm;
  logic        upd_busy;
  logic        upd_link_reset;
  logic        dec_start = 1'b0;
  logic        dec_drop = 1'b0;
  logic        dec_unarmed = 1'b0;
  logic        dec_valid = 1'b0;
  logic [7:0]  dec_bits = '0;
  logic [2:0]  dec_flags = '0;
  logic        dec_link_up = 1'b1;
  logic        dec_read_valid = 1'b0;
  logic [31:0] dec_read_data = '0;
  logic        result_pop = 1'b0;
  logic        result_valid;
  logic [28:0] result_word;

  logic [63:0]  terms [SHOTS * TERMS];
  logic [31:0]  params [SHOTS];
  logic [31:0]  deltas [SHOTS * DELTAS];
  logic [127:0] trace [256];
  logic [7:0]   held_tags [2] = '{8'h4C, 8'hB3};

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  logic scan_en = 1'b0;

  spine_slice dut (.*);

  always #5 clock = !clock;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic expect_equal(input logic [63:0] seen, input logic [63:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: seen %h, expected %h", what, seen, wanted));
    end
  endtask

  // decoder broadcast, one beat per cycle, driven on the falling edge
  // The slice registers every beat on arrival, so a beat acts one cycle after it is driven.
  task automatic beat(input string kind, input logic [1:0] space, input logic [7:0] address,
                      input logic second, input logic [63:0] data);
    @(negedge clock);
    command_select = 1'b1;
    command_shot = (kind == "shot");
    command_config = (kind == "config");
    command_item = (kind == "item");
    command_link_reset = (kind == "link_reset");
    command_read = (kind == "read");
    command_space = space;
    command_address = address;
    command_second = second;
    command_data = data;
    @(negedge clock);
    command_select = 1'b0;
    command_shot = 1'b0;
    command_config = 1'b0;
    command_item = 1'b0;
    command_link_reset = 1'b0;
    command_read = 1'b0;
  endtask

  task automatic header(input logic [1:0] space, input logic [7:0] address, input int count);
    beat("config", space, address, 1'b0, {4'h2, 3'd0, 1'b0, 2'b00, space, 4'd0, address, 31'd0, 9'(count)});
  endtask

  task automatic shot(input logic mode, input logic [7:0] labels, input logic [7:0] tag);
    beat("shot", 2'd0, tag, 1'b0, {4'h1, 3'd0, mode, labels, tag, 40'd0});
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clock);
    signal = 1'b1;
    @(negedge clock);
    signal = 1'b0;
  endtask

  // the arbiter side: take the head, pop with a registered pulse
  // The slice registers the pop too, so the head moves one cycle after the pulse ends.
  task automatic take_word(input logic [3:0] kind, input logic [2:0] lost, input logic [21:0] payload,
                           input string what);
    int waited = 0;
    @(negedge clock);
    while (!result_valid && waited < 200) begin
      @(negedge clock);
      waited++;
    end
    expect_equal({35'd0, result_word}, {35'd0, kind, lost, payload}, what);
    result_pop = 1'b1;
    @(negedge clock);
    result_pop = 1'b0;
    @(negedge clock);
  endtask

  // a held word must really have been held, or the item tests only the direct path
  task automatic expect_held(input int source, input string what);
    checks++;
    if (!dut.u_results.held_valid[source]) begin
      fail($sformatf("%s: source %0d holds no word", what, source));
    end
  endtask

  task automatic expect_no_word(input string what);
    checks++;
    if (result_valid) begin
      fail($sformatf("%s: unexpected word %h", what, result_word));
    end
  endtask

  // update bus monitor
  logic [31:0] seen_delta [64];
  int          delta_count = 0;
  int          last_delta_cycle = 0;
  logic [1:0]  last_op;
  logic [5:0]  last_addr;
  logic [31:0] last_data;
  int          upd_count = 0;

  always @(posedge clock) begin
    if (upd_valid) begin
      upd_count <= upd_count + 1;
      last_op <= upd_op;
      last_addr <= upd_addr;
      last_data <= upd_data;
      if (upd_op == UPD_ADD) begin
        seen_delta[upd_addr] <= upd_data;
        delta_count <= delta_count + 1;
        last_delta_cycle <= cycle;
      end
    end
  end

  // reference beats monitor
  logic [63:0] beats [8];
  int          beat_count = 0;
  int          first_beat_cycle = 0;
  int          request_cycle = 0;

  always @(posedge clock) begin
    if (ref_valid) begin
      if (beat_count < 8) begin
        beats[beat_count] <= ref_data;
      end
      if (beat_count == 0) begin
        first_beat_cycle <= cycle;
      end
      beat_count <= beat_count + 1;
    end
  end

  task automatic run_shot(input int number);
    logic [4:0] step;
    logic       mode;
    logic [7:0] labels;
    logic [7:0] bits;
    int         grad_last_cycle;
    int         term;
    logic [7:0] tag;

    {step, mode, labels, bits} = {params[number][28:24], params[number][16], params[number][15:8],
                                  params[number][7:0]};
    tag = 8'(8'h40 + number);

    header(SPACE_REGISTER, REG_LMS_CONTROL, 1);
    beat("item", SPACE_REGISTER, REG_LMS_CONTROL, 1'b0, {55'd0, 1'b1, 3'd0, step});
    shot(mode, labels, tag);
    repeat (2) @(negedge clock);
    expect_equal({63'd0, upd_arm}, 64'd1, "upd_arm after SHOT");
    pulse(dec_start);
    expect_equal({63'd0, upd_arm}, 64'd0, "upd_arm after dec_start");

    // 16 gradient vectors, four vector slots apart
    term = 0;
    for (int vector = 0; vector < 16; vector++) begin
      for (int t = 0; t < VECTOR_TERMS; t++) begin
        @(negedge clock);
        grad_valid = 1'b1;
        grad_first = (vector == 0);
        grad_last = (vector == 15) && (t == VECTOR_TERMS - 1);
        grad_index = {1'(t % 2), 3'(t / (2 * TONES)), 3'((t / 2) % TONES)};
        grad_data = terms[number * TERMS + term];
        term++;
        // the decision leaves the lane before the last terms drain
        dec_valid = (vector == 15) && (t == VECTOR_TERMS - 28);
        dec_bits = bits;
      end
      @(negedge clock);
      grad_valid = 1'b0;
      grad_first = 1'b0;
      grad_last = 1'b0;
      dec_valid = 1'b0;
      if (vector == 15) begin
        grad_last_cycle = cycle;
      end else begin
        repeat (GRADIENT_SPACING - VECTOR_TERMS - 1) @(negedge clock);
      end
    end

    take_word(RES_DECISION, 3'd0, {tag, bits & TONE_MASK, mode, 5'd0}, "DECISION word");
    expect_equal({63'd0, upd_busy}, 64'd1, "upd_busy during the update");

    // a configuration packet against the running update is discarded whole
    header(SPACE_COEFFICIENT, 8'h12, 2);
    beat("item", SPACE_COEFFICIENT, 8'h12, 1'b0, 64'h1234_5678);
    beat("item", SPACE_COEFFICIENT, 8'h13, 1'b0, 64'h1234_5678);
    take_word(RES_CONFIG_DISCARDED, 3'd0, {SPACE_COEFFICIENT, 8'h12, 12'd0}, "CONFIG_DISCARDED word");

    while (upd_busy) begin
      @(negedge clock);
    end
    repeat (3) @(negedge clock);
    expect_equal(64'(delta_count), 64'(DELTAS * (number + 1)), "delta count");
    for (int i = 0; i < TONES; i++) begin
      for (int j = 0; j < TONES; j++) begin
        expect_equal({32'd0, seen_delta[{3'(i), 3'(j)}]}, {32'd0, deltas[number * DELTAS + i * TONES + j]},
                     $sformatf("shot %0d delta %0d %0d", number, i, j));
      end
    end
    $display("shot %0d step %0d mode %0d: last delta %0d cycles after the last gradient term",
             number, step, mode, last_delta_cycle - grad_last_cycle);
    checks++;
    if (last_delta_cycle - grad_last_cycle > DELTAS + 16) begin
      fail("update too slow");
    end
  endtask

  initial begin
    $readmemh("terms.hex", terms);
    $readmemh("params.hex", params);
    $readmemh("deltas.hex", deltas);
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // threshold and coefficient writes go to the lane
    header(SPACE_REGISTER, 8'h03, 1);
    beat("item", SPACE_REGISTER, 8'h03, 1'b0, 64'hFFFF_FFFF_8000_0001);
    repeat (2) @(negedge clock);
    expect_equal({last_op, last_addr, last_data}, {UPD_REGISTER, 6'd3, 32'h8000_0001}, "threshold write");
    header(SPACE_COEFFICIENT, 8'h3F, 2);
    beat("item", SPACE_COEFFICIENT, 8'h3F, 1'b0, 64'h0000_0000_7FFF_8000);
    repeat (2) @(negedge clock);
    expect_equal({last_op, last_addr, last_data}, {UPD_LOAD, 6'h3F, 32'h7FFF_8000}, "coefficient load");
    beat("item", SPACE_COEFFICIENT, 8'h40, 1'b0, 64'h0000_0000_0001_0002);
    repeat (2) @(negedge clock);
    expect_equal({last_op, last_addr, last_data}, {UPD_LOAD, 6'h00, 32'h0001_0002}, "coefficient load wraps");

    // trace words of sample 5 and 6, then a reference request
    for (int k = 0; k < 256; k++) begin
      trace[k] = {$urandom, $urandom, $urandom, $urandom};
    end
    header(SPACE_TRACE, 8'd20, 8);
    for (int w = 20; w < 28; w++) begin
      beat("item", SPACE_TRACE, 8'(w), 1'b0, trace[w][63:0]);
      beat("item", SPACE_TRACE, 8'(w), 1'b1, trace[w][127:64]);
    end
    for (int s = 5; s < 7; s++) begin
      @(negedge clock);
      beat_count = 0;
      request_cycle = cycle;
      ref_req = 1'b1;
      ref_index = 6'(s);
      @(negedge clock);
      ref_req = 1'b0;
      repeat (20) @(negedge clock);
      expect_equal(64'(beat_count), 64'(TONES), "reference beat count");
      for (int tone = 0; tone < TONES; tone++) begin
        expect_equal(beats[tone], tone % 2 ? trace[s * 4 + tone / 2][127:64] : trace[s * 4 + tone / 2][63:0],
                     $sformatf("reference s %0d tone %0d", s, tone));
      end
    end
    $display("reference beats: first %0d cycles after ref_req", first_beat_cycle - request_cycle);

    // coefficient read answered by the lane
    beat("read", SPACE_COEFFICIENT, 8'h2A, 1'b0, {4'h4, 3'd0, 1'b0, 2'b00, SPACE_COEFFICIENT, 4'd0, 8'h2A, 40'd0});
    repeat (2) @(negedge clock);
    expect_equal({last_op, last_addr}, {UPD_READ, 6'h2A}, "read request");
    repeat (2) @(negedge clock);
    dec_read_valid = 1'b1;
    dec_read_data = 32'hBEEF_0123;
    @(negedge clock);
    dec_read_valid = 1'b0;
    take_word(RES_READ_I, 3'd0, {6'h2A, 16'hBEEF}, "READ_I word");
    take_word(RES_READ_Q, 3'd0, {6'h2A, 16'h0123}, "READ_Q word");
    beat("read", 2'd2, 8'h2A, 1'b0, 64'd0);
    take_word(RES_CONFIG_DISCARDED, 3'd0, {2'd2, 8'h2A, 11'd0, 1'b1}, "READ of space 2 discarded");

    // shots with their updates
    for (int number = 0; number < SHOTS; number++) begin
      run_shot(number);
    end

    // queue of two, a third SHOT is rejected, a window drops the head
    shot(1'b0, 8'h00, 8'h81);
    shot(1'b1, 8'h00, 8'h82);
    shot(1'b0, 8'h00, 8'h83);
    take_word(RES_COMMAND_REJECTED, 3'd0, {8'h83, 14'd0}, "COMMAND_REJECTED queue full");
    @(negedge clock);
    dec_drop = 1'b1;
    dec_flags = 3'b001;
    @(negedge clock);
    dec_drop = 1'b0;
    dec_flags = 3'b000;
    take_word(RES_WINDOW_DROPPED, 3'd0, {8'h81, 13'd0, 1'b1}, "WINDOW_DROPPED");

    // link reset: running shot reported first, then the queue flushed, then SHOT rejected
    pulse(dec_start);
    shot(1'b0, 8'h00, 8'h84);
    beat("link_reset", 2'd0, 8'd0, 1'b0, 64'd0);
    @(negedge clock);
    checks++;
    if (!upd_link_reset) begin
      fail("upd_link_reset pulse");
    end
    shot(1'b0, 8'h00, 8'h85);
    take_word(RES_COMMAND_REJECTED, 3'd0, {8'h85, 13'd0, 1'b1}, "COMMAND_REJECTED link down");
    @(negedge clock);
    dec_link_up = 1'b0;
    repeat (3) @(negedge clock);
    expect_no_word("flush waits for the running shot");
    dec_valid = 1'b1;
    dec_flags = 3'b001;
    dec_bits = 8'h00;
    @(negedge clock);
    dec_valid = 1'b0;
    dec_flags = 3'b000;
    take_word(RES_ABANDONED, 3'd0, {8'h82, 14'd0}, "ABANDONED");
    take_word(RES_COMMAND_FLUSHED, 3'd0, {8'h84, 14'd0}, "COMMAND_FLUSHED");
    repeat (5) @(negedge clock);
    dec_link_up = 1'b1;
    repeat (2) @(negedge clock);
    expect_equal({63'd0, upd_arm}, 64'd0, "queue empty after flush");

    // lost counting: the queue keeps the two oldest words, the next one carries the count
    for (int k = 0; k < 5; k++) begin
      pulse(dec_unarmed);
    end
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "first kept word");
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "second kept word");
    expect_no_word("nothing after the kept words");
    pulse(dec_unarmed);
    take_word(RES_WINDOW_UNARMED, 3'd3, 22'd0, "word after three lost");
    for (int k = 0; k < 12; k++) begin
      pulse(dec_unarmed);
    end
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "first kept word");
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "second kept word");
    pulse(dec_unarmed);
    take_word(RES_WINDOW_UNARMED, 3'd7, 22'd0, "lost count saturates");

    // same-cycle words enter in order, decision then window then command
    // The beat leads the lane's pulses by a cycle, so that all three reach the sources together.
    shot(1'b0, 8'h00, 8'h90);
    pulse(dec_start);
    @(negedge clock);
    command_select = 1'b1;
    command_shot = 1'b1;
    command_data = {4'h1, 3'd0, 1'b0, 8'h00, 8'h91, 40'd0};
    @(negedge clock);
    command_select = 1'b0;
    command_shot = 1'b0;
    dec_valid = 1'b1;
    dec_unarmed = 1'b1;
    dec_bits = 8'hC3;
    dec_flags = 3'b100;
    dec_link_up = 1'b0;
    @(negedge clock);
    dec_valid = 1'b0;
    dec_unarmed = 1'b0;
    dec_flags = 3'b000;
    dec_link_up = 1'b1;
    take_word(RES_DECISION, 3'd0, {8'h90, 8'hC3 & TONE_MASK, 1'b0, 1'b1, 4'd0}, "same cycle: DECISION");
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "same cycle: WINDOW_UNARMED");
    // The third word is offered before any pop can reach the queue, so it finds it full.
    expect_no_word("same cycle: third word lost");
    pulse(dec_unarmed);
    take_word(RES_WINDOW_UNARMED, 3'd1, 22'd0, "same cycle: third word counted");

    // two words in one cycle both fit, window then command
    @(negedge clock);
    command_select = 1'b1;
    command_shot = 1'b1;
    command_data = {4'h1, 3'd0, 1'b0, 8'h00, 8'h92, 40'd0};
    @(negedge clock);
    command_select = 1'b0;
    command_shot = 1'b0;
    dec_unarmed = 1'b1;
    dec_link_up = 1'b0;
    @(negedge clock);
    dec_unarmed = 1'b0;
    dec_link_up = 1'b1;
    take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "same cycle: WINDOW_UNARMED");
    take_word(RES_COMMAND_REJECTED, 3'd0, {8'h92, 13'd0, 1'b1}, "same cycle: COMMAND_REJECTED");

    // Held words keep only their fields, and the queue forms the type code on the way out.
    // Each field is seen at both values over the two tags.

    // The same-cycle shot's update waits for a last gradient term, and the shots below have
    // none, so the last term is sent and the update is switched off.
    @(negedge clock);
    grad_valid = 1'b1;
    grad_last = 1'b1;
    @(negedge clock);
    grad_valid = 1'b0;
    grad_last = 1'b0;
    while (upd_busy) begin
      @(negedge clock);
    end
    header(SPACE_REGISTER, REG_LMS_CONTROL, 1);
    beat("item", SPACE_REGISTER, REG_LMS_CONTROL, 1'b0, 64'd0);
    repeat (4) @(negedge clock);
    expect_no_word("update switched off");

    // window word held behind the shot's end, as when the lane sees a window too soon
    foreach (held_tags[k]) begin
      shot(1'b0, 8'h00, 8'h60 + 8'(k));
      shot(1'b0, 8'h00, held_tags[k]);
      pulse(dec_start);
      @(negedge clock);
      dec_valid = 1'b1;
      dec_drop = 1'b1;
      dec_flags = {2'b00, 1'(k)};
      dec_bits = 8'h00;
      @(negedge clock);
      dec_valid = 1'b0;
      dec_drop = 1'b0;
      dec_flags = 3'b000;
      expect_held(1, "window held");
      take_word(k ? RES_ABANDONED : RES_DECISION, 3'd0, {8'h60 + 8'(k), 14'd0}, "window held: shot end");
      take_word(RES_WINDOW_DROPPED, 3'd0, {held_tags[k], 13'd0, 1'(k)}, "window held: WINDOW_DROPPED");
      expect_equal({63'd0, upd_busy}, 64'd0, "window held: no update");
    end

    // flush word held behind a window that the lane reports before the reset reaches it
    foreach (held_tags[k]) begin
      shot(1'b0, 8'h00, held_tags[k]);
      beat("link_reset", 2'd0, 8'd0, 1'b0, 64'd0);
      repeat (2) @(negedge clock);
      dec_unarmed = 1'b1;
      @(negedge clock);
      dec_unarmed = 1'b0;
      expect_held(2, "flush held");
      take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "flush held: WINDOW_UNARMED");
      take_word(RES_COMMAND_FLUSHED, 3'd0, {held_tags[k], 14'd0}, "flush held: COMMAND_FLUSHED");
      dec_link_up = 1'b0;
      repeat (3) @(negedge clock);
      dec_link_up = 1'b1;
      repeat (2) @(negedge clock);
    end

    // configuration and read discards held behind a window
    foreach (held_tags[k]) begin
      @(negedge clock);
      command_select = 1'b1;
      command_config = !1'(k);
      command_read = 1'(k);
      command_space = k ? 2'd2 : 2'd3;
      command_address = ~held_tags[k];
      @(negedge clock);
      command_select = 1'b0;
      command_config = 1'b0;
      command_read = 1'b0;
      dec_unarmed = 1'b1;
      @(negedge clock);
      dec_unarmed = 1'b0;
      expect_held(3, "discard held");
      take_word(RES_WINDOW_UNARMED, 3'd0, 22'd0, "discard held: WINDOW_UNARMED");
      take_word(RES_CONFIG_DISCARDED, 3'd0, {k ? 2'd2 : 2'd3, ~held_tags[k], 11'd0, 1'(k)},
                "discard held: CONFIG_DISCARDED");
    end

    repeat (10) @(negedge clock);
    if (errors == 0 && checks > 0) begin
      $display("PASS spine_slice, %0d checks", checks);
    end else begin
      $display("FAIL spine_slice, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL spine_slice: watchdog");
    $finish;
  end

endmodule

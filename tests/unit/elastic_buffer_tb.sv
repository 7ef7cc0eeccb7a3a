// Elastic buffer unit testbench
`timescale 1ps / 1ps

module elastic_buffer_tb;

  localparam int CONVERTER_HALF_PS = 2000;
  localparam int CORE_HALF_PS = 471;
  localparam int SLOW_CORE_HALF_PS = 2128;
  localparam int LINK_UP_LIMIT = 80;
  localparam int FAST_CONVERTER_HALF_PS = 1250;

  // The core side counts five converter edges after a request before it trusts the
  // acknowledgement, and one of them may come just before the request ends. Its release
  // then takes two converter edges to cross and one more for the acknowledgement to fall.
  localparam int LINK_UP_MIN_EDGES = 7;
  localparam int TIME_SLOTS = 4096;

  logic        converter_clock;
  logic        core_clock;
  logic        core_reset_request;
  logic [25:0] write_data;
  logic        read_valid;
  logic [25:0] read_data;
  logic        link_up;
  logic        write_overflow;

  elastic_buffer dut (
    .converter_clock(converter_clock),
    .core_clock(core_clock),
    .core_reset_request(core_reset_request),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_data(read_data),
    .link_up(link_up),
    .write_overflow(write_overflow)
  );

  integer seed;
  integer run_seed;
  integer break_word;
  integer errors;

  // random integer in [low, high]
  function automatic integer pick(input integer low, input integer high);
    integer value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    pick = low + (value % (high - low + 1));
  endfunction

  task automatic fail(input integer code, input integer first, input integer second);
    errors = errors + 1;
    if (errors <= 10) begin
      case (code)
        1: $display("ERROR %0t ps: read_valid while the link is down", $time);
        2: $display("ERROR %0t ps: stale word %0d after a reset requested at word %0d", $time, first, second);
        3: $display("ERROR %0t ps: first word %0d after link up at edge %0d", $time, first, second);
        4: $display("ERROR %0t ps: word %0d where %0d was expected", $time, first, second);
        5: $display("ERROR %0t ps: overflow pulse outside the overflow test", $time);
        6: $display("ERROR %0t ps: link_up high %0d cycles after a request", $time, first);
        7: $display("ERROR %0t ps: link not up %0d cycles after the request ended", $time, first);
        8: $display("ERROR %0t ps: link up while the converter clock is stopped", $time);
        9: $display("ERROR %0t ps: last word %0d is %0d edges behind the converter", $time, first, second);
        10: $display("ERROR %0t ps: %0d words dropped and %0d overflow pulses", $time, first, second);
        11: $display("ERROR %0t ps: unknown value on an output", $time);
        12: $display("ERROR %0t ps: link up %0d converter edges after the request ended", $time, first);
        default: $display("ERROR %0t ps: code %0d", $time, code);
      endcase
    end
  endtask

  // clocks, each half period drawn around its nominal value
  integer converter_half = CONVERTER_HALF_PS;
  integer core_half = CORE_HALF_PS;
  logic   converter_running = 1'b0;

  initial begin
    converter_clock = 1'b0;
    forever begin
      if (converter_running) begin
        #(converter_half + pick(-2, 2));
        if (converter_running) begin
          converter_clock = !converter_clock;
        end
      end else begin
        #100;
      end
    end
  end

  initial begin
    core_clock = 1'b0;
    forever begin
      #(core_half + pick(-2, 2));
      core_clock = !core_clock;
    end
  end

  // The word sampled at converter edge n carries n, so every check is on the number alone.
  integer converter_edges;
  real    edge_time [TIME_SLOTS];

  always @(posedge converter_clock) begin
    edge_time[converter_edges % TIME_SLOTS] = $realtime;
    converter_edges = converter_edges + 1;
    #30;
    write_data = 26'(converter_edges);
  end

  // checker at the falling core edge
  integer core_cycles;
  real    last_core_edge;
  integer expected;
  integer words;
  integer received;
  logic   expect_first;
  logic   link_seen;
  integer link_up_edges;
  integer stale_floor;
  integer stale_floor_previous;
  real    floor_time;
  integer floor;
  logic   overflow_allowed;
  integer dropped;
  integer overflow_pulses;
  logic   latency_measured;
  integer latency_skip;
  real    latency_min;
  real    latency_max;
  real    latency;
  logic   expect_link_down;
  integer request_cycle;
  integer release_cycle;
  logic   waiting_link;
  integer link_up_max;
  integer release_edges;
  integer link_up_min_edges;

  always @(posedge core_clock) begin
    last_core_edge = $realtime;
  end

  always @(negedge core_clock) begin
    core_cycles = core_cycles + 1;

    if (core_cycles > 20 && ($isunknown(read_valid) || $isunknown(link_up) || $isunknown(write_overflow))) begin
      fail(11, 0, 0);
    end

    // link state
    if (link_up && !link_seen) begin
      link_up_edges = converter_edges;
      // a link up from the power-up state is judged by the reset that follows
      if (core_cycles > 2) begin
        if (converter_edges - release_edges < link_up_min_edges) begin
          link_up_min_edges = converter_edges - release_edges;
        end
        if (converter_edges - release_edges < LINK_UP_MIN_EDGES) begin
          fail(12, converter_edges - release_edges, 0);
        end
      end
      expect_first = 1'b1;
      latency_skip = 2;
      if (waiting_link) begin
        waiting_link = 1'b0;
        if (core_cycles - release_cycle > link_up_max) begin
          link_up_max = core_cycles - release_cycle;
        end
      end
    end
    link_seen = link_up;

    if (core_reset_request && link_up && core_cycles - request_cycle >= 2) begin
      fail(6, core_cycles - request_cycle, 0);
    end

    if (expect_link_down && link_up) begin
      fail(8, 0, 0);
    end

    if (waiting_link && core_cycles - release_cycle > LINK_UP_LIMIT) begin
      fail(7, core_cycles - release_cycle, 0);
      waiting_link = 1'b0;
    end

    if (write_overflow && core_cycles > 2) begin
      overflow_pulses = overflow_pulses + 1;
      if (!overflow_allowed) begin
        fail(5, 0, 0);
      end
    end

    // words, once the first core edges have cleared the power-up state
    if (read_valid && core_cycles > 2) begin
      received = received + 1;
      if (received == break_word) begin
        $display("NOTE word %0d left out of the check on purpose", read_data);
      end else if (!link_up) begin
        fail(1, 0, 0);
      end else if (expect_first) begin
        expect_first = 1'b0;
        // a request raised after the edge that read this word does not apply to it
        if (floor_time > last_core_edge) begin
          floor = stale_floor_previous;
        end else begin
          floor = stale_floor;
        end
        if (int'(read_data) < floor) begin
          fail(2, int'(read_data), floor);
        end
        if (int'(read_data) + 3 < link_up_edges || int'(read_data) > link_up_edges) begin
          fail(3, int'(read_data), link_up_edges);
        end
        expected = int'(read_data) + 1;
        words = words + 1;
      end else if (int'(read_data) > expected && overflow_allowed) begin
        dropped = dropped + int'(read_data) - expected;
        expected = int'(read_data) + 1;
        words = words + 1;
      end else if (int'(read_data) != expected) begin
        fail(4, int'(read_data), expected);
        expected = int'(read_data) + 1;
      end else begin
        expected = expected + 1;
        words = words + 1;
      end

      // the first words after link up were written while the core side was still in reset
      if (latency_skip > 0) begin
        latency_skip = latency_skip - 1;
      end else if (latency_measured && !overflow_allowed) begin
        latency = (last_core_edge - edge_time[read_data % TIME_SLOTS]) / (2.0 * CORE_HALF_PS);
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
  end

  // stimulus steps
  task automatic pick_clocks;
    converter_half = CONVERTER_HALF_PS + pick(-20, 20);
    core_half = CORE_HALF_PS + pick(-5, 4);
  endtask

  task automatic request_reset(input integer length);
    @(posedge core_clock);
    #1;
    core_reset_request = 1'b1;
    stale_floor_previous = stale_floor;
    stale_floor = converter_edges;
    floor_time = $realtime;
    request_cycle = core_cycles;
    waiting_link = 1'b0;
    repeat (length) begin
      @(posedge core_clock);
    end
    #1;
    core_reset_request = 1'b0;
    release_cycle = core_cycles;
    release_edges = converter_edges;
  endtask

  task automatic wait_link;
    waiting_link = !link_up;
    while (waiting_link) begin
      @(negedge core_clock);
    end
    @(negedge core_clock);
  endtask

  task automatic stream(input integer count);
    repeat (count) begin
      @(posedge converter_clock);
    end
  endtask

  task automatic stop_converter;
    converter_running = 1'b0;
    #(2 * CONVERTER_HALF_PS);
  endtask

  task automatic start_converter;
    pick_clocks();
    #(pick(1, 4000));
    converter_running = 1'b1;
  endtask

  integer step;
  integer phase;

  initial begin
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    seed = run_seed;
    if (!$value$plusargs("break_word=%d", break_word)) begin
      break_word = -1;
    end
    errors = 0;
    phase = 0;
    converter_edges = 0;
    core_cycles = 0;
    expected = 0;
    words = 0;
    received = 0;
    expect_first = 1'b0;
    link_seen = 1'b0;
    link_up_edges = 0;
    stale_floor = 0;
    stale_floor_previous = 0;
    floor_time = 0.0;
    overflow_allowed = 1'b0;
    dropped = 0;
    overflow_pulses = 0;
    latency_measured = 1'b0;
    latency_skip = 0;
    latency_min = 1000.0;
    latency_max = 0.0;
    expect_link_down = 1'b0;
    request_cycle = 0;
    release_cycle = 0;
    waiting_link = 1'b0;
    link_up_max = 0;
    release_edges = 0;
    link_up_min_edges = 1000;
    write_data = '0;
    converter_running = 1'b0;
    pick_clocks();

    phase = 1;
    // power-up with the block reset, the converter clock running or not yet
    core_reset_request = 1'b1;
    if (pick(0, 1) == 0) begin
      fork
        start_converter();
      join_none
    end
    repeat (pick(16, 24)) begin
      @(posedge core_clock);
    end
    #1;
    core_reset_request = 1'b0;
    release_cycle = core_cycles;
    release_edges = converter_edges;
    if (!converter_running) begin
      expect_link_down = 1'b1;
      repeat (pick(100, 300)) begin
        @(posedge core_clock);
      end
      expect_link_down = 1'b0;
      start_converter();
      release_cycle = core_cycles;
    end
    wait_link();
    latency_measured = 1'b1;
    stream(400);

    phase = 2;
    // link resets in mid-stream and inside the handshake
    for (step = 0; step < 40; step = step + 1) begin
      repeat (pick(0, 120)) begin
        @(posedge core_clock);
      end
      if (pick(0, 3) == 0) begin
        request_reset(pick(2, 20));
      end else begin
        request_reset(1);
      end
    end
    wait_link();
    stream(300);

    // A one-cycle request in each core cycle of a word's crossing, counted from the
    // converter edge that writes it: the write, both synchronizer stages and the read.
    for (step = 0; step < 20; step = step + 1) begin
      @(posedge converter_clock);
      repeat (step % 5) begin
        @(posedge core_clock);
      end
      request_reset(1);
      wait_link();
      stream(pick(2, 12));
    end
    stream(100);

    phase = 3;
    // converter clock stopped, then a reset request, then a restart
    for (step = 0; step < 6; step = step + 1) begin
      stream(pick(20, 200));
      stop_converter();
      repeat (pick(0, 30)) begin
        @(posedge core_clock);
      end
      request_reset(pick(1, 16));
      @(negedge core_clock);
      expect_link_down = 1'b1;
      repeat (150) begin
        @(posedge core_clock);
      end
      expect_link_down = 1'b0;
      start_converter();
      release_cycle = core_cycles;
      wait_link();
      stream(200);
    end

    phase = 4;
    // converter clock stopped inside the handshake
    for (step = 0; step < 6; step = step + 1) begin
      stream(pick(20, 200));
      fork
        request_reset(pick(1, 16));
      join_none
      repeat (pick(0, 60)) begin
        @(posedge core_clock);
      end
      stop_converter();
      repeat (pick(50, 200)) begin
        @(posedge core_clock);
      end
      start_converter();
      release_cycle = core_cycles;
      wait_link();
      stream(200);
    end

    phase = 5;
    // converter clock that starts only after the block reset has ended
    for (step = 0; step < 3; step = step + 1) begin
      stop_converter();
      request_reset(16);
      @(negedge core_clock);
      expect_link_down = 1'b1;
      repeat (pick(100, 400)) begin
        @(posedge core_clock);
      end
      expect_link_down = 1'b0;
      start_converter();
      release_cycle = core_cycles;
      wait_link();
      stream(200);
    end

    phase = 6;
    // core clock slower than the converter, so the write side finds the FIFO full
    overflow_allowed = 1'b1;
    core_half = SLOW_CORE_HALF_PS;
    stream(600);
    core_half = CORE_HALF_PS;
    stream(20);
    overflow_allowed = 1'b0;
    if (dropped == 0 || overflow_pulses == 0 || overflow_pulses > dropped) begin
      fail(10, dropped, overflow_pulses);
    end

    phase = 7;
    // Converter faster than the core side's read latency of two to three core cycles, so
    // the write side sometimes sees the read pointer three words behind. The core still
    // reads a word per cycle, the FIFO never holds more than four words, and no word may
    // be lost or reported as an overflow.
    converter_half = FAST_CONVERTER_HALF_PS;
    stream(600);
    pick_clocks();
    stream(20);

    phase = 8;
    // steady stream to the end
    stream(400);
    @(negedge core_clock);
    if (expected + 4 < converter_edges) begin
      fail(9, expected, converter_edges - expected);
    end

    $display("elastic_buffer seed %0d: %0d words, %0d dropped with %0d overflow pulses, link up within %0d core cycles and after at least %0d converter edges",
             run_seed, words, dropped, overflow_pulses, link_up_max, link_up_min_edges);
    $display("elastic_buffer seed %0d: converter edge to read_valid %0.2f to %0.2f core cycles",
             run_seed, latency_min, latency_max);
    if (errors == 0 && words > 5000) begin
      $display("PASS elastic_buffer seed %0d", run_seed);
    end else begin
      $display("FAIL elastic_buffer seed %0d, %0d errors", run_seed, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("FAIL elastic_buffer seed %0d, watchdog at step %0d", run_seed, phase);
    $finish;
  end

endmodule

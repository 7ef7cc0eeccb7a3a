// Self-checking testbench of xtc_top, played from a case folder under tests/cases
module xtc_tb;
  import xtc_pkg::*;

  localparam int LANES = 8;
  localparam int QUEUES = LANES + 1;
  localparam int STATUS_QUEUE = LANES;

  // table capacities
  localparam int STREAM_DEPTH = 16384;
  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int EVENT_DEPTH = 1024;
  localparam int DECISION_DEPTH = 64;

  // lines of lengths.hex
  localparam int LENGTH_LINES = 19;
  localparam int LENGTH_COMMANDS = 8;
  localparam int LENGTH_EXPECT = 9;
  localparam int LENGTH_EVENTS = 18;

  // event kinds of events.hex
  localparam logic [7:0] EVENT_RESET = 8'h01;
  localparam logic [7:0] EVENT_CLOCK_STOP = 8'h02;
  localparam logic [7:0] EVENT_CLOCK_START = 8'h03;
  localparam logic [7:0] EVENT_RESULT_READY = 8'h04;
  localparam logic [7:0] EVENT_CLOCK_PERIOD = 8'h05;

  // bench timing
  localparam real SAMPLE_NS = 4.0;
  localparam real TAIL_NS = 2000.0;
  localparam real WATCHDOG_NS = 20000.0;
  localparam real EDGE_TOLERANCE_NS = 0.001;
  localparam int INITIAL_RESET_CYCLES = 24;
  localparam int MINIMUM_RESET_CYCLES = 16;
  localparam int MAX_ERRORS = 25;

  // rst_n passes two synchronizer flops and one register stage before it reaches the flops
  // that drive cmd_ready and res_valid, so they are held to 0 only from the fifth rising edge
  // that samples rst_n low. cmd_ready must be back within eight edges after rst_n rises.
  localparam int RESET_SETTLE_CYCLES = 5;
  localparam int RELEASE_CYCLES = 8;

  // random reset run
  localparam int SCRAMBLE_RESETS = 5;
  localparam int SCRAMBLE_QUIET_CYCLES = 40;

  // ports
  logic core_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic conv_fclk [LANES];
  logic [11:0] conv_data [LANES];
  logic conv_frame [LANES];
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;

  xtc_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .conv0_fclk(conv_fclk[0]),
    .conv0_data(conv_data[0]),
    .conv0_frame(conv_frame[0]),
    .conv1_fclk(conv_fclk[1]),
    .conv1_data(conv_data[1]),
    .conv1_frame(conv_frame[1]),
    .conv2_fclk(conv_fclk[2]),
    .conv2_data(conv_data[2]),
    .conv2_frame(conv_frame[2]),
    .conv3_fclk(conv_fclk[3]),
    .conv3_data(conv_data[3]),
    .conv3_frame(conv_frame[3]),
    .conv4_fclk(conv_fclk[4]),
    .conv4_data(conv_data[4]),
    .conv4_frame(conv_frame[4]),
    .conv5_fclk(conv_fclk[5]),
    .conv5_data(conv_data[5]),
    .conv5_frame(conv_frame[5]),
    .conv6_fclk(conv_fclk[6]),
    .conv6_data(conv_data[6]),
    .conv6_frame(conv_frame[6]),
    .conv7_fclk(conv_fclk[7]),
    .conv7_data(conv_data[7]),
    .conv7_frame(conv_frame[7]),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // case tables
  logic [31:0] lengths [LENGTH_LINES];
  logic [27:0] streams [LANES * STREAM_DEPTH];
  logic [95:0] commands [COMMAND_DEPTH];
  logic [63:0] expected [QUEUES * EXPECT_DEPTH];
  logic [63:0] events [EVENT_DEPTH];
  logic [31:0] latency_sample [LANES];

  int stream_count [LANES];
  int command_count;
  int expect_count [QUEUES];
  int event_count;
  bit timed;

  // run settings
  string test;
  real period_ns;
  real origin_ns;
  bit scramble;
  int scramble_seed;
  int reset_start [SCRAMBLE_RESETS];
  int link_offset [SCRAMBLE_RESETS];
  int final_release;

  // progress
  int cycle;
  int falling_edges;
  bit configured;
  bit [LANES-1:0] streams_sent;
  bit commands_sent;
  bit events_done;
  int pulses_running;
  int errors;

  // result monitor
  int taken [QUEUES];
  int words_ignored;
  bit released;
  bit checking;
  int low_edges;
  int high_edges;
  logic previous_rst_n;
  logic previous_cmd_ready;
  logic previous_valid;
  logic previous_ready;
  logic [31:0] previous_data;

  // figures
  int fall_cycle [LANES];
  bit latency_armed [LANES];
  bit latency_measured [LANES];
  int latency_cycles [LANES];
  int decision_cycle [LANES][DECISION_DEPTH];
  int decision_count [LANES];

  // Helpers

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic stop_run(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic wait_falling_edge(input real at);
    wait_until(at - EDGE_TOLERANCE_NS);
    @(negedge core_clk);
  endtask

  // xorshift64*, so that a seed gives the same run in every simulator
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value >> 12);
    value = value ^ (value << 25);
    value = value ^ (value >> 27);
    return value;
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    logic [63:0] value;
    value = 64'h9e37_79b9_7f4a_7c15 * (64'(seed) + 64'd1) ^ (64'(stream) * 64'hbf58_476d_1ce4_e5b9);
    if (value == 0) begin
      value = 64'd1;
    end
    return value;
  endfunction

  function automatic real random_fraction(input logic [63:0] state);
    return real'(state[31:0]) / 4294967296.0;
  endfunction

  function automatic int queue_of(input logic [31:0] word);
    if (word[31:28] == RES_BAD_COMMAND) begin
      return STATUS_QUEUE;
    end
    return int'(word[27:25]);
  endfunction

  // Case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string folder;
    string path;
    folder = {"tests/cases/", test, "/"};
    path = {folder, "lengths.hex"};
    if (!file_exists(path)) begin
      stop_run({"no case folder with ", path});
    end
    $readmemh(path, lengths);

    for (int lane = 0; lane < LANES; lane++) begin
      stream_count[lane] = int'(lengths[lane]);
      if (stream_count[lane] > STREAM_DEPTH) begin
        stop_run($sformatf("conv%0d.hex has %0d lines, more than %0d", lane, stream_count[lane], STREAM_DEPTH));
      end
      if (stream_count[lane] > 0) begin
        $readmemh($sformatf("%sconv%0d.hex", folder, lane), streams, lane * STREAM_DEPTH,
                  lane * STREAM_DEPTH + stream_count[lane] - 1);
      end
    end

    command_count = int'(lengths[LENGTH_COMMANDS]);
    if (command_count > COMMAND_DEPTH) begin
      stop_run($sformatf("cmd.hex has %0d lines, more than %0d", command_count, COMMAND_DEPTH));
    end
    if (command_count > 0) begin
      $readmemh({folder, "cmd.hex"}, commands, 0, command_count - 1);
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      expect_count[queue] = int'(lengths[LENGTH_EXPECT + queue]);
      if (expect_count[queue] > EXPECT_DEPTH) begin
        stop_run($sformatf("expected queue %0d has %0d lines, more than %0d", queue, expect_count[queue], EXPECT_DEPTH));
      end
      path = (queue == STATUS_QUEUE) ? {folder, "expect_status.hex"} : $sformatf("%sexpect%0d.hex", folder, queue);
      if (expect_count[queue] > 0) begin
        $readmemh(path, expected, queue * EXPECT_DEPTH, queue * EXPECT_DEPTH + expect_count[queue] - 1);
      end
    end

    event_count = int'(lengths[LENGTH_EVENTS]);
    if (event_count > EVENT_DEPTH) begin
      stop_run($sformatf("events.hex has %0d lines, more than %0d", event_count, EVENT_DEPTH));
    end
    if (event_count > 0) begin
      $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    end

    path = {folder, "latency.hex"};
    timed = file_exists(path);
    if (timed) begin
      $readmemh(path, latency_sample);
    end
  endtask

  // Random reset plan

  // Each reset is held for exactly the minimum length and starts at a random falling edge
  // of core_clk. The converter clocks run at staggered phases, so one reset meets the eight
  // lanes in eight phases of a converter transfer. Every other reset comes with LINK_RESET
  // beats, and the seed's parity decides whether the last one, which is checked, does.
  task automatic plan_resets();
    logic [63:0] state;
    int next;
    state = seed_state(scramble_seed, 1);
    next = INITIAL_RESET_CYCLES;
    for (int index = 0; index < SCRAMBLE_RESETS; index++) begin
      state = next_random(state);
      next = next + 300 + int'(state[40:32]) * 2;
      reset_start[index] = next;
      link_offset[index] = ((index + scramble_seed) % 2 == 1) ? 1 + int'(state[3:0]) % 8 : 0;
      next = next + MINIMUM_RESET_CYCLES;
    end
    final_release = reset_start[SCRAMBLE_RESETS - 1] + MINIMUM_RESET_CYCLES;
  endtask

  function automatic bit scramble_in_reset(input int edge_number);
    for (int index = 0; index < SCRAMBLE_RESETS; index++) begin
      if (edge_number >= reset_start[index] + 2 && edge_number < reset_start[index] + MINIMUM_RESET_CYCLES) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit scramble_quiet(input int edge_number);
    for (int index = 0; index < SCRAMBLE_RESETS; index++) begin
      if (link_offset[index] != 0 && edge_number >= reset_start[index] - SCRAMBLE_QUIET_CYCLES
          && edge_number < reset_start[index] + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Clock and reset

  task automatic run_clock();
    real half;
    half = period_ns / 2.0;
    for (int edge_index = 1; ; edge_index++) begin
      wait_until(real'(edge_index) * half);
      if (core_clk) begin
        falling_edges++;
      end else begin
        cycle++;
      end
      core_clk = !core_clk;
    end
  endtask

  task automatic reset_pulse(input real at, input int length);
    wait_falling_edge(at);
    rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_falling_edges(input int count);
    while (falling_edges < count) begin
      @(negedge core_clk);
    end
  endtask

  // rst_n is low from the start and rises at a falling edge
  task automatic run_reset();
    rst_n = 1'b0;
    wait_falling_edges(INITIAL_RESET_CYCLES);
    rst_n = 1'b1;
    if (scramble) begin
      for (int index = 0; index < SCRAMBLE_RESETS; index++) begin
        wait_falling_edges(reset_start[index]);
        rst_n = 1'b0;
        wait_falling_edges(reset_start[index] + MINIMUM_RESET_CYCLES);
        rst_n = 1'b1;
      end
    end
  endtask

  // Events other than the converter clocks, which their drivers take

  task automatic event_reset(input real at, input int length);
    reset_pulse(at, length);
    pulses_running--;
  endtask

  task automatic run_events();
    logic [63:0] entry;
    real at;
    for (int index = 0; index < event_count; index++) begin
      entry = events[index];
      at = origin_ns + real'(entry[63:32]);
      if (entry[31:24] == EVENT_RESULT_READY && entry[63:32] == 0) begin
        continue;
      end
      wait_until(at - EDGE_TOLERANCE_NS);
      case (entry[31:24])
        EVENT_RESET: begin
          automatic real pulse_at = at;
          automatic int pulse_length = int'(entry[15:0]);
          pulses_running++;
          fork
            event_reset(pulse_at, pulse_length);
          join_none
        end
        EVENT_RESULT_READY: begin
          wait_falling_edge(at);
          res_ready = entry[0];
        end
        EVENT_CLOCK_STOP, EVENT_CLOCK_START, EVENT_CLOCK_PERIOD: begin
        end
        default: report_error($sformatf("events.hex line %0d has the unknown kind %02x", index, entry[31:24]));
      endcase
    end
    wait (pulses_running == 0);
    events_done = 1'b1;
  endtask

  task automatic run_result_ready();
    logic [63:0] state;
    res_ready = 1'b1;
    for (int index = 0; index < event_count; index++) begin
      if (events[index][31:24] == EVENT_RESULT_READY && events[index][63:32] == 0) begin
        res_ready = events[index][0];
      end
    end
    if (!scramble) begin
      return;
    end

    // random stalls until the last reset ends
    state = seed_state(scramble_seed, 2);
    while (falling_edges < final_release) begin
      @(negedge core_clk);
      state = next_random(state);
      if (state[3:0] == 0) begin
        res_ready = !res_ready;
      end
    end
    res_ready = 1'b1;
  endtask

  // Converter streams

  function automatic logic [25:0] scramble_sample(input logic [63:0] state, input int count);
    logic frame_rise;
    logic frame_fall;
    frame_rise = (count % TONES == 0) ? (state[63:58] != 0) : (state[63:58] == 0);
    frame_fall = frame_rise && (state[57:55] == 0);
    return {frame_rise, frame_fall, state[23:0]};
  endfunction

  // Data is centre-aligned: I and the rising-edge frame bit change a quarter period before the
  // rising edge, Q and the falling-edge frame bit a quarter period after it.
  task automatic drive_converter(input int lane);
    real period;
    real rise;
    int index;
    int next_event;
    int count;
    int preamble;
    bit stopped;
    logic [27:0] sample;
    logic [63:0] state;
    logic [63:0] entry;

    period = SAMPLE_NS;
    count = stream_count[lane];
    next_event = 0;
    preamble = 0;
    stopped = 1'b0;
    state = seed_state(scramble_seed, 16 + lane);
    conv_fclk[lane] = 1'b0;
    conv_data[lane] = '0;
    conv_frame[lane] = 1'b0;
    if (count == 0) begin
      streams_sent[lane] = 1'b1;
    end

    // events at time 0 hold from the start
    while (next_event < event_count) begin
      entry = events[next_event];
      if (entry[23:16] != 8'(lane) || !(entry[31:24] inside {EVENT_CLOCK_STOP, EVENT_CLOCK_START, EVENT_CLOCK_PERIOD})) begin
        next_event++;
        continue;
      end
      if (entry[63:32] != 0) begin
        break;
      end
      if (entry[31:24] == EVENT_CLOCK_PERIOD) begin
        period = real'(entry[15:0]) / 1000.0;
      end
      if (entry[31:24] == EVENT_CLOCK_STOP) begin
        stopped = 1'b1;
      end
      if (entry[31:24] == EVENT_CLOCK_START) begin
        stopped = 1'b0;
      end
      next_event++;
    end

    if (scramble) begin
      state = next_random(state);
      rise = 1.0 + 0.5 * real'(lane) + 0.5 * random_fraction(state);
      index = -1;
    end else begin
      index = -$rtoi((origin_ns - 1.0) / period);
      rise = origin_ns + real'(index) * period;
    end
    if (stopped) begin
      index = 0;
      rise = -1.0;
    end

    forever begin
      // clock events up to this edge
      while (next_event < event_count) begin
        entry = events[next_event];
        if (entry[23:16] != 8'(lane) || !(entry[31:24] inside {EVENT_CLOCK_STOP, EVENT_CLOCK_START, EVENT_CLOCK_PERIOD})) begin
          next_event++;
          continue;
        end
        if (!stopped && origin_ns + real'(entry[63:32]) > rise + EDGE_TOLERANCE_NS) begin
          break;
        end
        case (entry[31:24])
          EVENT_CLOCK_PERIOD: period = real'(entry[15:0]) / 1000.0;
          EVENT_CLOCK_STOP: stopped = 1'b1;
          default: begin
            stopped = 1'b0;
            rise = origin_ns + real'(entry[63:32]);
          end
        endcase
        next_event++;
      end
      if (stopped) begin
        // stopped for good
        streams_sent[lane] = 1'b1;
        return;
      end

      // the case stream starts at the first rising edge at or after time 0
      if (scramble && index < 0 && rise >= origin_ns - EDGE_TOLERANCE_NS) begin
        index = 0;
      end
      if (index >= 0 && index < count) begin
        sample = streams[lane * STREAM_DEPTH + index];
      end else if (index < 0 && scramble) begin
        state = next_random(state);
        sample = {2'b00, scramble_sample(state, preamble)};
        preamble++;
      end else begin
        sample = '0;
      end

      wait_until(rise - period / 4.0);
      conv_data[lane] = sample[23:12];
      conv_frame[lane] = sample[25];
      wait_until(rise);
      conv_fclk[lane] = 1'b1;
      wait_until(rise + period / 4.0);
      conv_data[lane] = sample[11:0];
      conv_frame[lane] = sample[24];
      wait_until(rise + period / 2.0);
      conv_fclk[lane] = 1'b0;

      if (timed && index >= 0 && latency_sample[lane] != 32'hffff_ffff && index == int'(latency_sample[lane])) begin
        fall_cycle[lane] = cycle;
        latency_armed[lane] = 1'b1;
      end
      if (index == count - 1) begin
        streams_sent[lane] = 1'b1;
      end
      if (index >= 0 || !scramble) begin
        index++;
      end
      rise = rise + period;
    end
  endtask

  // Command link

  function automatic logic [63:0] header(input logic [3:0] opcode, input int lane);
    return {opcode, 3'(lane), 57'd0};
  endfunction

  task automatic scramble_packet(inout logic [63:0] state, ref logic [63:0] pending [$]);
    int lane;
    int count;
    logic [63:0] beat;
    state = next_random(state);
    lane = int'(state[2:0]);
    count = 1 + int'(state[13:10]);
    case (state[9:6])
      4'd0, 4'd1, 4'd2, 4'd3: begin
        beat = header(OP_SHOT, lane);
        beat[56:40] = state[30:14];
        pending.push_back(beat);
      end
      4'd4: begin
        beat = header(OP_CONFIG, lane);
        beat[53:52] = SPACE_REGISTER;
        beat[47:40] = {3'd0, state[16:14] == 0, 1'b0, state[17:15]};
        beat[8:0] = 9'(count % 9);
        pending.push_back(beat);
        for (int item = 0; item < count % 9; item++) begin
          state = next_random(state);
          pending.push_back({32'd0, state[31:0]});
        end
      end
      4'd5: begin
        beat = header(OP_CONFIG, lane);
        beat[53:52] = SPACE_REGISTER;
        beat[47:40] = REG_LMS_CONTROL;
        beat[8:0] = 9'd1;
        pending.push_back(beat);
        pending.push_back({32'd0, 23'd0, state[20], 3'd0, 5'(8 + state[18:16])});
      end
      4'd6, 4'd7: begin
        beat = header(OP_CONFIG, lane);
        beat[53:52] = SPACE_COEFFICIENT;
        beat[47:40] = {2'b00, state[21:16]};
        beat[8:0] = 9'(count);
        pending.push_back(beat);
        for (int item = 0; item < count; item++) begin
          state = next_random(state);
          pending.push_back({32'd0, state[31:0]});
        end
      end
      4'd8: begin
        beat = header(OP_CONFIG, lane);
        beat[53:52] = SPACE_TRACE;
        beat[47:40] = state[23:16];
        beat[8:0] = 9'(count % 4);
        pending.push_back(beat);
        for (int item = 0; item < 2 * (count % 4); item++) begin
          state = next_random(state);
          pending.push_back(state);
        end
      end
      4'd9, 4'd10: begin
        beat = header(OP_READ, lane);
        beat[53:52] = SPACE_COEFFICIENT;
        beat[47:40] = {2'b00, state[21:16]};
        pending.push_back(beat);
      end
      4'd11: pending.push_back(header(OP_LINK_RESET, lane));
      4'd12: pending.push_back({4'h0, state[59:0]});
      default: begin
      end
    endcase
  endtask

  // Random beats between the resets of the random reset run. A reset cuts the packet in flight.
  task automatic scramble_commands();
    logic [63:0] state;
    logic [63:0] pending [$];
    bit moved;
    int reset_index;
    state = seed_state(scramble_seed, 3);
    moved = 1'b0;
    reset_index = 0;
    wait_falling_edges(INITIAL_RESET_CYCLES);
    while (falling_edges < final_release) begin
      if (moved) begin
        void'(pending.pop_front());
      end
      if (scramble_in_reset(falling_edges)) begin
        pending.delete();
      end else if (reset_index < SCRAMBLE_RESETS && link_offset[reset_index] != 0
                   && falling_edges == reset_start[reset_index] - link_offset[reset_index]) begin
        state = next_random(state);
        for (int count = 0; count <= int'(state[1:0]) % 3; count++) begin
          pending.push_back(header(OP_LINK_RESET, int'(state[8 + 3 * count +: 3])));
        end
      end else if (pending.size() == 0 && !scramble_quiet(falling_edges)) begin
        state = next_random(state);
        if (state[2:0] == 0) begin
          scramble_packet(state, pending);
        end
      end
      if (reset_index < SCRAMBLE_RESETS && falling_edges >= reset_start[reset_index] + MINIMUM_RESET_CYCLES) begin
        reset_index++;
      end
      if (pending.size() > 0) begin
        cmd_valid = 1'b1;
        cmd_data = pending[0];
      end else begin
        cmd_valid = 1'b0;
        cmd_data = '0;
      end
      @(posedge core_clk);
      moved = cmd_valid && cmd_ready;
      @(negedge core_clk);
    end
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  // A beat is presented a quarter period after the falling edge that follows the first rising
  // edge at or after its time, and held until it moves. No beat is presented while rst_n is
  // low, because cmd_ready stays 1 for a few cycles after rst_n falls and a beat taken then
  // is lost in the reset.
  task automatic run_commands();
    int index;
    real last_rise;
    index = 0;
    last_rise = 0.0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (scramble) begin
      scramble_commands();
    end
    while (index < command_count) begin
      @(negedge core_clk);
      wait_until($realtime + period_ns / 4.0);
      if (rst_n && origin_ns + real'(commands[index][95:64]) <= last_rise + EDGE_TOLERANCE_NS) begin
        cmd_valid = 1'b1;
        cmd_data = commands[index][63:0];
      end else begin
        cmd_valid = 1'b0;
        cmd_data = '0;
      end
      @(posedge core_clk);
      last_rise = $realtime;
      if (cmd_valid && cmd_ready) begin
        index++;
      end
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    commands_sent = 1'b1;
  endtask

  // Port checks and the result monitor

  always @(posedge core_clk) begin
    if (configured) begin
      if (rst_n) begin
        high_edges++;
        low_edges = 0;
      end else begin
        low_edges++;
        high_edges = 0;
      end
      if (rst_n && !released) begin
        released = 1'b1;
      end
      if (released && rst_n && (!scramble || $realtime > origin_ns)) begin
        checking = 1'b1;
      end

      // no transfer while in reset
      if (low_edges >= RESET_SETTLE_CYCLES) begin
        assert (cmd_ready == 1'b0)
        else report_error($sformatf("cmd_ready is 1 after %0d cycles of rst_n low", low_edges));
        assert (res_valid == 1'b0)
        else report_error($sformatf("res_valid is 1 after %0d cycles of rst_n low", low_edges));
      end

      // cmd_ready returns after reset and then stays 1
      if (released && high_edges == RELEASE_CYCLES) begin
        assert (cmd_ready == 1'b1)
        else report_error($sformatf("cmd_ready is still 0 %0d cycles after rst_n rose", RELEASE_CYCLES));
      end
      if (previous_rst_n && rst_n && previous_cmd_ready) begin
        assert (cmd_ready == 1'b1)
        else report_error("cmd_ready fell outside reset");
      end

      // result word held until taken
      if (released && previous_rst_n && rst_n && previous_valid && !previous_ready) begin
        assert (res_valid == 1'b1)
        else report_error("res_valid fell without a transfer");
        assert (res_data == previous_data)
        else report_error($sformatf("res_data changed from %08x to %08x while res_ready was 0", previous_data, res_data));
      end

      // known outputs once out of reset (only a four-state simulator can see X here)
      if (released && high_edges > RELEASE_CYCLES) begin
        assert (!$isunknown({cmd_ready, res_valid, scan_out}))
        else report_error("cmd_ready, res_valid or scan_out is unknown");
        assert (!(res_valid && $isunknown(res_data)))
        else report_error("res_data is unknown while res_valid is 1");
      end

      if (released && res_valid && res_ready) begin
        if (checking) begin
          check_word(res_data);
        end else begin
          words_ignored++;
        end
      end
      if (checking && res_valid) begin
        measure_latency(res_data);
      end

      previous_rst_n = rst_n;
      previous_cmd_ready = cmd_ready;
      previous_valid = res_valid;
      previous_ready = res_ready;
      previous_data = res_data;
    end
  end

  task automatic check_word(input logic [31:0] word);
    int queue;
    logic [63:0] entry;
    queue = queue_of(word);
    if (taken[queue] >= expect_count[queue]) begin
      report_error($sformatf("queue %0d: extra word %08x after the %0d expected", queue, word, expect_count[queue]));
      return;
    end
    entry = expected[queue * EXPECT_DEPTH + taken[queue]];
    if ((word & entry[63:32]) != (entry[31:0] & entry[63:32])) begin
      report_error($sformatf("queue %0d word %0d: expected %08x (mask %08x), seen %08x",
                             queue, taken[queue], entry[31:0], entry[63:32], word));
    end
    taken[queue]++;
    if (word[31:28] == RES_DECISION && queue < LANES && decision_count[queue] < DECISION_DEPTH) begin
      decision_cycle[queue][decision_count[queue]] = cycle;
      decision_count[queue]++;
    end
  endtask

  // Shot-end latency: from the falling converter-clock edge of the timed shot's last sample
  // to the first rising core_clk edge with that lane's DECISION word on res_data.
  task automatic measure_latency(input logic [31:0] word);
    int lane;
    lane = int'(word[27:25]);
    if (word[31:28] == RES_DECISION && latency_armed[lane] && !latency_measured[lane]) begin
      latency_cycles[lane] = cycle - fall_cycle[lane];
      latency_measured[lane] = 1'b1;
    end
  endtask

  // Watchdog

  task automatic run_watchdog();
    real limit;
    real longest;
    longest = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (real'(stream_count[lane]) * SAMPLE_NS * 1.02 > longest) begin
        longest = real'(stream_count[lane]) * SAMPLE_NS * 1.02;
      end
    end
    if (command_count > 0) begin
      longest = longest + real'(commands[command_count - 1][95:64]) + real'(command_count) * period_ns;
    end
    if (event_count > 0) begin
      longest = longest + real'(events[event_count - 1][63:32]);
    end
    limit = origin_ns + longest + TAIL_NS + WATCHDOG_NS;
    wait_until(limit);
    stop_run($sformatf("watchdog: the run had not ended by %0.0f ns (streams sent %b, commands sent %0d, events done %0d)",
                       limit, streams_sent, commands_sent, events_done));
  endtask

  // End of run

  task automatic finish_run();
    int worst;
    real rate;
    real worst_rate;
    int windows;
    int first_window;
    int last_window;
    bit measured;

    for (int queue = 0; queue < QUEUES; queue++) begin
      if (taken[queue] < expect_count[queue]) begin
        report_error($sformatf("queue %0d: %0d of %0d expected words missing, the first is %08x",
                               queue, expect_count[queue] - taken[queue], expect_count[queue],
                               expected[queue * EXPECT_DEPTH + taken[queue]][31:0]));
      end
    end
    $display("words checked per queue: %0d %0d %0d %0d %0d %0d %0d %0d, status %0d",
             taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7], taken[STATUS_QUEUE]);
    if (scramble) begin
      $display("random reset run: %0d resets, %0d words before the last one not checked", SCRAMBLE_RESETS, words_ignored);
    end

    if (timed) begin
      worst = 0;
      measured = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (latency_sample[lane] != 32'hffff_ffff) begin
          if (!latency_measured[lane]) begin
            report_error($sformatf("lane %0d: no DECISION word after its timed shot", lane));
          end else begin
            $display("lane %0d: shot-end latency %0d core cycles", lane, latency_cycles[lane]);
            measured = 1'b1;
            if (latency_cycles[lane] > worst) begin
              worst = latency_cycles[lane];
            end
          end
        end
      end
      if (measured) begin
        $display("FIGURE shot_latency_cycles %0d", worst);
      end
    end

    // Vector rate in the sustained workload. Every shot of a lane there runs back to back, so
    // the core cycles between the lane's first and last DECISION words, over the vectors between
    // the starts of their windows, is the lane's cycles per completed vector. A lane that falls
    // behind the converter delivers its later decisions late and raises the figure. The words
    // move by a cycle or two with the synchronizer phase, which over about 200 vectors is below
    // the one decimal printed.
    if (test == "workload" && !scramble) begin
      worst_rate = 0.0;
      measured = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        windows = 0;
        first_window = 0;
        last_window = 0;
        for (int index = 0; index < stream_count[lane]; index++) begin
          if (streams[lane * STREAM_DEPTH + index][24]) begin
            if (windows == 0) begin
              first_window = index;
            end
            last_window = index;
            windows++;
          end
        end
        if (windows >= 2 && decision_count[lane] == windows) begin
          rate = real'(decision_cycle[lane][windows - 1] - decision_cycle[lane][0])
                 / (real'(last_window - first_window) / real'(TONES));
          $display("lane %0d: %0d windows, %0.3f core cycles per vector", lane, windows, rate);
          measured = 1'b1;
          if (rate > worst_rate) begin
            worst_rate = rate;
          end
        end else begin
          report_error($sformatf("lane %0d: %0d DECISION words for %0d windows, no vector rate", lane, decision_count[lane], windows));
        end
      end
      if (measured) begin
        $display("FIGURE vector_cycles %0.1f", worst_rate);
      end
    end

    $display("run %s ended at %0.1f ns after %0d core cycles", test, $realtime, cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Main

  initial begin
    core_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      conv_fclk[lane] = 1'b0;
      conv_data[lane] = '0;
      conv_frame[lane] = 1'b0;
      fall_cycle[lane] = 0;
      latency_armed[lane] = 1'b0;
      latency_measured[lane] = 1'b0;
      latency_cycles[lane] = 0;
      decision_count[lane] = 0;
      latency_sample[lane] = 32'hffff_ffff;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      taken[queue] = 0;
    end
    cycle = 0;
    falling_edges = 0;
    configured = 1'b0;
    streams_sent = '0;
    commands_sent = 1'b0;
    events_done = 1'b0;
    pulses_running = 0;
    errors = 0;
    words_ignored = 0;
    released = 1'b0;
    checking = 1'b0;
    low_edges = 0;
    high_edges = 0;
    previous_rst_n = 1'b0;
    previous_cmd_ready = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    timed = 1'b0;
    scramble_seed = 0;
    final_release = INITIAL_RESET_CYCLES;

    test = "";
    if (!$value$plusargs("test=%s", test)) begin
      stop_run("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9412;
    end
    scramble = $value$plusargs("scramble=%d", scramble_seed);
    load_case();
    if (scramble) begin
      if (event_count > 0) begin
        stop_run("the random reset run needs a case without events");
      end
      plan_resets();
    end
    origin_ns = real'(final_release) * period_ns;
    $display("run %s: core_clk %0.4f ns, case time 0 at %0.3f ns%s", test, period_ns, origin_ns,
             scramble ? $sformatf(", %0d random resets from seed %0d", SCRAMBLE_RESETS, scramble_seed) : "");
    configured = 1'b1;

    fork
      run_clock();
      run_reset();
      run_events();
      run_result_ready();
      run_commands();
      run_watchdog();
    join_none
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int converter = lane;
      fork
        drive_converter(converter);
      join_none
    end

    wait (streams_sent == '1 && commands_sent && events_done);
    #(TAIL_NS);
    finish_run();
  end

endmodule

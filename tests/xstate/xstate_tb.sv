// Four-state run of xtc_top: control outputs must be known in every cycle once reset has acted
`timescale 1ns / 1ps

module xstate_tb;

  localparam int LANES = 8;
  localparam int TONES = 8;
  localparam real CORE_PERIOD = 0.9412;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 4600;

  // The synchronizer and the distribution register take three cycles, so by half the
  // minimum reset length every control output has been reset.
  localparam int CHECK_FROM = RESET_CYCLES / 2;

  // converter plan: lane 0 runs a tracking shot, lane 2 sees a window with no command
  localparam int SHOT_LANE = 0;
  localparam int SHOT_VECTOR = 30;
  localparam int UNARMED_LANE = 2;
  localparam int UNARMED_VECTOR = 12;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        conv_fclk [LANES];
  logic [11:0] conv_data [LANES];
  logic        conv_frame [LANES];
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;

  // One input can be left unknown on purpose (+x_input=NAME) to see the check fail.
  string       x_input;
  logic        x_res_ready;
  logic        x_cmd_valid;
  logic        x_cmd_data;
  logic        res_ready_value;
  logic        cmd_valid_value;
  logic [63:0] cmd_data_value;

  assign res_ready = x_res_ready ? 1'bx : res_ready_value;
  assign cmd_valid = x_cmd_valid ? 1'bx : cmd_valid_value;
  assign cmd_data = x_cmd_data ? {64{1'bx}} : cmd_data_value;

  xtc_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .conv0_fclk  (conv_fclk[0]),
    .conv0_data  (conv_data[0]),
    .conv0_frame (conv_frame[0]),
    .conv1_fclk  (conv_fclk[1]),
    .conv1_data  (conv_data[1]),
    .conv1_frame (conv_frame[1]),
    .conv2_fclk  (conv_fclk[2]),
    .conv2_data  (conv_data[2]),
    .conv2_frame (conv_frame[2]),
    .conv3_fclk  (conv_fclk[3]),
    .conv3_data  (conv_data[3]),
    .conv3_frame (conv_frame[3]),
    .conv4_fclk  (conv_fclk[4]),
    .conv4_data  (conv_data[4]),
    .conv4_frame (conv_frame[4]),
    .conv5_fclk  (conv_fclk[5]),
    .conv5_data  (conv_data[5]),
    .conv5_frame (conv_frame[5]),
    .conv6_fclk  (conv_fclk[6]),
    .conv6_data  (conv_data[6]),
    .conv6_frame (conv_frame[6]),
    .conv7_fclk  (conv_fclk[7]),
    .conv7_data  (conv_data[7]),
    .conv7_frame (conv_frame[7]),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // core clock
  int cycle;

  initial begin
    core_clk = 1'b0;
    cycle = 0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cycle++;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // Converter streams, centre-aligned DDR. Each lane has its own phase and a period a
  // little off 4 ns, so the crossings see every phase. Data changes a quarter period
  // ahead of the edge that samples it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_converter
    real quarter;
    int vector;

    initial begin
      quarter = (4.0 + 0.004 * (lane - 4)) / 4.0;
      vector = 0;
      conv_fclk[lane] = 1'b0;
      conv_data[lane] = '0;
      conv_frame[lane] = 1'b0;
      #(0.37 * lane + 0.1);
      forever begin
        for (int tone = 0; tone < TONES; tone++) begin
          conv_data[lane] = 12'($urandom);
          conv_frame[lane] = tone == 0;
          #(quarter);
          conv_fclk[lane] = 1'b1;
          #(quarter);
          conv_data[lane] = 12'($urandom);
          conv_frame[lane] = tone == 0 && ((lane == SHOT_LANE && vector == SHOT_VECTOR) ||
                                           (lane == UNARMED_LANE && vector == UNARMED_VECTOR));
          #(quarter);
          conv_fclk[lane] = 1'b0;
          #(quarter);
        end
        vector++;
      end
    end
  end

  // check counters
  int unknown_cmd_ready;
  int unknown_res_valid;
  int unknown_scan_out;
  int unknown_res_data;
  int checked;
  int words;
  int decisions;

  // command link
  task automatic send(input logic [63:0] beat);
    cmd_valid_value <= 1'b1;
    cmd_data_value <= beat;
    @(posedge core_clk);
    while (cmd_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    cmd_valid_value <= 1'b0;
    cmd_data_value <= 64'($urandom) << 32 | 64'($urandom);
  endtask

  function automatic logic [63:0] header(input logic [3:0] opcode, input int lane, input logic [1:0] space,
                                         input logic [7:0] address, input logic [8:0] count);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = opcode;
    beat[59:57] = 3'(lane);
    beat[53:52] = space;
    beat[47:40] = address;
    beat[8:0] = count;
    return beat;
  endfunction

  function automatic logic [63:0] shot(input int lane, input logic mode, input logic [7:0] labels,
                                       input logic [7:0] tag);
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = 4'h1;
    beat[59:57] = 3'(lane);
    beat[56] = mode;
    beat[55:48] = labels;
    beat[47:40] = tag;
    return beat;
  endfunction

  // a reference value well inside 16 bits, so kernels and errors stay unsaturated
  function automatic logic [15:0] reference();
    return 16'(int'($urandom % 8192) - 4096);
  endfunction

  initial begin
    cmd_valid_value = 1'b0;
    cmd_data_value = '0;
    wait (rst_n === 1'b1);
    repeat (40) @(posedge core_clk);

    // LMS step 6 with the update on, thresholds, traces and coefficients of the shot lane
    send(header(4'h2, SHOT_LANE, 2'd0, 8'h10, 9'd1));
    send(64'h0000_0000_0000_0106);
    send(header(4'h2, SHOT_LANE, 2'd0, 8'h00, 9'd8));
    for (int tone = 0; tone < TONES; tone++) begin
      send({32'h0, 32'(int'($urandom % 4096) - 2048)});
    end
    send(header(4'h2, SHOT_LANE, 2'd2, 8'h00, 9'd256));
    for (int half = 0; half < 512; half++) begin
      send({reference(), reference(), reference(), reference()});
    end
    send(header(4'h2, SHOT_LANE, 2'd1, 8'h00, 9'd64));
    for (int item = 0; item < 64; item++) begin
      send({32'h0, 16'(int'($urandom % 512) - 256), 16'(int'($urandom % 512) - 256)});
    end

    // the shot, a command left queued, a read, a bad opcode and a link reset
    send(shot(SHOT_LANE, 1'b1, 8'ha5, 8'h11));
    send(shot(5, 1'b0, 8'h3c, 8'h22));
    send(header(4'h4, 3, 2'd1, 8'h09, 9'd0));
    send(header(4'h7, 6, 2'd0, 8'h00, 9'd0));
    send(header(4'h3, 5, 2'd0, 8'h00, 9'd0));

    // read a coefficient of the shot lane after its update
    wait (decisions > 0);
    repeat (200) @(posedge core_clk);
    send(header(4'h4, SHOT_LANE, 2'd1, 8'h00, 9'd0));
  end

  // result link: mostly ready, with one long stall
  initial begin
    res_ready_value = 1'b0;
    forever begin
      @(posedge core_clk);
      if (cycle > 2000 && cycle < 2300) begin
        res_ready_value <= 1'b0;
      end else begin
        res_ready_value <= ($urandom % 4) != 0;
      end
    end
  end

  // checks, sampled mid-cycle on the ports alone
  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      checked++;
      if ($isunknown(cmd_ready)) begin
        if (unknown_cmd_ready == 0) begin
          $display("cycle %0d: cmd_ready is %b", cycle, cmd_ready);
        end
        unknown_cmd_ready++;
      end
      if ($isunknown(res_valid)) begin
        if (unknown_res_valid == 0) begin
          $display("cycle %0d: res_valid is %b", cycle, res_valid);
        end
        unknown_res_valid++;
      end
      if ($isunknown(scan_out)) begin
        if (unknown_scan_out == 0) begin
          $display("cycle %0d: scan_out is %b", cycle, scan_out);
        end
        unknown_scan_out++;
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        if (unknown_res_data == 0) begin
          $display("cycle %0d: res_data is %h while res_valid", cycle, res_data);
        end
        unknown_res_data++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      $display("result word %h at cycle %0d", res_data, cycle);
      words++;
      if (res_data[31:28] == 4'h1) begin
        decisions++;
      end
    end
  end

  // reset with clocks running, then the run
  initial begin
    string verdict;
    x_input = "";
    void'($value$plusargs("x_input=%s", x_input));
    x_res_ready = x_input == "res_ready";
    x_cmd_valid = x_input == "cmd_valid";
    x_cmd_data = x_input == "cmd_data";
    if (x_input != "" && !(x_res_ready || x_cmd_valid || x_cmd_data)) begin
      $display("xstate: no input %s to leave unknown", x_input);
      $finish;
    end
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_cmd_ready = 0;
    unknown_res_valid = 0;
    unknown_scan_out = 0;
    unknown_res_data = 0;
    checked = 0;
    words = 0;
    decisions = 0;

    wait (cycle == RESET_CYCLES);
    @(negedge core_clk);
    rst_n = 1'b1;
    wait (cycle == RUN_CYCLES);
    @(negedge core_clk);

    $display("xstate cmd_ready   unknown in %0d of %0d cycles, limit 0", unknown_cmd_ready, checked);
    $display("xstate res_valid   unknown in %0d of %0d cycles, limit 0", unknown_res_valid, checked);
    $display("xstate scan_out    unknown in %0d of %0d cycles, limit 0", unknown_scan_out, checked);
    $display("xstate res_data    unknown in %0d valid cycles, limit 0", unknown_res_data);
    $display("xstate result words %0d, at least 6", words);
    $display("xstate decisions   %0d, at least 1", decisions);
    if (unknown_cmd_ready == 0 && unknown_res_valid == 0 && unknown_scan_out == 0 &&
        unknown_res_data == 0 && words >= 6 && decisions >= 1) begin
      verdict = "PASS";
    end else begin
      verdict = "FAIL";
    end
    $display("XSTATE %s", verdict);
    $finish;
  end

endmodule

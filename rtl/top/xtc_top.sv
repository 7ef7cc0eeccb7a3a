// Crosstalk canceller block: eight lanes, their spine slices, command and result links
module xtc_top (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        conv0_fclk,
  input  logic [11:0] conv0_data,
  input  logic        conv0_frame,
  input  logic        conv1_fclk,
  input  logic [11:0] conv1_data,
  input  logic        conv1_frame,
  input  logic        conv2_fclk,
  input  logic [11:0] conv2_data,
  input  logic        conv2_frame,
  input  logic        conv3_fclk,
  input  logic [11:0] conv3_data,
  input  logic        conv3_frame,
  input  logic        conv4_fclk,
  input  logic [11:0] conv4_data,
  input  logic        conv4_frame,
  input  logic        conv5_fclk,
  input  logic [11:0] conv5_data,
  input  logic        conv5_frame,
  input  logic        conv6_fclk,
  input  logic [11:0] conv6_data,
  input  logic        conv6_frame,
  input  logic        conv7_fclk,
  input  logic [11:0] conv7_data,
  input  logic        conv7_frame,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  localparam int LANES = 8;

  // the flow stitches the chains
  assign scan_out = '0;

  // converter ports by lane
  logic        conv_fclk [LANES];
  logic [11:0] conv_data [LANES];
  logic        conv_frame [LANES];

  assign conv_fclk = '{conv0_fclk, conv1_fclk, conv2_fclk, conv3_fclk,
                       conv4_fclk, conv5_fclk, conv6_fclk, conv7_fclk};
  assign conv_data = '{conv0_data, conv1_data, conv2_data, conv3_data,
                       conv4_data, conv5_data, conv6_data, conv7_data};
  assign conv_frame = '{conv0_frame, conv1_frame, conv2_frame, conv3_frame,
                        conv4_frame, conv5_frame, conv6_frame, conv7_frame};

  // resets
  logic [LANES-1:0] lane_reset_n;
  logic [LANES-1:0] slice_reset_n;
  logic             spine_reset_n;

  reset_control u_reset (
    .clock         (core_clk),
    .rst_n         (rst_n),
    .lane_reset_n  (lane_reset_n),
    .slice_reset_n (slice_reset_n),
    .spine_reset_n (spine_reset_n)
  );

  // command decoder
  logic [LANES-1:0] command_select;
  logic             command_shot;
  logic             command_config;
  logic             command_item;
  logic             command_link_reset;
  logic             command_read;
  logic [1:0]       command_space;
  logic [7:0]       command_address;
  logic             command_second;
  logic [63:0]      command_data;
  logic             status_pop;
  logic             status_valid;
  logic [9:0]       status_fields;

  command_decoder u_decoder (
    .clock              (core_clk),
    .reset_n            (spine_reset_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .command_select     (command_select),
    .command_shot       (command_shot),
    .command_config     (command_config),
    .command_item       (command_item),
    .command_link_reset (command_link_reset),
    .command_read       (command_read),
    .command_space      (command_space),
    .command_address    (command_address),
    .command_second     (command_second),
    .command_data       (command_data),
    .status_pop         (status_pop),
    .status_valid       (status_valid),
    .status_fields      (status_fields)
  );

  // lanes and their slices
  logic [LANES-1:0] result_pop;
  logic [LANES-1:0] result_valid;
  logic [28:0]      result_word [LANES];

  // the lane's own scan_out is tied low until the flow stitches the chain
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        ref_req;
    logic [5:0]  ref_index;
    logic        ref_valid;
    logic [63:0] ref_data;
    logic        grad_valid;
    logic        grad_first;
    logic        grad_last;
    logic [6:0]  grad_index;
    logic [63:0] grad_data;
    logic        upd_valid;
    logic [1:0]  upd_op;
    logic [5:0]  upd_addr;
    logic [31:0] upd_data;
    logic        upd_arm;
    logic        upd_busy;
    logic        upd_link_reset;
    logic        dec_start;
    logic        dec_drop;
    logic        dec_unarmed;
    logic        dec_valid;
    logic [7:0]  dec_bits;
    logic [2:0]  dec_flags;
    logic        dec_link_up;
    logic        dec_read_valid;
    logic [31:0] dec_read_data;

    xtc_lane u_lane (
      .core_clk       (core_clk),
      .rst_n          (lane_reset_n[k]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[k]),
      .scan_out       (lane_scan_out[k]),
      .conv_fclk      (conv_fclk[k]),
      .conv_data      (conv_data[k]),
      .conv_frame     (conv_frame[k]),
      .ref_req        (ref_req),
      .ref_index      (ref_index),
      .ref_valid      (ref_valid),
      .ref_data       (ref_data),
      .grad_valid     (grad_valid),
      .grad_first     (grad_first),
      .grad_last      (grad_last),
      .grad_index     (grad_index),
      .grad_data      (grad_data),
      .upd_valid      (upd_valid),
      .upd_op         (upd_op),
      .upd_addr       (upd_addr),
      .upd_data       (upd_data),
      .upd_arm        (upd_arm),
      .upd_busy       (upd_busy),
      .upd_link_reset (upd_link_reset),
      .dec_start      (dec_start),
      .dec_drop       (dec_drop),
      .dec_unarmed    (dec_unarmed),
      .dec_valid      (dec_valid),
      .dec_bits       (dec_bits),
      .dec_flags      (dec_flags),
      .dec_link_up    (dec_link_up),
      .dec_read_valid (dec_read_valid),
      .dec_read_data  (dec_read_data)
    );

    spine_slice u_slice (
      .clock              (core_clk),
      .reset_n            (slice_reset_n[k]),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .command_select     (command_select[k]),
      .command_shot       (command_shot),
      .command_config     (command_config),
      .command_item       (command_item),
      .command_link_reset (command_link_reset),
      .command_read       (command_read),
      .command_space      (command_space),
      .command_address    (command_address),
      .command_second     (command_second),
      .command_data       (command_data),
      .ref_req            (ref_req),
      .ref_index          (ref_index),
      .ref_valid          (ref_valid),
      .ref_data           (ref_data),
      .grad_valid         (grad_valid),
      .grad_first         (grad_first),
      .grad_last          (grad_last),
      .grad_index         (grad_index),
      .grad_data          (grad_data),
      .upd_valid          (upd_valid),
      .upd_op             (upd_op),
      .upd_addr           (upd_addr),
      .upd_data           (upd_data),
      .upd_arm            (upd_arm),
      .upd_busy           (upd_busy),
      .upd_link_reset     (upd_link_reset),
      .dec_start          (dec_start),
      .dec_drop           (dec_drop),
      .dec_unarmed        (dec_unarmed),
      .dec_valid          (dec_valid),
      .dec_bits           (dec_bits),
      .dec_flags          (dec_flags),
      .dec_link_up        (dec_link_up),
      .dec_read_valid     (dec_read_valid),
      .dec_read_data      (dec_read_data),
      .result_pop         (result_pop[k]),
      .result_valid       (result_valid[k]),
      .result_word        (result_word[k])
    );
  end

  // result link
  result_arbiter u_arbiter (
    .clock         (core_clk),
    .reset_n       (spine_reset_n),
    .lane_valid    (result_valid),
    .lane_word     (result_word),
    .lane_pop      (result_pop),
    .status_valid  (status_valid),
    .status_fields (status_fields),
    .status_pop    (status_pop),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule

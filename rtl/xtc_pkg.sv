// Sizes, codes and arithmetic helpers shared by the lane and the spine
package xtc_pkg;

  // tones per feedline, 6 to 8; never overridden at an instance
  localparam int TONES = 6;

  localparam int SHOT_VECTORS = 64;
  localparam int TRACE_WORDS = (TONES + 1) / 2;

  // whole vector slots between two shot windows
  localparam int MIN_GAP = (TONES == 8) ? 4 : 3;

  localparam int WATCHDOG_CYCLES = 16;

  // command opcodes, cmd_data[63:60]
  localparam logic [3:0] OP_SHOT = 4'h1;
  localparam logic [3:0] OP_CONFIG = 4'h2;
  localparam logic [3:0] OP_LINK_RESET = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;

  // configuration spaces
  localparam logic [1:0] SPACE_REGISTER = 2'd0;
  localparam logic [1:0] SPACE_COEFFICIENT = 2'd1;
  localparam logic [1:0] SPACE_TRACE = 2'd2;

  // register addresses
  localparam logic [7:0] REG_THRESHOLD = 8'h00;
  localparam logic [7:0] REG_LMS_CONTROL = 8'h10;

  // lane update bus operations
  localparam logic [1:0] UPD_ADD = 2'd0;
  localparam logic [1:0] UPD_LOAD = 2'd1;
  localparam logic [1:0] UPD_REGISTER = 2'd2;
  localparam logic [1:0] UPD_READ = 2'd3;

  // result word kinds, res_data[31:28]
  localparam logic [3:0] RES_DECISION = 4'h1;
  localparam logic [3:0] RES_ABANDONED = 4'h2;
  localparam logic [3:0] RES_WINDOW_DROPPED = 4'h3;
  localparam logic [3:0] RES_WINDOW_UNARMED = 4'h4;
  localparam logic [3:0] RES_COMMAND_REJECTED = 4'h5;
  localparam logic [3:0] RES_COMMAND_FLUSHED = 4'h6;
  localparam logic [3:0] RES_CONFIG_DISCARDED = 4'h7;
  localparam logic [3:0] RES_READ_I = 4'h8;
  localparam logic [3:0] RES_READ_Q = 4'h9;
  localparam logic [3:0] RES_BAD_COMMAND = 4'hF;

endpackage

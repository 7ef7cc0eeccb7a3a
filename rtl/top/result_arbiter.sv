// Result arbiter: round robin over the eight lane queues and the status queue.
// The lane queues sit up to a spine length away, so every head is copied into a flop here
// before the choice, and every pop leaves from a flop. A head stays in its queue until its
// transfer, and its queue is left out of the round robin until the copy shows the next head.
module result_arbiter (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [7:0]  lane_valid,
  input  logic [28:0] lane_word [8],
  output logic [7:0]  lane_pop,
  input  logic        status_valid,
  input  logic [9:0]  status_fields,
  output logic        status_pop,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  import xtc_pkg::RES_BAD_COMMAND;

  localparam int QUEUES = 9;

  logic [QUEUES-1:0] copy_valid;
  logic [7:0][28:0]  copy_lane_word;
  logic [9:0]        copy_status_fields;
  logic [QUEUES-1:0] pop;
  logic [QUEUES-1:0] pop_sent;
  logic [QUEUES-1:0] pop_settled;
  logic [QUEUES-1:0] waiting;
  logic [QUEUES-1:0] request;
  logic [QUEUES-1:0] last;
  logic [QUEUES-1:0] after_last;
  logic [QUEUES-1:0] grant;
  logic [31:0]       word [QUEUES];
  logic [31:0]       grant_word;
  logic              load;
  logic              output_valid;

  // copies of the queue heads
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= {status_valid, lane_valid};
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      copy_lane_word[k] <= lane_word[k];
    end
    copy_status_fields <= status_fields;
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign word[k] = {copy_lane_word[k][28:25], 3'(k), copy_lane_word[k][24:0]};
  end
  // The status queue holds only BAD_COMMAND words, whose payload below the opcode is 0, so
  // the kind and those bits are formed here instead of being copied through flops.
  assign word[8] = {RES_BAD_COMMAND, copy_status_fields, 18'd0};

  // A popped lane queue moves its head one cycle after the pop arrives, and the copy follows
  // a cycle later, so the queue waits three cycles after its transfer.
  assign waiting = last & {QUEUES{res_valid}};
  assign request = copy_valid & ~waiting & ~pop & ~pop_sent & ~pop_settled;

  // first request after the last grant, else the first request
  always_comb begin
    after_last = '0;
    for (int k = 1; k < QUEUES; k++) begin
      after_last[k] = after_last[k - 1] || last[k - 1];
    end
  end

  always_comb begin
    grant = '0;
    for (int k = QUEUES - 1; k >= 0; k--) begin
      if (request[k]) begin
        grant = '0;
        grant[k] = 1'b1;
      end
    end
    for (int k = QUEUES - 1; k >= 0; k--) begin
      if (request[k] && after_last[k]) begin
        grant = '0;
        grant[k] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_word = '0;
    for (int k = 0; k < QUEUES; k++) begin
      grant_word = grant_word | (word[k] & {32{grant[k]}});
    end
  end

  // output register
  // res_valid is masked by the reset flop, as cmd_ready is, so no word moves in the first
  // cycle of a reset.
  assign res_valid = output_valid && reset_n;
  assign load = !res_valid || res_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      res_data <= '0;
      pop <= '0;
      pop_sent <= '0;
      pop_settled <= '0;
      last <= '0;
    end else begin
      pop <= last & {QUEUES{res_valid && res_ready}};
      pop_sent <= pop;
      pop_settled <= pop_sent;
      if (load) begin
        output_valid <= (request != '0);
        res_data <= grant_word;
        if (request != '0) begin
          last <= grant;
        end
      end
    end
  end

  assign lane_pop = pop[7:0];
  assign status_pop = pop[8];

endmodule

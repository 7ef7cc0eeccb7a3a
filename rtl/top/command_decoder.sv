// Command decoder: splits the command link into headers and data beats for the slices.
// Every beat is taken into an input register and cmd_ready comes from flops, so nothing on the
// link waits for a lane. Each beat leaves on the slice broadcast one cycle later with its lane
// select, its kind and, for data beats, the packet's space and running address.
// Unknown opcodes go to the status queue as BAD_COMMAND.
module command_decoder (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic [7:0]  command_select,
  output logic        command_shot,
  output logic        command_config,
  output logic        command_item,
  output logic        command_link_reset,
  output logic        command_read,
  output logic [1:0]  command_space,
  output logic [7:0]  command_address,
  output logic        command_second,
  output logic [63:0] command_data,

  input  logic        status_pop,
  output logic        status_valid,
  output logic [9:0]  status_fields
);

  import xtc_pkg::*;

  logic        ready;
  logic        beat_offered;
  logic        beat_ready;
  logic        beat_valid;
  logic [63:0] beat_data;

  logic [9:0]  remaining;
  logic [2:0]  packet_lane;
  logic [1:0]  packet_space;
  logic [7:0]  packet_address;
  logic        packet_second;

  logic        header;
  logic        item;
  logic [3:0]  opcode;
  logic [2:0]  lane;
  logic [1:0]  space;
  logic [8:0]  count;
  logic        known;
  logic        bad;

  logic [6:0]  status_entry [2];
  logic [1:0]  status_count;
  logic [2:0]  status_lost;
  logic [2:0]  status_lost_entry [2];
  logic        status_accept;

  // input register, no logic in front
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
      beat_offered <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      ready <= 1'b1;
      beat_offered <= cmd_valid;
      beat_ready <= cmd_ready;
    end
  end

  // The ready flop itself clears only at the edge that ends the first reset cycle, so it is
  // masked by the reset flop to refuse the beat of that cycle, which the reset would drop.
  assign cmd_ready = ready && reset_n;

  always_ff @(posedge clock) begin
    beat_data <= cmd_data;
  end

  assign beat_valid = beat_offered && beat_ready;

  // header fields
  assign opcode = beat_data[63:60];
  assign lane = beat_data[59:57];
  assign space = beat_data[53:52];
  assign count = beat_data[8:0];
  assign header = beat_valid && (remaining == '0);
  assign item = beat_valid && (remaining != '0);
  assign known = (opcode == OP_SHOT) || (opcode == OP_CONFIG) || (opcode == OP_LINK_RESET)
                 || (opcode == OP_READ);
  assign bad = header && !known;

  // packet state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (header && opcode == OP_CONFIG) begin
      remaining <= (space == SPACE_TRACE) ? {count, 1'b0} : {1'b0, count};
    end else if (item) begin
      remaining <= remaining - 10'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (header) begin
      packet_lane <= lane;
      packet_space <= space;
      packet_address <= beat_data[47:40];
      packet_second <= 1'b0;
    end else if (item) begin
      if (packet_space == SPACE_TRACE) begin
        packet_second <= !packet_second;
        if (packet_second) begin
          packet_address <= packet_address + 8'd1;
        end
      end else begin
        packet_address <= packet_address + 8'd1;
      end
    end
  end

  // slice broadcast
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_select <= '0;
      command_shot <= 1'b0;
      command_config <= 1'b0;
      command_item <= 1'b0;
      command_link_reset <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_select <= '0;
      if (header && known) begin
        command_select[lane] <= 1'b1;
      end
      if (item) begin
        command_select[packet_lane] <= 1'b1;
      end
      command_shot <= header && (opcode == OP_SHOT);
      command_config <= header && (opcode == OP_CONFIG);
      command_item <= item;
      command_link_reset <= header && (opcode == OP_LINK_RESET);
      command_read <= header && (opcode == OP_READ);
    end
  end

  always_ff @(posedge clock) begin
    command_data <= beat_data;
    if (item) begin
      command_space <= packet_space;
      command_address <= packet_address;
      command_second <= packet_second;
    end else begin
      command_space <= space;
      command_address <= beat_data[47:40];
      command_second <= 1'b0;
    end
  end

  // status queue of two, lost count as in the lane queues
  assign status_accept = bad && ((status_count != 2'd2) || status_pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_count <= '0;
      status_lost <= '0;
    end else begin
      status_count <= status_count - {1'b0, status_pop} + {1'b0, status_accept};
      if (status_accept) begin
        status_lost <= '0;
      end else if (bad && status_lost != 3'd7) begin
        status_lost <= status_lost + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (status_pop) begin
      status_entry[0] <= status_entry[1];
      status_lost_entry[0] <= status_lost_entry[1];
    end
    if (status_accept) begin
      if (status_count == 2'd0 || (status_count == 2'd1 && status_pop)) begin
        status_entry[0] <= {lane, opcode};
        status_lost_entry[0] <= status_lost;
      end else begin
        status_entry[1] <= {lane, opcode};
        status_lost_entry[1] <= status_lost;
      end
    end
  end

  assign status_valid = (status_count != 2'd0);
  assign status_fields = {status_entry[0][6:4], status_lost_entry[0], status_entry[0][3:0]};

endmodule

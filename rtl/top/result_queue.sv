// Result words of one lane: five sources feed a queue of two, and every source below the
// first can hold one word. Every cycle the highest-priority word, held or new, goes to the
// queue or is lost when the queue is full. Lost words are counted and the count goes into
// the next word that enters.
// The head, its valid bit and the arbiter's pop are held in flops at this boundary because
// the arbiter sits at the far end of the spine. A pop moves the head one cycle after it arrives.
module result_queue (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        decision_valid,
  input  logic [25:0] decision_word,
  input  logic        window_valid,
  input  logic [25:0] window_word,
  input  logic        flush_valid,
  input  logic [25:0] flush_word,
  output logic        flush_free,
  input  logic        command_valid,
  input  logic [25:0] command_word,

  input  logic        read_issue,
  input  logic [5:0]  read_address,
  input  logic        read_lost,
  output logic        read_free,
  input  logic        read_answer_valid,
  input  logic [31:0] read_answer_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [28:0] head_word
);

  import xtc_pkg::RES_WINDOW_DROPPED;
  import xtc_pkg::RES_WINDOW_UNARMED;
  import xtc_pkg::RES_COMMAND_REJECTED;
  import xtc_pkg::RES_COMMAND_FLUSHED;
  import xtc_pkg::RES_CONFIG_DISCARDED;
  import xtc_pkg::RES_READ_I;
  import xtc_pkg::RES_READ_Q;

  // single-word sources in entry order, the read answer goes between 2 and 3
  localparam int SOURCES = 4;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_PENDING,
    READ_HOLD_I,
    READ_HOLD_Q
  } read_state_t;

  logic [SOURCES-1:0] new_valid;
  logic [25:0]        new_word [SOURCES];
  logic [SOURCES-1:1] held_valid;
  logic [SOURCES-1:1] held_load;
  logic [25:0]        held_word [1:SOURCES-1];
  logic               held_unarmed;
  logic [7:0]         held_window_tag;
  logic               held_window_cause;
  logic [7:0]         held_flush_tag;
  logic               held_discarded;
  logic [9:0]         held_command_fields;
  logic               held_command_flag;
  logic [SOURCES-1:0] offer_valid;
  logic [25:0]        offer_word [SOURCES];
  logic [SOURCES-1:0] selected;
  logic               read_selected;
  logic               select_valid;
  logic [25:0]        select_word;

  read_state_t read_state;
  logic [31:0] read_value;
  logic [5:0]  read_held_address;
  logic        read_answer_taken;
  logic        read_offer_valid;
  logic [25:0] read_offer_word;
  logic [31:0] read_offer_value;
  logic        read_offer_q;

  logic        pop_registered;
  logic [1:0]  entry_valid;
  logic [28:0] entry [2];
  logic        accept;
  logic        fill_slot;
  logic [2:0]  lost_now;
  logic [2:0]  lost_earlier;
  logic [2:0]  lost_last;
  logic [3:0]  lost_sum;
  logic [2:0]  lost;

  assign new_valid = {command_valid, flush_valid, window_valid, decision_valid};
  assign new_word[0] = decision_word;
  assign new_word[1] = window_word;
  assign new_word[2] = flush_word;
  assign new_word[3] = command_word;

  // The decision source ranks first, so its word never waits and it has no holding register.
  always_comb begin
    offer_valid[0] = new_valid[0];
    offer_word[0] = new_word[0];
    for (int k = 1; k < SOURCES; k++) begin
      offer_valid[k] = held_valid[k] || new_valid[k];
      offer_word[k] = held_valid[k] ? held_word[k] : new_word[k];
    end
  end

  // read answer, offered as READ_I then READ_Q
  assign read_answer_taken = (read_state == READ_PENDING) && read_answer_valid;
  assign read_offer_value = read_answer_taken ? read_answer_data : read_value;
  assign read_offer_q = (read_state == READ_HOLD_Q);
  assign read_offer_valid = read_answer_taken || (read_state == READ_HOLD_I) || read_offer_q;

  always_comb begin
    read_offer_word = '0;
    read_offer_word[25:22] = read_offer_q ? RES_READ_Q : RES_READ_I;
    read_offer_word[21:16] = read_held_address;
    read_offer_word[15:0] = read_offer_q ? read_offer_value[15:0] : read_offer_value[31:16];
  end

  // fixed priority
  always_comb begin
    selected = '0;
    read_selected = 1'b0;
    select_valid = 1'b1;
    select_word = '0;
    if (offer_valid[0]) begin
      selected[0] = 1'b1;
      select_word = offer_word[0];
    end else if (offer_valid[1]) begin
      selected[1] = 1'b1;
      select_word = offer_word[1];
    end else if (offer_valid[2]) begin
      selected[2] = 1'b1;
      select_word = offer_word[2];
    end else if (read_offer_valid) begin
      read_selected = 1'b1;
      select_word = read_offer_word;
    end else if (offer_valid[3]) begin
      selected[3] = 1'b1;
      select_word = offer_word[3];
    end else begin
      select_valid = 1'b0;
    end
  end

  // words lost at a busy source or at a full queue
  assign accept = select_valid && (!entry_valid[1] || pop_registered);

  always_comb begin
    lost_now = '0;
    for (int k = 1; k < SOURCES; k++) begin
      if (held_valid[k] && !selected[k] && new_valid[k]) begin
        lost_now = lost_now + 3'd1;
      end
    end
    if (read_lost) begin
      lost_now = lost_now + 3'd2;
    end
    if (select_valid && !accept) begin
      lost_now = lost_now + 3'd1;
    end
  end

  // holding registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_valid <= '0;
    end else begin
      for (int k = 1; k < SOURCES; k++) begin
        if (held_valid[k] == selected[k]) begin
          held_valid[k] <= new_valid[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 1; k < SOURCES; k++) begin
      held_load[k] = new_valid[k] && held_valid[k] == selected[k];
    end
  end

  // Each source holds only the payload fields that it sets and the choice between its two
  // type codes, and the word is formed again when it is offered. Flops on the fixed bits
  // would only be removed by synthesis and leave RTL registers without a netlist partner.
  always_ff @(posedge clock) begin
    if (held_load[1]) begin
      held_unarmed <= (window_word[25:22] == RES_WINDOW_UNARMED);
      held_window_tag <= window_word[21:14];
      held_window_cause <= window_word[0];
    end
    if (held_load[2]) begin
      held_flush_tag <= flush_word[21:14];
    end
    if (held_load[3]) begin
      held_discarded <= (command_word[25:22] == RES_CONFIG_DISCARDED);
      held_command_fields <= command_word[21:12];
      held_command_flag <= command_word[0];
    end
  end

  assign held_word[1] = {held_unarmed ? RES_WINDOW_UNARMED : RES_WINDOW_DROPPED, held_window_tag, 13'd0,
                         held_window_cause};
  assign held_word[2] = {RES_COMMAND_FLUSHED, held_flush_tag, 14'd0};
  assign held_word[3] = {held_discarded ? RES_CONFIG_DISCARDED : RES_COMMAND_REJECTED, held_command_fields,
                         11'd0, held_command_flag};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_state <= READ_PENDING;
          end
        end
        READ_PENDING: begin
          if (read_answer_valid) begin
            if (read_selected) begin
              read_state <= READ_HOLD_Q;
            end else begin
              read_state <= READ_HOLD_I;
            end
          end
        end
        READ_HOLD_I: begin
          if (read_selected) begin
            read_state <= READ_HOLD_Q;
          end
        end
        default: begin
          if (read_selected) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (read_issue && read_state == READ_IDLE) begin
      read_held_address <= read_address;
    end
    if (read_answer_taken) begin
      read_value <= read_answer_data;
    end
  end

  assign read_free = (read_state == READ_IDLE);
  assign flush_free = !held_valid[2];

  // lost count
  // The losses of a cycle are only added up in the next one, which keeps the count out of
  // the select path. A word that enters takes the losses of every earlier cycle, and those of
  // its own cycle start the next count.
  assign lost_sum = {1'b0, lost_earlier} + {1'b0, lost_last};
  assign lost = lost_sum[3] ? 3'd7 : lost_sum[2:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lost_earlier <= '0;
      lost_last <= '0;
    end else begin
      lost_last <= lost_now;
      if (accept) begin
        lost_earlier <= '0;
      end else begin
        lost_earlier <= lost;
      end
    end
  end

  // queue of two, head in entry 0
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pop_registered <= 1'b0;
    end else begin
      pop_registered <= pop;
    end
  end

  assign fill_slot = pop_registered ? entry_valid[1] : entry_valid[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (pop_registered) begin
        entry_valid <= {1'b0, entry_valid[1]};
      end
      if (accept) begin
        entry_valid[fill_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop_registered) begin
      entry[0] <= entry[1];
    end
    if (accept) begin
      entry[fill_slot] <= {select_word[25:22], lost, select_word[21:0]};
    end
  end

  assign head_valid = entry_valid[0];
  assign head_word = entry[0];

endmodule

// Update-bus decode, link reset, reference requests and the registered dec_* outputs
module lane_control
  import xtc_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [5:0]  upd_addr,
  input  logic [31:0] upd_data,
  input  logic        upd_link_reset,

  output logic        coefficient_write,
  output logic        coefficient_load,
  output logic        coefficient_answer,
  output logic        coefficient_share,
  output logic [5:0]  update_address,
  output logic [31:0] update_data,
  output logic        threshold_write,

  output logic        link_reset,
  output logic        link_reset_request,
  input  logic        link_up,
  input  logic        watchdog_expired,

  input  logic        window_start,
  input  logic        window_drop,
  input  logic        window_too_soon,
  input  logic        window_unarmed,
  input  logic        abandon,
  input  logic        clock_lost,
  input  logic        shot_framing_error,
  input  logic        decision_valid,
  input  logic [7:0]  decision_bits,

  input  logic        references_used,
  input  logic [5:0]  references_vector,
  output logic        ref_req,
  output logic [5:0]  ref_index,

  output logic        dec_start,
  output logic        dec_drop,
  output logic        dec_unarmed,
  output logic        dec_valid,
  output logic [7:0]  dec_bits,
  output logic [2:0]  dec_flags,
  output logic        dec_link_up
);

  // update bus input register
  logic update_valid;
  logic [1:0] update_op;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      coefficient_share <= 1'b0;
      link_reset <= 1'b0;
    end else begin
      update_valid <= upd_valid;
      coefficient_share <= upd_valid && (upd_op == UPD_ADD || upd_op == UPD_READ);
      link_reset <= upd_link_reset;
    end
  end

  always_ff @(posedge clock) begin
    if (upd_valid) begin
      update_op <= upd_op;
      update_address <= upd_addr;
      update_data <= upd_data;
    end
  end

  assign coefficient_write = update_valid && (update_op == UPD_ADD || update_op == UPD_LOAD);
  assign coefficient_load = update_op == UPD_LOAD;
  assign coefficient_answer = update_valid && update_op == UPD_READ;
  assign threshold_write = update_valid && update_op == UPD_REGISTER
                           && update_address < 6'(TONES);

  // The elastic buffer holds a request until its converter side has seen it, so a pulse is enough.
  assign link_reset_request = !reset_n || link_reset || watchdog_expired;

  // references of the next vector once the buffer has been read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ref_req <= 1'b0;
      ref_index <= '0;
    end else if (window_start) begin
      ref_req <= 1'b1;
      ref_index <= '0;
    end else if (references_used && references_vector != 6'(SHOT_VECTORS - 1)) begin
      ref_req <= 1'b1;
      ref_index <= references_vector + 6'd1;
    end else begin
      ref_req <= 1'b0;
    end
  end

  // shot status
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dec_start <= 1'b0;
      dec_drop <= 1'b0;
      dec_unarmed <= 1'b0;
      dec_valid <= 1'b0;
      dec_bits <= '0;
      dec_flags <= '0;
      dec_link_up <= 1'b0;
    end else begin
      dec_start <= window_start;
      dec_drop <= window_drop;
      dec_unarmed <= window_unarmed;
      dec_valid <= decision_valid || abandon;
      if (abandon) begin
        dec_bits <= '0;
      end else if (decision_valid) begin
        dec_bits <= decision_bits;
      end
      dec_link_up <= link_up;
      if (abandon) begin
        dec_flags <= {shot_framing_error, clock_lost, 1'b1};
      end else if (decision_valid) begin
        dec_flags <= {shot_framing_error, 2'b00};
      end else if (window_drop) begin
        dec_flags <= {2'b00, !window_too_soon};
      end else begin
        dec_flags <= '0;
      end
    end
  end

endmodule

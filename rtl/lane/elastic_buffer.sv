// The elastic buffer carries the captured samples from the converter clock to core_clk.
// The converter side writes one word on every rising edge into eight entries, and the core
// side reads whenever the Gray write pointer it has synchronized differs from its own.
// Both sides reset as a pair. The core side raises a request, drops it once the converter
// side has acknowledged it, and leaves its own reset when the acknowledgement falls, so the
// two pointers always restart from zero together and a stopped clock keeps the link down.
module elastic_buffer (
  input  logic        converter_clock,
  input  logic        core_clock,
  input  logic        core_reset_request,
  input  logic [25:0] write_data,
  output logic        read_valid,
  output logic [25:0] read_data,
  output logic        link_up,
  output logic        write_overflow
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // We trust the acknowledgement only after five converter edges since the request rose.
  // Until then the converter-side flops may still hold an earlier round or their power-up
  // state, and acting on them could let a late reset hit a running FIFO.
  localparam int SETTLE_EDGES = 5;

  typedef enum logic [1:0] {
    LINK_HOLD,
    LINK_RELEASE,
    LINK_ACTIVE
  } link_state_t;

  // core side state
  link_state_t             link_state;
  link_state_t             link_next;
  logic                    request_n;
  logic                    link_active;
  logic [2:0]              settle_count;
  logic                    settled;
  logic                    acknowledge_synced;
  logic                    beat_synced;
  logic                    beat_previous;
  logic                    overflow_synced;
  logic                    overflow_previous;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    empty;
  logic                    read_enable;

  // converter side state
  logic                    converter_reset_n;
  logic                    acknowledge;
  logic                    beat;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    full;
  logic                    overflow_toggle;
  logic [25:0]             memory [DEPTH];

  // reset request into the converter domain
  synchronizer u_request_sync (
    .clock(converter_clock),
    .reset_n(1'b1),
    .data_in(request_n),
    .data_out(converter_reset_n)
  );

  // high at every edge that clears the write side
  always_ff @(posedge converter_clock) begin
    acknowledge <= !converter_reset_n;
  end

  // Free-running toggle that lets the core side count converter edges. It is written as a
  // branch so that a four-state simulation starts it from a known value.
  always_ff @(posedge converter_clock) begin
    if (beat) begin
      beat <= 1'b0;
    end else begin
      beat <= 1'b1;
    end
  end

  // write side
  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clock(converter_clock),
    .reset_n(1'b1),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge converter_clock) begin
    if (!converter_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (full) begin
      overflow_toggle <= !overflow_toggle;
    end else begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge converter_clock) begin
    if (converter_reset_n && !full) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // converter side back into core_clk
  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  synchronizer u_acknowledge_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  synchronizer u_beat_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .data_in(beat),
    .data_out(beat_synced)
  );

  synchronizer u_overflow_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .data_in(overflow_toggle),
    .data_out(overflow_synced)
  );

  always_ff @(posedge core_clock) begin
    beat_previous <= beat_synced;
    overflow_previous <= overflow_synced;
  end

  // converter edges seen while holding the request
  assign settled = settle_count == 3'(SETTLE_EDGES);

  always_ff @(posedge core_clock) begin
    if (core_reset_request || link_state != LINK_HOLD) begin
      settle_count <= '0;
    end else if (beat_synced != beat_previous && !settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // reset handshake
  always_comb begin
    link_next = link_state;
    if (core_reset_request) begin
      link_next = LINK_HOLD;
    end else begin
      case (link_state)
        LINK_HOLD: begin
          if (settled && acknowledge_synced) begin
            link_next = LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!acknowledge_synced) begin
            link_next = LINK_ACTIVE;
          end
        end
        LINK_ACTIVE: begin
          link_next = LINK_ACTIVE;
        end
        default: begin
          link_next = LINK_HOLD;
        end
      endcase
    end
  end

  always_ff @(posedge core_clock) begin
    link_state <= link_next;
    request_n <= link_next != LINK_HOLD;
    link_active <= link_next == LINK_ACTIVE;
  end

  assign link_up = link_active;

  // read side
  assign empty = read_gray == write_gray_synced;
  assign read_enable = link_active && !core_reset_request && !empty;
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge core_clock) begin
    if (!link_active) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge core_clock) begin
    read_valid <= read_enable;
  end

  always_ff @(posedge core_clock) begin
    if (read_enable) begin
      read_data <= memory[read_binary[ADDRESS_BITS-1:0]];
    end
  end

  // one pulse per toggle of the write side's overflow flag
  always_ff @(posedge core_clock) begin
    write_overflow <= link_active && !core_reset_request && overflow_synced != overflow_previous;
  end

endmodule

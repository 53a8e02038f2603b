// Header window: input register, beat slots, framing and the slot rule
//
// Every header pin lands in the input register, which loads while hdr_ready is
// high and also holds the skid beat. On the next edge a beat moves into its
// window slot or is dropped, unless it is a first beat that has to wait for
// the window. A header starts (moves on to the outer stage) on the edge after
// its last beat or SLOT_CYCLES after the previous start, whichever is later.
module mfc_front_window
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hdr_valid,
  input  logic hdr_sop,
  input  logic hdr_eop,
  input  logic [5:0] hdr_bytes,
  input  logic [63:0] hdr_ts,
  input  logic [255:0] hdr_data,
  output logic hdr_ready,
  input  logic enable,
  input  logic cache_ready,
  input  logic result_popped,
  input  logic event_popped,
  output logic launch,
  output logic [3:0] launch_override,
  output logic [63:0] launch_ts,
  output logic [7:0] launch_length,
  output logic [WINDOW_BYTES-1:12] byte_from_input,
  output logic [WINDOW_BYTES-1:12] byte_from_window,
  output logic [255:0] input_data,
  output logic [WINDOW_BYTES*8-1:96] window_data
);

  localparam int BEATS = WINDOW_BEATS;
  localparam int COUNT_BITS = $clog2(BEATS + 1);
  localparam int WAIT_BITS = $clog2(SLOT_CYCLES);
  localparam int CREDIT_BITS = $clog2(OUTPUT_FIFO_DEPTH + 1);

  typedef enum logic [1:0] {
    WINDOW_EMPTY,
    WINDOW_OPEN,
    WINDOW_COMPLETE
  } window_state_t;

  // input register
  logic input_clk;
  logic input_valid;
  logic input_sop;
  logic input_eop;
  logic [5:0] input_bytes;
  logic [63:0] input_ts;
  logic input_used;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(hdr_ready),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= hdr_valid;
    input_sop <= hdr_sop;
    input_eop <= hdr_eop;
    input_bytes <= hdr_bytes;
    input_ts <= hdr_ts;
    input_data <= hdr_data;
  end

  // framing state
  window_state_t state;
  window_state_t state_next;
  logic [COUNT_BITS-1:0] beat_count;
  logic [COUNT_BITS-1:0] beat_count_next;
  logic [7:0] complete_length;
  logic [WAIT_BITS-1:0] wait_count;
  logic [WAIT_BITS-1:0] wait_next;
  logic [CREDIT_BITS-1:0] result_credit;
  logic [CREDIT_BITS-1:0] event_credit;
  logic [CREDIT_BITS-1:0] result_credit_next;
  logic [CREDIT_BITS-1:0] event_credit_next;
  logic result_returned;
  logic event_returned;
  logic [63:0] header_ts;
  logic header_enabled;
  logic token_valid;
  logic token_valid_next;
  logic [63:0] token_ts;
  logic token_disabled;

  // beat in the input register
  logic pending;
  logic start_beat;
  logic continue_beat;
  logic drop_beat;

  assign pending = input_valid & !input_used;
  assign start_beat = pending & input_sop;
  assign continue_beat = pending & !input_sop & (state == WINDOW_OPEN);
  assign drop_beat = pending & !input_sop & (state != WINDOW_OPEN);

  // starts allowed on this edge
  logic slot_free;
  logic token_launch;
  logic complete_launch;

  assign slot_free = wait_count == '0;
  assign token_launch = token_valid & slot_free;
  assign complete_launch = (state == WINDOW_COMPLETE) & !token_valid & slot_free;

  // first beat acceptance
  logic credit_free;
  logic start_ok;
  logic consume;

  assign credit_free = (result_credit != '0) & (event_credit != '0);
  assign start_ok = start_beat & credit_free
                  & !((state == WINDOW_COMPLETE) & !complete_launch)
                  & !((state == WINDOW_OPEN) & token_valid & !token_launch);
  assign consume = start_ok | continue_beat | drop_beat;

  // headers ended by a start
  logic cut_short;
  logic cut_launch;
  logic cut_to_token;

  assign cut_short = start_ok & (state == WINDOW_OPEN);
  assign cut_launch = cut_short & !token_valid & slot_free;
  assign cut_to_token = cut_short & !cut_launch;

  // headers ended by their last beat
  logic last_beat;
  logic last_launch;
  logic single_beat;
  logic single_launch;
  logic direct_launch;

  assign last_beat = continue_beat & input_eop;
  assign last_launch = last_beat & !token_valid & slot_free;
  assign single_beat = start_ok & input_eop;
  assign single_launch = single_beat & (state == WINDOW_EMPTY) & !token_valid & slot_free;
  assign direct_launch = last_launch | single_launch;

  assign launch = token_launch | complete_launch | cut_launch | direct_launch;

  // header length
  logic [5:0] last_bytes;
  logic [7:0] last_length;

  assign last_bytes = (input_bytes == 6'd0 || input_bytes > 6'd32) ? 6'd32 : input_bytes;
  assign last_length = (beat_count >= COUNT_BITS'(BEATS)) ? 8'(WINDOW_BYTES) : 8'({beat_count, 5'd0}) + 8'(last_bytes);

  // next framing state
  always_comb begin
    state_next = state;
    if (start_ok) begin
      if (!input_eop) begin
        state_next = WINDOW_OPEN;
      end else if (single_launch) begin
        state_next = WINDOW_EMPTY;
      end else begin
        state_next = WINDOW_COMPLETE;
      end
    end else if (last_beat) begin
      state_next = last_launch ? WINDOW_EMPTY : WINDOW_COMPLETE;
    end else if (complete_launch) begin
      state_next = WINDOW_EMPTY;
    end
  end

  // The count is zero whenever no header is open, so a single-beat header
  // and the last beat of a longer one both sit in the slot it names.
  always_comb begin
    beat_count_next = beat_count;
    if (start_ok) begin
      beat_count_next = input_eop ? '0 : COUNT_BITS'(1);
    end else if (continue_beat) begin
      if (input_eop) begin
        beat_count_next = '0;
      end else if (beat_count != COUNT_BITS'(BEATS)) begin
        beat_count_next = beat_count + 1'b1;
      end
    end
  end

  assign token_valid_next = cut_to_token | (token_valid & !token_launch);

  always_comb begin
    wait_next = '0;
    if (launch) begin
      wait_next = WAIT_BITS'(SLOT_CYCLES - 1);
    end else if (wait_count != '0) begin
      wait_next = wait_count - 1'b1;
    end
  end

  assign result_credit_next = result_credit - CREDIT_BITS'(start_ok) + CREDIT_BITS'(result_returned);
  assign event_credit_next = event_credit - CREDIT_BITS'(start_ok) + CREDIT_BITS'(event_returned);

  // The pops come from the port handshakes, so they are registered before
  // they return credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_used <= 1'b1;
      state <= WINDOW_EMPTY;
      beat_count <= '0;
      token_valid <= 1'b0;
      wait_count <= '0;
      result_credit <= CREDIT_BITS'(OUTPUT_FIFO_DEPTH);
      event_credit <= CREDIT_BITS'(OUTPUT_FIFO_DEPTH);
      result_returned <= 1'b0;
      event_returned <= 1'b0;
    end else begin
      input_used <= !hdr_ready & (input_used | consume);
      state <= state_next;
      beat_count <= beat_count_next;
      token_valid <= token_valid_next;
      wait_count <= wait_next;
      result_credit <= result_credit_next;
      event_credit <= event_credit_next;
      result_returned <= result_popped;
      event_returned <= event_popped;
    end
  end

  always_ff @(posedge clk) begin
    if ((single_beat & !single_launch) | (last_beat & !last_launch)) begin
      complete_length <= single_beat ? 8'(last_bytes) : last_length;
    end
  end

  // open header's timestamp and enable
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(start_ok),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_ts <= input_ts;
    header_enabled <= enable;
  end

  // A header ended by a new start needs no data, so it waits here as a token
  // and the new header fills the window behind it.
  logic token_clk;

  clock_gate u_token_gate (
    .clk(clk),
    .enable(cut_to_token),
    .test_enable(scan_en),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_ts <= header_ts;
    token_disabled <= !header_enabled;
  end

  // window slots
  logic [BEATS-1:0] slot_write;
  logic [BEATS-1:0] slot_clk;

  for (genvar j = 0; j < BEATS; j++) begin : g_slot
    assign slot_write[j] = (j == 0) ? (start_ok & enable)
                                    : (continue_beat & header_enabled & (beat_count == COUNT_BITS'(j)));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[j]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[j])
    );

    // Bytes 0 to 11 hold the outer MAC addresses, which nothing reads.
    if (j == 0) begin : g_first
      logic [255:96] slot_data;

      always_ff @(posedge slot_clk[j]) begin
        slot_data <= input_data[255:96];
      end

      assign window_data[255:96] = slot_data;
    end else begin : g_later
      logic [255:0] slot_data;

      always_ff @(posedge slot_clk[j]) begin
        slot_data <= input_data;
      end

      assign window_data[256*j +: 256] = slot_data;
    end
  end

  // launch sources and override
  always_comb begin
    for (int k = 12; k < WINDOW_BYTES; k++) begin
      byte_from_input[k] = direct_launch & (beat_count == COUNT_BITS'(k / 32)) & (6'(k % 32) < last_bytes);
      byte_from_window[k] = (complete_launch & (8'(k) < complete_length))
                          | (direct_launch & (COUNT_BITS'(k / 32) < beat_count));
    end
  end

  assign launch_length = complete_launch ? complete_length : last_length;

  always_comb begin
    if (token_launch) begin
      launch_ts = token_ts;
      launch_override = token_disabled ? CLASS_DISABLED : CLASS_MALFORMED;
    end else if (single_launch) begin
      launch_ts = input_ts;
      launch_override = enable ? 4'd0 : CLASS_DISABLED;
    end else if (cut_launch) begin
      launch_ts = header_ts;
      launch_override = header_enabled ? CLASS_MALFORMED : CLASS_DISABLED;
    end else begin
      launch_ts = header_ts;
      launch_override = header_enabled ? 4'd0 : CLASS_DISABLED;
    end
  end

  // hdr_ready is set a cycle ahead, so it assumes that the beat it lets in is a
  // first beat, and drops when such a beat could not leave the input register
  // on the following edge.
  logic slot_free_next;
  logic credit_short_next;
  logic window_blocked_next;
  logic token_blocked_next;
  logic beat_hazard;
  logic ready_next;

  assign slot_free_next = wait_next == '0;
  assign credit_short_next = (result_credit_next == '0) | (event_credit_next == '0);
  assign window_blocked_next = (state_next == WINDOW_COMPLETE) & (token_valid_next | !slot_free_next);
  assign token_blocked_next = (state_next == WINDOW_OPEN) & token_valid_next & !slot_free_next;
  assign beat_hazard = hdr_ready & (credit_short_next | window_blocked_next | token_blocked_next);
  assign ready_next = cache_ready & !(pending & !consume) & !beat_hazard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= ready_next;
    end
  end

endmodule

// Result and event output queue. Both streams get one entry per header at
// the same push, so they share one store, and each stream has its own read
// index and output register. The front's credits keep every stream to
// OUTPUT_FIFO_DEPTH entries, the output register included, which leaves one
// entry fewer for the store. An empty stream loads a push straight into its
// output register.
module mfc_outq
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // one outcome a header
  input  logic push,
  input  logic [63:0] push_ts,
  input  logic [3:0] push_class,
  input  logic push_hit,
  input  logic push_miss,
  input  logic push_evicted,
  input  logic [19:0] push_flow_id,
  input  logic [19:0] push_evicted_id,

  output logic res_valid,
  input  logic res_ready,
  output logic [RESULT_BITS-1:0] res_data,
  output logic result_popped,

  output logic evt_valid,
  input  logic evt_ready,
  output logic [EVENT_BITS-1:0] evt_data,
  output logic event_popped
);

  localparam int STORE_DEPTH = OUTPUT_FIFO_DEPTH - 1;
  localparam int OUTCOME_BITS = 64 + 4 + 3 + 20 + 20;

  typedef struct packed {
    logic [63:0] ts;
    logic [3:0] class_code;
    logic hit;
    logic miss;
    logic evicted;
    logic [19:0] flow_id;
    logic [19:0] evicted_id;
  } outcome_t;

  function automatic logic [2:0] next_index(logic [2:0] index);
    return (index == 3'(STORE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // index 7 is never reached and reads zero
  function automatic outcome_t read_slot(outcome_t slots [STORE_DEPTH], logic [2:0] index);
    outcome_t value;
    value = '0;
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      value = value | (slots[slot] & {OUTCOME_BITS{index == 3'(slot)}});
    end
    return value;
  endfunction

  outcome_t incoming;
  outcome_t store [STORE_DEPTH];
  logic [2:0] write_index;

  assign incoming.ts = push_ts;
  assign incoming.class_code = push_class;
  assign incoming.hit = push_hit;
  assign incoming.miss = push_miss;
  assign incoming.evicted = push_evicted;
  assign incoming.flow_id = push_flow_id;
  assign incoming.evicted_id = push_evicted_id;

  // shared store, one clock gate an entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= next_index(write_index);
    end
  end

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic slot_clock;
    outcome_t entry;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(push & (write_index == 3'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry <= incoming;
    end

    assign store[slot] = entry;
  end

  // result stream
  logic [2:0] result_index;
  logic [2:0] result_waiting;
  logic result_have;
  logic result_load;
  logic [2:0] result_waiting_kept;
  logic [2:0] result_waiting_taken;
  outcome_t result_next;
  logic result_clock;

  // The port's ready enables the output register, since a flopped ready
  // would repeat or drop an entry. It only selects between values that are
  // prepared from flops, so the port sees one mux level.
  assign result_have = (result_waiting != 3'd0) | push;
  assign result_load = result_have & (~res_valid | res_ready);
  assign result_waiting_kept = result_waiting + 3'(push);
  assign result_waiting_taken = result_waiting_kept - 3'(result_have);
  assign result_next = (result_waiting != 3'd0) ? read_slot(store, result_index) : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_index <= '0;
      result_waiting <= '0;
      res_valid <= 1'b0;
      result_popped <= 1'b0;
    end else begin
      if (result_load) begin
        result_index <= next_index(result_index);
      end
      if (res_ready || !res_valid) begin
        result_waiting <= result_waiting_taken;
        res_valid <= result_have;
      end else begin
        result_waiting <= result_waiting_kept;
      end
      result_popped <= res_valid & res_ready;
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  logic [63:0] result_ts;
  logic [19:0] result_flow_id;
  logic [3:0] result_class;
  logic result_hit;

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      result_ts <= '0;
      result_flow_id <= '0;
      result_class <= '0;
      result_hit <= 1'b0;
    end else begin
      result_ts <= result_next.ts;
      result_flow_id <= result_next.flow_id;
      result_class <= result_next.class_code;
      result_hit <= result_next.hit;
    end
  end

  // pipe number and reserved bits are constant zero at the pipe port
  assign res_data = {2'd0, 5'd0, result_hit, result_class, result_flow_id, result_ts};

  // event stream
  logic [2:0] event_index;
  logic [2:0] event_waiting;
  logic event_have;
  logic event_load;
  logic [2:0] event_waiting_kept;
  logic [2:0] event_waiting_taken;
  outcome_t event_next;
  logic event_clock;

  assign event_have = (event_waiting != 3'd0) | push;
  assign event_load = event_have & (~evt_valid | evt_ready);
  assign event_waiting_kept = event_waiting + 3'(push);
  assign event_waiting_taken = event_waiting_kept - 3'(event_have);
  assign event_next = (event_waiting != 3'd0) ? read_slot(store, event_index) : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_index <= '0;
      event_waiting <= '0;
      evt_valid <= 1'b0;
      event_popped <= 1'b0;
    end else begin
      if (event_load) begin
        event_index <= next_index(event_index);
      end
      if (evt_ready || !evt_valid) begin
        event_waiting <= event_waiting_taken;
        evt_valid <= event_have;
      end else begin
        event_waiting <= event_waiting_kept;
      end
      event_popped <= evt_valid & evt_ready;
    end
  end

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(event_clock)
  );

  logic [63:0] event_ts;
  logic [19:0] event_flow_id;
  logic [19:0] event_evicted_id;
  logic event_evicted;
  logic event_marker;
  logic [3:0] event_class;

  // a marker keeps only the timestamp
  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      event_ts <= '0;
      event_flow_id <= '0;
      event_evicted_id <= '0;
      event_evicted <= 1'b0;
      event_marker <= 1'b0;
      event_class <= '0;
    end else begin
      event_ts <= event_next.ts;
      event_flow_id <= event_next.miss ? event_next.flow_id : 20'd0;
      event_evicted_id <= event_next.evicted_id;
      event_evicted <= event_next.evicted;
      event_marker <= ~event_next.miss;
      event_class <= event_next.miss ? event_next.class_code : 4'd0;
    end
  end

  assign evt_data = {2'd0, 16'd0, event_class, event_marker, event_evicted, event_evicted_id, event_flow_id, event_ts};

`ifndef SYNTHESIS
  // Nothing is judged until a reset has acted: at the top the pipe's reset arrives through
  // a register, so the first edge can find it high with the state at its power-up value.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the front's credits keep the store from overflowing
  result_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> (result_waiting < 3'(STORE_DEPTH)) || result_load);
  event_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> (event_waiting < 3'(STORE_DEPTH)) || event_load);
`endif

endmodule

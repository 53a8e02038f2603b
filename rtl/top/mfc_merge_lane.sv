// Merge lane FIFO with its head entry in a register of its own.
// Entries hold their timestamp in bits 63:0. While the lane is empty, the head's timestamp field
// follows idle_ts, the oldest timestamp still in flight toward the lane, so that field is the
// lane's horizon whether or not an entry is there.
module mfc_merge_lane #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [63:0] idle_ts,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_INDEX = POINTER_BITS'(STORE_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] store_count;
  logic [COUNT_BITS-1:0] total_next;
  logic push;
  logic store_empty;
  logic head_load;
  logic head_from_store;
  logic head_from_input;
  logic store_keep;
  logic [WIDTH-1:0] candidate_data;
  logic [63:0] candidate_ts;

  // entry movement
  assign push = in_valid & in_ready;
  assign store_empty = store_count == '0;
  assign head_load = ~head_valid | pop;
  assign head_from_store = head_load & ~store_empty;
  assign head_from_input = head_load & store_empty & push;
  assign store_keep = push & ~head_from_input;
  assign total_next = store_count + COUNT_BITS'(head_valid) + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // next head
  // The candidate is ready before the merge decision, which only picks it or the current head.
  assign candidate_data = store_empty ? in_data : store[read_pointer];
  assign candidate_ts = (~store_empty | push) ? candidate_data[63:0] : idle_ts;

  // head register
  // Loaded in the cycle of the merge decision, so it keeps a multiplexer and no clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~store_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= {candidate_data[WIDTH-1:64], candidate_ts};
    end
  end

  // entries behind the head
  // Every push writes the entry at the write pointer, which is free whenever the ready flop
  // let the push in; the pointer moves only when the entry stays in the store.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= in_data;
    end

    assign store[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_keep) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_keep) - COUNT_BITS'(head_from_store);
    end
  end

  // ready for the spine slice, from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= total_next != FULL_COUNT;
    end
  end

endmodule

// Timestamps of one pipe's headers in flight, one FIFO for each merged stream. Both FIFOs are
// pushed with the same start timestamp at the same edge, so they share one storage array. A start
// beat that the port offers counts as in flight from the first edge that sees it, taken or not, so
// a stream with nothing stored still has a horizon while the port refuses it. A stream's count
// falls when its entry for the oldest header reaches the merge lane, and the room for new starts
// follows the counts. Its read pointer moves only when the lane head takes the entry, so the lane
// keeps no timestamp for the entry waiting behind its head; one slot beyond the starts in flight
// holds it. For each stream the FIFO gives the timestamp that the lane head loads on the coming
// edge: that of the entry it takes, else the oldest one in flight, which an empty lane holds as its
// horizon.
module mfc_inflight_fifo #(
  parameter int DEPTH = 6,
  parameter int STREAMS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic offer,
  input  logic push,
  input  logic [63:0] push_ts,
  input  logic [STREAMS-1:0] arrive,
  input  logic [STREAMS-1:0] take,
  input  logic [STREAMS-1:0] held,
  output logic [STREAMS-1:0] oldest_valid,
  output logic [STREAMS-1:0][63:0] head_ts_next,
  output logic room_next
);

  localparam int SLOTS = DEPTH + 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_INDEX = POINTER_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [SLOTS-1:0][63:0] stamp;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STREAMS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [STREAMS-1:0][COUNT_BITS-1:0] count;
  logic [STREAMS-1:0][COUNT_BITS-1:0] count_next;
  logic [STREAMS-1:0] stream_room;

  // storage, written once for both streams
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic entry_clock;
    logic [63:0] entry_stamp;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_stamp <= push_ts;
    end

    assign stamp[entry] = entry_stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
    end
  end

  // count and read pointer of each stream
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign count_next[stream] = count[stream] + COUNT_BITS'(push) - COUNT_BITS'(arrive[stream]);
    assign stream_room[stream] = count_next[stream] != FULL_COUNT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[stream] <= '0;
        count[stream] <= '0;
        oldest_valid[stream] <= 1'b0;
      end else begin
        if (take[stream]) begin
          read_pointer[stream] <= (read_pointer[stream] == LAST_INDEX) ? '0 : read_pointer[stream] + 1'b1;
        end
        count[stream] <= count_next[stream];
        oldest_valid[stream] <= count_next[stream] != '0 || offer;
      end
    end

    // timestamp for the lane head
    // With nothing stored for the lane, the start beat at the port, taken on this edge or not, is
    // the oldest, and its timestamp is taken straight from the port.
    assign head_ts_next[stream] = (count[stream] == '0 && !held[stream]) ? push_ts : stamp[read_pointer[stream]];
  end

  // room for one more start after this edge in every stream
  assign room_next = &stream_room;

endmodule

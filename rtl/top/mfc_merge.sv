// Timestamp-ordered merge of one stream (results or events) from the four pipes.
// Each pipe has a lane of two entries, whose head takes its timestamp from the in-flight FIFO. A
// lane's horizon is its head's timestamp, else the oldest timestamp still in flight toward it, a
// start beat offered at the port counted as in flight (kept in the head's timestamp field while the
// lane is empty), else unbounded. The head of lane i leaves when it is strictly earlier than the
// horizon of every lower lane and no later than that of every higher lane, so at most one head
// leaves on an edge. The timestamps are compared a cycle ahead, on the values that the lanes load
// on the coming edge, so the decision starts from registered compare results. A leaving head goes
// to the stage register with its pipe number and then to the output slice, except a progress
// marker, which is dropped once it has left.
module mfc_merge #(
  parameter int FIELD_BITS = 25,
  parameter int OUT_BITS = 96,
  parameter bit HAS_MARKER = 1'b0,
  parameter int MARKER_BIT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [3:0][FIELD_BITS-1:0] in_data,
  output logic [3:0] arrive,
  output logic [3:0] take,
  output logic [3:0] held,
  input  logic [3:0] flight_valid,
  input  logic [3:0][63:0] head_ts_next,
  output logic out_valid,
  input  logic out_ready,
  output logic [OUT_BITS-1:0] out_data
);

  localparam int LANES = 4;
  localparam int DATA_BITS = FIELD_BITS + 64;
  localparam int PAD_BITS = OUT_BITS - DATA_BITS - 2;

  // Each compare is split at its register into chunks, which are compared before the edge and
  // combined after it. A lane with nothing in flight takes a starting header's timestamp straight
  // from the port, so a chunk compare follows a header input in the same cycle; chunks of 8 bits
  // keep that path within the input budget.
  localparam int CHUNK_BITS = 8;
  localparam int CHUNKS = 64 / CHUNK_BITS;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][DATA_BITS-1:0] head_data;
  logic [LANES-1:0] horizon_known;
  logic [LANES-1:0][63:0] horizon_next;
  logic [LANES-1:0][LANES-1:0] precedes;
  logic [LANES-1:0] leave;
  logic [LANES-1:0] marker;
  logic [LANES-1:0] pop;
  logic [1:0] winner_lane;
  logic [DATA_BITS-1:0] winner_data;
  logic emit;
  logic stage_valid;
  logic stage_free;
  logic stage_clock;
  logic [DATA_BITS+1:0] stage_data;
  logic output_ready;
  logic [DATA_BITS+1:0] output_data;

  // lanes and their horizons
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mfc_merge_lane #(
      .WIDTH(FIELD_BITS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[lane]),
      .in_ready(in_ready[lane]),
      .in_data(in_data[lane]),
      .head_ts_next(head_ts_next[lane]),
      .horizon_next(horizon_next[lane]),
      .take(take[lane]),
      .spare_valid(held[lane]),
      .head_valid(head_valid[lane]),
      .head_data(head_data[lane]),
      .pop(pop[lane])
    );

    assign arrive[lane] = in_valid[lane] & in_ready[lane];
    assign horizon_known[lane] = head_valid[lane] | flight_valid[lane];

    if (HAS_MARKER) begin : g_marker
      assign marker[lane] = head_data[lane][MARKER_BIT];
    end else begin : g_no_marker
      assign marker[lane] = 1'b0;
    end
  end

  // pairwise order, one comparator per pair of lanes
  // precedes[i][j] says that lane i may leave before lane j; ties go to the lower lane.
  for (genvar low = 0; low < LANES; low++) begin : g_low
    assign precedes[low][low] = 1'b1;
    for (genvar high = low + 1; high < LANES; high++) begin : g_high
      logic [CHUNKS-1:0] later_next;
      logic [CHUNKS-1:0] earlier_next;
      logic [CHUNKS-1:0] later;
      logic [CHUNKS-1:0] earlier;

      // chunk compares of the coming horizons
      for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
        logic [CHUNK_BITS-1:0] low_part;
        logic [CHUNK_BITS-1:0] high_part;

        assign low_part = horizon_next[low][chunk*CHUNK_BITS +: CHUNK_BITS];
        assign high_part = horizon_next[high][chunk*CHUNK_BITS +: CHUNK_BITS];
        assign later_next[chunk] = low_part > high_part;
        assign earlier_next[chunk] = low_part < high_part;
      end

      always_ff @(posedge clk) begin
        later <= later_next;
        earlier <= earlier_next;
      end

      // chunk results combined
      // The low lane's horizon is later when its most significant differing chunk is. No chunk is
      // both later and earlier, so that holds exactly when the later flags, read as a number,
      // exceed the earlier flags.
      assign precedes[low][high] = ~horizon_known[high] | (horizon_known[low] & (later <= earlier));
      assign precedes[high][low] = ~precedes[low][high];
    end
  end

  // leave decision
  // A marker needs no room in the stage register, since it is dropped here.
  assign stage_free = ~stage_valid | output_ready;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leave
    assign leave[lane] = head_valid[lane] & (&precedes[lane]);
    assign pop[lane] = leave[lane] & (stage_free | marker[lane]);
  end
  assign emit = |(pop & ~marker);

  // winner selection, an AND-OR of the one-hot leave flags
  assign winner_lane = {leave[3] | leave[2], leave[3] | leave[1]};
  assign winner_data = (({DATA_BITS{leave[0]}} & head_data[0]) | ({DATA_BITS{leave[1]}} & head_data[1]))
                     | (({DATA_BITS{leave[2]}} & head_data[2]) | ({DATA_BITS{leave[3]}} & head_data[3]));

  // stage register
  // The data is taken on every edge at which the register is free, so its clock enable comes
  // from flops; the valid flag alone follows the merge decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= emit;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_free),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= {winner_lane, winner_data};
  end

  // output register
  mfc_skid_slice #(
    .WIDTH(DATA_BITS + 2)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept_enable(1'b1),
    .in_valid(stage_valid),
    .in_ready(output_ready),
    .in_data(stage_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(output_data)
  );

  assign out_data = {output_data[DATA_BITS+1:DATA_BITS], {PAD_BITS{1'b0}}, output_data[DATA_BITS-1:0]};

endmodule

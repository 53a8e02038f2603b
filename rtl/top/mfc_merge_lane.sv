// Merge lane of two entries for one pipe and stream, which keep the merge at one entry a cycle.
// Entries arrive without their timestamp. The head's timestamp sits in a register of its own and
// is loaded from the in-flight FIFO when the head takes an entry; while the lane is empty it
// follows the oldest timestamp in flight, so it is the lane's horizon whether or not an entry is
// there. The merge compares the value that this register takes on the coming edge. The other
// fields stay in the entry they were written to and are read through a pointer.
module mfc_merge_lane #(
  parameter int WIDTH = 25
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [63:0] head_ts_next,
  output logic [63:0] horizon_next,
  output logic take,
  output logic spare_valid,
  output logic head_valid,
  output logic [WIDTH+63:0] head_data,
  input  logic pop
);

  logic push;
  logic head_load;
  logic [63:0] head_ts;
  logic write_pointer;
  logic read_pointer;
  logic [1:0][WIDTH-1:0] entry_data;

  // entry movement
  assign push = in_valid & in_ready;
  assign head_load = ~head_valid | pop;
  assign take = head_load & (spare_valid | push);
  assign in_ready = ~spare_valid;

  // valid flags and pointers
  // The spare place fills only behind a head that stays, and it is the last free place, so the
  // ready for the spine slice is the inverted spare flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | push;
      end
      spare_valid <= ~head_load & (spare_valid | push);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // head timestamp
  // Loaded in the cycle of the merge decision, so it keeps a multiplexer and no clock gate.
  assign horizon_next = head_load ? head_ts_next : head_ts;

  always_ff @(posedge clk) begin
    head_ts <= horizon_next;
  end

  // other fields, one entry for each of the two places
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry_value;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= in_data;
    end

    assign entry_data[entry] = entry_value;
  end

  assign head_data = {entry_data[read_pointer], head_ts};

endmodule

// Valid/ready register slice with a skid entry and a registered ready.
// The slice holds two entries, the one on the output and the skid entry behind it. Each beat is
// written once, into the entry that the write pointer names, and the output selects the older
// entry, so the wide entries need no input multiplexer, only one output multiplexer.
module mfc_skid_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The read pointer has one copy for every 32 bits, so each output multiplexer is selected by a
  // flop with a small load and the bus leaves the slice early in the cycle.
  localparam int SELECT_BITS = 32;
  localparam int SELECT_COPIES = (WIDTH + SELECT_BITS - 1) / SELECT_BITS;

  logic full;
  logic in_take;
  logic out_free;
  logic full_next;
  logic write_pointer;
  logic [SELECT_COPIES-1:0] read_pointer;
  logic [1:0][WIDTH-1:0] entry_data;

  // handshakes
  assign in_take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign full_next = ~out_free & (full | in_take);

  // valid and ready flags, pointers
  // The ready flop rises only when accept_enable was high on the edge before, so the caller
  // can hold the input off one cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      in_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (out_free) begin
        out_valid <= full | in_take;
      end
      full <= full_next;
      in_ready <= ~full_next & accept_enable;
      if (in_take) begin
        write_pointer <= ~write_pointer;
      end
      if (out_valid & out_ready) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // entries
  // The enables leave in_ready out, so a wide entry never waits for the ready flop; a beat that
  // is not taken lands in the free entry and is overwritten by the next one.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] entry_value;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(in_valid & ~full & (write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= in_data;
    end

    assign entry_data[entry] = entry_value;
  end

  // older entry out
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    assign out_data[index] = entry_data[read_pointer[index / SELECT_BITS]][index];
  end

endmodule

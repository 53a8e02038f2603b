// Valid/ready register slice with a skid entry and a registered ready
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

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic in_take;
  logic main_free;
  logic skid_valid_next;
  logic main_load;
  logic skid_load;
  logic main_clock;
  logic skid_clock;

  // handshakes
  assign in_take = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_valid_next = ~main_free & (skid_valid | in_take);

  // valid and ready flags
  // The ready flop rises only when accept_enable was high on the edge before, so the caller
  // can hold the input off one cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & accept_enable;
    end
  end

  // data clock enables
  // The enables leave in_ready out, so a wide register never waits for the ready flop; a beat
  // that is not taken lands in an entry whose valid flag stays low.
  assign main_load = main_free & (skid_valid | in_valid);
  assign skid_load = ~main_free & ~skid_valid & in_valid;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  // main register
  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid entry
  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule

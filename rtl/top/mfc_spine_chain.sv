// Chain of spine register slices on one bus
module mfc_spine_chain #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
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

  logic [STAGES:0] stage_valid;
  logic [STAGES:0] stage_ready;
  logic [STAGES:0][WIDTH-1:0] stage_data;

  // chain ends
  assign stage_valid[0] = in_valid;
  assign in_ready = stage_ready[0];
  assign stage_data[0] = in_data;
  assign out_valid = stage_valid[STAGES];
  assign stage_ready[STAGES] = out_ready;
  assign out_data = stage_data[STAGES];

  // slices, only the first one held off by accept_enable
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    mfc_skid_slice #(
      .WIDTH(WIDTH)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .accept_enable((stage == 0) ? accept_enable : 1'b1),
      .in_valid(stage_valid[stage]),
      .in_ready(stage_ready[stage]),
      .in_data(stage_data[stage]),
      .out_valid(stage_valid[stage + 1]),
      .out_ready(stage_ready[stage + 1]),
      .out_data(stage_data[stage + 1])
    );
  end

endmodule

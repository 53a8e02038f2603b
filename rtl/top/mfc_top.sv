// Sevillanas-MFC subsystem: header spine, pipes, timestamp-ordered merges and register block.
// Each header bus runs through its input spine slices into its pipe, and each pipe's results and
// events run through output slices into the two merges without their timestamps. The top records
// the timestamp of every header start for each pipe and stream; a merge lane head takes it again
// with the entry, and it gives the horizon of a lane whose next entry is still in flight. A start
// beat that a port offers and the top has not yet taken gives the horizon of a lane with nothing
// in flight.
// The AXI4-Lite slave runs on clk_reg and reaches the pipe pages through the register bridge.
module mfc_top
  import mfc_pkg::*;
(
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  input  logic hdr0_valid,
  output logic hdr0_ready,
  input  logic hdr0_sop,
  input  logic hdr0_eop,
  input  logic [5:0] hdr0_bytes,
  input  logic [63:0] hdr0_ts,
  input  logic [255:0] hdr0_data,

  input  logic hdr1_valid,
  output logic hdr1_ready,
  input  logic hdr1_sop,
  input  logic hdr1_eop,
  input  logic [5:0] hdr1_bytes,
  input  logic [63:0] hdr1_ts,
  input  logic [255:0] hdr1_data,

  input  logic hdr2_valid,
  output logic hdr2_ready,
  input  logic hdr2_sop,
  input  logic hdr2_eop,
  input  logic [5:0] hdr2_bytes,
  input  logic [63:0] hdr2_ts,
  input  logic [255:0] hdr2_data,

  input  logic hdr3_valid,
  output logic hdr3_ready,
  input  logic hdr3_sop,
  input  logic hdr3_eop,
  input  logic [5:0] hdr3_bytes,
  input  logic [63:0] hdr3_ts,
  input  logic [255:0] hdr3_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [95:0] res_data,
  output logic evt_valid,
  input  logic evt_ready,
  output logic [127:0] evt_data,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  localparam int PIPES = 4;
  localparam int SPINE_STAGES = 3;

  // Ten starts in flight keep a port at one header a slot through the 16 to 19 cycles from its
  // start to the merge lane and the wait there behind a longer header of another port.
  localparam int INFLIGHT_DEPTH = 10;

  // header bus fields on the spine
  localparam int HEADER_BITS = 328;
  localparam int HEADER_SOP = 327;
  localparam int HEADER_EOP = 326;
  localparam int HEADER_BYTES_HIGH = 325;
  localparam int HEADER_BYTES_LOW = 320;
  localparam int HEADER_TS_HIGH = 319;
  localparam int HEADER_TS_LOW = 256;

  // Result bits 88:64 and event bits 109:64 are the fields that the output spine carries. The
  // timestamp in bits 63:0 is taken again from the in-flight FIFO when the entry reaches the head
  // of its lane, and the reserved bits and the pipe number above the fields are zero at the pipe
  // port.
  localparam int FIELD_LOW = 64;
  localparam int RESULT_FIELD_HIGH = 88;
  localparam int EVENT_FIELD_HIGH = 109;
  localparam int RESULT_FIELD_BITS = RESULT_FIELD_HIGH - FIELD_LOW + 1;
  localparam int EVENT_FIELD_BITS = EVENT_FIELD_HIGH - FIELD_LOW + 1;
  localparam int EVENT_MARKER_BIT = 105;

  // core reset
  // The reset port is registered before it is used, once for the top's own logic and once
  // for each pipe, all on the same edge. The pipes' port budgets count on a flop on the
  // top's side of every pipe port, and the top and the pipes leave reset together.
  logic core_reset_n;
  logic [PIPES-1:0] pipe_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    pipe_reset_n <= {PIPES{rst_n}};
  end

  logic [PIPES-1:0] port_valid;
  logic [PIPES-1:0] port_ready;
  logic [PIPES-1:0][HEADER_BITS-1:0] port_header;

  logic [PIPES-1:0] pipe_hdr_valid;
  logic [PIPES-1:0] pipe_hdr_ready;
  logic [PIPES-1:0][HEADER_BITS-1:0] pipe_header;
  logic [PIPES-1:0] pipe_res_valid;
  logic [PIPES-1:0] pipe_res_ready;
  logic [PIPES-1:0][RESULT_BITS-1:0] pipe_res_data;
  logic [PIPES-1:0] pipe_evt_valid;
  logic [PIPES-1:0] pipe_evt_ready;
  logic [PIPES-1:0][EVENT_BITS-1:0] pipe_evt_data;
  logic [PIPES-1:0] pipe_reg_req;
  logic pipe_reg_we;
  logic [7:0] pipe_reg_addr;
  logic [31:0] pipe_reg_wdata;
  logic [PIPES-1:0] pipe_reg_ack;
  logic [PIPES-1:0][31:0] pipe_reg_rdata;

  logic [PIPES-1:0] result_lane_valid;
  logic [PIPES-1:0] result_lane_ready;
  logic [PIPES-1:0][RESULT_FIELD_BITS-1:0] result_lane_data;
  logic [PIPES-1:0] result_arrive;
  logic [PIPES-1:0] result_take;
  logic [PIPES-1:0] result_held;
  logic [PIPES-1:0] result_flight_valid;
  logic [PIPES-1:0][63:0] result_head_ts_next;
  logic [PIPES-1:0] event_lane_valid;
  logic [PIPES-1:0] event_lane_ready;
  logic [PIPES-1:0][EVENT_FIELD_BITS-1:0] event_lane_data;
  logic [PIPES-1:0] event_arrive;
  logic [PIPES-1:0] event_take;
  logic [PIPES-1:0] event_held;
  logic [PIPES-1:0] event_flight_valid;
  logic [PIPES-1:0][63:0] event_head_ts_next;

  logic register_reset;
  logic request_toggle;
  logic [1:0] request_pipe;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic acknowledge_toggle;
  logic acknowledge_error;
  logic [31:0] acknowledge_data;
  logic bridge_busy;

  // header ports
  assign port_valid[0] = hdr0_valid;
  assign port_header[0] = {hdr0_sop, hdr0_eop, hdr0_bytes, hdr0_ts, hdr0_data};
  assign hdr0_ready = port_ready[0];
  assign port_valid[1] = hdr1_valid;
  assign port_header[1] = {hdr1_sop, hdr1_eop, hdr1_bytes, hdr1_ts, hdr1_data};
  assign hdr1_ready = port_ready[1];
  assign port_valid[2] = hdr2_valid;
  assign port_header[2] = {hdr2_sop, hdr2_eop, hdr2_bytes, hdr2_ts, hdr2_data};
  assign hdr2_ready = port_ready[2];
  assign port_valid[3] = hdr3_valid;
  assign port_header[3] = {hdr3_sop, hdr3_eop, hdr3_bytes, hdr3_ts, hdr3_data};
  assign hdr3_ready = port_ready[3];

  // spine and in-flight timestamps of each pipe
  // North pipes 0 and 1 get one input and two output stages, south pipes 2 and 3 two input
  // stages and one output stage, so every pipe spends three.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    localparam int INPUT_STAGES = (pipe < 2) ? 1 : 2;
    localparam int OUTPUT_STAGES = SPINE_STAGES - INPUT_STAGES;

    logic clear_done;
    logic header_offer;
    logic header_start;
    logic room_next;

    // The pipe first raises hdr_ready when its cache clear is over, and only then does the
    // header port open, so the port takes nothing during a core reset and the clear after it.
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        clear_done <= 1'b0;
      end else if (pipe_hdr_ready[pipe]) begin
        clear_done <= 1'b1;
      end
    end

    assign header_offer = port_valid[pipe] & port_header[pipe][HEADER_SOP];
    assign header_start = header_offer & port_ready[pipe];

    mfc_inflight_fifo #(
      .DEPTH(INFLIGHT_DEPTH)
    ) u_inflight (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .offer(header_offer),
      .push(header_start),
      .push_ts(port_header[pipe][HEADER_TS_HIGH:HEADER_TS_LOW]),
      .arrive({event_arrive[pipe], result_arrive[pipe]}),
      .take({event_take[pipe], result_take[pipe]}),
      .held({event_held[pipe], result_held[pipe]}),
      .oldest_valid({event_flight_valid[pipe], result_flight_valid[pipe]}),
      .head_ts_next({event_head_ts_next[pipe], result_head_ts_next[pipe]}),
      .room_next(room_next)
    );

    mfc_spine_chain #(
      .WIDTH(HEADER_BITS),
      .STAGES(INPUT_STAGES)
    ) u_header_spine (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .accept_enable(clear_done & room_next),
      .in_valid(port_valid[pipe]),
      .in_ready(port_ready[pipe]),
      .in_data(port_header[pipe]),
      .out_valid(pipe_hdr_valid[pipe]),
      .out_ready(pipe_hdr_ready[pipe]),
      .out_data(pipe_header[pipe])
    );

    mfc_spine_chain #(
      .WIDTH(RESULT_FIELD_BITS),
      .STAGES(OUTPUT_STAGES)
    ) u_result_spine (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .accept_enable(1'b1),
      .in_valid(pipe_res_valid[pipe]),
      .in_ready(pipe_res_ready[pipe]),
      .in_data(pipe_res_data[pipe][RESULT_FIELD_HIGH:FIELD_LOW]),
      .out_valid(result_lane_valid[pipe]),
      .out_ready(result_lane_ready[pipe]),
      .out_data(result_lane_data[pipe])
    );

    mfc_spine_chain #(
      .WIDTH(EVENT_FIELD_BITS),
      .STAGES(OUTPUT_STAGES)
    ) u_event_spine (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .accept_enable(1'b1),
      .in_valid(pipe_evt_valid[pipe]),
      .in_ready(pipe_evt_ready[pipe]),
      .in_data(pipe_evt_data[pipe][EVENT_FIELD_HIGH:FIELD_LOW]),
      .out_valid(event_lane_valid[pipe]),
      .out_ready(event_lane_ready[pipe]),
      .out_data(event_lane_data[pipe])
    );
  end

  // pipes
  mfc_pipe u_pipe0 (
    .clk(clk),
    .rst_n(pipe_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .hdr_valid(pipe_hdr_valid[0]),
    .hdr_ready(pipe_hdr_ready[0]),
    .hdr_sop(pipe_header[0][HEADER_SOP]),
    .hdr_eop(pipe_header[0][HEADER_EOP]),
    .hdr_bytes(pipe_header[0][HEADER_BYTES_HIGH:HEADER_BYTES_LOW]),
    .hdr_ts(pipe_header[0][HEADER_TS_HIGH:HEADER_TS_LOW]),
    .hdr_data(pipe_header[0][255:0]),
    .reg_req(pipe_reg_req[0]),
    .reg_we(pipe_reg_we),
    .reg_addr(pipe_reg_addr),
    .reg_wdata(pipe_reg_wdata),
    .reg_ack(pipe_reg_ack[0]),
    .reg_rdata(pipe_reg_rdata[0]),
    .evt_valid(pipe_evt_valid[0]),
    .evt_ready(pipe_evt_ready[0]),
    .evt_data(pipe_evt_data[0]),
    .res_valid(pipe_res_valid[0]),
    .res_ready(pipe_res_ready[0]),
    .res_data(pipe_res_data[0])
  );

  mfc_pipe u_pipe1 (
    .clk(clk),
    .rst_n(pipe_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .hdr_valid(pipe_hdr_valid[1]),
    .hdr_ready(pipe_hdr_ready[1]),
    .hdr_sop(pipe_header[1][HEADER_SOP]),
    .hdr_eop(pipe_header[1][HEADER_EOP]),
    .hdr_bytes(pipe_header[1][HEADER_BYTES_HIGH:HEADER_BYTES_LOW]),
    .hdr_ts(pipe_header[1][HEADER_TS_HIGH:HEADER_TS_LOW]),
    .hdr_data(pipe_header[1][255:0]),
    .reg_req(pipe_reg_req[1]),
    .reg_we(pipe_reg_we),
    .reg_addr(pipe_reg_addr),
    .reg_wdata(pipe_reg_wdata),
    .reg_ack(pipe_reg_ack[1]),
    .reg_rdata(pipe_reg_rdata[1]),
    .evt_valid(pipe_evt_valid[1]),
    .evt_ready(pipe_evt_ready[1]),
    .evt_data(pipe_evt_data[1]),
    .res_valid(pipe_res_valid[1]),
    .res_ready(pipe_res_ready[1]),
    .res_data(pipe_res_data[1])
  );

  mfc_pipe u_pipe2 (
    .clk(clk),
    .rst_n(pipe_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .hdr_valid(pipe_hdr_valid[2]),
    .hdr_ready(pipe_hdr_ready[2]),
    .hdr_sop(pipe_header[2][HEADER_SOP]),
    .hdr_eop(pipe_header[2][HEADER_EOP]),
    .hdr_bytes(pipe_header[2][HEADER_BYTES_HIGH:HEADER_BYTES_LOW]),
    .hdr_ts(pipe_header[2][HEADER_TS_HIGH:HEADER_TS_LOW]),
    .hdr_data(pipe_header[2][255:0]),
    .reg_req(pipe_reg_req[2]),
    .reg_we(pipe_reg_we),
    .reg_addr(pipe_reg_addr),
    .reg_wdata(pipe_reg_wdata),
    .reg_ack(pipe_reg_ack[2]),
    .reg_rdata(pipe_reg_rdata[2]),
    .evt_valid(pipe_evt_valid[2]),
    .evt_ready(pipe_evt_ready[2]),
    .evt_data(pipe_evt_data[2]),
    .res_valid(pipe_res_valid[2]),
    .res_ready(pipe_res_ready[2]),
    .res_data(pipe_res_data[2])
  );

  mfc_pipe u_pipe3 (
    .clk(clk),
    .rst_n(pipe_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .hdr_valid(pipe_hdr_valid[3]),
    .hdr_ready(pipe_hdr_ready[3]),
    .hdr_sop(pipe_header[3][HEADER_SOP]),
    .hdr_eop(pipe_header[3][HEADER_EOP]),
    .hdr_bytes(pipe_header[3][HEADER_BYTES_HIGH:HEADER_BYTES_LOW]),
    .hdr_ts(pipe_header[3][HEADER_TS_HIGH:HEADER_TS_LOW]),
    .hdr_data(pipe_header[3][255:0]),
    .reg_req(pipe_reg_req[3]),
    .reg_we(pipe_reg_we),
    .reg_addr(pipe_reg_addr),
    .reg_wdata(pipe_reg_wdata),
    .reg_ack(pipe_reg_ack[3]),
    .reg_rdata(pipe_reg_rdata[3]),
    .evt_valid(pipe_evt_valid[3]),
    .evt_ready(pipe_evt_ready[3]),
    .evt_data(pipe_evt_data[3]),
    .res_valid(pipe_res_valid[3]),
    .res_ready(pipe_res_ready[3]),
    .res_data(pipe_res_data[3])
  );

  // merges
  mfc_merge #(
    .FIELD_BITS(RESULT_FIELD_BITS),
    .OUT_BITS(RESULT_BITS),
    .HAS_MARKER(1'b0),
    .MARKER_BIT(0)
  ) u_result_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(result_lane_valid),
    .in_ready(result_lane_ready),
    .in_data(result_lane_data),
    .arrive(result_arrive),
    .take(result_take),
    .held(result_held),
    .flight_valid(result_flight_valid),
    .head_ts_next(result_head_ts_next),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(res_data)
  );

  mfc_merge #(
    .FIELD_BITS(EVENT_FIELD_BITS),
    .OUT_BITS(EVENT_BITS),
    .HAS_MARKER(1'b1),
    .MARKER_BIT(EVENT_MARKER_BIT)
  ) u_event_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(event_lane_valid),
    .in_ready(event_lane_ready),
    .in_data(event_lane_data),
    .arrive(event_arrive),
    .take(event_take),
    .held(event_held),
    .flight_valid(event_flight_valid),
    .head_ts_next(event_head_ts_next),
    .out_valid(evt_valid),
    .out_ready(evt_ready),
    .out_data(evt_data)
  );

  // register block
  mfc_reg_slave u_reg_slave (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .register_reset(register_reset),
    .request_toggle(request_toggle),
    .request_pipe(request_pipe),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .bridge_busy(bridge_busy)
  );

  mfc_reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(core_reset_n),
    .register_reset(register_reset),
    .request_toggle(request_toggle),
    .request_pipe(request_pipe),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .bridge_busy(bridge_busy),
    .reg_req(pipe_reg_req),
    .reg_we(pipe_reg_we),
    .reg_addr(pipe_reg_addr),
    .reg_wdata(pipe_reg_wdata),
    .reg_ack(pipe_reg_ack),
    .reg_rdata(pipe_reg_rdata)
  );

  // the top's own chains are stitched after placement
  assign scan_out[39:32] = 8'd0;

endmodule

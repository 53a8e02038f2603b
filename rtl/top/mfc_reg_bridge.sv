// Register bridge, clk half: runs pipe-page accesses on the pipes' request and acknowledge bus.
// A request is pending while request_toggle differs from acknowledge_toggle. The clk half issues
// it as a one-cycle reg_req, stays busy until that pipe's reg_ack and then copies request_toggle
// into acknowledge_toggle, which completes the access on the clk_reg side. The request side
// lives on clk_reg and every path between the halves is a timed synchronous path.
module mfc_reg_bridge (
  input  logic clk,
  input  logic rst_n,

  input  logic register_reset,
  input  logic request_toggle,
  input  logic [1:0] request_pipe,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge_toggle,
  output logic acknowledge_error,
  output logic [31:0] acknowledge_data,
  output logic bridge_busy,

  output logic [3:0] reg_req,
  output logic reg_we,
  output logic [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [3:0] reg_ack,
  input  logic [3:0][31:0] reg_rdata
);

  logic [1:0] pipe_select;
  logic pending;
  logic selected_ack;

  assign pending = request_toggle ^ acknowledge_toggle;
  assign selected_ack = reg_ack[pipe_select];

  // handshake
  // In core reset the pipes are reset too, so a pending or running access ends at once with an
  // error. While the clk_reg side is in reset and no access runs, the acknowledge toggle follows
  // the reset request toggle, so no request appears from the reset. An access that runs across a
  // register reset finishes and its acknowledge only realigns the toggles, which nobody waits for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_busy <= 1'b0;
      reg_req <= 4'd0;
      acknowledge_toggle <= request_toggle;
      acknowledge_error <= 1'b1;
    end else begin
      reg_req <= 4'd0;
      if (bridge_busy) begin
        if (selected_ack) begin
          bridge_busy <= 1'b0;
          acknowledge_toggle <= request_toggle;
          acknowledge_error <= 1'b0;
        end
      end else if (register_reset) begin
        acknowledge_toggle <= request_toggle;
      end else if (pending) begin
        bridge_busy <= 1'b1;
        reg_req[request_pipe] <= 1'b1;
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (bridge_busy && selected_ack) begin
      acknowledge_data <= reg_rdata[pipe_select];
    end
  end

  // request fields to the pipes
  always_ff @(posedge clk) begin
    if (!bridge_busy && pending) begin
      pipe_select <= request_pipe;
      reg_we <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

endmodule

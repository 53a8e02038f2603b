// Four-state reset of the routed pipe, from unknown flops and SRAMs
module mfc_pipe_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 1.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic hdr_valid;
  logic hdr_ready;
  logic hdr_sop;
  logic hdr_eop;
  logic [5:0] hdr_bytes;
  logic [63:0] hdr_ts;
  logic [255:0] hdr_data;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic evt_valid;
  logic evt_ready;
  logic [127:0] evt_data;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;

  mfc_pipe dut (.*);

  // An SRAM's enable, write and address as one bit, unknown if the model would read an X
  function automatic logic macro_state(logic enable, logic write, logic [7:0] address);
    if (enable === 1'b0) begin
      return 1'b0;
    end
    if (enable === 1'b1 && !$isunknown({write, address})) begin
      return 1'b1;
    end
    return 1'bx;
  endfunction

  logic [3:0] macros;
  assign macros[0] = macro_state(dut.\u_sram0.u_macro .ce_in, dut.\u_sram0.u_macro .we_in,
                                 dut.\u_sram0.u_macro .addr_in);
  assign macros[1] = macro_state(dut.\u_sram1.u_macro .ce_in, dut.\u_sram1.u_macro .we_in,
                                 dut.\u_sram1.u_macro .addr_in);
  assign macros[2] = macro_state(dut.\u_sram2.u_macro .ce_in, dut.\u_sram2.u_macro .we_in,
                                 dut.\u_sram2.u_macro .addr_in);
  assign macros[3] = macro_state(dut.\u_sram3.u_macro .ce_in, dut.\u_sram3.u_macro .we_in,
                                 dut.\u_sram3.u_macro .addr_in);

  initial begin
    clk = 1'b0;
    forever begin
      #(Period / 2);
      clk = ~clk;
    end
  end

  // The reset is low at the first reset_cycles rising edges, counted from 0, and high at the
  // next run_cycles. The outputs are read before the first edge and at each falling edge
  // after it, so the record of cycle k holds what rising edge k + 1 sees.
  initial begin
    int reset_cycles;
    int run_cycles;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $fatal(1, "no +reset_cycles");
    end
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      $fatal(1, "no +run_cycles");
    end

    // idle inputs, sinks ready
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_sop = 1'b0;
    hdr_eop = 1'b0;
    hdr_bytes = '0;
    hdr_ts = '0;
    hdr_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    evt_ready = 1'b1;
    res_ready = 1'b1;

    $display("OUTPUTS hdr_ready reg_ack evt_valid res_valid");
    $display("MACROS 4");

    // the outputs before the first edge, which must still be unknown
    #(Period / 4);
    $display("STATE start %b%b%b%b", hdr_ready, reg_ack, evt_valid, res_valid);
    $display("SRAM start %b", macros);

    for (int cycle = 0; cycle < reset_cycles + run_cycles; cycle++) begin
      @(negedge clk);
      $display("STATE %0d %b%b%b%b", cycle, hdr_ready, reg_ack, evt_valid, res_valid);
      $display("SRAM %0d %b", cycle, macros);
      if (cycle == reset_cycles - 1) begin
        rst_n = 1'b1;
        $display("RELEASE %0d", cycle + 1);
      end
    end
    $display("END");
    $finish;
  end

endmodule

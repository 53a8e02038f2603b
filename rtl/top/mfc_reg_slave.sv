// AXI4-Lite slave on clk_reg with the global page and the clk_reg half of the register bridge.
// Write address, write data and read address are each taken into a holding register. When the
// slave is idle it starts a complete write before a read, answers the global page at once and
// sends a pipe-page access across the bridge by toggling request_toggle, then waits until
// acknowledge_toggle matches. Ready outputs stay low until the clk half is idle and aligned, which
// after a register reset means that any pipe access it still runs has finished.
module mfc_reg_slave
  import mfc_pkg::*;
(
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  output logic register_reset,
  output logic request_toggle,
  output logic [1:0] request_pipe,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge_toggle,
  input  logic acknowledge_error,
  input  logic [31:0] acknowledge_data,
  input  logic bridge_busy
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam logic [3:0] PIPE_COUNT = 4'd4;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 4'(SLOT_CYCLES), PIPE_COUNT, 8'(WINDOW_BYTES)};

  logic write_address_held;
  logic [15:2] write_address;
  logic write_data_held;
  logic [31:0] write_data;
  logic read_address_held;
  logic [15:2] read_address;
  logic waiting;
  logic waiting_write;
  logic [31:0] scratch;

  logic write_address_take;
  logic write_data_take;
  logic read_address_take;
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic idle;
  logic start_write;
  logic start_read;
  logic start;
  logic [15:2] access_address;
  logic global_page;
  logic pipe_page;
  logic [3:0] pipe_page_number;
  logic [31:0] global_read_data;
  logic acknowledged;
  logic bridge_idle;

  // register reset seen by the clk half
  always_ff @(posedge clk_reg) begin
    register_reset <= ~rst_reg_n;
  end

  // address and data holding registers
  assign write_address_take = axi_awvalid & axi_awready;
  assign write_data_take = axi_wvalid & axi_wready;
  assign read_address_take = axi_arvalid & axi_arready;

  assign idle = ~waiting & ~axi_bvalid & ~axi_rvalid;
  assign start_write = idle & write_address_held & write_data_held;
  assign start_read = idle & read_address_held & ~start_write;
  assign start = start_write | start_read;

  assign write_address_held_next = (write_address_held & ~start_write) | write_address_take;
  assign write_data_held_next = (write_data_held & ~start_write) | write_data_take;
  assign read_address_held_next = (read_address_held & ~start_read) | read_address_take;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_address_take) begin
      write_address <= axi_awaddr[15:2];
    end
    if (write_data_take) begin
      write_data <= axi_wdata;
    end
    if (read_address_take) begin
      read_address <= axi_araddr[15:2];
    end
  end

  // ready outputs
  // The clk half is idle when it runs no pipe access and its acknowledge toggle matches ours.
  assign bridge_idle = ~bridge_busy & (acknowledge_toggle == request_toggle);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= ~write_address_held_next & bridge_idle;
      axi_wready <= ~write_data_held_next & bridge_idle;
      axi_arready <= ~read_address_held_next & bridge_idle;
    end
  end

  // address decode
  assign access_address = start_write ? write_address : read_address;
  assign pipe_page_number = access_address[15:12];
  assign global_page = access_address[15:10] == 6'd0;
  assign pipe_page = (pipe_page_number >= 4'd1) & (pipe_page_number <= PIPE_COUNT) & (access_address[11:10] == 2'd0);

  always_comb begin
    case (access_address[9:2])
      8'h00: global_read_data = DESIGN_ID;
      8'h01: global_read_data = DESIGN_VERSION;
      8'h02: global_read_data = CONFIG_VALUE;
      8'h03: global_read_data = scratch;
      default: global_read_data = 32'd0;
    endcase
  end

  // global registers
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      scratch <= 32'd0;
    end else if (start_write && global_page && access_address[9:2] == 8'h03) begin
      scratch <= write_data;
    end
  end

  // pipe-page request
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_toggle <= 1'b0;
    end else if (start && pipe_page) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start && pipe_page) begin
      request_pipe <= 2'(pipe_page_number - 4'd1);
      request_write <= start_write;
      request_address <= access_address[9:2];
      request_data <= write_data;
    end
  end

  // access in progress
  assign acknowledged = waiting & (acknowledge_toggle == request_toggle);

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      waiting <= 1'b0;
    end else if (start && pipe_page) begin
      waiting <= 1'b1;
    end else if (acknowledged) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      waiting_write <= start_write;
    end
  end

  // write response
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else if (start_write && !pipe_page) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= global_page ? RESPONSE_OKAY : RESPONSE_DECERR;
    end else if (acknowledged && waiting_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
      axi_rdata <= 32'd0;
    end else if (start_read && !pipe_page) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= global_page ? RESPONSE_OKAY : RESPONSE_DECERR;
      axi_rdata <= global_page ? global_read_data : 32'd0;
    end else if (acknowledged && !waiting_write) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= acknowledge_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      axi_rdata <= acknowledge_error ? 32'd0 : acknowledge_data;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule

// AXI4-Lite slave on the configuration clock.
module nbe_axil (
  input  logic        cfg_clk,
  input  logic        reset,
  input  logic        scan_en,

  // AXI4-LITE PINS
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // REGISTER ACCESS
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic address_full;
  logic data_full;
  logic read_full;
  logic address_accept;
  logic data_accept;
  logic response_accept;
  logic read_accept;
  logic read_data_accept;
  logic address_clock;
  logic data_clock;
  logic read_address_clock;
  logic read_data_clock;

  assign address_accept = axil_awvalid & axil_awready;
  assign data_accept = axil_wvalid & axil_wready;
  assign response_accept = axil_bvalid & axil_bready;
  assign read_accept = axil_arvalid & axil_arready;
  assign read_data_accept = axil_rvalid & axil_rready;

  // WRITE CHANNELS
  // Address and data are taken in either order and held until the response is taken.
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      address_full <= 1'b0;
      data_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      if (address_accept) begin
        address_full <= 1'b1;
      end else if (response_accept) begin
        address_full <= 1'b0;
      end
      if (data_accept) begin
        data_full <= 1'b1;
      end else if (response_accept) begin
        data_full <= 1'b0;
      end
      axil_awready <= response_accept | (~address_full & ~address_accept);
      axil_wready <= response_accept | (~data_full & ~data_accept);
      if (write_done) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (response_accept) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  nbe_clock_gate u_address_gate (
    .clk         (cfg_clk),
    .enable      (address_accept),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  nbe_clock_gate u_data_gate (
    .clk         (cfg_clk),
    .enable      (data_accept),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge address_clock) begin
    write_address <= axil_awaddr;
  end

  always_ff @(posedge data_clock) begin
    write_data <= axil_wdata;
    write_strobe <= axil_wstrb;
  end

  assign write_request = address_full & data_full & ~axil_bvalid;

  // READ CHANNELS
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      read_full <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      if (read_accept) begin
        read_full <= 1'b1;
      end else if (read_data_accept) begin
        read_full <= 1'b0;
      end
      axil_arready <= read_data_accept | (~read_full & ~read_accept);
      if (read_done) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= read_error ? SLVERR : OKAY;
      end else if (read_data_accept) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  nbe_clock_gate u_read_address_gate (
    .clk         (cfg_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clock (read_address_clock)
  );

  nbe_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address <= axil_araddr;
  end

  always_ff @(posedge read_data_clock) begin
    axil_rdata <= read_data;
  end

  assign read_request = read_full & ~axil_rvalid;

endmodule

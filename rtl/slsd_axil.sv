// AXI4-Lite slave

module slsd_axil (
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        core_rst_n,
  input  logic        core_rst_early_n,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        bus_request,
  output logic        bus_write,
  output logic [15:2] bus_address,
  output logic [31:0] bus_write_data,
  output logic [3:0]  bus_write_strobe,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   write_pending;
  logic   read_pending;
  logic   take_write;
  logic   prefer_read;
  logic   core_active;

  // The early copies of the resets fall at least one bus cycle before the
  // resets, so a ready or valid raised at one edge is never seen at an edge
  // where the logic behind it is in reset.
  assign core_active = core_rst_early_n & core_rst_n;

  // Every port input reaches only flops, because the port budgets take half the
  // bus period on each side and leave no time for a path from input to output.
  assign write_pending = s_axil_awvalid & s_axil_wvalid;
  assign read_pending = s_axil_arvalid;
  assign take_write = write_pending & (~read_pending | ~prefer_read);

  // run one transaction at a time
  always_ff @(posedge axil_clk) begin
    s_axil_awready <= 1'b0;
    s_axil_wready <= 1'b0;
    s_axil_arready <= 1'b0;

    case (state)
      IDLE: begin
        if (core_active && rst_early_n && (write_pending || read_pending)) begin
          state <= ACCEPT;
          bus_write <= take_write;
          s_axil_awready <= take_write;
          s_axil_wready <= take_write;
          s_axil_arready <= ~take_write;
          prefer_read <= take_write;
        end
      end

      // A valid cannot drop before its handshake, so this cycle accepts.
      ACCEPT: begin
        bus_address <= bus_write ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
        bus_write_data <= s_axil_wdata;
        bus_write_strobe <= s_axil_wstrb;
        state <= ISSUE;
      end

      // An acknowledge left over from a bus reset must fall before a new request.
      ISSUE: begin
        if (!core_active) begin
          s_axil_bresp <= RESP_SLVERR;
          s_axil_rresp <= RESP_SLVERR;
          s_axil_rdata <= '0;
          s_axil_bvalid <= bus_write;
          s_axil_rvalid <= ~bus_write;
          state <= RESPOND;
        end else if (!bus_acknowledge) begin
          bus_request <= 1'b1;
          state <= WAIT;
        end
      end

      WAIT: begin
        if (!core_active) begin
          bus_request <= 1'b0;
          s_axil_bresp <= RESP_SLVERR;
          s_axil_rresp <= RESP_SLVERR;
          s_axil_rdata <= '0;
          s_axil_bvalid <= bus_write;
          s_axil_rvalid <= ~bus_write;
          state <= RESPOND;
        end else if (bus_acknowledge) begin
          bus_request <= 1'b0;
          s_axil_bresp <= bus_error ? RESP_SLVERR : RESP_OKAY;
          s_axil_rresp <= bus_error ? RESP_SLVERR : RESP_OKAY;
          s_axil_rdata <= bus_read_data;
          s_axil_bvalid <= bus_write;
          s_axil_rvalid <= ~bus_write;
          state <= RESPOND;
        end
      end

      RESPOND: begin
        if (s_axil_bvalid && s_axil_bready) begin
          s_axil_bvalid <= 1'b0;
          state <= IDLE;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          s_axil_rvalid <= 1'b0;
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // withdraw a response ahead of the slave's own reset
    if (!rst_early_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end

    if (!rst_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      bus_request <= 1'b0;
      prefer_read <= 1'b0;
    end
  end

endmodule

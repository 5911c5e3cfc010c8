// AXI4-Lite slave of the configuration port, in the axi_clk domain.
module gtl_axi_slave
  import gtl_pkg::*;
(
  input  logic        s_axi_aclk,
  input  logic        rst_n,                        // AXI domain reset, synchronized
  input  logic        core_rst_n,                   // core domain reset, seen as a level

  // AXI4-LITE PORTS
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,                 // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,                 // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REQUEST TO THE CORE DOMAIN
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata
);

  // ADDRESS DECODE
  // Everything that this returns 0 for is answered with SLVERR here and never
  // reaches the core domain.
  function automatic logic address_mapped(input logic [15:2] address);
    logic top_register;
    logic prescale;
    logic slot;
    logic term;
    top_register = (address[15:8] == 8'h00) && ((address[7:2] <= 6'd4) || (address[7:4] == 4'h2));
    prescale = (address[15:8] == 8'h01);
    slot = address[15] && !address[11] && (int'(address[10:6]) < SLOTS) && !address[5];
    term = address[15] && (address[11:9] == 3'b100) && (address[3:2] != 2'd3);
    return top_register || prescale || slot || term;
  endfunction

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,                                         // READY high, handshake in this cycle
    WAIT,                                           // request with the core domain
    RESPOND                                         // BVALID or RVALID high
  } state_t;

  state_t state_q;
  logic   mapped_q;
  logic   last_write_q;                             // the last transfer accepted was a write
  logic   bresp_error_q;
  logic   rresp_error_q;

  // ARBITRATION
  // When a write and a read wait together, the kind not served last goes
  // first. Nothing is accepted while the core domain is in reset.
  logic        write_waiting;
  logic        read_waiting;
  logic        response_done;
  logic        free;
  logic        choose_write;
  logic        commit;
  logic [15:2] address;
  logic        mapped;

  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign response_done = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
  assign free = (state_q == IDLE) || ((state_q == RESPOND) && response_done);
  assign choose_write = write_waiting && (!read_waiting || !last_write_q);
  assign commit = free && core_rst_n && (write_waiting || read_waiting);
  assign address = choose_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  assign mapped = address_mapped(address);

  // COMPLETION
  // A transfer accepted before the slave saw the core reset ends with SLVERR.
  logic finish;
  logic finish_error;

  assign finish_error = !core_rst_n || !mapped_q;
  assign finish = ((state_q == ACCEPT) && finish_error) || ((state_q == WAIT) && (finish_error || (acknowledge_toggle == request_toggle)));

  // STATE AND HANDSHAKE REGISTERS
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      last_write_q <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      bresp_error_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error_q <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      if (state_q == ACCEPT) begin
        s_axi_awready <= 1'b0;
        s_axi_wready <= 1'b0;
        s_axi_arready <= 1'b0;
        state_q <= WAIT;
      end

      if (finish) begin
        state_q <= RESPOND;
        s_axi_bvalid <= request_write;
        s_axi_rvalid <= !request_write;
        bresp_error_q <= finish_error;
        rresp_error_q <= finish_error;
      end

      if (finish && !request_write) begin
        s_axi_rdata <= finish_error ? 32'd0 : response_rdata;
      end

      if (response_done) begin
        state_q <= IDLE;
        s_axi_bvalid <= 1'b0;
        s_axi_rvalid <= 1'b0;
      end

      if (commit) begin
        state_q <= ACCEPT;
        last_write_q <= choose_write;
        s_axi_awready <= choose_write;
        s_axi_wready <= choose_write;
        s_axi_arready <= !choose_write;
      end
    end
  end

  // RESPONSE CODES
  // OKAY is 0 and SLVERR is 2, so bit 0 of either response is always 0.
  assign s_axi_bresp = {bresp_error_q, 1'b0};
  assign s_axi_rresp = {rresp_error_q, 1'b0};

  // REQUEST REGISTERS
  // Held from the commit until the next one, which comes only after the
  // response, so the core domain always reads them stable.
  always_ff @(posedge s_axi_aclk) begin
    if (commit) begin
      request_write <= choose_write;
      request_addr <= address;
      mapped_q <= mapped;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (commit && choose_write) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  // REQUEST TOGGLE
  // The request toggles when READY rises, one AXI cycle ahead of the
  // handshake, which is safe because VALID must stay high until then. The
  // early start lets a tile read be answered 3 AXI cycles after the
  // handshake. Either reset clears the toggle, as the core side clears the
  // acknowledge.
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n || !core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (commit && mapped) begin
      request_toggle <= !request_toggle;
    end
  end

endmodule

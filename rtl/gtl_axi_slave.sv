// AXI4-Lite slave of the configuration port, in the axi_clk domain.
module gtl_axi_slave
  import gtl_pkg::*;
(
  input  logic        s_axi_aclk,
  input  logic        rst_n,                        // AXI domain reset, synchronized
  input  logic        core_rst_n,                   // core domain reset, synchronized in the core domain
  input  logic        core_rst_n_q,                 // its registered copy in the core domain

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
  // The slave is accepting while a READY register is high. The rest of its
  // state is idle, waiting for the core domain or responding.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,                                           // request with the core domain
    RESPOND                                         // BVALID or RVALID high
  } state_t;

  state_t state_q;
  logic   ready_write_q;                            // AWREADY and WREADY
  logic   ready_read_q;                             // ARREADY
  logic   last_write_q;                             // the last transfer accepted was a write
  logic   toggle_q;
  logic   bresp_error_q;
  logic   rresp_error_q;

  // ARBITRATION
  // When a write and a read wait together, the kind not served last goes
  // first. Nothing is accepted while the core domain is in reset.
  // core_rst_n falls asynchronously, so registers that it reaches through
  // logic can take the fall at different edges. Only the READY register that
  // an edge can raise takes it, so that no READY rises once the core reset has
  // fallen. Everything else takes the core logic's registered copy, which
  // falls at the first clk edge after it.
  logic        write_waiting;
  logic        read_waiting;
  logic        accepting;
  logic        response_done;
  logic        free;
  logic        choose_write;
  logic        commit;

  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign accepting = ready_write_q || ready_read_q;
  assign response_done = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);
  assign free = ((state_q == IDLE) && !accepting) || ((state_q == RESPOND) && response_done);
  assign choose_write = write_waiting && (!read_waiting || !last_write_q);
  assign commit = free && core_rst_n && (write_waiting || read_waiting);

  // COMPLETION
  // A transfer accepted before the slave saw the core reset ends with SLVERR.
  logic finish;
  logic finish_error;
  logic request_mapped;

  assign finish_error = !core_rst_n_q || !request_mapped;
  assign finish = (accepting && finish_error) || ((state_q == WAIT) && (finish_error || (acknowledge_toggle == request_toggle)));

  // HANDSHAKE REGISTERS
  // READY is high for one AXI cycle, in which the handshake is made, since
  // VALID was seen before it rose.
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n) begin
      ready_write_q <= 1'b0;
      ready_read_q <= 1'b0;
    end else begin
      ready_write_q <= commit && choose_write;
      ready_read_q <= commit && !choose_write;
    end
  end

  assign s_axi_awready = ready_write_q;
  assign s_axi_wready = ready_write_q;
  assign s_axi_arready = ready_read_q;

  // STATE AND RESPONSE REGISTERS
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      last_write_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      bresp_error_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error_q <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      if (accepting) begin
        last_write_q <= ready_write_q;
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
    end
  end

  // RESPONSE CODES
  // OKAY is 0 and SLVERR is 2, so bit 0 of either response is always 0.
  assign s_axi_bresp = {bresp_error_q, 1'b0};
  assign s_axi_rresp = {rresp_error_q, 1'b0};

  // REQUEST REGISTERS
  // While no access is in flight these follow the ports, with both address
  // channels apart, so that they depend on no VALID, which a master may drop
  // asynchronously with its reset. The READY register that rose picks the
  // channel, and the fields then hold until the access has ended, so the core
  // domain always reads them stable.
  logic        open;
  logic [15:2] write_addr_q;
  logic [15:2] read_addr_q;
  logic        write_mapped_q;
  logic        read_mapped_q;

  assign open = !accepting && (state_q != WAIT);

  always_ff @(posedge s_axi_aclk) begin
    if (open) begin
      write_addr_q <= s_axi_awaddr[15:2];
      read_addr_q <= s_axi_araddr[15:2];
      write_mapped_q <= address_mapped(s_axi_awaddr[15:2]);
      read_mapped_q <= address_mapped(s_axi_araddr[15:2]);
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  assign request_write = accepting ? ready_write_q : last_write_q;
  assign request_addr = request_write ? write_addr_q : read_addr_q;
  assign request_mapped = request_write ? write_mapped_q : read_mapped_q;

  // REQUEST TOGGLE
  // The request toggles when READY rises, one AXI cycle ahead of the
  // handshake, which is safe because VALID must stay high until then. The
  // early start lets a tile read be answered 3 AXI cycles after the
  // handshake. The toggle follows the READY register, so that the two never
  // disagree, and the register below takes the change at the end of the
  // accepting cycle. Either reset clears the toggle, as the core side clears
  // the acknowledge, but only through registered copies, so that the core
  // side has stopped issuing before it sees the cleared toggle.
  logic axi_rst_n_q;

  always_ff @(posedge s_axi_aclk) begin
    axi_rst_n_q <= rst_n;
  end

  assign request_toggle = toggle_q ^ (accepting && request_mapped);

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n_q || !core_rst_n_q) begin
      toggle_q <= 1'b0;
    end else if (accepting && request_mapped) begin
      toggle_q <= !toggle_q;
    end
  end

endmodule

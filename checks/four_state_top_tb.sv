// Reset of the synthesized top and tiles from an unknown state, with the control outputs watched for X.
`timescale 1ns/1ps
module four_state_top_tb;

  localparam int RESET_CYCLES = 4;                 // clk, and 2 AXI cycles
  localparam int WATCH_CYCLES = 64;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        dec_valid;
  logic        dec_final_or;
  logic [63:0] dec_algo;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  gtl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .obj_valid     (1'b0),
    .obj_type      (2'b0),
    .obj_data      (256'b0),
    .ro_in         (384'b0),
    .ro_out        (),
    .dec_valid     (dec_valid),
    .dec_final_or  (dec_final_or),
    .dec_algo      (dec_algo),
    .s_axi_aclk    (axi_clk),
    .s_axi_aresetn (axi_rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_awaddr  (16'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_araddr  (16'b0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'b0),
    .scan_out      ()
  );

  // CLOCKS
  // axi_clk rises with every second clk edge.
  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10 axi_clk = 1'b0;
      #10;
    end
  end

  // RESETS
  // Both are released together on a falling clk edge after 4 clk and 2 AXI
  // rising edges.
  int unknown_cycles = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      if ($isunknown({dec_valid, dec_final_or, dec_algo, awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("UNKNOWN cycle %0d dec_valid=%b dec_final_or=%b dec_algo=%h awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b rdata=%h",
                   cycle, dec_valid, dec_final_or, dec_algo, awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata);
        end
      end
      @(negedge clk);
    end
    if (unknown_cycles) begin
      $error("FOUR-STATE FAIL control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, WATCH_CYCLES);
    end else begin
      $display("FOUR-STATE PASS control outputs known in all %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule

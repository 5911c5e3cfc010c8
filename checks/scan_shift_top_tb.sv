// Scan shift through the stitched top netlist and its tiles, printing every chain's input and output.
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 36;

  logic              clk = 1'b1;                 // no edge before the first input
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // In shift the test clock reaches both clock ports.
  gtl_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .obj_valid     (1'b0),
    .obj_type      (2'b0),
    .obj_data      (256'b0),
    .ro_in         (384'b0),
    .ro_out        (),
    .dec_valid     (),
    .dec_final_or  (),
    .dec_algo      (),
    .s_axi_aclk    (clk),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SCAN CLOCK
  always #5 clk = ~clk;

  // SHIFT
  // Each line gives the output before an edge and the input that the edge takes.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom, $urandom});
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule

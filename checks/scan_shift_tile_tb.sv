// Scan shift through the stitched tile netlist, printing every chain's input and output.
`timescale 1ns/1ps
module scan_shift_tile_tb;

  localparam int CHAINS = 4;

  logic              clk = 1'b1;                 // no edge before the first input
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  gtl_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .obj_valid (1'b0),
    .obj_type  (2'b0),
    .obj_data  (256'b0),
    .cfg_sel   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (10'b0),
    .cfg_wdata (32'b0),
    .cfg_wstrb (4'b0),
    .cfg_rdata (),
    .alg_valid (),
    .alg_bits  (),
    .ro_in     (192'b0),
    .ro_out    (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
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
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule

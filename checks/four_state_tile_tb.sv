// Reset of the synthesized tile from an unknown state, with its control output watched for X.
`timescale 1ns/1ps
module four_state_tile_tb;

  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cfg_rdata;
  logic        alg_valid;
  logic [7:0]  alg_bits;

  gtl_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obj_valid (1'b0),
    .obj_type  (2'b0),
    .obj_data  (256'b0),
    .cfg_sel   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (10'b0),
    .cfg_wdata (32'b0),
    .cfg_wstrb (4'b0),
    .cfg_rdata (cfg_rdata),
    .alg_valid (alg_valid),
    .alg_bits  (alg_bits),
    .ro_in     (192'b0),
    .ro_out    (),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  ()
  );

  always #5 clk = ~clk;

  // RESET
  // rst_n is synchronous, so it is released on a falling edge after exactly
  // RESET_CYCLES rising edges.
  int unknown_cycles = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      if ($isunknown(alg_valid)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("UNKNOWN cycle %0d alg_valid=%b", cycle, alg_valid);
        end
      end
      @(negedge clk);
    end
    $display("DATA cfg_rdata=%h alg_bits=%h", cfg_rdata, alg_bits);
    if (unknown_cycles) begin
      $error("FOUR-STATE FAIL alg_valid unknown in %0d of %0d cycles after reset", unknown_cycles, WATCH_CYCLES);
    end else begin
      $display("FOUR-STATE PASS alg_valid known in all %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule

// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module gtl_reset_sync (
  input  logic clk,
  input  logic rst_n,                               // asynchronous, from a port
  input  logic test_mode,
  output logic rst_n_sync
);

  // SYNCHRONIZER FLOPS
  // These are the only flops with an asynchronous clear. They map to
  // DFFASRHQNx1, which has no scan input, so they stay off the chains.
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // TEST BYPASS
  // In test mode the port drives the reset directly, so ATPG controls it.
  assign rst_n_sync = test_mode ? rst_n : stage_q[1];

endmodule

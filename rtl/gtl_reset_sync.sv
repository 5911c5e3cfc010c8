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
  // In test mode the port drives the reset directly, so ATPG controls it. The
  // selection is an instantiated OA22, (!test_mode | rst_n) & (test_mode |
  // stage_q[1]), so that a constant 0 on test_mode blocks the raw reset at
  // one gate input. A synthesized mux may add the redundant term
  // (rst_n | stage_q[1]), through which a case-analysis search sees the raw
  // reset reach the core logic.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  OA22x2_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode_n),
    .A2 (rst_n),
    .B1 (test_mode),
    .B2 (stage_q[1]),
    .Y  (rst_n_sync)
  );

endmodule

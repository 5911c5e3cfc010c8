// The registered word select equals the combinational one it replaces.
module accepted_select_check (
  input logic clk,
  input logic accepted_q,
  input logic word_accepted
);

  // From the first clock edge on, whatever the start state.
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (past_valid) begin
      assert (accepted_q == word_accepted);
    end
  end

endmodule

bind gtl_object_input accepted_select_check u_accepted_select_check (
  .clk           (clk),
  .accepted_q    (accepted_q),
  .word_accepted (word_accepted)
);

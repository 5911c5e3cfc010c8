// Readout bus registers at the west and east edges of the top.
module gtl_readout_edge (
  input  logic         clk,
  input  logic [383:0] ro_in,                       // from the west ports
  output logic [383:0] ro_west,                     // to the first tile of each row
  input  logic [383:0] ro_east,                     // from the last tile of each row
  output logic [383:0] ro_out                       // to the east ports
);

  // The readout path has no reset and keeps flowing through every reset.

  // WEST INPUT REGISTER
  always_ff @(posedge clk) begin
    ro_west <= ro_in;
  end

  // EAST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    ro_out <= ro_east;
  end

endmodule

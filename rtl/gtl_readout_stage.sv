// Readout bus register of one tile.
module gtl_readout_stage
  import gtl_pkg::*;
(
  input  logic                    clk,
  input  logic [READOUT_BITS-1:0] ro_in,
  output logic [READOUT_BITS-1:0] ro_out
);

  // The readout path has no reset and keeps flowing through every reset.
  always_ff @(posedge clk) begin
    ro_out <= ro_in;
  end

endmodule

// Flop models whose D input arrives through a transport delay of its own, for the split-reset bench.
`timescale 1ps/10fs

package split_reset_delays;

  // DELAY RANGE
  // The top limit stays under the clk period (831.6 ps) with room for the
  // bench's drive, so every normal path still settles before the next edge.
  localparam real DELAY_MIN_PS = 1.0;
  localparam real DELAY_MAX_PS = 760.0;

  int unsigned drawn = 0;

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7FEB352D;
    value ^= value >> 15;
    value *= 32'h846CA68B;
    value ^= value >> 16;
    return value;
  endfunction

  // The draw depends on the instance path and the seed only, so it is the
  // same in every simulator and with any number of threads. A fixed delay
  // (+split_delay_ps) gives every flop the same one, so that no fall is
  // split, as in a zero-delay simulation.
  function automatic real draw(string path);
    int unsigned seed;
    int unsigned hash;
    real         fixed_ps;
    drawn++;
    if ($value$plusargs("split_delay_ps=%f", fixed_ps)) begin
      return fixed_ps;
    end
    if (!$value$plusargs("split_seed=%d", seed)) begin
      seed = 1;
    end
    hash = 32'h811C9DC5 ^ mix(seed);
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ int'(path[i])) * 32'h01000193;
    end
    hash = mix(hash);
    return DELAY_MIN_PS + (DELAY_MAX_PS - DELAY_MIN_PS) * real'(hash) / 4294967296.0;
  endfunction

endpackage

module split_reset_dffhqn (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  real  delay_ps;
  logic d_late;

  initial delay_ps = split_reset_delays::draw($sformatf("%m"));

  always @(D) d_late <= #(delay_ps) D;

  always @(posedge CLK) QN <= !d_late;

endmodule

// The clear and set act at once, without the delay.
module split_reset_dffasrhqn (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  real  delay_ps;
  logic d_late;

  initial delay_ps = split_reset_delays::draw($sformatf("%m"));

  always @(D) d_late <= #(delay_ps) D;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= !d_late;
    end
  end

endmodule

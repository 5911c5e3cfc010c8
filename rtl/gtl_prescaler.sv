// Prescale counters and factors of the 64 algorithms.
module gtl_prescaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ALGORITHM BITS
  input  logic [63:0] alg_bits,                     // from the tiles, bit 8t+b is bit b of tile t
  input  logic        advance,                      // the captured bits belong to a passing crossing
  output logic [63:0] prescaled,

  // FACTOR ACCESS
  input  logic        factor_write,
  input  logic [5:0]  factor_index,
  input  logic [23:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [23:0] factor_read                   // one cycle after factor_index
);

  // CAPTURE REGISTER
  logic [63:0] alg_q;

  always_ff @(posedge clk) begin
    alg_q <= alg_bits;
  end

  // COUNTERS AND FACTORS
  logic [23:0] factor [64];

  for (genvar a = 0; a < 64; a++) begin : g_algorithm
    logic write_hit;

    assign write_hit = factor_write && (factor_index == 6'(a));

    // Factor bytes
    for (genvar b = 0; b < 3; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_q;

      gtl_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_hit && write_strobe[b]),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_q <= write_data[8*b +: 8];
      end

      assign factor[a][8*b +: 8] = byte_q;
    end

    // Fire
    logic fire;
    logic masked;
    logic clear;
    logic step;
    logic restart;
    logic limit;

    assign fire = advance && alg_q[a];
    assign masked = (factor[a] == 24'd0);
    assign clear = !rst_n || (write_hit && (write_strobe != 4'd0));
    assign step = fire && !masked;
    assign restart = clear || (step && limit);

    // Count
    // The count is kept in two halves, and a carry out of the low half reaches
    // the high half one cycle later, so that no carry runs over 24 bits. Both
    // gates open on a clear, which includes reset.
    logic        low_clk;
    logic        high_clk;
    logic [11:0] count_low_q;
    logic [11:0] count_high_q;
    logic        carry_q;

    gtl_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (clear || step),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    gtl_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (restart || carry_q),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (restart) begin
        count_low_q <= 12'd0;
      end else begin
        count_low_q <= count_low_q + 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      carry_q <= step && !restart && (count_low_q == 12'hFFF);
    end

    always_ff @(posedge high_clk) begin
      if (restart) begin
        count_high_q <= 12'd0;
      end else begin
        count_high_q <= count_high_q + 12'd1;
      end
    end

    // Limit
    // The compare is registered, so limit_q can lag the count by two cycles
    // after a fire. That is safe because fires are at least 30 cycles apart.
    // In the cycle after a clear the count is 0, and the limit is reached
    // exactly when the factor is at most 1.
    logic limit_q;
    logic cleared_q;

    always_ff @(posedge clk) begin
      limit_q <= ({1'b0, count_high_q, count_low_q} + 25'd1) >= {1'b0, factor[a]};
      cleared_q <= clear;
    end

    assign limit = cleared_q ? (factor[a][23:1] == 23'd0) : limit_q;

    // Prescaled bit
    always_ff @(posedge clk) begin
      prescaled[a] <= step && limit;
    end
  end

  // FACTOR READ
  always_ff @(posedge clk) begin
    factor_read <= factor[factor_index];
  end

endmodule

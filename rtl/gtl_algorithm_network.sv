// Algorithm bits of a tile from its condition vector.
module gtl_algorithm_network
  import gtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CONFIGURATION ACCESS
  input  logic                  write,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  input  logic [TERM_COUNT-1:0] term_hit,
  input  logic [TERM_WORDS-1:0] term_word_hit,
  output logic [31:0]           read_data,

  // DECISION
  input  logic [SLOTS-1:0]      condition,
  input  logic                  decision_ready,     // condition vector complete
  output logic                  alg_valid,
  output logic [ALGORITHMS-1:0] alg_bits
);

  // TERM BANK
  logic                  term_clk;
  logic [TERM_COUNT-1:0] enable_q;
  logic [SLOTS-1:0]      require_q [TERM_COUNT];
  logic [SLOTS-1:0]      veto_q [TERM_COUNT];

  gtl_clock_gate u_gate (
    .clk       (clk),
    .enable    (write && (|term_hit)),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  // Mask bits at or above SLOTS are not stored.
  logic [TERM_COUNT-1:0][TERM_WORDS-1:0][31:0] stored;
  logic [TERM_COUNT-1:0][TERM_WORDS-1:0][31:0] written;

  always_comb begin
    for (int i = 0; i < TERM_COUNT; i++) begin
      stored[i][0] = {31'd0, enable_q[i]};
      stored[i][1] = 32'(require_q[i]);
      stored[i][2] = 32'(veto_q[i]);
      for (int w = 0; w < TERM_WORDS; w++) begin
        written[i][w] = merge_bytes(stored[i][w], write_data, write_strobe);
      end
    end
  end

  always_ff @(posedge term_clk) begin
    for (int i = 0; i < TERM_COUNT; i++) begin
      if (term_hit[i] && term_word_hit[0]) begin
        enable_q[i] <= written[i][0][0];
      end
      if (term_hit[i] && term_word_hit[1]) begin
        require_q[i] <= written[i][1][SLOTS-1:0];
      end
      if (term_hit[i] && term_word_hit[2]) begin
        veto_q[i] <= written[i][2][SLOTS-1:0];
      end
    end
  end

  // READ-BACK
  always_comb begin
    read_data = '0;
    for (int i = 0; i < TERM_COUNT; i++) begin
      for (int w = 0; w < TERM_WORDS; w++) begin
        read_data |= stored[i][w] & {32{term_hit[i] && term_word_hit[w]}};
      end
    end
  end

  // TERMS
  // A disabled term is false, so an algorithm with no enabled term never
  // fires.
  logic [TERM_COUNT-1:0] term_true;
  logic [ALGORITHMS-1:0] algorithm;

  always_comb begin
    for (int i = 0; i < TERM_COUNT; i++) begin
      term_true[i] = enable_q[i] && ((require_q[i] & ~condition) == '0) && ((veto_q[i] & condition) == '0);
    end
    for (int b = 0; b < ALGORITHMS; b++) begin
      algorithm[b] = |term_true[TERMS * b +: TERMS];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (decision_ready) begin
      alg_bits <= algorithm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alg_valid <= 1'b0;
    end else begin
      alg_valid <= decision_ready;
    end
  end

endmodule

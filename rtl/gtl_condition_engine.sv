// Condition evaluation pipeline, one slot a cycle from S1 to S3.
module gtl_condition_engine
  import gtl_pkg::*;
(
  input  logic             engine_clk,
  input  slot_t            slot,                    // S0 register
  input  object_word_t     egamma,
  input  object_word_t     jet,
  input  object_word_t     muon,
  output logic [SLOTS-1:0] condition                // bit k is slot k
);

  // S1 TYPE SELECT
  object_word_t candidate;

  assign candidate = (egamma & {WORD_BITS{slot.object_select[0]}})
                   | (jet & {WORD_BITS{slot.object_select[1]}})
                   | (muon & {WORD_BITS{slot.object_select[2]}});

  // S1 COMPARATORS
  logic [REQUIREMENTS-1:0][CANDIDATES-1:0] match;

  gtl_comparator_array u_comparator_array (
    .candidate   (candidate),
    .requirement (slot.requirement),
    .match       (match)
  );

  // S1 AND S2 PAIR CUTS
  logic [PAIRS-1:0] pass;
  logic [PAIRS-1:0] opposite_ok;

  gtl_pair_unit u_pair_unit (
    .clk         (engine_clk),
    .candidate   (candidate),
    .deta_min    (slot.deta_min),
    .deta_max    (slot.deta_max),
    .dphi_min    (slot.dphi_min),
    .dphi_max    (slot.dphi_max),
    .corr        (slot.corr),
    .pass        (pass),
    .opposite_ok (opposite_ok)
  );

  // S1 REGISTER
  logic [REQUIREMENTS-1:0][CANDIDATES-1:0] s1_match_q;
  logic [1:0]                              s1_count_q;

  always_ff @(posedge engine_clk) begin
    s1_match_q <= match;
    s1_count_q <= slot.count;
  end

  // S2 REGISTER
  logic [REQUIREMENTS-1:0][CANDIDATES-1:0] s2_match_q;
  logic [PAIRS-1:0]                        s2_pass_q;
  logic [PAIRS-1:0]                        s2_opposite_ok_q;
  logic [1:0]                              s2_count_q;

  always_ff @(posedge engine_clk) begin
    s2_match_q <= s1_match_q;
    s2_pass_q <= pass;
    s2_opposite_ok_q <= opposite_ok;
    s2_count_q <= s1_count_q;
  end

  // S3 PERMUTATIONS
  logic found;

  gtl_permutation_network u_permutation_network (
    .match       (s2_match_q),
    .pass        (s2_pass_q),
    .opposite_ok (s2_opposite_ok_q),
    .count       (s2_count_q),
    .condition   (found)
  );

  // S3 CONDITION REGISTER
  // The vector shifts on every engine clock. The gate is open three cycles
  // before slot 0 reaches S3 and closes after the last slot, so those three
  // early shifts are pushed out and bit k holds slot k.
  logic [SLOTS-1:0] condition_q;

  always_ff @(posedge engine_clk) begin
    condition_q <= {found, condition_q[SLOTS-1:1]};
  end

  assign condition = condition_q;

endmodule

// Pair cuts of the 28 candidate pairs, deltas in S1 and windows in S2.
module gtl_pair_unit
  import gtl_pkg::*;
(
  input  logic              clk,

  // S1
  input  object_word_t      candidate,
  input  logic [7:0]        deta_min,
  input  logic [7:0]        deta_max,
  input  logic [7:0]        dphi_min,
  input  logic [7:0]        dphi_max,
  input  logic [1:0]        corr,

  // S2
  output logic [PAIRS-1:0]  pass,                   // windows and charge validity
  output logic [PAIRS-1:0]  opposite_ok             // signs differ, or opposite sign not asked
);

  // S1 DELTAS
  logic [PAIRS-1:0][7:0] deta;
  logic [PAIRS-1:0][7:0] phi_distance;

  for (genvar a = 0; a < CANDIDATES; a++) begin : g_first
    for (genvar b = a + 1; b < CANDIDATES; b++) begin : g_second
      localparam int P = pair_index(a, b);
      logic [8:0] eta_difference;
      logic [7:0] eta_reverse;
      logic [8:0] phi_difference;
      logic [7:0] phi_reverse;

      // Eta 100 against -100 must give 200, so the sign of the difference is
      // taken on 9 bits. Either magnitude fits in 8 bits.
      assign eta_difference = {candidate[a].eta[7], candidate[a].eta} - {candidate[b].eta[7], candidate[b].eta};
      assign eta_reverse = candidate[b].eta - candidate[a].eta;
      assign deta[P] = eta_difference[8] ? eta_reverse : eta_difference[7:0];

      assign phi_difference = {1'b0, candidate[a].phi} - {1'b0, candidate[b].phi};
      assign phi_reverse = candidate[b].phi - candidate[a].phi;
      assign phi_distance[P] = phi_difference[8] ? phi_reverse : phi_difference[7:0];
    end
  end

  // S1 WRAP BOUNDS
  // A distance d above 72 is 144 - d the shorter way, and that lies in the
  // window exactly when d lies in 144 - dphi_max to 144 - dphi_min.
  logic signed [8:0] around_low;
  logic signed [8:0] around_high;

  assign around_low = 9'(PHI_BINS) - {1'b0, dphi_max};
  assign around_high = 9'(PHI_BINS) - {1'b0, dphi_min};

  // S1 REGISTER
  logic [PAIRS-1:0][7:0]  deta_q;
  logic [PAIRS-1:0][7:0]  phi_distance_q;
  logic [CANDIDATES-1:0]  charge_valid_q;
  logic [CANDIDATES-1:0]  charge_sign_q;
  logic [7:0]             deta_min_q;
  logic [7:0]             deta_max_q;
  logic [7:0]             dphi_min_q;
  logic [7:0]             dphi_max_q;
  logic signed [8:0]      around_low_q;
  logic signed [8:0]      around_high_q;
  logic [1:0]             corr_q;

  always_ff @(posedge clk) begin
    deta_q <= deta;
    phi_distance_q <= phi_distance;
    for (int c = 0; c < CANDIDATES; c++) begin
      charge_valid_q[c] <= candidate[c].charge_valid;
      charge_sign_q[c] <= candidate[c].charge_sign;
    end
    deta_min_q <= deta_min;
    deta_max_q <= deta_max;
    dphi_min_q <= dphi_min;
    dphi_max_q <= dphi_max;
    around_low_q <= around_low;
    around_high_q <= around_high;
    corr_q <= corr;
  end

  // S2 WINDOWS AND CHARGE
  for (genvar a = 0; a < CANDIDATES; a++) begin : g_cut_first
    for (genvar b = a + 1; b < CANDIDATES; b++) begin : g_cut_second
      localparam int P = pair_index(a, b);
      logic       deta_ok;
      logic       near;
      logic       direct_ok;
      logic       around_ok;
      logic       dphi_ok;
      logic       both_valid;
      logic       same_sign;
      logic       charge_ok;

      assign deta_ok = (deta_q[P] >= deta_min_q) && (deta_q[P] <= deta_max_q);

      assign near = phi_distance_q[P] <= 8'(PHI_BINS / 2);
      assign direct_ok = (phi_distance_q[P] >= dphi_min_q) && (phi_distance_q[P] <= dphi_max_q);
      assign around_ok = ($signed({1'b0, phi_distance_q[P]}) >= around_low_q) && ($signed({1'b0, phi_distance_q[P]}) <= around_high_q);
      assign dphi_ok = near ? direct_ok : around_ok;

      assign both_valid = charge_valid_q[a] && charge_valid_q[b];
      assign same_sign = charge_sign_q[a] == charge_sign_q[b];

      // Validity is checked per pair, so a set of three passes only with
      // every charge valid. Unlike signs are left to the set.
      always_comb begin
        case (corr_q)
          CORR_LIKE:     charge_ok = both_valid && same_sign;
          CORR_OPPOSITE: charge_ok = both_valid;
          default:       charge_ok = 1'b1;
        endcase
      end

      assign pass[P] = deta_ok && dphi_ok && charge_ok;
      assign opposite_ok[P] = (corr_q != CORR_OPPOSITE) || !same_sign;
    end
  end

endmodule

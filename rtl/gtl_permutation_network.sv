// Search over ordered distinct choices of one, two or three candidates.
module gtl_permutation_network
  import gtl_pkg::*;
(
  input  logic [REQUIREMENTS-1:0][CANDIDATES-1:0] match,
  input  logic [PAIRS-1:0]                        pass,
  input  logic [PAIRS-1:0]                        opposite_ok,
  input  logic [1:0]                              count,
  output logic                                    condition
);

  // ONE CANDIDATE
  logic single;

  assign single = |match[0];

  // TWO CANDIDATES
  // Both orders of a pair share its cuts, so the 56 ordered choices are
  // formed as 28 pairs.
  logic [PAIRS-1:0] double_found;

  for (genvar a = 0; a < CANDIDATES; a++) begin : g_double_first
    for (genvar b = a + 1; b < CANDIDATES; b++) begin : g_double_second
      localparam int P = pair_index(a, b);
      logic ordered;

      assign ordered = (match[0][a] && match[1][b]) || (match[0][b] && match[1][a]);
      assign double_found[P] = ordered && pass[P] && opposite_ok[P];
    end
  end

  // THREE CANDIDATES
  // The 336 ordered choices are formed as 56 sets of six orders each. A set
  // of three is of opposite sign when any of its pairs has unlike signs.
  localparam int SETS = CANDIDATES * (CANDIDATES - 1) * (CANDIDATES - 2) / 6;

  // Sets a < b < c are numbered in loop order.
  function automatic int set_index(input int first, input int second, input int third);
    int index;
    index = 0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        for (int k = j + 1; k < CANDIDATES; k++) begin
          if ((i < first) || ((i == first) && (j < second)) || ((i == first) && (j == second) && (k < third))) begin
            index++;
          end
        end
      end
    end
    return index;
  endfunction

  logic [SETS-1:0] triple_found;

  for (genvar a = 0; a < CANDIDATES; a++) begin : g_triple_first
    for (genvar b = a + 1; b < CANDIDATES; b++) begin : g_triple_second
      for (genvar c = b + 1; c < CANDIDATES; c++) begin : g_triple_third
        localparam int AB = pair_index(a, b);
        localparam int AC = pair_index(a, c);
        localparam int BC = pair_index(b, c);
        localparam int SET = set_index(a, b, c);
        logic ordered;
        logic cuts_ok;

        assign ordered = (match[0][a] && match[1][b] && match[2][c])
                      || (match[0][a] && match[1][c] && match[2][b])
                      || (match[0][b] && match[1][a] && match[2][c])
                      || (match[0][b] && match[1][c] && match[2][a])
                      || (match[0][c] && match[1][a] && match[2][b])
                      || (match[0][c] && match[1][b] && match[2][a]);
        assign cuts_ok = pass[AB] && pass[AC] && pass[BC] && (opposite_ok[AB] || opposite_ok[AC] || opposite_ok[BC]);
        assign triple_found[SET] = ordered && cuts_ok;
      end
    end
  end

  // RESULT
  always_comb begin
    case (count)
      2'd1:    condition = single;
      2'd2:    condition = |double_found;
      2'd3:    condition = |triple_found;
      default: condition = 1'b0;
    endcase
  end

endmodule

// Object requirement match of every candidate against every requirement.
module gtl_comparator_array
  import gtl_pkg::*;
(
  input  object_word_t                                candidate,
  input  requirement_t [REQUIREMENTS-1:0]             requirement,
  output logic [REQUIREMENTS-1:0][CANDIDATES-1:0]     match
);

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    candidate_t object;
    logic       present;

    assign object = candidate[c];
    assign present = (object.et != 10'd0) && (object.phi < 8'(PHI_BINS));

    for (genvar r = 0; r < REQUIREMENTS; r++) begin : g_requirement
      requirement_t cut;
      logic         et_ok;
      logic         eta_ok;
      logic         phi_above;
      logic         phi_below;
      logic         phi_ok;
      logic         charge_ok;
      logic         lut_ok;

      assign cut = requirement[r];

      assign et_ok = object.et >= cut.et_min;
      assign eta_ok = ($signed(object.eta) >= $signed(cut.eta_min)) && ($signed(object.eta) <= $signed(cut.eta_max));

      assign phi_above = object.phi >= cut.phi_lo;
      assign phi_below = object.phi <= cut.phi_hi;
      assign phi_ok = cut.phi_wrap ? (phi_above || phi_below) : (phi_above && phi_below);

      // Code 1 asks for sign 0, code 2 for sign 1 and code 3 for either.
      assign charge_ok = (cut.charge_req == 2'd0) || (object.charge_valid && (cut.charge_req[1] || !object.charge_sign) && (cut.charge_req[0] || object.charge_sign));

      assign lut_ok = cut.lut[{object.isolation, object.quality}];

      assign match[r][c] = present && et_ok && eta_ok && phi_ok && charge_ok && lut_ok;
    end
  end

endmodule

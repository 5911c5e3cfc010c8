// Condition slot configuration banks and the S0 slot read register.
module gtl_slot_config
  import gtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  engine_clk,
  input  logic                  scan_en,

  // CONFIGURATION ACCESS
  input  logic                  write,
  input  logic [31:0]           write_data,
  input  logic [3:0]            write_strobe,
  input  logic [SLOTS-1:0]      slot_hit,
  input  logic [SLOT_WORDS-1:0] slot_word_hit,
  output logic [31:0]           read_data,

  // SLOT READ
  input  logic [SLOTS-1:0]      slot_select,        // one-hot, from the sequencer
  output slot_t                 slot                // S0 register
);

  logic [SLOTS-1:0][SLOT_WORDS-1:0][31:0] stored;   // words as read back
  logic [SLOTS-1:0][REQUIREMENTS-1:0]     wrap;

  // PHI WRAP FLAG
  // A window word is merged with its stored bytes through the read path, so
  // the flag is right under any byte strobes.
  logic [7:0] phi_lo_written;
  logic [7:0] phi_hi_written;
  logic       wrap_written;

  assign phi_lo_written = write_strobe[2] ? write_data[23:16] : read_data[23:16];
  assign phi_hi_written = write_strobe[3] ? write_data[31:24] : read_data[31:24];
  assign wrap_written = phi_lo_written > phi_hi_written;

  // BANKS
  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    logic                    bank_clk;
    logic [6:0]              control_q;
    logic [31:0]             cuts_q;
    logic [27:0]             threshold_q [REQUIREMENTS];
    logic [31:0]             window_q [REQUIREMENTS];
    logic [REQUIREMENTS-1:0] wrap_q;
    logic [31:0]             written [SLOT_WORDS];

    gtl_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && slot_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_comb begin
      for (int w = 0; w < SLOT_WORDS; w++) begin
        written[w] = merge_bytes(stored[s][w], write_data, write_strobe);
      end
    end

    always_ff @(posedge bank_clk) begin
      if (slot_word_hit[0]) begin
        control_q <= written[0][6:0];
      end
      if (slot_word_hit[1]) begin
        cuts_q <= written[1];
      end
      for (int r = 0; r < REQUIREMENTS; r++) begin
        if (slot_word_hit[2 + 2 * r]) begin
          threshold_q[r] <= written[2 + 2 * r][27:0];
        end
        if (slot_word_hit[3 + 2 * r]) begin
          window_q[r] <= written[3 + 2 * r];
          wrap_q[r] <= wrap_written;
        end
      end
    end

    assign stored[s][0] = {25'd0, control_q};
    assign stored[s][1] = cuts_q;
    for (genvar r = 0; r < REQUIREMENTS; r++) begin : g_requirement
      assign stored[s][2 + 2 * r] = {4'd0, threshold_q[r]};
      assign stored[s][3 + 2 * r] = window_q[r];
    end
    assign wrap[s] = wrap_q;
  end

  // READ-BACK
  always_comb begin
    read_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < SLOT_WORDS; w++) begin
        read_data |= stored[s][w] & {32{slot_hit[s] && slot_word_hit[w]}};
      end
    end
  end

  // SLOT READ MUX
  logic [SLOT_WORDS-1:0][31:0] selected;
  logic [REQUIREMENTS-1:0]     selected_wrap;
  slot_t                       slot_next;

  always_comb begin
    selected = '0;
    selected_wrap = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected |= stored[s] & {(SLOT_WORDS * 32){slot_select[s]}};
      selected_wrap |= wrap[s] & {REQUIREMENTS{slot_select[s]}};
    end
  end

  // Type 3 selects no object word, so its candidates are empty and never
  // match.
  always_comb begin
    slot_next.object_select[0] = (selected[0][2:1] == TYPE_EGAMMA);
    slot_next.object_select[1] = (selected[0][2:1] == TYPE_JET);
    slot_next.object_select[2] = (selected[0][2:1] == TYPE_MUON);
    slot_next.count = selected[0][0] ? selected[0][4:3] : 2'd0;
    slot_next.corr = selected[0][6:5];
    slot_next.deta_min = selected[1][7:0];
    slot_next.deta_max = selected[1][15:8];
    slot_next.dphi_min = selected[1][23:16];
    slot_next.dphi_max = selected[1][31:24];
    for (int r = 0; r < REQUIREMENTS; r++) begin
      slot_next.requirement[r].et_min = selected[2 + 2 * r][9:0];
      slot_next.requirement[r].charge_req = selected[2 + 2 * r][11:10];
      slot_next.requirement[r].lut = selected[2 + 2 * r][27:12];
      slot_next.requirement[r].eta_min = selected[3 + 2 * r][7:0];
      slot_next.requirement[r].eta_max = selected[3 + 2 * r][15:8];
      slot_next.requirement[r].phi_lo = selected[3 + 2 * r][23:16];
      slot_next.requirement[r].phi_hi = selected[3 + 2 * r][31:24];
      slot_next.requirement[r].phi_wrap = selected_wrap[r];
    end
  end

  // S0 REGISTER
  always_ff @(posedge engine_clk) begin
    slot <= slot_next;
  end

endmodule

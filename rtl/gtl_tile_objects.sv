// Object word registers and crossing sequencer of a tile.
module gtl_tile_objects
  import gtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // OBJECT PORTS
  input  logic                 obj_valid,
  input  logic [1:0]           obj_type,
  input  logic [WORD_BITS-1:0] obj_data,

  // OBJECT WORDS
  output object_word_t         egamma,
  output object_word_t         jet,
  output object_word_t         muon,

  // SEQUENCE
  output logic [SLOTS-1:0]     slot_select,         // one-hot, slot k in cycle k
  output logic                 engine_enable,
  output logic                 decision_ready       // cycle 3 + SLOTS
);

  // WORD REGISTERS
  // The data goes straight into the gated registers, because the words reach
  // the ports late in their cycle. Only the gate enables see logic.
  logic [OBJECT_TYPES-1:0][WORD_BITS-1:0] word;

  for (genvar t = 0; t < OBJECT_TYPES; t++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] word_q;

    gtl_clock_gate u_gate (
      .clk       (clk),
      .enable    (obj_valid && (obj_type == 2'(t))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= obj_data;
    end

    assign word[t] = word_q;
  end

  assign egamma = word[TYPE_EGAMMA];
  assign jet = word[TYPE_JET];
  assign muon = word[TYPE_MUON];

  // CROSSING START
  logic       valid_q;
  logic [1:0] type_q;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= obj_valid;
    end
  end

  always_ff @(posedge clk) begin
    type_q <= obj_type;
  end

  assign start = valid_q && (type_q == TYPE_EGAMMA);

  // SLOT COUNTER
  // The electron/photon word is at the ports in cycle -2 and start is seen in
  // cycle -1, so the S0 register and the engine gate are open for slot 0 in
  // cycle 0.
  logic [SLOTS-1:0] slot_select_q;
  logic             s0_valid_q;                     // a slot is read in S0

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select_q <= '0;
    end else if (start) begin
      slot_select_q <= SLOTS'(1);
    end else begin
      slot_select_q <= slot_select_q << 1;
    end
  end

  // Kept apart from the select bits, whose nets reach every bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
    end else if (start) begin
      s0_valid_q <= 1'b1;
    end else if (slot_select_q[SLOTS-1]) begin
      s0_valid_q <= 1'b0;
    end
  end

  assign slot_select = slot_select_q;

  // STAGE VALIDS
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic s3_delayed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s3_delayed_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s3_delayed_q <= s3_valid_q;
    end
  end

  assign engine_enable = s0_valid_q || s1_valid_q || s2_valid_q || s3_valid_q;
  assign decision_ready = s3_delayed_q && !s3_valid_q;

endmodule

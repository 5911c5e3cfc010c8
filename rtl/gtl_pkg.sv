// Sizes, field layouts and address map of the global trigger menu.
package gtl_pkg;

  // SIZES
  localparam int SLOTS = 15;                        // condition slots per tile, 12 to 20
  /* verilator lint_off UNUSEDPARAM */
  localparam int TILES = 8;                         // read by the top only
  /* verilator lint_on UNUSEDPARAM */
  localparam int ALGORITHMS = 8;                    // algorithm bits per tile
  localparam int TERMS = 4;                         // terms per algorithm bit
  localparam int TERM_COUNT = ALGORITHMS * TERMS;
  localparam int CANDIDATES = 8;                    // candidates per object word
  localparam int CANDIDATE_BITS = 32;
  localparam int WORD_BITS = CANDIDATES * CANDIDATE_BITS;
  localparam int OBJECT_TYPES = 3;
  localparam int REQUIREMENTS = 3;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int PHI_BINS = 144;
  localparam int READOUT_BITS = 192;                // readout bus of one tile row
  localparam int SCAN_CHAINS = 4;                   // scan chains per tile

  // OBJECT TYPES
  localparam logic [1:0] TYPE_EGAMMA = 2'd0;
  localparam logic [1:0] TYPE_JET = 2'd1;
  localparam logic [1:0] TYPE_MUON = 2'd2;

  // CHARGE CORRELATION
  localparam logic [1:0] CORR_LIKE = 2'd1;
  localparam logic [1:0] CORR_OPPOSITE = 2'd2;

  // TILE ADDRESS MAP
  localparam int CFG_ADDR_BITS = 10;                // word address in a tile window
  localparam int SLOT_WORDS = 8;
  localparam int TERM_WORDS = 3;

  typedef logic [CFG_ADDR_BITS-1:0] tile_address_t;

  // Slot s word w is at s * 16 + w, below 0x200.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic slot_word_mapped(input tile_address_t address);
    return !address[9] && (int'(address[8:4]) < SLOTS) && !address[3];
  endfunction

  // Term i word w is at 0x200 + i * 4 + w.
  function automatic logic term_word_mapped(input tile_address_t address);
    return (address[9:7] == 3'b100) && (address[1:0] != 2'd3);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // OBJECTS
  typedef struct packed {
    logic [1:0] isolation;
    logic [1:0] quality;
    logic       charge_valid;
    logic       charge_sign;                        // 1 negative
    logic [7:0] phi;                                // 0 to 143
    logic [7:0] eta;                                // two's complement
    logic [9:0] et;                                 // 0 means no candidate
  } candidate_t;

  typedef candidate_t [CANDIDATES-1:0] object_word_t;

  // SLOT CONFIGURATION
  typedef struct packed {
    logic [9:0]  et_min;
    logic [1:0]  charge_req;
    logic [15:0] lut;                               // indexed by {isolation, quality}
    logic [7:0]  eta_min;
    logic [7:0]  eta_max;
    logic [7:0]  phi_lo;
    logic [7:0]  phi_hi;
    logic        phi_wrap;                          // phi_lo above phi_hi
  } requirement_t;

  typedef struct packed {
    logic [OBJECT_TYPES-1:0]                 object_select;  // one-hot e/gamma, jet, muon
    logic [1:0]                              count;          // 0 when the slot is disabled
    logic [1:0]                              corr;
    logic [7:0]                              deta_min;
    logic [7:0]                              deta_max;
    logic [7:0]                              dphi_min;
    logic [7:0]                              dphi_max;
    requirement_t [REQUIREMENTS-1:0]         requirement;
  } slot_t;

  // PAIR NUMBERING
  // Pairs a < b are numbered (0,1), (0,2) .. (0,7), (1,2) .. (6,7).
  function automatic int pair_index(input int first, input int second);
    int low;
    int high;
    int index;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    index = 0;
    for (int i = 0; i < low; i++) begin
      index += CANDIDATES - 1 - i;
    end
    return index + high - low - 1;
  endfunction

  // BYTE STROBES
  function automatic logic [31:0] merge_bytes(input logic [31:0] stored, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : stored[8*b +: 8];
    end
    return merged;
  endfunction

endpackage

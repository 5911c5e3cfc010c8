// Trigger menu tile: SLOTS condition slots and eight algorithm bits.
module gtl_tile
  import gtl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // OBJECTS
  input  logic                    obj_valid,
  input  logic [1:0]              obj_type,
  input  logic [WORD_BITS-1:0]    obj_data,

  // CONFIGURATION
  input  logic                    cfg_sel,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]             cfg_wdata,
  input  logic [3:0]              cfg_wstrb,
  output logic [31:0]             cfg_rdata,

  // ALGORITHM BITS
  output logic                    alg_valid,
  output logic [ALGORITHMS-1:0]   alg_bits,

  // READOUT
  input  logic [READOUT_BITS-1:0] ro_in,
  output logic [READOUT_BITS-1:0] ro_out,

  // TEST
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // SCAN
  // The chains are stitched after placement, which also drives scan_out.
  // test_mode has no function in the tile.
  assign scan_out = '0;

  // OBJECTS AND SEQUENCE
  object_word_t     egamma;
  object_word_t     jet;
  object_word_t     muon;
  logic [SLOTS-1:0] slot_select;
  logic             engine_enable;
  logic             decision_ready;

  gtl_tile_objects u_objects (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .obj_valid      (obj_valid),
    .obj_type       (obj_type),
    .obj_data       (obj_data),
    .egamma         (egamma),
    .jet            (jet),
    .muon           (muon),
    .slot_select    (slot_select),
    .engine_enable  (engine_enable),
    .decision_ready (decision_ready)
  );

  // ENGINE CLOCK GATE
  logic engine_clk;

  gtl_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // CONFIGURATION PORT
  logic                  write;
  logic [31:0]           write_data;
  logic [3:0]            write_strobe;
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOT_WORDS-1:0] slot_word_hit;
  logic [TERM_COUNT-1:0] term_hit;
  logic [TERM_WORDS-1:0] term_word_hit;
  logic [31:0]           slot_read_data;
  logic [31:0]           term_read_data;

  gtl_tile_config_port u_config_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_rdata      (cfg_rdata),
    .write          (write),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .slot_hit       (slot_hit),
    .slot_word_hit  (slot_word_hit),
    .term_hit       (term_hit),
    .term_word_hit  (term_word_hit),
    .slot_read_data (slot_read_data),
    .term_read_data (term_read_data)
  );

  // SLOT CONFIGURATION
  slot_t slot;

  gtl_slot_config u_slot_config (
    .clk           (clk),
    .engine_clk    (engine_clk),
    .scan_en       (scan_en),
    .write         (write),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .slot_hit      (slot_hit),
    .slot_word_hit (slot_word_hit),
    .read_data     (slot_read_data),
    .slot_select   (slot_select),
    .slot          (slot)
  );

  // CONDITION ENGINE
  logic [SLOTS-1:0] condition;

  gtl_condition_engine u_condition_engine (
    .engine_clk (engine_clk),
    .slot       (slot),
    .egamma     (egamma),
    .jet        (jet),
    .muon       (muon),
    .condition  (condition)
  );

  // ALGORITHM NETWORK
  gtl_algorithm_network u_algorithm_network (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (write),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .term_hit       (term_hit),
    .term_word_hit  (term_word_hit),
    .read_data      (term_read_data),
    .condition      (condition),
    .decision_ready (decision_ready),
    .alg_valid      (alg_valid),
    .alg_bits       (alg_bits)
  );

  // READOUT
  gtl_readout_stage u_readout_stage (
    .clk    (clk),
    .ro_in  (ro_in),
    .ro_out (ro_out)
  );

endmodule

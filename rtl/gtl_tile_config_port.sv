// Configuration access decode and read-back of a tile.
module gtl_tile_config_port
  import gtl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // CONFIGURATION PORTS
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  tile_address_t             cfg_addr,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic [31:0]               cfg_rdata,

  // DECODED ACCESS
  output logic                      write,
  output logic [31:0]               write_data,
  output logic [3:0]                write_strobe,
  output logic [SLOTS-1:0]          slot_hit,
  output logic [SLOT_WORDS-1:0]     slot_word_hit,
  output logic [TERM_COUNT-1:0]     term_hit,
  output logic [TERM_WORDS-1:0]     term_word_hit,
  input  logic [31:0]               slot_read_data,    // 0 unless a slot word is hit
  input  logic [31:0]               term_read_data     // 0 unless a term word is hit
);

  // INPUT REGISTERS
  logic          request_q;
  logic          write_q;
  tile_address_t address_q;
  logic [31:0]   data_q;
  logic [3:0]    strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_sel;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    address_q <= cfg_addr;
    data_q <= cfg_wdata;
    strobe_q <= cfg_wstrb;
  end

  assign write = request_q && write_q;
  assign write_data = data_q;
  assign write_strobe = strobe_q;

  // ADDRESS DECODE
  // Slot and term hits stay 0 for unmapped words, so those read 0 and are not
  // written.
  logic slot_mapped;
  logic term_mapped;

  assign slot_mapped = slot_word_mapped(address_q);
  assign term_mapped = term_word_mapped(address_q);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = slot_mapped && (address_q[8:4] == 5'(s));
    end
    for (int w = 0; w < SLOT_WORDS; w++) begin
      slot_word_hit[w] = (address_q[2:0] == 3'(w));
    end
    for (int i = 0; i < TERM_COUNT; i++) begin
      term_hit[i] = term_mapped && (address_q[6:2] == 5'(i));
    end
    for (int w = 0; w < TERM_WORDS; w++) begin
      term_word_hit[w] = (address_q[1:0] == 2'(w));
    end
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (request_q && !write_q) begin
      cfg_rdata <= slot_read_data | term_read_data;
    end
  end

endmodule

// Bench models of the blocks around the configuration path, which synthesis leaves as black boxes.
`timescale 1ps/10fs

package split_reset_taps;

  // What the stubs see of the configuration path, read by the bench at every clk edge.
  logic [7:0]       tile_sel;
  logic [7:0]       tile_write;
  logic [7:0][9:0]  tile_addr;
  logic [7:0][31:0] tile_wdata;
  logic [7:0][3:0]  tile_wstrb;
  logic             run;
  logic             rule_enable;
  logic [63:0]      finor_mask;
  logic [63:0]      veto_mask;
  logic             factor_write;
  logic [5:0]       factor_index;
  logic [23:0]      factor_data;
  logic [3:0]       factor_strobe;

  // READ DATA
  function automatic logic [31:0] tile_word(int tile, logic [9:0] address);
    return (32'h9E3779B1 * (32'(tile) * 32'd1024 + 32'(address) + 32'd1)) ^ 32'h5A5A0000;
  endfunction

  function automatic logic [23:0] factor_word(logic [5:0] index);
    return 24'((32'h85EBCA77 * (32'(index) + 32'd17)) >> 5);
  endfunction

endpackage

module gtl_tile
  import gtl_pkg::*;
(
  input  logic                     clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     rst_n,
  input  logic                     obj_valid,
  input  logic [1:0]               obj_type,
  input  logic [WORD_BITS-1:0]     obj_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     cfg_sel,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  input  logic [3:0]               cfg_wstrb,
  output logic [31:0]              cfg_rdata,
  output logic                     alg_valid,
  output logic [ALGORITHMS-1:0]    alg_bits,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [READOUT_BITS-1:0]  ro_in,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [READOUT_BITS-1:0]  ro_out,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // TILE INDEX
  // The top names its tiles u_tile_0 to u_tile_7.
  int    index;
  string path;

  initial begin
    path = $sformatf("%m");
    index = int'(path[path.len() - 1]) - int'("0");
    if ((index < 0) || (index > 7)) begin
      $fatal(1, "tile stub %s has no tile index at the end of its name", path);
    end
  end

  always @(cfg_sel or cfg_write or cfg_addr or cfg_wdata or cfg_wstrb or index) begin
    split_reset_taps::tile_sel[index] = cfg_sel;
    split_reset_taps::tile_write[index] = cfg_write;
    split_reset_taps::tile_addr[index] = cfg_addr;
    split_reset_taps::tile_wdata[index] = cfg_wdata;
    split_reset_taps::tile_wstrb[index] = cfg_wstrb;
  end

  // READ PORT
  // An access at the ports in cycle n gives its data in cycle n + 2, held
  // until the next read, with no reset.
  logic                     read_pending;
  logic [CFG_ADDR_BITS-1:0] read_addr;

  initial cfg_rdata = 32'hBAD0_0000;

  always @(posedge clk) begin
    read_pending <= cfg_sel && !cfg_write;
    read_addr <= cfg_addr;
    if (read_pending) begin
      cfg_rdata <= split_reset_taps::tile_word(index, read_addr);
    end
  end

  assign alg_valid = 1'b0;
  assign alg_bits = '0;
  assign ro_out = '0;
  assign scan_out = '0;

endmodule

module gtl_prescaler (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] alg_bits,
  input  logic        advance,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] prescaled,
  input  logic        factor_write,
  input  logic [5:0]  factor_index,
  input  logic [23:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [23:0] factor_read
);

  always @(factor_write or factor_index or write_data or write_strobe) begin
    split_reset_taps::factor_write = factor_write;
    split_reset_taps::factor_index = factor_index;
    split_reset_taps::factor_data = write_data;
    split_reset_taps::factor_strobe = write_strobe;
  end

  // Factors read back as a fixed word of their index, one cycle after it.
  always @(posedge clk) begin
    factor_read <= split_reset_taps::factor_word(factor_index);
  end

  assign prescaled = '0;

endmodule

module gtl_final_or (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_start,
  input  logic        crossing_complete,
  input  logic        start_skipped,
  input  logic [63:0] prescaled,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        run,
  input  logic        rule_enable,
  output logic        alg_due,
  output logic        advance,
  input  logic [63:0] finor_mask,
  input  logic [63:0] veto_mask,
  output logic        dec_valid,
  output logic        final_or,
  output logic [63:0] dec_algo
);

  always @(run or rule_enable or finor_mask or veto_mask) begin
    split_reset_taps::run = run;
    split_reset_taps::rule_enable = rule_enable;
    split_reset_taps::finor_mask = finor_mask;
    split_reset_taps::veto_mask = veto_mask;
  end

  assign alg_due = 1'b0;
  assign advance = 1'b0;
  assign dec_valid = 1'b0;
  assign final_or = 1'b0;
  assign dec_algo = '0;

endmodule

// No object words arrive, so the counters stay at 0 after the core reset.
module gtl_object_input (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         obj_valid,
  input  logic [1:0]   obj_type,
  input  logic [255:0] obj_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         broadcast_valid,
  output logic [1:0]   broadcast_type,
  output logic [255:0] broadcast_data,
  output logic         crossing_start,
  output logic         crossing_end,
  output logic         crossing_complete,
  output logic         word_dropped,
  output logic         start_skipped
);

  assign broadcast_valid = 1'b0;
  assign broadcast_type = '0;
  assign broadcast_data = '0;
  assign crossing_start = 1'b0;
  assign crossing_end = 1'b0;
  assign crossing_complete = 1'b0;
  assign word_dropped = 1'b0;
  assign start_skipped = 1'b0;

endmodule

module gtl_readout_edge (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         clk,
  input  logic [383:0] ro_in,
  input  logic [383:0] ro_east,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [383:0] ro_west,
  output logic [383:0] ro_out
);

  assign ro_west = '0;
  assign ro_out = '0;

endmodule

// Core side of the configuration path: top registers, tile select and read-back.
module gtl_config_bus
  import gtl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,                   // AXI domain reset, synchronized in the AXI domain
  input  logic         scan_en,

  // REQUEST FROM THE AXI DOMAIN
  // The request fields are held from the request toggle until the acknowledge.
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:2]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         acknowledge_toggle,
  output logic [31:0]  response_rdata,

  // TILE CONFIGURATION BUS
  output logic [7:0]   cfg_sel,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic [3:0]   cfg_wstrb,
  input  logic [255:0] cfg_rdata,                   // tile t on bits 32t+31:32t

  // CONTROL AND STATUS
  output logic         run,
  output logic         rule_enable,                 // CONTROL bit 1, the consecutive-crossing rule
  input  logic         crossing_start,
  input  logic         crossing_end,
  input  logic         crossing_complete,
  input  logic         word_dropped,

  // PRESCALE FACTORS
  output logic         factor_write,
  output logic [5:0]   factor_index,
  input  logic [23:0]  factor_read,

  // FINAL-OR MASKS
  output logic [63:0]  finor_mask,
  output logic [63:0]  veto_mask
);

  // REGISTER ADDRESSES
  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] INFO_WORD = 10'h001;
  localparam logic [9:0] CROSSINGS_WORD = 10'h002;
  localparam logic [9:0] INCOMPLETE_WORD = 10'h003;
  localparam logic [9:0] DROPPED_WORD = 10'h004;
  localparam logic [3:0] PRESCALE_PAGE = 4'h1;      // word address bits 9:6
  localparam logic [7:0] MASK_WORDS = 8'h02;        // word address bits 9:2, FINOR_MASK and VETO_MASK

  // ISSUE
  // An access runs through four stages. It is at the tile ports in stage 0,
  // lands in a top register at the end of stage 0 and in a tile register at
  // the end of stage 1. Tile read data is captured at the end of stage 2 and
  // the acknowledge toggles at the end of stage 3, so that every mapped access
  // is answered 3 AXI cycles after its handshake.
  logic       pending;
  logic       issue;
  logic [3:0] stage_q;

  // axi_rst_n falls asynchronously, so only this copy takes it, and the
  // issue and the acknowledge see the fall at one edge.
  logic axi_rst_n_q;

  always_ff @(posedge clk) begin
    axi_rst_n_q <= axi_rst_n;
  end

  assign pending = (request_toggle != acknowledge_toggle) && axi_rst_n_q;
  assign issue = pending && (stage_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= 4'd0;
    end else begin
      stage_q <= {stage_q[2:0], issue};
    end
  end

  // TILE BUS REGISTERS
  // The request fields are stable through an access, so these follow them
  // without an enable.
  logic       tile_access_q;
  logic [2:0] tile_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel <= 8'd0;
    end else begin
      cfg_sel <= (issue && request_addr[15]) ? (8'd1 << request_addr[14:12]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= request_write;
    cfg_addr <= request_addr[11:2];
    cfg_wdata <= request_wdata;
    cfg_wstrb <= request_wstrb;
    tile_access_q <= request_addr[15];
    tile_index_q <= request_addr[14:12];
  end

  // TOP REGISTER WRITES
  logic top_write;
  logic any_strobe;

  assign top_write = stage_q[0] && cfg_write && !tile_access_q;
  assign any_strobe = (cfg_wstrb != 4'd0);
  assign factor_write = top_write && (cfg_addr[9:6] == PRESCALE_PAGE);
  assign factor_index = cfg_addr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      rule_enable <= 1'b0;
    end else if (top_write && (cfg_addr == CONTROL_WORD) && cfg_wstrb[0]) begin
      run <= cfg_wdata[0];
      rule_enable <= cfg_wdata[1];
    end
  end

  // FINAL-OR MASKS
  // Word 8 and 9 hold FINOR_MASK, words 10 and 11 VETO_MASK, low half first.
  // A write lands byte by byte at the end of stage 0, like every top register.
  // The masks take a clock only in reset and in a mask write, since they
  // hold for whole runs.
  logic mask_write;
  logic mask_clk;

  assign mask_write = top_write && (cfg_addr[9:2] == MASK_WORDS);

  gtl_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (mask_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_mask_byte
    logic finor_hit;
    logic veto_hit;

    assign finor_hit = mask_write && !cfg_addr[1] && (cfg_addr[0] == 1'(b / 4)) && cfg_wstrb[b % 4];
    assign veto_hit = mask_write && cfg_addr[1] && (cfg_addr[0] == 1'(b / 4)) && cfg_wstrb[b % 4];

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        finor_mask[8*b +: 8] <= 8'hFF;
        veto_mask[8*b +: 8] <= 8'h00;
      end else begin
        if (finor_hit) begin
          finor_mask[8*b +: 8] <= cfg_wdata[8*(b % 4) +: 8];
        end
        if (veto_hit) begin
          veto_mask[8*b +: 8] <= cfg_wdata[8*(b % 4) +: 8];
        end
      end
    end
  end

  // ERROR AND CROSSING COUNTERS
  // A clear and an event in the same cycle leave the count at 1, so that no
  // event is lost.
  logic        clear_crossings;
  logic        clear_incomplete;
  logic        clear_dropped;
  logic        crossing_incomplete;
  logic [31:0] crossings_q;
  logic [15:0] incomplete_q;
  logic [15:0] dropped_q;

  assign clear_crossings = top_write && (cfg_addr == CROSSINGS_WORD) && any_strobe;
  assign clear_incomplete = top_write && (cfg_addr == INCOMPLETE_WORD) && any_strobe;
  assign clear_dropped = top_write && (cfg_addr == DROPPED_WORD) && any_strobe;
  assign crossing_incomplete = crossing_end && !crossing_complete;

  function automatic logic [15:0] saturating_count(input logic [15:0] count, input logic clear, input logic event_seen);
    if (clear) begin
      return {15'd0, event_seen};
    end
    if (event_seen && (count != 16'hFFFF)) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossings_q <= 32'd0;
      incomplete_q <= 16'd0;
      dropped_q <= 16'd0;
    end else begin
      if (clear_crossings) begin
        crossings_q <= {31'd0, crossing_start};
      end else if (crossing_start) begin
        crossings_q <= crossings_q + 32'd1;
      end
      incomplete_q <= saturating_count(incomplete_q, clear_incomplete, crossing_incomplete);
      dropped_q <= saturating_count(dropped_q, clear_dropped, word_dropped);
    end
  end

  // TOP READ MUX
  logic [31:0] top_read;
  logic [31:0] top_read_q;

  always_comb begin
    top_read = 32'd0;
    if (cfg_addr[9:6] == PRESCALE_PAGE) begin
      top_read = {8'd0, factor_read};
    end else if (cfg_addr[9:2] == MASK_WORDS) begin
      unique case (cfg_addr[1:0])
        2'd0:    top_read = finor_mask[31:0];
        2'd1:    top_read = finor_mask[63:32];
        2'd2:    top_read = veto_mask[31:0];
        default: top_read = veto_mask[63:32];
      endcase
    end else begin
      unique case (cfg_addr)
        CONTROL_WORD:    top_read = {30'd0, rule_enable, run};
        INFO_WORD:       top_read = {16'd0, 8'(TILES), 8'(SLOTS)};
        CROSSINGS_WORD:  top_read = crossings_q;
        INCOMPLETE_WORD: top_read = {16'd0, incomplete_q};
        DROPPED_WORD:    top_read = {16'd0, dropped_q};
        default:         top_read = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    top_read_q <= top_read;
  end

  // TILE READ CAPTURE
  // Only the capture at the end of stage 2 is read, in stage 3.
  logic [7:0][31:0] tile_rdata_q;
  logic             capture_clk;

  gtl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (stage_q[2]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tile_rdata_q <= cfg_rdata;
  end

  // RESPONSE
  // The acknowledge is cleared by either reset. While the AXI domain is in
  // reset an access already issued still finishes here, but its acknowledge
  // is dropped.
  always_ff @(posedge clk) begin
    if (stage_q[3]) begin
      response_rdata <= tile_access_q ? tile_rdata_q[tile_index_q] : top_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n_q) begin
      acknowledge_toggle <= 1'b0;
    end else if (stage_q[3]) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule

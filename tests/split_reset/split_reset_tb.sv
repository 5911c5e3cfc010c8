`timescale 1ps/10fs

module split_reset_tb;
  import gtl_pkg::*;

  // TIMING
  localparam real CLK_PERIOD = 831.6;               // ps
  localparam real AXI_PERIOD = 2.0 * CLK_PERIOD;
  localparam int  CORE_RESET_CYCLES = 4;            // clk cycles, rst_n
  localparam int  AXI_RESET_CYCLES = 2;             // AXI cycles, s_axi_aresetn

  // BOUNDS
  // A fall inside an edge's setup window may reach some registers at that
  // edge and the rest one edge later, so every reset check allows that edge
  // on top of what the interface asks. READY must be low from the AXI cycle
  // after the one in which rst_n falls.
  localparam int RESPONSE_BOUND = 12;               // AXI cycles from handshake or core reset release to the response
  localparam int READY_BOUND = 48;                  // AXI cycles a VALID waits for READY with no reset active
  localparam int READY_IDLE_BOUND = 2;              // AXI cycles READY stays high without a handshake
  localparam int READY_RESET_LAG = 1;               // AXI edges after a core reset fall that may still raise READY
  localparam int OUTPUT_RESET_LAG = 1;              // AXI edges after an AXI reset fall that may still set an output
  localparam int RESET_REACH = 8;                   // clk cycles after a rise in which the reset still touches a transfer
  localparam int LANDING_REACH = 16;                // clk cycles after a touched transfer ends in which it may still land
  localparam int CLEAR_EDGE = 3;                    // clk edge after a core reset fall at which the reset values are first seen
  localparam int CLEAR_LAG = 1;                     // clk edges after it that may still bring them
  localparam int NEAR_EDGE_PS = 420;
  localparam int MAX_MESSAGES = 4;                  // per check

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // DUT
  logic          clk = 1'b0;
  logic          s_axi_aclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          s_axi_aresetn = 1'b1;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [383:0]  ro_out;
  logic          dec_valid;
  logic          dec_final_or;
  logic [63:0]   dec_algo;
  logic [35:0]   scan_out;

  gtl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .obj_valid     (1'b0),
    .obj_type      (2'd0),
    .obj_data      (256'd0),
    .ro_in         (384'd0),
    .ro_out        (ro_out),
    .dec_valid     (dec_valid),
    .dec_final_or  (dec_final_or),
    .dec_algo      (dec_algo),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  int unsigned seed = 1;
  int          axi_cycles = 6000;
  bit          trace = 1'b0;

  initial begin
    void'($value$plusargs("split_seed=%d", seed));
    void'($value$plusargs("axi_cycles=%d", axi_cycles));
    trace = $test$plusargs("split_trace");
  end

  function automatic void note(string message);
    if (trace) $display("%0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // CLOCKS
  // One process makes both clocks, so that s_axi_aclk rises in the same time
  // step as every second clk edge and already has its new level when the
  // clk edge is seen.
  longint clk_edges = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk_edges++;
      s_axi_aclk = !s_axi_aclk;
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Edge k (from 1) is at (k - 0.5) periods.
  function automatic real clk_edge_after(real moment);
    longint index;
    index = longint'($floor(moment / CLK_PERIOD + 0.5)) + 1;
    return (real'(index) - 0.5) * CLK_PERIOD;
  endfunction

  function automatic real edge_distance(real moment);
    real offset;
    offset = moment - (real'(longint'($floor(moment / CLK_PERIOD + 0.5))) - 0.5) * CLK_PERIOD;
    return (offset < CLK_PERIOD - offset) ? offset : CLK_PERIOD - offset;
  endfunction

  // FAILURES
  int failures[string];
  int failure_total = 0;

  function automatic void fail(string check, string message);
    failure_total++;
    if (!failures.exists(check)) begin
      failures[check] = 0;
    end
    failures[check]++;
    if (failures[check] <= MAX_MESSAGES) begin
      $error("[%s] %s at %0.1f ns of seed %0d", check, message, $realtime / 1000.0, seed);
    end
  endfunction

  // TRANSFERS
  class transfer;
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          mapped;
    int          address_delay;
    int          data_delay;
    bit          address_done;
    bit          data_done;
    real         presented;                          // AXI edge at which the slave first sees every valid
    real         handshake;
    real         ended;                              // response handshake or AXI reset
    bit          core_touched;
    bit          axi_touched;
    int          core_falls;                        // core reset falls between presentation and handshake
    int          landings;
    bit          response_seen;
    bit          late_reported;
    int          wait_cycles;
    logic [31:0] seen[$];                            // values of the register read while the read was live

    function bit touched();
      return core_touched || axi_touched;
    endfunction
  endclass

  transfer live[$];                                  // from presentation until they can no longer land
  transfer write_queue[$];                           // handshake made, response not yet
  transfer read_queue[$];
  transfer write_now;
  transfer read_now;
  int      transfer_count = 0;

  // ADDRESS MAP
  function automatic bit address_mapped(logic [15:0] addr);
    logic [15:0] word;
    logic [11:0] offset;
    word = {addr[15:2], 2'b00};
    offset = word[11:0];
    if (word <= 16'h0010) return 1'b1;
    if ((word >= 16'h0020) && (word <= 16'h002C)) return 1'b1;
    if ((word >= 16'h0100) && (word <= 16'h01FC)) return 1'b1;
    if (word[15]) begin
      if (offset < 12'h800) return (int'(offset[10:6]) < SLOTS) && (offset[5] == 1'b0);
      if (offset < 12'hA00) return offset[3:2] != 2'd3;
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] pick_address();
    int unsigned pick;
    int unsigned tile;
    logic [15:0] word;
    pick = $urandom_range(99);
    tile = $urandom_range(7);
    if (pick < 12) word = 16'h0000;
    else if (pick < 15) word = 16'h0004;
    else if (pick < 20) word = 16'h0008 + 16'(4 * $urandom_range(2));
    else if (pick < 32) word = 16'h0020 + 16'(4 * $urandom_range(3));
    else if (pick < 40) word = 16'h0100 + 16'(4 * $urandom_range(63));
    else if (pick < 56) word = 16'h8000 + 16'(16'h1000 * tile) + 16'(16'h40 * $urandom_range(SLOTS - 1)) + 16'(4 * $urandom_range(7));
    else if (pick < 70) word = 16'h8800 + 16'(16'h1000 * tile) + 16'(16'h10 * $urandom_range(31)) + 16'(4 * $urandom_range(2));
    else begin
      unique case ($urandom_range(6))
        0: word = 16'h0014 + 16'(4 * $urandom_range(2));
        1: word = 16'h0030 + 16'(4 * $urandom_range(51));
        2: word = 16'h0200 + 16'(4 * $urandom_range(16'h1F7F));
        3: word = 16'h8000 + 16'(16'h1000 * tile) + 16'(16'h40 * $urandom_range(31, SLOTS)) + 16'(4 * $urandom_range(7));
        4: word = 16'h8020 + 16'(16'h1000 * tile) + 16'(16'h40 * $urandom_range(31)) + 16'(4 * $urandom_range(7));
        5: word = 16'h880C + 16'(16'h1000 * tile) + 16'(16'h10 * $urandom_range(31));
        default: word = 16'h8A00 + 16'(16'h1000 * tile) + 16'(4 * $urandom_range(16'h17F));
      endcase
    end
    return word | 16'($urandom_range(3));
  endfunction

  function automatic logic [3:0] pick_strobe();
    int unsigned pick;
    pick = $urandom_range(9);
    if (pick < 6) return 4'hF;
    if (pick < 9) return 4'($urandom_range(15, 1));
    return 4'h0;
  endfunction

  function automatic int pick_delay();
    int unsigned pick;
    pick = $urandom_range(9);
    if (pick < 6) return 0;
    if (pick < 8) return 1;
    return $urandom_range(4, 2);
  endfunction

  function automatic transfer new_transfer(bit write);
    transfer item;
    item = new();
    item.id = transfer_count++;
    item.write = write;
    item.addr = pick_address();
    item.data = write ? $urandom() : 32'd0;
    item.strobe = write ? pick_strobe() : 4'd0;
    item.mapped = address_mapped(item.addr);
    item.address_delay = pick_delay();
    item.data_delay = write ? pick_delay() : 0;
    return item;
  endfunction

  function automatic string describe(transfer item);
    if (item.write) begin
      return $sformatf("write %0d to 0x%04h data 0x%08h strobes %b%s", item.id, item.addr, item.data, item.strobe,
                       item.mapped ? "" : " (unmapped)");
    end
    return $sformatf("read %0d of 0x%04h%s", item.id, item.addr, item.mapped ? "" : " (unmapped)");
  endfunction

  // RESET BOOKKEEPING
  bit      started = 1'b0;
  real     last_core_rise = 0.0;
  real     last_axi_rise = 0.0;
  int      core_falls = 0;
  int      axi_falls = 0;
  int      near_edge_falls = 0;
  int      master_hold = 0;                          // AXI edges after the AXI reset before the master starts again

  real     last_core_fall = 0.0;
  real     last_axi_fall = 0.0;
  bit      last_axi_fall_async = 1'b0;

  function automatic string reset_context(real moment);
    return $sformatf("(rst_n fell %0.1f ns before, s_axi_aresetn %0.1f ns before with the master's valids dropped %s)",
                     (moment - last_core_fall) / 1000.0, (moment - last_axi_fall) / 1000.0,
                     last_axi_fall_async ? "at once" : "at the next edge");
  endfunction

  function automatic bit core_reset_near(real moment);
    return !rst_n || (moment - last_core_rise < RESET_REACH * CLK_PERIOD);
  endfunction

  // The core takes rst_n at the second clk edge after the fall, and the
  // check at the next edge, or one later, sees the reset values. A write of
  // those values that lands there looks the same, so there a change to them
  // counts as the reset, and at any other edge as a landing.
  function automatic bit core_reset_clears(real moment);
    real first;
    first = clk_edge_after(last_core_fall) + real'(CLEAR_EDGE - 1) * CLK_PERIOD;
    return (moment > first - 0.5 * CLK_PERIOD) && (moment < first + (real'(CLEAR_LAG) + 0.5) * CLK_PERIOD);
  endfunction

  always @(negedge rst_n) begin
    last_core_fall = $realtime;
    if (started) begin
      core_falls++;
      if (clk_edge_after($realtime) - $realtime < NEAR_EDGE_PS) near_edge_falls++;
      foreach (live[i]) begin
        if (live[i].ended == 0.0) begin
          live[i].core_touched = 1'b1;
          if (live[i].handshake == 0.0) live[i].core_falls++;
        end
      end
    end
  end

  always @(posedge rst_n) last_core_rise = $realtime;
  always @(rst_n) note($sformatf("rst_n %b", rst_n));
  always @(s_axi_aresetn) note($sformatf("s_axi_aresetn %b", s_axi_aresetn));

  // The master is reset with the slave, and every transfer not yet answered
  // is dropped. Its valids drop at once, as from registers cleared by the
  // reset, or at the next AXI edge, as from registers reset through a
  // synchronizer (+master_reset=async or sync pins the choice).
  string master_reset = "mixed";

  initial void'($value$plusargs("master_reset=%s", master_reset));

  always @(negedge s_axi_aresetn) begin
    last_axi_fall = $realtime;
    last_axi_fall_async = (master_reset == "async") || ((master_reset != "sync") && ($urandom_range(1) == 0));
    if (last_axi_fall_async) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
    end
    write_now = null;
    read_now = null;
    write_queue.delete();
    read_queue.delete();
    if (started) begin
      axi_falls++;
      if (clk_edge_after($realtime) - $realtime < NEAR_EDGE_PS) near_edge_falls++;
      foreach (live[i]) begin
        if (live[i].ended == 0.0) begin
          live[i].axi_touched = 1'b1;
          live[i].ended = $realtime;
        end
      end
    end
  end

  always @(posedge s_axi_aresetn) begin
    last_axi_rise = $realtime;
    master_hold = $urandom_range(4);
  end

  // RESET SCHEDULE
  // Falls are placed against an edge chosen after an event at the AXI ports,
  // so that they come in every phase of a transfer, and most of them inside
  // the last few hundred ps before the edge.
  event write_presented;
  event read_presented;
  event ready_seen;
  event handshake_seen;
  event response_seen;
  bit   schedule_done = 1'b0;

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom()) / 4294967296.0;
  endfunction

  // How long before its edge a fall comes. The flops' delays end at 760 ps,
  // so a lead above that is seen by every flop at the edge.
  function automatic real pick_lead();
    int unsigned pick;
    pick = $urandom_range(9);
    if (pick < 7) return uniform(2.0, NEAR_EDGE_PS);
    if (pick < 9) return uniform(NEAR_EDGE_PS, 770.0);
    return uniform(770.0, CLK_PERIOD - 2.0);
  endfunction

  // A fall placed against an edge from 2 before to 2 after the given one.
  function automatic real pick_fall_near(real moment);
    real fall_at;
    fall_at = clk_edge_after(moment) + real'($urandom_range(4)) * CLK_PERIOD - 2.0 * CLK_PERIOD - pick_lead();
    if (fall_at < $realtime + 1.0) fall_at += 3.0 * CLK_PERIOD;
    return fall_at;
  endfunction

  // Many lows are close to the minimum, the rest up to 16 clk cycles longer.
  function automatic real pick_length(real minimum);
    if ($urandom_range(9) < 4) return minimum + uniform(1.0, 60.0);
    return minimum + uniform(0.0, 16.0 * CLK_PERIOD);
  endfunction

  // Releases keep clear of the clock edges, where the synchronizer's release
  // would race its clock in a zero-delay simulation.
  function automatic real clear_of_edges(real moment);
    if (edge_distance(moment) < 20.0) return moment + 45.0;
    return moment;
  endfunction

  task automatic wait_for_anchor();
    int unsigned pick;
    pick = $urandom_range(5);
    fork
      begin
        unique case (pick)
          0: repeat ($urandom_range(12)) @(posedge s_axi_aclk);
          1: @(write_presented);
          2: @(read_presented);
          3: @(ready_seen);
          4: @(handshake_seen);
          default: @(response_seen);
        endcase
      end
      begin
        repeat (40) @(posedge s_axi_aclk);
      end
    join_any
    disable fork;
  endtask

  task automatic pulse_core(real fall_at, real length);
    #(fall_at - $realtime);
    rst_n = 1'b0;
    #(clear_of_edges($realtime + length) - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi(real fall_at, real length);
    #(fall_at - $realtime);
    s_axi_aresetn = 1'b0;
    #(clear_of_edges($realtime + length) - $realtime);
    s_axi_aresetn = 1'b1;
  endtask

  initial begin : schedule
    real fall_at;
    real other_at;
    int unsigned kind;

    #50.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(10 * CLK_PERIOD);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge s_axi_aclk);
    started = 1'b1;

    while (clk_edges < 2 * longint'(axi_cycles)) begin
      if ($urandom_range(9) < 2) begin
        repeat ($urandom_range(120, 60)) @(posedge s_axi_aclk);
      end else begin
        repeat ($urandom_range(30, 2)) @(posedge s_axi_aclk);
      end
      wait_for_anchor();

      fall_at = clk_edge_after($realtime) + real'($urandom_range(4)) * CLK_PERIOD - pick_lead();
      if (fall_at < $realtime + 1.0) fall_at += CLK_PERIOD;
      other_at = ($urandom_range(9) < 3) ? fall_at : pick_fall_near(fall_at);

      kind = $urandom_range(9);
      if (kind < 4) begin
        pulse_core(fall_at, pick_length(CORE_RESET_CYCLES * CLK_PERIOD));
      end else if (kind < 7) begin
        pulse_axi(fall_at, pick_length(AXI_RESET_CYCLES * AXI_PERIOD));
      end else begin
        fork
          pulse_core(fall_at, pick_length(CORE_RESET_CYCLES * CLK_PERIOD));
          pulse_axi(other_at, pick_length(AXI_RESET_CYCLES * AXI_PERIOD));
        join
      end
    end
    schedule_done = 1'b1;
  end

  // LANDING MONITOR
  // Every clk edge: a write that reached a tile, the prescale factors,
  // CONTROL or the masks in the cycle that the edge ends must belong to a
  // write that the master presented. Tile reads change nothing and are not
  // judged here.
  logic [1:0]  control_before;
  logic [63:0] finor_before;
  logic [63:0] veto_before;
  int          landings = 0;

  function automatic bit may_land(transfer item, real moment);
    real deadline;
    if ((item.presented == 0.0) || (moment <= item.presented)) return 1'b0;
    if (item.ended == 0.0) return 1'b1;
    if (!item.touched()) return moment <= item.ended;
    deadline = item.ended;
    if (last_core_rise > deadline) deadline = last_core_rise;
    if (last_axi_rise > deadline) deadline = last_axi_rise;
    return (moment <= deadline + LANDING_REACH * CLK_PERIOD) || !rst_n || !s_axi_aresetn;
  endfunction

  function automatic void count_landing(transfer item, string where);
    landings++;
    item.landings++;
    if (item.landings > 1 + item.core_falls) begin
      fail("landed twice", $sformatf("%s landed %0d times (%s), with %0d core resets before its handshake",
                                     describe(item), item.landings, where, item.core_falls));
    end
  endfunction

  function automatic transfer find_write(logic [15:2] word, logic [31:0] data, logic [31:0] data_mask,
                                         logic [3:0] strobe, logic [3:0] strobe_mask, real moment);
    transfer best;
    best = null;
    foreach (live[i]) begin
      if (live[i].write && live[i].mapped && (live[i].addr[15:2] == word) && may_land(live[i], moment)
          && (((live[i].data ^ data) & data_mask) == 0) && (((live[i].strobe ^ strobe) & strobe_mask) == 0)) begin
        if ((best == null) || (live[i].landings < best.landings)) best = live[i];
      end
    end
    return best;
  endfunction

  function automatic logic [31:0] mask_word(int index, logic [63:0] finor, logic [63:0] veto);
    unique case (index)
      0: return finor[31:0];
      1: return finor[63:32];
      2: return veto[31:0];
      default: return veto[63:32];
    endcase
  endfunction

  function automatic void check_tiles(real moment);
    logic [15:2] word;
    transfer     item;
    if ($isunknown(split_reset_taps::tile_sel)) begin
      fail("unknown", $sformatf("cfg_sel is %b", split_reset_taps::tile_sel));
      return;
    end
    if ($countones(split_reset_taps::tile_sel) > 1) begin
      fail("tile access", $sformatf("cfg_sel %b selects several tiles", split_reset_taps::tile_sel));
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (split_reset_taps::tile_sel[tile]) begin
        word = {1'b1, 3'(tile), split_reset_taps::tile_addr[tile]};
        if (split_reset_taps::tile_write[tile] === 1'b1) begin
          item = find_write(word, split_reset_taps::tile_wdata[tile], 32'hFFFF_FFFF, split_reset_taps::tile_wstrb[tile], 4'hF, moment);
          if (item == null) begin
            fail("landing", $sformatf("tile %0d write of word 0x%03h data 0x%08h strobes %b with no such write presented %s",
                                      tile, split_reset_taps::tile_addr[tile], split_reset_taps::tile_wdata[tile],
                                      split_reset_taps::tile_wstrb[tile], reset_context(moment)));
          end else begin
            count_landing(item, $sformatf("tile %0d", tile));
          end
        end else if (split_reset_taps::tile_write[tile] !== 1'b0) begin
          fail("unknown", $sformatf("cfg_write is %b with tile %0d selected", split_reset_taps::tile_write[tile], tile));
        end
      end
    end
  endfunction

  function automatic void check_factor(real moment);
    transfer item;
    if ($isunknown(split_reset_taps::factor_write)) begin
      fail("unknown", "factor_write is unknown");
      return;
    end
    if (!split_reset_taps::factor_write) return;
    item = find_write({8'h01, split_reset_taps::factor_index}, {8'd0, split_reset_taps::factor_data}, 32'h00FF_FFFF,
                      split_reset_taps::factor_strobe, 4'hF, moment);
    if (item == null) begin
      fail("landing", $sformatf("factor %0d write of 0x%06h strobes %b with no such write presented %s",
                                split_reset_taps::factor_index, split_reset_taps::factor_data, split_reset_taps::factor_strobe,
                                reset_context(moment)));
    end else begin
      count_landing(item, "prescale");
    end
  endfunction

  function automatic void check_control(real moment);
    logic [1:0] control;
    transfer    item;
    control = {split_reset_taps::rule_enable, split_reset_taps::run};
    if ($isunknown(control)) begin
      fail("unknown", $sformatf("run and rule_enable are %b", control));
    end else if ((control !== control_before) && !((control == 2'b00) && core_reset_clears(moment))) begin
      item = find_write(14'h0000, {30'd0, control}, 32'h0000_0003, 4'h1, 4'h1, moment);
      if (item != null) begin
        count_landing(item, "CONTROL");
      end else begin
        fail("landing", $sformatf("CONTROL changed from %b to %b with no such write presented %s", control_before, control,
                                  reset_context(moment)));
      end
    end
    control_before = control;
  endfunction

  function automatic void check_masks(real moment);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] changed;
    logic [3:0]  bytes;
    logic [31:0] byte_mask;
    logic [31:0] reset_word;
    transfer     item;
    if ($isunknown({split_reset_taps::finor_mask, split_reset_taps::veto_mask})) begin
      fail("unknown", "a mask is unknown");
      return;
    end
    for (int index = 0; index < 4; index++) begin
      old_word = mask_word(index, finor_before, veto_before);
      new_word = mask_word(index, split_reset_taps::finor_mask, split_reset_taps::veto_mask);
      changed = old_word ^ new_word;
      reset_word = (index < 2) ? 32'hFFFF_FFFF : 32'd0;
      if ((changed != 0) && !((new_word == reset_word) && core_reset_clears(moment))) begin
        for (int b = 0; b < 4; b++) bytes[b] = (changed[8*b +: 8] != 0);
        item = null;
        foreach (live[i]) begin
          if (live[i].write && live[i].mapped && (live[i].addr[15:2] == 14'(8 + index)) && may_land(live[i], moment)
              && ((live[i].strobe & bytes) == bytes)) begin
            for (int b = 0; b < 4; b++) byte_mask[8*b +: 8] = {8{live[i].strobe[b]}};
            if ((((live[i].data ^ new_word) & byte_mask) == 0) && ((item == null) || (live[i].landings < item.landings))) begin
              item = live[i];
            end
          end
        end
        if (item != null) begin
          count_landing(item, "mask");
        end else begin
          fail("landing", $sformatf("mask word %0d changed from 0x%08h to 0x%08h with no such write presented %s",
                                    index, old_word, new_word, reset_context(moment)));
        end
      end
    end
    finor_before = split_reset_taps::finor_mask;
    veto_before = split_reset_taps::veto_mask;
  endfunction

  function automatic logic [31:0] held_value(logic [15:2] word);
    if (word == 14'h0000) return {30'd0, split_reset_taps::rule_enable, split_reset_taps::run};
    return mask_word(int'(word) - 8, split_reset_taps::finor_mask, split_reset_taps::veto_mask);
  endfunction

  function automatic bit holds_value(logic [15:2] word);
    return (word == 14'h0000) || ((word >= 14'h0008) && (word <= 14'h000B));
  endfunction

  function automatic void note_held_values();
    logic [31:0] value;
    foreach (live[i]) begin
      if (!live[i].write && live[i].mapped && (live[i].ended == 0.0) && holds_value(live[i].addr[15:2])) begin
        value = held_value(live[i].addr[15:2]);
        if (!(value inside {live[i].seen})) live[i].seen.push_back(value);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (started) begin
      check_tiles($realtime);
      check_factor($realtime);
      check_control($realtime);
      check_masks($realtime);
      note_held_values();
    end else begin
      control_before = {split_reset_taps::rule_enable, split_reset_taps::run};
      finor_before = split_reset_taps::finor_mask;
      veto_before = split_reset_taps::veto_mask;
    end
  end

  // RESPONSES
  int write_handshakes = 0;
  int read_handshakes = 0;
  int okay_responses = 0;
  int error_responses = 0;

  function automatic logic [31:0] expected_read(transfer item);
    logic [15:2] word;
    word = item.addr[15:2];
    if (word[15]) return split_reset_taps::tile_word(int'(word[14:12]), word[11:2]);
    if (word[15:8] == 8'h01) return {8'd0, split_reset_taps::factor_word(word[7:2])};
    if (word == 14'h0001) return {16'd0, 8'(TILES), 8'(SLOTS)};
    return 32'd0;
  endfunction

  function automatic void check_write_response(transfer item, logic [1:0] resp);
    bit visible;
    if (resp == OKAY) okay_responses++;
    else error_responses++;
    visible = (item.addr[15] || (item.addr[15:8] == 8'h01)) && (item.strobe != 4'd0);
    if (!(resp inside {OKAY, SLVERR})) begin
      fail("response", $sformatf("BRESP %b for %s", resp, describe(item)));
    end else if (!item.mapped && (resp != SLVERR)) begin
      fail("response", $sformatf("OKAY for %s", describe(item)));
    end else if (item.mapped && !item.touched() && (resp != OKAY)) begin
      fail("response", $sformatf("SLVERR without a reset for %s", describe(item)));
    end else if (item.mapped && (resp == OKAY) && visible && (item.landings == 0)) begin
      fail("response", $sformatf("OKAY before %s landed", describe(item)));
    end
  endfunction

  function automatic void check_read_response(transfer item, logic [1:0] resp, logic [31:0] data);
    logic [31:0] expected;
    if (resp == OKAY) okay_responses++;
    else error_responses++;
    if (!(resp inside {OKAY, SLVERR})) begin
      fail("response", $sformatf("RRESP %b for %s", resp, describe(item)));
    end else if (resp == SLVERR) begin
      if (item.mapped && !item.touched()) fail("response", $sformatf("SLVERR without a reset for %s", describe(item)));
      if (data != 32'd0) fail("read data", $sformatf("SLVERR with data 0x%08h for %s", data, describe(item)));
    end else if (!item.mapped) begin
      fail("response", $sformatf("OKAY for %s", describe(item)));
    end else if (holds_value(item.addr[15:2])) begin
      if (!(data inside {item.seen})) begin
        fail("read data", $sformatf("0x%08h for %s, which held %p", data, describe(item), item.seen));
      end
    end else begin
      expected = expected_read(item);
      if (data !== expected) fail("read data", $sformatf("0x%08h for %s, expected 0x%08h", data, describe(item), expected));
    end
  endfunction

  // AXI MONITOR
  // Every AXI edge, on the values of the cycle that the edge ends. The
  // queues hold the state after the previous edge.
  int         axi_reset_edges = 0;
  int         core_reset_edges = 0;
  int         aw_ready_cycles = 0;
  int         ar_ready_cycles = 0;
  logic       bvalid_before = 1'b0;
  logic       bready_before = 1'b0;
  logic [1:0] bresp_before;
  logic       rvalid_before = 1'b0;
  logic       rready_before = 1'b0;
  logic [1:0] rresp_before;
  logic [31:0] rdata_before;
  bit         orphan_b_reported = 1'b0;
  bit         orphan_r_reported = 1'b0;

  function automatic void check_response_time(transfer item, logic valid, real moment, string channel);
    real since;
    if (valid) item.response_seen = 1'b1;
    if (item.response_seen || item.late_reported || !rst_n) return;
    since = (item.handshake > last_core_rise) ? item.handshake : last_core_rise;
    if (moment - since > RESPONSE_BOUND * AXI_PERIOD) begin
      item.late_reported = 1'b1;
      fail("no response", $sformatf("no %s %0d AXI cycles after the handshake of %s", channel, RESPONSE_BOUND, describe(item)));
    end
  endfunction

  function automatic void check_waiting(transfer item, logic ready, string channel);
    if ((item == null) || (item.presented == 0.0)) return;
    if (!rst_n || !s_axi_aresetn || ready) begin
      item.wait_cycles = 0;
      return;
    end
    item.wait_cycles++;
    if (item.wait_cycles == READY_BOUND) begin
      fail("stall", $sformatf("%s waits %0d AXI cycles for %s with no reset", describe(item), READY_BOUND, channel));
    end
  endfunction

  function automatic void axi_monitor(real moment);
    int  axi_edges_before;
    int  core_edges_before;
    bit  aw_handshake;
    bit  w_handshake;
    bit  ar_handshake;
    bit  b_handshake;
    bit  r_handshake;
    transfer item;

    axi_edges_before = axi_reset_edges;
    core_edges_before = core_reset_edges;
    axi_reset_edges = s_axi_aresetn ? 0 : axi_reset_edges + 1;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

    // AXI reset
    if (axi_edges_before > OUTPUT_RESET_LAG) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp} !== '0) begin
        fail("AXI reset", $sformatf("outputs not 0 in the AXI reset: READY %b%b%b BVALID %b BRESP %b RVALID %b RDATA 0x%08h RRESP %b",
                                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                                    s_axi_rdata, s_axi_rresp));
      end
    end
    if (!s_axi_aresetn || (axi_edges_before > 0)) begin
      aw_ready_cycles = 0;
      ar_ready_cycles = 0;
      bvalid_before = 1'b0;
      rvalid_before = 1'b0;
      orphan_b_reported = 1'b0;
      orphan_r_reported = 1'b0;
      return;
    end

    // Known levels
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})
        || (s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
      fail("unknown", $sformatf("READY %b%b%b BVALID %b BRESP %b RVALID %b RRESP %b", s_axi_awready, s_axi_wready,
                                s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp));
      return;
    end

    // READY
    if (s_axi_awready != s_axi_wready) begin
      fail("READY pair", $sformatf("AWREADY %b and WREADY %b", s_axi_awready, s_axi_wready));
    end
    if ((core_edges_before > READY_RESET_LAG) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("core reset", $sformatf("READY %b%b%b with rst_n low for %0d AXI edges", s_axi_awready, s_axi_wready,
                                   s_axi_arready, core_edges_before));
    end
    if ((s_axi_awready || s_axi_wready || s_axi_arready) && ((write_queue.size() + read_queue.size()) > 0)) begin
      fail("READY outstanding", $sformatf("READY %b%b%b while %0d write and %0d read responses are outstanding",
                                          s_axi_awready, s_axi_wready, s_axi_arready, write_queue.size(), read_queue.size()));
    end

    // Responses without their handshake
    if (s_axi_bvalid && (write_queue.size() == 0)) begin
      if (!orphan_b_reported) fail("orphan response", "BVALID with no write handshake outstanding");
      orphan_b_reported = 1'b1;
    end else if (!s_axi_bvalid) begin
      orphan_b_reported = 1'b0;
    end
    if (s_axi_rvalid && (read_queue.size() == 0)) begin
      if (!orphan_r_reported) fail("orphan response", $sformatf("RVALID with RRESP %b with no read handshake outstanding", s_axi_rresp));
      orphan_r_reported = 1'b1;
    end else if (!s_axi_rvalid) begin
      orphan_r_reported = 1'b0;
    end

    // Held responses
    if (s_axi_bvalid && bvalid_before && !bready_before && (s_axi_bresp != bresp_before)) begin
      fail("held response", $sformatf("BRESP changed from %b to %b before its handshake", bresp_before, s_axi_bresp));
    end
    if (s_axi_rvalid && rvalid_before && !rready_before && ({s_axi_rresp, s_axi_rdata} != {rresp_before, rdata_before})) begin
      fail("held response", $sformatf("RRESP and RDATA changed from %b 0x%08h to %b 0x%08h before their handshake",
                                      rresp_before, rdata_before, s_axi_rresp, s_axi_rdata));
    end
    if (bvalid_before && !s_axi_bvalid && !bready_before) fail("held response", "BVALID fell before its handshake");
    if (rvalid_before && !s_axi_rvalid && !rready_before) fail("held response", "RVALID fell before its handshake");

    // Handshakes
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    r_handshake = s_axi_rvalid && s_axi_rready;

    if (write_queue.size() > 0) check_response_time(write_queue[0], s_axi_bvalid, moment, "BVALID");
    if (read_queue.size() > 0) check_response_time(read_queue[0], s_axi_rvalid, moment, "RVALID");

    if (b_handshake && (write_queue.size() > 0)) begin
      item = write_queue.pop_front();
      item.ended = moment;
      note($sformatf("BRESP %b for %s", s_axi_bresp, describe(item)));
      check_write_response(item, s_axi_bresp);
    end
    if (r_handshake && (read_queue.size() > 0)) begin
      item = read_queue.pop_front();
      item.ended = moment;
      note($sformatf("RRESP %b RDATA 0x%08h for %s", s_axi_rresp, s_axi_rdata, describe(item)));
      check_read_response(item, s_axi_rresp, s_axi_rdata);
    end

    if (aw_handshake != w_handshake) begin
      fail("READY pair", $sformatf("AW handshake %b and W handshake %b apart", aw_handshake, w_handshake));
    end
    if (write_now != null) begin
      if (aw_handshake) write_now.address_done = 1'b1;
      if (w_handshake) write_now.data_done = 1'b1;
      if ((aw_handshake || w_handshake) && write_now.address_done && write_now.data_done) begin
        write_now.handshake = moment;
        note($sformatf("handshake of %s", describe(write_now)));
        write_queue.push_back(write_now);
        write_handshakes++;
      end
    end
    if (ar_handshake && (read_now != null)) begin
      read_now.handshake = moment;
      note($sformatf("handshake of %s", describe(read_now)));
      read_queue.push_back(read_now);
      read_handshakes++;
    end
    if (aw_handshake || w_handshake || ar_handshake) -> handshake_seen;
    if (s_axi_awready || s_axi_arready) -> ready_seen;
    if (s_axi_bvalid || s_axi_rvalid) -> response_seen;

    // READY left high
    aw_ready_cycles = (s_axi_awready && !aw_handshake) ? aw_ready_cycles + 1 : 0;
    ar_ready_cycles = (s_axi_arready && !ar_handshake) ? ar_ready_cycles + 1 : 0;
    if (aw_ready_cycles == READY_IDLE_BOUND + 1) begin
      fail("READY held", $sformatf("AWREADY high with no handshake for %0d AXI cycles", aw_ready_cycles));
    end
    if (ar_ready_cycles == READY_IDLE_BOUND + 1) begin
      fail("READY held", $sformatf("ARREADY high with no handshake for %0d AXI cycles", ar_ready_cycles));
    end

    // VALID waiting
    if ((write_now != null) && !(write_now.address_done && write_now.data_done)) check_waiting(write_now, s_axi_awready, "AWREADY");
    if ((read_now != null) && (read_now.handshake == 0.0)) check_waiting(read_now, s_axi_arready, "ARREADY");

    bvalid_before = s_axi_bvalid;
    bready_before = s_axi_bready;
    bresp_before = s_axi_bresp;
    rvalid_before = s_axi_rvalid;
    rready_before = s_axi_rready;
    rresp_before = s_axi_rresp;
    rdata_before = s_axi_rdata;
  endfunction

  // MASTER
  // One write and one read channel. A write may start while the previous
  // one waits for its response; a read waits for its own. VALID is held
  // until its handshake, and the ready levels change at random.
  int write_idle = 0;
  int read_idle = 0;
  int bready_percent = 70;
  int rready_percent = 70;
  bit write_pipelined = 1'b0;

  function automatic int pick_idle();
    int unsigned pick;
    pick = $urandom_range(9);
    if (pick < 5) return 0;
    if (pick < 8) return $urandom_range(3, 1);
    return $urandom_range(12, 4);
  endfunction

  function automatic void present(transfer item, real moment);
    item.presented = moment + AXI_PERIOD;
    item.core_touched = core_reset_near(moment);
    live.push_back(item);
    note($sformatf("presented %s", describe(item)));
  endfunction

  function automatic void master_step(real moment);
    logic aw_next;
    logic w_next;
    logic ar_next;

    if ((clk_edges % 400) == 1) begin
      bready_percent = $urandom_range(2) * 35 + 30;
      rready_percent = $urandom_range(2) * 35 + 30;
    end
    s_axi_bready <= ($urandom_range(99) < bready_percent);
    s_axi_rready <= ($urandom_range(99) < rready_percent);

    if (!s_axi_aresetn) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      return;
    end
    if (master_hold > 0) begin
      master_hold--;
      return;
    end

    // Write channel
    if ((write_now != null) && write_now.address_done && write_now.data_done) begin
      write_now = null;
      write_idle = pick_idle();
      write_pipelined = ($urandom_range(9) < 3);
    end
    if ((write_now == null) && !schedule_done_and_quiet()) begin
      if (write_idle > 0) begin
        write_idle--;
      end else if (write_queue.size() < (write_pipelined ? 2 : 1)) begin
        write_now = new_transfer(1'b1);
        s_axi_awaddr <= write_now.addr;
        s_axi_wdata <= write_now.data;
        s_axi_wstrb <= write_now.strobe;
      end
    end
    aw_next = 1'b0;
    w_next = 1'b0;
    if (write_now != null) begin
      if (!write_now.address_done) begin
        if (write_now.address_delay == 0) aw_next = 1'b1;
        else write_now.address_delay--;
      end
      if (!write_now.data_done) begin
        if (write_now.data_delay == 0) w_next = 1'b1;
        else write_now.data_delay--;
      end
      if ((write_now.presented == 0.0) && aw_next && w_next) begin
        present(write_now, moment);
        -> write_presented;
      end
    end
    s_axi_awvalid <= aw_next;
    s_axi_wvalid <= w_next;

    // Read channel
    if ((read_now != null) && (read_now.handshake != 0.0)) begin
      read_now = null;
      read_idle = pick_idle();
    end
    if ((read_now == null) && !schedule_done_and_quiet()) begin
      if (read_idle > 0) begin
        read_idle--;
      end else if (read_queue.size() == 0) begin
        read_now = new_transfer(1'b0);
        s_axi_araddr <= read_now.addr;
      end
    end
    ar_next = 1'b0;
    if (read_now != null) begin
      if (read_now.address_delay == 0) ar_next = 1'b1;
      else read_now.address_delay--;
      if ((read_now.presented == 0.0) && ar_next) begin
        present(read_now, moment);
        read_now.seen.push_back(held_value(read_now.addr[15:2]));
        -> read_presented;
      end
    end
    s_axi_arvalid <= ar_next;
  endfunction

  // The master stops starting transfers once the resets are over and the
  // run has had its length, so that the last ones drain.
  function automatic bit schedule_done_and_quiet();
    return schedule_done && (clk_edges > 2 * longint'(axi_cycles) + 200);
  endfunction

  function automatic void prune(real moment);
    while ((live.size() > 0) && (live[0].ended != 0.0) && !may_land(live[0], moment)
           && (moment > live[0].ended + 2.0 * LANDING_REACH * CLK_PERIOD)) begin
      void'(live.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (s_axi_aclk) begin
      if (started) axi_monitor($realtime);
      if (started) master_step($realtime);
      prune($realtime);
    end
  end

  // END
  initial begin : wrap_up
    string checks;
    wait (schedule_done);
    wait (clk_edges > 2 * longint'(axi_cycles) + 400);
    repeat (2 * RESPONSE_BOUND + 8) @(posedge s_axi_aclk);
    foreach (write_queue[i]) fail("no response", $sformatf("no BVALID at the end for %s", describe(write_queue[i])));
    foreach (read_queue[i]) fail("no response", $sformatf("no RVALID at the end for %s", describe(read_queue[i])));
    if (split_reset_delays::drawn == 0) fail("setup", "no flop of the netlist has a delayed D input");
    if (write_handshakes + read_handshakes == 0) fail("setup", "no transfer was made");
    if (core_falls + axi_falls == 0) fail("setup", "no reset fell");
    checks = "";
    foreach (failures[name]) checks = {checks, (checks == "") ? "" : ", ", $sformatf("%s %0d", name, failures[name])};
    $display("split-reset seed %0d: %s, %0d flops delayed, %0d writes and %0d reads handshaken (%0d OKAY, %0d SLVERR), %0d landings, %0d core and %0d AXI reset falls (%0d in the last %0d ps before an edge)%s",
             seed, (failure_total == 0) ? "PASS" : "FAIL", split_reset_delays::drawn, write_handshakes, read_handshakes,
             okay_responses, error_responses, landings, core_falls, axi_falls, near_edge_falls, NEAR_EDGE_PS,
             (failure_total == 0) ? "" : {", failed: ", checks});
    if (failure_total != 0) $fatal(1, "split-reset seed %0d failed %0d checks", seed, failure_total);
    $finish;
  end

endmodule

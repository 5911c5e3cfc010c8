module gtl_tile_tb;
  import gtl_pkg::*;

  localparam int DEPTH = 1 << 16;                   // vector words
  localparam int LATENCY = 4 + SLOTS;               // muon word to alg_valid
  localparam int READ_LATENCY = 2;
  localparam int WATCHDOG_CYCLES = 200_000;
  localparam int MAX_MESSAGES = 20;
  localparam int READOUT = 192;

  // RECORD CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_CROSSING = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_INFO = 8'h06;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         obj_valid = 1'b0;
  logic [1:0]   obj_type = '0;
  logic [255:0] obj_data = '0;
  logic         cfg_sel = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic [31:0]  cfg_rdata;
  logic         alg_valid;
  logic [7:0]   alg_bits;
  logic [READOUT-1:0] ro_in = '0;
  logic [READOUT-1:0] ro_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  gtl_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obj_valid (obj_valid),
    .obj_type  (obj_type),
    .obj_data  (obj_data),
    .cfg_sel   (cfg_sel),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata),
    .alg_valid (alg_valid),
    .alg_bits  (alg_bits),
    .ro_in     (ro_in),
    .ro_out    (ro_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK AND WATCHDOG
  real period_ns = 0.8316;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // start after the clock has read its plusarg
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // EXPECTATIONS
  typedef struct packed {
    logic [31:0] due;
    logic [31:0] muon;
    logic [31:0] values;                            // up to four accepted bytes
    logic [2:0]  count;
    logic [31:0] index;
  } decision_t;

  typedef struct packed {
    logic [31:0] due;
    logic [9:0]  address;
    logic [31:0] data;
  } readback_t;

  decision_t decisions[$];
  readback_t readbacks[$];

  logic [31:0] vectors [DEPTH];
  string       test = "";
  string       cases = "tests/cases";
  string       path;
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned armed_from = 32'hFFFF_FFFF;
  int          pointer = 0;
  int unsigned remaining = 0;
  bit          finished = 1'b0;
  bit          described = 1'b0;
  bit          measure = 1'b0;

  logic [255:0] object_words [3];
  int           object_phase = 3;
  logic [31:0]  object_values;
  logic [2:0]   object_count;
  int           crossings = 0;

  bit           bits_held = 1'b0;
  logic [7:0]   held_bits;
  bit           rdata_held = 1'b0;
  logic [31:0]  held_rdata;
  logic [READOUT-1:0] ro_pattern;
  logic [READOUT-1:0] ro_driven;

  int          decided = 0;
  int          reads_checked = 0;
  int          alternatives = 0;
  int unsigned first_decision = 0;
  int unsigned last_decision = 0;
  int unsigned latency_min = 32'hFFFF_FFFF;
  int unsigned latency_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] noise();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // OUTPUT CHECKS
  task automatic check_decision();
    decision_t expected;
    bit accepted;
    int unsigned latency;

    if (decisions.size() > 0 && cycle > decisions[0].due + 4) begin
      fail($sformatf("no alg_valid for crossing %0d, due in cycle %0d", decisions[0].index, decisions[0].due));
      void'(decisions.pop_front());
    end

    if (alg_valid !== 1'b1) begin
      if (alg_valid !== 1'b0) fail("alg_valid unknown");
      if (bits_held && alg_bits !== held_bits)
        fail($sformatf("alg_bits changed to %02h without alg_valid, held %02h", alg_bits, held_bits));
      return;
    end

    if (decisions.size() == 0) begin
      fail($sformatf("alg_valid with no crossing in flight, alg_bits %02h", alg_bits));
      return;
    end

    expected = decisions.pop_front();
    latency = cycle - expected.muon;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (cycle != expected.due)
      fail($sformatf("crossing %0d: alg_valid %0d cycles after the muon word, expected %0d",
                     expected.index, latency, LATENCY));

    accepted = 1'b0;
    for (int i = 0; i < int'(expected.count); i++)
      if (alg_bits === expected.values[8*i +: 8]) accepted = 1'b1;
    if (!accepted) begin
      if (expected.count == 1)
        fail($sformatf("crossing %0d: alg_bits %02h, expected %02h", expected.index, alg_bits,
                       expected.values[7:0]));
      else
        fail($sformatf("crossing %0d: alg_bits %02h, expected one of %0d values %08h", expected.index,
                       alg_bits, expected.count, expected.values));
    end

    if (decided == 0) first_decision = cycle;
    last_decision = cycle;
    decided++;
    if (expected.count > 1) alternatives++;
    bits_held = 1'b1;
    held_bits = alg_bits;
  endtask

  task automatic check_readback();
    readback_t expected;

    if (readbacks.size() > 0 && readbacks[0].due == cycle) begin
      expected = readbacks.pop_front();
      if (cfg_rdata !== expected.data)
        fail($sformatf("read of word %03h: cfg_rdata %08h, expected %08h", expected.address, cfg_rdata,
                       expected.data));
      reads_checked++;
      rdata_held = 1'b1;
      held_rdata = expected.data;
    end else if (rdata_held && cfg_rdata !== held_rdata) begin
      fail($sformatf("cfg_rdata changed to %08h without a read, held %08h", cfg_rdata, held_rdata));
      held_rdata = cfg_rdata;
    end
  endtask

  task automatic check_outputs();
    if (cycle > 0 && ro_out !== ro_driven) fail("ro_out differs from ro_in of the previous cycle");
    if (cycle < armed_from) return;
    check_decision();
    check_readback();
  endtask

  // RECORDS
  task automatic begin_reset();
    while (decisions.size() > 0 && decisions[$].due > cycle) void'(decisions.pop_back());
    if (readbacks.size() > 0) fail("reset with a read in flight");
    readbacks.delete();
    if (object_phase < 3) fail("reset inside a crossing's object words");
    bits_held = 1'b0;
    rdata_held = 1'b0;
    if (armed_from > cycle + 1) armed_from = cycle + 1;
  endtask

  task automatic load_crossing(input logic [31:0] header);
    if (object_phase < 3) fail("crossing starts before the previous one's words are out");
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 8; i++)
        object_words[kind][32*i +: 32] = vectors[pointer + 1 + 8*kind + i];
    object_values = vectors[pointer + 25];
    object_count = header[2:0];
    if (object_count == 0 || object_count > 4) fail("crossing record without expected values");
    object_phase = 0;
    pointer += 26;
  endtask

  task automatic run_records();
    logic [31:0] header;
    bit busy = 1'b0;

    while (!finished && !busy) begin
      if (pointer + 26 >= DEPTH) begin
        fail("vector file runs past the memory");
        finished = 1'b1;
        break;
      end
      header = vectors[pointer];
      if (!described && header[31:24] != OP_INFO) begin
        fail($sformatf("%s does not start with its description record", path));
        finished = 1'b1;
        break;
      end

      case (header[31:24])
        OP_INFO: begin
          if (int'(header[7:0]) != SLOTS)
            fail($sformatf("vectors are for %0d slots, gtl_pkg::SLOTS is %0d", header[7:0], SLOTS));
          measure = header[16];
          described = 1'b1;
          pointer++;
        end
        OP_CROSSING: load_crossing(header);
        OP_WRITE, OP_READ: begin
          cfg_sel = 1'b1;
          cfg_write = header[31:24] == OP_WRITE;
          cfg_addr = header[9:0];
          cfg_wstrb = header[23:20];
          if (header[31:24] == OP_WRITE) begin
            cfg_wdata = vectors[pointer + 1];
          end else begin
            readbacks.push_back('{due: cycle + READ_LATENCY, address: header[9:0], data: vectors[pointer + 1]});
            cfg_wstrb = 4'($urandom);
          end
          pointer += 2;
          busy = 1'b1;
        end
        OP_IDLE, OP_RESET: begin
          if (header[23:0] == 0) begin
            pointer++;
          end else begin
            if (remaining == 0) begin
              remaining = header[23:0];
              if (header[31:24] == OP_RESET) begin_reset();
            end
            if (header[31:24] == OP_RESET) rst_n = 1'b0;
            remaining--;
            if (remaining == 0) pointer++;
            busy = 1'b1;
          end
        end
        OP_END: finished = 1'b1;
        default: begin
          fail($sformatf("unknown record %08h at word %0d", header, pointer));
          finished = 1'b1;
        end
      endcase
    end
  endtask

  task automatic drive_inputs();
    rst_n = 1'b1;
    cfg_sel = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
    cfg_wstrb = 4'($urandom);

    run_records();

    if (object_phase < 3) begin
      obj_valid = 1'b1;
      obj_type = 2'(object_phase);
      obj_data = object_words[object_phase];
      if (object_phase == 2) begin
        decisions.push_back('{due: cycle + LATENCY, muon: cycle, values: object_values, count: object_count,
                              index: crossings});
        crossings++;
      end
      object_phase++;
    end else begin
      obj_valid = 1'b0;
      obj_type = 2'($urandom);
      obj_data = noise();
    end

    // every readout bit toggles every second cycle
    ro_in = cycle[1] ? ~ro_pattern : ro_pattern;
    ro_driven = ro_in;
  endtask

  // MAIN
  initial begin
    int fd;
    int unsigned drain;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", cases));
    path = {cases, "/tile_", test, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
    for (int i = 0; i < DEPTH; i++) vectors[i] = 32'hFFFF_FFFF;
    $readmemh(path, vectors);
    for (int i = 0; i < READOUT / 32; i++) ro_pattern[32*i +: 32] = 32'h9E37_79B9 * (i + 1);
    $display("run %s with %0d slots, latency %0d", test, SLOTS, LATENCY);

    while (!finished) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
      cycle++;
    end

    rst_n = 1'b1;
    drain = 0;
    while (decisions.size() > 0 || readbacks.size() > 0 || drain < 2 * LATENCY) begin
      @(negedge clk);
      check_outputs();
      cfg_sel = 1'b0;
      obj_valid = 1'b0;
      ro_in = cycle[1] ? ~ro_pattern : ro_pattern;
      ro_driven = ro_in;
      cycle++;
      drain++;
    end

    if (crossings == 0) fail("the run has no crossing");
    if (measure && decided > 1)
      $display("FIGURE crossing_cycles %0d", (last_decision - first_decision + decided - 2) / (decided - 1));
    if (decided > 0) $display("FIGURE latency_cycles %0d", latency_max);
    $display("run %s: %0d cycles, %0d crossings, %0d decisions (%0d with either outcome), %0d reads, latency %0d to %0d",
             test, cycle, crossings, decided, alternatives, reads_checked, latency_min, latency_max);
    if (errors > MAX_MESSAGES) $display("%0d more errors not shown", errors - MAX_MESSAGES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

// Top of the trigger menu block: object input, eight tiles, prescale, final-OR and configuration.
module gtl_top (
  input  logic         clk,
  input  logic         rst_n,

  // OBJECTS
  input  logic         obj_valid,
  input  logic [1:0]   obj_type,
  input  logic [255:0] obj_data,

  // READOUT
  input  logic [383:0] ro_in,
  output logic [383:0] ro_out,

  // DECISION
  output logic         dec_valid,
  output logic         dec_final_or,
  output logic [63:0]  dec_algo,

  // AXI4-LITE
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,                     // 35:32 are the top's own chains, stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  gtl_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  gtl_reset_sync u_axi_reset_sync (
    .clk        (s_axi_aclk),
    .rst_n      (s_axi_aresetn),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n)
  );

  // Each tile gets its own copy of the core reset, placed beside it, and the
  // top's own core logic one more. The raw port clears the synchronizer
  // asynchronously, so flops may follow it but logic ahead of several flops
  // may not, since they can take the fall at different edges. A clock gate's
  // enable that includes the reset must see a registered copy. The copies
  // are equal, so keep stops synthesis from joining them.
  (* keep *) logic [7:0] tile_rst_n_q;
  (* keep *) logic       top_rst_n_q;

  always_ff @(posedge clk) begin
    tile_rst_n_q <= {8{core_rst_n}};
    top_rst_n_q <= core_rst_n;
  end

  // OBJECT INPUT AND LINK CHECKER
  logic         broadcast_valid;
  logic [1:0]   broadcast_type;
  logic [255:0] broadcast_data;
  logic         crossing_start;
  logic         crossing_end;
  logic         crossing_complete;
  logic         word_dropped;
  logic         start_skipped;

  gtl_object_input u_object_input (
    .clk               (clk),
    .rst_n             (top_rst_n_q),
    .scan_en           (scan_en),
    .obj_valid         (obj_valid),
    .obj_type          (obj_type),
    .obj_data          (obj_data),
    .broadcast_valid   (broadcast_valid),
    .broadcast_type    (broadcast_type),
    .broadcast_data    (broadcast_data),
    .crossing_start    (crossing_start),
    .crossing_end      (crossing_end),
    .crossing_complete (crossing_complete),
    .word_dropped      (word_dropped),
    .start_skipped     (start_skipped)
  );

  // READOUT EDGE REGISTERS
  logic [383:0] ro_west;
  logic [383:0] ro_east;

  gtl_readout_edge u_readout_edge (
    .clk     (clk),
    .ro_in   (ro_in),
    .ro_west (ro_west),
    .ro_east (ro_east),
    .ro_out  (ro_out)
  );

  // AXI SLAVE
  logic        request_toggle;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;

  gtl_axi_slave u_axi_slave (
    .s_axi_aclk         (s_axi_aclk),
    .rst_n              (axi_rst_n),
    .core_rst_n         (core_rst_n),
    .core_rst_n_q       (top_rst_n_q),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata)
  );

  // CONFIGURATION BUS
  logic [7:0]   cfg_sel;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic [255:0] cfg_rdata;
  logic         run;
  logic         rule_enable;
  logic         factor_write;
  logic [5:0]   factor_index;
  logic [23:0]  factor_read;
  logic [63:0]  finor_mask;
  logic [63:0]  veto_mask;

  gtl_config_bus u_config_bus (
    .clk                (clk),
    .rst_n              (top_rst_n_q),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .cfg_sel            (cfg_sel),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_rdata          (cfg_rdata),
    .run                (run),
    .rule_enable        (rule_enable),
    .crossing_start     (crossing_start),
    .crossing_end       (crossing_end),
    .crossing_complete  (crossing_complete),
    .word_dropped       (word_dropped),
    .factor_write       (factor_write),
    .factor_index       (factor_index),
    .factor_read        (factor_read),
    .finor_mask         (finor_mask),
    .veto_mask          (veto_mask)
  );

  // PRESCALE
  logic [63:0] alg_bits;
  logic        alg_due;
  logic        advance;
  logic [63:0] prescaled;

  gtl_prescaler u_prescaler (
    .clk          (clk),
    .rst_n        (top_rst_n_q),
    .scan_en      (scan_en),
    .alg_bits     (alg_bits),
    .advance      (advance),
    .prescaled    (prescaled),
    .factor_write (factor_write),
    .factor_index (factor_index),
    .write_data   (cfg_wdata[23:0]),
    .write_strobe (cfg_wstrb),
    .factor_read  (factor_read)
  );

  // FINAL-OR AND DECISION
  gtl_final_or u_final_or (
    .clk               (clk),
    .rst_n             (top_rst_n_q),
    .run               (run),
    .rule_enable       (rule_enable),
    .crossing_start    (crossing_start),
    .crossing_complete (crossing_complete),
    .start_skipped     (start_skipped),
    .alg_due           (alg_due),
    .advance           (advance),
    .prescaled         (prescaled),
    .finor_mask        (finor_mask),
    .veto_mask         (veto_mask),
    .dec_valid         (dec_valid),
    .final_or          (dec_final_or),
    .dec_algo          (dec_algo)
  );

  // TILES
  // Tile k sits in row k / 4 and column k % 4. The readout bus runs west to
  // east through each row.
  logic [7:0]   alg_valid;
  logic [191:0] ro_tile [8];

  gtl_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[0]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[31:0]),
    .alg_valid (alg_valid[0]),
    .alg_bits  (alg_bits[7:0]),
    .ro_in     (ro_west[191:0]),
    .ro_out    (ro_tile[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  gtl_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[1]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[63:32]),
    .alg_valid (alg_valid[1]),
    .alg_bits  (alg_bits[15:8]),
    .ro_in     (ro_tile[0]),
    .ro_out    (ro_tile[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  gtl_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[2]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[95:64]),
    .alg_valid (alg_valid[2]),
    .alg_bits  (alg_bits[23:16]),
    .ro_in     (ro_tile[1]),
    .ro_out    (ro_tile[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  gtl_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[3]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[127:96]),
    .alg_valid (alg_valid[3]),
    .alg_bits  (alg_bits[31:24]),
    .ro_in     (ro_tile[2]),
    .ro_out    (ro_tile[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  gtl_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[4]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[4]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[159:128]),
    .alg_valid (alg_valid[4]),
    .alg_bits  (alg_bits[39:32]),
    .ro_in     (ro_west[383:192]),
    .ro_out    (ro_tile[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  gtl_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[5]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[5]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[191:160]),
    .alg_valid (alg_valid[5]),
    .alg_bits  (alg_bits[47:40]),
    .ro_in     (ro_tile[4]),
    .ro_out    (ro_tile[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  gtl_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[6]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[6]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[223:192]),
    .alg_valid (alg_valid[6]),
    .alg_bits  (alg_bits[55:48]),
    .ro_in     (ro_tile[5]),
    .ro_out    (ro_tile[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  gtl_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[7]),
    .obj_valid (broadcast_valid),
    .obj_type  (broadcast_type),
    .obj_data  (broadcast_data),
    .cfg_sel   (cfg_sel[7]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata[255:224]),
    .alg_valid (alg_valid[7]),
    .alg_bits  (alg_bits[63:56]),
    .ro_in     (ro_tile[6]),
    .ro_out    (ro_tile[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  assign ro_east = {ro_tile[7], ro_tile[3]};

`ifndef SYNTHESIS
  // TILE LATENCY CHECK
  // Decision timing comes from the crossing line in the final-OR, not from
  // alg_valid, so the tiles' latency is checked here in simulation.
  always @(posedge clk) begin
    if (top_rst_n_q && (tile_rst_n_q == 8'hFF) && !scan_en && !test_mode) begin
      assert (alg_valid == {8{alg_due}})
        else $error("alg_valid %b does not match the expected crossing %b", alg_valid, alg_due);
    end
  end
`endif

  // TOP SCAN CHAINS
  assign scan_out[35:32] = 4'd0;

endmodule

// Bogra-VRS block top

module vrs_top
  import vrs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic [TILES-1:0]             exp_valid,
  output logic [TILES-1:0]             exp_ready,
  input  logic [TILES*EXP_W-1:0]       exp_data,
  input  logic [TILES-1:0]             msk_valid,
  output logic [TILES-1:0]             msk_ready,
  input  logic [TILES*TAG_W-1:0]       msk_slot,
  input  logic [TILES*LANES-1:0]       msk_mask,
  input  logic [TILES-1:0]             dpr_valid,
  output logic [TILES-1:0]             dpr_ready,
  input  logic [TILES*DEPTH_BUS_W-1:0] dpr_depth,
  input  logic [TILES*TAG_W-1:0]       dpr_tag,
  output logic [TILES-1:0]             dpw_valid,
  input  logic [TILES-1:0]             dpw_ready,
  output logic [TILES*DEPTH_BUS_W-1:0] dpw_depth,
  output logic [TILES*LANES-1:0]       dpw_mask,
  output logic [TILES*TAG_W-1:0]       dpw_tag,
  output logic [BANKS-1:0]             bank_valid,
  input  logic [BANKS-1:0]             bank_ready,
  output logic [BANKS*WORD_W-1:0]      bank_data,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SPINE_CHAINS = SCAN_CHAINS - TILES * TILE_SCAN_CHAINS;

  logic spine_reset;
  logic strip_reset;
  logic [TILES-1:0] port_reset;
  logic [TILES-1:0] tile_rst_n;
  logic apb_reset;

  logic [TILES-1:0] rt_valid;
  logic [TILES-1:0] rt_ready;
  logic [TILES-1:0][WORD_W-1:0] rt_data;
  logic [TILES-1:0] sts_busy;
  logic [TILES-1:0][2:0] sts_error;

  logic cfg_enable;
  logic cfg_depth_write;
  logic [2:0] cfg_depth_func;
  logic [1:0] cfg_hash_select;

  logic [TILES-1:0][BANKS-1:0] request;
  logic [TILES-1:0] push;
  logic [BANKS-1:0][WORD_W-1:0] write_data;
  logic [TILES-1:0][2:0] push_bank;
  logic [BANKS-1:0][TILES-1:0] bank_request;
  logic [BANKS-1:0][TILES-1:0] grant;
  logic [BANKS-1:0][TILES-1:0] grant_q;
  logic [TILES-1:0] dequeue;
  logic [TILES-1:0] head_valid;
  logic [TILES-1:0][WORD_SOURCE_LSB-1:0] head_data;
  logic [TILES-1:0][WORD_SOURCE_LSB-1:0] launch_data;
  logic [BANKS-1:0] pop_q;
  logic [BANKS-1:0][2:0] pop_source_q;
  logic [TILES-1:0][BANKS-1:0] retire;
  logic [BANKS-1:0][31:0] bank_count;

  logic ctrl_enable;
  logic ctrl_depth_write;
  logic [2:0] depth_func;
  logic [1:0] hash_select;
  logic config_write;
  logic pending;
  logic copy_snapshot;
  logic request_pclk;
  logic acknowledge;
  logic core_request;
  logic data_enable;
  logic data_depth_write;
  logic [2:0] data_depth_func;
  logic [1:0] data_hash_select;
  logic [TILES-1:0] snapshot_busy;
  logic [TILES*3-1:0] snapshot_error;
  logic [BANKS*32-1:0] snapshot_count;

  logic unused_scan;

  // resets
  vrs_spine_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .spine_reset(spine_reset),
    .strip_reset(strip_reset),
    .port_reset(port_reset),
    .tile_rst_n(tile_rst_n),
    .apb_reset(apb_reset)
  );

  // tiles
  vrs_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .exp_valid(exp_valid[0]),
    .exp_ready(exp_ready[0]),
    .exp_data(exp_data[EXP_W*0 +: EXP_W]),
    .msk_valid(msk_valid[0]),
    .msk_ready(msk_ready[0]),
    .msk_slot(msk_slot[TAG_W*0 +: TAG_W]),
    .msk_mask(msk_mask[LANES*0 +: LANES]),
    .dpr_valid(dpr_valid[0]),
    .dpr_ready(dpr_ready[0]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*0 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*0 +: TAG_W]),
    .dpw_valid(dpw_valid[0]),
    .dpw_ready(dpw_ready[0]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*0 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*0 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*0 +: TAG_W]),
    .rt_valid(rt_valid[0]),
    .rt_ready(rt_ready[0]),
    .rt_data(rt_data[0]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[0]),
    .sts_error(sts_error[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .exp_valid(exp_valid[1]),
    .exp_ready(exp_ready[1]),
    .exp_data(exp_data[EXP_W*1 +: EXP_W]),
    .msk_valid(msk_valid[1]),
    .msk_ready(msk_ready[1]),
    .msk_slot(msk_slot[TAG_W*1 +: TAG_W]),
    .msk_mask(msk_mask[LANES*1 +: LANES]),
    .dpr_valid(dpr_valid[1]),
    .dpr_ready(dpr_ready[1]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*1 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*1 +: TAG_W]),
    .dpw_valid(dpw_valid[1]),
    .dpw_ready(dpw_ready[1]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*1 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*1 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*1 +: TAG_W]),
    .rt_valid(rt_valid[1]),
    .rt_ready(rt_ready[1]),
    .rt_data(rt_data[1]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[1]),
    .sts_error(sts_error[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .exp_valid(exp_valid[2]),
    .exp_ready(exp_ready[2]),
    .exp_data(exp_data[EXP_W*2 +: EXP_W]),
    .msk_valid(msk_valid[2]),
    .msk_ready(msk_ready[2]),
    .msk_slot(msk_slot[TAG_W*2 +: TAG_W]),
    .msk_mask(msk_mask[LANES*2 +: LANES]),
    .dpr_valid(dpr_valid[2]),
    .dpr_ready(dpr_ready[2]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*2 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*2 +: TAG_W]),
    .dpw_valid(dpw_valid[2]),
    .dpw_ready(dpw_ready[2]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*2 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*2 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*2 +: TAG_W]),
    .rt_valid(rt_valid[2]),
    .rt_ready(rt_ready[2]),
    .rt_data(rt_data[2]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[2]),
    .sts_error(sts_error[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .exp_valid(exp_valid[3]),
    .exp_ready(exp_ready[3]),
    .exp_data(exp_data[EXP_W*3 +: EXP_W]),
    .msk_valid(msk_valid[3]),
    .msk_ready(msk_ready[3]),
    .msk_slot(msk_slot[TAG_W*3 +: TAG_W]),
    .msk_mask(msk_mask[LANES*3 +: LANES]),
    .dpr_valid(dpr_valid[3]),
    .dpr_ready(dpr_ready[3]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*3 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*3 +: TAG_W]),
    .dpw_valid(dpw_valid[3]),
    .dpw_ready(dpw_ready[3]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*3 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*3 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*3 +: TAG_W]),
    .rt_valid(rt_valid[3]),
    .rt_ready(rt_ready[3]),
    .rt_data(rt_data[3]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[3]),
    .sts_error(sts_error[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .exp_valid(exp_valid[4]),
    .exp_ready(exp_ready[4]),
    .exp_data(exp_data[EXP_W*4 +: EXP_W]),
    .msk_valid(msk_valid[4]),
    .msk_ready(msk_ready[4]),
    .msk_slot(msk_slot[TAG_W*4 +: TAG_W]),
    .msk_mask(msk_mask[LANES*4 +: LANES]),
    .dpr_valid(dpr_valid[4]),
    .dpr_ready(dpr_ready[4]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*4 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*4 +: TAG_W]),
    .dpw_valid(dpw_valid[4]),
    .dpw_ready(dpw_ready[4]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*4 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*4 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*4 +: TAG_W]),
    .rt_valid(rt_valid[4]),
    .rt_ready(rt_ready[4]),
    .rt_data(rt_data[4]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[4]),
    .sts_error(sts_error[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .exp_valid(exp_valid[5]),
    .exp_ready(exp_ready[5]),
    .exp_data(exp_data[EXP_W*5 +: EXP_W]),
    .msk_valid(msk_valid[5]),
    .msk_ready(msk_ready[5]),
    .msk_slot(msk_slot[TAG_W*5 +: TAG_W]),
    .msk_mask(msk_mask[LANES*5 +: LANES]),
    .dpr_valid(dpr_valid[5]),
    .dpr_ready(dpr_ready[5]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*5 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*5 +: TAG_W]),
    .dpw_valid(dpw_valid[5]),
    .dpw_ready(dpw_ready[5]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*5 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*5 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*5 +: TAG_W]),
    .rt_valid(rt_valid[5]),
    .rt_ready(rt_ready[5]),
    .rt_data(rt_data[5]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[5]),
    .sts_error(sts_error[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .exp_valid(exp_valid[6]),
    .exp_ready(exp_ready[6]),
    .exp_data(exp_data[EXP_W*6 +: EXP_W]),
    .msk_valid(msk_valid[6]),
    .msk_ready(msk_ready[6]),
    .msk_slot(msk_slot[TAG_W*6 +: TAG_W]),
    .msk_mask(msk_mask[LANES*6 +: LANES]),
    .dpr_valid(dpr_valid[6]),
    .dpr_ready(dpr_ready[6]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*6 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*6 +: TAG_W]),
    .dpw_valid(dpw_valid[6]),
    .dpw_ready(dpw_ready[6]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*6 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*6 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*6 +: TAG_W]),
    .rt_valid(rt_valid[6]),
    .rt_ready(rt_ready[6]),
    .rt_data(rt_data[6]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[6]),
    .sts_error(sts_error[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS])
  );

  vrs_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .exp_valid(exp_valid[7]),
    .exp_ready(exp_ready[7]),
    .exp_data(exp_data[EXP_W*7 +: EXP_W]),
    .msk_valid(msk_valid[7]),
    .msk_ready(msk_ready[7]),
    .msk_slot(msk_slot[TAG_W*7 +: TAG_W]),
    .msk_mask(msk_mask[LANES*7 +: LANES]),
    .dpr_valid(dpr_valid[7]),
    .dpr_ready(dpr_ready[7]),
    .dpr_depth(dpr_depth[DEPTH_BUS_W*7 +: DEPTH_BUS_W]),
    .dpr_tag(dpr_tag[TAG_W*7 +: TAG_W]),
    .dpw_valid(dpw_valid[7]),
    .dpw_ready(dpw_ready[7]),
    .dpw_depth(dpw_depth[DEPTH_BUS_W*7 +: DEPTH_BUS_W]),
    .dpw_mask(dpw_mask[LANES*7 +: LANES]),
    .dpw_tag(dpw_tag[TAG_W*7 +: TAG_W]),
    .rt_valid(rt_valid[7]),
    .rt_ready(rt_ready[7]),
    .rt_data(rt_data[7]),
    .cfg_enable(cfg_enable),
    .cfg_depth_func(cfg_depth_func),
    .cfg_depth_write(cfg_depth_write),
    .cfg_hash_select(cfg_hash_select),
    .sts_busy(sts_busy[7]),
    .sts_error(sts_error[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS])
  );

  // Spine chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: SPINE_CHAINS] = '0;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1 -: SPINE_CHAINS];

  // input buffers and launch registers
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile_port
    vrs_spine_input_buffer u_input_buffer (
      .clk(clk),
      .reset(port_reset[tile]),
      .scan_en(scan_en),
      .rt_valid(rt_valid[tile]),
      .rt_ready(rt_ready[tile]),
      .rt_data(rt_data[tile]),
      .dequeue(dequeue[tile]),
      .push(push[tile]),
      .push_bank(push_bank[tile]),
      .head_valid(head_valid[tile]),
      .head_data(head_data[tile])
    );

    vrs_spine_request_shadow u_request_shadow (
      .clk(clk),
      .reset(spine_reset),
      .push(push[tile]),
      .push_bank(push_bank[tile]),
      .push_fold(rt_data[tile][WORD_SOURCE_LSB +: 2]),
      .dequeue(dequeue[tile]),
      .retire(retire[tile]),
      .request(request[tile])
    );

    vrs_spine_launch_register u_launch_register (
      .clk(clk),
      .scan_en(scan_en),
      .head_valid(head_valid[tile]),
      .data_in(head_data[tile]),
      .data_out(launch_data[tile])
    );
  end

  // requests by bank, retired words and dequeue by tile
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_request
    for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
      assign bank_request[bank][tile] = request[tile][bank];
      assign retire[tile][bank] = pop_q[bank] & (pop_source_q[bank] == 3'(tile));
    end
  end

  always_comb begin
    dequeue = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      dequeue = dequeue | grant[bank];
    end
  end

  // arbiters, bank queues and counters
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    vrs_spine_arbiter u_arbiter (
      .clk(clk),
      .reset(spine_reset),
      .request(bank_request[bank]),
      .credit_return(pop_q[bank]),
      .grant(grant[bank]),
      .grant_q(grant_q[bank])
    );

    // The select stands in its own module, so that it can be placed where the
    // launch words leave the band and only each bank's word runs to its queue.
    vrs_spine_crossbar u_crossbar (
      .grant_q(grant_q[bank]),
      .launch_data(launch_data),
      .write_data(write_data[bank])
    );

    vrs_spine_bank_queue u_bank_queue (
      .clk(clk),
      .reset(strip_reset),
      .scan_en(scan_en),
      .grant_q(grant_q[bank]),
      .write_data(write_data[bank]),
      .bank_valid(bank_valid[bank]),
      .bank_ready(bank_ready[bank]),
      .bank_data(bank_data[WORD_W*bank +: WORD_W]),
      .pop_q(pop_q[bank]),
      .pop_source_q(pop_source_q[bank])
    );

    // Count on the registered pop, which keeps bank_ready off the adder. The
    // count then trails the port by one cycle.
    vrs_spine_bank_counter u_bank_counter (
      .clk(clk),
      .reset(strip_reset),
      .scan_en(scan_en),
      .increment(pop_q[bank]),
      .count(bank_count[bank])
    );
  end

  // APB registers
  vrs_spine_apb_registers u_apb_registers (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pending(pending),
    .copy_snapshot(copy_snapshot),
    .snapshot_busy(snapshot_busy),
    .snapshot_error(snapshot_error),
    .snapshot_count(snapshot_count),
    .ctrl_enable(ctrl_enable),
    .ctrl_depth_write(ctrl_depth_write),
    .depth_func(depth_func),
    .hash_select(hash_select),
    .config_write(config_write)
  );

  // configuration handshake
  vrs_spine_config_pclk u_config_pclk (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .scan_en(scan_en),
    .core_reset(spine_reset),
    .core_request(core_request),
    .acknowledge(acknowledge),
    .config_write(config_write),
    .ctrl_enable(ctrl_enable),
    .ctrl_depth_write(ctrl_depth_write),
    .depth_func(depth_func),
    .hash_select(hash_select),
    .request(request_pclk),
    .data_enable(data_enable),
    .data_depth_write(data_depth_write),
    .data_depth_func(data_depth_func),
    .data_hash_select(data_hash_select),
    .pending(pending),
    .copy_snapshot(copy_snapshot)
  );

  vrs_spine_config_clk u_config_clk (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .request(request_pclk),
    .data_enable(data_enable),
    .data_depth_write(data_depth_write),
    .data_depth_func(data_depth_func),
    .data_hash_select(data_hash_select),
    .tile_busy(sts_busy),
    .tile_error(sts_error),
    .bank_count(bank_count),
    .acknowledge(acknowledge),
    .core_request(core_request),
    .cfg_enable(cfg_enable),
    .cfg_depth_write(cfg_depth_write),
    .cfg_depth_func(cfg_depth_func),
    .cfg_hash_select(cfg_hash_select),
    .snapshot_busy(snapshot_busy),
    .snapshot_error(snapshot_error),
    .snapshot_count(snapshot_count)
  );

endmodule

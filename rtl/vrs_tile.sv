// Bogra-VRS render tile

module vrs_tile
  import vrs_pkg::*;
#(
  parameter int OQ_DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic exp_valid,
  output logic exp_ready,
  input  logic [241:0] exp_data,
  input  logic msk_valid,
  output logic msk_ready,
  input  logic [5:0] msk_slot,
  input  logic [15:0] msk_mask,
  input  logic dpr_valid,
  output logic dpr_ready,
  input  logic [383:0] dpr_depth,
  input  logic [5:0] dpr_tag,
  output logic dpw_valid,
  input  logic dpw_ready,
  output logic [383:0] dpw_depth,
  output logic [15:0] dpw_mask,
  output logic [5:0] dpw_tag,
  output logic rt_valid,
  input  logic rt_ready,
  output logic [167:0] rt_data,
  input  logic cfg_enable,
  input  logic [2:0] cfg_depth_func,
  input  logic cfg_depth_write,
  input  logic [1:0] cfg_hash_select,
  output logic sts_busy,
  output logic [2:0] sts_error,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int COLOR_W = 4 * 32;
  localparam int FINE_COLOR_W = LANES * 32;
  localparam int SUM_W = DEPTH_W + 4;
  localparam int RETURN_W = TAG_W + DEPTH_BUS_W;
  localparam int OUTPUT_ENTRY_W = 2 + TAG_W + ADDR_W + 2 + LANES + FINE_COLOR_W;
  localparam int WRITE_QUEUE_DEPTH = 4;
  localparam int WRITE_ENTRY_W = TAG_W + LANES + DEPTH_BUS_W;

  // map fine lane to coarse pixel
  function automatic logic [1:0] coarse_pixel(input logic [3:0] lane, input logic [1:0] rate);
    logic [1:0] pixel;
    pixel[0] = rate[0] ? lane[1] : lane[0];
    pixel[1] = rate[1] ? lane[3] : lane[2];
    return pixel;
  endfunction

  logic reset;
  logic root_clk;
  logic busy;

  assign reset = !rst_n;

  // tie off scan, chains are stitched after synthesis
  assign scan_out = '0;

  // buffer inputs in S0
  logic joining;
  logic exp_push;
  logic exp_head_valid;
  logic [EXP_W-1:0] exp_head;
  logic return_head_valid;
  logic [RETURN_W-1:0] return_head;
  logic [1:0] export_fill_next;
  logic [1:0] return_fill_next;
  logic return_owed;

  assign exp_push = exp_valid & exp_ready;

  // take returns owed to accepted exports
  // Both skids pop together at the join, so the export skid holds more
  // entries than the return skid exactly when the tile has accepted more
  // exports than returns. Those returns are taken with enable clear too,
  // so that every accepted export drains.
  assign return_owed = export_fill_next > return_fill_next;

  vrs_tile_skid #(
    .WIDTH(EXP_W)
  ) u_export_skid (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .enable     (cfg_enable),
    .owed       (1'b0),
    .in_valid   (exp_valid),
    .in_ready   (exp_ready),
    .in_data    (exp_data),
    .pop        (joining),
    .head_valid (exp_head_valid),
    .head_data  (exp_head),
    .fill_next  (export_fill_next)
  );

  vrs_tile_skid #(
    .WIDTH(RETURN_W)
  ) u_return_skid (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .enable     (cfg_enable),
    .owed       (return_owed),
    .in_valid   (dpr_valid),
    .in_ready   (dpr_ready),
    .in_data    ({dpr_tag, dpr_depth}),
    .pop        (joining),
    .head_valid (return_head_valid),
    .head_data  (return_head),
    .fill_next  (return_fill_next)
  );

  // hold coverage
  logic mask_write_pending;
  logic slot_error;
  logic [LANES-1:0] head_coverage;

  vrs_tile_coverage u_coverage (
    .clk          (clk),
    .root_clk     (root_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .enable       (cfg_enable),
    .msk_valid    (msk_valid),
    .msk_ready    (msk_ready),
    .msk_slot     (msk_slot),
    .msk_mask     (msk_mask),
    .export_push  (exp_push),
    .export_tag   (exp_data[EXP_TAG_LSB+:TAG_W]),
    .export_pop   (joining),
    .head_coverage(head_coverage),
    .write_pending(mask_write_pending),
    .slot_error   (slot_error)
  );

  // count queue credits
  logic output_available;
  logic output_free;
  logic output_free_late;
  logic depth_write_available;
  logic depth_write_pop;

  vrs_tile_credit #(
    .DEPTH(OQ_DEPTH)
  ) u_output_credit (
    .clk      (root_clk),
    .reset    (reset),
    .take     (joining),
    .free     (output_free),
    .free_late(output_free_late),
    .available(output_available)
  );

  vrs_tile_credit #(
    .DEPTH(WRITE_QUEUE_DEPTH)
  ) u_depth_write_credit (
    .clk      (root_clk),
    .reset    (reset),
    .take     (joining),
    .free     (depth_write_pop),
    .free_late(1'b0),
    .available(depth_write_available)
  );

  // join export and depth return
  logic [COLOR_W-1:0] exp_color;
  logic [DEPTH_W-1:0] exp_z0;
  logic [DEPTH_W-1:0] exp_dzdx;
  logic [DEPTH_W-1:0] exp_dzdy;
  logic [1:0] exp_rate;
  logic [3:0] exp_helper;
  logic [3:0] exp_discard;
  logic [TAG_W-1:0] exp_tag;
  logic [ADDR_W-1:0] exp_addr;
  logic [TAG_W-1:0] return_tag;
  logic [DEPTH_BUS_W-1:0] return_depth;
  logic [3:0] coarse_live;
  logic [LANES-1:0] join_mask;
  logic [SUM_W-1:0] exp_dzdx_wide;
  logic [SUM_W-1:0] exp_dzdy_wide;
  logic [3:0][SUM_W-1:0] exp_column;
  logic [3:1][SUM_W-1:0] exp_row;

  assign joining = exp_head_valid & return_head_valid & output_available & depth_write_available;

  assign exp_color = exp_head[EXP_COLOR_LSB+:COLOR_W];
  assign exp_z0 = exp_head[EXP_Z0_LSB+:DEPTH_W];
  assign exp_dzdx = exp_head[EXP_DZDX_LSB+:DEPTH_W];
  assign exp_dzdy = exp_head[EXP_DZDY_LSB+:DEPTH_W];
  assign exp_rate = exp_head[EXP_RATE_LSB+:2];
  assign exp_helper = exp_head[EXP_HELPER_LSB+:4];
  assign exp_discard = exp_head[EXP_DISCARD_LSB+:4];
  assign exp_tag = exp_head[EXP_TAG_LSB+:TAG_W];
  assign exp_addr = exp_head[EXP_ADDR_LSB+:ADDR_W];
  assign {return_tag, return_depth} = return_head;

  // clear helper and discarded pixels, keep the footprint
  assign coarse_live = ~(exp_helper | exp_discard);

  for (genvar p = 0; p < LANES; p++) begin : g_join_lane
    localparam logic [3:0] LANE = 4'(p);

    logic footprint;

    assign footprint = (exp_rate[0] | !LANE[1]) & (exp_rate[1] | !LANE[3]);
    assign join_mask[p] = head_coverage[p] & footprint & coarse_live[coarse_pixel(LANE, exp_rate)];
  end

  // Form the column bases z0 + x*dzdx and the row offsets y*dzdy here, so
  // that each lane in S2 adds only two terms before saturating.
  assign exp_dzdx_wide = {{(SUM_W-DEPTH_W){exp_dzdx[DEPTH_W-1]}}, exp_dzdx};
  assign exp_dzdy_wide = {{(SUM_W-DEPTH_W){exp_dzdy[DEPTH_W-1]}}, exp_dzdy};
  assign exp_column[0] = {{(SUM_W-DEPTH_W){1'b0}}, exp_z0};
  assign exp_column[1] = exp_column[0] + exp_dzdx_wide;
  assign exp_column[2] = exp_column[0] + (exp_dzdx_wide << 1);
  assign exp_column[3] = exp_column[0] + exp_dzdx_wide + (exp_dzdx_wide << 1);
  assign exp_row[1] = exp_dzdy_wide;
  assign exp_row[2] = exp_dzdy_wide << 1;
  assign exp_row[3] = exp_dzdy_wide + (exp_dzdy_wide << 1);

  // register S1
  logic s1_valid;
  logic s1_clk;
  logic [COLOR_W-1:0] s1_color;
  logic [3:0][SUM_W-1:0] s1_column;
  logic [3:1][SUM_W-1:0] s1_row;
  logic [LANES-1:0] s1_mask;
  logic [1:0] s1_rate;
  logic [ADDR_W-1:0] s1_addr;
  logic [TAG_W-1:0] s1_tag;
  logic [2:0] s1_func;
  logic s1_depth_write;
  logic [1:0] s1_hash;
  logic [DEPTH_BUS_W-1:0] s1_stored;

  vrs_clock_gate u_s1_gate (
    .clk        (root_clk),
    .enable     (joining | reset),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_color <= exp_color;
    s1_column <= exp_column;
    s1_row <= exp_row;
    s1_mask <= join_mask;
    s1_rate <= exp_rate;
    s1_addr <= exp_addr;
    s1_tag <= exp_tag;
    s1_func <= cfg_depth_func;
    s1_depth_write <= cfg_depth_write;
    s1_hash <= cfg_hash_select;
    s1_stored <= return_depth;
  end

  // compute depth lanes in S2
  logic s2_valid;
  logic s2_clk;
  logic [COLOR_W-1:0] s2_color;
  logic [LANES-1:0] s2_mask;
  logic [1:0] s2_rate;
  logic [ADDR_W-1:0] s2_addr;
  logic [TAG_W-1:0] s2_tag;
  logic [2:0] s2_func;
  logic s2_depth_write;
  logic [1:0] s2_hash;
  logic [DEPTH_BUS_W-1:0] s2_stored;
  logic [DEPTH_BUS_W-1:0] s2_depth;
  logic [LANES-1:0] s2_pass;

  vrs_clock_gate u_s2_gate (
    .clk        (root_clk),
    .enable     (s1_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [SUM_W-1:0] row;

    if (p / 4 == 0) begin : g_first_row
      assign row = '0;
    end else begin : g_other_row
      assign row = s1_row[p/4];
    end

    vrs_tile_depth_lane u_lane (
      .clk   (s2_clk),
      .column(s1_column[p%4]),
      .row   (row),
      .stored(s2_stored[DEPTH_W*p+:DEPTH_W]),
      .func  (s2_func),
      .depth (s2_depth[DEPTH_W*p+:DEPTH_W]),
      .pass  (s2_pass[p])
    );
  end

  always_ff @(posedge s2_clk) begin
    s2_color <= s1_color;
    s2_mask <= s1_mask;
    s2_rate <= s1_rate;
    s2_addr <= s1_addr;
    s2_tag <= s1_tag;
    s2_func <= s1_func;
    s2_depth_write <= s1_depth_write;
    s2_hash <= s1_hash;
    s2_stored <= s1_stored;
  end

  // advance valids and set sticky errors
  always_ff @(posedge root_clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      sts_error <= '0;
    end else begin
      s1_valid <= joining;
      s2_valid <= s1_valid;
      if (joining & (return_tag != exp_tag)) begin
        sts_error[ERR_TAG_MISMATCH] <= 1'b1;
      end
      if (joining & (exp_tag >= TAG_W'(SLOTS))) begin
        sts_error[ERR_TAG_RANGE] <= 1'b1;
      end
      if (slot_error) begin
        sts_error[ERR_SLOT_RANGE] <= 1'b1;
      end
    end
  end

  // form final mask, depth write and colors in S3
  logic [LANES-1:0] final_mask;
  logic [LANES-1:0] write_mask;
  logic [DEPTH_BUS_W-1:0] write_depth;
  logic [FINE_COLOR_W-1:0] fine_color;
  logic final_empty;
  logic output_push;

  assign final_mask = s2_mask & s2_pass;
  assign write_mask = s2_depth_write ? final_mask : '0;
  assign final_empty = final_mask == '0;
  assign output_push = s2_valid & !final_empty;
  assign output_free_late = s2_valid & final_empty;

  for (genvar p = 0; p < LANES; p++) begin : g_expand
    localparam logic [3:0] LANE = 4'(p);

    assign write_depth[DEPTH_W*p+:DEPTH_W] = write_mask[p] ? s2_depth[DEPTH_W*p+:DEPTH_W]
                                                           : s2_stored[DEPTH_W*p+:DEPTH_W];
    assign fine_color[32*p+:32] = s2_color[32*coarse_pixel(LANE, s2_rate)+:32];
  end

  // queue output words
  logic output_head_valid;
  logic [OUTPUT_ENTRY_W-1:0] output_head;
  logic [1:0] head_hash;
  logic [TAG_W-1:0] head_tag;
  logic [ADDR_W-1:0] head_addr;
  logic [1:0] head_rate;
  logic [LANES-1:0] head_mask;
  logic [FINE_COLOR_W-1:0] head_color;

  vrs_tile_queue #(
    .DEPTH(OQ_DEPTH),
    .WIDTH(OUTPUT_ENTRY_W)
  ) u_output_queue (
    .clk        (root_clk),
    .reset      (reset),
    .test_enable(scan_en),
    .write      (s2_valid),
    .push       (output_push),
    .push_data  ({s2_hash, s2_tag, s2_addr, s2_rate, final_mask, fine_color}),
    .pop        (output_free),
    .head_valid (output_head_valid),
    .head_data  (output_head)
  );

  assign {head_hash, head_tag, head_addr, head_rate, head_mask, head_color} = output_head;

  vrs_tile_output_register u_output_register (
    .clk        (root_clk),
    .reset      (reset),
    .test_enable(scan_en),
    .head_valid (output_head_valid),
    .head_color (head_color),
    .head_mask  (head_mask),
    .head_rate  (head_rate),
    .head_addr  (head_addr),
    .head_tag   (head_tag),
    .head_hash  (head_hash),
    .head_pop   (output_free),
    .rt_ready   (rt_ready),
    .rt_valid   (rt_valid),
    .rt_data    (rt_data)
  );

  // queue depth writes
  assign depth_write_pop = dpw_valid & dpw_ready;

  vrs_tile_queue #(
    .DEPTH(WRITE_QUEUE_DEPTH),
    .WIDTH(WRITE_ENTRY_W)
  ) u_depth_write_queue (
    .clk        (root_clk),
    .reset      (reset),
    .test_enable(scan_en),
    .write      (s2_valid),
    .push       (s2_valid),
    .push_data  ({s2_tag, write_mask, write_depth}),
    .pop        (depth_write_pop),
    .head_valid (dpw_valid),
    .head_data  ({dpw_tag, dpw_mask, dpw_depth})
  );

  // report status and wake root gate
  assign busy = exp_head_valid | return_head_valid | mask_write_pending | s1_valid | s2_valid
              | output_head_valid | dpw_valid | rt_valid;
  assign sts_busy = busy;

  vrs_tile_wake u_wake (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_en),
    .activity   (exp_valid | msk_valid | dpr_valid | busy),
    .root_clk   (root_clk)
  );

endmodule

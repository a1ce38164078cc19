// Spine input buffer

module vrs_spine_input_buffer
  import vrs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       rt_valid,
  output logic                       rt_ready,
  input  logic [WORD_W-1:0]          rt_data,
  input  logic                       dequeue,
  output logic                       push,
  output logic [2:0]                 push_bank,
  output logic                       head_valid,
  output logic [WORD_SOURCE_LSB-1:0] head_data
);

  localparam int PAYLOAD_W = WORD_SOURCE_LSB;

  logic head_free;
  logic skid_load;
  logic skid_valid;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_enable;
  logic skid_enable;
  logic [PAYLOAD_W-1:0] skid_data;
  logic head_clk;
  logic skid_clk;
  logic unused_source;

  // hash on entry
  vrs_spine_bank_hash u_bank_hash (
    .addr(rt_data[WORD_ADDR_LSB +: ADDR_W]),
    .fold(rt_data[WORD_SOURCE_LSB +: 2]),
    .bank(push_bank)
  );

  assign unused_source = rt_data[WORD_W-1];

  // entry control
  assign push = rt_valid & rt_ready;
  assign head_free = ~head_valid | dequeue;
  assign skid_load = push & (skid_valid | ~head_free);
  assign head_valid_next = ~head_free | skid_valid | push;
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rt_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      rt_ready <= ~(head_valid_next & skid_valid_next);
    end
  end

  // early gate enables
  // Open each gate whenever a word could move in, and let the grant pick load
  // or hold at the registers' inputs. The grant arrives after the gates above
  // these entries have fired.
  assign head_enable = skid_valid | push;
  assign skid_enable = push & head_valid;

  // head entry
  vrs_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : rt_data[PAYLOAD_W-1:0];
    end
  end

  // skid entry
  vrs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_valid | ~head_free) begin
      skid_data <= rt_data[PAYLOAD_W-1:0];
    end
  end

endmodule

// Spine bank queue

module vrs_spine_bank_queue
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic [TILES-1:0]                       grant_q,
  input  logic [WORD_W-1:0]                      write_data,
  output logic                                   bank_valid,
  input  logic                                   bank_ready,
  output logic [WORD_W-1:0]                      bank_data,
  output logic                                   pop_q,
  output logic [2:0]                             pop_source_q
);

  localparam int DEPTH = 4;

  logic write;
  logic pop;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [DEPTH-1:0] entry_clk;
  logic [WORD_W-1:0] entry [DEPTH];

  // The arbiter's credits keep a write from ever reaching a full queue.
  assign write = |grant_q;
  assign pop = bank_valid & bank_ready;

  // queue pointers
  always_comb begin
    count_next = count;
    if (write && !pop) begin
      count_next = count + 3'd1;
    end else if (!write && pop) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      bank_valid <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count_next;
      bank_valid <= count_next != 3'd0;
      pop_q <= pop;
    end
  end

  // register the popped word's tile
  // Read only with pop_q, so it needs no reset.
  always_ff @(posedge clk) begin
    pop_source_q <= bank_data[WORD_SOURCE_LSB +: 3];
  end

  // queue entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    vrs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write & write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[slot])
    );

    logic [WORD_W-1:0] data;

    always_ff @(posedge entry_clk[slot]) begin
      data <= write_data;
    end

    assign entry[slot] = data;
  end

  // head select
  always_comb begin
    bank_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot[slot]) begin
        bank_data = bank_data | entry[slot];
      end
    end
  end

endmodule

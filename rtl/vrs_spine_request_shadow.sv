// Spine request shadow

module vrs_spine_request_shadow
  import vrs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [2:0]       push_bank,
  input  logic [1:0]       push_fold,
  input  logic             dequeue,
  input  logic [BANKS-1:0] retire,
  output logic [BANKS-1:0] request
);

  logic [BANKS-1:0] push_request;
  logic [BANKS-1:0] head_request;
  logic [BANKS-1:0] skid_request;
  logic [1:0] head_fold;
  logic [1:0] skid_fold;
  logic [1:0] last_fold;
  logic [1:0] head_fold_next;
  logic [1:0] last_fold_next;
  logic [5:0] in_flight;
  logic [BANKS-1:0] retire_q;
  logic [3:0] retired;
  logic fold_hold;
  logic skid_valid;
  logic head_free;
  logic skid_load;

  // decode the pushed word's bank
  assign push_request = push ? (BANKS'(1) << push_bank) : '0;

  // follow the input buffer's head and skid entries
  // These flops repeat the input buffer's occupancy as one-hot requests, and
  // are placed beside the arbiters. Request, grant and this dequeue then stay
  // local, and only the grant crosses the band to the input buffer.
  assign skid_valid = |skid_request;
  assign head_free = ~(|head_request) | dequeue;
  assign skid_load = push & (skid_valid | ~head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_request <= '0;
      skid_request <= '0;
    end else begin
      if (head_free) begin
        head_request <= skid_valid ? skid_request : push_request;
      end
      if (skid_load) begin
        skid_request <= push_request;
      end else if (head_free) begin
        skid_request <= '0;
      end
    end
  end

  // follow each entry's fold
  assign head_fold_next = head_free ? (skid_valid ? skid_fold : push_fold) : head_fold;
  assign last_fold_next = dequeue ? head_fold : last_fold;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_fold <= 2'd0;
      skid_fold <= 2'd0;
      last_fold <= 2'd0;
    end else begin
      head_fold <= head_fold_next;
      if (skid_load) begin
        skid_fold <= push_fold;
      end
      last_fold <= last_fold_next;
    end
  end

  // count words between grant and bank port
  // Retire comes from the bank queues' registered pops at the east end and
  // is registered again here, so the long wire from the strip ends in a flop
  // and the adder stays local. A word then leaves the count two cycles after
  // its bank port takes it. The count is never low, so the hold below never
  // ends early.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_q <= '0;
    end else begin
      retire_q <= retire;
    end
  end

  always_comb begin
    retired = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      retired = retired + 4'(retire_q[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 6'(dequeue) - 6'(retired);
    end
  end

  // hold a head of another fold until the tile's earlier words have left
  // A new fold can send a fine quad to another bank, where it could overtake
  // the tile's older word for the same fine quad. The hold is registered to
  // keep it off the request-to-grant path.
  always_ff @(posedge clk) begin
    if (reset) begin
      fold_hold <= 1'b0;
    end else begin
      fold_hold <= (head_fold_next != last_fold_next) & (dequeue | (in_flight != 6'(retired)));
    end
  end

  assign request = fold_hold ? '0 : head_request;

endmodule

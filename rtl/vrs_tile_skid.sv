// Tile input skid registers

module vrs_tile_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic enable,
  input  logic owed,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0] fill_next
);

  logic push;
  logic write_index;
  logic read_index;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [WIDTH-1:0] entry [2];

  assign push = in_valid & in_ready;
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_index];
  assign fill_next = count_next;

  // count entries
  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 2'd1;
    end
    if (pop & !push) begin
      count_next = count - 2'd1;
    end
  end

  // advance pointers and register ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      count <= count_next;
      in_ready <= (enable | owed) & (count_next != 2'd2);
    end
  end

  // hold entries behind their own gates
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] data;

    assign load = (push & (write_index == 1'(i))) | reset;

    vrs_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

endmodule

// Two-entry partition buffer in a gather stage

module qlg_gather_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             read
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;

  // Store a beat without a ready, because the partition sends only on credits
  always_ff @(posedge clk) begin
    if (write && !write_pointer) begin
      entry_data[0] <= write_data;
    end
    if (write && write_pointer) begin
      entry_data[1] <= write_data;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

  always_comb begin
    entry_valid_next = entry_valid;
    if (read) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (write) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ read;
    end
  end

endmodule

// Bank write ports

module qlg_writeback (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fixed_valid,
  input  logic             fixed_row,
  input  logic [7:0]       fixed_register,
  input  logic [63:0]      fixed_data,

  input  logic             deriv_valid,
  input  logic [7:0]       deriv_register,
  input  logic [63:0]      deriv_top,
  input  logic [63:0]      deriv_bottom,

  output logic [3:0]       write_enable,
  output logic [3:0][6:0]  write_address,
  output logic [3:0][63:0] write_data,

  output logic             retire_fixed,
  output logic             retire_deriv,
  output logic             busy
);

  logic [1:0]  fixed_bank;
  logic [6:0]  fixed_address;
  logic [1:0]  deriv_bank_top;
  logic [1:0]  deriv_bank_bottom;
  logic        defer_top;
  logic        defer_bottom;
  logic        deferred_valid;
  logic [1:0]  deferred_bank;
  logic [6:0]  deferred_address;
  logic [63:0] deferred_data;

  assign fixed_bank = fixed_register[1:0] + {1'b0, fixed_row};
  assign fixed_address = {fixed_register[7:2], fixed_row};
  assign deriv_bank_top = deriv_register[1:0];
  assign deriv_bank_bottom = deriv_register[1:0] + 2'd1;

  // Let a fixed-latency row win its bank and defer the DERIV row by one edge
  assign defer_top = deriv_valid & fixed_valid & (fixed_bank == deriv_bank_top);
  assign defer_bottom = deriv_valid & fixed_valid & (fixed_bank == deriv_bank_bottom);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= defer_top | defer_bottom;
    end
  end

  always_ff @(posedge clk) begin
    if (defer_top) begin
      deferred_bank <= deriv_bank_top;
      deferred_address <= {deriv_register[7:2], 1'b0};
      deferred_data <= deriv_top;
    end else if (defer_bottom) begin
      deferred_bank <= deriv_bank_bottom;
      deferred_address <= {deriv_register[7:2], 1'b1};
      deferred_data <= deriv_bottom;
    end
  end

  // Load the write-port register of each bank
  logic [3:0] take_fixed;
  logic [3:0] take_top;
  logic [3:0] take_bottom;
  logic [3:0] take_deferred;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      take_fixed[bank] = fixed_valid & (fixed_bank == 2'(bank));
      take_top[bank] = deriv_valid & ~defer_top & (deriv_bank_top == 2'(bank));
      take_bottom[bank] = deriv_valid & ~defer_bottom & (deriv_bank_bottom == 2'(bank));
      take_deferred[bank] = deferred_valid & (deferred_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= take_fixed | take_top | take_bottom | take_deferred;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (take_fixed[bank]) begin
        write_address[bank] <= fixed_address;
        write_data[bank] <= fixed_data;
      end else if (take_top[bank]) begin
        write_address[bank] <= {deriv_register[7:2], 1'b0};
        write_data[bank] <= deriv_top;
      end else if (take_bottom[bank]) begin
        write_address[bank] <= {deriv_register[7:2], 1'b1};
        write_data[bank] <= deriv_bottom;
      end else if (take_deferred[bank]) begin
        write_address[bank] <= deferred_address;
        write_data[bank] <= deferred_data;
      end
    end
  end

  // Count an operation once its last row has a write port
  assign retire_fixed = fixed_valid & fixed_row;
  assign retire_deriv = (deriv_valid & ~defer_top & ~defer_bottom) | deferred_valid;
  assign busy = (|write_enable) | deferred_valid;

endmodule

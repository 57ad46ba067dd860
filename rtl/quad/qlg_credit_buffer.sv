// Credit-controlled output buffer

module qlg_credit_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2,
  parameter int CREDITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reserve,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             credit_in,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  localparam int USED_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [USED_WIDTH-1:0]   used;
  logic [DEPTH-1:0]        valid;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic                    pop;
  logic [DEPTH-1:0]        kept;
  logic [DEPTH-1:0]        load;
  logic [DEPTH-1:0]        valid_next;
  logic                    send;

  // Register the credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_in;
    end
  end

  // Drive the port from entry 0, which leaves at the end of its valid cycle
  assign pop = out_valid;
  assign kept = pop ? (valid >> 1) : valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        load[i] = push & ~kept[i];
      end else begin
        load[i] = push & ~kept[i] & kept[i-1];
      end
    end
  end

  assign valid_next = kept | load;
  assign send = valid_next[0] & (credits != '0);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry[i] <= push_data;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry[i] <= push_data;
        end else if (pop && valid[i+1]) begin
          entry[i] <= entry[i+1];
        end
      end
    end
  end

  // Count reserved or held entries and the credits held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      used <= '0;
      credits <= CREDIT_WIDTH'(CREDITS);
      out_valid <= 1'b0;
    end else begin
      valid <= valid_next;
      used <= used + USED_WIDTH'(reserve) - USED_WIDTH'(pop);
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(send);
      out_valid <= send;
    end
  end

  assign space = used < USED_WIDTH'(DEPTH);
  assign out_data = entry[0];
  assign busy = used != '0;

endmodule

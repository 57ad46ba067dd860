// AHB-Lite register slave

module qlg_ahb_slave #(
  parameter int NUM_QUADS = 8
) (
  input  logic        fab_clk,
  input  logic        fab_reset_n,
  input  logic        core_reset_seen,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request_start,
  output logic [1:0]  request_command,
  output logic [7:0]  request_data,
  input  logic        request_idle,
  input  logic        request_done,
  input  logic        request_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h514C_4701;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_FORCE_ON = 10'd1;
  localparam logic [9:0] INDEX_HOLDOFF = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;
  localparam logic [9:0] INDEX_RETIRED = 10'd4;

  localparam logic [1:0] COMMAND_FORCE_ON = 2'd0;
  localparam logic [1:0] COMMAND_HOLDOFF = 2'd1;
  localparam logic [1:0] COMMAND_STATUS = 2'd2;
  localparam logic [1:0] COMMAND_RETIRED = 2'd3;

  localparam logic [1:0] RESEND_NONE = 2'd0;
  localparam logic [1:0] RESEND_FORCE_ON = 2'd1;
  localparam logic [1:0] RESEND_HOLDOFF = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    CORE_WAIT,
    CORE_ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t               state;
  state_t               state_next;
  logic [1:0]           access_command;
  logic [1:0]           access_command_next;
  logic [7:0]           access_data;
  logic [NUM_QUADS-1:0] force_on_copy;
  logic [7:0]           holdoff_copy;
  logic [7:0]           force_on_word;
  logic [1:0]           resend_step;
  logic                 resend_active;
  logic                 resend_start;
  logic                 access_start;
  logic                 accept;
  logic                 word_access;
  logic [9:0]           index;
  logic                 load_read;
  logic [31:0]          read_value;
  logic                 commit_write;

  assign force_on_word = 8'(force_on_copy);

  // Decode the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign index = ahb_haddr[11:2];

  // Resend the control registers first after a core reset, then serve core-side accesses
  assign resend_start = (resend_step != RESEND_NONE) && !resend_active && !core_reset_seen && request_idle;
  assign access_start = (state == CORE_WAIT) && (resend_step == RESEND_NONE) && !core_reset_seen && request_idle;

  assign request_start = resend_start || access_start;

  always_comb begin
    if (resend_start) begin
      if (resend_step == RESEND_FORCE_ON) begin
        request_command = COMMAND_FORCE_ON;
        request_data = force_on_word;
      end else begin
        request_command = COMMAND_HOLDOFF;
        request_data = holdoff_copy;
      end
    end else begin
      request_command = access_command;
      request_data = access_data;
    end
  end

  // Select the next state
  always_comb begin
    state_next = state;
    access_command_next = access_command;
    load_read = 1'b0;
    read_value = response_data;
    commit_write = 1'b0;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (accept) begin
          if (!word_access) begin
            state_next = ERROR_FIRST;
          end else if (ahb_hwrite) begin
            if (index == INDEX_FORCE_ON || index == INDEX_HOLDOFF) begin
              state_next = core_reset_seen ? ERROR_FIRST : WRITE_DATA;
              access_command_next = (index == INDEX_FORCE_ON) ? COMMAND_FORCE_ON : COMMAND_HOLDOFF;
            end else begin
              state_next = ERROR_FIRST;
            end
          end else begin
            case (index)
              INDEX_ID: begin
                load_read = 1'b1;
                read_value = ID_VALUE;
              end
              INDEX_FORCE_ON: begin
                load_read = 1'b1;
                read_value = {24'd0, force_on_word};
              end
              INDEX_HOLDOFF: begin
                load_read = 1'b1;
                read_value = {24'd0, holdoff_copy};
              end
              INDEX_STATUS, INDEX_RETIRED: begin
                state_next = core_reset_seen ? ERROR_FIRST : CORE_WAIT;
                access_command_next = (index == INDEX_STATUS) ? COMMAND_STATUS : COMMAND_RETIRED;
              end
              default: begin
                state_next = ERROR_FIRST;
              end
            endcase
          end
        end
      end
      WRITE_DATA: begin
        state_next = core_reset_seen ? ERROR_FIRST : CORE_WAIT;
      end
      CORE_WAIT: begin
        if (core_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (access_start) begin
          state_next = CORE_ACCESS;
        end
      end
      CORE_ACCESS: begin
        if (request_error) begin
          state_next = ERROR_FIRST;
        end else if (request_done) begin
          state_next = IDLE;
          load_read = access_command[1];
          commit_write = !access_command[1];
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Register the state and the response
  // hreadyout stays low through the reset, so the interconnect holds the next address phase.
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (load_read) begin
      ahb_hrdata <= read_value;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      access_command <= COMMAND_FORCE_ON;
    end else begin
      access_command <= access_command_next;
    end
  end

  // Drop FORCE_ON bits of partitions that are not built
  always_ff @(posedge fab_clk) begin
    if (state == WRITE_DATA && access_command == COMMAND_FORCE_ON) begin
      access_data <= 8'(ahb_hwdata[NUM_QUADS-1:0]);
    end else if (state == WRITE_DATA) begin
      access_data <= ahb_hwdata[7:0];
    end
  end

  // Update the fabric copies when the core has taken the write
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      force_on_copy <= '0;
      holdoff_copy <= 8'd0;
    end else if (commit_write) begin
      if (access_command == COMMAND_FORCE_ON) begin
        force_on_copy <= access_data[NUM_QUADS-1:0];
      end else begin
        holdoff_copy <= access_data;
      end
    end
  end

  // Track the resend after a core reset
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      resend_step <= RESEND_NONE;
      resend_active <= 1'b0;
    end else if (core_reset_seen) begin
      resend_step <= RESEND_FORCE_ON;
      resend_active <= 1'b0;
    end else if (resend_start) begin
      resend_active <= 1'b1;
    end else if (resend_active && request_done) begin
      resend_step <= (resend_step == RESEND_FORCE_ON) ? RESEND_HOLDOFF : RESEND_NONE;
      resend_active <= 1'b0;
    end
  end

endmodule

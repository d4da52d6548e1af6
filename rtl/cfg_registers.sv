// =============================================================================
// cfg_registers.sv
// Window, budget and control registers
// =============================================================================

module cfg_registers (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_port_n,

  input  logic           request,
  input  logic           write,
  input  logic [2:0]     address,
  input  logic [4:0]     write_data,
  output logic           ack,
  output logic [15:0]    read_data,

  output logic [4:0]     window,
  output logic [16:2]    window_mask,
  output logic           window_update,
  output logic [3:0][4:0] budget,
  output logic           split_enable
);

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------

  localparam logic [4:0] W_RESET = 5'd13;
  localparam logic [4:0] B_RESET = 5'd7;

  localparam logic [2:0] ADDR_WINDOW  = 3'd0;
  localparam logic [2:0] ADDR_CONTROL = 3'd5;

  logic        request_synced;
  logic        perform;
  logic        write_window;
  logic [4:0]  window_value;
  logic [16:2] window_value_mask;
  logic [16:2] window_reset_mask;
  logic [4:0]  budget_value;
  logic [15:0] read_value;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  sync_cell u_sync_request (
    .clk   (clk),
    .rst_n (rst_port_n),
    .d     (request),
    .q     (request_synced)
  );

  // No access is performed during a core reset. A request still high when the
  // core reset ends is performed then, against the reset values.
  assign perform = request_synced & !ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end else if (!request_synced) begin
      ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  always_comb begin
    if (write_data == 5'd0) begin
      window_value = 5'd1;
    end else if (write_data > 5'd16) begin
      window_value = 5'd16;
    end else begin
      window_value = write_data;
    end
  end

  // Bit k of the mask is set when k <= W. It is kept beside W so that no
  // compare with W is left in the scoreboard's grant cycle.
  always_comb begin
    for (int k = 2; k <= 16; k++) begin
      window_value_mask[k] = 5'(k) <= window_value;
      window_reset_mask[k] = 5'(k) <= W_RESET;
    end
  end

  assign budget_value = (write_data == 5'd0) ? 5'd1 : write_data;
  assign write_window = perform & write & (address == ADDR_WINDOW);

  // A window change is also reported after a reset, so that the scoreboard
  // counts its window afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window        <= W_RESET;
      window_mask   <= window_reset_mask;
      window_update <= 1'b1;
      budget        <= {4{B_RESET}};
      split_enable  <= 1'b1;
    end else begin
      window_update <= write_window;
      if (write_window) begin
        window      <= window_value;
        window_mask <= window_value_mask;
      end
      for (int b = 0; b < 4; b++) begin
        if (perform && write && address == 3'(b + 1)) begin
          budget[b] <= budget_value;
        end
      end
      if (perform && write && address == ADDR_CONTROL) begin
        split_enable <= write_data[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      3'd0:    read_value = {11'd0, window};
      3'd1:    read_value = {11'd0, budget[0]};
      3'd2:    read_value = {11'd0, budget[1]};
      3'd3:    read_value = {11'd0, budget[2]};
      3'd4:    read_value = {11'd0, budget[3]};
      3'd5:    read_value = {15'd0, split_enable};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform && !write) begin
      read_data <= read_value;
    end
  end

endmodule

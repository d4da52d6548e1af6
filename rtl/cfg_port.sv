// =============================================================================
// cfg_port.sv
// Register port, configuration clock side
// =============================================================================

module cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  output logic        request,
  output logic        write,
  output logic [2:0]  address,
  output logic [4:0]  write_data,
  input  logic        core_ack,
  input  logic [15:0] core_rdata
);

  logic ack_synced;
  logic taken_write;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Loaded with the request and held while it is high, so the core side takes
  // them as qualified data even when a requester reset drops the fields with
  // the request. Data bits above 4 belong to no register.
  always_ff @(posedge clk) begin
    if (!request) begin
      write      <= cfg_write;
      address    <= cfg_addr;
      write_data <= cfg_wdata[4:0];
    end
  end

  // Kind of the last request taken, kept until the next one, because an
  // acknowledge can still rise after a port reset abandoned the request
  always_ff @(posedge clk) begin
    if (request) begin
      taken_write <= write;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  sync_cell u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_synced;
    end
  end

  // Loaded exactly when cfg_ack rises for a read, because the core side may
  // have performed a read that a port reset then abandoned
  always_ff @(posedge clk) begin
    if (rst_n && ack_synced && !cfg_ack && !taken_write) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule

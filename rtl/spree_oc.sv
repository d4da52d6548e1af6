// =============================================================================
// spree_oc.sv
// Register file and operand collector partition
// =============================================================================

module spree_oc #(
  parameter int COLLECTORS = 5
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [3:0]   issue_warp,
  input  logic [7:0]   issue_mask,
  input  logic [2:0]   issue_src_valid,
  input  logic [5:0]   issue_src_bank,
  input  logic [8:0]   issue_src_index,
  input  logic         issue_dst_valid,
  input  logic         issue_dst_alu,
  input  logic [1:0]   issue_dst_bank,
  input  logic [2:0]   issue_dst_index,
  input  logic [31:0]  issue_ctrl,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [3:0]   dispatch_warp,
  output logic [7:0]   dispatch_mask,
  output logic         dispatch_dst_valid,
  output logic         dispatch_dst_alu,
  output logic [1:0]   dispatch_dst_bank,
  output logic [2:0]   dispatch_dst_index,
  output logic [31:0]  dispatch_ctrl,
  output logic [255:0] dispatch_src0_data,
  output logic [255:0] dispatch_src1_data,
  output logic [255:0] dispatch_src2_data,

  input  logic         alu_wb_valid,
  input  logic [3:0]   alu_wb_warp,
  input  logic [1:0]   alu_wb_bank,
  input  logic [2:0]   alu_wb_index,
  input  logic [7:0]   alu_wb_mask,
  input  logic [255:0] alu_wb_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [3:0]   load_warp,
  input  logic [1:0]   load_bank,
  input  logic [2:0]   load_index,
  input  logic [7:0]   load_mask,
  input  logic [255:0] load_data,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [15:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic                                     core_rst_n;
  logic                                     cfg_rst_n;
  logic                                     port_rst_n;

  // Register port
  logic                                     port_request;
  logic                                     port_write;
  logic [2:0]                               port_address;
  logic [4:0]                               port_write_data;
  logic                                     port_ack;
  logic [15:0]                              port_read_data;
  logic [4:0]                               window;
  logic [16:2]                              window_mask;
  logic                                     window_update;
  logic [3:0][4:0]                          budget;
  logic                                     split_enable;

  // Issue buffer head
  logic                                     head_pop;
  logic                                     head_valid;
  logic [3:0]                               head_warp;
  logic [7:0]                               head_mask;
  logic [2:0]                               head_src_valid;
  logic [2:0][1:0]                          head_src_bank;
  logic [2:0][2:0]                          head_src_index;
  logic                                     head_dst_valid;
  logic                                     head_dst_alu;
  logic [1:0]                               head_dst_bank;
  logic [2:0]                               head_dst_index;
  logic [31:0]                              head_ctrl;
  logic [2:0]                               head_same;
  logic [3:0]                               check_warp;
  logic [2:0]                               check_src_valid;
  logic [2:0][1:0]                          check_src_bank;
  logic [2:0][2:0]                          check_src_index;

  // ALU bus register
  logic                                     bus_valid;
  logic [3:0]                               bus_warp;
  logic [1:0]                               bus_bank;
  logic [2:0]                               bus_index;
  logic [6:0]                               bus_addr;
  logic [7:0]                               bus_mask;
  logic [255:0]                             bus_data;
  logic [1:0]                               bus_older_loads;
  logic                                     bus_check_valid;
  logic [7:0]                               bus_check_mask;
  logic [1:0]                               bus_check_bank;
  logic [6:0]                               bus_check_addr;
  logic                                     bus_arrival_valid;
  logic [1:0]                               bus_arrival_bank;
  logic [6:0]                               bus_arrival_addr;
  logic [1:0]                               bus_pending_bank;
  logic [6:0]                               bus_pending_addr;

  // Load buffer
  logic                                     lb_valid;
  logic [1:0]                               lb_live;
  logic                                     lb_fresh_valid;
  logic [1:0]                               lb_fresh_bank;
  logic [6:0]                               lb_fresh_addr;
  logic [1:0][1:0]                          lb_bank;
  logic [1:0][6:0]                          lb_addr;
  logic [7:0]                               lb_head_mask;
  logic                                     lb_head_full;
  logic [255:0]                             lb_head_data;
  logic                                     lb_head_ready;
  logic                                     lb_head_starved;
  logic                                     lb_head_alone;
  logic [7:0]                               lb_check_mask;
  logic [1:0]                               lb_check_bank;
  logic [6:0]                               lb_check_addr;
  logic [3:0]                               lb_done;

  // Banks
  logic [3:0][COLLECTORS-1:0][2:0]          read_taken;
  logic [3:0]                               read_done;
  logic [3:0]                               wq_done;
  logic [3:0][6:0]                          wq_done_addr;
  logic [3:0][3:0]                          wq_valid;
  logic [3:0][3:0]                          wq_live;
  logic [3:0][3:0][6:0]                     wq_addr;
  logic [3:0]                               fill_valid;
  logic [3:0][COLLECTORS-1:0]               fill_collector;
  logic [3:0][2:0]                          fill_share;
  logic [3:0][255:0]                        fill_data;

  // Writes pending in the next cycle
  logic [18:0]                              next_pending;
  logic [18:0][8:0]                         next_register;

  // Grant
  logic                                     allocate;
  logic [COLLECTORS-1:0]                    grant_collector;
  logic [COLLECTORS-1:0]                    next_collector;
  logic [2:0]                               grant_request;
  logic [2:0]                               grant_hit_alu;
  logic [2:0]                               grant_hit_load;
  logic [2:0]                               grant_blocked;
  logic [2:0][2:0]                          grant_share;

  // Collectors
  logic [COLLECTORS-1:0]                    collector_busy;
  logic [COLLECTORS-1:0]                    collector_complete;
  logic [COLLECTORS-1:0]                    collector_take;
  logic [COLLECTORS-1:0][COLLECTORS-1:0]    collector_older;
  logic [COLLECTORS-1:0][3:0]               collector_warp;
  logic [COLLECTORS-1:0][3:0]               collector_read_warp;
  logic [COLLECTORS-1:0][7:0]               collector_mask;
  logic [COLLECTORS-1:0]                    collector_dst_valid;
  logic [COLLECTORS-1:0]                    collector_dst_alu;
  logic [COLLECTORS-1:0][1:0]               collector_dst_bank;
  logic [COLLECTORS-1:0][2:0]               collector_dst_index;
  logic [COLLECTORS-1:0][31:0]              collector_ctrl;
  logic [COLLECTORS-1:0][2:0]               slot_used;
  logic [COLLECTORS-1:0][2:0]               slot_request;
  logic [COLLECTORS-1:0][2:0]               slot_blocked;
  logic [COLLECTORS-1:0][2:0]               slot_arrived;
  logic [COLLECTORS-1:0][2:0][1:0]          slot_read_bank;
  logic [COLLECTORS-1:0][2:0][2:0]          slot_read_index;
  logic [COLLECTORS-1:0][2:0][2:0]          slot_share;
  logic [COLLECTORS-1:0][2:0][255:0]        slot_data;
  logic [COLLECTORS-1:0][2:0]               slot_write;
  logic [COLLECTORS-1:0][2:0][255:0]        slot_wdata;
  logic [COLLECTORS-1:0][2:0]               slot_read_taken;

  // Scan chains are stitched in layout
  assign scan_out = 9'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (cfg_rst_n)
  );

  // The core side of the register port handshake follows the port reset, not
  // the core reset, so that a core reset never repeats or loses a transfer.
  reset_sync u_reset_cfg_core (
    .clk       (clk_core),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (port_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (port_request),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .core_ack   (port_ack),
    .core_rdata (port_read_data)
  );

  cfg_registers u_cfg_registers (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_port_n    (port_rst_n),
    .request       (port_request),
    .write         (port_write),
    .address       (port_address),
    .write_data    (port_write_data),
    .ack           (port_ack),
    .read_data     (port_read_data),
    .window        (window),
    .window_mask   (window_mask),
    .window_update (window_update),
    .budget        (budget),
    .split_enable  (split_enable)
  );

  // ---------------------------------------------------------------------------
  // Port buffers
  // ---------------------------------------------------------------------------

  issue_buffer u_issue_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_warp      (issue_warp),
    .issue_mask      (issue_mask),
    .issue_src_valid (issue_src_valid),
    .issue_src_bank  (issue_src_bank),
    .issue_src_index (issue_src_index),
    .issue_dst_valid (issue_dst_valid),
    .issue_dst_alu   (issue_dst_alu),
    .issue_dst_bank  (issue_dst_bank),
    .issue_dst_index (issue_dst_index),
    .issue_ctrl      (issue_ctrl),
    .pop             (head_pop),
    .head_valid      (head_valid),
    .head_warp       (head_warp),
    .head_mask       (head_mask),
    .head_src_valid  (head_src_valid),
    .head_src_bank   (head_src_bank),
    .head_src_index  (head_src_index),
    .head_dst_valid  (head_dst_valid),
    .head_dst_alu    (head_dst_alu),
    .head_dst_bank   (head_dst_bank),
    .head_dst_index  (head_dst_index),
    .head_ctrl       (head_ctrl),
    .head_same       (head_same),
    .check_warp      (check_warp),
    .check_src_valid (check_src_valid),
    .check_src_bank  (check_src_bank),
    .check_src_index (check_src_index)
  );

  alu_wb_register u_alu_wb (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alu_wb_valid (alu_wb_valid),
    .alu_wb_warp  (alu_wb_warp),
    .alu_wb_bank  (alu_wb_bank),
    .alu_wb_index (alu_wb_index),
    .alu_wb_mask  (alu_wb_mask),
    .alu_wb_data  (alu_wb_data),
    .bus_valid    (bus_valid),
    .bus_warp     (bus_warp),
    .bus_bank     (bus_bank),
    .bus_index    (bus_index),
    .bus_mask     (bus_mask),
    .bus_data     (bus_data),
    .check_valid  (bus_check_valid),
    .check_mask   (bus_check_mask),
    .check_bank   (bus_check_bank),
    .check_addr   (bus_check_addr),
    .arrival_valid (bus_arrival_valid),
    .arrival_bank  (bus_arrival_bank),
    .arrival_addr  (bus_arrival_addr),
    .pending_bank  (bus_pending_bank),
    .pending_addr  (bus_pending_addr)
  );

  assign bus_addr = {bus_warp, bus_index};

  load_buffer u_load_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .window          (window),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_warp       (load_warp),
    .load_bank       (load_bank),
    .load_index      (load_index),
    .load_mask       (load_mask),
    .load_data       (load_data),
    .bus_bank        (bus_bank),
    .bus_addr        (bus_addr),
    .bus_check_valid (bus_check_valid),
    .bus_check_bank  (bus_check_bank),
    .bus_check_addr  (bus_check_addr),
    .bus_older_loads (bus_older_loads),
    .wq_valid        (wq_valid),
    .wq_addr         (wq_addr),
    .wq_done         (wq_done),
    .wq_done_addr    (wq_done_addr),
    .other_pending   (next_pending[16:0]),
    .other_register  (next_register[16:0]),
    .fresh_valid     (lb_fresh_valid),
    .fresh_bank      (lb_fresh_bank),
    .fresh_addr      (lb_fresh_addr),
    .head_done       (|lb_done),
    .head_valid      (lb_valid),
    .entry_live      (lb_live),
    .entry_bank      (lb_bank),
    .entry_addr      (lb_addr),
    .head_mask       (lb_head_mask),
    .head_full       (lb_head_full),
    .head_data       (lb_head_data),
    .head_ready      (lb_head_ready),
    .head_starved    (lb_head_starved),
    .head_alone      (lb_head_alone),
    .check_mask      (lb_check_mask),
    .check_bank      (lb_check_bank),
    .check_addr      (lb_check_addr)
  );

  // ---------------------------------------------------------------------------
  // Writes pending in the next cycle
  // ---------------------------------------------------------------------------

  // Queue entries that stay, the ALU bus register (pushed into its queue) and
  // the load buffer entries that stay, in that order. Registers are named
  // {bank, warp, index}. The writes accepted at the ports in this cycle are
  // left out, so that the ports stay plain captures, and the collectors
  // compare them in their first cycle inside.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        next_pending[4*b + e]  = wq_live[b][e];
        next_register[4*b + e] = {2'(b), wq_addr[b][e]};
      end
    end
    next_pending[16]  = bus_valid;
    next_register[16] = {bus_pending_bank, bus_pending_addr};
    for (int e = 0; e < 2; e++) begin
      next_pending[17 + e]  = lb_live[e];
      next_register[17 + e] = {lb_bank[e], lb_addr[e]};
    end
  end

  // ---------------------------------------------------------------------------
  // Budget check and grant
  // ---------------------------------------------------------------------------

  budget_scoreboard #(
    .COLLECTORS (COLLECTORS)
  ) u_scoreboard (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_warp       (head_warp),
    .head_mask       (head_mask),
    .head_src_bank   (head_src_bank),
    .head_src_index  (head_src_index),
    .head_dst_valid  (head_dst_valid),
    .head_dst_alu    (head_dst_alu),
    .head_dst_bank   (head_dst_bank),
    .head_same       (head_same),
    .check_warp      (check_warp),
    .check_src_valid (check_src_valid),
    .check_src_bank  (check_src_bank),
    .check_src_index (check_src_index),
    .pop             (head_pop),
    .bus_valid       (bus_check_valid),
    .bus_mask        (bus_check_mask),
    .bus_bank        (bus_check_bank),
    .bus_addr        (bus_check_addr),
    .load_valid      (lb_valid),
    .load_mask       (lb_check_mask),
    .load_alone      (lb_head_alone),
    .load_bank       (lb_check_bank),
    .load_addr       (lb_check_addr),
    .next_pending    (next_pending),
    .next_register   (next_register),
    .window          (window),
    .window_mask     (window_mask),
    .window_update   (window_update),
    .budget          (budget),
    .split_enable    (split_enable),
    .read_done       (read_done),
    .credit_return   (wq_done),
    .busy            (collector_busy),
    .take            (collector_take),
    .allocate        (allocate),
    .grant_collector (grant_collector),
    .next_collector  (next_collector),
    .slot_request    (grant_request),
    .slot_hit_alu    (grant_hit_alu),
    .slot_hit_load   (grant_hit_load),
    .slot_blocked    (grant_blocked),
    .slot_share      (grant_share)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  bank_arbiter #(
    .COLLECTORS (COLLECTORS),
    .BANK       (0)
  ) u_bank0 (
    .clk             (clk_core),
    .clk_sram        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_bank        (bus_bank),
    .bus_addr        (bus_addr),
    .bus_mask        (bus_mask),
    .bus_data        (bus_data),
    .bus_older_loads (bus_older_loads),
    .lb_head_valid   (lb_valid),
    .lb_head_bank    (lb_bank[0]),
    .lb_head_addr    (lb_addr[0]),
    .lb_head_mask    (lb_head_mask),
    .lb_head_full    (lb_head_full),
    .lb_head_data    (lb_head_data),
    .lb_head_ready   (lb_head_ready),
    .lb_head_starved (lb_head_starved),
    .lb_done         (lb_done[0]),
    .slot_request    (slot_request),
    .slot_blocked    (slot_blocked),
    .slot_arrived    (slot_arrived),
    .slot_bank       (slot_read_bank),
    .slot_index      (slot_read_index),
    .slot_share      (slot_share),
    .collector_warp  (collector_read_warp),
    .collector_older (collector_older),
    .read_taken      (read_taken[0]),
    .read_done       (read_done[0]),
    .wq_done         (wq_done[0]),
    .wq_done_addr    (wq_done_addr[0]),
    .wq_valid        (wq_valid[0]),
    .wq_live         (wq_live[0]),
    .wq_addr         (wq_addr[0]),
    .fill_valid      (fill_valid[0]),
    .fill_collector  (fill_collector[0]),
    .fill_share      (fill_share[0]),
    .fill_data       (fill_data[0])
  );

  bank_arbiter #(
    .COLLECTORS (COLLECTORS),
    .BANK       (1)
  ) u_bank1 (
    .clk             (clk_core),
    .clk_sram        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_bank        (bus_bank),
    .bus_addr        (bus_addr),
    .bus_mask        (bus_mask),
    .bus_data        (bus_data),
    .bus_older_loads (bus_older_loads),
    .lb_head_valid   (lb_valid),
    .lb_head_bank    (lb_bank[0]),
    .lb_head_addr    (lb_addr[0]),
    .lb_head_mask    (lb_head_mask),
    .lb_head_full    (lb_head_full),
    .lb_head_data    (lb_head_data),
    .lb_head_ready   (lb_head_ready),
    .lb_head_starved (lb_head_starved),
    .lb_done         (lb_done[1]),
    .slot_request    (slot_request),
    .slot_blocked    (slot_blocked),
    .slot_arrived    (slot_arrived),
    .slot_bank       (slot_read_bank),
    .slot_index      (slot_read_index),
    .slot_share      (slot_share),
    .collector_warp  (collector_read_warp),
    .collector_older (collector_older),
    .read_taken      (read_taken[1]),
    .read_done       (read_done[1]),
    .wq_done         (wq_done[1]),
    .wq_done_addr    (wq_done_addr[1]),
    .wq_valid        (wq_valid[1]),
    .wq_live         (wq_live[1]),
    .wq_addr         (wq_addr[1]),
    .fill_valid      (fill_valid[1]),
    .fill_collector  (fill_collector[1]),
    .fill_share      (fill_share[1]),
    .fill_data       (fill_data[1])
  );

  bank_arbiter #(
    .COLLECTORS (COLLECTORS),
    .BANK       (2)
  ) u_bank2 (
    .clk             (clk_core),
    .clk_sram        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_bank        (bus_bank),
    .bus_addr        (bus_addr),
    .bus_mask        (bus_mask),
    .bus_data        (bus_data),
    .bus_older_loads (bus_older_loads),
    .lb_head_valid   (lb_valid),
    .lb_head_bank    (lb_bank[0]),
    .lb_head_addr    (lb_addr[0]),
    .lb_head_mask    (lb_head_mask),
    .lb_head_full    (lb_head_full),
    .lb_head_data    (lb_head_data),
    .lb_head_ready   (lb_head_ready),
    .lb_head_starved (lb_head_starved),
    .lb_done         (lb_done[2]),
    .slot_request    (slot_request),
    .slot_blocked    (slot_blocked),
    .slot_arrived    (slot_arrived),
    .slot_bank       (slot_read_bank),
    .slot_index      (slot_read_index),
    .slot_share      (slot_share),
    .collector_warp  (collector_read_warp),
    .collector_older (collector_older),
    .read_taken      (read_taken[2]),
    .read_done       (read_done[2]),
    .wq_done         (wq_done[2]),
    .wq_done_addr    (wq_done_addr[2]),
    .wq_valid        (wq_valid[2]),
    .wq_live         (wq_live[2]),
    .wq_addr         (wq_addr[2]),
    .fill_valid      (fill_valid[2]),
    .fill_collector  (fill_collector[2]),
    .fill_share      (fill_share[2]),
    .fill_data       (fill_data[2])
  );

  bank_arbiter #(
    .COLLECTORS (COLLECTORS),
    .BANK       (3)
  ) u_bank3 (
    .clk             (clk_core),
    .clk_sram        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_bank        (bus_bank),
    .bus_addr        (bus_addr),
    .bus_mask        (bus_mask),
    .bus_data        (bus_data),
    .bus_older_loads (bus_older_loads),
    .lb_head_valid   (lb_valid),
    .lb_head_bank    (lb_bank[0]),
    .lb_head_addr    (lb_addr[0]),
    .lb_head_mask    (lb_head_mask),
    .lb_head_full    (lb_head_full),
    .lb_head_data    (lb_head_data),
    .lb_head_ready   (lb_head_ready),
    .lb_head_starved (lb_head_starved),
    .lb_done         (lb_done[3]),
    .slot_request    (slot_request),
    .slot_blocked    (slot_blocked),
    .slot_arrived    (slot_arrived),
    .slot_bank       (slot_read_bank),
    .slot_index      (slot_read_index),
    .slot_share      (slot_share),
    .collector_warp  (collector_read_warp),
    .collector_older (collector_older),
    .read_taken      (read_taken[3]),
    .read_done       (read_done[3]),
    .wq_done         (wq_done[3]),
    .wq_done_addr    (wq_done_addr[3]),
    .wq_valid        (wq_valid[3]),
    .wq_live         (wq_live[3]),
    .wq_addr         (wq_addr[3]),
    .fill_valid      (fill_valid[3]),
    .fill_collector  (fill_collector[3]),
    .fill_share      (fill_share[3]),
    .fill_data       (fill_data[3])
  );

  // ---------------------------------------------------------------------------
  // Crossbar and collectors
  // ---------------------------------------------------------------------------

  operand_crossbar #(
    .COLLECTORS (COLLECTORS)
  ) u_crossbar (
    .fill_valid     (fill_valid),
    .fill_collector (fill_collector),
    .fill_share     (fill_share),
    .bank_data      (fill_data),
    .next_collector (next_collector),
    .hit_alu        (grant_hit_alu),
    .hit_load       (grant_hit_load),
    .alu_data       (bus_data),
    .load_data      (lb_head_data),
    .slot_write     (slot_write),
    .slot_wdata     (slot_wdata)
  );

  assign slot_read_taken = read_taken[0] | read_taken[1] | read_taken[2] | read_taken[3];

  for (genvar i = 0; i < COLLECTORS; i++) begin : g_collector
    operand_collector #(
      .COLLECTORS (COLLECTORS),
      .INDEX      (i)
    ) u_collector (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .allocate      (allocate & grant_collector[i]),
      .fields_enable (next_collector[i]),
      .busy_all      (collector_busy),
      .take_all      (collector_take),
      .new_warp      (head_warp),
      .new_mask      (head_mask),
      .new_dst_valid (head_dst_valid),
      .new_dst_alu   (head_dst_alu),
      .new_dst_bank  (head_dst_bank),
      .new_dst_index (head_dst_index),
      .new_ctrl      (head_ctrl),
      .new_used      (head_src_valid),
      .new_bank      (head_src_bank),
      .new_index     (head_src_index),
      .new_share     (grant_share),
      .new_bypass    (grant_hit_alu | grant_hit_load),
      .new_blocked   (grant_blocked),
      .next_pending  (next_pending),
      .next_register (next_register),
      .bus_arrival   (bus_arrival_valid),
      .bus_register  ({bus_arrival_bank, bus_arrival_addr}),
      .load_arrival  (lb_fresh_valid),
      .load_register ({lb_fresh_bank, lb_fresh_addr}),
      .request_set   (grant_request & {3{grant_collector[i]}}),
      .read_taken    (slot_read_taken[i]),
      .slot_write    (slot_write[i]),
      .slot_wdata    (slot_wdata[i]),
      .take          (collector_take[i]),
      .busy          (collector_busy[i]),
      .complete      (collector_complete[i]),
      .older         (collector_older[i]),
      .warp          (collector_warp[i]),
      .mask          (collector_mask[i]),
      .dst_valid     (collector_dst_valid[i]),
      .dst_alu       (collector_dst_alu[i]),
      .dst_bank      (collector_dst_bank[i]),
      .dst_index     (collector_dst_index[i]),
      .ctrl          (collector_ctrl[i]),
      .used          (slot_used[i]),
      .request       (slot_request[i]),
      .blocked       (slot_blocked[i]),
      .arrived       (slot_arrived[i]),
      .read_warp     (collector_read_warp[i]),
      .read_bank     (slot_read_bank[i]),
      .read_index    (slot_read_index[i]),
      .share         (slot_share[i]),
      .data          (slot_data[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  dispatch_stage #(
    .COLLECTORS (COLLECTORS)
  ) u_dispatch (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .complete           (collector_complete),
    .older              (collector_older),
    .warp               (collector_warp),
    .mask               (collector_mask),
    .dst_valid          (collector_dst_valid),
    .dst_alu            (collector_dst_alu),
    .dst_bank           (collector_dst_bank),
    .dst_index          (collector_dst_index),
    .ctrl               (collector_ctrl),
    .used               (slot_used),
    .data               (slot_data),
    .take               (collector_take),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_warp      (dispatch_warp),
    .dispatch_mask      (dispatch_mask),
    .dispatch_dst_valid (dispatch_dst_valid),
    .dispatch_dst_alu   (dispatch_dst_alu),
    .dispatch_dst_bank  (dispatch_dst_bank),
    .dispatch_dst_index (dispatch_dst_index),
    .dispatch_ctrl      (dispatch_ctrl),
    .dispatch_src0_data (dispatch_src0_data),
    .dispatch_src1_data (dispatch_src1_data),
    .dispatch_src2_data (dispatch_src2_data)
  );

endmodule

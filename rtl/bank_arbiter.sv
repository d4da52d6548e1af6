// =============================================================================
// bank_arbiter.sv
// One register bank, its write queue and its arbiter
// =============================================================================

module bank_arbiter #(
  parameter int COLLECTORS = 5,
  parameter int BANK       = 0
) (
  input  logic                                clk,
  input  logic                                clk_sram,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                bus_valid,
  input  logic [1:0]                          bus_bank,
  input  logic [6:0]                          bus_addr,
  input  logic [7:0]                          bus_mask,
  input  logic [255:0]                        bus_data,
  input  logic [1:0]                          bus_older_loads,

  input  logic                                lb_head_valid,
  input  logic [1:0]                          lb_head_bank,
  input  logic [6:0]                          lb_head_addr,
  input  logic [7:0]                          lb_head_mask,
  input  logic                                lb_head_full,
  input  logic [255:0]                        lb_head_data,
  input  logic                                lb_head_ready,
  input  logic                                lb_head_starved,
  output logic                                lb_done,

  input  logic [COLLECTORS-1:0][2:0]          slot_request,
  input  logic [COLLECTORS-1:0][2:0]          slot_blocked,
  input  logic [COLLECTORS-1:0][2:0]          slot_arrived,
  input  logic [COLLECTORS-1:0][2:0][1:0]     slot_bank,
  input  logic [COLLECTORS-1:0][2:0][2:0]     slot_index,
  input  logic [COLLECTORS-1:0][2:0][2:0]     slot_share,
  input  logic [COLLECTORS-1:0][3:0]          collector_warp,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] collector_older,
  output logic [COLLECTORS-1:0][2:0]          read_taken,
  output logic                                read_done,

  output logic                                wq_done,
  output logic [6:0]                          wq_done_addr,
  output logic [3:0]                          wq_valid,
  output logic [3:0]                          wq_live,
  output logic [3:0][6:0]                     wq_addr,

  output logic                                fill_valid,
  output logic [COLLECTORS-1:0]               fill_collector,
  output logic [2:0]                          fill_share,
  output logic [255:0]                        fill_data
);

  // Write queue
  logic                               push;
  logic [1:0]                         head_ptr;
  logic [1:0]                         tail_ptr;
  logic [3:0][1:0]                    wq_wait;
  logic [3:0][7:0]                    wq_mask;
  logic [3:0]                         wq_full;
  logic [3:0]                         wq_zero;
  logic [3:0][255:0]                  wq_data;
  logic [3:0]                         entry_clk;
  logic [3:0]                         entry_load_done;
  logic [6:0]                         head_addr;
  logic [7:0]                         head_mask;
  logic                               head_full;
  logic                               head_zero;
  logic [255:0]                       head_data;

  // Arbitration
  logic                               head_free;
  logic                               head_held;
  logic                               wq_write;
  logic                               wq_retire;
  logic                               wq_rmw;
  logic                               lb_here;
  logic                               bus_here;
  logic                               lb_go;
  logic                               pick_wq;
  logic                               pick_lb;
  logic                               pick_read;
  logic                               access;
  logic                               write;
  logic                               rmw_start;
  logic                               use_lb_addr;
  logic [6:0]                         address;
  logic                               rmw1_valid;
  logic                               rmw1_load;
  logic                               rmw2_valid;
  logic                               rmw2_load;

  // Operand reads
  logic [COLLECTORS-1:0][2:0]         candidate;
  logic [COLLECTORS-1:0]              has_candidate;
  logic [COLLECTORS-1:0]              winner;
  logic [COLLECTORS-1:0][2:0]         pick;
  logic [COLLECTORS-1:0][2:0]         waiting;
  logic                               read_any;
  logic                               read_waiting;
  logic [6:0]                         read_addr;
  logic [2:0]                         read_share;

  // Macros and bank output
  logic                               source_load;
  logic [255:0]                       source_data;
  logic [7:0]                         lane_new;
  logic [255:0]                       write_data;
  logic [255:0]                       read_lo;
  logic [255:0]                       read_hi;
  logic                               read_valid;
  logic                               read_high;
  logic                               read_fill;
  logic [COLLECTORS-1:0]              read_collector;
  logic [2:0]                         read_fill_share;
  logic                               output_clk;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  assign push = bus_here;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [6:0]   addr_value;
    logic [7:0]   mask_value;
    logic         full_value;
    logic         zero_value;
    logic [255:0] data_value;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push & (tail_ptr == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      addr_value <= bus_addr;
      mask_value <= bus_mask;
      full_value <= &bus_mask;
      zero_value <= bus_mask == 8'd0;
      data_value <= bus_data;
    end

    assign wq_addr[e] = addr_value;
    assign wq_mask[e] = mask_value;
    assign wq_full[e] = full_value;
    assign wq_zero[e] = zero_value;
    assign wq_data[e] = data_value;
  end

  assign head_addr = wq_addr[head_ptr];
  assign head_mask = wq_mask[head_ptr];
  assign head_full = wq_full[head_ptr];
  assign head_zero = wq_zero[head_ptr];
  assign head_data = wq_data[head_ptr];

  // An entry waits for the loads to its register that were returned before it
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_load_done[e] = (wq_addr[e] == lb_head_addr) & (wq_wait[e] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 2'd0;
      tail_ptr <= 2'd0;
      wq_valid <= 4'd0;
      wq_wait  <= '0;
    end else begin
      if (wq_done) begin
        head_ptr <= head_ptr + 2'd1;
      end
      if (push) begin
        tail_ptr <= tail_ptr + 2'd1;
      end
      for (int e = 0; e < 4; e++) begin
        if (push && tail_ptr == 2'(e)) begin
          wq_valid[e] <= 1'b1;
          wq_wait[e]  <= bus_older_loads;
        end else begin
          if (wq_done && head_ptr == 2'(e)) begin
            wq_valid[e] <= 1'b0;
          end
          if (lb_done) begin
            wq_wait[e] <= wq_wait[e] - {1'b0, entry_load_done[e]};
          end
        end
      end
    end
  end

  assign wq_live      = wq_valid & ~({3'd0, wq_done} << head_ptr);
  assign wq_done_addr = head_addr;

  // ---------------------------------------------------------------------------
  // Write queue head and load buffer head
  // ---------------------------------------------------------------------------

  // A zero-mask write is retired without a bank access. A partial write or
  // load starts its read-merge-write only when none is in flight.
  assign head_free = wq_valid[head_ptr] & (wq_wait[head_ptr] == 2'd0);
  assign head_held = wq_valid[head_ptr] & (wq_wait[head_ptr] != 2'd0);
  assign wq_write  = head_free & head_full;
  assign wq_retire = head_free & head_zero;
  assign wq_rmw    = head_free & !head_full & !head_zero & !rmw1_valid;

  assign lb_here = lb_head_valid & (lb_head_bank == 2'(BANK)) & lb_head_ready;
  assign lb_go   = lb_here & (lb_head_full | !rmw1_valid);

  // ---------------------------------------------------------------------------
  // Operand reads
  // ---------------------------------------------------------------------------

  // A read waits while any write to its register is pending, as flagged by
  // its collector: the writes inside a cycle ahead, and the two writes that
  // entered at the ports in the last cycle by a compare now. Rule 5 below
  // looks at the reads before that compare, which keeps the compare off the
  // load buffer's and the write queue's control. If only those two writes hold
  // every read back, the bank stays idle for that cycle.
  assign bus_here = bus_valid & (bus_bank == 2'(BANK));

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < 3; s++) begin
        waiting[c][s]   = slot_request[c][s] & (slot_bank[c][s] == 2'(BANK)) & !slot_blocked[c][s];
        candidate[c][s] = waiting[c][s] & !slot_arrived[c][s];
      end
      has_candidate[c] = |candidate[c];
    end
  end

  // Oldest collector first, lowest slot first
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      winner[c]  = has_candidate[c] & !(|(collector_older[c] & has_candidate));
      pick[c][0] = winner[c] & candidate[c][0];
      pick[c][1] = winner[c] & candidate[c][1] & !candidate[c][0];
      pick[c][2] = winner[c] & candidate[c][2] & !candidate[c][1] & !candidate[c][0];
    end
  end

  always_comb begin
    read_addr  = 7'd0;
    read_share = 3'd0;
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < 3; s++) begin
        read_addr  = read_addr  | ({7{pick[c][s]}} & {collector_warp[c], slot_index[c][s]});
        read_share = read_share | ({3{pick[c][s]}} & slot_share[c][s]);
      end
    end
  end

  assign read_any     = |has_candidate;
  assign read_waiting = |waiting;

  // ---------------------------------------------------------------------------
  // Priority
  // ---------------------------------------------------------------------------

  // 1. merged write of the read-merge-write started two cycles before
  // 2. write queue head, or the older load that holds it back
  // 3. load buffer head that has waited the window
  // 4. operand reads
  // 5. load buffer head
  assign pick_wq   = !rmw2_valid & (wq_write | wq_rmw);
  assign pick_lb   = !rmw2_valid & !(wq_write | wq_rmw) & lb_go & (head_held | lb_head_starved | !read_waiting);
  assign pick_read = !rmw2_valid & !(wq_write | wq_rmw) & !(lb_go & (head_held | lb_head_starved)) & read_any;

  assign access    = rmw2_valid | pick_wq | pick_lb | pick_read;
  assign write     = rmw2_valid | (pick_wq & wq_write) | (pick_lb & lb_head_full);
  assign rmw_start = (pick_wq & wq_rmw) | (pick_lb & !lb_head_full);

  assign use_lb_addr = rmw2_valid ? rmw2_load : pick_lb;

  always_comb begin
    if (pick_read) begin
      address = read_addr;
    end else if (use_lb_addr) begin
      address = lb_head_addr;
    end else begin
      address = head_addr;
    end
  end

  assign wq_done   = (rmw2_valid & !rmw2_load) | (pick_wq & wq_write) | wq_retire;
  assign lb_done   = (rmw2_valid & rmw2_load) | (pick_lb & lb_head_full);
  assign read_done = pick_read;

  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      read_taken[c] = pick[c] & {3{pick_read}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw1_valid <= 1'b0;
      rmw1_load  <= 1'b0;
      rmw2_valid <= 1'b0;
      rmw2_load  <= 1'b0;
    end else begin
      rmw1_valid <= rmw_start;
      rmw1_load  <= pick_lb & !lb_head_full;
      rmw2_valid <= rmw1_valid;
      rmw2_load  <= rmw1_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  // Selected from registered state only: a full write from the queue head
  // always wins over the load buffer head.
  assign source_load = rmw2_valid ? rmw2_load : !wq_write;
  assign source_data = source_load ? lb_head_data : head_data;

  always_comb begin
    if (!rmw2_valid) begin
      lane_new = 8'hFF;
    end else if (rmw2_load) begin
      lane_new = lb_head_mask;
    end else begin
      lane_new = head_mask;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_data[32*k +: 32] = lane_new[k] ? source_data[32*k +: 32] : fill_data[32*k +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  rf_sram u_sram_lo (
    .clk_macro  (clk_sram),
    .enable     (access & !address[6]),
    .write      (write),
    .address    (address[5:0]),
    .write_data (write_data),
    .read_data  (read_lo)
  );

  rf_sram u_sram_hi (
    .clk_macro  (clk_sram),
    .enable     (access & address[6]),
    .write      (write),
    .address    (address[5:0]),
    .write_data (write_data),
    .read_data  (read_hi)
  );

  // ---------------------------------------------------------------------------
  // Bank output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fill  <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_valid <= access & !write;
      read_fill  <= pick_read;
      fill_valid <= read_fill;
    end
  end

  always_ff @(posedge clk) begin
    read_high       <= address[6];
    read_collector  <= winner;
    read_fill_share <= read_share;
    fill_collector  <= read_collector;
    fill_share      <= read_fill_share;
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fill_data <= read_high ? read_hi : read_lo;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Armed by a reset, because the state before it is arbitrary. Scan shift
  // loads every register, so the checks stand down from it to the next reset.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !scan_en) begin
      assert (!(push && wq_valid[tail_ptr]));
      assert (!(wq_done && !wq_valid[head_ptr]));
      assert (!(rmw_start && (rmw1_valid || rmw2_valid)));
      assert (32'(rmw2_valid) + 32'(pick_wq) + 32'(pick_lb) + 32'(pick_read) <= 1);
      assert ((pick & (pick - 1'b1)) == '0);
      assert (!(lb_done && !(lb_head_valid && lb_head_bank == 2'(BANK))));
    end
  end

endmodule

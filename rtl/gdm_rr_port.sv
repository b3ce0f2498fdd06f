// ============================================================================
// gdm_rr_port.sv : access scheduler of the four resident-row macros
// ============================================================================

module gdm_rr_port (
  input  logic                ck_core,
  input  logic                rst_core_n,
  input  logic                scan_en,

  // checked column command
  input  logic                check_valid,
  input  logic                check_read,
  input  logic                check_masked,
  input  logic                check_ready,
  input  logic [3:0]          check_bank,
  input  logic [5:0]          check_column,

  // commits from staging
  input  logic                commit_issue,
  input  logic                commit_upcoming,
  input  logic [1:0]          commit_upcoming_group,
  input  logic                commit_arrive,
  input  logic [5:0]          commit_index,
  input  logic [255:0]        stage_data,
  input  logic [3:0]          stage_bank,
  input  logic [5:0]          stage_column,
  output logic                commit_space,
  output logic                commit_done,
  output logic [5:0]          commit_done_index,

  // a fold source's issued commit, looked up in the cycle before the merge
  input  logic                chase_valid,
  input  logic [5:0]          chase_index,
  output logic                chase_found,
  output logic [255:0]        chase_data,

  // resident-row words captured at the boundary
  output logic [3:0][255:0]   row_capture,

  output logic [31:0]         rr_addr,
  output logic [3:0]          rr_ce,
  output logic [3:0]          rr_we,
  output logic [3:0]          rr_ld_sel,
  output logic [255:0]        rr_wdata,
  input  logic [1023:0]       rr_rdata,

  input  logic                ld_req,
  input  logic                ld_write,
  input  logic [3:0]          ld_bank,
  input  logic [5:0]          ld_col,
  output logic                ld_grant
);

  localparam int QUEUE  = 4;
  localparam int CREDIT = 4;

  // Every access is chosen two cycles before its slot and set up in the
  // registers in between, so that the choice and the wide data select sit
  // in different cycles.

  // --------------------------------------------------------------------------
  // Read slots
  // --------------------------------------------------------------------------

  // A ready RD or WRM reads its row word at a fixed slot, four cycles after
  // the check. A WRM merges its bytes over that word.
  logic [6:4]      read;
  logic [6:4][3:0] read_bank;
  logic [6:4][5:0] read_column;
  logic [3:0]      read_next;
  logic [3:0]      read_slot;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      read <= '0;
    end else begin
      read <= {read[5:4], check_valid && (check_read || check_masked) && check_ready};
    end
  end

  always_ff @(posedge ck_core) begin
    read_bank   <= {read_bank[5:4], check_bank};
    read_column <= {read_column[5:4], check_column};
  end

  assign read_next = read[5] ? 4'd1 << read_bank[5][3:2] : 4'd0;
  assign read_slot = read[6] ? 4'd1 << read_bank[6][3:2] : 4'd0;

  // --------------------------------------------------------------------------
  // Load and unload request
  // --------------------------------------------------------------------------

  // The request is registered at the boundary and granted two cycles on, so
  // it still shows a granted access for four cycles after the choice (up to
  // the cycle after the grant at the port), and is ignored for as long.
  logic       load_request;
  logic       load_write;
  logic [3:0] load_bank;
  logic [5:0] load_column;
  logic [4:1] granted;
  logic [3:0] load_next;
  logic [3:0] load_slot;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      load_request <= 1'b0;
    end else begin
      load_request <= ld_req;
    end
  end

  always_ff @(posedge ck_core) begin
    load_write  <= ld_write;
    load_bank   <= ld_bank;
    load_column <= ld_col;
  end

  logic [3:0] load_want;

  assign load_want = (load_request && granted == 4'd0) ? 4'd1 << load_bank[3:2] : 4'd0;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      load_slot <= '0;
      granted   <= '0;
    end else begin
      load_slot <= load_next;
      granted   <= {granted[3:1], load_next != 4'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Commit queue
  // --------------------------------------------------------------------------

  // Entries hold full words. The oldest commit whose macro is free goes
  // first, which keeps the order of commits to any one macro and lets
  // another macro use the write bus while one is busy. The commit that
  // arrives next may be chosen before it arrives and then bypasses the
  // queue.
  logic [QUEUE-1:0]            entry_valid;
  logic [QUEUE-1:0][QUEUE-1:0] entry_older;
  logic [QUEUE-1:0][3:0]       entry_group;
  logic [QUEUE-1:0][255:0]     entry_data;
  logic [QUEUE-1:0][7:0]       entry_address;
  logic [QUEUE-1:0][5:0]       entry_index;

  logic [3:0]       busy_next;
  logic [QUEUE-1:0] sending;
  logic             send_upcoming;
  logic             send;
  logic [QUEUE-1:0] eligible;
  logic [QUEUE-1:0] chosen;
  logic             enqueue;
  logic [QUEUE-1:0] place;
  logic             choose_arrival;
  logic             choose_upcoming;
  logic             choose;
  logic [3:0]       commit_next;

  // A load or unload never holds a commit back. It takes the cycles that
  // reads and commits leave, because at one write a cycle a cycle lost on
  // the shared write bus is never made up.
  assign busy_next = read_next;

  // Candidates by age: queue entries, the commit arriving now (which takes a
  // place at the end of this cycle), then the commit arriving next.
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      eligible[i] = entry_valid[i] && !sending[i] && (entry_group[i] & busy_next) == 4'd0;
    end
    for (int i = 0; i < QUEUE; i++) begin
      chosen[i] = eligible[i] && (eligible & entry_older[i]) == '0;
    end
  end

  assign enqueue         = commit_arrive && !send_upcoming;
  assign choose_arrival  = enqueue && !busy_next[stage_bank[3:2]] && eligible == '0;
  assign choose_upcoming = commit_upcoming && !busy_next[commit_upcoming_group] && eligible == '0 && !choose_arrival;
  assign choose          = eligible != '0 || (enqueue && !busy_next[stage_bank[3:2]]) || (commit_upcoming && !busy_next[commit_upcoming_group]);

  // macro of the chosen commit
  always_comb begin
    commit_next = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (chosen[i]) begin
        commit_next = commit_next | entry_group[i];
      end
    end
    if (choose_arrival) begin
      commit_next = commit_next | (4'd1 << stage_bank[3:2]);
    end
    if (choose_upcoming) begin
      commit_next = commit_next | (4'd1 << commit_upcoming_group);
    end
  end

  assign load_next = load_want & ~read_next & ~commit_next;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      sending       <= '0;
      send_upcoming <= 1'b0;
      send          <= 1'b0;
    end else begin
      sending       <= chosen | (choose_arrival ? place : '0);
      send_upcoming <= choose_upcoming;
      send          <= choose;
    end
  end

  // The entry being sent is read in this cycle and may take the arrival at
  // its end.
  always_comb begin
    place = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (!entry_valid[i] || sending[i]) begin
        place    = '0;
        place[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (enqueue && place[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (sending[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Bit j of entry_older[i] is set when entry j is older than entry i.
  always_ff @(posedge ck_core) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (enqueue && place[i]) begin
        entry_older[i] <= entry_valid & ~sending;
      end else begin
        entry_older[i] <= entry_older[i] & ~sending;
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic         entry_clock;
    logic [3:0]   group;
    logic [255:0] data;
    logic [7:0]   address;
    logic [5:0]   index;

    gdm_clock_gate u_entry_gate (
      .clk         (ck_core),
      .enable      (enqueue && place[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      group   <= 4'd1 << stage_bank[3:2];
      data    <= stage_data;
      address <= {stage_bank[1:0], stage_column};
      index   <= commit_index;
    end

    assign entry_group[i]   = group;
    assign entry_data[i]    = data;
    assign entry_address[i] = address;
    assign entry_index[i]   = index;
  end

  // Commits issued and not yet chosen. The credit is returned at the
  // choice. Three cover the issue-to-choice delay at one commit a cycle, and
  // the fourth rides over a commit that waits for its macro. An issue is
  // counted a cycle late, from a register, and added back for the check.
  logic       issued;
  logic [2:0] outstanding;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      issued      <= 1'b0;
      outstanding <= '0;
    end else begin
      issued      <= commit_issue;
      outstanding <= outstanding + 3'(issued) - 3'(choose);
    end
  end

  assign commit_space = outstanding + 3'(issued) < 3'(CREDIT);

  // --------------------------------------------------------------------------
  // Commit send
  // --------------------------------------------------------------------------

  logic [255:0] write_data;
  logic [7:0]   write_address;
  logic [1:0]   write_group;
  logic [5:0]   write_index;

  always_comb begin
    write_data    = stage_data;
    write_address = {stage_bank[1:0], stage_column};
    write_group   = stage_bank[3:2];
    write_index   = commit_index;
    for (int i = 0; i < QUEUE; i++) begin
      if (sending[i]) begin
        write_data    = entry_data[i];
        write_address = entry_address[i];
        write_index   = entry_index[i];
        for (int g = 0; g < 4; g++) begin
          if (entry_group[i][g]) begin
            write_group = 2'(g);
          end
        end
      end
    end
  end

  logic [3:0] write_slot;

  assign write_slot = send ? 4'd1 << write_group : 4'd0;

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------

  logic [3:0] access_read;

  // The load select leaves a cycle ahead of the macro write, so that the top
  // can register it beside each macro pair. ld_write is the value that
  // load_write takes at the same edge.
  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      rr_ce       <= '0;
      rr_we       <= '0;
      rr_ld_sel   <= '0;
      ld_grant    <= 1'b0;
      access_read <= '0;
    end else begin
      rr_ce       <= read_slot | load_slot | write_slot;
      rr_we       <= write_slot | (load_write ? load_slot : 4'd0);
      rr_ld_sel   <= ld_write ? load_next : 4'd0;
      ld_grant    <= load_slot != 4'd0;
      access_read <= read_slot;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_address
    always_ff @(posedge ck_core) begin
      if (!rst_core_n) begin
        rr_addr[8 * g +: 8] <= '0;
      end else if (read_slot[g]) begin
        rr_addr[8 * g +: 8] <= {read_bank[6][1:0], read_column[6]};
      end else if (load_slot[g]) begin
        rr_addr[8 * g +: 8] <= {load_bank[1:0], load_column};
      end else if (write_slot[g]) begin
        rr_addr[8 * g +: 8] <= write_address;
      end
    end
  end

  logic wdata_clock;

  gdm_clock_gate u_wdata_gate (
    .clk         (ck_core),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    rr_wdata <= write_data;
  end

  // --------------------------------------------------------------------------
  // Commit completion
  // --------------------------------------------------------------------------

  // The write is sampled at the end of the cycle after the send, and the
  // entry stays visible in staging for one cycle more.
  logic       written;
  logic [5:0] written_index;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      written     <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      written     <= send;
      commit_done <= written;
    end
  end

  always_ff @(posedge ck_core) begin
    written_index     <= write_index;
    commit_done_index <= written_index;
  end

  // --------------------------------------------------------------------------
  // Chased commit
  // --------------------------------------------------------------------------

  // A WRM whose fold source's commit is already issued takes the source's
  // word from that commit. The commit was issued by the WRM's hit, three
  // cycles after its check, so it has arrived by this lookup, two cycles
  // later. It waits in the queue, arrives now, or was sent in the cycle
  // before and is in the write register. Sent any earlier, it was written to
  // the row ahead of the WRM's own row read (a send in the cycle of that
  // read's slot is barred), and nothing is found. Each staged entry has one
  // commit at most in flight, so at most one place matches.
  logic [QUEUE-1:0] chase_entry;
  logic             chase_arrival;
  logic             chase_sent;
  logic             chase_hit;
  logic [255:0]     chase_word;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      chase_entry[i] = entry_valid[i] && entry_index[i] == chase_index;
    end
  end

  assign chase_arrival = commit_arrive && commit_index == chase_index;
  assign chase_sent    = written && written_index == chase_index;
  assign chase_hit     = chase_valid && (chase_entry != '0 || chase_arrival || chase_sent);

  always_comb begin
    chase_word = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (chase_entry[i]) begin
        chase_word = chase_word | entry_data[i];
      end
    end
    if (chase_arrival) begin
      chase_word = chase_word | stage_data;
    end
    if (chase_sent) begin
      chase_word = chase_word | rr_wdata;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      chase_found <= 1'b0;
    end else begin
      chase_found <= chase_hit;
    end
  end

  logic chase_clock;

  gdm_clock_gate u_chase_gate (
    .clk         (ck_core),
    .enable      (chase_hit),
    .test_enable (scan_en),
    .gated_clk   (chase_clock)
  );

  always_ff @(posedge chase_clock) begin
    chase_data <= chase_word;
  end

  // --------------------------------------------------------------------------
  // Boundary capture
  // --------------------------------------------------------------------------

  logic [3:0] capture;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      capture <= '0;
    end else begin
      capture <= access_read;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_capture
    logic         capture_clock;
    logic [255:0] captured;

    gdm_clock_gate u_capture_gate (
      .clk         (ck_core),
      .enable      (capture[g]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= rr_rdata[256 * g +: 256];
    end

    assign row_capture[g] = captured;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Simulation may start from any state, and the reset reaches this unit
  // through registered copies, so the checks wait for its first reset.
  logic reset_seen = 1'b0;

  always @(posedge ck_core) begin
    if (rst_core_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  queue_never_full: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) enqueue |-> place != '0);
  one_access_a_macro: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) (read_slot & load_slot) == '0 && ((read_slot | load_slot) & write_slot) == '0);
  chase_one_place: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) chase_valid |-> $onehot0({chase_entry, chase_arrival, chase_sent}));
  upcoming_arrives: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) send_upcoming |-> commit_arrive);
`endif

endmodule

// ============================================================================
// gdm_staging.sv : write staging, hit compare, fold, commit and drop
// ============================================================================

module gdm_staging #(
  parameter int STAGING_DEPTH = 48
) (
  input  logic              ck_core,
  input  logic              rst_core_n,
  input  logic              scan_en,

  input  logic [6:0]        cfg_window,
  input  logic              cfg_clear,

  // precharges and column address in the decode register
  input  logic [1:0]        pre_valid,
  input  logic [1:0][15:0]  row_bank_onehot,
  input  logic [3:0]        column_bank,
  input  logic [5:0]        column_address,

  // checked column command and executed precharges
  input  logic              check_valid,
  input  logic              check_read,
  input  logic              check_write,
  input  logic              check_masked,
  input  logic              check_ready,
  input  logic              check_inject,
  input  logic [3:0]        check_bank,
  input  logic [5:0]        check_column,
  input  logic [15:0]       precharge_onehot,

  // merged word of a write, one cycle before its staging write
  input  logic [255:0]      merge_data,

  // youngest hit or fold source, in the merge cycle
  output logic              source_hit,
  output logic [255:0]      source_data,

  // fold source whose commit is already issued, looked up at the port two
  // cycles after the hit, and its word in the merge cycle
  output logic              chase_valid,
  output logic [5:0]        chase_index,
  input  logic              chase_found,
  input  logic [255:0]      chase_data,

  // commit issue, and its staged entry three cycles later
  input  logic              commit_space,
  input  logic              commit_done,
  input  logic [5:0]        commit_done_index,
  output logic              commit_issue,
  output logic              commit_upcoming,
  output logic [1:0]        commit_upcoming_group,
  output logic              commit_arrive,
  output logic [5:0]        commit_index,
  output logic [255:0]      stage_data,
  output logic [3:0]        stage_bank,
  output logic [5:0]        stage_column,

  output logic              row_wr,
  output logic [3:0]        row_wr_bank,
  output logic [15:0]       row_old_busy,

  output logic [15:0]       sts_overflow_count,
  output logic [7:0]        sts_occupancy
);

  // --------------------------------------------------------------------------
  // Window range
  // --------------------------------------------------------------------------

  // Claims that delay an entry's commit and still allocate an entry, which
  // the claim limit fits at 3 in every 13 cycles of window beyond 18: each
  // such claim takes a port cycle and also moves the commit a cycle later.
  function automatic int late_claims(input int window);
    int stretch;
    stretch = window - 18;
    if (stretch <= 0) begin
      return 3;
    end
    return 3 + 3 * (stretch / 13) + ((stretch % 13) < 3 ? stretch % 13 : 3);
  endfunction

  // Entries in use beyond the window, at most
  function automatic int commit_slack(input int window);
    return (late_claims(window) + 9 > 16) ? late_claims(window) + 9 : 16;
  endfunction

  // Largest window whose entries in use fit the depth
  function automatic int window_limit(input int depth);
    int limit;
    limit = 8;
    for (int window = 8; window <= depth - 16; window++) begin
      if (window + commit_slack(window) <= depth) begin
        limit = window;
      end
    end
    return limit;
  endfunction

  localparam int         DEPTH       = STAGING_DEPTH;
  localparam logic [6:0] DEPTH_POINTER   = 7'(DEPTH);
  localparam logic [6:0] LAST_POINTER    = 7'(2 * DEPTH - 1);
  localparam logic [6:0] POINTER_WRAP    = 7'(2 * DEPTH);
  localparam int         WINDOW_TOP  = window_limit(DEPTH);
  localparam logic [5:0] WINDOW_MIN  = 6'd8;
  localparam logic [5:0] WINDOW_MAX  = 6'(WINDOW_TOP);
  localparam logic [5:0] WINDOW_INIT = 6'(WINDOW_TOP < 16 ? WINDOW_TOP : 16);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Pointers count modulo twice the depth, so that a full staging is told
  // apart from an empty one. The entry index is the pointer modulo the depth
  // and is the macro word address.
  function automatic logic [6:0] pointer_next(input logic [6:0] value);
    return (value == LAST_POINTER) ? 7'd0 : value + 7'd1;
  endfunction

  function automatic logic [5:0] pointer_index(input logic [6:0] value);
    return (value >= DEPTH_POINTER) ? 6'(value - DEPTH_POINTER) : value[5:0];
  endfunction

  function automatic logic [6:0] pointer_distance(input logic [6:0] from, input logic [6:0] to);
    return (to >= from) ? to - from : to + POINTER_WRAP - from;
  endfunction

  logic [6:0] allocate_pointer;
  logic [6:0] due_pointer;
  logic [6:0] issue_pointer;
  logic [6:0] free_pointer;
  logic [5:0] allocate_index;
  logic [5:0] issue_index;
  logic [5:0] free_index;
  logic       full;

  assign allocate_index = pointer_index(allocate_pointer);
  assign issue_index    = pointer_index(issue_pointer);
  assign free_index     = pointer_index(free_pointer);
  assign full           = allocate_index == free_index && allocate_pointer != free_pointer;

  // --------------------------------------------------------------------------
  // Entry tags
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0][3:0] entry_bank;
  logic [DEPTH-1:0][5:0] entry_column;
  logic [DEPTH-1:0]      entry_poisoned;
  logic [DEPTH-1:0]      entry_retired;
  logic [DEPTH-1:0]      entry_old;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic write_request;
  logic allocate;
  logic clean;
  logic overflow;

  assign write_request = check_valid && check_write;
  assign allocate      = write_request && !full;
  assign clean         = allocate && check_ready && !check_inject;
  assign overflow      = write_request && full;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      row_wr      <= 1'b0;
      row_wr_bank <= '0;
    end else begin
      row_wr      <= clean;
      row_wr_bank <= check_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Hit compare
  // --------------------------------------------------------------------------

  // The compare operands have registers of their own beside the check
  // register, so that they drive only the compare and can be clocked early
  // with the tags.
  logic [3:0]  compare_bank;
  logic [5:0]  compare_column;
  logic [63:0] match;
  logic        lookup;
  logic        needs_bytes;

  always_ff @(posedge ck_core) begin
    compare_bank   <= column_bank;
    compare_column <= column_address;
  end

  always_comb begin
    match = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid[i] && !entry_poisoned[i] && !entry_retired[i] && !entry_old[i] && entry_bank[i] == compare_bank && entry_column[i] == compare_column;
    end
  end

  // A ready read looks for its youngest hit and a clean staged write for its
  // fold source. A WR overwrites every byte, so it retires its source without
  // reading it.
  assign lookup      = (check_valid && check_read && check_ready) || clean;
  assign needs_bytes = check_read || check_masked;

  // --------------------------------------------------------------------------
  // Write pipeline to the staging write
  // --------------------------------------------------------------------------

  // write[k] is a clean staged write k stages after its word.
  logic [9:4]      write;
  logic [9:4][5:0] write_index;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      write <= '0;
    end else begin
      write <= {write[8:4], clean};
    end
  end

  always_ff @(posedge ck_core) begin
    write_index <= {write_index[8:4], allocate_index};
  end

  // --------------------------------------------------------------------------
  // Youngest match, two stages
  // --------------------------------------------------------------------------

  logic [63:0]      below;
  logic [63:0]      select_match;
  logic [63:0]      select_below;
  logic             select_lookup;
  logic             select_fold;
  logic             select_needs;
  logic [6:0]       select_pointer;
  logic [63:0]      recent;
  logic [63:0]      match_low;
  logic [63:0]      match_high;
  logic [7:0]       low_any;
  logic [7:0]       high_any;
  logic [7:0][2:0]  low_position;
  logic [7:0][2:0]  high_position;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      select_lookup <= 1'b0;
      select_fold   <= 1'b0;
    end else begin
      select_lookup <= lookup;
      select_fold   <= clean;
    end
  end

  // Entries below the allocation index are the younger lap.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below[i] = 6'(i) < allocate_index;
    end
  end

  always_ff @(posedge ck_core) begin
    select_match   <= match;
    select_below   <= below;
    select_needs   <= needs_bytes;
    select_pointer <= allocate_pointer;
  end

  // The clean writes of the three words before this one are the youngest
  // entries. A match among them is taken from the forwarding history and
  // needs no staging read.
  always_comb begin
    recent = '0;
    for (int k = 5; k <= 7; k++) begin
      if (write[k]) begin
        recent[write_index[k]] = 1'b1;
      end
    end
  end

  assign match_low  = select_match & select_below;
  assign match_high = select_match & ~select_below;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_any[j]       = |match_low[8 * j +: 8];
      high_any[j]      = |match_high[8 * j +: 8];
      low_position[j]  = 3'd0;
      high_position[j] = 3'd0;
      for (int k = 0; k < 8; k++) begin
        if (match_low[8 * j + k]) begin
          low_position[j] = 3'(k);
        end
        if (match_high[8 * j + k]) begin
          high_position[j] = 3'(k);
        end
      end
    end
  end

  logic             group_lookup;
  logic             group_fold;
  logic             group_needs;
  logic             group_recent;
  logic [6:0]       group_pointer;
  logic [7:0]       group_low_any;
  logic [7:0]       group_high_any;
  logic [7:0][2:0]  group_low_position;
  logic [7:0][2:0]  group_high_position;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      group_lookup <= 1'b0;
      group_fold   <= 1'b0;
    end else begin
      group_lookup <= select_lookup;
      group_fold   <= select_fold;
    end
  end

  always_ff @(posedge ck_core) begin
    group_needs         <= select_needs;
    group_recent        <= (select_match & recent) != '0;
    group_pointer       <= select_pointer;
    group_low_any       <= low_any;
    group_high_any      <= high_any;
    group_low_position  <= low_position;
    group_high_position <= high_position;
  end

  logic [2:0] low_group;
  logic [2:0] high_group;
  logic       low_hit;
  logic       high_hit;
  logic [5:0] youngest_index;
  logic [6:0] youngest_pointer;
  logic [6:0] lap_base;

  always_comb begin
    low_group  = 3'd0;
    high_group = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (group_low_any[j]) begin
        low_group = 3'(j);
      end
      if (group_high_any[j]) begin
        high_group = 3'(j);
      end
    end
  end

  assign low_hit        = |group_low_any;
  assign high_hit       = |group_high_any;
  assign youngest_index = low_hit ? {low_group, group_low_position[low_group]} : {high_group, group_high_position[high_group]};

  // The younger lap shares the allocation pointer's half of the count.
  assign lap_base         = (group_pointer >= DEPTH_POINTER) == low_hit ? DEPTH_POINTER : 7'd0;
  assign youngest_pointer = {1'b0, youngest_index} + lap_base;

  logic       hit_source;
  logic       hit_claim;
  logic       hit_fold;
  logic [5:0] hit_index;
  logic [6:0] hit_pointer;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      hit_source <= 1'b0;
      hit_claim  <= 1'b0;
      hit_fold   <= 1'b0;
    end else begin
      hit_source <= group_lookup && group_needs && (low_hit || high_hit);
      hit_claim  <= group_lookup && group_needs && (low_hit || high_hit) && !group_recent;
      hit_fold   <= group_fold && (low_hit || high_hit);
    end
  end

  always_ff @(posedge ck_core) begin
    hit_index   <= youngest_index;
    hit_pointer <= youngest_pointer;
  end

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  // The window in use steps by one toward the programmed value. Windows
  // close in allocation order at a due pointer that counts the allocations
  // made at least one window ago, so a step down closes at most two windows
  // in a cycle and a step up holds the pointer.
  logic [5:0]  window_target;
  logic [5:0]  window;
  logic [WINDOW_TOP:1]   window_onehot;
  logic [WINDOW_TOP-1:1] allocated;

  always_ff @(posedge ck_core) begin
    if (cfg_window < 7'(WINDOW_MIN)) begin
      window_target <= WINDOW_MIN;
    end else if (cfg_window > 7'(WINDOW_MAX)) begin
      window_target <= WINDOW_MAX;
    end else begin
      window_target <= cfg_window[5:0];
    end
  end

  // The window steps at most once in two cycles, from registered step flags.
  logic       step_up;
  logic       step_down;
  logic       tap_next_one;
  logic       tap_next_two;
  logic       tap_one;
  logic       tap_two;
  logic [1:0] due_add;

  // The history shifts by one a cycle, so the taps for the next cycle's
  // window are read one place nearer now. A one-hot copy of the window makes
  // each tap a single AND-OR.
  logic [4:1] tap;

  always_comb begin
    tap = '0;
    for (int d = 1; d <= 4; d++) begin
      for (int k = 1; k + d <= WINDOW_TOP; k++) begin
        tap[d] = tap[d] | (allocated[k] & window_onehot[k + d]);
      end
    end
  end

  always_comb begin
    if (step_up) begin
      tap_next_one = tap[1];
      tap_next_two = tap[2];
    end else if (step_down) begin
      tap_next_one = tap[3];
      tap_next_two = tap[4];
    end else begin
      tap_next_one = tap[2];
      tap_next_two = tap[3];
    end
  end

  always_comb begin
    if (step_up) begin
      due_add = 2'd0;
    end else if (step_down) begin
      due_add = 2'(tap_one) + 2'(tap_two);
    end else begin
      due_add = 2'(tap_one);
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      window        <= WINDOW_INIT;
      window_onehot <= WINDOW_TOP'(1) << (WINDOW_INIT - 6'd1);
      step_up       <= 1'b0;
      step_down     <= 1'b0;
      allocated     <= '0;
      tap_one       <= 1'b0;
      tap_two       <= 1'b0;
      due_pointer   <= '0;
    end else begin
      if (step_up) begin
        window        <= window + 6'd1;
        window_onehot <= window_onehot << 1;
      end else if (step_down) begin
        window        <= window - 6'd1;
        window_onehot <= window_onehot >> 1;
      end
      step_up   <= !step_up && !step_down && window < window_target;
      step_down <= !step_up && !step_down && window > window_target;
      allocated <= {allocated[WINDOW_TOP-2:1], allocate};
      tap_one   <= tap_next_one;
      tap_two   <= tap_next_two;
      if (due_add == 2'd2) begin
        due_pointer <= pointer_next(pointer_next(due_pointer));
      end else if (due_add == 2'd1) begin
        due_pointer <= pointer_next(due_pointer);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retire of a fold source
  // --------------------------------------------------------------------------

  // The source was seen three cycles ago. It may have been issued or freed
  // since, and its place taken again, so only an unissued entry of the same
  // pointer value is retired.
  logic [6:0] source_distance;
  logic [6:0] waiting_distance;
  logic       source_waiting;
  logic       retire;

  assign source_distance  = pointer_distance(issue_pointer, hit_pointer);
  assign waiting_distance = pointer_distance(issue_pointer, allocate_pointer);
  assign source_waiting   = source_distance < waiting_distance;
  assign retire           = hit_fold && source_waiting;

  // A WRM whose source's commit is already issued cannot retire it, so it
  // claims no port cycle either: it chases that commit instead and takes the
  // older bytes from the commit's word at the row port, or from its own row
  // read once the commit has been written ahead of that read. A claim is
  // then always a read hit, which allocates nothing, or a fold that retires
  // an entry, so no claim adds a commit.
  logic chase;
  logic claim;

  assign chase = hit_claim && hit_fold && !source_waiting;
  assign claim = hit_claim && !chase;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // A due entry that is retired or poisoned needs no port slot, so the issue
  // pointer passes every one of them up to the oldest due clean entry in a
  // single cycle. An entry that a fold retires in this cycle counts as
  // retired, so that no commit is issued for it.
  function automatic logic [6:0] pointer_add(input logic [6:0] value, input logic [5:0] step);
    logic [7:0] sum;
    sum = 8'(value) + 8'(step);
    return (sum >= 8'(POINTER_WRAP)) ? 7'(sum - 8'(POINTER_WRAP)) : sum[6:0];
  endfunction

  logic [5:0]       due_index;
  logic             head_due;
  logic [DEPTH-1:0] due_entries;
  logic [DEPTH-1:0] clean_due;
  logic             upper_found;
  logic             lower_found;
  logic [5:0]       upper_index;
  logic [5:0]       lower_index;
  logic             clean_found;
  logic [5:0]       clean_index;
  logic [5:0]       clean_distance;
  logic [6:0]       clean_pointer;
  logic             port_free;
  logic             issue_commit;
  logic [5:0]       issue_read_index;

  assign due_index = pointer_index(due_pointer);
  assign head_due  = issue_pointer != due_pointer;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_index < due_index) begin
        due_entries[i] = 6'(i) >= issue_index && 6'(i) < due_index;
      end else begin
        due_entries[i] = head_due && (6'(i) >= issue_index || 6'(i) < due_index);
      end
      clean_due[i] = due_entries[i] && !entry_poisoned[i] && !entry_retired[i] && !(retire && hit_index == 6'(i));
    end
  end

  // oldest due clean entry, at or after the issue index first
  always_comb begin
    upper_found = 1'b0;
    lower_found = 1'b0;
    upper_index = '0;
    lower_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (clean_due[i] && 6'(i) >= issue_index) begin
        upper_found = 1'b1;
        upper_index = 6'(i);
      end
      if (clean_due[i] && 6'(i) < issue_index) begin
        lower_found = 1'b1;
        lower_index = 6'(i);
      end
    end
    clean_found    = upper_found || lower_found;
    clean_index    = upper_found ? upper_index : lower_index;
    clean_distance = upper_found ? upper_index - issue_index : 6'(7'(lower_index) + 7'(DEPTH) - 7'(issue_index));
    clean_pointer  = pointer_add(issue_pointer, clean_distance);
  end

  assign port_free        = !claim && commit_space;
  assign issue_commit     = clean_found && port_free;
  assign issue_read_index = clean_index;

  assign commit_issue = issue_commit;

  // --------------------------------------------------------------------------
  // Staging read port
  // --------------------------------------------------------------------------

  logic       read_enable;
  logic [5:0] read_address;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= claim || issue_commit;
    end
  end

  always_ff @(posedge ck_core) begin
    if (claim || issue_commit) begin
      read_address <= claim ? hit_index : issue_read_index;
    end
  end

  // commit pipeline to the arrival at the port
  logic [3:1]      commit_stage;
  logic [3:1][5:0] commit_stage_index;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      commit_stage <= '0;
    end else begin
      commit_stage <= {commit_stage[2:1], issue_commit};
    end
  end

  always_ff @(posedge ck_core) begin
    commit_stage_index <= {commit_stage_index[2:1], issue_read_index};
  end

  // The bank group is read from the tags a cycle after the issue, so that
  // the port can choose the commit before its data arrives.
  always_ff @(posedge ck_core) begin
    commit_upcoming_group <= entry_bank[commit_stage_index[1]][3:2];
  end

  assign commit_upcoming = commit_stage[2];
  assign commit_arrive   = commit_stage[3];
  assign commit_index    = commit_stage_index[3];

  // --------------------------------------------------------------------------
  // Free
  // --------------------------------------------------------------------------

  // A committed entry is retired by its completion, so an issued entry is
  // finished once it is poisoned or retired. Two are freed in a cycle, so
  // that drops held up behind a commit do not stay in the count. A one-hot
  // copy of the free pointer picks both flags without a decoder.
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] free_onehot_1;
  logic [DEPTH-1:0] finished;
  logic [6:0]       issued_distance;
  logic             do_free;
  logic             do_free_two;

  assign free_onehot_1   = {free_onehot[DEPTH-2:0], free_onehot[DEPTH-1]};
  assign finished        = entry_poisoned | entry_retired;
  assign issued_distance = pointer_distance(free_pointer, issue_pointer);
  assign do_free         = issued_distance != 7'd0 && (free_onehot & finished) != '0;
  assign do_free_two     = do_free && issued_distance > 7'd1 && (free_onehot_1 & finished) != '0;

  // --------------------------------------------------------------------------
  // Tag update
  // --------------------------------------------------------------------------

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && allocate_index == 6'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if ((do_free && free_onehot[i]) || (do_free_two && free_onehot_1[i])) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge ck_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate && allocate_index == 6'(i)) begin
        entry_bank[i]     <= check_bank;
        entry_column[i]   <= check_column;
        entry_poisoned[i] <= !check_ready || check_inject;
        entry_retired[i]  <= 1'b0;
        entry_old[i]      <= 1'b0;
      end else begin
        if ((retire && hit_index == 6'(i)) || (commit_done && commit_done_index == 6'(i))) begin
          entry_retired[i] <= 1'b1;
        end
        if (entry_valid[i] && precharge_onehot[entry_bank[i]]) begin
          entry_old[i] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      allocate_pointer <= '0;
      issue_pointer    <= '0;
      free_pointer     <= '0;
      free_onehot      <= DEPTH'(1);
    end else begin
      if (allocate) begin
        allocate_pointer <= pointer_next(allocate_pointer);
      end
      if (issue_commit) begin
        issue_pointer <= pointer_next(clean_pointer);
      end else if (clean_found) begin
        issue_pointer <= clean_pointer;
      end else begin
        issue_pointer <= due_pointer;
      end
      if (do_free_two) begin
        free_pointer <= pointer_next(pointer_next(free_pointer));
        free_onehot  <= {free_onehot_1[DEPTH-2:0], free_onehot_1[DEPTH-1]};
      end else if (do_free) begin
        free_pointer <= pointer_next(free_pointer);
        free_onehot  <= free_onehot_1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Old-row entries
  // --------------------------------------------------------------------------

  // A precharge sets the flag from the decode register on, before its
  // entries are marked, so that the row table never sees the bank closed
  // without it.
  logic [15:0] old_entries;

  always_comb begin
    old_entries = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_old[i]) begin
        old_entries[entry_bank[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      row_old_busy <= '0;
    end else begin
      row_old_busy <= old_entries | precharge_onehot | (pre_valid[0] ? row_bank_onehot[0] : 16'd0) | (pre_valid[1] ? row_bank_onehot[1] : 16'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Staging macros
  // --------------------------------------------------------------------------

  // The four data macros hold the merged word, and the fifth holds the bank
  // and column that the commit writes to.
  logic [9:4][9:0] write_address_field;
  logic            write_enable;
  logic [5:0]      write_address;
  logic [9:0]      write_location;

  always_ff @(posedge ck_core) begin
    write_address_field <= {write_address_field[8:4], check_bank, check_column};
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write[9];
    end
  end

  always_ff @(posedge ck_core) begin
    write_address  <= write_index[9];
    write_location <= write_address_field[9];
  end

  logic [3:0][63:0] data_word;
  logic [63:0]      status_word;

  for (genvar m = 0; m < 4; m++) begin : g_data
    gdm_stage_ram u_stage (
      .clk         (ck_core),
      .test_enable (scan_en),
      .wen         (write_enable),
      .waddr       (write_address),
      .wdata       (merge_data[64 * m +: 64]),
      .wmask       ({64{1'b1}}),
      .ren         (read_enable),
      .raddr       (read_address),
      .rdata       (data_word[m])
    );
  end

  gdm_stage_ram u_stage_m (
    .clk         (ck_core),
    .test_enable (scan_en),
    .wen         (write_enable),
    .waddr       (write_address),
    .wdata       ({54'd0, write_location}),
    .wmask       ({54'd0, {10{1'b1}}}),
    .ren         (read_enable),
    .raddr       (read_address),
    .rdata       (status_word)
  );

  // --------------------------------------------------------------------------
  // Boundary capture of the staging read
  // --------------------------------------------------------------------------

  logic read_done;
  logic capture_clock;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  gdm_clock_gate u_capture_gate (
    .clk         (ck_core),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    stage_data   <= {data_word[3], data_word[2], data_word[1], data_word[0]};
    stage_bank   <= status_word[9:6];
    stage_column <= status_word[5:0];
  end

  // --------------------------------------------------------------------------
  // Forwarding history
  // --------------------------------------------------------------------------

  // A write one to three cycles older than a hit or fold has not reached the
  // macro when that read samples it (at three it is the same edge, and the
  // macro returns the old word), so its merged word is taken from here.
  logic         history0_valid;
  logic         history1_valid;
  logic [255:0] history1_data;
  logic [255:0] history2_data;
  logic         history1_clock;
  logic         history2_clock;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      history0_valid <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      history0_valid <= write[9];
      history1_valid <= history0_valid;
    end
  end

  gdm_clock_gate u_history1_gate (
    .clk         (ck_core),
    .enable      (history0_valid),
    .test_enable (scan_en),
    .gated_clk   (history1_clock)
  );

  gdm_clock_gate u_history2_gate (
    .clk         (ck_core),
    .enable      (history1_valid),
    .test_enable (scan_en),
    .gated_clk   (history2_clock)
  );

  always_ff @(posedge history1_clock) begin
    history1_data <= merge_data;
  end

  always_ff @(posedge history2_clock) begin
    history2_data <= history1_data;
  end

  // The source is picked at the select from the indices of the three writes
  // that will be in the history at the merge, youngest first, and the pick
  // travels with the command.
  logic [2:0]      forward_next;
  logic [9:7]      source;
  logic [9:7][2:0] forward;
  logic [9:7]      chased;
  logic [8:7][5:0] chased_index;

  always_comb begin
    forward_next = 3'b000;
    if (write[7] && write_index[7] == hit_index) begin
      forward_next = 3'b001;
    end else if (write[8] && write_index[8] == hit_index) begin
      forward_next = 3'b010;
    end else if (write[9] && write_index[9] == hit_index) begin
      forward_next = 3'b100;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      source <= '0;
      chased <= '0;
    end else begin
      source <= {source[8:7], hit_source};
      chased <= {chased[8:7], chase};
    end
  end

  always_ff @(posedge ck_core) begin
    chased_index <= {chased_index[7], hit_index};
  end

  // The port looks for the chased commit in the cycle before the merge. If
  // it has left the port, it was written before this WRM's row read, and the
  // row word holds the older bytes.
  assign chase_valid = chased[8];
  assign chase_index = chased_index[8];

  always_ff @(posedge ck_core) begin
    forward <= {forward[8:7], forward_next};
  end

  assign source_hit = source[9] && !(chased[9] && !chase_found);

  always_comb begin
    if (forward[9][0]) begin
      source_data = merge_data;
    end else if (forward[9][1]) begin
      source_data = history1_data;
    end else if (forward[9][2]) begin
      source_data = history2_data;
    end else if (chased[9]) begin
      source_data = chase_data;
    end else begin
      source_data = stage_data;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic clear_pending;
  logic overflow_add;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      clear_pending <= 1'b0;
      overflow_add  <= 1'b0;
    end else begin
      clear_pending <= cfg_clear;
      overflow_add  <= overflow;
    end
  end

  // two bytes with registered all-ones flags, as in the other counters
  logic overflow_low_full;
  logic overflow_high_full;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || clear_pending) begin
      sts_overflow_count <= '0;
      overflow_low_full  <= 1'b0;
      overflow_high_full <= 1'b0;
    end else if (overflow_add && !(overflow_low_full && overflow_high_full)) begin
      sts_overflow_count[7:0] <= sts_overflow_count[7:0] + 8'd1;
      overflow_low_full       <= sts_overflow_count[7:0] == 8'hFE;
      if (overflow_low_full) begin
        sts_overflow_count[15:8] <= sts_overflow_count[15:8] + 8'd1;
        overflow_high_full       <= sts_overflow_count[15:8] == 8'hFE;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      sts_occupancy <= '0;
    end else begin
      sts_occupancy <= {1'b0, pointer_distance(free_pointer, allocate_pointer)};
    end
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

  // The occupancy bound holds only while column commands keep tCCDL and
  // tWRM at their minimums and at most 3 commands in 16 cycles claim the
  // read port. Closer traffic may fill staging, so it sets the bound aside
  // until staging is empty again. After a step down of the window, the
  // entries whose windows closed early stay due for as long as a write comes
  // in every cycle, so the bound keeps the larger window until occupancy is
  // back within the bound of the window in use.
  logic [3:0][2:0] since_column;
  logic [3:0][2:0] since_masked;
  logic [15:1]     claim_history;
  logic            bound_armed;
  logic            closer;
  logic [4:0]      claims;
  logic [1:0]      check_group;

  assign check_group = check_bank[3:2];

  always_comb begin
    claims = 5'(hit_claim);
    for (int k = 1; k <= 15; k++) begin
      claims = claims + 5'(claim_history[k]);
    end
    closer = claims > 5'd3;
    if (check_valid && (check_read || check_write) && since_column[check_group] < 3'd2) begin
      closer = 1'b1;
    end
    if (check_valid && check_write && check_masked && since_masked[check_group] < 3'd4) begin
      closer = 1'b1;
    end
  end

  always @(posedge ck_core) begin
    if (rst_core_n !== 1'b1) begin
      since_column  <= {4{3'd7}};
      since_masked  <= {4{3'd7}};
      claim_history <= '0;
      bound_armed   <= 1'b1;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (check_valid && (check_read || check_write) && check_group == 2'(g)) begin
          since_column[g] <= 3'd1;
        end else if (since_column[g] != 3'd7) begin
          since_column[g] <= since_column[g] + 3'd1;
        end
        if (check_valid && check_write && check_masked && check_group == 2'(g)) begin
          since_masked[g] <= 3'd1;
        end else if (since_masked[g] != 3'd7) begin
          since_masked[g] <= since_masked[g] + 3'd1;
        end
      end
      claim_history <= {claim_history[14:1], hit_claim};
      if (closer) begin
        bound_armed <= 1'b0;
      end else if (allocate_pointer == free_pointer) begin
        bound_armed <= 1'b1;
      end
    end
  end

  logic [5:0] window_peak;
  logic [6:0] occupancy;

  assign occupancy = pointer_distance(free_pointer, allocate_pointer);

  always @(posedge ck_core) begin
    if (rst_core_n !== 1'b1) begin
      window_peak <= WINDOW_INIT;
    end else if (window >= window_peak || occupancy <= 7'(window) + 7'(commit_slack(int'(window)))) begin
      window_peak <= window;
    end
  end

  depth_in_range: assert property (@(posedge ck_core) DEPTH >= 24 && DEPTH <= 64);
  // A chased commit was issued no later than the hit, so it reaches the port
  // by the lookup: it is not issued in the three cycles before the lookup.
  chase_issued_by_hit: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) chase_valid |-> !(issue_commit && issue_read_index == chase_index) && !(commit_stage[1] && commit_stage_index[1] == chase_index) && !(commit_stage[2] && commit_stage_index[2] == chase_index));
  no_overwrite: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1) allocate |-> !entry_valid[allocate_index]);
  occupancy_bound: assert property (@(posedge ck_core) disable iff (!reset_seen || rst_core_n !== 1'b1 || !bound_armed) occupancy <= 7'(window_peak) + 7'(commit_slack(int'(window_peak))));
`endif

endmodule

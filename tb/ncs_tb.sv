// Self-checking top-level testbench of the neighbour-context scoreboard
`timescale 1ns/1ps

module ncs_tb;
  import ncs_model_pkg::*;

  // Clocks
  real period_ns = 1.25;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at an offset so that its edges never meet those of clk. The power_up run
  // starts it 40 ns later, so that the core leaves reset well before the first reg_clk edge.
  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    #(name == "power_up" ? 43.33 : 3.33);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic         rst_n = 0;
  logic         qry_valid = 0;
  logic         qry_ready;
  logic [8:0]   qry_pos = 0;
  logic [4:0]   qry_ver = 0;
  logic         rsp_valid;
  logic         rsp_ready = 1;
  logic [127:0] rsp_mode;
  logic [127:0] rsp_border;
  logic         wr_valid = 0;
  logic         wr_ready;
  logic [8:0]   wr_pos = 0;
  logic [4:0]   wr_ver = 0;
  logic [127:0] wr_mode = 0;
  logic [127:0] wr_border = 0;
  logic         cmt_valid = 0;
  logic         cmt_ready;
  logic [1:0]   cmt_op = 0;
  logic [4:0]   cmt_ver = 0;
  logic [4:0]   cmt_parent = 0;
  logic         lbi_valid = 0;
  logic         lbi_ready;
  logic [5:0]   lbi_x = 0;
  logic [127:0] lbi_mode = 0;
  logic [127:0] lbi_border = 0;
  logic         lbo_valid;
  logic         lbo_ready = 1;
  logic [3:0]   lbo_x;
  logic [127:0] lbo_mode;
  logic [127:0] lbo_border;
  logic [511:0] thru_in = 0;
  logic [511:0] thru_out;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // a build at another accepted size defines NCS_VERSIONS
`ifdef NCS_VERSIONS
  ncs #(.VERSIONS(`NCS_VERSIONS)) dut (.*);
`else
  ncs dut (.*);
`endif

  // Run state
  string   test_name = "workload";
  int      seed = 1;
  longint  cycle = 0;
  int      failures = 0;
  longint  timeout_cycles = 300000;
  int      versions = 0;

  // set by tb/ncs_tb_start_state.sv where the build holds it
  bit      start_state_deposited = 0;

  ncs_model     model = new();
  ncs_reg_model regs = new();

  // +mismatch_limit=N prints more than the first 20
  int      mismatch_limit = 20;

  function automatic void fail(string msg);
    failures++;
    if (failures <= mismatch_limit)
      $display("MISMATCH at cycle %0d (%0t): %s", cycle, $time, msg);
    if (failures == mismatch_limit)
      $display("further mismatches are counted but not printed");
  endfunction

  function automatic string hex_unit(unit_data_t value);
    return $sformatf("mode %032h border %032h", value[127:0], value[255:128]);
  endfunction

  // Stimulus queues, filled by the tests and emptied by the drivers below
  typedef struct {
    int delay;
    int pos;
    int ver;
  } qry_item_t;

  typedef struct {
    int         delay;
    int         pos;
    int         ver;
    unit_data_t data;
  } wr_item_t;

  typedef struct {
    int delay;
    int op;
    int ver;
    int parent;
  } cmt_item_t;

  typedef struct {
    int         delay;
    int         x;
    unit_data_t data;
  } lbi_item_t;

  qry_item_t qry_fifo[$];
  wr_item_t  wr_fifo[$];
  cmt_item_t cmt_fifo[$];
  lbi_item_t lbi_fifo[$];

  // back-pressure modes: 0 always ready, 1 bursts low for 1 to 40 cycles, 2 held low
  int rsp_ready_mode = 0;
  int lbo_ready_mode = 0;
  int rsp_hold = 0;
  int lbo_hold = 0;

  // Scoreboard state
  typedef struct {
    unit_data_t data;
    longint     accepted;
    int         pos;
    int         ver;
    bit         reported;
  } expect_t;

  expect_t    rsp_expect[$];
  longint     rsp_last_accept = -1000;
  bit [255:0] rsp_last_payload = '0;
  bit [255:0] lbo_last_payload = '0;
  int         max_query_latency = 0;
  longint     responses = 0;
  longint     lbo_transfers = 0;

  longint     last_qry_accept = -10;
  longint     last_wr_accept = -10;
  longint     last_cmt_accept = -10;
  longint     previous_cmt_accept = -10;
  longint     last_lbi_accept = -10;
  longint     rsp_ready_high_run = 0;
  longint     reset_run = 0;
  longint     since_reset = 0;
  longint     reset_end_cycle = -1;

  // Walks of accepted commits and aborts, oldest first. One walk runs at a time and holds the
  // slots that it frees until it ends. A fold holds its entry until it ends, a reclaim only until
  // it starts, since an open can then take the entry. The bench cannot see a walk start or end,
  // so it keeps a walk until the walk must have ended: when cmt_ready shows an entry that could
  // not be taken with the walk still running, shows that no fold is left or ends the wait of an
  // open for the first fold, or when its bound runs out (walk_due). The walk at the head has
  // started from cycle head_start on.
  typedef struct {
    longint accepted;
    bit     fold;
    int     steps;
    int     least_steps;
    int     slots;
  } walk_t;

  typedef struct {
    longint due;
    int     slots;
  } release_t;

  walk_t      walks[$];
  longint     walk_due = 0;
  longint     head_start = 0;
  release_t   slot_releases[$];
  int         releasing_slots = 0;
  longint     walks_retired_by_ready = 0;
  longint     walks_retired_by_bound = 0;

  // Latest cycle in which each accepted write can still hold a place of the write queue
  typedef struct {
    longint accepted;
    longint due;
    int     pos;
  } queued_write_t;

  queued_write_t queued_writes[$];
  bit         queue_full_possible = 0;
  int         free_low_history[4] = '{default: POOL_SLOTS};

  // cycles in which no query or line-buffer transfer can hold a bank
  longint     busy_until = -1;

  // opens, and writes through a new handle in the cycle after its open
  longint     last_open_accept = -10;
  int         last_open_ver = 0;
  longint     new_handle_writes = 0;
  longint     cmt_low_for_entries = 0;

  // An open accepted while folds may hold every spare entry can wait in the command register.
  // The bench sees its end only as the rise of cmt_ready, so writes through its handle are held
  // back from the model until then.
  typedef struct {
    int         pos;
    int         ver;
    unit_data_t data;
  } held_write_t;

  bit          open_waiting = 0;
  longint      open_waiting_accept = -10;
  int          open_waiting_ver = 0;
  held_write_t held_writes[$];
  longint      held_write_done = -10;
  longint      opens_waited = 0;
  longint      cmt_low_for_open = 0;
  longint      writes_held = 0;

  // cycles in which the rules above leave no reason for wr_ready or cmt_ready to be low
  longint     wr_ready_bound = 0;
  longint     cmt_ready_bound = 0;

  // acceptance cycles, for the directed cases that need exact offsets, and the cycles in which
  // cmt_ready was low before each command, not counting the cycle after the command before
  longint     qry_accepts[$];
  longint     wr_accepts[$];
  longint     cmt_accepts[$];
  int         cmt_waits[$];
  int         cmt_low_run = 0;

  // directed cases hold queries and writes back until this many commands have been accepted
  longint     qry_gate_commands = 0;
  longint     wr_gate_commands = 0;

  // advances accepted and not yet done
  longint     advance_accepts[$];
  longint     advance_done_cycle = -1;
  longint     advances_done = 0;

  int         free_history[8] = '{default: POOL_SLOTS};
  bit [511:0] thru_history[4];
  longint     thru_checked = 0;

  // Per-cycle record of transfers, for the tests
  bit         qry_accepted_now;
  bit         wr_accepted_now;
  bit         cmt_accepted_now;
  bit         lbi_accepted_now;
  longint     queries_total = 0;
  longint     writes_total = 0;
  longint     commands_total = 0;
  longint     lbi_total = 0;
  longint     query_errors = 0;

  // Workload measurements
  longint     ctu_first_query = -1;
  bit         ctu_waiting_first = 1;
  longint     worst_ctu_cycles = 0;
  int         ctu_measured = 0;

  // Cycles in which a query waited, by cause
  longint     stall_advance = 0;
  longint     stall_response = 0;
  longint     stall_other = 0;
  longint     stall_command_busy = 0;

  // Hooks for generators of the current test
  bit qry_auto = 0;
  bit wr_auto = 0;
  bit cmt_auto = 0;
  bit lbi_auto = 0;

  // Register port state
  bit         reg_busy = 0;
  bit         reg_busy_we;
  int         reg_busy_addr;
  bit [31:0]  reg_busy_wdata;
  longint     reg_busy_start;
  bit         reg_busy_straddled;
  longint     reg_cycle = 0;
  longint     register_reads = 0;
  longint     register_acks = 0;
  longint     register_abandons = 0;
  bit [31:0]  register_rdata;

  // status checks that need an idle block ask for an exact value
  bit         status_exact = 0;

  `include "ncs_tb_stimulus.svh"

  // Core monitor, run at every clk edge on the values of the cycle it ends
  function automatic void monitor_core();
    bit error;
    int error_bit;
    unit_data_t value;
    expect_t item;
    bit [255:0] payload;
    bit may_wait;

    qry_accepted_now = 0;
    wr_accepted_now = 0;
    cmt_accepted_now = 0;
    lbi_accepted_now = 0;

    if (cycle > 8 && $isunknown({qry_ready, wr_ready, cmt_ready, lbi_ready, rsp_valid, lbo_valid, reg_ack}))
      fail("a control output is unknown");

    if (rst_n !== 1'b1) begin
      if (qry_ready || wr_ready || cmt_ready || lbi_ready)
        fail($sformatf("ready high while rst_n is low (qry %b wr %b cmt %b lbi %b)",
                       qry_ready, wr_ready, cmt_ready, lbi_ready));
      // the first cycles after power-up come before the reset has acted
      if (rsp_valid && cycle > 1)
        fail("rsp_valid high while rst_n is low");
      if (lbo_valid && cycle > 1)
        fail("lbo_valid high while rst_n is low");
      model.reset();
      regs.reset_core();
      core_reset_during_register_access();
      rsp_expect.delete();
      rsp_last_accept = -1000;
      rsp_last_payload = '0;
      lbo_last_payload = '0;
      advance_accepts.delete();
      clear_walks();
      queued_writes.delete();
      queue_full_possible = 0;
      open_waiting = 0;
      held_writes.delete();
      reset_run++;
      since_reset = 0;
      ctu_waiting_first = 1;
      ctu_first_query = -1;
      record_cycle();
      return;
    end

    // The core's own reset is a register one cycle behind rst_n, so its ports stay closed in the
    // first cycle after rst_n rises and open in the second.
    if (reset_run > 0) begin
      reset_end_cycle = cycle;
      if (qry_ready || wr_ready || cmt_ready || lbi_ready)
        fail($sformatf("ready high in the first cycle after rst_n rose (qry %b wr %b cmt %b lbi %b)",
                       qry_ready, wr_ready, cmt_ready, lbi_ready));
      if (rsp_valid || lbo_valid)
        fail($sformatf("rsp_valid %b lbo_valid %b in the first cycle after rst_n rose", rsp_valid, lbo_valid));
    end else if (since_reset == 1) begin
      if (!(qry_ready && wr_ready && cmt_ready && lbi_ready))
        fail($sformatf("ready low in the second cycle after rst_n rose (qry %b wr %b cmt %b lbi %b)",
                       qry_ready, wr_ready, cmt_ready, lbi_ready));
    end
    reset_run = 0;
    since_reset++;

    check_ready_rules();
    if (!cmt_ready && last_cmt_accept != cycle - 1)
      cmt_low_run++;

    if (qry_valid && !qry_ready) begin
      if (advance_accepts.size() > 0)
        stall_advance++;
      else if (rsp_ready_high_run < 16)
        stall_response++;
      else begin
        stall_other++;
        if (!cmt_ready)
          stall_command_busy++;
      end
    end

    // Query first
    if (qry_valid && qry_ready) begin
      qry_accepted_now = 1;
      value = model.query(qry_pos, qry_ver, error);
      item.data = value;
      item.accepted = cycle;
      item.pos = qry_pos;
      item.ver = qry_ver;
      item.reported = 0;
      rsp_expect.push_back(item);
      if (error) begin
        regs.error_event(ERR_QUERY);
        query_errors++;
      end
      regs.count_event(0);
      queries_total++;
      last_qry_accept = cycle;
      qry_accepts.push_back(cycle);
      if (ctu_waiting_first) begin
        if (ctu_first_query >= 0 && ctu_measured_allowed()) begin
          ctu_measured++;
          if (cycle - ctu_first_query > worst_ctu_cycles)
            worst_ctu_cycles = cycle - ctu_first_query;
          $display("ctu %0d: %0d cycles from first query to first query", ctu_measured, cycle - ctu_first_query);
          $display("  query stall cycles so far: advance %0d, other %0d", stall_advance, stall_other);
        end
        ctu_first_query = cycle;
        ctu_waiting_first = 0;
      end
    end

    // Then write
    if (wr_valid && wr_ready) begin
      wr_accepted_now = 1;
      if (free_history[(cycle - 3) & 7] < 4)
        fail($sformatf("write accepted while only %0d slots were free three cycles earlier",
                       free_history[(cycle - 3) & 7]));
      if (last_open_accept == cycle - 1 && wr_ver == last_open_ver)
        new_handle_writes++;
      if (open_waiting && wr_ver == open_waiting_ver) begin
        held_writes.push_back('{wr_pos, wr_ver, {wr_border, wr_mode}});
        writes_held++;
      end else begin
        write_accepted(wr_pos, wr_ver);
        model.write(wr_pos, wr_ver, {wr_border, wr_mode}, error);
        if (error)
          regs.error_event(ERR_WRITE);
      end
      regs.count_event(1);
      writes_total++;
      last_wr_accept = cycle;
      wr_accepts.push_back(cycle);
    end

    // Line buffer, ahead of an advance of the same cycle
    if (lbi_valid && lbi_ready) begin
      lbi_accepted_now = 1;
      model.line_in(lbi_x, {lbi_border, lbi_mode}, error);
      if (error)
        regs.error_event(ERR_LINE);
      lbi_total++;
      last_lbi_accept = cycle;
    end

    // Then command
    if (cmt_valid && cmt_ready) begin
      cmt_accepted_now = 1;
      may_wait = cmt_op == OP_OPEN && folds_pending() && entries_held_bound() > versions;
      walk_before_command(cmt_op, cmt_ver);
      error_bit = model.command(cmt_op, cmt_ver, cmt_parent);
      walk_after_command(cmt_op, error_bit < 0);
      if (error_bit >= 0)
        regs.error_event(error_bit);
      regs.count_event(2);
      commands_total++;
      previous_cmt_accept = last_cmt_accept;
      last_cmt_accept = cycle;
      cmt_accepts.push_back(cycle);
      cmt_waits.push_back(cmt_low_run);
      cmt_low_run = 0;
      if (cmt_op == OP_ADVANCE) begin
        if (test_name == "workload")
          $display("advance at cycle %0d: %0d units folded and %0d reclaimed since the last one",
                   cycle, model.folded_units, model.reclaimed_units);
        model.folded_units = 0;
        model.reclaimed_units = 0;
        advance_accepts.push_back(cycle);
        ctu_waiting_first = 1;
      end
      if (cmt_op == OP_OPEN && error_bit < 0) begin
        last_open_accept = cycle;
        last_open_ver = cmt_ver;
        if (may_wait) begin
          open_waiting = 1;
          open_waiting_accept = cycle;
          open_waiting_ver = cmt_ver;
        end
      end
    end

    if (qry_accepted_now && busy_until < cycle + 4)
      busy_until = cycle + 4;
    if (lbi_accepted_now && busy_until < cycle + 12)
      busy_until = cycle + 12;
    track_queue_and_walks();

    check_response();
    check_line_out();
    record_cycle();
  endfunction

  function automatic bit ctu_measured_allowed();
    return test_name == "workload";
  endfunction

  function automatic void record_cycle();
    free_history[cycle & 7] = model.free_slots();
    regs.record(model.open_handles(), model.free_slots(), advance_accepts.size() > 0);
  endfunction

  // Walk and write-queue bounds. A walk's steps are bounded by the units of the rows that it may
  // walk, and each step by WALK_STEP_CYCLES of its bank. A cycle near a query or a line-buffer
  // transfer can take a bank or the pool from a walk or a queued write, so it moves every bound
  // by a cycle, and an accepted write moves the walk's by WALK_WRITE_CYCLES, since it takes its
  // bank twice and may add a step. A queued write leaves within QUEUE_CYCLES of its acceptance
  // and 2 of the write before it, later behind an earlier write of its unit, whose pointer word
  // stays locked, or beside a fold, whose steps lock words too.
  localparam int WALK_STEP_CYCLES  = 6;
  localparam int WALK_BASE_CYCLES  = 40;
  localparam int WALK_WRITE_CYCLES = 4;
  localparam int QUEUE_CYCLES      = 6;
  localparam int QUEUE_LOCK_CYCLES = 8;
  localparam int QUEUE_FOLD_CYCLES = 2;
  localparam int QUARANTINE_CYCLES = 10;
  localparam int WALK_START_CYCLES = 3;

  int command_slots_before;
  int command_steps;
  int command_least_steps;

  function automatic void clear_walks();
    walks.delete();
    head_start = 0;
    slot_releases.delete();
    releasing_slots = 0;
  endfunction

  function automatic void walk_before_command(int op, int ver);
    int p = model.parent[ver];
    command_slots_before = model.used_slots;
    command_steps = 0;
    command_least_steps = 0;
    if (op == OP_ABORT && model.handle_ok(ver))
      command_steps = model.own_count[ver];
    if (op == OP_COMMIT && model.handle_ok(ver))
      command_steps = model.own_count[ver] + model.own_count[p];

    // With no walk pending, the parent's units all sit in the fold's lower entry, so the fold
    // walks at least the smaller of the two counts, one step a cycle at most
    if (op == OP_COMMIT && model.handle_ok(ver) && walks.size() == 0)
      command_least_steps = model.own_count[ver] < model.own_count[p] ? model.own_count[ver] : model.own_count[p];
  endfunction

  function automatic void walk_after_command(int op, bit legal);
    walk_t walk;
    if (!legal || !(op == OP_COMMIT || op == OP_ABORT))
      return;
    walk.accepted = cycle;
    walk.fold = op == OP_COMMIT;
    walk.steps = command_steps;
    walk.least_steps = command_least_steps;
    walk.slots = command_slots_before - model.used_slots;
    walks.push_back(walk);
    if (walks.size() == 1) begin
      start_walk_bound(cycle + 1);

      // an open two cycles after an abort with no walk ahead takes the aborted entry
      head_start = cycle + 2;
    end
  endfunction

  function automatic void start_walk_bound(longint start);
    if (walks.size() > 0)
      walk_due = start + WALK_STEP_CYCLES * (walks[0].steps > 256 ? 256 : walks[0].steps) + WALK_BASE_CYCLES;
  endfunction

  function automatic void retire_walk(longint available);
    release_t freed;
    walk_t walk = walks.pop_front();
    freed.due = available + QUARANTINE_CYCLES;
    freed.slots = walk.slots;
    slot_releases.push_back(freed);
    releasing_slots += walk.slots;
    start_walk_bound(cycle);
    head_start = cycle + WALK_START_CYCLES;
  endfunction

  // Entries held by the listed walks when the walk at index running is the one that runs. A
  // reclaim that has started holds none, because its entry can be taken, or an open handle has
  // taken it and counts for it.
  function automatic int walk_entries(int running);
    int count = 0;
    for (int i = running; i < walks.size(); i++)
      if (walks[i].fold || i > running)
        count++;
    return count;
  endfunction

  function automatic bit folds_pending();
    foreach (walks[i])
      if (walks[i].fold)
        return 1;
    return 0;
  endfunction

  // A fold is queued in the cycle after its commit and lets cmt_ready rise in the next one. It
  // cannot end before it has issued a step for each unit of the smaller row.
  function automatic int fold_surely_pending();
    foreach (walks[i])
      if (walks[i].fold && cycle <= walks[i].accepted + 2 + walks[i].least_steps)
        return i;
    return -1;
  endfunction

  // At most this many entries can be held, counting the head's reclaim until it must have started
  function automatic int entries_held_bound();
    int held = model.open_handles() + walk_entries(0);
    if (walks.size() > 0 && !walks[0].fold && cycle < head_start)
      held++;
    return held;
  endfunction

  // A write that the model takes as an overwrite can still take a slot of its own while a fold
  // runs, until the fold reaches its unit. The youngest walk keeps that slot.
  function automatic void write_accepted(int pos, int ver);
    queued_write_t item;
    int lock = 0;
    int fold = 0;
    if (pos < 256 && model.handle_ok(ver) && model.own[ver][pos] && walks.size() > 0)
      walks[walks.size() - 1].slots++;
    foreach (queued_writes[i])
      if (queued_writes[i].pos == pos)
        lock = QUEUE_LOCK_CYCLES;
    foreach (walks[i])
      if (walks[i].fold)
        fold = QUEUE_FOLD_CYCLES;
    item.accepted = cycle;
    item.pos = pos;
    item.due = cycle + QUEUE_CYCLES + lock + fold;
    if (queued_writes.size() > 0 && queued_writes[$].due + 2 + lock + fold > item.due)
      item.due = queued_writes[$].due + 2 + lock + fold;
    queued_writes.push_back(item);
    if (walks.size() > 0)
      walk_due += WALK_WRITE_CYCLES;
    for (int i = 1; i < walks.size(); i++)
      walks[i].steps++;
  endfunction

  function automatic void track_queue_and_walks();
    int count = 0;
    int free_low;

    if (cycle <= busy_until || advance_accepts.size() > 0) begin
      foreach (queued_writes[i])
        queued_writes[i].due++;
      walk_due++;
    end
    while (queued_writes.size() > 0 && queued_writes[0].due < cycle)
      void'(queued_writes.pop_front());
    if (walks.size() > 0 && walk_due < cycle) begin
      walks_retired_by_bound++;
      retire_walk(cycle);
    end
    while (slot_releases.size() > 0 && slot_releases[0].due <= cycle) begin
      releasing_slots -= slot_releases[0].slots;
      void'(slot_releases.pop_front());
    end

    // the write queue can be full after this cycle only with four writes in it or in stage 1
    foreach (queued_writes[i])
      if (queued_writes[i].accepted < cycle)
        count++;
    queue_full_possible = count >= 4;

    free_low = model.free_slots() - releasing_slots;
    foreach (walks[i])
      free_low -= walks[i].slots;
    free_low_history[cycle & 3] = free_low;
  endfunction

  function automatic void check_ready_rules();
    bit advancing = advance_accepts.size() > 0;

    if (wr_ready && last_wr_accept == cycle - 1)
      fail("wr_ready high in the cycle after an accepted write");
    if (lbi_ready && last_lbi_accept == cycle - 1)
      fail("lbi_ready high in the cycle after an accepted line-buffer transfer");
    if (cmt_ready && last_cmt_accept == cycle - 1)
      fail("cmt_ready high in the cycle after an accepted command");

    // waiting open: cmt_ready rises in the cycle after the open takes effect, and writes held
    // behind it take effect in that cycle
    if (open_waiting && cmt_ready && since_reset > 1) begin
      open_waiting = 0;
      if (cycle > open_waiting_accept + 2) begin
        int first_fold = -1;
        opens_waited++;
        foreach (walks[i])
          if (walks[i].fold && first_fold < 0)
            first_fold = i;
        for (int i = 0; i <= first_fold; i++) begin
          walks_retired_by_ready++;
          retire_walk(cycle - 2);
        end
      end
      if (held_writes.size() > 0)
        held_write_done = cycle;
      while (held_writes.size() > 0) begin
        held_write_t held = held_writes.pop_front();
        bit error;
        write_accepted(held.pos, held.ver);
        model.write(held.pos, held.ver, held.data, error);
        if (error)
          regs.error_event(ERR_WRITE);
      end
    end

    // wr_ready: low only after an accepted write, during an advance, with the write queue
    // possibly full or fewer than five slots possibly free, and while a write through the
    // handle of a waiting open waits, up to the cycle in which it takes effect
    if (since_reset > 1 && last_wr_accept != cycle - 1 && !(advancing && advance_accepts[0] < cycle)
        && held_writes.size() == 0 && held_write_done != cycle
        && !queue_full_possible && free_low_history[(cycle - 1) & 3] >= 5 && free_low_history[(cycle - 2) & 3] >= 5) begin
      wr_ready_bound++;
      if (!wr_ready)
        fail($sformatf("wr_ready low with no write held for an open, the write queue short of four writes and at least %0d slots free (%0d walks pending, %0d handles open)",
                       free_low_history[(cycle - 1) & 3], walks.size(), model.open_handles()));
    end

    // cmt_ready: outside an advance and the cycle after an accepted command it is low only while
    // an open waits in the command register, or while some handle other than the root is
    // closed, no entry can be taken and no fold is queued or running. Low for entries, it shows
    // that every fold has ended. High with a handle closed and no fold listed, it shows that the
    // running walk leaves an entry, so the walks ahead of it have ended.
    if (since_reset > 1 && versions > 0 && last_cmt_accept != cycle - 1 && !(advancing && advance_accepts[0] < cycle)) begin
      int open_handles = model.open_handles();
      int held = entries_held_bound();
      int pending_fold = fold_surely_pending();
      int running = 0;
      int last_fold = -1;

      if (!open_waiting && (open_handles == versions || held <= versions || pending_fold >= 0))
        cmt_ready_bound++;
      if (!cmt_ready && open_waiting) begin
        cmt_low_for_open++;
      end else if (!cmt_ready) begin
        cmt_low_for_entries++;
        if (open_handles == versions)
          fail($sformatf("cmt_ready low with every handle open and no open waiting (%0d walks pending)", walks.size()));
        else if (held <= versions)
          fail($sformatf("cmt_ready low with at most %0d of %0d entries held (%0d handles open, %0d walks pending)",
                         held, versions + 1, open_handles, walks.size()));
        else if (pending_fold >= 0)
          fail($sformatf("cmt_ready low while the fold of the commit accepted in cycle %0d is still queued or running",
                         walks[pending_fold].accepted));
        foreach (walks[i])
          if (walks[i].fold)
            last_fold = i;
        for (int i = 0; i <= last_fold; i++) begin
          walks_retired_by_ready++;
          retire_walk(cycle - 2);
        end
      end else if (open_handles < versions && !open_waiting && !folds_pending()) begin
        while (running < walks.size() && open_handles + walk_entries(running) > versions)
          running++;
        for (int i = 0; i < running; i++) begin
          walks_retired_by_ready++;
          retire_walk(cycle - 1);
        end
        if (running > 0 || held > versions)
          head_start = cycle;
      end
    end

    // advance: from the cycle after acceptance until done, and the write port opens with the others
    if (advancing && advance_accepts[0] < cycle) begin
      if (lbi_ready || qry_ready || wr_ready) begin
        if (qry_ready && !lbi_ready)
          fail("qry_ready high during an advance");
        if (wr_ready && !lbi_ready)
          fail("wr_ready high during an advance");
        if (lbi_ready && !wr_ready)
          fail("wr_ready low in the first cycle after an advance, with lbi_ready high");
        if (lbi_ready && !cmt_ready)
          fail("cmt_ready low in the first cycle after an advance, with lbi_ready high");
        if (lbo_expect_count() > 16)
          fail($sformatf("advance done while %0d units of the previous bottom row were still unsent",
                         lbo_expect_count() - 16));
        while (advance_accepts.size() > 0 && advance_accepts[0] < cycle) begin
          void'(advance_accepts.pop_front());
          advances_done++;
          regs.count_event(3);
        end
        advance_done_cycle = cycle;
        clear_walks();
        queued_writes.delete();
      end else if (cmt_ready) begin
        fail("cmt_ready high during an advance");
      end
    end

    // lbi_ready is low only in reset and the cycle after it, during an advance or after a transfer
    if (!lbi_ready && since_reset > 1 && !(advancing && advance_accepts[0] < cycle) && last_lbi_accept != cycle - 1)
      fail("lbi_ready low outside an advance and not after a transfer");

    // one query per cycle whenever responses are taken
    if (rsp_ready)
      rsp_ready_high_run++;
    else
      rsp_ready_high_run = 0;
    if (!qry_ready && rsp_ready_high_run >= 16 && since_reset > 2 && !(advance_accepts.size() > 0))
      fail("qry_ready low although responses have been taken for 16 cycles and no advance is running");
  endfunction

  function automatic int lbo_expect_count();
    return model.bottom_stream.size();
  endfunction

  function automatic void check_response();
    bit [255:0] payload = {rsp_border, rsp_mode};
    longint due;

    if (rsp_expect.size() > 0) begin
      due = rsp_expect[0].accepted + 6;
      if (rsp_last_accept + 1 > due)
        due = rsp_last_accept + 1;
    end

    if (rsp_valid) begin
      if (rsp_expect.size() == 0) begin
        fail("rsp_valid high with no query outstanding");
      end else begin
        if (cycle < due && !rsp_expect[0].reported) begin
          fail($sformatf("response to the query of cycle %0d presented in cycle %0d, due in cycle %0d",
                         rsp_expect[0].accepted, cycle, due));
          rsp_expect[0].reported = 1;
        end
        if (payload !== rsp_expect[0].data) begin
          if (!rsp_expect[0].reported)
            fail($sformatf("response to query of cycle %0d (position %0d, handle %0d): read %s, expected %s",
                           rsp_expect[0].accepted, rsp_expect[0].pos, rsp_expect[0].ver,
                           hex_unit(payload), hex_unit(rsp_expect[0].data)));
          rsp_expect[0].reported = 1;
        end
        if (due == rsp_expect[0].accepted + 6 && cycle - rsp_expect[0].accepted > max_query_latency
            && cycle == due)
          max_query_latency = int'(cycle - rsp_expect[0].accepted);
        if (rsp_ready) begin
          void'(rsp_expect.pop_front());
          rsp_last_accept = cycle;
          responses++;
        end
      end
      rsp_last_payload = payload;
    end else begin
      if (rsp_expect.size() > 0 && cycle >= due && !rsp_expect[0].reported) begin
        fail($sformatf("response to the query of cycle %0d (position %0d, handle %0d) missing in cycle %0d",
                       rsp_expect[0].accepted, rsp_expect[0].pos, rsp_expect[0].ver, due));
        rsp_expect[0].reported = 1;
        if (cycle - due > 40)
          max_query_latency = 999;
      end
      if (payload !== rsp_last_payload) begin
        fail("rsp_mode or rsp_border changed while rsp_valid was low");
        rsp_last_payload = payload;
      end
    end
  endfunction

  function automatic void check_line_out();
    bit [255:0] payload = {lbo_border, lbo_mode};
    if (lbo_valid) begin
      if (model.bottom_stream.size() == 0) begin
        fail("lbo_valid high with no bottom row pending");
      end else begin
        if (lbo_x !== model.bottom_stream[0].x[3:0] || payload !== model.bottom_stream[0].data)
          fail($sformatf("bottom row: lbo_x %0d %s, expected x %0d %s", lbo_x, hex_unit(payload),
                         model.bottom_stream[0].x, hex_unit(model.bottom_stream[0].data)));
        if (lbo_ready) begin
          void'(model.bottom_stream.pop_front());
          lbo_transfers++;
        end
      end
      lbo_last_payload = payload;
    end else if (payload !== lbo_last_payload) begin
      fail("lbo payload changed while lbo_valid was low");
      lbo_last_payload = payload;
    end
  endfunction

  function automatic void check_through_bus();
    if (cycle >= 2 && thru_out !== thru_history[(cycle - 2) & 3]) begin
      fail("thru_out differs from thru_in of two cycles earlier");
    end else if (cycle >= 2) begin
      thru_checked++;
    end
    thru_history[cycle & 3] = thru_in;
  endfunction

  // Drivers
  function automatic unit_data_t random_unit();
    unit_data_t value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic void drive_core();
    qry_item_t q;
    wr_item_t  w;
    cmt_item_t c;
    lbi_item_t l;

    if (cmt_accepted_now && gen_mode != 0)
      generator_command_accepted(cmt_op, cmt_ver);

    // query port
    if (!qry_valid || qry_accepted_now) begin
      qry_valid <= 0;
      shadow_qry_valid = 0;
      qry_pos <= 9'($urandom);
      qry_ver <= 5'($urandom);
      if (qry_fifo.size() == 0 && qry_auto)
        generate_query();
      if (qry_fifo.size() > 0 && commands_total >= qry_gate_commands) begin
        if (qry_fifo[0].delay > 0) begin
          qry_fifo[0].delay--;
        end else begin
          q = qry_fifo.pop_front();
          qry_valid <= 1;
          shadow_qry_valid = 1;
          shadow_qry_ver = q.ver;
          qry_pos <= 9'(q.pos);
          qry_ver <= 5'(q.ver);
        end
      end
    end

    // write port
    if (!wr_valid || wr_accepted_now) begin
      wr_valid <= 0;
      shadow_wr_valid = 0;
      wr_pos <= 9'($urandom);
      wr_ver <= 5'($urandom);
      if (wr_fifo.size() == 0 && wr_auto)
        generate_write();
      if (wr_fifo.size() > 0 && commands_total >= wr_gate_commands) begin
        if (wr_fifo[0].delay > 0) begin
          wr_fifo[0].delay--;
        end else begin
          w = wr_fifo.pop_front();
          wr_valid <= 1;
          shadow_wr_valid = 1;
          shadow_wr_ver = w.ver;
          wr_pos <= 9'(w.pos);
          wr_ver <= 5'(w.ver);
          wr_mode <= w.data[127:0];
          wr_border <= w.data[255:128];
        end
      end
    end

    // command port
    if (!cmt_valid || cmt_accepted_now) begin
      cmt_valid <= 0;
      cmt_op <= 2'($urandom);
      cmt_ver <= 5'($urandom);
      cmt_parent <= 5'($urandom);
      if (cmt_fifo.size() == 0 && cmt_auto)
        generate_command();
      if (cmt_fifo.size() > 0) begin
        if (cmt_fifo[0].delay > 0) begin
          cmt_fifo[0].delay--;
        end else begin
          c = cmt_fifo.pop_front();
          cmt_valid <= 1;
          cmt_op <= 2'(c.op);
          cmt_ver <= 5'(c.ver);
          cmt_parent <= 5'(c.parent);
        end
      end
    end

    // line buffer input
    if (!lbi_valid || lbi_accepted_now) begin
      lbi_valid <= 0;
      lbi_x <= 6'($urandom);
      if (lbi_fifo.size() == 0 && lbi_auto)
        generate_line_in();
      if (lbi_fifo.size() > 0) begin
        if (lbi_fifo[0].delay > 0) begin
          lbi_fifo[0].delay--;
        end else begin
          l = lbi_fifo.pop_front();
          lbi_valid <= 1;
          lbi_x <= 6'(l.x);
          lbi_mode <= l.data[127:0];
          lbi_border <= l.data[255:128];
        end
      end
    end

    // response and bottom-row back-pressure
    if (rsp_ready_mode == 0) begin
      rsp_ready <= 1;
    end else if (rsp_ready_mode == 2) begin
      rsp_ready <= 0;
    end else if (rsp_hold > 0) begin
      rsp_hold--;
      rsp_ready <= 0;
    end else begin
      rsp_ready <= 1;
      if ($urandom_range(99) < 3)
        rsp_hold = $urandom_range(40, 1);
    end

    if (lbo_ready_mode == 0) begin
      lbo_ready <= 1;
    end else if (lbo_ready_mode == 2) begin
      lbo_ready <= 0;
    end else if (lbo_hold > 0) begin
      lbo_hold--;
      lbo_ready <= 0;
    end else begin
      lbo_ready <= 1;
      if ($urandom_range(99) < 20)
        lbo_hold = $urandom_range(40, 1);
    end

    for (int i = 0; i < 16; i++)
      thru_in[32 * i +: 32] <= $urandom;
  endfunction

  always @(posedge clk) begin
    monitor_core();
    check_through_bus();
    drive_core();
    cycle <= cycle + 1;
    if (cycle > timeout_cycles) begin
      fail($sformatf("watchdog: the run exceeded %0d cycles", timeout_cycles));
      finish_run();
    end
  end

  // Register port monitor

  function automatic void core_reset_during_register_access();
    if (reg_busy && reg_busy_we) begin
      reg_busy_straddled = 1;
      regs.core_reset_during_access();
    end
  endfunction

  always @(posedge reg_clk) begin
    string msg;
    reg_cycle <= reg_cycle + 1;
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack && reg_cycle > 0)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_busy && reg_busy_we)
        regs.write_end(reg_busy_addr, reg_busy_wdata, 0);
      if (reg_busy)
        register_abandons++;
      reg_busy = 0;
    end else begin
      if (!reg_ack && reg_rdata !== 0)
        fail($sformatf("reg_rdata 0x%08h outside an acknowledge", reg_rdata));
      if (reg_ack) begin
        if (!reg_busy) begin
          fail("reg_ack with no register access in progress");
        end else begin
          register_acks++;
          register_rdata = reg_rdata;
          if (reg_busy_we) begin
            if (reg_rdata !== 0)
              fail($sformatf("reg_rdata 0x%08h in the acknowledge of a write", reg_rdata));
            regs.write_end(reg_busy_addr, reg_busy_wdata, !reg_busy_straddled);
          end else begin
            msg = regs.check_read(reg_busy_addr, reg_rdata, reg_busy_start, cycle,
                                  status_exact, model.open_handles(), model.free_slots());
            register_reads++;
            if (msg != "")
              fail(msg);
          end
          reg_busy = 0;
        end
      end else if (reg_req && !reg_busy) begin
        reg_busy = 1;
        reg_busy_we = reg_we;
        reg_busy_addr = reg_addr;
        reg_busy_wdata = reg_wdata;
        reg_busy_start = cycle;
        reg_busy_straddled = (rst_n !== 1'b1);
        if (reg_we)
          regs.write_start(reg_addr, reg_wdata);
      end
      if (reg_busy && cycle - reg_busy_start > 20000)
        fail("register access not acknowledged within 20000 clk cycles");
    end
  end

  // Run control
  function automatic void finish_run();
    $display("query stall cycles: advance %0d, response back-pressure %0d, other %0d (%0d of them with cmt_ready low)",
             stall_advance, stall_response, stall_other, stall_command_busy);
    $display("cmt_ready low for entries %0d cycles, for waiting opens %0d, held high in %0d; wr_ready held high in %0d cycles; walks seen to end by cmt_ready %0d, by their bound %0d; writes through a new handle in the cycle after its open %0d",
             cmt_low_for_entries, cmt_low_for_open, cmt_ready_bound, wr_ready_bound, walks_retired_by_ready,
             walks_retired_by_bound, new_handle_writes);
    $display("opens that waited for an entry %0d, writes held behind them %0d", opens_waited, writes_held);
    $display("queries %0d, writes %0d, commands %0d, line-buffer loads %0d, responses %0d, bottom-row units %0d, register accesses %0d",
             queries_total, writes_total, commands_total, lbi_total, responses, lbo_transfers, register_acks);
    if (failures == 0 && rsp_expect.size() != 0)
      fail($sformatf("%0d responses outstanding at the end of the run", rsp_expect.size()));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    void'($urandom(seed));
    $display("ncs_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
  end

endmodule

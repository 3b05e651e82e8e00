// Stimulus helpers and traffic generators, included in ncs_tb

  // Directed stimulus, pushed at the falling edge of clk

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic void push_query(int pos, int ver, int delay = 0);
    qry_fifo.push_back('{delay, pos, ver});
  endfunction

  function automatic unit_data_t push_write(int pos, int ver, int delay = 0);
    unit_data_t value = random_unit();
    wr_fifo.push_back('{delay, pos, ver, value});
    return value;
  endfunction

  function automatic void push_command(int op, int ver, int parent = 0, int delay = 0);
    cmt_fifo.push_back('{delay, op, ver, parent});
  endfunction

  function automatic void push_line_in(int x, int delay = 0);
    lbi_fifo.push_back('{delay, x, random_unit()});
  endfunction

  function automatic bit ports_busy();
    return qry_fifo.size() != 0 || wr_fifo.size() != 0 || cmt_fifo.size() != 0 || lbi_fifo.size() != 0
        || qry_valid || wr_valid || cmt_valid || lbi_valid;
  endfunction

  // Waits until every pushed transfer is accepted and every response taken
  task automatic settle(int limit = 200000);
    longint start = cycle;
    tick();
    while (ports_busy() || rsp_expect.size() != 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("stimulus not accepted within %0d cycles (qry %0d wr %0d cmt %0d lbi %0d queued, %0d responses due)",
                       limit, qry_fifo.size(), wr_fifo.size(), cmt_fifo.size(), lbi_fifo.size(),
                       rsp_expect.size()));
        finish_run();
      end
    end
  endtask

  // Settles and then leaves time for background walks and quarantine
  task automatic quiesce(int idle = 600);
    settle();
    tick(idle);
  endtask

  task automatic command(int op, int ver, int parent = 0);
    push_command(op, ver, parent);
    settle();
  endtask

  // Queries every position through a handle
  function automatic void query_all(int ver, bit outside = 1);
    for (int pos = 0; pos < (outside ? 305 : 256); pos++)
      push_query(pos, ver);
  endfunction

  function automatic void query_units(int ver, int first, int last);
    for (int pos = first; pos <= last; pos++)
      push_query(pos, ver);
  endfunction

  task automatic core_reset(int cycles = 2);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic register_reset(int cycles = 2);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  // Register master: returns 0 when a register-port reset abandoned the access
  task automatic reg_access(bit we, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit done,
                            input bit align = 1);
    longint start = reg_cycle;
    longint acks = register_acks;
    longint abandons = register_abandons;
    if (align)
      @(negedge reg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = 16'(addr);
    reg_wdata = wdata;
    done = 0;
    rdata = 0;
    forever begin
      @(negedge reg_clk);
      if (register_abandons != abandons || reg_rst_n !== 1'b1) begin
        reg_req = 0;
        return;
      end
      if (register_acks != acks) begin
        rdata = register_rdata;
        reg_req = 0;
        done = 1;
        return;
      end
      if (reg_cycle - start > 5000) begin
        fail($sformatf("register access to 0x%04h not acknowledged", addr));
        finish_run();
      end
    end
  endtask

  task automatic reg_read(int addr, output bit [31:0] rdata);
    bit done;
    reg_access(0, addr, 0, rdata, done);
  endtask

  task automatic reg_write(int addr, bit [31:0] wdata);
    bit [31:0] rdata;
    bit done;
    reg_access(1, addr, wdata, rdata, done);
  endtask

  task automatic reg_check(int addr);
    bit [31:0] rdata;
    reg_read(addr, rdata);
  endtask

  // Reads STATUS on an idle block and requires the exact count of free slots
  task automatic status_idle_check(int idle = 600);
    bit [31:0] rdata;
    quiesce(idle);
    status_exact = 1;
    reg_read('h4, rdata);
    status_exact = 0;
  endtask

  // Directed cases with exact timing push their transfers in one cycle and read the cycles in
  // which the ports accepted them afterwards
  function automatic void clear_accepts();
    qry_accepts.delete();
    wr_accepts.delete();
    cmt_accepts.delete();
    cmt_waits.delete();
  endfunction

  // Offsets seen by a sweep, with the range that it must cover
  class offset_sweep;
    string label;
    int    seen[int];

    function new(string label);
      this.label = label;
    endfunction

    function void note(longint offset);
      int key = int'(offset);
      if (seen.exists(key))
        seen[key]++;
      else
        seen[key] = 1;
    endfunction
  endclass

  function automatic void sweep_report(offset_sweep sweep, int first, int last);
    string text = "";
    foreach (sweep.seen[key])
      text = {text, $sformatf(" %0d", key)};
    $display("%s: %s, offsets%s", test_name, sweep.label, text);
    for (int key = first; key <= last; key++)
      if (!sweep.seen.exists(key))
        fail($sformatf("%s: offset %0d never reached", sweep.label, key));
  endfunction

  // Unit at an address of a pointer-map bank ({y[0], x[0]})
  function automatic int bank_unit(int bank, int address);
    return ((address >> 3) << 5) | ((bank >> 1) << 4) | ((address & 7) << 1) | (bank & 1);
  endfunction

  // An advance closes every handle and empties the root, so that a case starts from known rows
  task automatic fresh_ctu(int root_units = 0);
    command(OP_ADVANCE, 0);
    while (advance_accepts.size() > 0)
      tick();
    for (int i = 0; i < root_units; i++)
      void'(push_write(bank_unit(3, 40 + i), 0));
    settle();
  endtask

  // Traffic generators. The workload plays a depth-first split search: every
  // candidate opens a handle under its parent, writes its units, may split
  // further, and all but the best of a parent's candidates are aborted before
  // the best is committed.

  int gen_mode = 0;                 // 1 search workload, 2 random mix, 3 query stream, 4 budget stream
  int ctu_query_target = 13000;
  int ctu_count_target = 3;
  int command_interval = 14;
  int search_depth = 4;

  typedef struct {
    int op;
    int ver;
    int parent;
  } plan_command_t;

  plan_command_t plan[$];
  bit     plan_free[HANDLES];
  bit     usable[HANDLES];
  bit     closing[HANDLES];
  int     open_order[$];
  int     ctu_presented = 0;
  int     ctus_started = 0;
  bit     ctu_end_now = 0;
  bit     advance_presented = 0;
  longint last_command_presented = 0;
  bit     shadow_qry_valid = 0;
  int     shadow_qry_ver = 0;
  bit     shadow_wr_valid = 0;
  int     shadow_wr_ver = 0;
  bit     shadow_cmt_valid = 0;
  plan_command_t shadow_cmt;
  int     line_order[$];
  longint next_line_in = 0;
  int     random_error_percent = 5;

  function automatic int plan_take();
    int choices[$];
    int h;
    for (int i = 1; i < versions; i++)
      if (plan_free[i])
        choices.push_back(i);
    h = choices[$urandom_range(choices.size() - 1)];
    plan_free[h] = 0;
    return h;
  endfunction

  typedef struct {
    int parent;
    int depth;
    int candidates;
    int index;
    int best;
    int current;
  } plan_frame_t;

  // One tree of the search under the root, walked with an explicit stack
  function automatic void plan_tree();
    plan_frame_t stack[$];
    plan_frame_t frame;
    int h;
    stack.push_back('{0, 1, $urandom_range(5, 3), 0, -1, -1});
    while (stack.size() > 0) begin
      frame = stack[$];
      if (frame.current >= 0) begin
        // the candidate and its own splits are done: keep the better of it and the best so far
        if (frame.best < 0) begin
          frame.best = frame.current;
        end else if ($urandom_range(1)) begin
          plan.push_back('{OP_ABORT, frame.best, 0});
          plan_free[frame.best] = 1;
          frame.best = frame.current;
        end else begin
          plan.push_back('{OP_ABORT, frame.current, 0});
          plan_free[frame.current] = 1;
        end
        frame.current = -1;
        frame.index++;
        stack[$] = frame;
      end else if (frame.index == frame.candidates) begin
        plan.push_back('{OP_COMMIT, frame.best, 0});
        plan_free[frame.best] = 1;
        void'(stack.pop_back());
      end else begin
        h = plan_take();
        plan.push_back('{OP_OPEN, h, frame.parent});
        frame.current = h;
        stack[$] = frame;
        if (frame.depth < search_depth && $urandom_range(2) == 0)
          stack.push_back('{h, frame.depth + 1, $urandom_range(5, 3), 0, -1, -1});
      end
    end
  endfunction

  function automatic void plan_ctu();
    plan.delete();
    foreach (plan_free[h])
      plan_free[h] = h != 0 && h < versions;
    while (plan.size() < ctu_query_target / command_interval)
      plan_tree();
    foreach (usable[h]) begin
      usable[h] = (h == 0);
      closing[h] = 0;
    end
    open_order.delete();
    line_order.delete();
    for (int x = 0; x <= 32; x++)
      line_order.insert($urandom_range(line_order.size()), x);
    for (int i = 0; i < 4; i++)
      line_order.push_back($urandom_range(32));
    ctu_presented = 0;
    ctus_started++;
  endfunction

  function automatic int working_handle();
    for (int i = open_order.size() - 1; i >= 0; i--)
      if (usable[open_order[i]] && !closing[open_order[i]])
        return open_order[i];
    return 0;
  endfunction

  function automatic int random_usable();
    int choices[$];
    foreach (usable[h])
      if (usable[h] && !closing[h])
        choices.push_back(h);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // y[0] of the units that queries use; writes take the other rows, so that
  // writes and concurrent queries meet in different pointer-map banks
  function automatic int query_row_parity();
    return int'((cycle / 1024) % 2);
  endfunction

  function automatic int unit_in_rows(int parity);
    int y = 2 * $urandom_range(7) + parity;
    return 16 * y + $urandom_range(15);
  endfunction

  // Called by the drivers when a command of the generator is accepted
  function automatic void generator_command_accepted(int op, int ver);
    if (op == OP_OPEN) begin
      usable[ver] = 1;
      open_order.push_back(ver);
    end
    if (op == OP_COMMIT || op == OP_ABORT) begin
      usable[ver] = 0;
      closing[ver] = 0;
      foreach (open_order[i])
        if (open_order[i] == ver) begin
          open_order.delete(i);
          break;
        end
    end
    if (op == OP_ADVANCE) begin
      advance_presented = 0;
      if (gen_mode == 1 && ctus_started < ctu_count_target)
        plan_ctu();
      else if (gen_mode == 1) begin
        plan.delete();
        foreach (usable[h])
          usable[h] = (h == 0);
        open_order.delete();
        ctus_started++;
      end
    end
  endfunction

  // Query stream: random inside units through random open handles, with the advance offered
  // beside the last query of the CTU and the queries after it through the root
  int stream_presented = 0;
  int stream_target = 13000;
  int stream_tail = 8;

  function automatic void generate_stream_query();
    int ver = stream_presented < stream_target ? random_open() : 0;
    if (stream_presented >= stream_target + stream_tail)
      return;
    qry_fifo.push_back('{0, $urandom_range(255), ver});
    stream_presented++;
    if (stream_presented == stream_target)
      cmt_fifo.push_back('{0, OP_ADVANCE, 0, 0});
  endfunction

  // Budget stream: queries one per cycle at random inside units through open handles. The
  // commands in budget_commands join the command queue in the cycle after the query numbered
  // budget_mark is accepted. The advance is offered from the cycle after the last query of the
  // CTU, behind any command still queued, and the first query of the next CTU from the cycle
  // after the advance is accepted.
  int        budget_queries = 13000;
  int        budget_mark = 0;
  cmt_item_t budget_commands[$];
  int        budget_presented = 0;
  bit        budget_advance_offered = 0;
  bit        budget_next_offered = 0;

  function automatic void generate_budget_query();
    if (qry_accepted_now && qry_accepts.size() == budget_mark)
      foreach (budget_commands[i])
        cmt_fifo.push_back(budget_commands[i]);

    if (budget_presented < budget_queries) begin
      qry_fifo.push_back('{0, $urandom_range(255), random_open()});
      budget_presented++;
    end else if (!budget_advance_offered) begin
      if (qry_accepted_now) begin
        cmt_fifo.push_back('{0, OP_ADVANCE, 0, 0});
        budget_advance_offered = 1;
      end
    end else if (!budget_next_offered && cmt_accepted_now && cmt_op == OP_ADVANCE) begin
      qry_fifo.push_back('{0, $urandom_range(255), 0});
      budget_next_offered = 1;
    end
  endfunction

  function automatic void generate_query();
    int pos;
    int ver;
    if (gen_mode == 3) begin
      generate_stream_query();
    end else if (gen_mode == 4) begin
      generate_budget_query();
    end else if (gen_mode == 1) begin
      if (ctus_started > ctu_count_target)
        return;
      if (ctu_presented >= ctu_query_target)
        return;
      case ($urandom_range(19))
        0, 1, 2:  ver = 0;
        3, 4, 5, 6, 7: ver = random_usable();
        default: ver = working_handle();
      endcase
      if ($urandom_range(99) < 15)
        pos = 256 + $urandom_range(48);
      else
        pos = unit_in_rows(query_row_parity());
      qry_fifo.push_back('{0, pos, ver});
      ctu_presented++;
      if (ctu_presented == ctu_query_target)
        ctu_end_now = 1;
    end else if (gen_mode == 2) begin
      if ($urandom_range(99) < random_error_percent)
        ver = $urandom_range(31);
      else
        ver = random_open();
      if ($urandom_range(99) < random_error_percent)
        pos = $urandom_range(511);
      else if ($urandom_range(9) == 0)
        pos = 256 + $urandom_range(48);
      else
        pos = $urandom_range(255);
      qry_fifo.push_back('{$urandom_range(3) == 0 ? $urandom_range(3) : 0, pos, ver});
    end
  endfunction

  function automatic int random_open();
    int choices[$];
    foreach (model.open[h])
      if (model.open[h])
        choices.push_back(h);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void generate_write();
    int pos;
    int ver;
    if (gen_mode == 1) begin
      if (ctus_started > ctu_count_target || ctu_presented >= ctu_query_target - 30 || advance_presented)
        return;
      ver = working_handle();
      pos = unit_in_rows(1 - query_row_parity());
      wr_fifo.push_back('{0, pos, ver, random_unit()});
    end else if (gen_mode == 2) begin
      if ($urandom_range(99) < random_error_percent)
        ver = $urandom_range(31);
      else
        ver = random_open();
      if ($urandom_range(99) < random_error_percent)
        pos = $urandom_range(511);
      else
        pos = $urandom_range(255);
      wr_fifo.push_back('{$urandom_range(3) == 0 ? $urandom_range(6) : 0, pos, ver, random_unit()});
    end
  endfunction

  function automatic void generate_command();
    plan_command_t next;
    if (gen_mode == 1) begin
      if (ctu_end_now) begin
        ctu_end_now = 0;
        advance_presented = 1;
        cmt_fifo.push_back('{0, OP_ADVANCE, 0, 0});
        return;
      end
      if (plan.size() == 0 || ctu_presented >= ctu_query_target - 60 || advance_presented)
        return;
      if (cycle - last_command_presented < command_interval)
        return;
      next = plan[0];
      if (next.op != OP_OPEN) begin
        closing[next.ver] = 1;
        if ((shadow_wr_valid && shadow_wr_ver == next.ver) || (shadow_qry_valid && shadow_qry_ver == next.ver))
          return;
      end
      void'(plan.pop_front());
      cmt_fifo.push_back('{0, next.op, next.ver, next.parent});
      last_command_presented = cycle;
    end else if (gen_mode == 2) begin
      int op;
      int ver;
      int parent;
      if ($urandom_range(7) != 0)
        return;
      op = $urandom_range(99) < 45 ? OP_OPEN : $urandom_range(99) < 50 ? OP_COMMIT : OP_ABORT;
      if ($urandom_range(2999) < 8 * 4)
        op = OP_ADVANCE;
      ver = $urandom_range(versions - 1);
      parent = random_open();
      if (op == OP_COMMIT || op == OP_ABORT) begin
        // prefer a leaf, so that most commands are legal
        int leaves[$];
        for (int h = 1; h < versions; h++)
          if (model.open[h] && model.open_children(h) == 0)
            leaves.push_back(h);
        if (leaves.size() > 0 && $urandom_range(99) >= random_error_percent)
          ver = leaves[$urandom_range(leaves.size() - 1)];
      end
      if ($urandom_range(99) < random_error_percent) begin
        ver = $urandom_range(31);
        parent = $urandom_range(31);
      end
      cmt_fifo.push_back('{0, op, ver, parent});
    end
  endfunction

  function automatic void generate_line_in();
    if (advance_presented)
      return;
    if (gen_mode == 1) begin
      if (line_order.size() == 0 || cycle < next_line_in)
        return;
      lbi_fifo.push_back('{0, line_order.pop_front(), random_unit()});
      next_line_in = cycle + ctu_query_target / 40;
    end else if (gen_mode == 2) begin
      if ($urandom_range(15) != 0)
        return;
      lbi_fifo.push_back('{$urandom_range(3), $urandom_range(99) < random_error_percent ? $urandom_range(63)
                                                                                 : $urandom_range(32),
                           random_unit()});
    end
  endfunction

  `include "ncs_tb_tests.svh"

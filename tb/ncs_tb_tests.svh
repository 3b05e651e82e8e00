// Test programs, included in ncs_tb

  bit register_traffic = 0;
  bit register_writes = 0;

  task automatic start_up();
    rst_n = 0;
    reg_rst_n = 0;
    tick(4);
    fork
      register_reset(2);
    join_none
    tick(1);
    rst_n = 1;
    tick(10);
    wait (reg_rst_n === 1'b1);
    read_versions();
  endtask

  // Every handle loop is sized from the ID register
  task automatic read_versions();
    bit [31:0] id;
    reg_read('h0, id);
    versions = regs.versions;
    if (versions == 0) begin
      fail($sformatf("no VERSIONS in the ID register (read 0x%08h)", id));
      finish_run();
    end else begin
      model.versions = versions;
      $display("ncs_tb: VERSIONS %0d from the ID register", versions);
    end
  endtask

  task automatic read_all_registers();
    for (int addr = 0; addr <= 'h1C; addr += 4)
      reg_check(addr);
  endtask

  // Random register traffic beside the core traffic
  bit register_loop_running = 0;

  task automatic stop_register_loop();
    register_traffic = 0;
    while (register_loop_running)
      @(posedge reg_clk);
  endtask

  task automatic register_loop();
    bit [31:0] rdata;
    int addresses[9] = '{'h0, 'h4, 'h8, 'hC, 'h10, 'h14, 'h18, 'h1C, 'h20};
    register_loop_running = 1;
    while (register_traffic) begin
      if (register_writes && $urandom_range(9) == 0) begin
        if ($urandom_range(1))
          reg_write('h8, $urandom_range(63));
        else
          reg_write('hC, $urandom_range(3) == 0 ? 0 : $urandom_range(1) ? 1 : 3);
      end else begin
        reg_read(addresses[$urandom_range(8)], rdata);
      end
      repeat ($urandom_range(8)) @(posedge reg_clk);
    end
    register_loop_running = 0;
  endtask

  function automatic void stop_generators();
    qry_auto = 0;
    wr_auto = 0;
    cmt_auto = 0;
    lbi_auto = 0;
  endfunction

  // Workload: sustained depth-first search over several CTUs

  task automatic test_workload();
    int ctus = 3;
    void'($value$plusargs("ctus=%d", ctus));
    gen_mode = 1;
    ctu_count_target = ctus;
    ctu_query_target = 13000;
    plan_ctu();
    register_traffic = 1;
    fork
      register_loop();
    join_none
    qry_auto = 1;
    wr_auto = 1;
    cmt_auto = 1;
    lbi_auto = 1;
    while (ctus_started <= ctu_count_target)
      tick(100);
    stop_generators();
    stop_register_loop();
    settle();
    while (model.bottom_stream.size() != 0)
      tick();
    tick(50);
    if (query_errors != 0)
      fail($sformatf("the workload made %0d illegal queries", query_errors));
    if (ctu_measured < 2)
      fail($sformatf("only %0d CTUs measured", ctu_measured));
    $display("FIGURE ctu_cycles %0d", worst_ctu_cycles);
    $display("FIGURE query_latency %0d", max_query_latency);
    if (thru_checked > 0)
      $display("FIGURE thru_latency 2");
  endtask

  // Back-pressure on responses and the bottom row under full traffic (R6)

  task automatic test_backpressure();
    gen_mode = 1;
    ctu_count_target = 3;
    ctu_query_target = 3000;
    command_interval = 10;
    rsp_ready_mode = 1;
    lbo_ready_mode = 1;
    plan_ctu();
    qry_auto = 1;
    wr_auto = 1;
    cmt_auto = 1;
    lbi_auto = 1;
    while (ctus_started <= ctu_count_target)
      tick(100);
    stop_generators();
    rsp_ready_mode = 0;
    lbo_ready_mode = 0;
    settle();
    while (model.bottom_stream.size() != 0)
      tick();

    // random traffic on shared units, so that stalled queries meet overwrites, aborts and slot reuse
    gen_mode = 2;
    random_error_percent = 1;
    rsp_ready_mode = 1;
    lbo_ready_mode = 1;
    qry_auto = 1;
    wr_auto = 1;
    cmt_auto = 1;
    lbi_auto = 1;
    tick(8000);
    stop_generators();
    gen_mode = 0;
    lbo_ready_mode = 0;
    settle();

    // line-buffer input with gaps while responses stall
    rsp_ready_mode = 1;
    for (int i = 0; i < 200; i++) begin
      push_line_in($urandom_range(32), $urandom_range(5));
      push_query(256 + $urandom_range(48), 0, $urandom_range(2));
      push_query($urandom_range(255), 0);
    end
    settle();
    rsp_ready_mode = 0;
    command(OP_ADVANCE, 0);
    query_all(0);
    settle();
  endtask

  // Cases of the protocol models. Positions 0 and 2 of the models are the first two addresses of
  // pointer-map bank 0 (bank_unit(0, 0) and bank_unit(0, 1)). The bench cannot see when a walk
  // starts or ends, so each case sweeps the offset between its transfers over the cycles in which
  // a short walk can start and end. A fold walks the smaller of its two rows, so most cases run
  // once with an empty root (the winner's row is walked the other way round) and once with
  // three units in the root.

  // Write through the parent during a fold: the design review, case S1, and the protocol model
  // document, section Counterexamples (pending row). A new unit is written through handle 0 in
  // each cycle from the commit of an empty handle 1 to past the end of its fold.
  task automatic case_parent_write_during_fold();
    int u;
    offset_sweep sweep = new("write through the parent after the commit of an empty child");
    for (int root_units = 0; root_units <= 3; root_units += 3) begin
      for (int d = 0; d <= 8; d++) begin
        fresh_ctu(root_units);
        u = bank_unit(0, d);
        command(OP_OPEN, 1, 0);
        tick(3);
        clear_accepts();
        push_command(OP_COMMIT, 1);
        void'(push_write(u, 0, d));
        settle();
        sweep.note(wr_accepts[0] - cmt_accepts[0]);
        status_idle_check(100);
        push_query(u, 0);
        settle();
      end
    end
    sweep_report(sweep, 0, 8);
  endtask

  // Two read-modify-writes of one pointer word: the design review, case S2, and the protocol
  // model document, section Counterexamples (bank lock). Handle 1 is committed and opened again
  // at once, and its new entry's first write of the same unit meets the fold's update of the word.
  task automatic case_fold_and_new_entry_on_one_word();
    int u;
    offset_sweep sweep = new("write of the folded unit through the reopened handle after the open");
    for (int root_units = 0; root_units <= 3; root_units += 3) begin
      for (int d = 0; d <= 7; d++) begin
        fresh_ctu(root_units);
        u = bank_unit(0, 1 + d);
        command(OP_OPEN, 1, 0);
        void'(push_write(u, 1));
        settle();
        tick(3);
        clear_accepts();
        push_command(OP_COMMIT, 1);
        push_command(OP_OPEN, 1, 0);
        void'(push_write(u, 1, 3 + d));
        for (int i = 0; i < 16; i++)
          push_query(u, i % 2, 2);
        settle();
        sweep.note(wr_accepts[0] - cmt_accepts[1]);
        status_idle_check(100);
        push_query(u, 1);
        push_query(u, 0);
        settle();
      end
    end
    sweep_report(sweep, 1, 8);
  endtask

  // Reclaim before the free list: the design review, case S4, and the protocol model document,
  // section Counterexamples. A write through handle 1, its abort in the next cycle, an open of
  // handle 1 in the first cycle that cmt_ready allows, and writes of both units through it.
  task automatic case_reopen_during_reclaim();
    offset_sweep sweep = new("first write through the reopened handle after the open");
    for (int extra = 0; extra <= 12; extra += 12) begin
      for (int d = 0; d <= 8; d++) begin
        fresh_ctu();
        command(OP_OPEN, 1, 0);
        for (int i = 0; i < extra; i++)
          void'(push_write(bank_unit(1, i), 1));
        settle();
        tick(3);
        clear_accepts();
        void'(push_write(bank_unit(0, 1), 1));
        push_command(OP_ABORT, 1, 0, 1);
        push_command(OP_OPEN, 1, 0);
        void'(push_write(bank_unit(0, 0), 1, d));
        void'(push_write(bank_unit(0, 1), 1));
        for (int i = 0; i < 24; i++)
          push_query(bank_unit(0, i % 2), 1, i == 0 ? 2 : 0);
        settle();
        if (cmt_accepts[0] - wr_accepts[0] != 1 || cmt_accepts[1] - cmt_accepts[0] != 2)
          fail($sformatf("reopen during a reclaim: abort %0d cycles after the write and open %0d after the abort, expected 1 and 2",
                         cmt_accepts[0] - wr_accepts[0], cmt_accepts[1] - cmt_accepts[0]));
        sweep.note(wr_accepts[1] - cmt_accepts[1]);
        status_idle_check(100);
        query_units(1, 0, 40);
        push_query(bank_unit(0, 0), 0);
        push_query(bank_unit(0, 1), 0);
        settle();
      end
    end
    sweep_report(sweep, -1, 6);
  endtask

  // Query after a command: the design review, case S5, and the protocol model document, section
  // Counterexamples (command and open bypass). A write through handle 0 and a commit of handle 1
  // in one cycle, then a query through the closed handle 1, which must be an error. Then a write
  // through handle 0 and an open of handle 1 in one cycle, and a query through the new handle,
  // which must see the write.
  task automatic case_query_after_command();
    int u;
    offset_sweep closed = new("query through the committed handle after the commit");
    offset_sweep opened = new("query through the new handle after the open");
    for (int d = 0; d <= 3; d++) begin
      command(OP_OPEN, 1, 0);
      u = $urandom_range(255);
      tick(3);
      clear_accepts();
      void'(push_write(u, 0));
      push_command(OP_COMMIT, 1);
      push_query(u, 1, d);
      push_query(u, 0);
      settle();
      if (wr_accepts[0] != cmt_accepts[0])
        fail("query after a commit: the write and the commit were not accepted together");
      closed.note(qry_accepts[0] - cmt_accepts[0]);

      u = $urandom_range(255);
      tick(3);
      clear_accepts();
      void'(push_write(u, 0));
      push_command(OP_OPEN, 1, 0);
      push_query(u, 1, d);
      push_query(u, 0);
      settle();
      if (wr_accepts[0] != cmt_accepts[0])
        fail("query after an open: the write and the open were not accepted together");
      opened.note(qry_accepts[0] - cmt_accepts[0]);
      command(OP_ABORT, 1);
    end
    sweep_report(closed, 1, 3);
    sweep_report(opened, 1, 3);
    reg_check('h8);
    reg_write('h8, 'h3F);
    reg_check('h8);
  endtask

  // Write and query during an advance: the design review, case S6, and the protocol model
  // document, section Counterexamples (advance hold). The corner unit 255 is written through the
  // root from the cycle of the advance on. Written with the advance, it goes into the closed
  // CTU's bottom row and left column, and written later, only into the next CTU.
  task automatic case_transfers_behind_advance();
    offset_sweep sweep = new("write of unit 255 after the advance");
    for (int d = 0; d <= 3; d++) begin
      void'(push_write(255, 0));
      void'(push_write(240 + d, 0));
      settle();
      tick(3);
      clear_accepts();
      push_command(OP_ADVANCE, 0);
      void'(push_write(255, 0, d));
      push_query(255, 0, d);
      push_query(240 + d, 0);
      push_query(289 + 15, 0);
      settle();
      sweep.note(wr_accepts[0] - cmt_accepts[0]);
      if (d > 0 && (wr_accepts[0] < advance_done_cycle || qry_accepts[0] < advance_done_cycle))
        fail($sformatf("advance done in cycle %0d, but a write or query offered behind it was accepted in cycle %0d or %0d",
                       advance_done_cycle, wr_accepts[0], qry_accepts[0]));
      push_query(255, 0);
      push_query(289 + 15, 0);
      settle();
      while (model.bottom_stream.size() != 0)
        tick();
    end
    sweep_report(sweep, 0, 0);
  endtask

  // Fold over a write to its target: the protocol model document, section Specification changes
  // found by the models (target drain). Handle 0 writes position 2 while handle 1 holds it, and
  // handle 1 commits one to four cycles later. Queries of pointer-map bank 0 keep the root's write
  // in the write queue while the fold reaches the same unit.
  task automatic case_fold_over_target_write();
    int u = bank_unit(0, 1);
    offset_sweep sweep = new("commit after the parent's write to the folded unit");
    for (int extra = 0; extra <= 3; extra += 3) begin
      for (int d = 1; d <= 4; d++) begin
        for (int stream = 0; stream <= 6; stream += 6) begin
          fresh_ctu();
          command(OP_OPEN, 1, 0);
          void'(push_write(u, 1));
          for (int i = 0; i < extra; i++)
            void'(push_write(bank_unit(2, i), 1));
          settle();
          tick(3);
          clear_accepts();
          void'(push_write(u, 0));
          push_command(OP_COMMIT, 1, 0, d);
          for (int i = 0; i < stream; i++)
            push_query(bank_unit(0, 2 + i), 0);
          for (int i = 0; i < 10; i++)
            push_query(u, 0);
          settle();
          sweep.note(cmt_accepts[0] - wr_accepts[0]);
          status_idle_check(100);
          push_query(u, 0);
          settle();
        end
      end
    end
    sweep_report(sweep, 1, 4);
  endtask

  // Walk end with a write still queued: the protocol model document, section Specification
  // changes found by the models (queued entry). Handle 1 writes position 2 and commits while the
  // write waits for its pool write, which queries of the left column hold off in one pool bank at
  // a time. Queries through the root then read the unit every cycle.
  task automatic case_fold_end_with_queued_write();
    int u = bank_unit(0, 1);
    offset_sweep sweep = new("commit after the write that waits for its pool bank");
    for (int root_units = 0; root_units <= 3; root_units += 3) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int d = 1; d <= 3; d++) begin
          fresh_ctu(root_units);
          command(OP_OPEN, 1, 0);
          tick(3);
          clear_accepts();
          void'(push_write(u, 1));
          push_command(OP_COMMIT, 1, 0, d);
          // left-column unit y sits in reserved slot 66 + y, which is in pool bank (66 + y) mod 4
          for (int i = 0; i < 14; i++)
            push_query(289 + ((bank + 2) % 4) + 4 * (i % 4), 0);
          for (int i = 0; i < 12; i++)
            push_query(u, 0);
          settle();
          sweep.note(cmt_accepts[0] - wr_accepts[0]);
          status_idle_check(100);
          push_query(u, 0);
          settle();
        end
      end
    end
    sweep_report(sweep, 1, 3);
  endtask

  // Walk end in the cycle of a write's stage 1, and the pending copy at walk start: the protocol
  // model document, section Specification changes found by the models (end write and pending
  // copy). A write of position 0 through handle 0 is accepted in each cycle from the commit of
  // an empty handle 1 on, so that its stage 1 meets the start and the end of the fold.
  task automatic case_write_at_fold_end();
    int u = bank_unit(0, 0);
    offset_sweep sweep = new("write through the parent after the commit of a short child");
    for (int child_units = 0; child_units <= 2; child_units += 2) begin
      for (int d = 0; d <= 9; d++) begin
        fresh_ctu(1);
        command(OP_OPEN, 1, 0);
        for (int i = 0; i < child_units; i++)
          void'(push_write(bank_unit(1, i), 1));
        settle();
        tick(3);
        clear_accepts();
        push_command(OP_COMMIT, 1);
        void'(push_write(u, 0, d));
        settle();
        sweep.note(wr_accepts[0] - cmt_accepts[0]);
        status_idle_check(100);
        push_query(u, 0);
        query_units(0, bank_unit(1, 0), bank_unit(1, 0) + 2);
        settle();
      end
    end
    sweep_report(sweep, 0, 9);
  endtask

  // Write in the cycle of a reverse fold's mark: the protocol model document, section
  // Counterexamples (mark bypass). The root holds position 0 and handle 1 commits positions 2 and
  // 4, so the fold walks the root's row the other way round and copies position 0 into the
  // winner's entry. Position 0 is written again through the root k cycles after the commit, for
  // every k up to a write that is accepted after STATUS has shown the walk idle. A write that
  // misses the copied bit takes a second slot for the unit, and only the free count shows it.
  task automatic case_write_at_reverse_mark();
    int         last = -1;
    bit [31:0]  rdata;
    longint     walk_idle;
    unit_data_t second;
    offset_sweep sweep = new("write of the copied unit through the parent after the commit");
    for (int k = 0; k <= 300 && last < 0; k++) begin
      fresh_ctu();
      void'(push_write(0, 0));
      settle();
      command(OP_OPEN, 1, 0);
      void'(push_write(2, 1));
      void'(push_write(4, 1));
      settle();
      tick(3);
      clear_accepts();
      push_command(OP_COMMIT, 1);
      second = push_write(0, 0, k);

      // STATUS sampled after the commit with the walk idle bounds the sweep
      while (cmt_accepts.size() == 0)
        tick();
      do
        reg_read('h4, rdata);
      while (rdata[24]);
      walk_idle = cycle;
      settle();
      sweep.note(wr_accepts[0] - cmt_accepts[0]);
      if (wr_accepts[0] >= walk_idle)
        last = k;

      // units 0, 2 and 4 each hold one slot once the walk and the quarantine have drained
      quiesce(100);
      status_exact = 1;
      reg_read('h4, rdata);
      status_exact = 0;
      if (rdata[10:0] != POOL_SLOTS - 3 || rdata[25:24] != 0)
        fail($sformatf("write %0d cycles after a reverse fold's commit: STATUS 0x%08h, expected %0d free slots and no walk",
                       wr_accepts[0] - cmt_accepts[0], rdata, POOL_SLOTS - 3));
      push_query(0, 0);
      settle();
      if (rsp_last_payload !== second)
        fail($sformatf("write %0d cycles after a reverse fold's commit: position 0 through handle 0 read %s, expected %s",
                       wr_accepts[0] - cmt_accepts[0], hex_unit(rsp_last_payload), hex_unit(second)));
    end
    if (last < 0)
      fail("reverse fold: no write was accepted after STATUS showed the walk idle");
    else
      $display("%s: reverse fold idle in STATUS by cycle %0d after the commit", test_name, walk_idle - cmt_accepts[0]);
    sweep_report(sweep, 0, last);
  endtask

  // Walk end in the cycle of a command: the protocol model document, section Specification
  // changes found by the models (end command). Handle 1 is opened again in each cycle from the
  // commit of a short handle 1 on, then writes position 0 and is queried with the root.
  task automatic case_open_at_fold_end();
    int u = bank_unit(0, 0);
    int w = bank_unit(3, 40);
    offset_sweep sweep = new("open after the commit of a short child");
    for (int child_units = 0; child_units <= 2; child_units += 2) begin
      for (int d = 0; d <= 8; d++) begin
        fresh_ctu(1);
        command(OP_OPEN, 1, 0);
        for (int i = 0; i < child_units; i++)
          void'(push_write(bank_unit(1, i), 1));
        settle();
        tick(3);
        clear_accepts();
        push_command(OP_COMMIT, 1);
        push_command(OP_OPEN, 1, 0, d);
        for (int i = 0; i < 16; i++)
          push_query(i % 2 == 0 ? w : bank_unit(1, 0), 1, i == 0 ? 2 : 0);
        settle();
        sweep.note(cmt_accepts[1] - cmt_accepts[0]);
        void'(push_write(u, 1));
        push_query(u, 1, 2);
        push_query(u, 0);
        settle();
        status_idle_check(100);
        query_units(1, 0, 40);
        query_units(0, 0, 40);
        command(OP_COMMIT, 1);
        status_idle_check(100);
        query_units(0, 0, 40);
        settle();
      end
    end
    sweep_report(sweep, 2, 9);
  endtask

  // Query mapped in the cycle of a merge: the protocol model document, section Specification
  // changes found by the models (query relabel). Position 0 is queried through the root in each
  // cycle from the commit of a short handle 1 on, and once as a stream of one query a cycle.
  task automatic case_query_at_fold_end();
    int u = bank_unit(0, 0);
    offset_sweep sweep = new("query through the parent after the commit of a short child");
    for (int child_units = 0; child_units <= 2; child_units += 2) begin
      for (int d = 0; d <= 11; d++) begin
        fresh_ctu();
        void'(push_write(u, 0));
        command(OP_OPEN, 1, 0);
        for (int i = 0; i < child_units; i++)
          void'(push_write(bank_unit(1, i), 1));
        settle();
        tick(3);
        clear_accepts();
        push_command(OP_COMMIT, 1);
        if (d == 11) begin
          for (int i = 0; i < 24; i++)
            push_query(u, 0);
        end else begin
          push_query(u, 0, d);
          push_query(u, 0);
        end
        settle();
        sweep.note(qry_accepts[0] - cmt_accepts[0]);
        tick(60);
        push_query(u, 0);
        settle();
      end
    end
    sweep_report(sweep, 0, 10);
  endtask

  // Full pool: the design review, case S3, and the protocol model document, section
  // Counterexamples (port hold). A chain of handles fills the pool until the write port holds
  // with three slots free, and the abort of the deepest handle must still be taken and applied.
  task automatic case_full_pool_abort();
    bit [31:0] rdata;
    longint stalled = 0;
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    command(OP_OPEN, 3, 2);
    for (int v = 0; v < 256; v++)
      for (int h = 0; h <= 2; h++)
        void'(push_write(v, h));
    settle();
    for (int v = 0; v < 200; v++)
      void'(push_write(v, 3));
    while (stalled < 200) begin
      tick();
      if (wr_valid && !wr_ready)
        stalled++;
      else
        stalled = 0;
      if (wr_fifo.size() == 0 && !wr_valid) begin
        fail("the write port took more writes than the pool holds");
        break;
      end
    end
    if (model.free_slots() != 3)
      fail($sformatf("the write port held with %0d slots free, expected 3", model.free_slots()));
    status_exact = 1;
    reg_read('h4, rdata);
    status_exact = 0;

    // the writes behind the one held at the port are withdrawn, and that one is dropped after the abort
    for (int i = wr_fifo.size() - 1; i >= 0; i--)
      if (wr_fifo[i].ver == 3)
        wr_fifo.delete(i);
    clear_accepts();
    push_command(OP_ABORT, 3);
    tick(20);
    if (cmt_accepts.size() != 1)
      fail("the abort of the deepest handle was not accepted while the write port was held");
    settle();
    if (wr_accepts.size() != 1 || wr_accepts[0] <= cmt_accepts[0])
      fail("the write held at the port was not accepted after the abort");
    reg_read('h4, rdata);
    if (rdata[10:0] <= 3)
      fail($sformatf("STATUS 0x%08h after the abort of the deepest handle shows no slot freed", rdata));
    status_idle_check();
    query_all(2, 0);
    settle();
    reg_check('h8);
    reg_write('h8, 'h3F);
  endtask

  // Near-full churn: each commit of handle 4 frees its parent's older slots one at a time, and
  // handle 4's next writes wait at the port for them, so that slots are taken as soon as they
  // come back to the free map. Every view and the free count are checked at the end.
  task automatic capacity_churn();
    int k;
    longint held = 0;
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    command(OP_OPEN, 3, 2);
    for (int v = 0; v < 256; v++)
      for (int h = 0; h <= 2; h++)
        void'(push_write(v, h));
    for (int v = 0; v < 140; v++)
      void'(push_write(v, 3));
    settle();
    for (int round = 0; round < 60; round++) begin
      command(OP_OPEN, 4, 3);
      k = model.free_slots() - 3 - $urandom_range(2);
      if (k < 1)
        k = 1;
      for (int i = 0; i < k; i++) begin
        void'(push_write(4 * i + round % 4, 4, $urandom_range(3) == 0 ? $urandom_range(2) : 0));
        push_query($urandom_range(255), 1 + i % 4);
      end
      while (wr_fifo.size() != 0 || wr_valid) begin
        tick();
        if (wr_valid && !wr_ready)
          held++;
      end
      push_command(OP_COMMIT, 4);
    end
    settle();
    $display("capacity: churn near a full pool, writes held %0d cycles", held);
    status_idle_check();
    for (int h = 0; h <= 3; h++)
      query_all(h, 0);
    settle();
  endtask

  // A fold walks the smaller of its two rows (the specification, section Commit). With every
  // entry in use, two commits of the deepest handle, each followed by its reopen: the reopen
  // after the first commit takes the spare entry, and the second commit leaves the deepest handle
  // closed with both spare entries in folds. The port still takes the second reopen at once, and
  // the reopen waits inside the block for the end of the first fold, so its wait shows the length
  // of that walk. A 200-unit winner into a 2-unit parent and a 2-unit winner into a 202-unit
  // parent must each let the reopen through within the limit, far below the 200 steps of the
  // larger row.
  task automatic fold_wait_case(int deep, int upper, string what, int limit);
    int waited;
    tick(3);
    clear_accepts();
    push_command(OP_COMMIT, deep);
    push_command(OP_OPEN, deep, upper);
    push_command(OP_COMMIT, deep);
    push_command(OP_OPEN, deep, upper);
    command_wait_length(4, waited);
    settle();
    $display("nested: a reopen behind the fold of %s waited %0d cycles inside the block", what, waited);
    for (int i = 1; i < 4; i++)
      if (cmt_accepts[i] - cmt_accepts[i - 1] != 2)
        fail($sformatf("fold of %s: command %0d was accepted %0d cycles after the one before, expected 2",
                       what, i + 1, cmt_accepts[i] - cmt_accepts[i - 1]));
    if (waited > limit)
      fail($sformatf("a reopen behind the fold of %s waited %0d cycles, more than %0d", what, waited, limit));
  endtask

  // Forwarding from two queued writes of one unit through one handle, with none, one or two
  // writes of other units between them. Queries of the unit's pointer-map bank hold the head of
  // the write queue, so that all the writes wait there while queries of the unit, through the
  // writer and its child, must take the younger one's data. Padding writes move the first write
  // over every place of the queue.
  task automatic case_two_queued_writes();
    int u;
    int bank;
    int last;
    for (int between = 0; between <= 2; between++) begin
      for (int shift = 0; shift < 8; shift++) begin
        for (int i = 0; i < shift % 4; i++)
          void'(push_write($urandom_range(255), 1));
        settle();
        tick(8);
        u = $urandom_range(255);
        bank = 2 * ((u >> 4) & 1) + (u & 1);
        void'(push_write(u, 1));
        for (int i = 0; i < between; i++)
          void'(push_write($urandom_range(255), 1));
        void'(push_write(u, 1));
        last = 2 * between + 3 + shift % 3;
        for (int i = 0; i < last + 10; i++)
          if (i == last || i == last + 3)
            push_query(u, 1 + i % 2);
          else
            push_query(bank_unit(bank, $urandom_range(63)), 0);
        settle();
      end
    end
  endtask

  // Ordering rules, R1, R7 and the query after a commit

  task automatic test_ordering();
    int u;
    int covered[5] = '{default: 0};
    int ops[2] = '{OP_COMMIT, OP_ABORT};

    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    for (int i = 0; i < 32; i++) begin
      void'(push_write($urandom_range(255), 1));
      void'(push_write($urandom_range(255), 0));
    end
    settle();

    // query d cycles after a write to its unit, through the writer, its child and its parent
    command(OP_OPEN, 3, 2);
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d <= 4; d++) begin
        for (int reader = 2; reader <= 3; reader++) begin
          u = $urandom_range(255);
          tick(3);
          void'(push_write(u, 2));
          push_query(u, reader, d);
          push_query(u, 1, 0);
          push_query(u, reader, 0);
          settle();
          if (last_qry_accept - 2 - last_wr_accept == d)
            covered[d]++;
        end
      end
    end
    foreach (covered[d])
      $display("ordering: query %0d cycles after a write to its unit, %0d times", d, covered[d]);

    // two writes to one unit, queried in every cycle around them
    for (int round = 0; round < 8; round++) begin
      u = $urandom_range(255);
      tick(3);
      void'(push_write(u, 2));
      void'(push_write(u, 2));
      for (int i = 0; i < 10; i++)
        push_query(u, i % 2 == 0 ? 2 : 3);
      settle();
    end

    // commit or abort in each of the cycles after a write to the same handle (R1)
    foreach (ops[k]) begin
      for (int d = 0; d <= 3; d++) begin
        command(OP_OPEN, 4, 3);
        if (d == 3)
          for (int i = 0; i < 6; i++)
            void'(push_write($urandom_range(255), 4));
        settle();
        u = $urandom_range(255);
        tick(3);
        void'(push_write(u, 4));
        push_command(ops[k], 4, 0, d);
        for (int i = 0; i < 12; i++)
          push_query(u, 3);
        push_query(u, 2);
        settle();
        if (ops[k] == OP_COMMIT)
          $display("ordering: commit %0d cycles after the write", last_cmt_accept - last_wr_accept);
        else
          $display("ordering: abort %0d cycles after the write", last_cmt_accept - last_wr_accept);
        tick(200);
        push_query(u, 3);
        push_query(u, 2);
        settle();
        command(OP_OPEN, 4, 3);
        push_query(u, 4);
        query_units(4, 0, 255);
        command(OP_ABORT, 4);
      end
    end
    status_idle_check();

    // a query in the cycles after a commit, in the bank of a query stream
    for (int round = 0; round < 6; round++) begin
      int bank_units[$];
      command(OP_OPEN, 5, 3);
      settle();
      for (int v = 0; v < 256; v++)
        if ((((v >> 4) & 1) << 1 | (v & 1)) == round % 4)
          bank_units.push_back(v);
      u = bank_units[$urandom_range(bank_units.size() - 1)];
      tick(3);
      for (int i = 0; i < 30; i++)
        push_query(i >= 6 ? u : bank_units[$urandom_range(bank_units.size() - 1)], 3);
      void'(push_write(u, 5, 3));
      push_command(OP_COMMIT, 5, 0, 4 + round % 3);
      settle();
      $display("ordering: commit %0d cycles after the write, queries continuous", last_cmt_accept - last_wr_accept);
      tick(100);
      push_query(u, 3);
      push_query(u, 2);
      settle();
    end

    // same-cycle rules
    u = $urandom_range(255);
    tick(3);
    void'(push_write(u, 3));
    push_query(u, 3);
    settle();
    // open and query of the new handle together: query first
    tick(3);
    push_command(OP_OPEN, 6, 3);
    push_query(u, 6);
    push_query(u, 6);
    settle();
    // write and commit together: the write lands in the parent
    u = $urandom_range(255);
    tick(3);
    void'(push_write(u, 6));
    push_command(OP_COMMIT, 6);
    push_query(u, 3, 1);
    settle();
    // write in the cycle after the commit is dropped
    command(OP_OPEN, 6, 3);
    u = $urandom_range(255);
    tick(3);
    push_command(OP_COMMIT, 6);
    void'(push_write(u, 6, 1));
    push_query(u, 3, 3);
    settle();
    // write and open together: the write is dropped
    tick(3);
    push_command(OP_OPEN, 6, 3);
    void'(push_write(u, 6));
    push_query(u, 6, 2);
    settle();
    // query and abort together: the query sees the handle
    void'(push_write(u, 6));
    settle();
    tick(3);
    push_command(OP_ABORT, 6);
    push_query(u, 6);
    push_query(u, 6);
    push_query(u, 3);
    settle();
    // reopen a closed handle number as early as the port allows
    void'(push_write(u, 3));
    command(OP_OPEN, 6, 3);
    void'(push_write(u, 6));
    settle();
    tick(3);
    push_command(OP_ABORT, 6);
    push_command(OP_OPEN, 6, 2);
    push_query(u, 6, 2);
    push_query(u, 6);
    push_query(u, 6);
    settle();
    query_units(6, 0, 255);
    settle();

    // a line-buffer load and a query of the above row in the same cycle
    for (int x = 0; x <= 32; x += 4) begin
      tick(3);
      push_line_in(x);
      push_query(256 + x, 0);
      push_query(256 + x, 1);
      settle();
    end
    command(OP_ADVANCE, 0);
    for (int x = 0; x <= 32; x += 2) begin
      tick(3);
      push_line_in(x);
      push_query(256 + x, 0);
      push_query(256 + x, 0);
      settle();
    end
    query_all(0);
    settle();

    // two queued writes to one unit
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    case_two_queued_writes();

    // the protocol models' cases on command timing
    fresh_ctu();
    case_query_after_command();
    case_write_at_fold_end();
    case_write_at_reverse_mark();
    case_open_at_fold_end();
    case_query_at_fold_end();
    status_idle_check();
  endtask

  // Nested commits (R2, R3, R4, R8) and the fold and reclaim hazards

  // Units that every handle of a full chain writes in part
  int shared_units[6] = '{17, 34, 51, 68, 85, 102};

  function automatic void write_shared(int ver);
    foreach (shared_units[k])
      if (k < 2 || ((ver >> (k - 2)) & 1))
        void'(push_write(shared_units[k], ver));
  endfunction

  function automatic void query_shared();
    for (int h = 0; h < versions; h++)
      if (model.open[h])
        foreach (shared_units[k])
          push_query(shared_units[k], h);
  endfunction

  // When entries are taken lowest first, a chain opened in handle order has every entry above
  // its descendants' entries. This chain takes them the other way round: placeholder handles
  // hold the entries, and each one is aborted just before its number is opened one level
  // deeper. Every handle writes the same unit, and a query through each one must find its own
  // write, whatever the order of the entries. The deepest handle is then committed and reopened
  // at once, so that it takes the spare entry.
  task automatic chain_in_reverse();
    int u = shared_units[0];
    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, 0);
    void'(push_write(u, 0));
    settle();
    for (int h = versions - 1; h >= 1; h--) begin
      command(OP_ABORT, h);
      tick(20);
      command(OP_OPEN, h, h == versions - 1 ? 0 : h + 1);
      void'(push_write(u, h));
      settle();
    end
    for (int h = 0; h < versions; h++)
      push_query(u, h);
    settle();
    push_command(OP_COMMIT, 1);
    push_command(OP_OPEN, 1, 2);
    void'(push_write(u, 1, 4));
    for (int i = 0; i < 12; i++)
      push_query(u, i % 3, 4);
    settle();
    for (int h = 0; h < versions; h++)
      push_query(u, h);
    settle();
  endtask

  // A chain with the root's first entry at the bottom, again assuming that entries are taken
  // lowest first. A commit of a two-unit child into the empty root walks the root's row the
  // other way round, so the root moves to the child's entry. Placeholders then take every entry
  // but the spare, handle 1 last. Handle 1 is aborted and reopened, either at once with 256 units
  // to reclaim, so that it takes its old entry while the reclaim runs, or after its reclaim, when
  // the entry is free again. The other placeholders are then moved under it one by one, handle 2 last,
  // each after its own reclaim, and every handle writes the same unit.
  task automatic chain_with_moved_entries(bit beside_reclaim);
    int u = shared_units[0];
    int bottom = 1;
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    void'(push_write(u, 1));
    void'(push_write(shared_units[1], 1));
    settle();
    command(OP_COMMIT, 1);
    quiesce(50);
    for (int h = 2; h < versions; h++)
      push_command(OP_OPEN, h, 0);
    push_command(OP_OPEN, 1, 0);
    settle();
    if (beside_reclaim)
      for (int v = 0; v < 256; v++)
        void'(push_write(v, 1));
    settle();
    command(OP_ABORT, 1);
    if (beside_reclaim)
      command(OP_OPEN, 1, 0);
    quiesce(400);
    if (!beside_reclaim)
      command(OP_OPEN, 1, 0);
    for (int i = 0; i < versions - 2; i++) begin
      int h = i == versions - 3 ? 2 : 3 + i;
      command(OP_ABORT, h);
      tick(20);
      command(OP_OPEN, h, bottom);
      bottom = h;
    end
    for (int h = 0; h < versions; h++)
      void'(push_write(u, h));
    settle();
    for (int h = 0; h < versions; h++)
      push_query(u, h);
    query_shared();
    settle();
  endtask

  // Walks over slots in the upper half of a pool bank. Three handles fill 768 slots, so that the
  // slots taken after them lie at bank addresses of about 190 and above. The walked entries write
  // some units before the fill and the rest after it, so the case holds whichever end of a bank
  // the allocator fills first. The walked units lie in pointer-map bank 3, and the walks start
  // from the root's own entry and from the entry of the first open after an advance.
  function automatic void write_bank_units(int bank, int first, int last, int ver);
    for (int a = first; a <= last; a++)
      void'(push_write(bank_unit(bank, a), ver));
  endfunction

  function automatic void fill_pool(int first, int second, int third);
    for (int v = 0; v < 256; v++) begin
      void'(push_write(v, first));
      void'(push_write(v, second));
      void'(push_write(v, third));
    end
  endfunction

  task automatic upper_slot_walks();
    // a 64-unit winner into the full root: the fold reads the winner's fields
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    command(OP_OPEN, 3, 2);
    write_bank_units(3, 0, 31, 1);
    fill_pool(0, 2, 3);
    write_bank_units(3, 32, 63, 1);
    settle();
    query_all(1, 0);
    command(OP_ABORT, 3);
    command(OP_ABORT, 2);
    status_idle_check(1200);
    push_command(OP_COMMIT, 1);
    for (int i = 0; i < 200; i++)
      push_query(bank_unit(3, i % 64), 0);
    status_idle_check();
    query_all(0, 0);
    settle();

    // a 32-unit root into an 80-unit winner, walked the other way round: the fold reads the
    // root's fields, and moves them where the winner lacks the unit and frees them where it
    // has it
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    command(OP_OPEN, 3, 2);
    command(OP_OPEN, 4, 3);
    write_bank_units(3, 0, 15, 0);
    fill_pool(2, 3, 4);
    write_bank_units(3, 16, 31, 0);
    write_bank_units(3, 8, 23, 1);
    write_bank_units(3, 32, 63, 1);
    write_bank_units(0, 0, 31, 1);
    settle();
    query_all(0, 0);
    command(OP_ABORT, 4);
    command(OP_ABORT, 3);
    command(OP_ABORT, 2);
    status_idle_check(1800);
    push_command(OP_COMMIT, 1);
    for (int i = 0; i < 200; i++)
      push_query(bank_unit(3, i % 32), 0);
    status_idle_check();
    query_all(0, 0);
    settle();

    // A reclaim beside a full pool. The fill keeps its slots, and a new handle takes the freed
    // ones at once, so a slot freed in place of the right one is overwritten while still in use.
    fresh_ctu();
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 0);
    command(OP_OPEN, 3, 2);
    write_bank_units(3, 0, 31, 1);
    fill_pool(0, 2, 3);
    write_bank_units(3, 32, 63, 1);
    settle();
    query_all(1, 0);
    command(OP_ABORT, 1);
    status_idle_check();
    command(OP_OPEN, 4, 3);
    for (int v = 0; v < 140; v++)
      void'(push_write(v, 4));
    settle();
    for (int h = 0; h <= 4; h++)
      if (h != 1)
        query_all(h, 0);
    status_idle_check();
  endtask

  // Every handle open under the root, so that one entry is spare. Handle 1 holds many units, so
  // that its reclaim is long. After the abort of handle 1, its reopen takes the old entry while the
  // reclaim runs, and the entry of handle 2, aborted next, stays held until that reclaim ends.
  task automatic open_all_under_root(int units_first);
    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, 0);
    settle();
    for (int v = 0; v < units_first; v++)
      void'(push_write(v, 1));
    for (int h = 2; h <= 3; h++)
      for (int i = 0; i < 20; i++)
        void'(push_write(unit_in_rows(0), h));
    settle();
  endtask

  // Counts the cycles that cmt_ready stays low after the cycle that follows the acceptance of
  // the given command
  task automatic command_wait_length(int commands, output int waited);
    waited = 0;
    while (cmt_accepts.size() < commands)
      tick();
    tick();
    while (!cmt_ready && waited < 4000) begin
      tick();
      waited++;
    end
  endtask

  // A write through a reopened handle d cycles after its open, with every entry in use. The
  // reopen of handle 1 takes its old entry, and the abort of handle 2 no longer waits, since every
  // handle is open. Handle 2's own entry stays held behind handle 1's reclaim, so the reopen of
  // handle 2 takes the spare entry, the last one. Writes through handle 3, one every other cycle, go
  // first, so that the write through handle 2 comes d cycles after the open, and each of them
  // and the write through handle 2 must be accepted when offered. With d = 0 the write and the
  // open are accepted together and the write is dropped. Queries stream through handle 3 in the
  // other rows, and a query through handle 2 then sees the write. The writes after it can meet
  // the queries in a pool bank, so only the cycle checks hold them to the port's rules.
  task automatic case_write_after_reopen();
    int offsets[6] = '{0, 1, 2, 5, 12, 24};
    int u;
    int leading;
    int waited;
    bit reused;
    foreach (offsets[k]) begin
      int d = offsets[k];
      open_all_under_root(200);
      clear_accepts();
      push_command(OP_ABORT, 1);
      push_command(OP_OPEN, 1, 0);
      push_command(OP_ABORT, 2);
      settle();
      waited = cmt_waits[2];
      reused = cmt_accepts[1] - cmt_accepts[0] == 2;

      u = unit_in_rows(1);
      leading = d / 2;
      clear_accepts();
      push_command(OP_OPEN, 2, 0);
      for (int i = 0; i < leading; i++)
        void'(push_write(unit_in_rows(0), 3, i == 0 ? d % 2 : 0));
      void'(push_write(u, 2, leading == 0 ? d : 0));
      for (int i = 0; i < 4; i++)
        void'(push_write(unit_in_rows(0), 3));
      for (int i = 0; i < 80; i++)
        push_query(i % 4 == 3 ? u : unit_in_rows(1), i % 4 == 3 ? 2 : 3);
      settle();

      $display("nested: write through a reopened handle %0d cycles after its open, the abort before the open waited %0d cycles",
               d, waited);
      if (waited != 0 || !reused)
        fail($sformatf("write %0d cycles after a reopen: the abort of handle 2 waited %0d cycles, or the reopen of handle 1 waited for its old entry",
                       d, waited));
      if (cmt_accepts.size() != 1 || wr_accepts.size() != leading + 5)
        fail($sformatf("write %0d cycles after a reopen: %0d commands and %0d writes accepted, expected 1 and %0d",
                       d, cmt_accepts.size(), wr_accepts.size(), leading + 5));
      else
        for (int i = 0; i <= leading; i++)
          if (wr_accepts[i] - cmt_accepts[0] != d % 2 + 2 * i)
            fail($sformatf("write %0d of %0d, offered %0d cycles after the open of cycle %0d, was accepted in cycle %0d",
                           i + 1, leading + 5, d % 2 + 2 * i, cmt_accepts[0], wr_accepts[i]));
      push_query(u, 2);
      push_query(u, 0);
      settle();
      if (d == 0) begin
        reg_check('h8);
        reg_write('h8, 'h3F);
      end
      status_idle_check();
    end
  endtask

  // Query rate with every entry in use: the CTU of the query stream must end within the cycle
  // budget. Every handle holds about 860 / 12 units. After the 2,000th, 5,000th and 8,000th
  // queries two handles are aborted and reopened. The first reopen takes its old entry beside the
  // reclaim and the second the spare one. Every handle stays open, so neither abort waits at the
  // command port, and each open is accepted two cycles after its abort. The advance comes with the
  // 13,000th query. The CTU runs from its first query to the first query after the advance. With
  // new_writes set, each reopened handle is written soon after its open.
  task automatic case_reopen_query_rate(bit new_writes);
    int marks[3] = '{2000, 5000, 8000};
    int offsets[3] = '{2, 9, 24};
    int units = 860 / versions + 1;
    longint ctu_cycles;
    longint errors_before = query_errors;
    string label = new_writes ? "query stream with reopens and writes through them"
                              : "query stream with reopens";

    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, 0);
    settle();
    for (int h = 0; h < versions; h++) begin
      int picked[$];
      while (picked.size() < units) begin
        int v = $urandom_range(255);
        if (!(v inside {picked}))
          picked.push_back(v);
      end
      foreach (picked[i])
        void'(push_write(picked[i], h));
    end
    settle();
    tick(200);

    clear_accepts();
    stream_presented = 0;
    stream_target = 13000;
    gen_mode = 3;
    qry_auto = 1;
    foreach (marks[k]) begin
      while (qry_accepts.size() < marks[k])
        tick();
      push_command(OP_ABORT, 1 + 2 * k);
      push_command(OP_OPEN, 1 + 2 * k, 0);
      push_command(OP_ABORT, 2 + 2 * k);
      push_command(OP_OPEN, 2 + 2 * k, 0);

      // writes pushed in the cycle after each open's acceptance
      if (new_writes) begin
        while (cmt_accepts.size() < 4 * k + 2)
          tick();
        void'(push_write($urandom_range(255), 1 + 2 * k, 1));
        while (cmt_accepts.size() < 4 * k + 4)
          tick();
        void'(push_write($urandom_range(255), 2 + 2 * k, offsets[k] - 2));
      end

      while (cmt_accepts.size() < 4 * k + 4)
        tick();
      $display("nested: %s, the abort of handle %0d after the %0dth query waited %0d cycles at the command port",
               label, 2 + 2 * k, marks[k], cmt_waits[4 * k + 2]);
      if (cmt_waits[4 * k + 2] != 0 || cmt_accepts[4 * k + 1] - cmt_accepts[4 * k] != 2
          || cmt_accepts[4 * k + 3] - cmt_accepts[4 * k + 2] != 2)
        fail($sformatf("%s: the abort of handle %0d waited %0d cycles, or an open was not accepted two cycles after its abort",
                       label, 2 + 2 * k, cmt_waits[4 * k + 2]));
    end
    while (qry_accepts.size() <= stream_target)
      tick();
    stop_generators();
    gen_mode = 0;
    settle();

    ctu_cycles = qry_accepts[stream_target] - qry_accepts[0];
    $display("nested: %s, %0d cycles from the first query of the CTU to the first after its advance (at most 13071)",
             label, ctu_cycles);
    if (cmt_accepts.size() != 13 || cmt_accepts[12] != qry_accepts[stream_target - 1])
      fail($sformatf("%s: the advance was not accepted with the last query of the CTU", label));
    if (ctu_cycles > 13071)
      fail($sformatf("%s: the CTU took %0d cycles, more than 13071", label, ctu_cycles));
    if (query_errors != errors_before)
      fail($sformatf("%s: %0d queries through handles that were not open", label, query_errors - errors_before));
    if (new_writes) begin
      foreach (marks[k]) begin
        longint first = cmt_accepts[4 * k + 1];
        longint second = cmt_accepts[4 * k + 3];
        $display("nested: %s, writes %0d cycles after the open of handle %0d and %0d after the open of handle %0d",
                 label, wr_accepts[2 * k] - first, 1 + 2 * k, wr_accepts[2 * k + 1] - second, 2 + 2 * k);
        if (wr_accepts[2 * k] - first != 3)
          fail($sformatf("%s: the write through handle %0d, offered 3 cycles after its open, was accepted after %0d",
                         label, 1 + 2 * k, wr_accepts[2 * k] - first));
        if (wr_accepts[2 * k + 1] - second != offsets[k])
          fail($sformatf("%s: the write through handle %0d, offered %0d cycles after its open, was accepted after %0d",
                         label, 2 + 2 * k, offsets[k], wr_accepts[2 * k + 1] - second));
      end
    end
    status_idle_check();
  endtask

  // Write rate beside a reopen. With every entry in use after the reopen of handle 2 (handle 2's
  // old entry waits behind handle 1's reclaim), writes through other handles come one every other
  // cycle, and each must be accepted at the first
  // cycle that allows it: with no write through handle 2, with one through it among them, and
  // with one through it behind a write to an outside position, which is dropped. The units lie in
  // rows 13 and 15, which no walk of the case reads.
  task automatic case_write_rate_beside_reopen();
    string labels[3] = '{"no write through the reopened handle", "one write through it among them",
                         "one write through it after an outside one"};
    int u;
    int gap;
    int waited;
    foreach (labels[variant]) begin
      open_all_under_root(200);
      push_command(OP_ABORT, 1);
      push_command(OP_OPEN, 1, 0);
      push_command(OP_ABORT, 2);
      settle();

      u = unit_in_rows(0);
      clear_accepts();
      push_command(OP_OPEN, 2, 0);
      if (variant == 2) begin
        void'(push_write(256 + $urandom_range(48), 2, 1));
        void'(push_write(u, 2));
      end
      for (int i = 0; i < 32; i++) begin
        int row = i < 16 ? 13 : 15;
        void'(push_write(16 * row + i % 16, 3 + i % (versions - 3), i == 0 && variant != 2 ? 1 : 0));
        if (variant == 1 && i == 9)
          void'(push_write(u, 2));
      end
      command_wait_length(1, waited);
      while (wr_accepts.size() < (variant == 0 ? 32 : variant == 1 ? 33 : 34))
        tick();
      tick(2);

      gap = 2;
      for (int i = 1; i < wr_accepts.size(); i++)
        if (wr_accepts[i] - wr_accepts[i - 1] > gap)
          gap = int'(wr_accepts[i] - wr_accepts[i - 1]);
      $display("nested: writes beside a reopen, %s: %0d writes in %0d cycles, longest gap %0d cycles, cmt_ready low %0d cycles after the open",
               labels[variant], wr_accepts.size(), wr_accepts[$] - wr_accepts[0], gap, waited);
      if (gap != 2)
        fail($sformatf("writes beside a reopen, %s: a write waited %0d cycles after the one before",
                       labels[variant], gap));
      if (wr_accepts[0] != cmt_accepts[0] + 1)
        fail($sformatf("writes beside a reopen, %s: the first write, offered in the cycle after the open, was accepted %0d cycles after it",
                       labels[variant], wr_accepts[0] - cmt_accepts[0]));
      settle();
      push_query(u, 2);
      push_query(u, 0);
      settle();
      if (variant == 2) begin
        reg_check('h8);
        reg_write('h8, 'h3F);
      end
      status_idle_check();
    end
  endtask

  // Writes through a reopened handle at exact cycles. Every handle is open under the root, but
  // handle 5 under handle 4, and handle 2 holds all 64 units of pointer-map bank 0. Handle 2 is
  // aborted and reopened under handle 3 at once, so that the reopen takes the old entry while its
  // reclaim runs. Handle 5 is then committed, reopened and committed again, which leaves handle 5
  // closed and both spare entries in folds. The port takes every command while a fold is queued,
  // so it rises two cycles after the second commit, and a third open of handle 5 is accepted then
  // and waits inside the block until the first fold of handle 5 ends. That fold is empty and runs
  // behind the reclaim, so cmt_ready rises at the reclaim's end and a fixed offset more. The
  // trials' own traffic stays in pointer-map bank 3, where it never delays the reclaim, so
  // cmt_ready rises at the same offset from the open in every trial. A first trial with no write
  // finds that offset.
  int reclaim_end = -1;

  unit_data_t reopen_values[$];
  unit_data_t reopen_root_values[2];

  task automatic reopen_setup(int first, int second);
    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, h == 5 ? 4 : 0);
    settle();
    reopen_root_values[0] = push_write(first, 0);
    reopen_root_values[1] = push_write(second, 0);
    for (int address = 0; address < 64; address++)
      void'(push_write(bank_unit(0, address), 2));
    settle();
    tick(20);
    clear_accepts();
  endtask

  // One trial: the abort and reopen of handle 2, writes through it at the given offsets from the
  // open's acceptance, the commands on handle 5, then optionally the commit of handle 2, and a
  // query in every cycle from the cycle after the open on. The queries read the first unit
  // through handle 2 and both units through its parent, or only the parent where handle 2 is
  // committed. Returns the offsets of the accepted writes and of the rise of cmt_ready after the
  // third open of handle 5, and wr_ready by offset. The written data stays in reopen_values.
  task automatic reopen_trial(int units[$], int offsets[$], bit commit, output int accepted[$],
                              output int rise, output bit ready[int]);
    longint opened;
    int first = bank_unit(3, 10);
    int second = bank_unit(3, 11);

    reopen_setup(first, second);
    push_command(OP_ABORT, 2);
    push_command(OP_OPEN, 2, 3);
    reopen_values.delete();
    foreach (units[i])
      reopen_values.push_back(push_write(units[i], 2, i == 0 ? offsets[0] + 2 : offsets[i] - offsets[i - 1] - 1));
    push_command(OP_COMMIT, 5);
    push_command(OP_OPEN, 5, 4);
    push_command(OP_COMMIT, 5);
    push_command(OP_OPEN, 5, 4);
    if (commit)
      push_command(OP_COMMIT, 2);
    for (int i = 0; i < 400; i++) begin
      int ver = commit || i % 3 != 0 ? 3 : 2;
      push_query(ver == 2 || i % 3 == 1 ? first : second, ver, i == 0 ? 3 : 0);
    end

    while (cmt_accepts.size() < 2)
      tick();
    opened = cmt_accepts[1];
    if (opened - cmt_accepts[0] != 2)
      fail($sformatf("reopen trials: the reopen of handle 2 was accepted %0d cycles after its abort, expected 2",
                     opened - cmt_accepts[0]));
    rise = -1;
    while (rise < 0 || cycle < opened + rise + 12) begin
      ready[int'(cycle - opened)] = wr_ready;
      if (rise < 0 && cmt_accepts.size() >= 6 && cmt_ready && cycle > cmt_accepts[5] + 1)
        rise = int'(cycle - opened);
      tick();
      if (cycle - opened > 2000) begin
        fail("reopen trials: cmt_ready did not rise after the third open of handle 5");
        finish_run();
      end
    end
    if (cmt_accepts[5] - opened != 8)
      fail($sformatf("reopen trials: the commands on handle 5 waited, the third open accepted %0d cycles after the reopen, expected 8",
                     cmt_accepts[5] - opened));
    accepted.delete();
    foreach (wr_accepts[i])
      accepted.push_back(int'(wr_accepts[i] - opened));
    settle();
  endtask

  // Checks a trial against the offset of the rise in a trial with no write (reclaim_end): every
  // write through the reopened handle is accepted when offered, wr_ready is high in every cycle
  // that does not follow an accepted write, and cmt_ready rises at that offset, one cycle later at
  // most where a write in the pipeline's first stage holds a walk's end.
  function automatic void reopen_trial_check(string label, int offsets[$], int accepted[$], int rise,
                                             bit ready[int]);
    int low_offsets[$];
    if (accepted.size() != offsets.size()) begin
      fail($sformatf("%s: %0d of %0d writes accepted", label, accepted.size(), offsets.size()));
      return;
    end
    foreach (offsets[i])
      if (accepted[i] != offsets[i])
        fail($sformatf("%s: write %0d offered %0d cycles after the open was accepted after %0d", label, i + 1,
                       offsets[i], accepted[i]));
    foreach (ready[offset])
      if (offset >= 1 && !ready[offset] && !(offset - 1 inside {accepted}))
        low_offsets.push_back(offset);
    if (low_offsets.size() > 0)
      fail($sformatf("%s: wr_ready low after the reopen with no write accepted in the cycle before, at offsets%s",
                     label, offsets_text(low_offsets)));
    $display("nested: %s, writes accepted at offsets%s, cmt_ready rose at %0d, with no write at %0d",
             label, offsets_text(accepted), rise, reclaim_end);
    if (rise < reclaim_end || rise > reclaim_end + 1)
      fail($sformatf("%s: cmt_ready rose %0d cycles after the reopen, expected %0d or %0d", label, rise,
                     reclaim_end, reclaim_end + 1));
  endfunction

  // The responses are checked against the model, so the model itself must hold the rule's answer
  function automatic void reopen_model_check(string label, int unit, int ver, unit_data_t value);
    if (model.view(ver, unit) !== value)
      fail($sformatf("%s: the model's view of unit %0d through handle %0d is not the expected write", label,
                     unit, ver));
  endfunction

  // Offsets in order, with runs of consecutive ones as "first to last"
  function automatic string offsets_text(int values[$]);
    string text = "";
    int i = 0;
    while (i < values.size()) begin
      int j = i;
      while (j + 1 < values.size() && values[j + 1] == values[j] + 1)
        j++;
      if (j - i >= 2)
        text = {text, $sformatf(" %0d to %0d", values[i], values[j])};
      else
        for (int k = i; k <= j; k++)
          text = {text, $sformatf(" %0d", values[k])};
      i = j + 1;
    end
    return text;
  endfunction

  // Writes through the reopened handle, each followed by queries through it and its parent: the
  // first write offered 0, 1 and 2 cycles after the open (at 0 the handle is still closed and the
  // write is dropped), then two writes of one unit, and then the second of them offered from two
  // cycles before the rise of cmt_ready to one cycle after it, where the end of the walks meets
  // the write. The later write wins in every case, and later queries through the handle return it.
  task automatic case_reopen_write_order();
    int unit = bank_unit(3, 10);
    int accepted[$];
    int rise;
    bit ready[int];
    offset_sweep sweep = new("second write of one unit, offset from the rise of cmt_ready");

    reopen_trial('{}, '{}, 0, accepted, rise, ready);
    reclaim_end = rise;
    $display("nested: reopen trials, cmt_ready rises %0d cycles after the reopen of handle 2, behind its reclaim and the open that waits for it",
             reclaim_end);
    if (reclaim_end < 60)
      fail($sformatf("reopen trials: cmt_ready rose %0d cycles after the reopen of handle 2, before a reclaim of 64 units could end",
                     reclaim_end));

    for (int offset = 0; offset <= 2; offset++) begin
      reopen_trial('{unit}, '{offset}, 0, accepted, rise, ready);
      reopen_trial_check($sformatf("write offered %0d cycles after the reopen", offset), '{offset}, accepted, rise,
                         ready);
      if (offset == 0) begin
        reopen_model_check("write offered with the reopen", unit, 2, reopen_root_values[0]);
        reg_check('h8);
        reg_write('h8, 'h3F);
      end else begin
        reopen_model_check($sformatf("write offered %0d cycles after the reopen", offset), unit, 2, reopen_values[0]);
      end
    end

    reopen_trial('{unit, unit}, '{3, 7}, 0, accepted, rise, ready);
    reopen_trial_check("two writes of one unit", '{3, 7}, accepted, rise, ready);
    reopen_model_check("two writes of one unit", unit, 2, reopen_values[1]);
    reopen_model_check("two writes of one unit", unit, 3, reopen_root_values[0]);

    for (int s = -2; s <= 1; s++) begin
      reopen_trial('{unit, unit}, '{3, reclaim_end + s}, 0, accepted, rise, ready);
      reopen_trial_check($sformatf("second write offered %0d cycles from the rise of cmt_ready", s),
                         '{3, reclaim_end + s}, accepted, rise, ready);
      reopen_model_check($sformatf("second write offered %0d cycles from the rise of cmt_ready", s), unit, 2,
                         reopen_values[1]);
      if (accepted.size() == 2)
        sweep.note(accepted[1] - reclaim_end);
    end
    sweep_report(sweep, -2, 1);
    status_idle_check();
  endtask

  // The commit of the reopened handle, offered behind two writes through it of different units
  // and the commands on handle 5, waits behind the third open of handle 5, which holds the
  // command register until the first fold of handle 5 ends, and is accepted when cmt_ready rises.
  // The parent then sees both units. Had the commit overtaken a write, the write would find its
  // handle closed and set the error bit.
  task automatic case_commit_after_reopen_writes();
    int accepted[$];
    int rise;
    bit ready[int];
    reopen_trial('{bank_unit(3, 10), bank_unit(3, 11)}, '{3, 7}, 1, accepted, rise, ready);
    reopen_trial_check("commit behind two writes", '{3, 7}, accepted, rise, ready);
    if (cmt_accepts.size() != 7 || cmt_accepts[6] - cmt_accepts[1] != rise)
      fail("reopen trials: the commit was not accepted in the cycle in which cmt_ready rose");
    reopen_model_check("commit behind two writes", bank_unit(3, 10), 3, reopen_values[0]);
    reopen_model_check("commit behind two writes", bank_unit(3, 11), 3, reopen_values[1]);
    reg_check('h8);
    status_idle_check();
  endtask

  // Write and query rates across reopens with every entry in use (the interface specification,
  // Commit port). Every handle holds 852 / VERSIONS units (7i + 13h) mod 256, so that every entry
  // but the spare is taken and a reclaim is long. The first reopen of each pair takes its old
  // entry and the second the spare, and no command waits, since every handle stays open. Writes
  // through the root and through the reopened handle must go in one every other cycle meanwhile.
  // In the second part queries of unit 1 through the root take pointer-map bank 1 in every
  // cycle, so that the reclaims wait for them, and the root's writes use the other three banks. The queries start three cycles after the write of unit 33, which is in bank 1
  // too: started with it, they would hold it at the head of the write queue, by the rule that
  // queries come first, and the root's writes would queue behind it.
  function automatic int spread_unit(int ver, int i);
    return (7 * i + 13 * ver) % 256;
  endfunction

  // Cycles in the window in which wr_ready was low although no write was accepted in the cycle
  // before, which the write port allows only for a full queue or a short pool
  function automatic void write_rate_check(string label, longint from, longint to, longint lows[$]);
    int low_offsets[$];
    foreach (lows[i])
      if (lows[i] >= from && lows[i] <= to)
        low_offsets.push_back(int'(lows[i] - from));
    if (low_offsets.size() > 0)
      fail($sformatf("%s: wr_ready low in %0d cycles that followed no accepted write, at offsets%s from cycle %0d",
                     label, low_offsets.size(), offsets_text(low_offsets), from));
    for (int i = 1; i < wr_accepts.size(); i++)
      if (wr_accepts[i] >= from && wr_accepts[i] <= to && wr_accepts[i] - wr_accepts[i - 1] != 2) begin
        fail($sformatf("%s: write %0d accepted in cycle %0d, %0d cycles after the one before", label, i + 1,
                       wr_accepts[i], wr_accepts[i] - wr_accepts[i - 1]));
        break;
      end
  endfunction

  function automatic void reopen_waits_text(string label, int handles[4]);
    $display("nested: %s, cmt_ready low before the abort of %0d: %0d cycles, the open of %0d: %0d, the abort of %0d: %0d, the open of %0d: %0d",
             label, handles[0], cmt_waits[0], handles[1], cmt_waits[1], handles[2], cmt_waits[2], handles[3],
             cmt_waits[3]);
    if (cmt_accepts[1] - cmt_accepts[0] != 2 || cmt_accepts[3] - cmt_accepts[2] != 2)
      fail($sformatf("%s: an open was not accepted in the second cycle after its abort, with an entry free", label));
    if (cmt_accepts[2] - cmt_accepts[1] != 2)
      fail($sformatf("%s: the abort of handle %0d waited %0d cycles with every handle open", label, handles[2],
                     cmt_waits[2]));
  endfunction

  task automatic case_reopen_write_rate();
    int units = 852 / versions;
    int held[$];
    longint lows[$];
    longint from;
    longint to;
    longint rise;
    int waited;
    string label;

    core_reset();
    tick(2);
    clear_accepts();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, 0);
    settle();
    for (int i = 1; i < cmt_accepts.size(); i++)
      if (cmt_accepts[i] - cmt_accepts[i - 1] != 2)
        fail($sformatf("write rate across reopens: open %0d accepted %0d cycles after the one before", i + 1,
                       cmt_accepts[i] - cmt_accepts[i - 1]));
    for (int h = 0; h < versions; h++)
      for (int i = 0; i < units; i++)
        void'(push_write(spread_unit(h, i), h));
    settle();
    tick(100);

    // part 1: writes through handle 4 from the cycle after its open, then through the root
    label = "write rate across reopens, part 1";
    clear_accepts();
    wr_gate_commands = commands_total + 4;
    push_command(OP_ABORT, 3);
    push_command(OP_OPEN, 3, 0);
    push_command(OP_ABORT, 4);
    push_command(OP_OPEN, 4, 0);
    void'(push_write(11, 4));
    void'(push_write(48, 4));
    for (int i = 0; i < units; i++)
      void'(push_write(spread_unit(0, i), 0));
    rise = -1;
    while (wr_fifo.size() != 0 || wr_valid || rise < 0) begin
      tick();
      if (cmt_accepts.size() == 4 && !wr_ready && last_wr_accept != cycle - 1 && (wr_fifo.size() != 0 || wr_valid))
        lows.push_back(cycle);
      if (cmt_accepts.size() == 4 && cmt_ready && rise < 0)
        rise = cycle;
    end
    from = cmt_accepts[3] + 1;
    to = last_wr_accept;
    waited = int'(rise - cmt_accepts[3] - 2);
    settle();
    reopen_waits_text(label, '{3, 3, 4, 4});
    $display("nested: %s, %0d writes in cycles %0d to %0d after the open of handle 4, cmt_ready low %0d cycles after it",
             label, wr_accepts.size(), wr_accepts[0] - cmt_accepts[3], to - cmt_accepts[3], waited);
    if (wr_accepts[0] != from)
      fail($sformatf("%s: the write through handle 4, offered in the cycle after its open, was accepted %0d cycles after it",
                     label, wr_accepts[0] - cmt_accepts[3]));
    write_rate_check(label, from, to, lows);

    // part 2: the same with the query stream
    label = "write rate across reopens, part 2";
    for (int i = 0; i < units; i++)
      if (((spread_unit(0, i) >> 4) & 1) * 2 + (spread_unit(0, i) & 1) != 1)
        held.push_back(spread_unit(0, i));
    clear_accepts();
    lows.delete();
    wr_gate_commands = commands_total + 4;
    qry_gate_commands = commands_total + 4;
    push_command(OP_ABORT, 7);
    push_command(OP_OPEN, 7, 0);
    push_command(OP_ABORT, 8);
    push_command(OP_OPEN, 8, 0);
    void'(push_write(33, 8));
    void'(push_write(70, 8));
    for (int i = 0; i < 1500; i++)
      push_query(1, 0, i == 0 ? 3 : 0);
    for (int i = 0; i < 760; i++)
      void'(push_write(held[i % held.size()], 0));
    rise = -1;
    while (qry_fifo.size() != 0 || qry_valid) begin
      tick();
      if (cmt_accepts.size() == 4 && !wr_ready && last_wr_accept != cycle - 1)
        lows.push_back(cycle);
      if (cmt_accepts.size() == 4 && cmt_ready && rise < 0)
        rise = cycle;
    end
    from = cmt_accepts[3] + 1;
    to = last_qry_accept;
    wr_fifo.delete();
    while (rise < 0) begin
      tick();
      if (cmt_ready)
        rise = cycle;
    end
    waited = int'(rise - cmt_accepts[3] - 2);
    settle();
    reopen_waits_text(label, '{7, 7, 8, 8});
    $display("nested: %s, %0d queries in cycles %0d to %0d after the open of handle 8, %0d writes, cmt_ready low %0d cycles after it",
             label, qry_accepts.size(), qry_accepts[0] - cmt_accepts[3], to - cmt_accepts[3], wr_accepts.size(), waited);
    if (wr_accepts[0] != from || qry_accepts[0] != from + 3)
      fail($sformatf("%s: the write through handle 8 and the first query, offered 1 and 4 cycles after its open, were accepted %0d and %0d cycles after it",
                     label, wr_accepts[0] - cmt_accepts[3], qry_accepts[0] - cmt_accepts[3]));
    if (qry_accepts[$] - qry_accepts[0] != qry_accepts.size() - 1)
      fail($sformatf("%s: %0d queries took %0d cycles", label, qry_accepts.size(), qry_accepts[$] - qry_accepts[0] + 1));
    write_rate_check(label, from, to, lows);
    query_all(8, 0);
    query_all(0, 0);
    settle();
    status_idle_check();
  endtask

  // An open that waits for an entry (the interface specification, Commit port and Write port).
  // Every handle is open under the root but the deepest, which is under the one above it, and both
  // hold 48 units, so that a fold of the deepest handle walks 48 units or more. The deepest handle
  // is committed, reopened and committed again, which puts both spare entries in folds, handle 1
  // is aborted, and the deepest handle is opened once more. The port takes all five commands two
  // cycles apart, and the last open waits inside the block for the end of the first fold. A write
  // through its handle, offered in the cycle after the open, is accepted and waits with wr_ready
  // low, and a second one behind it is accepted in the cycle after the first takes effect, which
  // is the cycle in which cmt_ready rises. Queries through the handle in every cycle must see the
  // parent's view until then and the write from then on. Then the deepest handle writes 30 more
  // units, and its commit, reopen, second commit and an advance are each taken two cycles after
  // the one before, while the first fold still runs.
  task automatic case_waiting_open();
    int deep = versions - 1;
    int upper = versions - 2;
    int unit = 20;
    int next_unit = 21;
    unit_data_t parent_value;
    unit_data_t written;
    longint opened;
    longint rise = -1;
    int low_cycles = 0;
    int high_cycles = 0;

    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, h == deep ? upper : 0);
    settle();
    for (int i = 0; i < 48; i++) begin
      void'(push_write(i, upper));
      void'(push_write(100 + i, deep));
    end
    settle();
    tick(20);
    parent_value = model.view(upper, unit);

    // five commands, then the writes and queries from the cycle after the last
    clear_accepts();
    push_command(OP_COMMIT, deep);
    push_command(OP_OPEN, deep, upper);
    push_command(OP_COMMIT, deep);
    push_command(OP_ABORT, 1);
    push_command(OP_OPEN, deep, upper);
    wr_gate_commands = commands_total + 5;
    qry_gate_commands = commands_total + 5;
    written = push_write(unit, deep);
    void'(push_write(next_unit, deep));
    for (int i = 0; i < 160; i++)
      push_query(i % 4 == 3 ? next_unit : unit, i % 8 == 7 ? upper : deep);

    while (cmt_accepts.size() < 5)
      tick();
    opened = cmt_accepts[4];
    tick();
    while (rise < 0) begin
      if (cmt_ready) begin
        rise = cycle;
        if (model.view(deep, unit) !== parent_value)
          fail("waiting open: the model shows the held write before the open took effect");
      end else if (wr_accepts.size() == 1 && cycle > wr_accepts[0]) begin
        if (wr_ready)
          high_cycles++;
        else
          low_cycles++;
      end
      tick();
      if (cycle - opened > 3000) begin
        fail("waiting open: cmt_ready did not rise after the open");
        finish_run();
      end
    end
    settle();

    $display("nested: waiting open accepted in cycle %0d, cmt_ready rose in cycle %0d, writes accepted in cycles %0d and %0d, wr_ready low in %0d cycles and high in %0d between them",
             opened, rise, wr_accepts[0], wr_accepts.size() > 1 ? wr_accepts[1] : -1, low_cycles, high_cycles);
    for (int i = 1; i < 5; i++)
      if (cmt_accepts[i] - cmt_accepts[i - 1] != 2)
        fail($sformatf("waiting open: command %0d was accepted %0d cycles after the one before, expected 2",
                       i + 1, cmt_accepts[i] - cmt_accepts[i - 1]));
    if (rise - opened < 3)
      fail($sformatf("waiting open: cmt_ready rose %0d cycles after the open, so the open did not wait", rise - opened));
    if (wr_accepts.size() != 2 || wr_accepts[0] != opened + 1)
      fail("waiting open: the first write through the new handle was not accepted in the cycle after the open");
    else if (wr_accepts[1] != rise + 1)
      fail($sformatf("waiting open: the second write was accepted %0d cycles after cmt_ready rose, expected 1",
                     wr_accepts[1] - rise));
    if (high_cycles != 0)
      fail($sformatf("waiting open: wr_ready high in %0d cycles while the held write waited", high_cycles));
    reopen_model_check("waiting open", unit, deep, written);
    if (qry_accepts.size() != 160 || qry_accepts[0] != opened + 1 || qry_accepts[159] != opened + 160)
      fail("waiting open: the queries through the new handle did not go in one every cycle from the open on");
    if (qry_accepts[159] <= rise)
      fail("waiting open: the queries ended before the held write took effect");
    status_idle_check();

    // commands that end a CTU while the first fold runs
    for (int i = 0; i < 30; i++)
      void'(push_write(150 + i, deep));
    settle();
    tick(20);
    clear_accepts();
    push_command(OP_COMMIT, deep);
    push_command(OP_OPEN, deep, upper);
    push_command(OP_COMMIT, deep);
    push_command(OP_ADVANCE, 0);
    settle();
    while (advance_accepts.size() > 0)
      tick();
    for (int i = 1; i < 4; i++)
      if (cmt_accepts[i] - cmt_accepts[i - 1] != 2)
        fail($sformatf("folds before an advance: command %0d was accepted %0d cycles after the one before, expected 2",
                       i + 1, cmt_accepts[i] - cmt_accepts[i - 1]));
    query_all(0);
    settle();
    status_idle_check();
  endtask

  task automatic test_nested();
    int u;
    int waits = 0;
    int deep;
    int upper;

    // R2: three levels of commits back to back, queried through every handle
    for (int round = 0; round < 3; round++) begin
      command(OP_OPEN, 1, 0);
      command(OP_OPEN, 2, 1);
      command(OP_OPEN, 4, 2);
      for (int i = 0; i < 48; i++)
        void'(push_write($urandom_range(255), 1));
      for (int i = 0; i < 64; i++)
        void'(push_write($urandom_range(255), 2));
      for (int i = 0; i < 96; i++)
        void'(push_write($urandom_range(255), 4));
      settle();
      tick(3);
      for (int i = 0; i < 600; i++) begin
        int handles[$];
        handles = i < 10 ? '{0, 1, 2, 4} : i < 12 + 2 * round ? '{0, 1, 2} : round == 2 ? '{0} : '{0, 1};
        push_query($urandom_range(255), handles[i % handles.size()]);
      end
      push_command(OP_COMMIT, 4, 0, 10);
      push_command(OP_COMMIT, 2, 0, 1 + 2 * round);
      if (round == 2)
        push_command(OP_COMMIT, 1, 0, 1);
      // writes through the parent while its folds run
      if (round != 2)
        for (int i = 0; i < 40; i++)
          void'(push_write($urandom_range(255), 1, i == 0 ? 30 : 0));
      settle();
      $display("nested: commits accepted up to cycle %0d", last_cmt_accept);
      tick(400);
      query_all(0, 0);
      if (round != 2) begin
        query_all(1, 0);
        settle();
        command(OP_COMMIT, 1);
      end
      settle();
    end
    status_idle_check();

    // R3: abort a handle one to eight cycles after a child's commit into it
    for (int d = 1; d <= 8; d++) begin
      command(OP_OPEN, 5, 0);
      for (int i = 0; i < 12; i++)
        void'(push_write($urandom_range(255), 5));
      settle();
      command(OP_OPEN, 6, 5);
      for (int i = 0; i < 20; i++)
        void'(push_write($urandom_range(255), 6));
      settle();
      tick(3);
      push_command(OP_COMMIT, 6);
      push_command(OP_ABORT, 5, 0, d - 1);
      for (int i = 0; i < 20; i++)
        push_query($urandom_range(255), 0);
      settle();
      $display("nested: abort %0d cycles after the commit into it", last_cmt_accept - previous_cmt_accept);
      command(OP_OPEN, 5, 0);
      query_all(5, 0);
      command(OP_ABORT, 5);
      status_idle_check();
    end

    // R4 and R8: every handle open in one chain, so that all entries but the spare are in use,
    // then the deepest handle committed and reopened at once with traffic behind the open. Every
    // handle writes some of the shared units, so that the resolve picks owners among all entries
    // of the chain, and the deepest handle goes on writing them while its entries change.
    fresh_ctu();
    deep = versions - 1;
    upper = versions - 2;
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, h - 1);
    settle();
    write_shared(0);
    for (int h = 1; h < versions; h++) begin
      for (int i = 0; i < 4; i++)
        void'(push_write($urandom_range(255), h));
      write_shared(h);
    end
    settle();
    query_shared();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < (round % 2 == 0 ? 64 : 4); i++)
        void'(push_write($urandom_range(255), deep));
      settle();
      tick(3);
      push_command(OP_COMMIT, deep);
      push_command(OP_OPEN, deep, upper);
      for (int i = 0; i < 8; i++) begin
        u = $urandom_range(255);
        void'(push_write(u, deep, 3));
        push_query(u, deep, 3);
        push_query(u, upper);
      end
      for (int i = 0; i < 20; i++)
        push_query($urandom_range(255), deep);
      while (cmt_fifo.size() != 0 || cmt_valid)
        tick();
      tick();
      if (!cmt_ready)
        waits++;
      settle();
      write_shared(deep);
      settle();
      query_shared();
    end
    $display("nested: %0d reopens found the command port busy after the open", waits);
    tick(300);
    query_all(deep, 0);
    query_all(upper, 0);
    settle();

    // the fold's direction, seen as the wait of a commit for the fold's entry
    command(OP_ABORT, deep);
    command(OP_ABORT, upper);
    command(OP_OPEN, upper, upper - 1);
    void'(push_write(bank_unit(3, 62), upper));
    void'(push_write(bank_unit(3, 63), upper));
    settle();
    command(OP_OPEN, deep, upper);
    for (int v = 0; v < 200; v++)
      void'(push_write(v, deep));
    quiesce(800);
    fold_wait_case(deep, upper, "200 units into 2", 40);
    void'(push_write(bank_unit(3, 60), deep));
    void'(push_write(bank_unit(3, 61), deep));
    quiesce(800);
    fold_wait_case(deep, upper, "2 units into 202", 40);
    query_shared();
    query_all(deep, 0);
    settle();

    for (int h = versions - 1; h >= 1; h--)
      push_command(h % 3 == 0 ? OP_ABORT : OP_COMMIT, h);
    settle();
    query_all(0, 0);
    status_idle_check();
    chain_in_reverse();
    chain_with_moved_entries(1);
    chain_with_moved_entries(0);

    // a write through the parent during a fold
    command(OP_OPEN, 1, 0);
    void'(push_write(5, 1));
    settle();
    command(OP_OPEN, 2, 1);
    for (int v = 8; v <= 63; v++)
      void'(push_write(v, 2));
    settle();
    tick(3);
    push_command(OP_COMMIT, 2);
    void'(push_write(5, 1, 1));
    void'(push_write(40, 1, 4));
    void'(push_write(9, 1, 20));
    for (int i = 0; i < 200; i++)
      push_query(i % 3 == 0 ? 5 : i % 3 == 1 ? 40 : 9, 1);
    settle();
    tick(500);
    push_query(5, 1);
    push_query(40, 1);
    push_query(9, 1);
    query_all(1, 0);
    settle();
    command(OP_COMMIT, 1);
    query_all(0, 0);
    status_idle_check();

    // a fold and a new child's writes to the same pointer words
    command(OP_OPEN, 1, 0);
    for (int v = 8; v <= 63; v++)
      void'(push_write(v, 1));
    settle();
    command(OP_OPEN, 2, 1);
    for (int v = 8; v <= 63; v++)
      void'(push_write(v, 2));
    settle();
    tick(3);
    push_command(OP_COMMIT, 2);
    push_command(OP_OPEN, 3, 1);
    for (int v = 8; v <= 63; v++)
      void'(push_write(v, 3, v == 8 ? 2 : 0));
    for (int i = 0; i < 150; i++)
      push_query(8 + $urandom_range(55), i % 2 == 0 ? 1 : 3);
    settle();
    command(OP_ABORT, 3);
    query_units(1, 8, 63);
    settle();
    tick(500);
    query_units(1, 8, 63);
    settle();
    command(OP_ABORT, 1);
    status_idle_check();

    // an aborted handle's slots are reclaimed while its number and unit are reused
    for (int round = 0; round < 2; round++) begin
      int reuse = round == 0 ? 2 : 1;
      command(OP_OPEN, 1, 0);
      void'(push_write(0, 1));
      for (int v = 1; v <= 150; v++)
        void'(push_write(v, 1));
      settle();
      tick(3);
      push_command(OP_ABORT, 1);
      push_command(OP_OPEN, reuse, 0);
      void'(push_write(0, reuse, 3));
      for (int i = 0; i < 100; i++)
        push_query(0, reuse);
      settle();
      command(OP_OPEN, 3, reuse);
      for (int i = 0; i < 300; i++) begin
        void'(push_write(1 + $urandom_range(254), i % 2 == 0 ? reuse : 3));
        if (i % 4 == 0)
          push_query(0, reuse);
      end
      settle();
      tick(300);
      query_all(reuse, 0);
      query_all(3, 0);
      settle();
      command(OP_ABORT, 3);
      command(OP_ABORT, reuse);
      status_idle_check();
    end

    // the protocol models' cases on folds and reclaims
    case_parent_write_during_fold();
    case_fold_and_new_entry_on_one_word();
    case_reopen_during_reclaim();
    case_fold_over_target_write();
    case_fold_end_with_queued_write();
    status_idle_check();
    upper_slot_walks();
    case_write_after_reopen();
    case_reopen_query_rate(0);
    case_reopen_query_rate(1);
    case_write_rate_beside_reopen();
    case_reopen_write_order();
    case_commit_after_reopen_writes();
    case_reopen_write_rate();
    case_waiting_open();
  endtask

  // Advance with folds and reclaims pending (R5), and the ports during it

  task automatic test_advance();

    for (int round = 0; round < 3; round++) begin
      command(OP_OPEN, 1, 0);
      for (int i = 0; i < 200; i++)
        void'(push_write($urandom_range(255), 1));
      for (int v = 240; v <= 255; v++)
        void'(push_write(v, 0));
      settle();
      command(OP_OPEN, 2, 1);
      for (int i = 0; i < 100; i++)
        void'(push_write($urandom_range(255), 2));
      settle();
      command(OP_OPEN, 3, 0);
      for (int i = 0; i < 150; i++)
        void'(push_write($urandom_range(255), 3));
      for (int x = 0; x <= 32; x++)
        if ($urandom_range(3) != 0)
          push_line_in(x);
      push_line_in(7);
      push_line_in(7);
      settle();

      tick(3);
      push_command(OP_ABORT, 3);
      push_command(OP_COMMIT, 2);
      push_command(OP_COMMIT, 1);
      push_command(OP_ADVANCE, 0, 0, round);
      // traffic offered throughout the advance
      for (int i = 0; i < 120; i++) begin
        push_query(i % 5 == 0 ? 256 + $urandom_range(48) : $urandom_range(255), i % 7 == 0 ? 1 : 0);
        if (i % 2 == 0)
          void'(push_write($urandom_range(255), i % 6 == 0 ? 3 : 0));
        if (i % 9 == 0)
          push_line_in($urandom_range(32));
      end
      settle();
      query_all(0);
      settle();
      status_idle_check();
    end

    // writes still in the write queue when the advance is accepted
    for (int round = 0; round < 4; round++) begin
      tick(3);
      for (int x = 0; x < 4; x++)
        void'(push_write(240 + x + 4 * round, 0));
      push_command(OP_ADVANCE, 0, 0, 5 + round);
      settle();
      query_all(0);
      settle();
    end

    // an advance that waits for the previous bottom row to be taken
    lbo_ready_mode = 2;
    for (int v = 240; v <= 255; v++)
      void'(push_write(v, 0));
    command(OP_ADVANCE, 0);
    for (int v = 240; v <= 255; v++)
      void'(push_write(v, 0));
    settle();
    push_command(OP_ADVANCE, 0);
    push_query(0, 0, 2);
    void'(push_write(3, 0, 2));
    tick(400);
    if (model.bottom_stream.size() != 32)
      fail($sformatf("%0d bottom-row units pending while lbo_ready was held low, expected 32",
                     model.bottom_stream.size()));
    lbo_ready_mode = 1;
    settle();
    while (model.bottom_stream.size() != 0)
      tick();
    lbo_ready_mode = 0;
    query_all(0);
    settle();

    // advances back to back, and one with handles open
    command(OP_OPEN, 4, 0);
    void'(push_write(250, 4));
    settle();
    command(OP_ADVANCE, 0);
    command(OP_ADVANCE, 0);
    push_query(250, 4);
    void'(push_write(250, 4));
    query_all(0);
    settle();
    status_idle_check();

    case_transfers_behind_advance();
    status_idle_check();
    case_advance_with_full_pool();

    // the CTU budget with the refold of refold_ctu at its end
    fresh_ctu();
    reg_write('h8, 'h3F);
    budget_setup(0, 1);
    refold_commands(versions - 1);
    budget_stream(12990);
  endtask

  // The clearing cycle of an advance frees every slot, so the write port opens with the others,
  // even when the advance came with three slots free and a write held at the port
  task automatic case_advance_with_full_pool();
    longint stalled = 0;
    fresh_ctu();
    for (int h = 1; h <= 3; h++)
      command(OP_OPEN, h, 0);
    for (int v = 0; v < 256; v++)
      for (int h = 0; h <= 3; h++)
        void'(push_write(v, h));
    while (stalled < 100) begin
      tick();
      if (wr_valid && !wr_ready)
        stalled++;
      else
        stalled = 0;
      if (wr_fifo.size() == 0 && !wr_valid) begin
        fail("advance with a full pool: the write port took more writes than the pool holds");
        break;
      end
    end
    if (model.free_slots() != 3)
      fail($sformatf("advance with a full pool: the write port held with %0d slots free, expected 3", model.free_slots()));
    wr_fifo.delete();

    clear_accepts();
    push_command(OP_ADVANCE, 0);
    while (cmt_accepts.size() == 0 || !lbi_ready)
      tick();
    $display("advance: ports after an advance with 3 slots free, lbi %b qry %b cmt %b wr %b, %0d cycles after it",
             lbi_ready, qry_ready, cmt_ready, wr_ready, cycle - cmt_accepts[0]);
    if (!(qry_ready && cmt_ready && wr_ready))
      fail($sformatf("first cycle after an advance with 3 slots free: qry_ready %b cmt_ready %b wr_ready %b with lbi_ready high",
                     qry_ready, cmt_ready, wr_ready));
    settle();
    query_all(0, 0);
    status_idle_check();
  endtask

  // Commit legality with exactly two open children, for every parent. The children are the two
  // lowest handle numbers that the parent leaves free. A commit of either is illegal, and
  // queries through both children and the parent show that neither was merged.
  task automatic commit_beside_sibling();
    int first;
    int second;
    int u;
    for (int p = 0; p < versions; p++) begin
      first = p == 1 ? 2 : 1;
      second = p <= 2 && p != 0 ? 3 : 2;
      if (p != 0)
        command(OP_OPEN, p, 0);
      command(OP_OPEN, first, p);
      command(OP_OPEN, second, p);
      u = $urandom_range(255);
      void'(push_write(u, first));
      void'(push_write(u, second));
      settle();
      command(OP_COMMIT, first);
      command(OP_COMMIT, second);
      push_query(u, first);
      push_query(u, second);
      push_query(u, p);
      settle();
      command(OP_ABORT, first);
      command(OP_ABORT, second);
      if (p != 0)
        command(OP_ABORT, p);
    end
    reg_check('h8);
    reg_write('h8, 'h3F);
  endtask

  // Every error case of the interface specification

  task automatic test_errors();

    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 1);
    command(OP_OPEN, 3, 1);
    for (int i = 0; i < 20; i++) begin
      void'(push_write($urandom_range(255), 1));
      void'(push_write($urandom_range(255), 2));
    end
    settle();
    read_all_registers();

    // queries
    push_query(10, 5);
    push_query(10, versions);
    push_query(10, 31);
    push_query(305, 0);
    push_query(511, 1);
    push_query(400, 17);
    settle();
    reg_check('h8);
    reg_write('h8, 1);
    reg_check('h8);

    // writes
    void'(push_write(256, 1));
    void'(push_write(300, 0));
    void'(push_write(511, 2));
    void'(push_write(10, 5));
    void'(push_write(10, versions));
    void'(push_write(10, 31));
    settle();
    tick(3);
    push_command(OP_ABORT, 3);
    void'(push_write(11, 3, 1));
    push_query(11, 3, 3);
    settle();
    query_all(1, 0);
    query_all(2, 0);
    settle();
    reg_check('h8);
    reg_write('h8, 2);
    reg_check('h8);

    // opens
    command(OP_OPEN, 0, 0);
    command(OP_OPEN, versions, 0);
    command(OP_OPEN, 31, 1);
    command(OP_OPEN, 2, 0);
    command(OP_OPEN, 7, 9);
    command(OP_OPEN, 7, 20);
    reg_check('h8);
    reg_write('h8, 4);
    reg_check('h8);

    // commits
    command(OP_OPEN, 3, 1);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, versions);
    command(OP_COMMIT, 9);
    command(OP_COMMIT, 2);
    command(OP_OPEN, 4, 2);
    command(OP_COMMIT, 1);
    command(OP_COMMIT, 2);
    reg_check('h8);
    reg_write('h8, 8);
    reg_check('h8);

    // aborts
    command(OP_ABORT, 0);
    command(OP_ABORT, versions);
    command(OP_ABORT, 30);
    command(OP_ABORT, 9);
    command(OP_ABORT, 1);
    command(OP_ABORT, 2);
    reg_check('h8);
    reg_write('h8, 16);
    reg_check('h8);

    // line buffer
    for (int x = 33; x < 64; x += 6)
      push_line_in(x);
    push_line_in(32);
    settle();
    reg_check('h8);
    query_all(0);
    query_all(1, 0);
    query_all(3, 0);
    query_all(4, 0);
    settle();

    // all six bits, then clears of some of them
    push_query(10, 9);
    void'(push_write(10, 9));
    command(OP_OPEN, 0, 0);
    command(OP_COMMIT, 0);
    command(OP_ABORT, 0);
    push_line_in(40);
    settle();
    reg_check('h8);
    reg_write('h8, 'h05);
    reg_check('h8);
    reg_write('h8, 'h30);
    reg_check('h8);
    reg_write('h8, 'hFFFF_FFC2);
    reg_check('h8);
    reg_write('h8, 'h3F);
    reg_check('h8);

    // a clear while the error keeps occurring leaves the bit set
    for (int i = 0; i < 3000; i++)
      push_query(10, 9);
    tick(100);
    reg_write('h8, 1);
    reg_check('h8);
    settle();
    reg_check('h8);
    reg_write('h8, 1);
    reg_check('h8);

    fresh_ctu();
    commit_beside_sibling();
    read_all_registers();
  endtask

  // Full pool: four candidates writing every unit

  task automatic test_capacity();
    int loser = 0;
    longint stalled;

    for (int h = 1; h <= 4; h++)
      command(OP_OPEN, h, 0);
    for (int v = 0; v < 256; v++)
      for (int h = 1; h <= 4; h++)
        void'(push_write(v, h));
    for (int i = 0; i < 1500; i++)
      push_query($urandom_range(255), 1 + i % 4);

    // wait for the port to stall on the pool
    stalled = 0;
    while (stalled < 300) begin
      tick();
      if (wr_valid && !wr_ready)
        stalled++;
      else
        stalled = 0;
      if (wr_fifo.size() == 0 && !wr_valid) begin
        fail("the write port took more writes than the pool holds");
        break;
      end
    end
    $display("capacity: write port held with %0d free slots in the model, %0d writes waiting",
             model.free_slots(), wr_fifo.size() + 1);
    reg_check('h4);

    // abort a candidate whose write is not at the port, and drop its remaining writes
    for (int h = 4; h >= 1; h--)
      if (wr_ver != h) begin
        loser = h;
        break;
      end
    for (int i = wr_fifo.size() - 1; i >= 0; i--)
      if (wr_fifo[i].ver == loser)
        wr_fifo.delete(i);
    push_command(OP_ABORT, loser);
    tick(20);
    if (cmt_fifo.size() != 0 || cmt_valid)
      fail("the abort was not accepted while the write port was held");
    settle();
    $display("capacity: aborted handle %0d, all writes done", loser);
    tick(200);
    for (int h = 1; h <= 4; h++)
      if (h != loser)
        query_all(h, 0);
    settle();
    status_idle_check();

    // the same through commits: each winner frees the root's older slots
    for (int h = 1; h <= 4; h++)
      if (h != loser)
        push_command(h == 4 || (loser == 4 && h == 3) ? OP_COMMIT : OP_ABORT, h);
    settle();
    query_all(0, 0);
    status_idle_check();

    case_full_pool_abort();
    capacity_churn();
  endtask

  // Register map

  task automatic test_registers();
    bit [31:0] rdata;

    read_all_registers();
    reg_check('h20);
    reg_check('h100);
    reg_check('hFFFC);
    reg_check('h2);
    status_idle_check();

    // read-only registers ignore writes
    reg_write('h0, 32'hFFFF_FFFF);
    reg_write('h4, 32'hFFFF_FFFF);
    reg_write('h10, 32'h1234);
    reg_write('h1C, 32'h1);
    reg_write('h40, 32'hFFFF_FFFF);
    read_all_registers();
    reg_check('h40);

    // counters
    for (int i = 0; i < 50; i++)
      push_query($urandom_range(255), 0);
    for (int i = 0; i < 20; i++)
      void'(push_write($urandom_range(255), 0));
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 1, 0);
    command(OP_ABORT, 1);
    command(OP_ADVANCE, 0);
    quiesce(100);
    read_all_registers();

    // counters stopped
    reg_write('hC, 0);
    reg_check('hC);
    for (int i = 0; i < 30; i++)
      push_query($urandom_range(255), 0);
    void'(push_write(3, 0));
    command(OP_ADVANCE, 0);
    quiesce(100);
    read_all_registers();
    reg_write('hC, 1);
    reg_check('hC);
    for (int i = 0; i < 7; i++)
      push_query($urandom_range(255), 0);
    quiesce(100);
    read_all_registers();

    // counter clear, and a clear while counting
    reg_write('hC, 3);
    reg_check('hC);
    read_all_registers();
    for (int i = 0; i < 2000; i++)
      push_query($urandom_range(255), 0);
    tick(200);
    reg_write('hC, 3);
    reg_check('h10);
    settle();
    read_all_registers();
    reg_write('hC, 2);
    reg_check('hC);
    reg_check('h10);
    reg_write('hC, 1);

    // status fields during a long reclaim and a held advance
    command(OP_OPEN, 1, 0);
    command(OP_OPEN, 2, 0);
    for (int v = 0; v < 256; v++)
      void'(push_write(v, 1));
    settle();
    status_idle_check();
    command(OP_ABORT, 1);
    reg_read('h4, rdata);
    if (!rdata[24])
      fail($sformatf("STATUS 0x%08h during the reclaim of 256 units does not show the walk busy", rdata));
    status_idle_check();
    lbo_ready_mode = 2;
    command(OP_ADVANCE, 0);
    push_command(OP_ADVANCE, 0);
    tick(20);
    reg_read('h4, rdata);
    if (!rdata[25])
      fail($sformatf("STATUS 0x%08h while an advance waits for the bottom row does not show it busy", rdata));
    lbo_ready_mode = 0;
    settle();
    status_idle_check();
    read_all_registers();
  endtask

  // Resets (R9)

  task automatic reset_traffic(int cycles);
    gen_mode = 2;
    qry_auto = 1;
    wr_auto = 1;
    cmt_auto = 1;
    lbi_auto = 1;
    tick(cycles);
  endtask

  function automatic void push_reset_edge_transfers();
    push_query(7, 0);
    void'(push_write(7, 0));
    push_command(OP_OPEN, 1, 0);
    push_line_in(3);
  endfunction

  task automatic test_resets();
    bit [31:0] rdata;
    bit done;

    register_writes = 0;

    // core reset alone in mid-traffic, at every length from the minimum, with
    // transfers held at the ports across it
    random_error_percent = 2;
    register_traffic = 1;
    fork
      register_loop();
    join_none
    for (int round = 0; round < 12; round++) begin
      reset_traffic(300 + $urandom_range(300));
      @(negedge clk);
      rst_n = 0;
      repeat (2 + round % 3) @(negedge clk);
      rst_n = 1;
    end
    stop_register_loop();
    stop_generators();
    gen_mode = 0;
    settle();

    // core reset in each clk cycle of a transfer: ports offered one cycle apart
    for (int offset = 0; offset < 6; offset++) begin
      command(OP_OPEN, 1, 0);
      void'(push_write(7, 1));
      settle();
      tick(3);
      push_command(OP_OPEN, 2, 1);
      void'(push_write(7, 1, 1));
      push_query(7, 1, 2);
      push_line_in(3, 3);
      fork
        begin
          tick(offset);
          rst_n = 0;
          tick(2);
          rst_n = 1;
        end
      join
      settle();
      query_all(0);
      query_units(2, 0, 16);
      settle();
    end

    // one transfer on each port offered from the first cycle after a core reset, and once from
    // the second cycle of the reset: each waits for the second cycle after rst_n rises
    for (int held = 0; held <= 1; held++) begin
      longint lbi_before = last_lbi_accept;
      clear_accepts();
      @(negedge clk);
      rst_n = 0;
      if (held)
        push_reset_edge_transfers();
      @(negedge clk);
      if (!held)
        push_reset_edge_transfers();
      @(negedge clk);
      rst_n = 1;
      settle();
      if (qry_accepts.size() != 1 || wr_accepts.size() != 1 || cmt_accepts.size() != 1
          || last_lbi_accept == lbi_before)
        fail("a transfer offered across the end of a core reset was not accepted");
      else if (qry_accepts[0] != reset_end_cycle + 1 || wr_accepts[0] != reset_end_cycle + 1
               || cmt_accepts[0] != reset_end_cycle + 1 || last_lbi_accept != reset_end_cycle + 1)
        fail($sformatf("rst_n rose for cycle %0d: query, write, command and line-buffer transfer accepted in cycles %0d %0d %0d %0d, expected %0d",
                       reset_end_cycle, qry_accepts[0], wr_accepts[0], cmt_accepts[0], last_lbi_accept,
                       reset_end_cycle + 1));
      push_query(7, 1);
      push_query(256 + 3, 0);
      command(OP_ABORT, 1);
    end

    // register-port reset alone in mid-traffic: the core keeps its registers
    reset_traffic(200);
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          reg_access(round % 2, round % 2 ? 'h8 : 'h10, 0, rdata, done);
        end
        begin
          repeat (1 + 2 * round) @(posedge reg_clk);
          register_reset(2 + round % 2);
        end
      join
      // the next access, in the first cycle after the reset
      reg_access(0, 'h14, 0, rdata, done, 0);
      reg_check('h0);
    end
    stop_generators();
    gen_mode = 0;
    settle();

    // each reset at its minimum length in every reg_clk cycle of a register access
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int i = 0; i < 20; i++)
          push_query(400, 0);
        settle();
        fork
          begin
            if (offset % 2 == 0)
              reg_access(0, 'h10, 0, rdata, done);
            else
              reg_access(1, offset % 4 == 1 ? 'h8 : 'hC, offset % 4 == 1 ? 1 : 3, rdata, done);
          end
          begin
            repeat (offset) @(posedge reg_clk);
            tick($urandom_range(7));
            if (kind == 0)
              core_reset(2);
            else if (kind == 1)
              register_reset(2);
            else
              fork
                core_reset(2);
                register_reset(2);
              join
          end
        join
        reg_check('h10);
        reg_check('h8);
        reg_check('hC);
      end
    end

    // both resets together from a random state, at the minimum length
    for (int round = 0; round < 4; round++) begin
      reset_traffic(500);
      register_traffic = 1;
      register_writes = 1;
      fork
        register_loop();
      join_none
      tick(200);
      fork
        core_reset(2);
        register_reset(2);
      join
      tick(1);
      stop_register_loop();
      register_writes = 0;
      tick(50);
    end
    stop_generators();
    gen_mode = 0;
    settle();
    read_all_registers();
    query_all(0);
    settle();
  endtask

  // Power-up with the core out of reset first. The core leaves reset after the shortest legal
  // reset, and the register port stays in reset for many core cycles with traffic on every core
  // port. The reg_clk side's request state is unknown until its first clock edge.

  task automatic power_up_start();
    rst_n = 0;
    reg_rst_n = 0;
    tick(2);
    rst_n = 1;

    // the core must run before the first reg_clk edge, which clears the request level
    tick(16);
    if (reg_cycle != 0)
      fail("power_up: reg_clk started before the core had run 16 cycles out of reset");
    if (start_state_deposited)
      $display("power_up: the reg_clk side starts with a raised request to write 0 to CONTROL");
    else if ($test$plusargs("start_state"))
      fail("power_up: +start_state was given, but this build deposited no start state");
    else
      $display("power_up: no start state deposited (tb/ncs_tb_start_state.sv is not in this build), so the reg_clk side starts from the simulator's own values");

    // core traffic while reg_rst_n is low
    for (int unit = 0; unit < 32; unit++)
      void'(push_write(unit, 0));
    for (int x = 0; x <= 32; x++)
      push_line_in(x);
    query_all(0);
    settle();
    command(OP_OPEN, 1, 0);
    for (int unit = 16; unit < 48; unit++)
      void'(push_write(unit, 1));
    settle();
    query_units(1, 0, 63);
    settle();
    command(OP_COMMIT, 1);
    command(OP_OPEN, 2, 0);
    void'(push_write(5, 2));
    settle();
    command(OP_ABORT, 2);
    command(OP_ADVANCE, 0);
    while (advance_accepts.size() > 0)
      tick();
    query_all(0);
    settle();

    @(negedge reg_clk);
    reg_rst_n = 1;
    $display("power_up: reg_rst_n rose in cycle %0d, %0d reg_clk cycles after reg_clk started", cycle, reg_cycle);
    read_versions();
  endtask

  // Counts since the last counter clear, for the exact reads of an idle block
  longint count_base[4];

  function automatic longint count_total(int k);
    case (k)
      0: return queries_total;
      1: return writes_total;
      2: return commands_total;
      default: return advances_done;
    endcase
  endfunction

  task automatic expect_register(int addr, longint expected);
    bit [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== 32'(expected))
      fail($sformatf("power_up: register 0x%02h read 0x%08h, expected 0x%08h", addr, rdata, 32'(expected)));
  endtask

  task automatic expect_counters();
    for (int k = 0; k < 4; k++)
      expect_register('h10 + 4 * k, count_total(k) - count_base[k]);
  endtask

  function automatic void power_up_traffic();
    for (int i = 0; i < 40; i++)
      push_query($urandom_range(304), 0);
    for (int i = 0; i < 10; i++)
      void'(push_write($urandom_range(255), 0));
    push_line_in($urandom_range(32));
  endfunction

  task automatic test_power_up();
    bit [31:0] frozen[4];

    // reset values, and the counts of the traffic made while the register port was in reset
    expect_register('hC, 1);
    expect_register('h8, 0);
    expect_counters();
    status_idle_check();

    // counting on, with a command and an advance
    power_up_traffic();
    settle();
    command(OP_OPEN, 3, 0);
    void'(push_write(9, 3));
    settle();
    command(OP_COMMIT, 3);
    fresh_ctu();
    quiesce(100);
    expect_counters();

    // counting off
    reg_write('hC, 0);
    expect_register('hC, 0);
    for (int k = 0; k < 4; k++)
      frozen[k] = 32'(count_total(k) - count_base[k]);
    power_up_traffic();
    fresh_ctu();
    quiesce(100);
    for (int k = 0; k < 4; k++)
      expect_register('h10 + 4 * k, frozen[k]);

    // clear and count again
    reg_write('hC, 3);
    foreach (count_base[k])
      count_base[k] = count_total(k);
    expect_register('hC, 1);
    power_up_traffic();
    fresh_ctu();
    quiesce(100);
    expect_counters();
    expect_register('h8, 0);
    status_idle_check();
    query_all(0);
    settle();
  endtask

  // Random mix of legal and illegal traffic, back-pressure and register accesses

  task automatic test_random();
    int cycles = 25000;
    void'($value$plusargs("cycles=%d", cycles));
    gen_mode = 2;
    random_error_percent = 4;
    register_traffic = 1;
    register_writes = 1;
    fork
      register_loop();
    join_none
    qry_auto = 1;
    wr_auto = 1;
    cmt_auto = 1;
    lbi_auto = 1;
    for (int phase = 0; phase < cycles / 2500; phase++) begin
      rsp_ready_mode = phase % 3 == 1 ? 1 : 0;
      lbo_ready_mode = phase % 2;
      tick(2500);
      if (phase % 4 == 3) begin
        core_reset(2 + $urandom_range(2));
      end
    end
    stop_generators();
    stop_register_loop();
    register_writes = 0;
    rsp_ready_mode = 0;
    lbo_ready_mode = 0;
    settle();
    read_all_registers();
  endtask

  // CTU budget with every entry in use at the end of the CTU. Handles 1 to 11 are opened under
  // the root, or each under the one before, and every handle h writes the units (7 i + 13 h) mod
  // 256. Queries then run one per cycle through open handles. After the query numbered by
  // +reopen_after a handle is aborted and opened again, so that its old entry's reclaim holds the
  // last free entry, and the advance follows the last query of the CTU. The CTU runs from its
  // first query to the first query after its advance and must end within 13,071 cycles.
  function automatic string command_text(cmt_item_t item);
    case (item.op)
      OP_OPEN: return $sformatf("open %0d under %0d", item.ver, item.parent);
      OP_COMMIT: return $sformatf("commit %0d", item.ver);
      OP_ABORT: return $sformatf("abort %0d", item.ver);
      default: return "advance";
    endcase
  endfunction

  // Handles 1 to VERSIONS - 1 open under the root, or each under the one before (nested), or
  // under the root but for the last, which opens under the one before (last_nested)
  task automatic budget_setup(bit nested, bit last_nested = 0);
    int units = 852 / versions;
    clear_accepts();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, nested || (last_nested && h == versions - 1) ? h - 1 : 0);
    settle();
    for (int h = 0; h < versions; h++)
      for (int i = 0; i < units; i++)
        void'(push_write(spread_unit(h, i), h));
    settle();
    tick(100);
  endtask

  task automatic budget_stream(int mark);
    longint ctu_cycles;
    longint errors_before = query_errors;
    longint first;
    longint advance;
    longint next;
    bit [31:0] error_bits;
    int commands = budget_commands.size() + 1;

    clear_accepts();
    budget_mark = mark;
    budget_presented = 0;
    budget_advance_offered = 0;
    budget_next_offered = 0;
    gen_mode = 4;
    qry_auto = 1;
    while (qry_accepts.size() <= budget_queries)
      tick();
    stop_generators();
    gen_mode = 0;
    settle();

    if (cmt_accepts.size() != commands) begin
      fail($sformatf("%s: %0d commands accepted, expected %0d", test_name, cmt_accepts.size(), commands));
      return;
    end
    first = qry_accepts[0];
    advance = cmt_accepts[commands - 1];
    next = qry_accepts[budget_queries];
    ctu_cycles = next - first;

    $display("%s: first query of the CTU in cycle %0d", test_name, first);
    $display("%s: query %0d in cycle %0d", test_name, mark, qry_accepts[mark - 1]);
    foreach (budget_commands[i])
      $display("%s: %s accepted in cycle %0d (offset %0d), cmt_ready low %0d cycles before it", test_name,
               command_text(budget_commands[i]), cmt_accepts[i], cmt_accepts[i] - first, cmt_waits[i]);
    $display("%s: query %0d in cycle %0d (offset %0d)", test_name, budget_queries,
             qry_accepts[budget_queries - 1], qry_accepts[budget_queries - 1] - first);
    $display("%s: advance queued from cycle %0d, accepted in cycle %0d (offset %0d), cmt_ready low %0d cycles before it",
             test_name, qry_accepts[budget_queries - 1] + 1, advance, advance - first, cmt_waits[commands - 1]);
    $display("%s: first query of the next CTU in cycle %0d, %0d cycles after the advance", test_name, next,
             next - advance);
    $display("%s: %0d cycles from the first query of the CTU to the first after its advance (at most 13071)",
             test_name, ctu_cycles);
    $display("FIGURE ctu_cycles %0d", ctu_cycles);

    if (query_errors != errors_before)
      fail($sformatf("%s: %0d queries through handles that were not open", test_name, query_errors - errors_before));
    reg_read('h8, error_bits);
    if (error_bits != 0)
      fail($sformatf("%s: ERROR reads 0x%08h after the stream, expected no error", test_name, error_bits));
    if (ctu_cycles > 13071)
      fail($sformatf("%s: the CTU took %0d cycles, more than 13071", test_name, ctu_cycles));
  endtask

  task automatic test_reopen_ctu();
    int mark = 12990;
    void'($value$plusargs("reopen_after=%d", mark));
    budget_setup(0);
    budget_commands.delete();
    budget_commands.push_back('{0, OP_ABORT, 9, 0});
    budget_commands.push_back('{0, OP_OPEN, 9, 0});
    budget_stream(mark);
  endtask

  // As above with handles 1 to 11 nested. After the reopen of handle 11 the chain is committed
  // from the bottom up, each commit as soon as the port takes it.
  task automatic test_reopen_ctu_nested();
    int mark = 12960;
    void'($value$plusargs("reopen_after=%d", mark));
    budget_setup(1);
    budget_commands.delete();
    budget_commands.push_back('{0, OP_ABORT, versions - 1, 0});
    budget_commands.push_back('{0, OP_OPEN, versions - 1, versions - 2});
    for (int h = versions - 1; h >= 1; h--)
      budget_commands.push_back('{0, OP_COMMIT, h, 0});
    budget_stream(mark);
  endtask

  // Entry reuse (the interface specification, Commit port, and Write port, Capacity). Every
  // handle is open under the root but the last, which is under the one before, and handle 3 holds
  // 66 units spread over the four pointer-map banks. Handle 3 is aborted and opened again at once,
  // so that the open takes its old entry while the reclaim runs. Writes through it then hit units
  // of the aborted version, which take over the old slots where the reclaim has not reached them,
  // and units that the aborted version did not hold, beside queries through handle 3 and the root.
  // Every response is checked against the model, and once the block is idle STATUS must show the
  // model's count of free slots, so a slot that the reclaim and a takeover both free, or neither,
  // shows there. With refold set, the last handle is committed, reopened, committed again and
  // opened a third time behind the reopen. The port takes all four at once, and the third open
  // waits inside the block until the first fold of the last handle, an empty one queued behind
  // the reclaim, has ended, so the rise of cmt_ready after it places the writes against the
  // reclaim's progress.
  int reclaim_holder = 3;
  int reclaim_held[$];
  int reclaim_other[$];

  task automatic reclaim_setup();
    int last = versions - 1;
    fresh_ctu();
    for (int h = 1; h < versions; h++)
      push_command(OP_OPEN, h, h == last ? last - 1 : 0);
    settle();
    reclaim_held.delete();
    reclaim_other.delete();
    for (int i = 0; i < 66; i++)
      reclaim_held.push_back((7 * i + 39) % 256);
    for (int u = 0; u < 256; u++)
      if (!(u inside {reclaim_held}))
        reclaim_other.push_back(u);
    foreach (reclaim_held[i])
      void'(push_write(reclaim_held[i], reclaim_holder));
    for (int i = 0; i < 24; i++)
      void'(push_write(i % 2 == 0 ? reclaim_held[3 * i] : reclaim_other[5 * i], 0));
    settle();
    tick(20);
    clear_accepts();
  endtask

  // One trial. Writes go through handle 3 at the given offsets from the reopen, and a second
  // abort follows at offset abort_offset unless it is negative. Returns the offsets of the
  // accepted writes and, with refold set, of the rise of cmt_ready after the third open.
  task automatic reclaim_trial(int units[$], int offsets[$], bit refold, int abort_offset,
                               output int accepted[$], output int rise);
    int last = versions - 1;
    int span = offsets.size() > 0 ? offsets[$] : 60;
    longint opened;

    reclaim_setup();
    push_command(OP_ABORT, reclaim_holder);
    push_command(OP_OPEN, reclaim_holder, 0);
    foreach (units[i])
      void'(push_write(units[i], reclaim_holder, i == 0 ? offsets[0] + 2 : offsets[i] - offsets[i - 1] - 1));
    if (refold) begin
      push_command(OP_COMMIT, last);
      push_command(OP_OPEN, last, last - 1);
      push_command(OP_COMMIT, last);
      push_command(OP_OPEN, last, last - 1);
    end
    if (abort_offset >= 0) begin
      push_command(OP_ABORT, reclaim_holder, 0, abort_offset - 1);
      span = abort_offset - 1;
    end

    // queries through handle 3 while it is open, then through the root
    for (int i = 0; i < span + 150; i++) begin
      int ver = i < span && i % 2 == 0 ? reclaim_holder : 0;
      int unit = i % 3 == 0 && units.size() > 0 ? units[(i / 3) % units.size()]
               : i % 3 == 1 ? reclaim_held[(5 * i) % reclaim_held.size()]
               : reclaim_other[(3 * i) % reclaim_other.size()];
      push_query(unit, ver, i == 0 ? 3 : 0);
    end

    while (cmt_accepts.size() < 2)
      tick();
    opened = cmt_accepts[1];
    if (opened - cmt_accepts[0] != 2)
      fail($sformatf("reopen_reclaim: the reopen of handle %0d was accepted %0d cycles after its abort, expected 2",
                     reclaim_holder, opened - cmt_accepts[0]));
    rise = -1;
    while (refold && rise < 0) begin
      if (cmt_accepts.size() >= 6 && cmt_ready && cycle > cmt_accepts[5] + 1)
        rise = int'(cycle - opened);
      tick();
      if (cycle - opened > 4000) begin
        fail("reopen_reclaim: cmt_ready did not rise after the third open of the last handle");
        finish_run();
      end
    end
    settle();
    if (refold && cmt_accepts[5] - opened != 8)
      fail($sformatf("reopen_reclaim: the refold commands waited, the third open accepted %0d cycles after the reopen, expected 8",
                     cmt_accepts[5] - opened));
    accepted.delete();
    foreach (wr_accepts[i])
      accepted.push_back(int'(wr_accepts[i] - opened));
  endtask

  // Idle checks after a trial: the views through the handle and the root, the free-slot count with
  // the handle open, and again after its abort, which must free the taken-over slots exactly once
  task automatic reclaim_settled(string label);
    if (model.open[reclaim_holder])
      query_all(reclaim_holder, 0);
    query_all(0, 0);
    settle();
    $display("reopen_reclaim: %s, %0d slots free by the model", label, model.free_slots());
    status_idle_check();
    if (model.open[reclaim_holder]) begin
      command(OP_ABORT, reclaim_holder);
      status_idle_check();
    end
  endtask

  task automatic test_reopen_reclaim();
    int accepted[$];
    int rise;
    int calm;
    int early;
    int middle;
    int units[$];
    int offsets[$];

    // the reclaim alone, behind the refold
    reclaim_trial('{}, '{}, 1, -1, accepted, rise);
    calm = rise;
    middle = calm / 2;
    $display("reopen_reclaim: cmt_ready rises %0d cycles after the reopen with no write", calm);
    if (calm < 40)
      fail($sformatf("reopen_reclaim: cmt_ready rose %0d cycles after the reopen, too soon for a reclaim of 66 units",
                     calm));
    reclaim_settled("reclaim alone");

    // held units at once and in the middle, among units that the version lacked
    units = '{reclaim_held[65], reclaim_held[0], reclaim_other[0], reclaim_held[33],
              reclaim_held[10], reclaim_other[40], reclaim_held[50], reclaim_held[64]};
    offsets = '{1, 3, 5, 7, middle - 4, middle - 2, middle, middle + 2};
    reclaim_trial(units, offsets, 1, -1, accepted, rise);
    early = rise;
    $display("reopen_reclaim: writes offered at offsets%s, accepted at%s, cmt_ready rose at %0d",
             offsets_text(offsets), offsets_text(accepted), rise);
    if (accepted.size() != units.size())
      fail($sformatf("reopen_reclaim: %0d of %0d writes accepted", accepted.size(), units.size()));
    reclaim_settled("writes at once and in the middle");

    // The same with one more held unit and a rewrite of a taken-over one near the end. Each
    // takeover shortens the reclaim by a step, so the sweep starts well before the rise of the
    // trial above and runs past it.
    for (int k = 0; k < 12; k++) begin
      int late = early - 24 + 2 * k;
      int extra[$] = '{reclaim_held[(5 * k + 11) % 66], reclaim_held[65]};
      int extra_offsets[$] = '{late, late + 2};
      reclaim_trial({units, extra}, {offsets, extra_offsets}, 1, -1, accepted, rise);
      $display("reopen_reclaim: held unit %0d written %0d cycles before the rise of cmt_ready at %0d",
               extra[0], rise - (accepted.size() > 9 ? accepted[8] : -1), rise);
      if (accepted.size() != units.size() + 2)
        fail($sformatf("reopen_reclaim: %0d of %0d writes accepted", accepted.size(), units.size() + 2));
      reclaim_settled($sformatf("write %0d cycles from the first rise", late - early));
    end

    // every held unit, one every other cycle from the cycle after the open
    units.delete();
    offsets.delete();
    foreach (reclaim_held[i]) begin
      units.push_back(reclaim_held[(37 * i) % reclaim_held.size()]);
      offsets.push_back(1 + 2 * i);
    end
    reclaim_trial(units, offsets, 0, -1, accepted, rise);
    $display("reopen_reclaim: every held unit written again from the open, last at offset %0d",
             accepted.size() > 0 ? accepted[$] : -1);
    reclaim_settled("every held unit written again");

    // a second abort while the first reclaim can still run, early and in the middle
    for (int k = 0; k < 2; k++) begin
      int second = k == 0 ? 12 : middle;
      units = '{reclaim_held[65], reclaim_other[7], reclaim_held[20], reclaim_held[40]};
      offsets = '{1, 3, 5, 7};
      reclaim_trial(units, offsets, 0, second, accepted, rise);
      $display("reopen_reclaim: second abort at offset %0d, %0d commands accepted", cmt_accepts[2] - cmt_accepts[1],
               cmt_accepts.size());
      if (cmt_accepts.size() != 3 || model.open[reclaim_holder])
        fail("reopen_reclaim: the second abort was not accepted");
      reclaim_settled($sformatf("second abort at offset %0d", second));
      command(OP_OPEN, reclaim_holder, 0);
      for (int i = 0; i < 8; i++)
        void'(push_write(reclaim_held[8 * i], reclaim_holder));
      settle();
      reclaim_settled("open after the second abort");
    end
  endtask

  // As reopen_ctu with the last handle under the one before it, or with every handle in one chain
  // (+chain). The last handle is committed, opened again and committed again, which leaves it
  // closed with both spare entries in folds, and the advance must not wait for the first fold, a
  // walk of 852 / VERSIONS units. With +refold=abort the commands are instead the commit of the
  // last handle, the abort of the one before and its open under the one above.
  task automatic refold_commands(int last);
    string shape = "reopen";
    void'($value$plusargs("refold=%s", shape));
    budget_commands.delete();
    budget_commands.push_back('{0, OP_COMMIT, last, 0});
    if (shape == "abort") begin
      budget_commands.push_back('{0, OP_ABORT, last - 1, 0});
      budget_commands.push_back('{0, OP_OPEN, last - 1, last - 2});
    end else begin
      budget_commands.push_back('{0, OP_OPEN, last, last - 1});
      budget_commands.push_back('{0, OP_COMMIT, last, 0});
    end
  endtask

  task automatic test_refold_ctu();
    int mark = 12990;
    void'($value$plusargs("reopen_after=%d", mark));
    budget_setup($test$plusargs("chain"), 1);
    refold_commands(versions - 1);
    budget_stream(mark);
  endtask

  // Reopen beside a queued write (the interface specification, Commit port). Queries of one
  // pointer-map bank in every cycle hold that bank's writes in the write queue. The aborted
  // handle's write of a unit waits there while the handle number is opened again under an ancestor
  // whose own write of the unit waits behind it, and a query through the new handle must return
  // the ancestor's data. Each trial starts from a core reset of two cycles, and its cycles count
  // from the reset's first cycle.
  localparam int TIMED_QUERY   = 0;
  localparam int TIMED_WRITE   = 1;
  localparam int TIMED_COMMAND = 2;

  typedef struct {
    int         at;
    int         port;
    int         op;
    int         pos;
    int         ver;
    int         parent;
    unit_data_t data;
  } timed_transfer_t;

  timed_transfer_t timed_transfers[$];

  function automatic void timed_query(int at, int pos, int ver);
    timed_transfers.push_back('{at, TIMED_QUERY, 0, pos, ver, 0, '0});
  endfunction

  function automatic void timed_write(int at, int pos, int ver, unit_data_t data);
    timed_transfers.push_back('{at, TIMED_WRITE, 0, pos, ver, 0, data});
  endfunction

  function automatic void timed_command(int at, int op, int ver, int parent = 0);
    timed_transfers.push_back('{at, TIMED_COMMAND, op, 0, ver, parent, '0});
  endfunction

  function automatic string timed_text(timed_transfer_t item);
    cmt_item_t command_item;
    if (item.port == TIMED_QUERY)
      return $sformatf("query of unit %0d through %0d", item.pos, item.ver);
    if (item.port == TIMED_WRITE)
      return $sformatf("write through %0d to unit %0d", item.ver, item.pos);
    command_item.delay = 0;
    command_item.op = item.op;
    command_item.ver = item.ver;
    command_item.parent = item.parent;
    return command_text(command_item);
  endfunction

  // The transfer must be on its port and accepted in this cycle
  function automatic void timed_ready_check(string label, timed_transfer_t item, int offset);
    bit valid = item.port == TIMED_QUERY ? qry_valid : item.port == TIMED_WRITE ? wr_valid : cmt_valid;
    bit ready = item.port == TIMED_QUERY ? qry_ready : item.port == TIMED_WRITE ? wr_ready : cmt_ready;
    string name = item.port == TIMED_QUERY ? "qry_ready" : item.port == TIMED_WRITE ? "wr_ready" : "cmt_ready";

    if (!valid)
      fail($sformatf("%s: the %s is not offered in cycle %0d, because its port still holds an earlier transfer",
                     label, timed_text(item), offset));
    else if (!ready)
      fail($sformatf("%s: %s low in cycle %0d, where the %s must be accepted", label, name, offset,
                     timed_text(item)));
  endfunction

  // Acceptance cycles of one port against the schedule, both in order
  function automatic void timed_accept_check(string label, longint first, int port, longint accepts[$]);
    timed_transfer_t due[$];

    foreach (timed_transfers[i])
      if (timed_transfers[i].port == port)
        due.push_back(timed_transfers[i]);
    due.sort() with (item.at);

    foreach (due[i]) begin
      if (i >= accepts.size())
        fail($sformatf("%s: the %s, due in cycle %0d, was not accepted", label, timed_text(due[i]), due[i].at));
      else if (accepts[i] - first != due[i].at)
        fail($sformatf("%s: the %s, due in cycle %0d, was accepted in cycle %0d", label, timed_text(due[i]),
                       due[i].at, accepts[i] - first));
    end
    if (accepts.size() > due.size())
      fail($sformatf("%s: %0d transfers accepted on a port that had %0d due", label, accepts.size(), due.size()));
  endfunction

  // The drivers take a pushed item at the clock edge after the push, so each transfer is pushed
  // in the cycle before its own
  task automatic drive_timed(longint first, string label);
    int last = 0;
    int earliest = 1 << 30;
    int offset;

    foreach (timed_transfers[i]) begin
      if (timed_transfers[i].at > last)
        last = timed_transfers[i].at;
      if (timed_transfers[i].at < earliest)
        earliest = timed_transfers[i].at;
    end
    if (cycle - first > earliest - 1)
      fail($sformatf("%s: cycle %0d reached before the first transfer was pushed", label, cycle - first));
    clear_accepts();

    while (cycle - first <= last) begin
      offset = int'(cycle - first);
      foreach (timed_transfers[i]) begin
        timed_transfer_t item = timed_transfers[i];
        if (item.at == offset)
          timed_ready_check(label, item, offset);
        if (item.at == offset + 1 && item.port == TIMED_QUERY)
          push_query(item.pos, item.ver);
        if (item.at == offset + 1 && item.port == TIMED_WRITE)
          wr_fifo.push_back('{0, item.pos, item.ver, item.data});
        if (item.at == offset + 1 && item.port == TIMED_COMMAND)
          push_command(item.op, item.ver, item.parent);
      end
      tick();
    end
    settle();

    timed_accept_check(label, first, TIMED_QUERY, qry_accepts);
    timed_accept_check(label, first, TIMED_WRITE, wr_accepts);
    timed_accept_check(label, first, TIMED_COMMAND, cmt_accepts);
  endtask

  // Shape 0 opens 1 under 0 and 2 under 1, and reopens 2 under 1 beside writes of unit 66. Shape 1
  // opens 1 to 10 as a chain, and reopens 10 under 8 beside writes of unit 71. Units 0 and 66 are
  // in pointer-map bank 0, units 1 and 71 in bank 1. The abort is in cycle 66, the aborted
  // handle's write write_lead cycles before it, the open open_gap cycles after it, the parent's
  // write parent_lead cycles before the open, and the query through the new handle query_gap
  // cycles after the open.
  //
  // A core reset leaves the pointer-map and pool macros as they were, so a trial that repeated an
  // earlier one's unit and data could read that trial's field and slot and still pass. Each trial
  // therefore writes a unit of its own, and its data carries the trial's number.
  int reopen_queued_trials = 0;

  task automatic reopen_queued_trial(string name, int shape, int unit, int write_lead, int open_gap,
                                     int parent_lead, int query_gap);
    int abort_at = 66;
    int open_at = abort_at + open_gap;
    int query_at = open_at + query_gap;
    int chain = shape == 0 ? 2 : 10;
    int aborted = chain;
    int writer = shape == 0 ? 1 : 8;
    int busy_unit = shape == 0 ? 0 : 1;
    int queries;
    bit [15:0] trial = 16'(reopen_queued_trials);
    unit_data_t root_value = {{28{4'h5}}, trial, {28{4'ha}}, trial};
    unit_data_t aborted_value = {{28{4'hd}}, trial, {28{4'h2}}, trial};
    unit_data_t writer_value = {{28{4'he}}, trial, {28{4'h1}}, trial};
    longint first;
    longint responses_before;
    string label = $sformatf("%s, write through %0d at %0d, abort of %0d at 0, write through %0d at %0d, open of %0d under %0d at %0d, query at %0d",
                             name, aborted, -write_lead, aborted, writer, open_gap - parent_lead, aborted,
                             writer, open_gap, open_gap + query_gap);

    reopen_queued_trials++;
    settle();
    tick();
    first = cycle;
    rst_n = 0;
    tick(2);
    rst_n = 1;

    // opens, and the root's unit in the busy bank
    timed_transfers.delete();
    for (int h = 1; h <= chain; h++)
      timed_command(26 + 2 * h, OP_OPEN, h, h - 1);
    timed_write(28 + 2 * chain, busy_unit, 0, root_value);

    // queries that hold the bank, then the query through the new handle
    for (int at = 54; at < query_at; at++)
      timed_query(at, busy_unit, 0);
    timed_query(query_at, unit, aborted);
    queries = query_at - 54 + 1;

    // abort and reopen beside the queued writes
    timed_write(abort_at - write_lead, unit, aborted, aborted_value);
    timed_command(abort_at, OP_ABORT, aborted);
    timed_write(open_at - parent_lead, unit, writer, writer_value);
    timed_command(open_at, OP_OPEN, aborted, writer);

    responses_before = responses;
    drive_timed(first, label);

    if (responses - responses_before != queries)
      fail($sformatf("%s: %0d responses taken for %0d queries", label, responses - responses_before, queries));
    reopen_model_check(label, unit, aborted, writer_value);
    $display("%s: %s: query of unit %0d through %0d in cycle %0d read mode %032h, expected mode %032h",
             test_name, label, unit, aborted, query_at, rsp_last_payload[127:0], writer_value[127:0]);
    if (rsp_last_payload !== writer_value)
      fail($sformatf("%s: the query of unit %0d through %0d in cycle %0d read %s, expected the write through %0d, %s",
                     label, unit, aborted, query_at, hex_unit(rsp_last_payload), writer, hex_unit(writer_value)));
  endtask

  // Case 1 and case 2 first, then every other distance. An open one cycle after the abort cannot
  // be offered, since the command port takes at most one command every other cycle, and the two
  // writes must be two cycles apart at least. The query comes one to four or eight cycles after
  // the open, and the queries before it keep both writes queued until then. The other trials take
  // the units of the two banks in turn, leaving out the queried units and those of the cases.
  task automatic test_reopen_queued();
    int query_gaps[5] = '{1, 2, 3, 4, 8};
    int address[2] = '{1, 1};

    reopen_queued_trial("case 1", 0, 66, 0, 2, 0, 2);
    reopen_queued_trial("case 2", 1, 71, 1, 2, 1, 2);

    for (int shape = 0; shape <= 1; shape++)
      for (int write_lead = 0; write_lead <= 1; write_lead++)
        for (int open_gap = 2; open_gap <= 4; open_gap++)
          for (int parent_lead = 0; parent_lead <= 1; parent_lead++)
            foreach (query_gaps[k]) begin
              bit listed = query_gaps[k] == 2 && open_gap == 2
                           && (shape == 0 ? write_lead == 0 && parent_lead == 0 : write_lead == 1 && parent_lead == 1);
              int unit;
              if (listed || open_gap - parent_lead + write_lead < 2)
                continue;
              if (address[shape] >= 63) begin
                fail($sformatf("%s: more trials than units in pointer-map bank %0d", test_name, shape));
                return;
              end
              unit = bank_unit(shape, address[shape]);
              if (unit == 66 || unit == 71) begin
                address[shape]++;
                unit = bank_unit(shape, address[shape]);
              end
              address[shape]++;
              reopen_queued_trial($sformatf("shape %0d", shape), shape, unit, write_lead, open_gap, parent_lead,
                                  query_gaps[k]);
            end
  endtask

  // Longest advance. Handles 1 to 3 are open under the root, the root holds the bottom row and
  // the right column with each unit in a chosen pool bank, and writes to one unit through handles
  // 0 to 3 come just before the advance, while queries keep that unit's pointer-map bank busy up to
  // the advance, which is accepted with the last of them. The allocator hands out slots in turn
  // over the banks, starting at bank 0 after an advance, so root writes of other units before a
  // unit choose its bank. A trial measures the advance from its acceptance to the acceptance of a
  // query offered from the next cycle, and the advance must take at most 72 cycles.
  //
  // A trial with held write-backs opens handle 4 as well. Two new units of the bank, another unit
  // and then the write unit itself through handle 4, get their pointer-map reads in a two-cycle gap
  // of the queries, which then keep their write-backs waiting until the advance. The unit's word
  // stays locked until the second write-back has been written, so the four writes start a cycle
  // later than without any wait.
  typedef struct {
    logic [61:0] banks;
    logic [30:0] unwritten;
    int          unit;
    int          lead;
    int          write_bank;
    bit          query_written;
    int          query_bank;
    bit          held;
  } advance_input_t;

  typedef struct {
    int     length;
    longint advance;
    longint write_first;
    longint write_last;
    longint first_query;
    longint next_query;
  } advance_result_t;

  int              advance_lengths[int];
  int              advance_trials_run = 0;
  int              advance_over = 0;
  bit              advance_verbose = 0;
  advance_input_t  advance_best_input;
  advance_result_t advance_best = '{length: -1, default: 0};

  // Units of the bottom row (0 to 15) and the right column above it (16 to 30), in the order of
  // the advance's reads; the corner unit 255 is read again last
  function automatic int edge_unit(int index);
    return index < 16 ? 240 + index : 16 * (index - 16) + 15;
  endfunction

  function automatic string advance_input_text(advance_input_t trial);
    string text = "";
    string query;
    for (int i = 0; i < 31; i++)
      if (trial.unwritten[i])
        text = {text, "-"};
      else
        text = {text, $sformatf("%0d", trial.banks[2 * i +: 2])};
    if (trial.query_written)
      query = $sformatf("in pool bank %0d", trial.query_bank);
    else
      query = "not written";
    return $sformatf("edge banks %s, writes to unit %0d with new slots from pool bank %0d, the last %0d cycles before the advance, query unit %s%s",
                     text, trial.unit, trial.write_bank, trial.lead, query,
                     trial.held ? ", two write-backs held" : "");
  endfunction

  function automatic int map_bank(int unit);
    return ((unit >> 4) & 1) * 2 + (unit & 1);
  endfunction

  task automatic advance_trial(advance_input_t trial, output advance_result_t result);
    int bank = map_bank(trial.unit);
    int query_unit = bank_unit(bank, 20) == trial.unit ? bank_unit(bank, 21) : bank_unit(bank, 20);
    int gap_unit = bank_unit((bank + 1) % 4, 50);
    int held_unit = bank_unit(bank, 48) == trial.unit ? bank_unit(bank, 49) : bank_unit(bank, 48);
    int writes = trial.held ? 6 : 4;
    int gap = 32 - trial.lead;
    int taken = 0;
    int filler = 0;
    int wanted[$];
    int placed[$];

    fresh_ctu();
    while (model.bottom_stream.size() != 0)
      tick();
    for (int h = 1; h <= (trial.held ? 4 : 3); h++)
      push_command(OP_OPEN, h, 0);
    settle();

    // root units, each behind enough other units to reach its bank
    if (trial.query_written) begin
      wanted.push_back(trial.query_bank);
      placed.push_back(query_unit);
    end
    for (int i = 0; i < 31; i++)
      if (!trial.unwritten[i]) begin
        wanted.push_back(int'(trial.banks[2 * i +: 2]));
        placed.push_back(edge_unit(i));
      end
    wanted.push_back(trial.write_bank);
    placed.push_back(-1);
    foreach (placed[k]) begin
      while (taken % 4 != wanted[k]) begin
        while (filler % 16 == 15 || filler == trial.unit || filler == query_unit)
          filler++;
        void'(push_write(filler, 0));
        filler++;
        taken++;
      end
      if (placed[k] >= 0) begin
        void'(push_write(placed[k], 0));
        taken++;
      end
    end
    settle();
    tick(20);

    // 40 queries, the advance with the last, the writes before it and a query behind it
    clear_accepts();
    for (int i = 0; i < 40; i++)
      push_query(trial.held && (i == gap || i == gap + 1) ? gap_unit : query_unit, 0);
    push_query($urandom_range(255), 0);
    push_command(OP_ADVANCE, 0, 0, 39);
    if (trial.held) begin
      void'(push_write(held_unit, 0, gap - 3));
      void'(push_write(trial.unit, 4));
    end
    for (int h = 0; h < 4; h++)
      void'(push_write(trial.unit, h, h == 0 && !trial.held ? 33 - trial.lead : 0));
    settle();

    result.length = -1;
    if (qry_accepts.size() != 41 || cmt_accepts.size() != 1 || wr_accepts.size() != writes) begin
      fail($sformatf("advance trial: %0d queries, %0d commands and %0d writes accepted, expected 41, 1 and %0d",
                     qry_accepts.size(), cmt_accepts.size(), wr_accepts.size(), writes));
      return;
    end
    result.advance = cmt_accepts[0];
    result.first_query = qry_accepts[0];
    result.next_query = qry_accepts[40];
    result.write_first = wr_accepts[0];
    result.write_last = wr_accepts[writes - 1];
    result.length = int'(qry_accepts[40] - cmt_accepts[0]);
    if (qry_accepts[39] != cmt_accepts[0] || qry_accepts[39] - qry_accepts[0] != 39)
      fail($sformatf("advance trial: queries in cycles %0d to %0d, advance in cycle %0d, expected a query in every cycle up to the advance",
                     qry_accepts[0], qry_accepts[39], cmt_accepts[0]));
    if (wr_accepts[writes - 1] != cmt_accepts[0] - trial.lead || wr_accepts[writes - 1] - wr_accepts[0] != 2 * writes - 2)
      fail($sformatf("advance trial: writes in cycles %0d to %0d, the last %0d cycles before the advance, expected %0d",
                     wr_accepts[0], wr_accepts[writes - 1], cmt_accepts[0] - wr_accepts[writes - 1], trial.lead));
  endtask

  task automatic advance_record(advance_input_t trial, output int length);
    advance_result_t result;
    advance_trial(trial, result);
    length = result.length;
    if (length < 0)
      return;
    advance_trials_run++;
    if (advance_lengths.exists(length))
      advance_lengths[length]++;
    else
      advance_lengths[length] = 1;
    if (advance_verbose)
      $display("advance_longest: trial %0d, %0d cycles, %s", advance_trials_run, length, advance_input_text(trial));
    if (length > advance_best.length) begin
      advance_best = result;
      advance_best_input = trial;
    end
    if (length > 72) begin
      advance_over++;
      fail($sformatf("advance_longest: the advance of cycle %0d took %0d cycles, more than 72 (%s)",
                     result.advance, length, advance_input_text(trial)));
    end
  endtask

  // Held write-backs need the query unit unwritten. Its pool reads in every cycle would otherwise
  // keep the held writes in the queue whenever their new slots share its pool bank, and the port
  // would stop taking the writes before the advance.
  function automatic void advance_keep_writes(ref advance_input_t trial);
    if (trial.held)
      trial.query_written = 0;
  endfunction

  task automatic test_advance_longest();
    int units[5] = '{255, 17, 1, 16, 0};
    string derived_banks = "----22221111122222-222221111122";
    int random_trials = 200;
    int climb_steps = 800;
    int length;
    int current_length;
    string text = "";
    advance_input_t trial;
    advance_input_t current;

    void'($value$plusargs("advance_random=%d", random_trials));
    void'($value$plusargs("advance_climb=%d", climb_steps));
    advance_verbose = $test$plusargs("advance_verbose");
    timeout_cycles = 200000 + 1000 * (321 + random_trials + climb_steps);

    // Derived longest case. The write-backs held over the advance and the four writes to unit 0
    // put the first internal query 21 cycles after the acceptance. The edge units' pool banks then
    // stall the copies, because runs of reads from the bank of the oldest held copy use up the
    // eight credits.
    trial = '{default: 0};
    for (int i = 0; i < 31; i++) begin
      trial.unwritten[i] = derived_banks[i] == "-";
      trial.banks[2 * i +: 2] = trial.unwritten[i] ? 2'd0 : 2'(derived_banks[i] - "0");
    end
    trial.unit = 0;
    trial.held = 1;
    advance_record(trial, length);
    if (length < 0)
      return;
    $display("advance_longest: derived longest case %0d cycles, %s", length, advance_input_text(trial));

    // bank of the k-th read: (k + s), (s - k), s, (k / 2 + s) mod 4, for five units and the last
    // write 0 to 3 cycles before the advance
    for (int t = 0; t < 320; t++) begin
      int form = (t / 4) % 4;
      int shift = t % 4;
      for (int i = 0; i < 31; i++)
        case (form)
          0: trial.banks[2 * i +: 2] = 2'(i + shift);
          1: trial.banks[2 * i +: 2] = 2'(shift - i);
          2: trial.banks[2 * i +: 2] = 2'(shift);
          default: trial.banks[2 * i +: 2] = 2'(i / 2 + shift);
        endcase
      trial.unwritten = '0;
      trial.unit = units[(t / 16) % 5];
      trial.lead = t / 80;
      trial.write_bank = 0;
      trial.query_written = 0;
      trial.query_bank = 0;
      trial.held = 0;
      advance_record(trial, length);
      if (length < 0)
        return;
    end

    // random choices of every kind
    for (int t = 0; t < random_trials; t++) begin
      for (int i = 0; i < 31; i++) begin
        trial.banks[2 * i +: 2] = 2'($urandom_range(3));
        trial.unwritten[i] = $urandom_range(7) == 0;
      end
      trial.unit = $urandom_range(3) == 0 ? units[$urandom_range(4)] : $urandom_range(255);
      trial.lead = $urandom_range(3);
      trial.write_bank = $urandom_range(3);
      trial.query_written = 1'($urandom_range(1));
      trial.query_bank = $urandom_range(3);
      trial.held = 1'($urandom_range(1));
      advance_keep_writes(trial);
      advance_record(trial, length);
      if (length < 0)
        return;
    end

    // local search from the longest: one to three edge units moved to another bank or left
    // unwritten, or one other choice changed, and the change kept when the advance is at least
    // as long
    current = advance_best_input;
    current_length = advance_best.length;
    for (int step = 0; step < climb_steps; step++) begin
      trial = current;
      case ($urandom_range(8))
        0, 1, 2, 3: begin
          repeat ($urandom_range(3, 1)) begin
            int i = $urandom_range(30);
            int choice = $urandom_range(4);
            trial.unwritten[i] = choice == 4;
            trial.banks[2 * i +: 2] = 2'(choice);
          end
        end
        4: trial.unit = $urandom_range(255);
        5: trial.lead = $urandom_range(3);
        6: trial.write_bank = $urandom_range(3);
        7: trial.held = !trial.held;
        default: begin
          trial.query_written = 1'($urandom_range(1));
          trial.query_bank = $urandom_range(3);
        end
      endcase
      advance_keep_writes(trial);
      advance_record(trial, length);
      if (length < 0)
        return;
      if (length >= current_length) begin
        current = trial;
        current_length = length;
      end
    end

    foreach (advance_lengths[cycles])
      text = {text, $sformatf(" %0d:%0d", cycles, advance_lengths[cycles])};
    $display("advance_longest: %0d trials, advance cycles:trials%s", advance_trials_run, text);
    $display("advance_longest: longest advance %0d cycles, %s", advance_best.length,
             advance_input_text(advance_best_input));
    $display("advance_longest: its queries in cycles %0d to %0d, writes in cycles %0d to %0d, advance in cycle %0d, first query after it in cycle %0d",
             advance_best.first_query, advance_best.advance, advance_best.write_first, advance_best.write_last,
             advance_best.advance, advance_best.next_query);
    $display("advance_longest: %0d trials over 72 cycles", advance_over);
    $display("FIGURE advance_cycles %0d", advance_best.length);
  endtask

  task automatic end_test();
    settle();
    tick(20);
    read_all_registers();
    finish_run();
  endtask

  // One process per test keeps each compiled function small
  bit started = 0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "nested") begin
      test_nested();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "advance") begin
      test_advance();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capacity") begin
      test_capacity();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power_up") begin
      test_power_up();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reopen_ctu") begin
      test_reopen_ctu();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reopen_ctu_nested") begin
      test_reopen_ctu_nested();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reopen_reclaim") begin
      test_reopen_reclaim();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "refold_ctu") begin
      test_refold_ctu();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reopen_queued") begin
      test_reopen_queued();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "advance_longest") begin
      test_advance_longest();
      end_test();
    end
  end

  task automatic run_test();
    string tests[] = '{"workload", "ordering", "nested", "backpressure", "advance", "errors", "capacity",
                       "registers", "resets", "power_up", "random", "reopen_ctu", "reopen_ctu_nested",
                       "reopen_reclaim", "reopen_queued", "refold_ctu", "advance_longest"};
    bit known = 0;
    foreach (tests[i])
      if (tests[i] == test_name)
        known = 1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (test_name == "power_up")
      power_up_start();
    else
      start_up();
    started = 1;
  endtask

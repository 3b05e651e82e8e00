// Commit control: the command register behind cmt_ready, the walk queue, the fold and reclaim
// engine, and the advance sequence. A command applies in the cycle after its acceptance, except
// an advance, which waits there until it ends. A walk takes one entry from the queue,
// copies its row into the pending row, and steps through the pending units one pointer word at
// a time. Its last cycle merges or clears the entry in the version table.

module ncs_commit #(
    parameter int VERSIONS = 16,
    parameter int QUEUE_DEPTH = 4,
    parameter int ENTRIES = VERSIONS + 1,
    parameter int EW = $clog2(ENTRIES),
    parameter int QW = $clog2(QUEUE_DEPTH)
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              port_rst_n,
    input  logic                              scan_en,

    // commit port
    input  logic                              cmt_valid,
    output logic                              cmt_ready,
    input  logic [1:0]                        cmt_op,
    input  logic [4:0]                        cmt_ver,
    input  logic [4:0]                        cmt_parent,

    // version table
    input  logic [VERSIONS-1:0]               handle_open,
    input  logic [VERSIONS-1:0]               handle_has_child,
    input  logic [VERSIONS-1:0]               handle_only_child,
    input  logic [EW-1:0]                     command_base,
    output logic                              command_open,
    output logic                              open_wait,
    output logic                              command_commit,
    output logic                              command_abort,
    output logic [4:0]                        command_handle,
    output logic [4:0]                        command_parent,
    output logic [EW-1:0]                     command_entry,
    output logic [ENTRIES-1:0]                walk_select,
    output logic [ENTRIES-1:0]                merge_select,
    input  logic [255:0]                      walk_row,
    output logic [EW-1:0]                     walk_entry,
    input  logic [EW-1:0]                     walk_parent,
    output logic                              fold_end,
    output logic                              reclaim_end,
    output logic [EW-1:0]                     end_entry,
    output logic [EW-1:0]                     end_target,
    output logic                              advance_clear,

    // write pipeline
    input  logic                              write_stage_valid,
    input  logic [7:0]                        write_stage_unit,
    input  logic [255:0]                      write_decode,
    input  logic                              write_open,
    input  logic                              write_new,
    input  logic [ENTRIES-1:0]                write_entry,
    input  logic [QUEUE_DEPTH-1:0]            queue_valid,
    input  logic [QUEUE_DEPTH-1:0][7:0]       queue_unit,
    input  logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] queue_entry,
    input  logic [QW:0]                       queue_count,
    input  logic                              write_idle,
    output logic                              write_adopt,
    output logic                              reuse_take,
    output logic [ENTRIES-1:0]                reuse_entry,

    // pointer-map walk port
    output logic                              walk_request,
    output logic [1:0]                        walk_bank,
    output logic [3:0][7:0]                   walk_step_unit,
    output logic [3:0]                        walk_step_fold,
    output logic [3:0]                        walk_step_has,
    output logic [ENTRIES-1:0]                walk_source,
    output logic [ENTRIES-1:0]                walk_target,
    output logic                              walk_set,
    output logic [EW-1:0]                     walk_set_entry,
    output logic [7:0]                        walk_set_unit,
    input  logic [3:0]                        walk_read_free,
    input  logic [3:0]                        walk_modify_free,
    input  logic [3:0]                        walk_free,
    input  logic [3:0]                        walk_claim,
    input  logic                              walk_return,

    // advance
    output logic                              internal_valid,
    output logic [8:0]                        internal_position,
    output logic [9:0]                        internal_slot,
    input  logic                              copy_push,
    input  logic [2:0]                        line_copy_count,
    input  logic                              line_idle,
    output logic                              advance_hold_next,

    // status and events
    output logic [4:0]                        open_handles,
    output logic                              walk_busy,
    output logic                              advance_busy,
    output logic                              event_command,
    output logic                              event_ctu,
    output logic                              error_open,
    output logic                              error_commit,
    output logic                              error_abort
);

    localparam logic [1:0] OP_OPEN = 2'd0;
    localparam logic [1:0] OP_COMMIT = 2'd1;
    localparam logic [1:0] OP_ABORT = 2'd2;
    localparam logic [1:0] OP_ADVANCE = 2'd3;

    // command register
    logic       cmt_ready_q;
    logic       command_valid;
    logic [1:0] command_op;
    logic [4:0] command_ver;
    logic [4:0] command_parent_q;
    logic       accept;
    logic       command_done;
    logic       command_valid_next;
    logic       entry_left;

    // The port's rst_n only gates the ready output. Acceptance takes the core reset alone, so that
    // the port reset stays off the core's paths; a transfer counted in the first cycle of a reset
    // is never seen at the port and is cleared by the core reset one cycle later.
    assign cmt_ready = cmt_ready_q && port_rst_n && rst_n;
    assign accept = cmt_valid && cmt_ready_q && rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_op <= '0;
            command_ver <= '0;
            command_parent_q <= '0;
            cmt_ready_q <= 1'b1;
        end else begin
            command_valid <= command_valid_next;
            cmt_ready_q <= !command_valid_next && entry_left;
            if (accept) begin
                command_op <= cmt_op;
                command_ver <= cmt_ver;
                command_parent_q <= cmt_parent;
            end
        end
    end

    // legality
    logic version_ok;
    logic parent_ok;
    logic version_open;
    logic parent_open;
    logic version_has_child;
    logic version_only_child;

    always_comb begin
        version_open = 1'b0;
        parent_open = 1'b0;
        version_has_child = 1'b0;
        version_only_child = 1'b0;
        for (int h = 0; h < VERSIONS; h++) begin
            if (command_ver == 5'(h)) begin
                version_open = handle_open[h];
                version_has_child = handle_has_child[h];
                version_only_child = handle_only_child[h];
            end
            if (command_parent_q == 5'(h)) begin
                parent_open = handle_open[h];
            end
        end
    end

    assign version_ok = command_ver < 5'(VERSIONS) && command_ver != 5'd0;
    assign parent_ok = command_parent_q < 5'(VERSIONS);

    logic legal_open;
    logic legal_commit;
    logic legal_abort;

    assign legal_open = version_ok && !version_open && parent_ok && parent_open;
    assign legal_commit = version_ok && version_open && !version_has_child && version_only_child;
    assign legal_abort = version_ok && version_open && !version_has_child;

    // free entries, and the entry of a running reclaim, which an open may take over
    logic [ENTRIES-1:0] entry_free;
    logic               entry_available;
    logic [EW-1:0]      free_index;
    logic               reuse_ready;
    logic               walk_reused;
    logic               reuse_now;

    ncs_priority_encoder #(
        .WIDTH (ENTRIES)
    ) u_entry_encoder (
        .request (entry_free),
        .found   (entry_available),
        .index   (free_index)
    );

    logic is_open;
    logic is_commit;
    logic is_abort;
    logic is_advance;
    logic advance_finish;

    assign is_open = command_valid && command_op == OP_OPEN;
    assign is_commit = command_valid && command_op == OP_COMMIT;
    assign is_abort = command_valid && command_op == OP_ABORT;
    assign is_advance = command_valid && command_op == OP_ADVANCE;

    // An open that finds every entry held waits here until a walk frees or hands over one. The
    // port lets that happen only while a fold is pending, so the wait ends with the fold.
    assign open_wait = is_open && legal_open && !entry_available && !reuse_ready;
    assign command_open = is_open && legal_open && !open_wait;
    assign command_commit = is_commit && legal_commit;
    assign command_abort = is_abort && legal_abort;
    assign command_handle = command_ver;
    assign command_parent = command_parent_q;

    assign error_open = is_open && !legal_open;
    assign error_commit = is_commit && !legal_commit;
    assign error_abort = is_abort && !legal_abort;

    always_comb begin
        command_done = 1'b0;
        if (is_advance) begin
            command_done = advance_finish;
        end else if (command_valid) begin
            command_done = !open_wait;
        end
    end

    assign command_valid_next = accept || (command_valid && !command_done);

    assign advance_hold_next = (accept && cmt_op == OP_ADVANCE) || (is_advance && !advance_finish);

    assign event_command = accept;

    // walk queue, one place per entry
    localparam int WQW = $clog2(ENTRIES);

    logic [WQW:0]               folds_left;

    logic [ENTRIES-1:0][EW-1:0] walk_queue_entry;
    logic [ENTRIES-1:0]         walk_queue_fold;
    logic [WQW-1:0]             walk_queue_head;
    logic [WQW-1:0]             walk_queue_tail;
    logic [WQW:0]               walk_queue_count;
    logic                       walk_queue_push;
    logic                       walk_queue_pop;
    logic                       walk_finish;
    logic [EW-1:0]              gone_entry;
    logic [EW-1:0]              survivor_entry;
    logic [ENTRIES-1:0]         gone_select;
    logic [ENTRIES-1:0]         survivor_select;

    assign walk_queue_push = command_commit || command_abort;

    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            walk_queue_head <= '0;
            walk_queue_tail <= '0;
            walk_queue_count <= '0;
        end else begin
            if (walk_queue_push) begin
                walk_queue_tail <= (walk_queue_tail == WQW'(ENTRIES - 1)) ? '0 : walk_queue_tail + 1'b1;
            end
            if (walk_queue_pop) begin
                walk_queue_head <= (walk_queue_head == WQW'(ENTRIES - 1)) ? '0 : walk_queue_head + 1'b1;
            end
            walk_queue_count <= walk_queue_count + (WQW + 1)'(walk_queue_push) - (WQW + 1)'(walk_queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !advance_clear) begin
            assert (!walk_queue_push || walk_queue_count < (WQW + 1)'(ENTRIES));
            assert (!(command_open && walk_finish && command_entry == gone_entry && !reuse_ready));
            assert (!open_wait || folds_left != '0);
            assert (!walk_queue_pop || !entry_free[walk_entry]);
        end
    end

    // a fold that ends renames its gone entry in the walks still queued
    always_ff @(posedge clk) begin
        for (int k = 0; k < ENTRIES; k++) begin
            if (fold_end && walk_queue_entry[k] == gone_entry) begin
                walk_queue_entry[k] <= survivor_entry;
            end
        end
        if (walk_queue_push) begin
            walk_queue_entry[walk_queue_tail] <= (fold_end && command_base == gone_entry) ? survivor_entry : command_base;
            walk_queue_fold[walk_queue_tail] <= command_commit;
        end
    end

    // Walk engine. The pop loads the entry's row as the pending row. A fold then snapshots its
    // target's row and walks the smaller of the two: normally the folded entry, whose fields
    // move into the target, or else the target, whose fields move into the folded entry, which
    // then takes the target's place. A reclaim walks its entry and frees every slot.
    typedef enum logic [2:0] {
        WALK_IDLE,
        WALK_TARGET,
        WALK_COUNT,
        WALK_DECIDE,
        WALK_STEP
    } walk_state_t;

    walk_state_t        walk_state;
    logic [EW-1:0]      walk_entry_q;
    logic               walk_is_fold;
    logic               walk_reverse;
    logic [EW-1:0]      walk_target_entry;
    logic [255:0]       pending;
    logic [255:0]       pending_next;
    logic [255:0]       target_row;
    logic [255:0]       target_next;
    logic [3:0]         step_valid;
    logic [3:0][7:0]    step_unit;
    logic [3:0]         step_has;
    logic [3:0]         step_has_load;
    logic [7:0]         walk_unit;
    logic [3:0]         step_blocked;
    logic [3:0]         step_modify;
    logic [3:0]         step_ready;
    logic [3:0]         step_load;
    logic [3:0]         step_offer;
    logic [3:0]         bank_issue;
    logic [1:0]         last_bank;
    logic [1:0]         request_bank;
    logic               step_issue;
    logic [1:0]         steps_in_flight;
    logic               walk_pause;
    logic [255:0]       write_set_row;
    logic               pending_found;
    logic [3:0]         bank_found;
    logic [3:0][5:0]    bank_index;
    logic [3:0][7:0]    bank_unit;
    logic [8:0]         pending_count;
    logic [8:0]         target_count;

    assign walk_pause = is_advance;
    assign walk_queue_pop = walk_state == WALK_IDLE && walk_queue_count != '0 && !walk_pause;

    // the version table sees the queue head while idle, so that the pop loads its row
    assign walk_entry = walk_state == WALK_IDLE ? walk_queue_entry[walk_queue_head] : walk_entry_q;

    // The row select chooses among three one-hot selects, each decoded from registers, so that
    // the state steers only the choice and the decodes do not wait for it. In every state the
    // select is the decode of the entry that the state names: the target in the target cycle, the
    // queue head while idle and the walked entry otherwise. The choice is written as AND-OR terms,
    // so that synthesis keeps the three decodes apart instead of sharing one behind a multiplexer.
    logic [ENTRIES-1:0] head_select;
    logic [ENTRIES-1:0] entry_select;
    logic [ENTRIES-1:0] target_select;
    logic               select_head;
    logic               select_target;
    logic               select_entry;

    always_comb begin
        head_select = '0;
        entry_select = '0;
        target_select = '0;
        head_select[walk_queue_entry[walk_queue_head]] = 1'b1;
        entry_select[walk_entry_q] = 1'b1;
        target_select[walk_target_entry] = 1'b1;
    end

    assign select_head = walk_state == WALK_IDLE;
    assign select_target = walk_state == WALK_TARGET;
    assign select_entry = !select_head && !select_target;
    assign walk_select = ({ENTRIES{select_head}} & head_select)
                         | ({ENTRIES{select_target}} & target_select)
                         | ({ENTRIES{select_entry}} & entry_select);

    // a fold ends in the step state, where the walk's select is the walked entry's
    assign merge_select = entry_select;

    // A write that newly sets a bit of the walked entry sets it in the pending row one cycle after
    // its bitmap update, from registers, which keeps the bit test off the walk's rows. The write
    // is in the write queue by then, which holds back both the step of its unit and the walk's end.
    logic               late_new;
    logic [ENTRIES-1:0] late_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_new <= 1'b0;
        end else begin
            late_new <= write_new;
        end
        late_entry <= write_entry;
    end

    assign write_set_row = {256{late_new && late_entry[walk_entry] && !walk_reused}} & write_decode;

    // Row sizes. The pending row is counted in the target cycle and the target row in the count
    // cycle, each by counters of its own, so that the state selects only the loads of the count
    // registers, and the decide cycle sums the registered counts.
    logic [3:0][6:0] pending_chunk;
    logic [3:0][6:0] target_chunk;
    logic [3:0][6:0] pending_chunk_q;
    logic [3:0][6:0] target_chunk_q;

    for (genvar c = 0; c < 4; c++) begin : gen_count
        ncs_population_count #(
            .WIDTH (64)
        ) u_pending_count (
            .bits  (pending[64 * c +: 64]),
            .count (pending_chunk[c])
        );

        ncs_population_count #(
            .WIDTH (64)
        ) u_target_count (
            .bits  (target_row[64 * c +: 64]),
            .count (target_chunk[c])
        );
    end

    always_ff @(posedge clk) begin
        if (walk_state == WALK_TARGET) begin
            pending_chunk_q <= pending_chunk;
        end
        if (walk_state == WALK_COUNT) begin
            target_chunk_q <= target_chunk;
        end
    end

    assign pending_count = 9'(pending_chunk_q[0]) + 9'(pending_chunk_q[1]) + 9'(pending_chunk_q[2]) + 9'(pending_chunk_q[3]);
    assign target_count = 9'(target_chunk_q[0]) + 9'(target_chunk_q[1]) + 9'(target_chunk_q[2]) + 9'(target_chunk_q[3]);

    // One step register per pointer-map bank, each refilled with the lowest pending unit of
    // its bank. The walk offers a step of a bank that can take it, so that the accesses of
    // consecutive steps overlap in different banks.
    for (genvar b = 0; b < 4; b++) begin : gen_step_bank
        localparam logic [1:0] BANK = 2'(b);

        logic [63:0] bank_pending;

        always_comb begin
            for (int i = 0; i < 64; i++) begin
                bank_pending[i] = pending[{3'(i >> 3), BANK[1], 3'(i), BANK[0]}];
            end
        end

        ncs_priority_encoder #(
            .WIDTH (64)
        ) u_step_encoder (
            .request (bank_pending),
            .found   (bank_found[b]),
            .index   (bank_index[b])
        );

        assign bank_unit[b] = {bank_index[b][5:3], BANK[1], bank_index[b][2:0], BANK[0]};

        // The target row's bit of the step's unit, held beside the step so that the step's
        // decision needs no select from the row by the binary unit. Steps load only in the step
        // state, where the target row changes only by a late write in a reverse walk.
        logic [63:0] bank_target;

        always_comb begin
            for (int i = 0; i < 64; i++) begin
                bank_target[i] = target_row[{3'(i >> 3), BANK[1], 3'(i), BANK[0]}]
                                 || (walk_reverse && write_set_row[{3'(i >> 3), BANK[1], 3'(i), BANK[0]}]);
            end
        end

        assign step_has_load[b] = bank_target[bank_index[b]];

        // a step waits for every write in flight to its unit
        always_comb begin
            step_blocked[b] = write_stage_valid && write_stage_unit == step_unit[b];
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                step_blocked[b] = step_blocked[b] || (queue_valid[k] && queue_unit[k] == step_unit[b]);
            end
        end

        // a reverse step only reads when the folded entry already has the unit
        assign step_modify[b] = !walk_reverse || !step_has[b];
        assign step_ready[b] = step_valid[b] && !step_blocked[b]
                               && (walk_is_fold && step_modify[b] ? walk_modify_free[b] : walk_read_free[b]);

        // The query's claim of the bank comes from the port late in the cycle, so it is the last
        // gate of the bank's issue.
        assign step_offer[b] = walk_request && request_bank == BANK && walk_free[b];
        assign bank_issue[b] = step_offer[b] && !walk_claim[b];
        assign step_load[b] = walk_state == WALK_STEP && (!step_valid[b] || bank_issue[b]);
    end

    assign pending_found = |bank_found;

    always_comb begin
        request_bank = last_bank;
        for (int step = 3; step >= 0; step--) begin
            if (step_ready[2'(last_bank + 2'(step) + 2'd1)]) begin
                request_bank = 2'(last_bank + 2'(step) + 2'd1);
            end
        end
    end

    assign walk_request = walk_state == WALK_STEP && |step_ready && !walk_pause;
    assign walk_unit = step_unit[request_bank];
    assign walk_bank = request_bank;

    // Each pointer-map bank sees its own step and answers whether it would take it in this
    // cycle, so that neither the lock test nor the answer waits for the choice of the bank.
    for (genvar b = 0; b < 4; b++) begin : gen_step_port
        assign walk_step_unit[b] = step_unit[b];
        assign walk_step_fold[b] = walk_is_fold && step_modify[b];
        assign walk_step_has[b] = walk_is_fold && !walk_reverse && step_has[b];
    end

    assign step_issue = |bank_issue;

    // a reverse step that moves a field also gives the folded entry the unit's bit
    assign walk_set = step_issue && walk_reverse && step_modify[request_bank];
    assign walk_set_unit = walk_unit;

    // The walk may end one cycle after its last step: a query that resolves after the end reads
    // that step's word from the write-back register at the earliest. It also waits while a write
    // in stage 1 could still take the entry that it frees, and while a queued write names that
    // entry, because the queue forwards a write only under its own entry. A command in the same
    // cycle sees the merge through the version table's bypass instead.
    logic [QUEUE_DEPTH-1:0] gone_queued;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_gone
        assign gone_queued[k] = queue_valid[k] && |(queue_entry[k] & gone_select);
    end

    assign walk_finish = walk_state == WALK_STEP && step_valid == '0 && !pending_found
                         && (walk_reused || (!write_stage_valid && gone_queued == '0)) && !walk_pause;

    assign walk_set_entry = walk_entry_q;
    assign walk_source = gone_select;
    assign walk_target = survivor_select;

    // Reuse. An open takes the entry of a running reclaim, which already holds the entry's row as
    // its pending row, so the version table clears the row and the walk goes on from the copy.
    // A write through the new handle to a unit that the walk has not reached takes over the old
    // slot as an overwrite and the unit leaves the walk. A step that holds the unit is dropped
    // one cycle later, while the queued write still blocks it.
    logic       adopt_step;
    logic       adopt;
    logic       adopt_last;
    logic [7:0] adopt_unit;

    assign reuse_ready = walk_state == WALK_STEP && !walk_is_fold && !walk_reused;
    assign reuse_now = walk_reused || (command_open && reuse_ready);
    assign command_entry = reuse_ready ? walk_entry_q : free_index;
    assign reuse_take = command_open && reuse_ready;
    assign reuse_entry = entry_select;

    always_comb begin
        adopt_step = 1'b0;
        for (int b = 0; b < 4; b++) begin
            adopt_step = adopt_step || (step_valid[b] && step_unit[b] == write_stage_unit);
        end
    end

    assign write_adopt = walk_reused && walk_state == WALK_STEP && write_stage_valid
                         && |(write_entry & entry_select) && (|(pending & write_decode) || adopt_step);
    assign adopt = write_adopt && write_open;

    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear || walk_finish) begin
            walk_reused <= 1'b0;
        end else if (command_open && reuse_ready) begin
            walk_reused <= 1'b1;
        end
        if (!rst_n) begin
            adopt_last <= 1'b0;
        end else begin
            adopt_last <= adopt;
        end
        adopt_unit <= write_stage_unit;
    end

    logic [255:0] pending_kept;
    logic [1:0]   unit_bank;
    logic         unit_hit;
    logic [255:0] clear_fixed;
    logic [255:0] clear_offer;
    logic [255:0] claim_row;

    always_comb begin
        pending_kept = pending;
        target_next = target_row;
        case (walk_state)
            WALK_IDLE: pending_kept = walk_row | write_set_row;
            WALK_TARGET: begin
                pending_kept = pending | write_set_row;
                target_next = walk_row;
            end
            WALK_COUNT: begin
                pending_kept = pending | write_set_row;
            end
            WALK_DECIDE: begin
                if (target_count < pending_count) begin
                    pending_kept = target_row;
                    target_next = pending | write_set_row;
                end else begin
                    pending_kept = pending | write_set_row;
                end
            end
            default: begin
                if (walk_reverse) begin
                    target_next = target_row | write_set_row;
                end else begin
                    pending_kept = pending | write_set_row;
                end
            end
        endcase
    end

    // A loaded step clears its unit from the pending row. The clear of an issued step is split
    // off, so that its bank's query claim is the last gate of every pending bit.
    always_comb begin
        for (int u = 0; u < 256; u++) begin
            unit_bank = {u[4], u[0]};
            unit_hit = bank_found[unit_bank] && bank_index[unit_bank] == {u[7:5], u[3:1]};
            clear_fixed[u] = unit_hit && walk_state == WALK_STEP && !step_valid[unit_bank];
            clear_offer[u] = unit_hit && step_offer[unit_bank];
            claim_row[u] = walk_claim[unit_bank];
        end
    end

    assign pending_next = pending_kept & ~clear_fixed & ~(clear_offer & ~claim_row) & ~({256{adopt}} & write_decode);

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b0)
    ) u_pending (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (walk_state != WALK_IDLE || walk_queue_pop),
        .d       (pending_next),
        .q       (pending)
    );

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b0)
    ) u_target_row (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (walk_state != WALK_IDLE),
        .d       (target_next),
        .q       (target_row)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            walk_state <= WALK_IDLE;
            walk_entry_q <= '0;
            walk_is_fold <= 1'b0;
            walk_reverse <= 1'b0;
            walk_target_entry <= '0;
            step_valid <= '0;
            last_bank <= '0;
            steps_in_flight <= '0;
        end else begin
            steps_in_flight <= steps_in_flight + 2'(step_issue) - 2'(walk_return);
            if (step_issue) begin
                last_bank <= request_bank;
            end
            for (int b = 0; b < 4; b++) begin
                if (step_load[b]) begin
                    step_valid[b] <= bank_found[b];
                end else if (adopt_last && step_unit[b] == adopt_unit) begin
                    step_valid[b] <= 1'b0;
                end
            end
            case (walk_state)
                WALK_IDLE: begin
                    if (walk_queue_pop) begin
                        walk_entry_q <= walk_entry;
                        walk_is_fold <= walk_queue_fold[walk_queue_head];
                        walk_reverse <= 1'b0;
                        walk_target_entry <= walk_parent;
                        if (walk_queue_fold[walk_queue_head]) begin
                            walk_state <= WALK_TARGET;
                        end else begin
                            walk_state <= WALK_STEP;
                        end
                    end
                end
                WALK_TARGET: begin
                    walk_state <= WALK_COUNT;
                end
                WALK_COUNT: begin
                    walk_state <= WALK_DECIDE;
                end
                WALK_DECIDE: begin
                    walk_reverse <= target_count < pending_count;
                    walk_state <= WALK_STEP;
                end
                WALK_STEP: begin
                    if (walk_finish) begin
                        walk_state <= WALK_IDLE;
                    end
                end
                default: walk_state <= WALK_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (step_load[b]) begin
                step_unit[b] <= bank_unit[b];
                step_has[b] <= step_has_load[b];
            end else if (walk_reverse && write_set_row[step_unit[b]]) begin
                step_has[b] <= 1'b1;
            end
        end
    end

    // The gone entry merges into the survivor, and a reclaimed entry is simply gone. Both are
    // registers of their own, binary and one-hot, written where the walk's entries and its
    // direction are, so that the walk's end and its merge need no select by the direction.
    logic               decide_reverse;

    assign decide_reverse = target_count < pending_count;

    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            gone_entry <= '0;
            survivor_entry <= '0;
            gone_select <= ENTRIES'(1);
            survivor_select <= ENTRIES'(1);
        end else if (walk_state == WALK_IDLE && walk_queue_pop) begin
            gone_entry <= walk_entry;
            survivor_entry <= walk_parent;
            gone_select <= ENTRIES'(1) << walk_entry;
            survivor_select <= ENTRIES'(1) << walk_parent;
        end else if (walk_state == WALK_DECIDE && decide_reverse) begin
            gone_entry <= walk_target_entry;
            survivor_entry <= walk_entry_q;
            gone_select <= ENTRIES'(1) << walk_target_entry;
            survivor_select <= ENTRIES'(1) << walk_entry_q;
        end
    end

`ifndef SYNTHESIS
    // The checks start after the first reset (ncs_reset_seen)
    bit reset_seen;

    ncs_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

    // every unit of the freed row has had its step by the end of a reclaim or a forward fold
    logic [255:0] walked;

    always_ff @(posedge clk) begin
        if (walk_queue_pop) begin
            walked <= '0;
        end else if (step_issue) begin
            walked[walk_unit] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n && !advance_clear) begin
            assert (!(walk_finish && !walk_reverse && !walk_reused) || (walk_row & ~walked) == '0);
        end
    end

    // the gone and surviving entries follow the walk's direction
    always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
            assert (gone_entry == (walk_reverse ? walk_target_entry : walk_entry_q));
            assert (survivor_entry == (walk_reverse ? walk_entry_q : walk_target_entry));
            assert (gone_select == ENTRIES'(1) << gone_entry && survivor_select == ENTRIES'(1) << survivor_entry);
        end
    end

    // a valid step's target bit is the target row's bit of its unit, and a step of bank b is a
    // unit of bank b
    for (genvar b = 0; b < 4; b++) begin : gen_step_check
        logic [7:0] unit;

        assign unit = step_unit[b];

        always_ff @(posedge clk) begin
            if (reset_seen && rst_n) begin
                assert (!(walk_state == WALK_STEP && step_valid[b]) || step_has[b] == target_row[unit]);
                assert (!step_valid[b] || {unit[4], unit[0]} == 2'(b));
            end
        end
    end
`endif

    assign fold_end = walk_finish && walk_is_fold;
    assign reclaim_end = walk_finish && !walk_is_fold && !reuse_now;
    assign end_entry = gone_entry;
    assign end_target = survivor_entry;

    // The port takes a command while an entry can be taken after this cycle's command and walk
    // end, while every handle is open, when no open can be legal, or while a fold is pending.
    // Only in the last case can an open wait, and its wait ends with the fold. The port does not
    // wait for the fold itself, because the commits, aborts and the advance that end a CTU take
    // no entry.
    logic [ENTRIES-1:0]  entry_usable;
    logic                one_usable;
    logic                two_usable;
    logic [VERSIONS-1:0] handle_closed;
    logic                handle_left;
    logic                reclaim_pop;

    always_comb begin
        for (int h = 0; h < VERSIONS; h++) begin
            handle_closed[h] = !handle_open[h] && !(command_open && command_ver == 5'(h));
        end
    end

    assign handle_left = command_commit || command_abort || |handle_closed;
    assign entry_usable = entry_free | ({ENTRIES{reuse_ready}} & entry_select);
    assign one_usable = |entry_usable;
    assign two_usable = |(entry_usable & (entry_usable - 1'b1));
    assign reclaim_pop = walk_queue_pop && !walk_queue_fold[walk_queue_head];
    assign entry_left = advance_clear || !handle_left || fold_end || reclaim_pop || command_commit
                        || folds_left != '0 || (command_open ? two_usable : one_usable);

    // folds queued or running
    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            folds_left <= '0;
        end else begin
            folds_left <= folds_left + (WQW + 1)'(command_commit) - (WQW + 1)'(fold_end);
        end
    end

    // entry free list
    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            entry_free <= {{(ENTRIES - 1){1'b1}}, 1'b0};
        end else begin
            if (command_open && !reuse_ready) begin
                entry_free[free_index] <= 1'b0;
            end
            if (walk_finish && !reuse_now) begin
                entry_free[gone_entry] <= 1'b1;
            end
        end
    end

    // advance: drain, 32 internal queries into copies, then the clear
    typedef enum logic [1:0] {
        ADVANCE_IDLE,
        ADVANCE_DRAIN,
        ADVANCE_ISSUE,
        ADVANCE_FINISH
    } advance_state_t;

    advance_state_t advance_state;
    logic [5:0]     advance_index;
    logic [QW+2:0]  copies_in_flight;
    logic [QW+3:0]  copies_held;
    logic           credit;
    logic [6:0]     reserved_index;

    // copies in flight and waiting never exceed the write-queue and line-buffer places
    assign copies_held = (QW + 4)'(queue_count) + (QW + 4)'(line_copy_count) + (QW + 4)'(copies_in_flight);
    assign credit = copies_held < (QW + 4)'(QUEUE_DEPTH + 4);
    assign internal_valid = advance_state == ADVANCE_ISSUE && credit;
    assign advance_finish = advance_state == ADVANCE_FINISH && copies_in_flight == '0 && write_idle
                            && line_copy_count == '0 && steps_in_flight == '0;
    assign advance_clear = advance_finish;

    // bottom row first (into the bottom-row copy), then the right column (into the left column)
    always_comb begin
        if (!advance_index[4]) begin
            internal_position = 9'(240 + 32'(advance_index[3:0]));
            reserved_index = 7'(82 + 32'(advance_index[3:0]));
        end else begin
            internal_position = {1'b0, advance_index[3:0], 4'd15};
            reserved_index = 7'(66 + 32'(advance_index[3:0]));
        end
        internal_slot = {reserved_index[1:0], 8'(230 + 32'(reserved_index[6:2]))};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            advance_state <= ADVANCE_IDLE;
            advance_index <= '0;
            copies_in_flight <= '0;
        end else begin
            copies_in_flight <= copies_in_flight + (QW + 3)'(internal_valid) - (QW + 3)'(copy_push);
            case (advance_state)
                ADVANCE_IDLE: begin
                    if (is_advance) begin
                        advance_state <= ADVANCE_DRAIN;
                    end
                end
                ADVANCE_DRAIN: begin
                    advance_index <= '0;
                    if (write_idle && line_idle) begin
                        advance_state <= ADVANCE_ISSUE;
                    end
                end
                ADVANCE_ISSUE: begin
                    if (internal_valid) begin
                        advance_index <= advance_index + 1'b1;
                        if (advance_index == 6'd31) begin
                            advance_state <= ADVANCE_FINISH;
                        end
                    end
                end
                ADVANCE_FINISH: begin
                    if (advance_finish) begin
                        advance_state <= ADVANCE_IDLE;
                    end
                end
                default: advance_state <= ADVANCE_IDLE;
            endcase
        end
    end

    assign event_ctu = advance_finish;

    // Status. An accepted advance counts as having closed every handle but the root.
    logic [4:0] open_count;

    always_comb begin
        open_count = '0;
        for (int h = 0; h < VERSIONS; h++) begin
            open_count = open_count + 5'(handle_open[h]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_handles <= 5'd1;
        end else begin
            open_handles <= is_advance ? 5'd1 : open_count;
        end
    end

    assign walk_busy = walk_state != WALK_IDLE || walk_queue_count != '0;
    assign advance_busy = is_advance;

endmodule

// Version table: the valid bitmap, parent and ancestor row of every entry, and the handle map.
// A query resolves in its stage 1. The one-hot unit register picks one bit of every row, the
// ancestor row of the handle's top entry masks these candidates, and the owner is the candidate
// that no other candidate descends from. Commands, walk ends and the advance change the tables
// in the cycle that commit control applies them, and a query in stage 0 sees that cycle's
// command through the bypass.

module ncs_version_table #(
    parameter int VERSIONS = 16,
    parameter int ENTRIES = VERSIONS + 1,
    parameter int EW = $clog2(ENTRIES)
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,

    // query stage 0 and the resolve in stage 1
    input  logic                              query_valid,
    input  logic [4:0]                        query_handle,
    input  logic [255:0]                      query_decode,
    output logic                              query_open,
    output logic                              query_found,
    output logic [ENTRIES-1:0]                query_owner,
    output logic [ENTRIES-1:0]                query_visible,
    output logic [ENTRIES-1:0][ENTRIES-1:0]   entry_ancestor,

    // write stage 1
    input  logic                              write_valid,
    input  logic [4:0]                        write_handle,
    input  logic [255:0]                      write_decode,
    input  logic [7:0]                        write_unit,
    input  logic                              accept,
    input  logic [4:0]                        accept_handle,
    input  logic [7:0]                        accept_unit,
    output logic                              write_open,
    output logic                              write_known,
    input  logic                              write_adopt,
    output logic                              write_new,
    output logic [ENTRIES-1:0]                write_entry,

    // commands, applied at the end of the cycle
    input  logic                              command_open,
    input  logic                              open_wait,
    input  logic                              command_commit,
    input  logic                              command_abort,
    input  logic [4:0]                        command_handle,
    input  logic [4:0]                        command_parent,
    input  logic [EW-1:0]                     command_entry,
    output logic [VERSIONS-1:0]               handle_open,
    output logic [VERSIONS-1:0]               handle_has_child,
    output logic [VERSIONS-1:0]               handle_only_child,
    output logic [EW-1:0]                     command_base,

    // walks
    input  logic [ENTRIES-1:0]                walk_select,
    input  logic [ENTRIES-1:0]                merge_select,
    output logic [255:0]                      walk_row,
    input  logic [EW-1:0]                     walk_entry,
    output logic [EW-1:0]                     walk_parent,
    input  logic                              walk_set,
    input  logic [EW-1:0]                     walk_set_entry,
    input  logic [7:0]                        walk_set_unit,
    input  logic                              fold_end,
    input  logic                              reclaim_end,
    input  logic [EW-1:0]                     end_entry,
    input  logic [EW-1:0]                     end_target,

    input  logic                              advance_clear
);

    localparam int HW = $clog2(VERSIONS);
    localparam int UNIT_COPIES = 2;
    localparam int COPY_SPAN = (ENTRIES + UNIT_COPIES - 1) / UNIT_COPIES;

    // tables
    logic [ENTRIES-1:0][255:0]         valid_row;
    logic [ENTRIES-1:0][ENTRIES-1:0]   ancestor;
    logic [ENTRIES-1:0][EW-1:0]        parent;
    logic [VERSIONS-1:0]               open;
    logic [VERSIONS-1:0][EW-1:0]       top;
    logic [VERSIONS-1:0][EW-1:0]       base;
    logic [VERSIONS-1:0][HW-1:0]       parent_handle;
    logic [VERSIONS-1:0][VERSIONS-1:0] child;
    logic [VERSIONS-1:0]               has_child;
    logic [VERSIONS-1:0]               only_child;

    logic [ENTRIES-1:0][ENTRIES-1:0]   ancestor_next;
    logic [ENTRIES-1:0][EW-1:0]        parent_next;
    logic [VERSIONS-1:0]               open_next;
    logic [VERSIONS-1:0][EW-1:0]       top_next;
    logic [VERSIONS-1:0][EW-1:0]       base_next;
    logic [VERSIONS-1:0][HW-1:0]       parent_handle_next;
    logic [VERSIONS-1:0][VERSIONS-1:0] child_next;

    // stage 1 registers
    logic [EW-1:0]                     resolve_top;
    logic                              resolve_open;
    (* keep *) logic [UNIT_COPIES-1:0][255:0] resolve_unit_inverted;

    // Fold end remap of handle tops. The fold's end comes late in the cycle, from the write
    // queue, so every select by a handle is made on the tops as they stand, and carries a flag
    // that the top is the gone entry. The end then moves a flagged top to the survivor in the last
    // gate, written as AND-OR so that synthesis keeps the selects ahead of it.
    logic [VERSIONS-1:0]               top_gone;
    logic [HW-1:0]                     commit_parent;
    logic [EW-1:0]                     commit_kept;
    logic                              commit_gone;

    always_comb begin
        for (int h = 0; h < VERSIONS; h++) begin
            top_gone[h] = top[h] == end_entry;
        end
    end

    always_comb begin
        commit_parent = '0;
        commit_kept = '0;
        commit_gone = 1'b0;
        command_base = '0;
        for (int h = 0; h < VERSIONS; h++) begin
            if (command_handle == 5'(h)) begin
                commit_parent = parent_handle[h];
                commit_kept = top[h];
                commit_gone = top_gone[h];
                command_base = base[h];
            end
        end
    end

    // handle map after this cycle's command, which is also the stage 0 bypass
    logic [VERSIONS-1:0][EW-1:0]       top_kept;
    logic [VERSIONS-1:0]               top_moves;

    always_comb begin
        for (int h = 0; h < VERSIONS; h++) begin
            open_next[h] = open[h];
            top_kept[h] = top[h];
            top_moves[h] = top_gone[h];
            if (command_open && command_handle == 5'(h)) begin
                open_next[h] = 1'b1;
                top_kept[h] = command_entry;
                top_moves[h] = 1'b0;
            end
            if ((command_commit || command_abort) && command_handle == 5'(h)) begin
                open_next[h] = 1'b0;
            end
            if (command_commit && commit_parent == HW'(h)) begin
                top_kept[h] = commit_kept;
                top_moves[h] = commit_gone;
            end
        end
    end

    for (genvar h = 0; h < VERSIONS; h++) begin : gen_top_next
        logic move;

        assign move = fold_end && top_moves[h];
        assign top_next[h] = ({EW{move}} & end_target) | ({EW{!move}} & top_kept[h]);
    end

    // Stage 0 lookup. An open that waits for an entry shows its parent's view meanwhile.
    logic          lookup_open;
    logic [EW-1:0] lookup_kept;
    logic          lookup_moves;
    logic          lookup_move;
    logic [EW-1:0] lookup_top;
    logic [EW-1:0] open_kept;
    logic          open_moves;
    logic          handle_lookup_open;
    logic [EW-1:0] handle_lookup_kept;
    logic          handle_lookup_moves;
    logic          wait_parent_open;
    logic          lookup_waiting;

    always_comb begin
        handle_lookup_open = 1'b0;
        handle_lookup_kept = '0;
        handle_lookup_moves = 1'b0;
        for (int h = 0; h < VERSIONS; h++) begin
            if (query_handle == 5'(h)) begin
                handle_lookup_open = open_next[h];
                handle_lookup_kept = top_kept[h];
                handle_lookup_moves = top_moves[h];
            end
        end
    end

    // A waiting open holds the command register, so no other command applies meanwhile and the
    // parent's top as it stands is its top after this cycle. The handle compare picks last.
    assign lookup_waiting = open_wait && query_handle == command_handle;
    assign lookup_open = lookup_waiting ? wait_parent_open : handle_lookup_open;
    assign lookup_kept = lookup_waiting ? open_kept : handle_lookup_kept;
    assign lookup_moves = lookup_waiting ? open_moves : handle_lookup_moves;

    assign lookup_move = fold_end && lookup_moves;
    assign lookup_top = ({EW{lookup_move}} & end_target) | ({EW{!lookup_move}} & lookup_kept);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resolve_open <= 1'b0;
            resolve_top <= '0;
        end else begin
            resolve_open <= query_valid && lookup_open;
            resolve_top <= lookup_top;
        end
    end

    // one-hot unit register, one copy per group of rows, held inverted for the flop's output
    logic unit_gated_clk;

    ncs_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (query_valid),
        .test_enable (scan_en),
        .gated_clk   (unit_gated_clk)
    );

    always_ff @(posedge unit_gated_clk) begin
        for (int c = 0; c < UNIT_COPIES; c++) begin
            resolve_unit_inverted[c] <= ~query_decode;
        end
    end

    // resolve
    logic [ENTRIES-1:0] column;
    logic [ENTRIES-1:0] visible;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] covered;

    logic [ENTRIES-1:0] other_row;

    always_comb begin
        visible = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            column[e] = |(valid_row[e] & ~resolve_unit_inverted[e / COPY_SPAN]);
            if (resolve_top == EW'(e)) begin
                visible = ancestor[e];
            end
        end
        candidate = column & visible;
        for (int e = 0; e < ENTRIES; e++) begin
            covered[e] = 1'b0;
            for (int f = 0; f < ENTRIES; f++) begin
                other_row = ancestor[f];
                if (f != e) begin
                    covered[e] = covered[e] || (candidate[f] && other_row[e]);
                end
            end
        end
    end

    assign query_open = resolve_open;
    assign query_found = |candidate;
    assign query_owner = candidate & ~covered;
    assign query_visible = visible;
    assign entry_ancestor = ancestor;

    // A reverse step's mark lands in the row one cycle after the step is issued, from registers,
    // which keeps the step's bank arbitration off the 3,072 row bits. Until then the unit still
    // resolves through the walked row's other entry to the same slot, and the write's bit test
    // sees the mark through the bypass below.
    logic          mark_valid;
    logic [EW-1:0] mark_entry;
    logic [7:0]    mark_unit;
    logic [255:0]  mark_decode;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mark_valid <= 1'b0;
        end else begin
            mark_valid <= walk_set;
        end
        mark_entry <= walk_set_entry;
        mark_unit <= walk_set_unit;
    end

    always_comb begin
        mark_decode = '0;
        mark_decode[mark_unit] = 1'b1;
    end

    // The late mark names the unit of the write in stage 1: a compare of the two binary units in
    // place of a 256-bit test across the one-hot unit. The one-hot unit and the binary unit are
    // loaded together at acceptance, so the two agree whenever a write is in stage 1.
    // The compare is made a cycle early, against the unit that stage 1 holds after the clock
    // edge, so that the take and the allocator's free maps start from the flop of the result and
    // not from an 8-bit compare. It has an AND-OR term for each source of that unit, which keeps
    // synthesis from sharing one compare behind the acceptance.
    logic mark_hit;
    logic accept_hit;
    logic held_hit;

    assign accept_hit = walk_set_unit == accept_unit;
    assign held_hit = walk_set_unit == write_unit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mark_hit <= 1'b0;
        end else begin
            mark_hit <= walk_set && ((accept && accept_hit) || (!accept && held_hit));
        end
    end

    // Write stage 1: map the handle and test the unit's bit. The unit comes as the one-hot
    // register loaded at acceptance, and the row update below does not wait for the test,
    // because setting a bit that is already set changes nothing.
    // The handle's top entry (one-hot) and open flag are registers too, loaded a cycle early for
    // the accepted write and for the held one from the tops as this cycle's command leaves them.
    // The choice of write and the fold end's move come last, as AND-OR, so that synthesis keeps
    // the handle selects ahead of them and the row enables and the take start from flops.
    logic [VERSIONS-1:0][ENTRIES-1:0] kept_entry;
    logic [VERSIONS-1:0]              open_after;
    logic [ENTRIES-1:0]               target_entry;

    always_comb begin
        for (int h = 0; h < VERSIONS; h++) begin
            kept_entry[h] = ENTRIES'(1) << top_kept[h];
            open_after[h] = advance_clear ? h == 0 : open_next[h];
        end
        for (int e = 0; e < ENTRIES; e++) begin
            target_entry[e] = end_target == EW'(e);
        end
    end

    // handle selects, the held write's first
    logic [1:0][4:0]         next_handle;
    logic [1:0][ENTRIES-1:0] next_kept;
    logic [1:0]              next_moves;
    logic [1:0]              next_open;
    logic                    hit;

    assign next_handle[0] = write_handle;
    assign next_handle[1] = accept_handle;

    always_comb begin
        for (int w = 0; w < 2; w++) begin
            next_kept[w] = ENTRIES'(next_handle[w] >= 5'(VERSIONS));
            next_moves[w] = 1'b0;
            next_open[w] = 1'b0;
            for (int h = 0; h < VERSIONS; h++) begin
                hit = next_handle[w] == 5'(h);
                next_kept[w] = next_kept[w] | ({ENTRIES{hit}} & kept_entry[h]);
                next_moves[w] = next_moves[w] || (hit && top_moves[h]);
                next_open[w] = next_open[w] || (hit && open_after[h]);
            end
        end
    end

    logic [ENTRIES-1:0] write_kept;
    logic               write_moves;
    logic               write_move;

    assign write_kept = ({ENTRIES{accept}} & next_kept[1]) | ({ENTRIES{!accept}} & next_kept[0]);
    assign write_moves = (accept && next_moves[1]) || (!accept && next_moves[0]);
    assign write_move = fold_end && write_moves;

    // After a reset the held handle is the root's, which is open.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_open <= 1'b1;
        end else begin
            write_open <= (accept && next_open[1]) || (!accept && next_open[0]);
        end
        if (!rst_n || advance_clear) begin
            write_entry <= ENTRIES'(1);
        end else begin
            write_entry <= ({ENTRIES{write_move}} & target_entry) | ({ENTRIES{!write_move}} & write_kept);
        end
    end

    logic [ENTRIES-1:0] write_column;
    logic               write_legal;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            write_column[e] = |(valid_row[e] & write_decode) || (mark_hit && mark_entry == EW'(e));
        end
    end

    assign write_legal = write_valid && write_open;
    assign write_known = |(write_column & write_entry) || write_adopt;
    assign write_new = write_legal && !write_known;

    // queries and writes in stage 1 name live entries, and every live entry but the root has a
    // live parent
    logic [ENTRIES-1:0] live;
    logic [ENTRIES-1:0] parent_live;

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_live
        assign live[e] = ancestor[e][e];
        assign parent_live[e] = !live[e] || ancestor[e] == ENTRIES'(1) << e || live[parent[e]];
    end

`ifndef SYNTHESIS
    // The checks start after the first reset (ncs_reset_seen)
    bit reset_seen;

    ncs_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

    always_ff @(posedge clk) begin
        if (reset_seen && rst_n && !advance_clear) begin
            assert (!resolve_open || live[resolve_top]);
            assert (!(write_valid && write_open) || |(live & write_entry));
            assert (&parent_live);
        end
    end
`endif

    // walk row select and the folded entry's parent
    logic [EW-1:0] gone_parent;

    always_comb begin
        gone_parent = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (end_entry == EW'(e)) begin
                gone_parent = parent[e];
            end
        end
    end

    always_comb begin
        walk_row = '0;
        walk_parent = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (walk_select[e]) begin
                walk_row = walk_row | valid_row[e];
            end
            if (walk_entry == EW'(e)) begin
                walk_parent = parent[e];
            end
        end
    end

    // Bits that rows take this cycle. A merge never meets a write in stage 1, so the merged row and
    // the written unit share one vector, and each row bit needs a single AND-OR.
    // The merged row has a select of its own, the walked entry's, which is the walk's select
    // whenever a fold ends. That keeps the idle and target selects off the 3,328 row bits.
    logic [255:0] merge_row;
    logic [255:0] row_load;

    always_comb begin
        merge_row = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (merge_select[e]) begin
                merge_row = merge_row | valid_row[e];
            end
        end
    end

    assign row_load = fold_end ? merge_row : write_decode;


    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(fold_end && write_legal));
            assert (!(command_open && write_legal && write_entry[command_entry]));
        end
    end

    // Bitmap rows, one clock gate each. The reset is a term of its own at the flops, apart from
    // the row decode.
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_row
        logic         clear;
        logic         load;
        logic         walk_mark;
        logic [255:0] row_next;

        assign clear = advance_clear || ((fold_end || reclaim_end) && end_entry == EW'(e))
                       || (command_open && command_entry == EW'(e));
        assign load = (fold_end && end_target == EW'(e)) || (write_legal && write_entry[e]);
        assign walk_mark = mark_valid && mark_entry == EW'(e);
        assign row_next = {256{!clear}} & (valid_row[e] | ({256{load}} & row_load) | ({256{walk_mark}} & mark_decode));

        ncs_gated_register #(
            .WIDTH (256),
            .RESET (1'b1)
        ) u_row (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (clear || load || walk_mark),
            .d       (row_next),
            .q       (valid_row[e])
        );
    end

    // Entries and handles after commands and walk ends. The new entry's parent and ancestor row
    // are read by the parent handle's top as it stands, and also from the survivor for the case
    // that a fold moves that top, and the fold's end picks one.
    logic               open_move;
    logic [ENTRIES-1:0] open_ancestor_kept;
    logic [ENTRIES-1:0] survivor_ancestor;
    logic [ENTRIES-1:0] open_ancestor;

    always_comb begin
        open_kept = '0;
        open_moves = 1'b0;
        wait_parent_open = 1'b0;
        for (int h = 0; h < VERSIONS; h++) begin
            if (command_parent == 5'(h)) begin
                open_kept = top[h];
                open_moves = top_gone[h];
                wait_parent_open = open[h];
            end
        end
        open_ancestor_kept = '0;
        survivor_ancestor = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (open_kept == EW'(e)) begin
                open_ancestor_kept = ancestor[e];
            end
            if (end_target == EW'(e)) begin
                survivor_ancestor = ancestor[e];
            end
        end
    end

    assign open_move = fold_end && open_moves;
    assign open_ancestor = ({ENTRIES{open_move}} & survivor_ancestor) | ({ENTRIES{!open_move}} & open_ancestor_kept);

    // Parents, formed for a cycle without a fold's end and for one with it. At a fold's end,
    // references to the gone entry move to the survivor, except the survivor's own parent, which
    // becomes the gone entry's parent.
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_parent_next
        logic          opened;
        logic [EW-1:0] kept;
        logic [EW-1:0] moved;
        logic [EW-1:0] folded;

        assign opened = command_open && command_entry == EW'(e);
        assign kept = opened ? open_kept : parent[e];
        assign moved = (opened && open_moves) ? end_target : kept;

        always_comb begin
            folded = moved;
            if (moved == end_entry) begin
                folded = (end_target == EW'(e)) ? gone_parent : end_target;
            end
        end

        assign parent_next[e] = ({EW{fold_end}} & folded) | ({EW{!fold_end}} & kept);
    end

    always_comb begin
        ancestor_next = ancestor;
        base_next = base;
        parent_handle_next = parent_handle;
        child_next = child;

        // open
        if (command_open) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (command_entry == EW'(e)) begin
                    ancestor_next[e] = open_ancestor | (ENTRIES'(1) << e);
                end
            end
            for (int h = 0; h < VERSIONS; h++) begin
                if (command_handle == 5'(h)) begin
                    base_next[h] = command_entry;
                    parent_handle_next[h] = HW'(command_parent);
                end
            end
            for (int p = 0; p < VERSIONS; p++) begin
                if (command_parent == 5'(p)) begin
                    child_next[p] = child_next[p] | (VERSIONS'(1) << command_handle);
                end
            end
        end

        // commit and abort
        if (command_commit || command_abort) begin
            for (int p = 0; p < VERSIONS; p++) begin
                if (commit_parent == HW'(p)) begin
                    child_next[p] = child_next[p] & ~(VERSIONS'(1) << command_handle);
                end
            end
        end

        // fold end
        if (fold_end) begin
            for (int h = 0; h < VERSIONS; h++) begin
                if (base_next[h] == end_entry) begin
                    base_next[h] = end_target;
                end
            end
        end
        if (fold_end || reclaim_end) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (end_entry == EW'(e)) begin
                    ancestor_next[e] = '0;
                end else begin
                    ancestor_next[e] = ancestor_next[e] & ~(ENTRIES'(1) << end_entry);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || advance_clear) begin
            ancestor <= (ENTRIES * ENTRIES)'(1);
            parent <= '0;
            open <= VERSIONS'(1);
            top <= '0;
            base <= '0;
            parent_handle <= '0;
            child <= '0;
        end else begin
            ancestor <= ancestor_next;
            parent <= parent_next;
            open <= open_next;
            top <= top_next;
            base <= base_next;
            parent_handle <= parent_handle_next;
            child <= child_next;
        end
    end

    // Child flags, one cycle behind the matrix. Commands come at most every other cycle.
    logic [VERSIONS-1:0] several_children;
    logic [VERSIONS-1:0] children;
    logic                seen;

    always_comb begin
        for (int p = 0; p < VERSIONS; p++) begin
            children = child[p];
            seen = 1'b0;
            several_children[p] = 1'b0;
            for (int c = 0; c < VERSIONS; c++) begin
                several_children[p] = several_children[p] || (seen && children[c]);
                seen = seen || children[c];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            has_child <= '0;
            only_child <= '0;
        end else begin
            for (int h = 0; h < VERSIONS; h++) begin
                has_child[h] <= |child[h];
                only_child[h] <= !several_children[parent_handle[h]];
            end
        end
    end

    assign handle_open = open;
    assign handle_has_child = has_child;
    assign handle_only_child = only_child;

endmodule

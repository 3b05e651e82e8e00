// Pointer map: four banks of 64 words, one word per inside unit with a 10-bit slot field per
// entry. Each bank does one access a cycle. A query's read is decided in its stage 0 and always
// gets the next cycle, and writes and then walk steps use the cycles that queries leave. A word
// under read-modify-write is locked from its read until its write-back is written, and a query
// that reads it meanwhile takes it from the write-back register. A bank holds up to two such
// words, so that plain reads and a second modification of another word need not wait.

module ncs_pointer_map #(
    parameter int VERSIONS = 16,
    parameter int QUEUE_DEPTH = 4,
    parameter int ENTRIES = VERSIONS + 1,
    parameter int QW = $clog2(QUEUE_DEPTH)
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // query
    input  logic [3:0]         query_claims,
    input  logic [5:0]         query_address,
    input  logic [3:0][ENTRIES-1:0] query_owner,
    output logic [9:0]         query_slot,

    // write queue
    input  logic               write_request,
    input  logic [1:0]         write_bank,
    input  logic [5:0]         write_address,
    input  logic               write_new,
    input  logic [ENTRIES-1:0] write_entry,
    input  logic [9:0]         write_slot,
    input  logic [QW-1:0]      write_index,
    output logic               write_grant,
    output logic               write_return,
    output logic [QW-1:0]      write_return_index,
    output logic [9:0]         write_return_slot,

    // walk steps
    input  logic               walk_request,
    input  logic [1:0]         walk_bank,
    input  logic [3:0][7:0]    walk_step_unit,
    input  logic [3:0]         walk_step_fold,
    input  logic [3:0]         walk_step_has,
    input  logic [ENTRIES-1:0] walk_source,
    input  logic [ENTRIES-1:0] walk_target,
    output logic [3:0]         walk_read_free,
    output logic [3:0]         walk_modify_free,
    output logic [3:0]         walk_free,
    output logic               walk_return,
    output logic               free_valid,
    output logic [9:0]         free_slot
);

    localparam logic [1:0] KIND_WRITE_NEW = 2'd0;
    localparam logic [1:0] KIND_WRITE_OVER = 2'd1;
    localparam logic [1:0] KIND_FOLD = 2'd2;
    localparam logic [1:0] KIND_RECLAIM = 2'd3;

    function automatic logic [9:0] field_select(input logic [255:0] word, input logic [ENTRIES-1:0] select);
        logic [9:0] field;
        field = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            field = field | (word[10 * e +: 10] & {10{select[e]}});
        end
        return field;
    endfunction

    // query pipeline, stages 1 and 2
    logic [5:0] query_address_1;
    logic [5:0] query_address_2;

    always_ff @(posedge clk) begin
        query_address_1 <= query_address;
        query_address_2 <= query_address_1;
    end

`ifndef SYNTHESIS
    // the owner of a query's read reaches only the bank that the query reads
    logic [3:0] query_claim_1;
    logic [3:0] query_claim_2;

    // The checks start after the first reset (ncs_reset_seen)
    bit reset_seen;

    ncs_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

    always_ff @(posedge clk) begin
        query_claim_1 <= {4{rst_n}} & query_claims;
        query_claim_2 <= {4{rst_n}} & query_claim_1;
    end

    for (genvar b = 0; b < 4; b++) begin : gen_owner_check
        always_ff @(posedge clk) begin
            if (reset_seen && rst_n && query_claim_2 != '0) begin
                assert (query_claim_2[b] || query_owner[b] == '0);
            end
        end
    end
`endif

    logic [3:0]       bank_write_grant;
    logic [3:0]       bank_write_return;
    logic [3:0]       bank_walk_return;
    logic [3:0]       bank_free_valid;
    logic [3:0][9:0]  bank_return_slot;
    logic [3:0][9:0]  bank_free_slot;
    logic [3:0][QW-1:0] bank_return_index;
    logic [3:0][9:0]  bank_query_slot;

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        // macro input registers
        logic         ram_enable;
        logic         ram_write;
        logic [5:0]   ram_address;
        logic [255:0] ram_read_data;

        // Write-back registers. The first is also the macro's write data, and the second holds a
        // second modified word while the first waits, and moves up once the first is written.
        logic [255:0] writeback_data;
        logic [5:0]   writeback_address;
        logic         writeback_full;
        logic         writeback_issued;
        logic [255:0] spare_data;
        logic [5:0]   spare_address;
        logic         spare_full;

        // maintenance access in flight
        logic               tag_valid_1;
        logic [1:0]         tag_kind_1;
        logic [ENTRIES-1:0] tag_source_1;
        logic [ENTRIES-1:0] tag_target_1;
        logic               tag_has_1;
        logic [9:0]         tag_slot_1;
        logic [QW-1:0]      tag_index_1;
        logic [5:0]         tag_address_1;
        logic               tag_valid_2;
        logic [1:0]         tag_kind_2;
        logic [ENTRIES-1:0] tag_source_2;
        logic [ENTRIES-1:0] tag_target_2;
        logic               tag_has_2;
        logic [9:0]         tag_slot_2;
        logic [QW-1:0]      tag_index_2;
        logic [5:0]         tag_address_2;

        logic query_claim;
        logic walk_open;
        logic modify_return;
        logic writeback_request;
        logic writeback_issue;
        logic write_allowed;
        logic write_candidate;
        logic walk_candidate;
        logic [5:0] maintenance_address;
        logic walk_allowed;
        logic write_here;
        logic walk_here;
        logic grant_write;
        logic grant_walk;
        logic [5:0] walk_address;
        logic walk_fold;

        logic       rmw_1;
        logic       rmw_2;
        logic [1:0] occupancy;
        logic       move_up;
        logic       to_first;
        logic       to_spare;
        logic       first_waiting;
        logic [5:0] issue_address;

        assign query_claim = query_claims[b];
        assign rmw_1 = tag_valid_1 && (tag_kind_1 == KIND_WRITE_NEW || tag_kind_1 == KIND_FOLD);
        assign rmw_2 = tag_valid_2 && (tag_kind_2 == KIND_WRITE_NEW || tag_kind_2 == KIND_FOLD);
        assign modify_return = rmw_2;
        assign occupancy = 2'(rmw_1) + 2'(rmw_2) + 2'(writeback_full) + 2'(spare_full);

        // the returned word goes to the first register unless it holds an unwritten word
        assign move_up = writeback_issued && spare_full;
        assign to_first = modify_return && (!writeback_full || writeback_issued) && !spare_full;
        assign to_spare = modify_return && !to_first;
        assign first_waiting = writeback_full && !writeback_issued;
        assign writeback_request = first_waiting || to_first || move_up;
        assign writeback_issue = writeback_request && !query_claim;
        assign issue_address = first_waiting ? writeback_address : move_up ? spare_address : tag_address_2;

        // Words with a modification in flight or waiting are locked. Other words take plain
        // reads, and a second read-modify-write while a place is free.
        function automatic logic locked(input logic [5:0] address);
            return (rmw_1 && tag_address_1 == address) || (rmw_2 && tag_address_2 == address)
                   || (writeback_full && writeback_address == address) || (spare_full && spare_address == address);
        endfunction

        // Candidates come from registered state. The query's claim, decided from the port in the
        // same cycle, is the last gate. The bank tests the walk's step of its own bank whether or
        // not the walk offers it, and the walk takes the answer of the bank that it offers and
        // applies that bank's claim itself.
        assign walk_address = {walk_step_unit[b][7:5], walk_step_unit[b][3:1]};
        assign walk_fold = walk_step_fold[b];
        assign write_allowed = !locked(write_address) && (!write_new || occupancy < 2'd2);
        assign walk_allowed = !locked(walk_address) && (!walk_fold || occupancy < 2'd2);
        assign write_here = write_request && write_bank == 2'(b);
        assign walk_here = walk_request && walk_bank == 2'(b);
        assign write_candidate = !writeback_request && write_here && write_allowed;
        assign walk_free[b] = !writeback_request && !write_candidate && walk_allowed;
        assign walk_open = walk_free[b] && !query_claim;
        assign walk_candidate = !writeback_request && !write_candidate && walk_here && walk_allowed;
        assign grant_write = write_candidate && !query_claim;
        assign grant_walk = walk_here && walk_open;
        assign maintenance_address = writeback_request ? issue_address : write_candidate ? write_address : walk_address;

`ifndef SYNTHESIS
        always_ff @(posedge clk) begin
            if (reset_seen && rst_n) begin
                assert (!(grant_write || grant_walk) || !locked(grant_write ? write_address : walk_address));
                assert (!to_spare || !spare_full || move_up);
                assert (!(query_claim && grant_write) && !(query_claim && grant_walk));
                assert (!walk_here || {walk_step_unit[b][4], walk_step_unit[b][0]} == 2'(b));
            end
        end
`endif

        assign bank_write_grant[b] = grant_write;
        assign walk_read_free[b] = !writeback_request && !write_here;
        assign walk_modify_free[b] = occupancy < 2'd2 && !writeback_request && !write_here;

        // returned word
        logic [9:0]   source_field;
        logic [9:0]   target_field;
        logic [9:0]   new_value;
        logic [ENTRIES-1:0] new_place;
        logic [255:0] new_word;

        assign source_field = field_select(ram_read_data, tag_source_2);
        assign target_field = field_select(ram_read_data, tag_target_2);
        assign new_value = tag_kind_2 == KIND_WRITE_NEW ? tag_slot_2 : source_field;
        assign new_place = tag_kind_2 == KIND_WRITE_NEW ? tag_source_2 : tag_target_2;

        always_comb begin
            new_word = ram_read_data;
            for (int e = 0; e < ENTRIES; e++) begin
                if (new_place[e]) begin
                    new_word[10 * e +: 10] = new_value;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ram_enable <= 1'b0;
                ram_write <= 1'b0;
                writeback_full <= 1'b0;
                writeback_issued <= 1'b0;
                spare_full <= 1'b0;
                tag_valid_1 <= 1'b0;
                tag_valid_2 <= 1'b0;
            end else begin
                ram_enable <= query_claim || writeback_request || write_candidate || walk_candidate;
                ram_write <= writeback_issue;
                writeback_full <= writeback_request;
                writeback_issued <= writeback_issue;
                spare_full <= (spare_full && !move_up) || to_spare;
                tag_valid_1 <= grant_write || grant_walk;
                tag_valid_2 <= tag_valid_1;
            end
        end

        always_ff @(posedge clk) begin
            ram_address <= query_claim ? query_address : maintenance_address;
            if (move_up) begin
                writeback_address <= spare_address;
            end else if (to_first) begin
                writeback_address <= tag_address_2;
            end
            if (to_spare) begin
                spare_address <= tag_address_2;
            end
            if (write_candidate) begin
                tag_kind_1 <= write_new ? KIND_WRITE_NEW : KIND_WRITE_OVER;
                tag_source_1 <= write_entry;
                tag_target_1 <= '0;
                tag_has_1 <= 1'b0;
                tag_slot_1 <= write_slot;
                tag_index_1 <= write_index;
                tag_address_1 <= write_address;
            end else if (walk_candidate) begin
                tag_kind_1 <= walk_fold ? KIND_FOLD : KIND_RECLAIM;
                tag_source_1 <= walk_source;
                tag_target_1 <= walk_target;
                tag_has_1 <= walk_step_has[b];
                tag_slot_1 <= '0;
                tag_index_1 <= '0;
                tag_address_1 <= walk_address;
            end
            tag_kind_2 <= tag_kind_1;
            tag_source_2 <= tag_source_1;
            tag_target_2 <= tag_target_1;
            tag_has_2 <= tag_has_1;
            tag_slot_2 <= tag_slot_1;
            tag_index_2 <= tag_index_1;
            tag_address_2 <= tag_address_1;
        end

        ncs_gated_register #(
            .WIDTH (256),
            .RESET (1'b0)
        ) u_writeback (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (to_first || move_up),
            .d       (move_up ? spare_data : new_word),
            .q       (writeback_data)
        );

        ncs_gated_register #(
            .WIDTH  (256),
            .RESET  (1'b0),
            .INVERT (1'b0)
        ) u_spare (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (to_spare),
            .d       (new_word),
            .q       (spare_data)
        );

        ncs_sram_64x256 u_ram (
            .clk        (clk),
            .enable     (ram_enable),
            .write      (ram_write),
            .address    (ram_address),
            .write_data (writeback_data),
            .read_data  (ram_read_data)
        );

        // returns
        assign bank_write_return[b] = tag_valid_2 && (tag_kind_2 == KIND_WRITE_NEW || tag_kind_2 == KIND_WRITE_OVER);
        assign bank_walk_return[b] = tag_valid_2 && (tag_kind_2 == KIND_FOLD || tag_kind_2 == KIND_RECLAIM);
        assign bank_return_index[b] = tag_index_2;
        assign bank_return_slot[b] = source_field;
        assign bank_free_valid[b] = tag_valid_2 && (tag_kind_2 == KIND_RECLAIM || (tag_kind_2 == KIND_FOLD && tag_has_2));
        assign bank_free_slot[b] = tag_kind_2 == KIND_FOLD ? target_field : source_field;

        // query field, from the write-back register while it holds a newer word
        logic writeback_hit;
        logic spare_hit;

        assign writeback_hit = writeback_full && writeback_address == query_address_2;
        assign spare_hit = spare_full && spare_address == query_address_2;
        assign bank_query_slot[b] = writeback_hit ? field_select(writeback_data, query_owner[b])
                                  : spare_hit ? field_select(spare_data, query_owner[b])
                                  : field_select(ram_read_data, query_owner[b]);
    end

    assign write_grant = |bank_write_grant;

    always_comb begin
        query_slot = '0;
        write_return = 1'b0;
        write_return_index = '0;
        write_return_slot = '0;
        walk_return = 1'b0;
        free_valid = 1'b0;
        free_slot = '0;
        for (int b = 0; b < 4; b++) begin
            if (bank_write_return[b]) begin
                write_return = 1'b1;
                write_return_index = bank_return_index[b];
                write_return_slot = bank_return_slot[b];
            end
            if (bank_walk_return[b]) begin
                walk_return = 1'b1;
            end
            if (bank_free_valid[b]) begin
                free_valid = 1'b1;
                free_slot = bank_free_slot[b];
            end
        end
        // the owner is clear in every bank but the query's, so the banks' fields combine by OR
        for (int b = 0; b < 4; b++) begin
            query_slot = query_slot | bank_query_slot[b];
        end
    end

endmodule

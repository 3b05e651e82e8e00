// Neighbour-context scoreboard

module ncs #(
    parameter int VERSIONS = 12
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         qry_valid,
    output logic         qry_ready,
    input  logic [8:0]   qry_pos,
    input  logic [4:0]   qry_ver,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [127:0] rsp_mode,
    output logic [127:0] rsp_border,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [8:0]   wr_pos,
    input  logic [4:0]   wr_ver,
    input  logic [127:0] wr_mode,
    input  logic [127:0] wr_border,

    input  logic         cmt_valid,
    output logic         cmt_ready,
    input  logic [1:0]   cmt_op,
    input  logic [4:0]   cmt_ver,
    input  logic [4:0]   cmt_parent,

    input  logic         lbi_valid,
    output logic         lbi_ready,
    input  logic [5:0]   lbi_x,
    input  logic [127:0] lbi_mode,
    input  logic [127:0] lbi_border,

    output logic         lbo_valid,
    input  logic         lbo_ready,
    output logic [3:0]   lbo_x,
    output logic [127:0] lbo_mode,
    output logic [127:0] lbo_border,

    input  logic [511:0] thru_in,
    output logic [511:0] thru_out,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // The scan chains are stitched on the placed database, which connects these inputs.
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    localparam int ENTRIES = VERSIONS + 1;
    localparam int EW = $clog2(ENTRIES);
    localparam int QUEUE_DEPTH = 4;
    localparam int QW = $clog2(QUEUE_DEPTH);

    assign scan_out = '0;

    // Core reset. Every register of the core takes its reset from this copy of rst_n, which gives
    // the reset tree a whole cycle. Only this flop and the gates of the six reset-gated outputs
    // see rst_n itself, so those outputs are low from the first cycle of a reset.
    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // version table
    logic                              lookup_valid;
    logic [4:0]                        lookup_handle;
    logic [255:0]                      lookup_decode;
    logic                              resolve_open;
    logic                              resolve_found;
    logic [ENTRIES-1:0]                resolve_owner;
    logic [ENTRIES-1:0]                resolve_visible;
    logic [ENTRIES-1:0][ENTRIES-1:0]   entry_ancestor;
    logic                              write_stage_valid;
    logic [4:0]                        write_stage_handle;
    logic [7:0]                        write_stage_unit;
    logic [255:0]                      write_stage_decode;
    logic                              write_open;
    logic                              write_known;
    logic                              write_adopt;
    logic                              write_new;
    logic [ENTRIES-1:0]                write_entry;
    logic                              command_open;
    logic                              command_commit;
    logic                              command_abort;
    logic [4:0]                        command_handle;
    logic [4:0]                        command_parent;
    logic [EW-1:0]                     command_entry;
    logic [VERSIONS-1:0]               handle_open;
    logic [VERSIONS-1:0]               handle_has_child;
    logic [VERSIONS-1:0]               handle_only_child;
    logic [EW-1:0]                     command_base;
    logic [ENTRIES-1:0]                walk_select;
    logic [ENTRIES-1:0]                merge_select;
    logic [255:0]                      walk_row;
    logic [EW-1:0]                     walk_entry;
    logic [EW-1:0]                     walk_parent;
    logic                              fold_end;
    logic                              reclaim_end;
    logic [EW-1:0]                     end_entry;
    logic [EW-1:0]                     end_target;
    logic                              advance_clear;

    // write queue
    logic [QUEUE_DEPTH-1:0]              queue_valid;
    logic [QUEUE_DEPTH-1:0]              queue_current;
    logic                                reuse_take;
    logic                                open_wait;
    logic [ENTRIES-1:0]                  reuse_entry;
    logic [QUEUE_DEPTH-1:0][7:0]         queue_unit;
    logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] queue_entry;
    logic [QUEUE_DEPTH-1:0][255:0]       queue_data;
    logic [QW-1:0]                       queue_head;
    logic [QW:0]                         queue_count;
    logic [QUEUE_DEPTH-1:0]              queue_push;
    logic                                write_idle;

    // allocator
    logic        offer_valid;
    logic [9:0]  offer_slot;
    logic        take;
    logic        free_valid;
    logic [9:0]  free_slot;
    logic [10:0] free_slots;

    // pointer map
    logic [3:0]         query_map_claim;
    logic [5:0]         query_map_address;
    logic [3:0][ENTRIES-1:0] query_map_owner;
    logic [9:0]         query_map_slot;
    logic               write_map_request;
    logic [1:0]         write_map_bank;
    logic [5:0]         write_map_address;
    logic               write_map_new;
    logic [ENTRIES-1:0] write_map_entry;
    logic [9:0]         write_map_slot;
    logic [QW-1:0]      write_map_index;
    logic               write_map_grant;
    logic               write_map_return;
    logic [QW-1:0]      write_map_return_index;
    logic [9:0]         write_map_return_slot;
    logic               walk_request;
    logic [1:0]         walk_bank;
    logic [3:0][7:0]    walk_step_unit;
    logic [3:0]         walk_step_fold;
    logic [3:0]         walk_step_has;
    logic [ENTRIES-1:0] walk_source;
    logic [ENTRIES-1:0] walk_target;
    logic [3:0]         walk_read_free;
    logic [3:0]         walk_modify_free;
    logic               walk_set;
    logic [EW-1:0]      walk_set_entry;
    logic [7:0]         walk_set_unit;
    logic [3:0]         walk_free;
    logic               walk_return;

    // state pool
    logic             pool_query_read;
    logic [9:0]       pool_query_slot;
    logic             line_write_request;
    logic [9:0]       line_write_slot;
    logic [255:0]     line_write_data;
    logic             line_write_grant;
    logic             write_pool_request;
    logic [9:0]       write_pool_slot;
    logic [255:0]     write_pool_data;
    logic             write_pool_grant;
    logic             line_read_request;
    logic [9:0]       line_read_slot;
    logic             line_read_grant;
    logic [3:0][255:0] pool_capture;

    // advance and line buffer
    logic         internal_valid;
    logic [8:0]   internal_position;
    logic [9:0]   internal_slot;
    logic         copy_valid;
    logic         copy_to_line;
    logic         line_copy_room;
    logic [2:0]   line_copy_count;
    logic [9:0]   copy_slot;
    logic [255:0] copy_data;
    logic         advance_hold_next;
    logic         above_current;
    logic [32:0]  above_valid;
    logic         left_valid;
    logic         line_idle;

    // register-file events and status
    logic       event_query;
    logic       event_write;
    logic       event_command;
    logic       event_ctu;
    logic       error_query;
    logic       error_write;
    logic       error_open;
    logic       error_commit;
    logic       error_abort;
    logic       error_line;
    logic [4:0] open_handles;
    logic       walk_busy;
    logic       advance_busy;

    ncs_query #(
        .VERSIONS    (VERSIONS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_query (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (rst_n),
        .scan_en           (scan_en),
        .qry_valid         (qry_valid),
        .qry_ready         (qry_ready),
        .qry_pos           (qry_pos),
        .qry_ver           (qry_ver),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .rsp_mode          (rsp_mode),
        .rsp_border        (rsp_border),
        .advance_hold_next (advance_hold_next),
        .internal_valid    (internal_valid),
        .internal_position (internal_position),
        .internal_slot     (internal_slot),
        .lookup_valid      (lookup_valid),
        .lookup_handle     (lookup_handle),
        .lookup_decode     (lookup_decode),
        .resolve_open      (resolve_open),
        .resolve_found     (resolve_found),
        .resolve_owner     (resolve_owner),
        .resolve_visible   (resolve_visible),
        .entry_ancestor    (entry_ancestor),
        .map_claim         (query_map_claim),
        .map_address       (query_map_address),
        .map_owner         (query_map_owner),
        .map_slot          (query_map_slot),
        .queue_valid       (queue_current),
        .queue_unit        (queue_unit),
        .queue_entry       (queue_entry),
        .queue_data        (queue_data),
        .queue_head        (queue_head),
        .queue_push        (queue_push),
        .queue_push_unit   (write_stage_unit),
        .above_current     (above_current),
        .above_valid       (above_valid),
        .left_valid        (left_valid),
        .pool_read         (pool_query_read),
        .pool_slot         (pool_query_slot),
        .pool_capture      (pool_capture),
        .copy_valid        (copy_valid),
        .copy_to_line      (copy_to_line),
        .line_copy_room    (line_copy_room),
        .copy_slot         (copy_slot),
        .copy_data         (copy_data),
        .event_query       (event_query),
        .error_query       (error_query)
    );

    ncs_version_table #(
        .VERSIONS (VERSIONS)
    ) u_version_table (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .query_valid       (lookup_valid),
        .query_handle      (lookup_handle),
        .query_decode      (lookup_decode),
        .query_open        (resolve_open),
        .query_found       (resolve_found),
        .query_owner       (resolve_owner),
        .query_visible     (resolve_visible),
        .entry_ancestor    (entry_ancestor),
        .write_valid       (write_stage_valid),
        .write_handle      (write_stage_handle),
        .write_decode      (write_stage_decode),
        .write_unit        (write_stage_unit),
        .accept            (event_write),
        .accept_handle     (wr_ver),
        .accept_unit       (wr_pos[7:0]),
        .write_open        (write_open),
        .write_known       (write_known),
        .write_adopt       (write_adopt),
        .write_new         (write_new),
        .write_entry       (write_entry),
        .command_open      (command_open),
        .open_wait         (open_wait),
        .command_commit    (command_commit),
        .command_abort     (command_abort),
        .command_handle    (command_handle),
        .command_parent    (command_parent),
        .command_entry     (command_entry),
        .handle_open       (handle_open),
        .handle_has_child  (handle_has_child),
        .handle_only_child (handle_only_child),
        .command_base      (command_base),
        .walk_select       (walk_select),
        .merge_select      (merge_select),
        .walk_row          (walk_row),
        .walk_entry        (walk_entry),
        .walk_parent       (walk_parent),
        .walk_set          (walk_set),
        .walk_set_entry    (walk_set_entry),
        .walk_set_unit     (walk_set_unit),
        .fold_end          (fold_end),
        .reclaim_end       (reclaim_end),
        .end_entry         (end_entry),
        .end_target        (end_target),
        .advance_clear     (advance_clear)
    );

    ncs_commit #(
        .VERSIONS    (VERSIONS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_commit (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (rst_n),
        .scan_en           (scan_en),
        .cmt_valid         (cmt_valid),
        .cmt_ready         (cmt_ready),
        .cmt_op            (cmt_op),
        .cmt_ver           (cmt_ver),
        .cmt_parent        (cmt_parent),
        .handle_open       (handle_open),
        .handle_has_child  (handle_has_child),
        .handle_only_child (handle_only_child),
        .command_base      (command_base),
        .command_open      (command_open),
        .open_wait         (open_wait),
        .command_commit    (command_commit),
        .command_abort     (command_abort),
        .command_handle    (command_handle),
        .command_parent    (command_parent),
        .command_entry     (command_entry),
        .walk_select       (walk_select),
        .merge_select      (merge_select),
        .walk_row          (walk_row),
        .walk_entry        (walk_entry),
        .walk_parent       (walk_parent),
        .fold_end          (fold_end),
        .reclaim_end       (reclaim_end),
        .end_entry         (end_entry),
        .end_target        (end_target),
        .advance_clear     (advance_clear),
        .write_stage_valid (write_stage_valid),
        .write_stage_unit  (write_stage_unit),
        .write_decode      (write_stage_decode),
        .write_open        (write_open),
        .write_new         (write_new),
        .write_entry       (write_entry),
        .queue_valid       (queue_valid),
        .queue_unit        (queue_unit),
        .queue_entry       (queue_entry),
        .queue_count       (queue_count),
        .write_idle        (write_idle),
        .write_adopt       (write_adopt),
        .reuse_take        (reuse_take),
        .reuse_entry       (reuse_entry),
        .walk_request      (walk_request),
        .walk_bank         (walk_bank),
        .walk_step_unit    (walk_step_unit),
        .walk_step_fold    (walk_step_fold),
        .walk_step_has     (walk_step_has),
        .walk_source       (walk_source),
        .walk_target       (walk_target),
        .walk_set          (walk_set),
        .walk_set_entry    (walk_set_entry),
        .walk_set_unit     (walk_set_unit),
        .walk_read_free    (walk_read_free),
        .walk_modify_free  (walk_modify_free),
        .walk_free         (walk_free),
        .walk_claim        (query_map_claim),
        .walk_return       (walk_return),
        .internal_valid    (internal_valid),
        .internal_position (internal_position),
        .internal_slot     (internal_slot),
        .copy_push         (copy_valid),
        .line_copy_count   (line_copy_count),
        .line_idle         (line_idle),
        .advance_hold_next (advance_hold_next),
        .open_handles      (open_handles),
        .walk_busy         (walk_busy),
        .advance_busy      (advance_busy),
        .event_command     (event_command),
        .event_ctu         (event_ctu),
        .error_open        (error_open),
        .error_commit      (error_commit),
        .error_abort       (error_abort)
    );

    ncs_write #(
        .VERSIONS    (VERSIONS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_write (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (rst_n),
        .scan_en           (scan_en),
        .wr_valid          (wr_valid),
        .wr_ready          (wr_ready),
        .wr_pos            (wr_pos),
        .wr_ver            (wr_ver),
        .wr_mode           (wr_mode),
        .wr_border         (wr_border),
        .advance_hold_next (advance_hold_next),
        .open_wait         (open_wait),
        .open_handle       (command_handle),
        .advance_clear     (advance_clear),
        .free_slots        (free_slots),
        .stage_valid       (write_stage_valid),
        .stage_handle      (write_stage_handle),
        .stage_unit        (write_stage_unit),
        .stage_decode      (write_stage_decode),
        .stage_open        (write_open),
        .stage_known       (write_known),
        .stage_entry       (write_entry),
        .reuse_take        (reuse_take),
        .reuse_entry       (reuse_entry),
        .offer_valid       (offer_valid),
        .offer_slot        (offer_slot),
        .take              (take),
        .queue_valid       (queue_valid),
        .queue_current     (queue_current),
        .queue_unit        (queue_unit),
        .queue_entry       (queue_entry),
        .queue_data        (queue_data),
        .queue_head        (queue_head),
        .queue_count       (queue_count),
        .queue_push        (queue_push),
        .write_idle        (write_idle),
        .map_request       (write_map_request),
        .map_bank          (write_map_bank),
        .map_address       (write_map_address),
        .map_new           (write_map_new),
        .map_entry         (write_map_entry),
        .map_slot          (write_map_slot),
        .map_index         (write_map_index),
        .map_grant         (write_map_grant),
        .map_return        (write_map_return),
        .map_return_index  (write_map_return_index),
        .map_return_slot   (write_map_return_slot),
        .pool_request      (write_pool_request),
        .pool_slot         (write_pool_slot),
        .pool_data         (write_pool_data),
        .pool_grant        (write_pool_grant),
        .copy_valid        (copy_valid),
        .copy_to_line      (copy_to_line),
        .copy_slot         (copy_slot),
        .copy_data         (copy_data),
        .event_write       (event_write),
        .error_write       (error_write)
    );

    ncs_allocator u_allocator (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance_clear (advance_clear),
        .offer_valid   (offer_valid),
        .offer_slot    (offer_slot),
        .take          (take),
        .free_valid    (free_valid),
        .free_slot     (free_slot),
        .free_slots    (free_slots)
    );

    ncs_pointer_map #(
        .VERSIONS    (VERSIONS),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_pointer_map (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .query_claims       (query_map_claim),
        .query_address      (query_map_address),
        .query_owner        (query_map_owner),
        .query_slot         (query_map_slot),
        .write_request      (write_map_request),
        .write_bank         (write_map_bank),
        .write_address      (write_map_address),
        .write_new          (write_map_new),
        .write_entry        (write_map_entry),
        .write_slot         (write_map_slot),
        .write_index        (write_map_index),
        .write_grant        (write_map_grant),
        .write_return       (write_map_return),
        .write_return_index (write_map_return_index),
        .write_return_slot  (write_map_return_slot),
        .walk_request       (walk_request),
        .walk_bank          (walk_bank),
        .walk_step_unit     (walk_step_unit),
        .walk_step_fold     (walk_step_fold),
        .walk_step_has      (walk_step_has),
        .walk_source        (walk_source),
        .walk_target        (walk_target),
        .walk_read_free     (walk_read_free),
        .walk_modify_free   (walk_modify_free),
        .walk_free          (walk_free),
        .walk_return        (walk_return),
        .free_valid         (free_valid),
        .free_slot          (free_slot)
    );

    ncs_state_pool u_state_pool (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .query_read         (pool_query_read),
        .query_slot         (pool_query_slot),
        .line_write_request (line_write_request),
        .line_write_slot    (line_write_slot),
        .line_write_data    (line_write_data),
        .line_write_grant   (line_write_grant),
        .write_request      (write_pool_request),
        .write_slot         (write_pool_slot),
        .write_data         (write_pool_data),
        .write_grant        (write_pool_grant),
        .line_read_request  (line_read_request),
        .line_read_slot     (line_read_slot),
        .line_read_grant    (line_read_grant),
        .capture            (pool_capture)
    );

    ncs_line_buffer u_line_buffer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (rst_n),
        .scan_en            (scan_en),
        .lbi_valid          (lbi_valid),
        .lbi_ready          (lbi_ready),
        .lbi_x              (lbi_x),
        .lbi_mode           (lbi_mode),
        .lbi_border         (lbi_border),
        .lbo_valid          (lbo_valid),
        .lbo_ready          (lbo_ready),
        .lbo_x              (lbo_x),
        .lbo_mode           (lbo_mode),
        .lbo_border         (lbo_border),
        .advance_hold_next  (advance_hold_next),
        .advance_done       (advance_clear),
        .copy_valid         (copy_to_line),
        .copy_slot          (copy_slot),
        .copy_data          (copy_data),
        .copy_room          (line_copy_room),
        .copy_count         (line_copy_count),
        .above_current      (above_current),
        .above_valid        (above_valid),
        .left_valid         (left_valid),
        .pool_write_request (line_write_request),
        .pool_write_slot    (line_write_slot),
        .pool_write_data    (line_write_data),
        .pool_write_grant   (line_write_grant),
        .pool_read_request  (line_read_request),
        .pool_read_slot     (line_read_slot),
        .pool_read_grant    (line_read_grant),
        .pool_capture       (pool_capture),
        .line_idle          (line_idle),
        .error_line         (error_line)
    );

    // Events reach the register file one cycle late, which keeps the counters off the port paths.
    logic [9:0] event_pulse;
    logic [9:0] event_pulse_q;

    assign event_pulse = {event_query, event_write, event_command, event_ctu, error_query,
                          error_write, error_open, error_commit, error_abort, error_line};

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            event_pulse_q <= '0;
        end else begin
            event_pulse_q <= event_pulse;
        end
    end

    ncs_regs #(
        .VERSIONS (VERSIONS)
    ) u_regs (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .event_query   (event_pulse_q[9]),
        .event_write   (event_pulse_q[8]),
        .event_command (event_pulse_q[7]),
        .event_ctu     (event_pulse_q[6]),
        .error_query   (event_pulse_q[5]),
        .error_write   (event_pulse_q[4]),
        .error_open    (event_pulse_q[3]),
        .error_commit  (event_pulse_q[2]),
        .error_abort   (event_pulse_q[1]),
        .error_line    (event_pulse_q[0]),
        .free_slots    (free_slots),
        .open_handles  (open_handles),
        .walk_busy     (walk_busy),
        .advance_busy  (advance_busy)
    );

    ncs_through_bus u_through_bus (
        .clk     (clk),
        .bus_in  (thru_in),
        .bus_out (thru_out)
    );

    // no queued write names a free entry
    logic [ENTRIES-1:0] entry_live;

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_live
        assign entry_live[e] = entry_ancestor[e][e];
    end

    always_ff @(posedge clk) begin
        if (core_rst_n) begin
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                assert (!queue_valid[k] || (queue_entry[k] & entry_live) != '0);
            end
        end
    end

endmodule

// Write pipeline: the input register, stage 1 and the write queue. Stage 1 maps the handle,
// tests and sets the unit's bit, takes a ready slot for a new unit and pushes the write. The
// queue works in order, first the pointer-map access of each write (a read-modify-write for a
// new unit, a read for an overwrite), then its pool write, after which the write leaves.

module ncs_write #(
    parameter int VERSIONS = 16,
    parameter int QUEUE_DEPTH = 4,
    parameter int ENTRIES = VERSIONS + 1,
    parameter int QW = $clog2(QUEUE_DEPTH)
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                port_rst_n,
    input  logic                                scan_en,

    // write port
    input  logic                                wr_valid,
    output logic                                wr_ready,
    input  logic [8:0]                          wr_pos,
    input  logic [4:0]                          wr_ver,
    input  logic [127:0]                        wr_mode,
    input  logic [127:0]                        wr_border,

    input  logic                                advance_hold_next,
    input  logic                                open_wait,
    input  logic [4:0]                          open_handle,
    input  logic                                advance_clear,
    input  logic [10:0]                         free_slots,

    // version table, stage 1
    output logic                                stage_valid,
    output logic [4:0]                          stage_handle,
    output logic [7:0]                          stage_unit,
    output logic [255:0]                        stage_decode,
    input  logic                                stage_open,
    input  logic                                stage_known,
    input  logic [ENTRIES-1:0]                  stage_entry,

    // an open that takes the entry of a running reclaim
    input  logic                                reuse_take,
    input  logic [ENTRIES-1:0]                  reuse_entry,

    // allocator
    input  logic                                offer_valid,
    input  logic [9:0]                          offer_slot,
    output logic                                take,

    // queue contents
    output logic [QUEUE_DEPTH-1:0]              queue_valid,
    output logic [QUEUE_DEPTH-1:0]              queue_current,
    output logic [QUEUE_DEPTH-1:0][7:0]         queue_unit,
    output logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] queue_entry,
    output logic [QUEUE_DEPTH-1:0][255:0]       queue_data,
    output logic [QW-1:0]                       queue_head,
    output logic [QW:0]                         queue_count,
    output logic [QUEUE_DEPTH-1:0]              queue_push,
    output logic                                write_idle,

    // pointer map
    output logic                                map_request,
    output logic [1:0]                          map_bank,
    output logic [5:0]                          map_address,
    output logic                                map_new,
    output logic [ENTRIES-1:0]                  map_entry,
    output logic [9:0]                          map_slot,
    output logic [QW-1:0]                       map_index,
    input  logic                                map_grant,
    input  logic                                map_return,
    input  logic [QW-1:0]                       map_return_index,
    input  logic [9:0]                          map_return_slot,

    // pool
    output logic                                pool_request,
    output logic [9:0]                          pool_slot,
    output logic [255:0]                        pool_data,
    input  logic                                pool_grant,

    // advance copies
    input  logic                                copy_valid,
    input  logic                                copy_to_line,
    input  logic [9:0]                          copy_slot,
    input  logic [255:0]                        copy_data,

    output logic                                event_write,
    output logic                                error_write
);

    // input register
    logic         wr_ready_q;
    logic         accept;
    logic         input_valid;
    logic [8:0]   input_pos;
    logic [4:0]   input_ver;
    logic         held;

    // The port's rst_n only gates the ready output. Acceptance takes the core reset alone, so that
    // the port reset stays off the core's paths; a transfer counted in the first cycle of a reset
    // is never seen at the port and is cleared by the core reset one cycle later.
    assign wr_ready = wr_ready_q && port_rst_n && rst_n;
    assign accept = wr_valid && wr_ready_q && rst_n;
    assign event_write = accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_pos <= '0;
            input_ver <= '0;
            held <= 1'b0;
        end else begin
            input_valid <= accept || held;
            held <= accept ? open_wait && wr_ver == open_handle : held && open_wait;
            if (accept) begin
                input_pos <= wr_pos;
                input_ver <= wr_ver;
            end
        end
    end

    // One-hot unit for stage 1, decoded at acceptance, so that the bit test and the row update
    // need no select by the binary unit. It holds until the next acceptance, and commit control
    // reads it in the cycle after stage 1 too.
    logic [255:0] unit_decode;

    always_comb begin
        unit_decode = '0;
        unit_decode[wr_pos[7:0]] = 1'b1;
    end

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b0)
    ) u_decode (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (accept),
        .d       (unit_decode),
        .q       (stage_decode)
    );

    // stage 1
    logic legal;
    logic push_write;

    // A write through the handle of a waiting open, accepted after the open, waits here until
    // the open takes effect. The version table reloads its handle's entry every cycle meanwhile.
    assign stage_valid = input_valid && !held && !input_pos[8];
    assign stage_handle = input_ver;
    assign stage_unit = input_pos[7:0];

    assign legal = stage_valid && stage_open;
    assign push_write = legal;
    assign take = legal && !stage_known;
    assign error_write = input_valid && !held && !legal;


    // queue places
    logic [QUEUE_DEPTH-1:0]         place_valid;
    logic [QUEUE_DEPTH-1:0]         place_copy;
    logic [QUEUE_DEPTH-1:0]         place_new;
    logic [QUEUE_DEPTH-1:0]         place_mapped;
    logic [QUEUE_DEPTH-1:0]         place_issued;
    logic [QUEUE_DEPTH-1:0]         place_stale;
    logic [QUEUE_DEPTH-1:0][9:0]    place_slot;
    logic [QUEUE_DEPTH-1:0][7:0]    place_unit;
    logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] place_entry;
    logic [QW-1:0]                  head;
    logic [QW-1:0]                  tail;
    logic [QW-1:0]                  map_pointer;
    logic [QW:0]                    count;
    logic                           push;
    logic                           pop;
    logic                           copy_queue;

    assign push = push_write || copy_queue;
    assign pop = pool_request && pool_grant;
    assign copy_queue = copy_valid && !copy_to_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            place_valid <= '0;
            place_copy <= '0;
            place_new <= '0;
            place_mapped <= '0;
            place_issued <= '0;
            place_stale <= '0;
            head <= '0;
            tail <= '0;
            map_pointer <= '0;
            count <= '0;
        end else begin
            if (pop) begin
                place_valid[head] <= 1'b0;
                head <= head + 1'b1;
            end
            if (map_return) begin
                place_mapped[map_return_index] <= 1'b1;
            end
            if (map_request && map_grant) begin
                place_issued[map_pointer] <= 1'b1;
            end
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                if (reuse_take && |(place_entry[k] & reuse_entry)) begin
                    place_stale[k] <= 1'b1;
                end
            end
            if (push) begin
                place_valid[tail] <= 1'b1;
                place_stale[tail] <= 1'b0;
                place_copy[tail] <= copy_queue;
                place_new[tail] <= !copy_queue && !stage_known;
                place_mapped[tail] <= copy_queue;
                place_issued[tail] <= copy_queue;
                tail <= tail + 1'b1;
            end
            if ((map_request && map_grant) || copy_queue) begin
                map_pointer <= map_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (map_return && !place_new[map_return_index]) begin
            place_slot[map_return_index] <= map_return_slot;
        end
        if (push) begin
            place_unit[tail] <= stage_unit;
            place_entry[tail] <= stage_entry;
            place_slot[tail] <= copy_queue ? copy_slot : offer_slot;
        end
    end

    // An accepted write's words go straight into the place that its stage 1 will push, which is
    // free because the port takes a write only with room and never in two cycles running.
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_place
        ncs_gated_register #(
            .WIDTH (256),
            .RESET (1'b0)
        ) u_data (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  ((accept || copy_queue) && tail == QW'(k)),
            .d       (copy_queue ? copy_data : {wr_mode, wr_border}),
            .q       (queue_data[k])
        );
    end

    assign queue_valid = place_valid & ~place_copy;

    // An open may take the entry of an aborted version while that version's writes still wait
    // here. Such a write keeps its entry for the pointer-map update, which the running reclaim
    // then frees, but from the open on it is no write of the new handle, so it forwards to no
    // query.
    assign queue_current = queue_valid & ~place_stale;
    assign queue_unit = place_unit;
    assign queue_entry = place_entry;
    assign queue_head = head;
    assign queue_count = count;

    // the place that takes stage_unit at the end of this cycle
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_push
        assign queue_push[k] = push && tail == QW'(k);
    end
    assign write_idle = !input_valid && count == '0;

    // the four-slot margin at the port leaves a ready slot for every new unit
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!take || offer_valid);
            assert (!(push_write && copy_queue));
            assert (!push || !place_valid[tail]);
            assert (!accept || (!place_valid[tail] && !push && !copy_queue));
            assert (!(reuse_take && push_write && |(stage_entry & reuse_entry)));
        end
    end

    // pointer-map access of the oldest write that has not had it
    logic [7:0] map_unit;

    assign map_unit = place_unit[map_pointer];
    assign map_request = place_valid[map_pointer] && !place_issued[map_pointer];
    assign map_bank = {map_unit[4], map_unit[0]};
    assign map_address = {map_unit[7:5], map_unit[3:1]};
    assign map_new = place_new[map_pointer];
    assign map_entry = place_entry[map_pointer];
    assign map_slot = place_slot[map_pointer];
    assign map_index = map_pointer;

    // pool write of the head once its slot is known
    assign pool_request = place_valid[head] && place_mapped[head];
    assign pool_slot = place_slot[head];
    assign pool_data = queue_data[head];

    // one write every other cycle, and only with room in the queue and four free slots (the
    // clearing cycle of an advance frees them all)
    logic room;
    logic slots_ok;
    logic four_free;
    logic five_free;

    assign room = push ? count < (QW + 1)'(QUEUE_DEPTH - 1) : count < (QW + 1)'(QUEUE_DEPTH);

    assign four_free = free_slots >= 11'd4;
    assign five_free = free_slots >= 11'd5;
    assign slots_ok = advance_clear || (take ? five_free : four_free);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ready_q <= 1'b1;
        end else begin
            wr_ready_q <= !accept && !held && !advance_hold_next && room && slots_ok;
        end
    end

endmodule

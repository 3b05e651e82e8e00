// Query pipeline: six stages from acceptance to the response buffer, none of which ever stalls.
// Stage 1 resolves the owner and compares the unit with the queued writes, stage 2 turns the
// owner's pointer field (or an outside position) into a slot, stages 3 and 4 read the pool,
// and stage 5 picks the pool data, the forwarded write data or zero. The response buffer has a
// place for every query in flight, so qry_ready follows from a count of them.

module ncs_query #(
    parameter int VERSIONS = 16,
    parameter int QUEUE_DEPTH = 4,
    parameter int ENTRIES = VERSIONS + 1,
    parameter int QW = $clog2(QUEUE_DEPTH)
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                port_rst_n,
    input  logic                                scan_en,

    // query and response ports
    input  logic                                qry_valid,
    output logic                                qry_ready,
    input  logic [8:0]                          qry_pos,
    input  logic [4:0]                          qry_ver,
    output logic                                rsp_valid,
    input  logic                                rsp_ready,
    output logic [127:0]                        rsp_mode,
    output logic [127:0]                        rsp_border,

    input  logic                                advance_hold_next,

    // internal queries of the advance
    input  logic                                internal_valid,
    input  logic [8:0]                          internal_position,
    input  logic [9:0]                          internal_slot,

    // version table
    output logic                                lookup_valid,
    output logic [4:0]                          lookup_handle,
    output logic [255:0]                        lookup_decode,
    input  logic                                resolve_open,
    input  logic                                resolve_found,
    input  logic [ENTRIES-1:0]                  resolve_owner,
    input  logic [ENTRIES-1:0]                  resolve_visible,
    input  logic [ENTRIES-1:0][ENTRIES-1:0]     entry_ancestor,

    // pointer map
    output logic [3:0]                          map_claim,
    output logic [5:0]                          map_address,
    output logic [3:0][ENTRIES-1:0]             map_owner,
    input  logic [9:0]                          map_slot,

    // write queue
    input  logic [QUEUE_DEPTH-1:0]              queue_valid,
    input  logic [QUEUE_DEPTH-1:0][7:0]         queue_unit,
    input  logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] queue_entry,
    input  logic [QUEUE_DEPTH-1:0][255:0]       queue_data,
    input  logic [QW-1:0]                       queue_head,
    input  logic [QUEUE_DEPTH-1:0]              queue_push,
    input  logic [7:0]                          queue_push_unit,

    // outside positions
    input  logic                                above_current,
    input  logic [32:0]                         above_valid,
    input  logic                                left_valid,

    // pool
    output logic                                pool_read,
    output logic [9:0]                          pool_slot,
    input  logic [3:0][255:0]                   pool_capture,

    // copies of the advance
    output logic                                copy_valid,
    output logic                                copy_to_line,
    input  logic                                line_copy_room,
    output logic [9:0]                          copy_slot,
    output logic [255:0]                        copy_data,

    output logic                                event_query,
    output logic                                error_query
);

    localparam int PLACES = 7;

    // stage 0
    logic       qry_ready_q;
    logic       accept;
    logic       stage0_valid;
    logic [8:0] stage0_position;

    // The port's rst_n only gates the ready output. Acceptance takes the core reset alone, so that
    // the port reset stays off the core's paths; a transfer counted in the first cycle of a reset
    // is never seen at the port and is cleared by the core reset one cycle later.
    assign qry_ready = qry_ready_q && port_rst_n && rst_n;
    assign accept = qry_valid && qry_ready_q && rst_n;
    assign event_query = accept;

    assign stage0_valid = accept || internal_valid;
    assign stage0_position = accept ? qry_pos : internal_position;

    assign lookup_valid = stage0_valid;
    assign lookup_handle = accept ? qry_ver : 5'd0;

    // The one-hot unit and the pointer-map bank claims are formed for the port's position and the
    // advance's position apart, and accept picks one of them in the last gate, because qry_valid
    // arrives late and the unit register and the bank arbitration fan out widely.
    logic [255:0] port_decode;
    logic [255:0] internal_decode;
    logic [3:0]   port_claim;
    logic [3:0]   internal_claim;

    always_comb begin
        port_decode = '0;
        internal_decode = '0;
        port_decode[qry_pos[7:0]] = 1'b1;
        internal_decode[internal_position[7:0]] = 1'b1;
        for (int b = 0; b < 4; b++) begin
            port_claim[b] = !qry_pos[8] && {qry_pos[4], qry_pos[0]} == 2'(b);
            internal_claim[b] = internal_valid && !internal_position[8]
                                && {internal_position[4], internal_position[0]} == 2'(b);
        end
    end

    assign lookup_decode = ({256{accept}} & port_decode) | ({256{!accept}} & internal_decode);
    assign map_claim = ({4{accept}} & port_claim) | ({4{!accept}} & internal_claim);
    assign map_address = {stage0_position[7:5], stage0_position[3:1]};

    // Forwarding compares a cycle early. Stage 0 compares both of its positions with the unit of
    // every place and with the unit that the queue takes in this cycle, and accept picks the
    // result last. Stage 1 then only picks the registered result of each place, which keeps the
    // position register and the compare off the forwarding select.
    logic [QUEUE_DEPTH-1:0] port_equal;
    logic [QUEUE_DEPTH-1:0] internal_equal;
    logic                   port_push_equal;
    logic                   internal_push_equal;

    always_comb begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            port_equal[k] = qry_pos[7:0] == queue_unit[k];
            internal_equal[k] = internal_position[7:0] == queue_unit[k];
        end
        port_push_equal = qry_pos[7:0] == queue_push_unit;
        internal_push_equal = internal_position[7:0] == queue_push_unit;
    end

    // stage 1
    logic       valid_1;
    logic       internal_1;
    logic [9:0] target_1;
    logic [8:0] position_1;
    logic [QUEUE_DEPTH-1:0] place_equal_1;
    logic                   push_equal_1;
    logic [QUEUE_DEPTH-1:0] pushed_1;
    logic [QUEUE_DEPTH-1:0] unit_equal_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            internal_1 <= 1'b0;
        end else begin
            valid_1 <= stage0_valid;
            internal_1 <= internal_valid && !accept;
        end
        position_1 <= stage0_position;
        target_1 <= internal_slot;
        place_equal_1 <= ({QUEUE_DEPTH{accept}} & port_equal) | ({QUEUE_DEPTH{!accept}} & internal_equal);
        push_equal_1 <= (accept && port_push_equal) || (!accept && internal_push_equal);
        pushed_1 <= queue_push;
    end

    logic       inside_1;
    logic       above_1;
    logic       left_1;
    logic       zero_1;
    logic [5:0] above_index;
    logic [3:0] left_index;
    logic [6:0] reserved_index;
    logic [9:0] outside_slot_1;
    logic       outside_read_1;

    assign inside_1 = !position_1[8];
    assign above_1 = position_1 >= 9'd256 && position_1 <= 9'd288;
    assign left_1 = position_1 >= 9'd289 && position_1 <= 9'd304;
    assign zero_1 = !resolve_open || position_1 > 9'd304;
    assign above_index = 6'(position_1 - 9'd256);
    assign left_index = 4'(position_1 - 9'd289);
    assign error_query = valid_1 && !internal_1 && zero_1;

    always_comb begin
        if (above_1) begin
            reserved_index = above_current ? 7'(33 + 32'(above_index)) : 7'(above_index);
        end else begin
            reserved_index = 7'(66 + 32'(left_index));
        end
    end

    assign outside_slot_1 = {reserved_index[1:0], 8'(230 + 32'(reserved_index[6:2]))};
    assign outside_read_1 = !zero_1 && ((above_1 && above_valid[above_index]) || (left_1 && left_valid));

    // Forwarding. Among the queued writes to this unit whose entry the handle sees, we keep
    // those of the nearest entry and take the youngest of them. The data select therefore does
    // not wait for the resolve, and stage 2 decides from registered bits whether that write's
    // entry is the owner.
    logic [QUEUE_DEPTH-1:0]              queue_match;
    logic                                forward_found;
    logic [QUEUE_DEPTH-1:0][ENTRIES-1:0] place_ancestor;
    logic [QUEUE_DEPTH-1:0]              place_covered;
    logic [QUEUE_DEPTH-1:0]              nearest;
    logic [QUEUE_DEPTH-1:0]              chosen;
    logic [QUEUE_DEPTH-1:0]              owner_match;
    logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0]  younger;
    logic [ENTRIES-1:0]                  place_entry;
    logic [255:0]                        forward_data_1;

    // younger[j * QUEUE_DEPTH + k]: place j was pushed after place k
    always_comb begin
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                younger[j * QUEUE_DEPTH + k] = QW'(QW'(j) - queue_head) > QW'(QW'(k) - queue_head);
            end
        end
    end

    // a place pushed in the last cycle holds the pushed unit
    assign unit_equal_1 = (pushed_1 & {QUEUE_DEPTH{push_equal_1}}) | (~pushed_1 & place_equal_1);

    always_comb begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            place_entry = queue_entry[k];
            queue_match[k] = queue_valid[k] && unit_equal_1[k] && |(place_entry & resolve_visible);
            owner_match[k] = |(place_entry & resolve_owner);
            place_ancestor[k] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (place_entry[e]) begin
                    place_ancestor[k] = place_ancestor[k] | entry_ancestor[e];
                end
            end
        end
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            place_covered[k] = 1'b0;
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                if (j != k) begin
                    place_covered[k] = place_covered[k] || (queue_match[j] && queue_entry[j] != queue_entry[k]
                                                            && |(place_ancestor[j] & queue_entry[k]));
                end
            end
            nearest[k] = queue_match[k] && !place_covered[k];
        end
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            chosen[k] = nearest[k];
            for (int j = 0; j < QUEUE_DEPTH; j++) begin
                if (j != k && nearest[j] && younger[j * QUEUE_DEPTH + k]) begin
                    chosen[k] = 1'b0;
                end
            end
        end
        forward_data_1 = '0;
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
            forward_data_1 = forward_data_1 | (queue_data[k] & {256{chosen[k]}});
        end
    end

    // The youngest nearest place is always chosen, so some place is chosen exactly when some place
    // is nearest, and the register's gate need not wait for the age pick.
    assign forward_found = |nearest;

    // stage 2
    logic               valid_2;
    logic               internal_2;
    logic [9:0]         target_2;
    logic [3:0][ENTRIES-1:0] owner_2;
    logic               map_read_2;
    logic               outside_read_2;
    logic [9:0]         outside_slot_2;
    logic               forward_2;
    logic               lookup_2;
    logic               read_ready_2;
    logic [QUEUE_DEPTH-1:0] chosen_2;
    logic [QUEUE_DEPTH-1:0] owner_match_2;
    logic [255:0]       forward_data_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            lookup_2 <= 1'b0;
            read_ready_2 <= 1'b0;
            outside_read_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            lookup_2 <= valid_1 && inside_1 && !zero_1;
            read_ready_2 <= valid_1 && inside_1 && !zero_1 && resolve_found;
            outside_read_2 <= valid_1 && outside_read_1;
        end
        chosen_2 <= chosen;
        owner_match_2 <= owner_match;
        internal_2 <= internal_1;
        target_2 <= target_1;
        // one copy of the owner for each pointer-map bank, clear but in the query's bank, so
        // that each bank's field select has its own register beside it
        for (int b = 0; b < 4; b++) begin
            owner_2[b] <= resolve_owner & {ENTRIES{{position_1[4], position_1[0]} == 2'(b)}};
        end
        outside_slot_2 <= outside_slot_1;
    end

    ncs_gated_register #(
        .WIDTH  (256),
        .RESET  (1'b0),
        .INVERT (1'b0)
    ) u_forward_2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (valid_1 && forward_found),
        .d       (forward_data_1),
        .q       (forward_data_2)
    );

    assign forward_2 = lookup_2 && |(chosen_2 & owner_match_2);
    assign map_read_2 = read_ready_2 && !forward_2;

    assign map_owner = owner_2;
    assign pool_read = map_read_2 || outside_read_2;
    assign pool_slot = map_read_2 ? map_slot : outside_slot_2;

    // stages 3 to 5
    logic [2:0]         valid_s;
    logic [2:0]         internal_s;
    logic [2:0]         read_s;
    logic [2:0]         forward_s;
    logic [2:0][1:0]    bank_s;
    logic [2:0][9:0]    target_s;
    logic [255:0]       forward_data_3;
    logic [255:0]       forward_data_4;
    logic [255:0]       forward_data_5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_s <= '0;
            read_s <= '0;
            forward_s <= '0;
        end else begin
            valid_s <= {valid_s[1:0], valid_2};
            read_s <= {read_s[1:0], pool_read};
            forward_s <= {forward_s[1:0], forward_2};
        end
        internal_s <= {internal_s[1:0], internal_2};
        bank_s <= {bank_s[1:0], pool_slot[9:8]};
        target_s <= {target_s[1:0], target_2};
    end

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b0)
    ) u_forward_3 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (forward_2),
        .d       (forward_data_2),
        .q       (forward_data_3)
    );

    ncs_gated_register #(
        .WIDTH  (256),
        .RESET  (1'b0),
        .INVERT (1'b0)
    ) u_forward_4 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (forward_s[0]),
        .d       (forward_data_3),
        .q       (forward_data_4)
    );

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b0)
    ) u_forward_5 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (forward_s[1]),
        .d       (forward_data_4),
        .q       (forward_data_5)
    );

    // stage 5
    logic         valid_5;
    logic [255:0] data_5;

    assign valid_5 = valid_s[2];

    always_comb begin
        if (forward_s[2]) begin
            data_5 = forward_data_5;
        end else if (read_s[2]) begin
            data_5 = pool_capture[bank_s[2]];
        end else begin
            data_5 = '0;
        end
    end

    // a copy goes to the line-buffer places while they have room, else to the write queue
    assign copy_valid = valid_5 && internal_s[2];
    assign copy_to_line = copy_valid && line_copy_room;
    assign copy_slot = target_s[2];
    assign copy_data = data_5;

    // response buffer: the output register and six places behind it
    logic                     push;
    logic                     pop;
    logic                     output_valid;
    logic [255:0]             output_data;
    logic [PLACES-2:0]        place_valid;
    logic [PLACES-2:0]        place_head;
    logic [PLACES-2:0]        place_tail;
    logic [255:0]             head_data;
    logic                     buffer_empty;
    logic [PLACES-2:0][255:0] place_data;
    logic                     output_load;
    logic                     place_push;
    logic                     place_pop;
    logic [3:0]               outstanding;
    logic [3:0]               outstanding_next;

    assign push = valid_5 && !internal_s[2];
    assign pop = output_valid && rsp_ready;
    assign buffer_empty = !(|(place_valid & place_head));
    assign output_load = !output_valid || pop;
    assign place_pop = output_load && !buffer_empty;
    assign place_push = push && !(output_load && buffer_empty);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            place_valid <= '0;
            place_head <= (PLACES - 1)'(1);
            place_tail <= (PLACES - 1)'(1);
        end else begin
            if (output_load) begin
                output_valid <= !buffer_empty || push;
            end
            place_valid <= (place_valid & ~({(PLACES - 1){place_pop}} & place_head)) | ({(PLACES - 1){place_push}} & place_tail);
            if (place_pop) begin
                place_head <= {place_head[PLACES-3:0], place_head[PLACES-2]};
            end
            if (place_push) begin
                place_tail <= {place_tail[PLACES-3:0], place_tail[PLACES-2]};
            end
        end
    end

    for (genvar k = 0; k < PLACES - 1; k++) begin : gen_place
        ncs_gated_register #(
            .WIDTH  (256),
            .RESET  (1'b0),
            .INVERT (1'b0)
        ) u_data (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .enable  (place_push && place_tail[k]),
            .d       (data_5),
            .q       (place_data[k])
        );
    end

    // one-hot head select of the places
    always_comb begin
        head_data = '0;
        for (int k = 0; k < PLACES - 1; k++) begin
            head_data = head_data | (place_data[k] & {256{place_head[k]}});
        end
    end

    // the output holds the last response, zero after reset
    logic output_enable;

    assign output_enable = output_load && (!buffer_empty || push);

    ncs_gated_register #(
        .WIDTH (256),
        .RESET (1'b1)
    ) u_output (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (output_enable),
        .d       (buffer_empty ? data_5 : head_data),
        .q       (output_data)
    );

    assign rsp_valid = output_valid && port_rst_n && rst_n;
    assign rsp_mode = output_data[255:128];
    assign rsp_border = output_data[127:0];

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && internal_valid));
            assert (!place_push || !(|(place_valid & place_tail)));
        end
    end

    // credits
    assign outstanding_next = outstanding + 4'(accept) - 4'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= '0;
            qry_ready_q <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            qry_ready_q <= outstanding_next < 4'(PLACES) && !advance_hold_next;
        end
    end

endmodule

// Slot allocator: a free map of 1,024 slots in four banks, one ready slot per bank, and the
// quarantine line of freed slots. A write takes the offered ready slot in its stage 1, and the
// bank's encoder then picks the lowest free slot other than the one taken. Freed slots come
// from the running walk, at most one a cycle, and reach the free map eight cycles later.

module ncs_allocator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance_clear,

    output logic        offer_valid,
    output logic [9:0]  offer_slot,
    input  logic        take,

    input  logic        free_valid,
    input  logic [9:0]  free_slot,

    output logic [10:0] free_slots
);

    localparam int INSIDE_SLOTS = 230;
    localparam int QUARANTINE = 8;
    localparam int SLICE = 64;

    logic [3:0]       ready_valid;
    logic [3:0][7:0]  ready_address;
    logic [1:0]       turn;
    logic [1:0]       offer_bank;
    logic [QUARANTINE-1:0]      quarantine_valid;
    logic [QUARANTINE-1:0][9:0] quarantine_slot;
    logic [10:0]      count;
    logic             take_late;
    logic             release_valid;
    logic [9:0]       release_slot;
    logic             restart;

    assign restart = !rst_n || advance_clear;
    assign release_valid = quarantine_valid[QUARANTINE-1];
    assign release_slot = quarantine_slot[QUARANTINE-1];

    // turn among the banks that have a ready slot
    always_comb begin
        offer_valid = 1'b0;
        offer_bank = turn;
        for (int step = 3; step >= 0; step--) begin
            if (ready_valid[2'(turn + 2'(step))]) begin
                offer_valid = 1'b1;
                offer_bank = 2'(turn + 2'(step));
            end
        end
    end

    assign offer_slot = {offer_bank, ready_address[offer_bank]};

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic [255:0] free_map;
        logic [255:0] free_next;
        logic [255:0] candidates;
        logic         taken;
        logic         released;
        logic         found;
        logic [7:0]   index;

        assign taken = take && offer_bank == 2'(b);
        assign released = release_valid && release_slot[9:8] == 2'(b);

        always_comb begin
            candidates = free_map;
            if (ready_valid[b]) begin
                candidates[ready_address[b]] = 1'b0;
            end
        end

        ncs_priority_encoder #(
            .WIDTH (256)
        ) u_encoder (
            .request (candidates),
            .found   (found),
            .index   (index)
        );

        always_comb begin
            free_next = free_map;
            if (taken) begin
                free_next[ready_address[b]] = 1'b0;
            end
            if (released) begin
                free_next[release_slot[7:0]] = 1'b1;
            end
            if (restart) begin
                free_next = {{(256 - INSIDE_SLOTS){1'b0}}, {INSIDE_SLOTS{1'b1}}};
            end
        end

        // free map in slices, each behind its own gate
        for (genvar s = 0; s < 256 / SLICE; s++) begin : gen_slice
            logic enable;

            assign enable = restart
                            || (taken && ready_address[b][7:6] == 2'(s))
                            || (released && release_slot[7:6] == 2'(s));

            logic [SLICE-1:0] slice_map;

            ncs_gated_register #(
                .WIDTH  (SLICE),
                .RESET  (1'b0),
                .INVERT (1'b0)
            ) u_slice (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .enable  (enable),
                .d       (free_next[s * SLICE +: SLICE]),
                .q       (slice_map)
            );

            // reserved slots are never free, so their bits need no flops
            for (genvar i = 0; i < SLICE; i++) begin : gen_bit
                assign free_map[s * SLICE + i] = (s * SLICE + i) < INSIDE_SLOTS ? slice_map[i] : 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (restart) begin
                ready_valid[b] <= 1'b1;
                ready_address[b] <= '0;
            end else if (!ready_valid[b] || taken) begin
                ready_valid[b] <= found;
                ready_address[b] <= index;
            end
        end
    end

    // a taken slot must be free, and a released one must not be
    logic [3:0][255:0] free_maps;

    for (genvar b = 0; b < 4; b++) begin : gen_check
        assign free_maps[b] = gen_bank[b].free_map;
    end

    logic [255:0] offer_map;
    logic [255:0] release_map;

    assign offer_map = free_maps[offer_bank];
    assign release_map = free_maps[release_slot[9:8]];

    always_ff @(posedge clk) begin
        if (rst_n && !advance_clear) begin
            assert (!take || (offer_valid && offer_map[offer_slot[7:0]]));
            assert (!release_valid || !release_map[release_slot[7:0]]);
            assert (!release_valid || release_slot[7:0] < 8'(INSIDE_SLOTS));
        end
    end

    // quarantine line and count. A take reaches the count register one cycle late, from its own
    // flop, so that the late stage-1 take drives one flop and not the eleven of the count: the
    // register holds the free slots plus the take of the cycle before, and the output subtracts it.
    // The output is the free-slot count of every cycle, as if the count took the take at once.
    always_ff @(posedge clk) begin
        if (restart) begin
            quarantine_valid <= '0;
            turn <= '0;
            take_late <= 1'b0;
            count <= 11'(4 * INSIDE_SLOTS);
        end else begin
            quarantine_valid <= {quarantine_valid[QUARANTINE-2:0], free_valid};
            if (take) begin
                turn <= offer_bank + 1'b1;
            end
            take_late <= take;
            count <= count - 11'(take_late) + 11'(release_valid);
        end
    end

    always_ff @(posedge clk) begin
        quarantine_slot <= {quarantine_slot[QUARANTINE-2:0], free_slot};
    end

    assign free_slots = count - 11'(take_late);

endmodule

// Register file, clk side of the register port

module ncs_regs_core #(
    parameter int VERSIONS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_rst_n,
    input  logic        scan_en,

    // held request, from the reg_clk side
    input  logic        request,
    input  logic        request_write,
    input  logic        request_hit,
    input  logic [2:0]  request_index,
    input  logic [5:0]  request_wdata,

    // acknowledge and read data, to the reg_clk side
    output logic        core_ack,
    output logic [31:0] core_rdata,

    // core events and status
    input  logic        event_query,
    input  logic        event_write,
    input  logic        event_command,
    input  logic        event_ctu,
    input  logic        error_query,
    input  logic        error_write,
    input  logic        error_open,
    input  logic        error_commit,
    input  logic        error_abort,
    input  logic        error_line,
    input  logic [10:0] free_slots,
    input  logic [4:0]  open_handles,
    input  logic        walk_busy,
    input  logic        advance_busy
);

    localparam logic [31:0] IDENTIFIER = 32'h4E43_5300 + 32'(VERSIONS);

    localparam logic [2:0] INDEX_ID = 3'd0;
    localparam logic [2:0] INDEX_STATUS = 3'd1;
    localparam logic [2:0] INDEX_ERROR = 3'd2;
    localparam logic [2:0] INDEX_CONTROL = 3'd3;
    localparam logic [2:0] INDEX_QUERIES = 3'd4;
    localparam logic [2:0] INDEX_WRITES = 3'd5;
    localparam logic [2:0] INDEX_COMMANDS = 3'd6;

    logic             request_synced;
    logic             port_running;
    logic             capture;
    logic             access_q;
    logic             ack_q;
    logic             capture_clk;
    logic             response_clk;
    logic             write_q;
    logic             hit_q;
    logic [2:0]       index_q;
    logic [5:0]       wdata_q;
    logic             write_access;
    logic [5:0]       error_set;
    logic [5:0]       error_clear;
    logic [5:0]       error_q;
    logic             control_write;
    logic             counter_clear;
    logic             enabled_q;
    logic [3:0]       count_event;
    logic [3:0][31:0] counter_q;
    logic [31:0]      status;
    logic [31:0]      read_value;
    logic [31:0]      rdata_q;

    // Request crossing
    // The core reset leaves the request level and the acknowledge alone. Were an acknowledged
    // access served again after a core reset, its read data would reload while the port might be
    // capturing it on the acknowledge from before the reset.
    ncs_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_synced)
    );

    // Port reset crossing
    // We take a request only while the reg_clk side is out of reset. At power-up its request level
    // and held fields are unknown until the first reg_clk edge under reg_rst_n, and rst_n may end
    // before that edge.
    ncs_sync #(
        .WIDTH (1)
    ) u_port_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reg_rst_n),
        .q     (port_running)
    );

    // Handshake
    // The acknowledge falls only with the request, so an access is performed once, whatever
    // the core resets do. After power-up it clears once the port's reset has cleared the request.
    assign capture = request_synced & port_running & ~access_q & ~ack_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_q <= 1'b0;
        end else begin
            access_q <= capture;
        end
        ack_q <= access_q | (ack_q & request_synced);
    end

    // Request capture
    ncs_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        write_q <= request_write;
        hit_q <= request_hit;
        index_q <= request_index;
        wdata_q <= request_wdata;
    end

    // Register writes
    assign write_access = access_q & write_q & hit_q;
    assign control_write = write_access & (index_q == INDEX_CONTROL);
    assign counter_clear = control_write & wdata_q[1];
    assign error_clear = (write_access && index_q == INDEX_ERROR) ? wdata_q : 6'd0;
    assign error_set = {error_line, error_abort, error_commit, error_open, error_write, error_query};

    // An error event wins over a clear of the same bit in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_q <= 6'd0;
        end else begin
            error_q <= (error_q & ~error_clear) | error_set;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled_q <= 1'b1;
        end else if (control_write) begin
            enabled_q <= wdata_q[0];
        end
    end

    // Counters
    // A clear wins over a counted event in the same cycle
    assign count_event = {event_ctu, event_command, event_write, event_query};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (!rst_n || counter_clear) begin
                counter_q[i] <= 32'd0;
            end else if (enabled_q && count_event[i]) begin
                counter_q[i] <= counter_q[i] + 32'd1;
            end
        end
    end

    // Register reads
    assign status = {6'd0, advance_busy, walk_busy, 3'd0, open_handles, 5'd0, free_slots};

    always_comb begin
        case (index_q)
            INDEX_ID: read_value = IDENTIFIER;
            INDEX_STATUS: read_value = status;
            INDEX_ERROR: read_value = {26'd0, error_q};
            INDEX_CONTROL: read_value = {31'd0, enabled_q};
            INDEX_QUERIES: read_value = counter_q[0];
            INDEX_WRITES: read_value = counter_q[1];
            INDEX_COMMANDS: read_value = counter_q[2];
            default: read_value = counter_q[3];
        endcase
    end

    // Response hold
    ncs_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_q),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        rdata_q <= (write_q || !hit_q) ? 32'd0 : read_value;
    end

    assign core_ack = ack_q;
    assign core_rdata = rdata_q;

endmodule

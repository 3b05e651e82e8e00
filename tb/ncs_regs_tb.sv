// Register port crossing against core resets, with reg_clk swept in phase against clk
`timescale 1ns/1ps

module ncs_regs_tb;

  localparam real CLK_NS = 1.25;
  localparam real REG_HALF_NS = 5.0;
  localparam int  PHASE_STEP_PS = 25;
  localparam int  PHASES = 50;
  localparam int  RESET_STARTS = 8;
  localparam int  CROSSING_PS = 1250;
  localparam int  ADDRESS_CONTROL = 'hC;

  // Clocks
  logic clk = 0;
  logic reg_clk = 0;
  bit   reg_clk_on = 0;
  bit   reg_clk_running = 0;

  always #(CLK_NS / 2.0) clk = ~clk;

  // reg_clk rises phase_ps after a rising edge of clk
  task automatic start_reg_clk(int phase_ps);
    @(posedge clk);
    #(phase_ps / 1000.0);
    reg_clk_on = 1;
    fork
      begin
        reg_clk_running = 1;
        while (reg_clk_on) begin
          reg_clk = 1;
          #(REG_HALF_NS);
          reg_clk = 0;
          #(REG_HALF_NS);
        end
        reg_clk_running = 0;
      end
    join_none
  endtask

  task automatic stop_reg_clk();
    reg_clk_on = 0;
    wait (!reg_clk_running);
  endtask

  // Design
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ncs_regs #(
    .VERSIONS (12)
  ) dut (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .event_query   (1'b0),
    .event_write   (1'b0),
    .event_command (1'b0),
    .event_ctu     (1'b0),
    .error_query   (1'b0),
    .error_write   (1'b0),
    .error_open    (1'b0),
    .error_commit  (1'b0),
    .error_abort   (1'b0),
    .error_line    (1'b0),
    .free_slots    (11'd920),
    .open_handles  (5'd1),
    .walk_busy     (1'b0),
    .advance_busy  (1'b0)
  );

  // Run state
  int     failures = 0;
  int     point_failures = 0;
  int     captures_checked = 0;
  longint ack_rises[$];
  longint reloads[$];

  // $realtime goes through a variable, because Verilator rounds it to the time unit inside an
  // expression
  function automatic longint now_ps();
    real ns = $realtime;
    return longint'(ns * 1000.0);
  endfunction

  function automatic void fail(string msg);
    failures++;
    if (failures <= 20)
      $display("MISMATCH at %0d ps: %s", now_ps(), msg);
    if (failures == 20)
      $display("further mismatches are counted but not printed");
  endfunction

  // Events on the clk side: acknowledge rises, and loads or changes of the read data
  always @(posedge dut.core_ack)
    ack_rises.push_back(now_ps());

  always @(posedge dut.u_core.response_clk)
    reloads.push_back(now_ps());

  always @(dut.core_rdata)
    reloads.push_back(now_ps());

  // Rise time of the acknowledge that each stage of the port's synchroniser holds (-1 for none).
  // The first stage is read half a reg_clk cycle after its edge, so that an edge that meets a clk
  // edge counts as the flop took it.
  longint first_rise = -1;
  longint second_rise = -1;
  longint edge_time = 0;
  bit     ack_seen = 0;

  function automatic longint rise_before(longint at);
    for (int i = ack_rises.size() - 1; i >= 0; i--)
      if (ack_rises[i] <= at)
        return ack_rises[i];
    return -1;
  endfunction

  // At the capture edge, no reload may fall after the acknowledge's rise and before the end of
  // the crossing's bound
  task automatic check_capture(longint capture, longint rise);
    longint limit = capture + longint'(CROSSING_PS);
    #(CROSSING_PS / 1000.0 + 0.001);
    captures_checked++;
    foreach (reloads[i]) begin
      if (reloads[i] > rise && reloads[i] < limit) begin
        point_failures++;
        fail($sformatf("read data reloaded at %0d ps, %0d ps after the acknowledge rose and %0d ps from the port's capture edge",
                       reloads[i], reloads[i] - rise, reloads[i] - capture));
        break;
      end
    end
  endtask

  always @(posedge reg_clk) begin
    edge_time = now_ps();
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      first_rise = -1;
      second_rise = -1;
      ack_seen = 0;
    end else begin
      // the port raised reg_ack at the last edge, on the acknowledge that its second stage held
      if (reg_ack && !ack_seen) begin
        if (second_rise < 0)
          fail("reg_ack rose with no acknowledge in the second synchroniser stage");
        else
          fork
            check_capture(edge_time, second_rise);
          join_none
      end
      ack_seen = reg_ack;
      second_rise = first_rise;
      first_rise = dut.u_port.u_ack_sync.first_stage ? rise_before(edge_time) : -1;
    end
  end

  // Register master
  task automatic access(bit we, bit [31:0] wdata);
    longint start = now_ps();
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = we;
    reg_addr = 16'(ADDRESS_CONTROL);
    reg_wdata = wdata;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if (now_ps() - start > 2000000) begin
        fail("register access not acknowledged within 2 us");
        break;
      end
    end
    reg_req = 0;
  endtask

  // One point of the sweep: write 0 to CONTROL, read it, and reset the core from the first clk
  // edge at least 17.5 ns after the read's acknowledge rose, plus the given number of cycles
  task automatic run_point(int phase_ps, int reset_start);
    longint rise;
    int     earlier = failures;
    int     checked;

    rst_n = 0;
    reg_rst_n = 0;
    stop_reg_clk();
    ack_rises.delete();
    reloads.delete();
    start_reg_clk(phase_ps);
    repeat (3) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (2) @(negedge reg_clk);

    checked = captures_checked;
    access(1, 0);
    repeat (2) @(negedge reg_clk);
    ack_rises.delete();
    fork
      access(0, 0);
      begin
        while (ack_rises.size() == 0)
          @(posedge clk);
        rise = ack_rises[0];
        while (now_ps() < rise + 17500)
          @(posedge clk);
        repeat (reset_start) @(posedge clk);
        #0.1;
        rst_n = 0;
        repeat (2) @(posedge clk);
        #0.1;
        rst_n = 1;
      end
    join
    repeat (6) @(negedge reg_clk);
    if (captures_checked != checked + 2)
      fail($sformatf("%0d port captures checked for a write and a read", captures_checked - checked));
    if (failures != earlier)
      $display("phase %0d ps, core reset from clk edge %0d after the first 17.5 ns after the acknowledge: failed", phase_ps, reset_start);
  endtask

  initial begin
    int    failed_points;
    int    failed_here;
    int    earlier;
    string failed_phases;
    failed_points = 0;
    failed_phases = "";
    fork
      begin
        #2000000;
        fail("watchdog: the sweep did not end within 2 ms");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none
    for (int phase = 0; phase < PHASES; phase++) begin
      failed_here = 0;
      for (int start = 0; start < RESET_STARTS; start++) begin
        earlier = point_failures;
        run_point(phase * PHASE_STEP_PS, start);
        if (point_failures != earlier)
          failed_here++;
      end
      if (failed_here > 0)
        failed_phases = {failed_phases, $sformatf(" %0d", phase * PHASE_STEP_PS)};
      failed_points += failed_here;
    end
    $display("regs crossing: %0d points run (%0d reg_clk phases every %0d ps, %0d core reset starts each), %0d failed",
             PHASES * RESET_STARTS, PHASES, PHASE_STEP_PS, RESET_STARTS, failed_points);
    if (failed_points > 0)
      $display("regs crossing: phases with a failing point (ps):%s", failed_phases);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule

// Transaction-level reference model of the scoreboard and its register map
`timescale 1ns/1ps

package ncs_model_pkg;

  // Handle numbers are five bits wide. The block serves the first VERSIONS of them, and the
  // bench reads VERSIONS from the ID register.
  localparam int HANDLES      = 32;
  localparam int MIN_VERSIONS = 12;
  localparam int MAX_VERSIONS = 24;
  localparam int UNITS       = 256;
  localparam int POOL_SLOTS  = 920;
  localparam int ABOVE_UNITS = 33;

  localparam int OP_OPEN    = 0;
  localparam int OP_COMMIT  = 1;
  localparam int OP_ABORT   = 2;
  localparam int OP_ADVANCE = 3;

  localparam int ERR_QUERY  = 0;
  localparam int ERR_WRITE  = 1;
  localparam int ERR_OPEN   = 2;
  localparam int ERR_COMMIT = 3;
  localparam int ERR_ABORT  = 4;
  localparam int ERR_LINE   = 5;

  // mode word in [127:0], border word in [255:128]
  typedef bit [255:0] unit_data_t;

  typedef struct {
    int         x;
    unit_data_t data;
  } bottom_unit_t;

  class ncs_model;
    int         versions = 16;
    bit         open[HANDLES];
    int         parent[HANDLES];
    bit         own[HANDLES][UNITS];
    unit_data_t data[HANDLES][UNITS];
    int         own_count[HANDLES];

    unit_data_t above[2][ABOVE_UNITS];
    int         above_current;
    unit_data_t left_column[16];

    bottom_unit_t bottom_stream[$];

    int         used_slots;
    int         advances;
    longint     folded_units;
    longint     reclaimed_units;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (open[h]) begin
        open[h] = (h == 0);
        parent[h] = 0;
        own_count[h] = 0;
        foreach (own[h][u]) begin
          own[h][u] = 0;
          data[h][u] = '0;
        end
      end
      foreach (above[b, x])
        above[b][x] = '0;
      foreach (left_column[y])
        left_column[y] = '0;
      above_current = 0;
      bottom_stream.delete();
      used_slots = 0;
      advances = 0;
      folded_units = 0;
      reclaimed_units = 0;
    endfunction

    // Views

    function bit handle_ok(int ver);
      return ver >= 0 && ver < versions && open[ver];
    endfunction

    function unit_data_t view(int ver, int unit);
      int h = ver;
      for (int depth = 0; depth <= versions; depth++) begin
        if (own[h][unit])
          return data[h][unit];
        if (h == 0)
          return '0;
        h = parent[h];
      end
      $fatal(1, "ncs_model: parent chain of handle %0d does not reach the root", ver);
      return '0;
    endfunction

    function int open_children(int ver);
      int count = 0;
      for (int h = 1; h < versions; h++)
        if (open[h] && parent[h] == ver)
          count++;
      return count;
    endfunction

    function int open_handles();
      int count = 0;
      foreach (open[h])
        count += open[h];
      return count;
    endfunction

    function int free_slots();
      return POOL_SLOTS - used_slots;
    endfunction

    // Ports, in the order of one cycle: query, write, command

    function unit_data_t query(int pos, int ver, output bit error);
      error = 0;
      if (!handle_ok(ver) || pos > 304) begin
        error = 1;
        return '0;
      end
      if (pos < 256)
        return view(ver, pos);
      if (pos <= 288)
        return above[above_current][pos - 256];
      return left_column[pos - 289];
    endfunction

    function void write(int pos, int ver, unit_data_t value, output bit error);
      error = 0;
      if (pos > 255 || !handle_ok(ver)) begin
        error = 1;
        return;
      end
      if (!own[ver][pos]) begin
        own[ver][pos] = 1;
        own_count[ver]++;
        used_slots++;
      end
      data[ver][pos] = value;
    endfunction

    function void close_handle(int ver);
      used_slots -= own_count[ver];
      own_count[ver] = 0;
      foreach (own[ver][u])
        own[ver][u] = 0;
      open[ver] = 0;
    endfunction

    // Returns the error bit that the command sets, or -1
    function int command(int op, int ver, int parent_ver);
      int p;
      case (op)
        OP_OPEN: begin
          if (ver == 0 || ver >= versions || open[ver] || !handle_ok(parent_ver))
            return ERR_OPEN;
          open[ver] = 1;
          parent[ver] = parent_ver;
          own_count[ver] = 0;
          foreach (own[ver][u])
            own[ver][u] = 0;
        end
        OP_COMMIT: begin
          if (ver == 0 || !handle_ok(ver) || open_children(ver) != 0)
            return ERR_COMMIT;
          p = parent[ver];
          if (open_children(p) != 1)
            return ERR_COMMIT;
          folded_units += own_count[ver];
          for (int u = 0; u < UNITS; u++) begin
            if (own[ver][u]) begin
              if (own[p][u])
                used_slots--;
              else
                own_count[p]++;
              own[p][u] = 1;
              data[p][u] = data[ver][u];
              own[ver][u] = 0;
            end
          end
          own_count[ver] = 0;
          open[ver] = 0;
        end
        OP_ABORT: begin
          if (ver == 0 || !handle_ok(ver) || open_children(ver) != 0)
            return ERR_ABORT;
          reclaimed_units += own_count[ver];
          close_handle(ver);
        end
        default: advance();
      endcase
      return -1;
    endfunction

    function void advance();
      bottom_unit_t item;
      for (int x = 0; x < 16; x++) begin
        item.x = x;
        item.data = view(0, 240 + x);
        bottom_stream.push_back(item);
      end
      for (int y = 0; y < 16; y++)
        left_column[y] = view(0, 16 * y + 15);
      for (int h = 1; h < versions; h++)
        if (open[h])
          close_handle(h);
      close_handle(0);
      open[0] = 1;
      used_slots = 0;
      above_current = 1 - above_current;
      foreach (above[above_current ^ 1][x])
        above[above_current ^ 1][x] = '0;
      advances++;
    endfunction

    function void line_in(int x, unit_data_t value, output bit error);
      error = 0;
      if (x > 32) begin
        error = 1;
        return;
      end
      above[1 - above_current][x] = value;
    endfunction
  endclass

  // Register map. Core events reach the registers a few cycles after the
  // transfer that caused them, and a register access samples or changes a
  // register at an unknown cycle of its window, so the model keeps a per-cycle
  // history and accepts any value that the window allows.
  class ncs_reg_model;
    localparam int HISTORY = 4096;
    localparam int SLACK   = 16;

    // taken from the first ID read of the run
    int        versions = 0;

    bit [5:0]  error_value;
    bit [5:0]  error_known;
    int        error_last_event[6];
    bit [5:0]  error_clear_pending;
    longint    error_clear_start;

    bit        enable_value;
    bit        enable_known;
    bit        control_pending;
    longint    control_start;
    bit [31:0] control_wdata;

    longint    count_lo[4];
    longint    count_hi[4];

    // history, indexed by clk cycle modulo HISTORY
    bit [5:0]  hist_error_value[HISTORY];
    bit [5:0]  hist_error_known[HISTORY];
    bit        hist_enable_value[HISTORY];
    bit        hist_enable_known[HISTORY];
    longint    hist_lo[HISTORY][4];
    longint    hist_hi[HISTORY][4];
    int        hist_open[HISTORY];
    int        hist_free[HISTORY];
    bit        hist_advancing[HISTORY];
    longint    hist_cycle[HISTORY];

    longint    now;

    function new();
      now = 0;
      error_clear_pending = 0;
      control_pending = 0;
      foreach (hist_cycle[i])
        hist_cycle[i] = -1;
      reset_core();
    endfunction

    function void reset_core();
      error_value = 0;
      error_known = '1;
      foreach (error_last_event[b])
        error_last_event[b] = -1000000;
      enable_value = 1;
      enable_known = 1;
      foreach (count_lo[k]) begin
        count_lo[k] = 0;
        count_hi[k] = 0;
      end
    endfunction

    // A register write in flight across a core reset may be applied again
    // after it, so its outcome is left open.
    function void core_reset_during_access();
      if (control_pending)
        enable_known = 0;
    endfunction

    function void error_event(int b);
      error_value[b] = 1;
      error_known[b] = !error_clear_pending[b];
      error_last_event[b] = int'(now);
    endfunction

    function void count_event(int k);
      if (!control_pending && enable_known && enable_value)
        count_lo[k]++;
      if (control_pending || !enable_known || enable_value)
        count_hi[k]++;
    endfunction

    function longint back(longint cycle);
      return cycle < 0 ? 0 : cycle;
    endfunction

    function int slot(longint cycle);
      return int'(cycle % HISTORY);
    endfunction

    // Called once per clk cycle after the cycle's events
    function void record(int open_handles, int free_slots, bit advancing);
      int i = slot(now);
      hist_advancing[i] = advancing;
      hist_cycle[i] = now;
      hist_error_value[i] = error_value;
      hist_error_known[i] = error_known;
      hist_enable_value[i] = enable_value;
      hist_enable_known[i] = enable_known;
      for (int k = 0; k < 4; k++) begin
        hist_lo[i][k] = count_lo[k];
        hist_hi[i][k] = count_hi[k];
      end
      hist_open[i] = open_handles;
      hist_free[i] = free_slots;
      now++;
    endfunction

    function bit written_at(longint cycle);
      return hist_cycle[slot(cycle)] == cycle;
    endfunction

    // Register writes

    function void write_start(int addr, bit [31:0] wdata);
      if (addr == 'h8) begin
        error_clear_pending = wdata[5:0];
        error_clear_start = now;
        for (int b = 0; b < 6; b++)
          if (wdata[b])
            error_known[b] = 0;
      end
      if (addr == 'hC) begin
        control_pending = 1;
        control_start = now;
        control_wdata = wdata;
        if (!wdata[0] || wdata[1]) begin
          longint from = back(now - SLACK);
          if (written_at(from))
            for (int k = 0; k < 4; k++)
              if (hist_lo[slot(from)][k] < count_lo[k])
                count_lo[k] = hist_lo[slot(from)][k];
        end
      end
    endfunction

    function void write_end(int addr, bit [31:0] wdata, bit applied_for_sure);
      if (addr == 'h8) begin
        for (int b = 0; b < 6; b++) begin
          if (wdata[b]) begin
            if (error_last_event[b] >= error_clear_start - SLACK || !applied_for_sure) begin
              error_known[b] = 0;
            end else begin
              error_value[b] = 0;
              error_known[b] = 1;
            end
          end
        end
        error_clear_pending = 0;
      end
      if (addr == 'hC) begin
        if (control_wdata[1] && applied_for_sure) begin
          longint from = back(control_start - SLACK);
          for (int k = 0; k < 4; k++) begin
            longint earlier = written_at(from) ? hist_hi[slot(from)][k] : 0;
            count_lo[k] = 0;
            if (count_hi[k] >= earlier)
              count_hi[k] -= earlier;
          end
        end
        if (applied_for_sure) begin
          enable_value = control_wdata[0];
          enable_known = 1;
        end else begin
          enable_known = 0;
          count_lo = '{default: 0};
        end
        control_pending = 0;
      end
    endfunction

    // Register reads: returns an empty string when the value fits
    function string check_read(int addr, bit [31:0] value, longint start, longint finish,
                               bit exact_status, int exact_open, int exact_free);
      longint first = back(start - SLACK);
      bit found;
      string msg;
      case (addr)
        'h0: begin
          if (versions == 0) begin
            if (value[31:8] !== 24'h4E4353 || value[7:0] < MIN_VERSIONS || value[7:0] > MAX_VERSIONS)
              return $sformatf("ID read 0x%08h, expected 0x4E4353nn with nn (VERSIONS) from %0d to %0d",
                               value, MIN_VERSIONS, MAX_VERSIONS);
            versions = value[7:0];
          end else if (value !== 32'h4E435300 + versions) begin
            return $sformatf("ID read 0x%08h, expected 0x%08h", value, 32'h4E435300 + versions);
          end
        end
        'h4: begin
          if (value[31:26] != 0 || value[23:21] != 0 || value[15:11] != 0)
            return $sformatf("STATUS read 0x%08h has reserved bits set", value);
          if (exact_status) begin
            if (value[20:16] != exact_open || value[10:0] != exact_free || value[25:24] != 0)
              return $sformatf("STATUS read 0x%08h on an idle block, expected open handles %0d, free slots %0d, not busy",
                               value, exact_open, exact_free);
          end else begin
            int max_free = 0;
            found = 0;
            for (longint c = first; c <= finish; c++) begin
              if (!written_at(c))
                continue;
              // an advance closes the handles only when it is done
              if (hist_open[slot(c)] == value[20:16] || hist_advancing[slot(c)])
                found = 1;
              if (hist_free[slot(c)] > max_free)
                max_free = hist_free[slot(c)];
            end
            if (!found)
              return $sformatf("STATUS read 0x%08h: %0d open handles never held during the access",
                               value, value[20:16]);
            if (value[10:0] > max_free + 1)
              return $sformatf("STATUS read 0x%08h: %0d free slots, at most %0d are free during the access",
                               value, value[10:0], max_free);
          end
        end
        'h8: begin
          if (value[31:6] != 0)
            return $sformatf("ERROR read 0x%08h has reserved bits set", value);
          found = 0;
          for (longint c = first; c <= finish; c++)
            if (written_at(c) && (((value[5:0] ^ hist_error_value[slot(c)]) & hist_error_known[slot(c)]) == 0))
              found = 1;
          if (!found)
            return $sformatf("ERROR read 0x%08h, expected 0x%02h (known bits 0x%02h)",
                             value, error_value, error_known);
          // adopt bits that no check can predict
          if (error_clear_pending == 0)
            for (int b = 0; b < 6; b++)
              if (!error_known[b] && error_last_event[b] < start - SLACK) begin
                error_value[b] = value[b];
                error_known[b] = 1;
              end
        end
        'hC: begin
          if (value[31:1] != 0)
            return $sformatf("CONTROL read 0x%08h has bits other than [0] set", value);
          found = 0;
          for (longint c = first; c <= finish; c++)
            if (written_at(c) && (!hist_enable_known[slot(c)] || hist_enable_value[slot(c)] == value[0]))
              found = 1;
          if (!found)
            return $sformatf("CONTROL read 0x%08h, expected %0d", value, enable_value);
          if (!enable_known && !control_pending) begin
            enable_value = value[0];
            enable_known = 1;
          end
        end
        'h10, 'h14, 'h18, 'h1C: begin
          int k = (addr - 'h10) / 4;
          longint lo = 64'h7fffffffffffffff;
          longint hi = 0;
          for (longint c = first; c <= finish; c++) begin
            if (!written_at(c))
              continue;
            if (hist_lo[slot(c)][k] < lo)
              lo = hist_lo[slot(c)][k];
            if (hist_hi[slot(c)][k] > hi)
              hi = hist_hi[slot(c)][k];
          end
          if (value < lo || value > hi)
            return $sformatf("%s read %0d, expected %0d to %0d",
                             counter_name(k), value, lo, hi);
        end
        default: begin
          if (value != 0)
            return $sformatf("unlisted address 0x%04h read 0x%08h, expected zero", addr, value);
        end
      endcase
      return "";
    endfunction

    function string counter_name(int k);
      case (k)
        0: return "QUERIES";
        1: return "WRITES";
        2: return "COMMANDS";
        default: return "CTUS";
      endcase
    endfunction
  endclass

endpackage

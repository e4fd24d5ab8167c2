`timescale 1ns / 1ps

module hop_retimer_tb;

  import hop_retimer_model_pkg::*;

  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  logic rx_valid [LINKS];
  flit_t rx_flit [LINKS];
  wire tx_valid [LINKS];
  wire [1087:0] tx_flit [LINKS];
  logic inject_valid;
  logic [1:0] inject_port;
  flit_t inject_flit;
  wire eject_valid;
  wire [1087:0] eject_flit;
  logic [31:0] sched_count;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic master_req;
  logic master_write;
  logic [15:0] master_addr;
  logic [31:0] master_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  hop_retimer dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .link_xm_rx_valid(rx_valid[XM]),
    .link_xm_rx_flit(rx_flit[XM]),
    .link_xm_tx_valid(tx_valid[XM]),
    .link_xm_tx_flit(tx_flit[XM]),
    .link_xp_rx_valid(rx_valid[XP]),
    .link_xp_rx_flit(rx_flit[XP]),
    .link_xp_tx_valid(tx_valid[XP]),
    .link_xp_tx_flit(tx_flit[XP]),
    .link_ym_rx_valid(rx_valid[YM]),
    .link_ym_rx_flit(rx_flit[YM]),
    .link_ym_tx_valid(tx_valid[YM]),
    .link_ym_tx_flit(tx_flit[YM]),
    .link_yp_rx_valid(rx_valid[YP]),
    .link_yp_rx_flit(rx_flit[YP]),
    .link_yp_tx_valid(tx_valid[YP]),
    .link_yp_tx_flit(tx_flit[YP]),
    .inject_valid(inject_valid),
    .inject_port(inject_port),
    .inject_flit(inject_flit),
    .eject_valid(eject_valid),
    .eject_flit(eject_flit),
    .sched_count(sched_count),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  int seed;
  int workload_cycles;
  longint cycle_limit;

  hop_retimer_model model;

  // clk side state
  longint cycle;
  logic [31:0] count_base;
  flit_t stim_rx [longint];
  flit_t stim_inject [longint];
  int stim_inject_port [longint];
  longint eject_origin [longint];
  longint table_gap [LINKS];
  longint ledger_gap;
  bit model_live;
  bit checks_on;
  bit junk_in_reset;
  longint junk_until;
  bit junk_when_idle;
  bit hold_known [OUTPUTS];
  flit_t hold_flit [OUTPUTS];

  // core reset control
  int core_reset_request;
  int core_reset_left;
  bit core_reset_active;
  longint reset_cycle;
  int core_reset_total;
  int core_reset_mgmt_edges;
  bit ack_at_core_reset;
  int eject_cut;
  logic test_mode_next;
  bit ack_cut;
  bit held_when_cut;
  event core_released;

  // management side state
  int mgmt_reset_request;
  int mgmt_reset_left;
  bit mgmt_reset_active;
  int mgmt_reset_edges;
  int mgmt_settle;
  bit mgmt_abort;
  event mgmt_released;
  logic previous_ack;
  logic request_seen;
  logic [31:0] previous_rdata;
  int ack_resets;
  bit ack_in_reset;
  bit access_now;
  longint access_cycles_last;
  longint ack_cycle;
  int ack_edges;
  longint access_cycles_max;
  int accesses;

  // results
  int errors;
  string first_error;
  bit finished;
  longint matched_flits;
  longint window_start;
  longint window_end;
  longint rx_window [LINKS];
  longint tx_window [OUTPUTS];
  int min_latency;
  int inject_latency;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    clk_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    #(1.234);
    forever begin
      mgmt_clk = 1'b1;
      #(2.5);
      mgmt_clk = 1'b0;
      #(2.5);
    end
  end

  // failure handling
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    if (errors < 40) $display("MISMATCH cycle %0d (%s): %s", cycle, test_name, message);
    if (errors == 0) first_error = $sformatf("cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 400) finish_run();
  endfunction

  function automatic string flit_text(flit_t f);
    return $sformatf("stream 0x%03h inj 0x%08h slack %0d rsvd 0x%02h pay[31:0] 0x%08h",
                     f[9:0], f[41:10], f[57:42], f[63:58], f[95:64]);
  endfunction

  function automatic string flit_diff(flit_t seen, flit_t expected);
    string text;
    int shown;
    text = $sformatf("seen {%s} expected {%s}", flit_text(seen), flit_text(expected));
    shown = 0;
    for (int k = 0; k < 34; k++) begin
      if (seen[k * 32 +: 32] !== expected[k * 32 +: 32] && shown < 4) begin
        text = {text, $sformatf(" bits[%0d+:32] 0x%08h/0x%08h", k * 32, seen[k * 32 +: 32], expected[k * 32 +: 32])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic string ack_text(bit earlier, bit during);
    if (earlier) return "before the reset";
    if (during) return "during the reset";
    return "after the reset";
  endfunction

  function automatic string cut_text(bit cut, bit held);
    if (!cut) return "reg_ack not cut by the reset";
    if (held) return "reg_ack cut with reg_req high";
    return "reg_ack cut after reg_req fell";
  endfunction

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic flit_t random_flit();
    flit_t f;
    for (int k = 0; k < 34; k++) f[k * 32 +: 32] = $urandom;
    return f;
  endfunction

  function automatic logic [15:0] random_slack();
    if ($urandom_range(0, 15) == 0) return 16'hFFFF - 16'($urandom_range(0, 70));
    return 16'($urandom);
  endfunction

  // outputs by code
  function automatic logic seen_valid(int o);
    return (o == EJECT) ? eject_valid : tx_valid[o];
  endfunction

  function automatic flit_t seen_flit(int o);
    return (o == EJECT) ? eject_flit : tx_flit[o];
  endfunction

  function automatic void note_match(int o, flit_record item);
    matched_flits++;
    if (cycle >= window_start && cycle < window_end) tx_window[o]++;
    if (item.source < 4 && item.wait_cycles == 0) begin
      if (min_latency < 0 || int'(cycle - item.rx_cycle) < min_latency) min_latency = int'(cycle - item.rx_cycle);
    end
    if (item.source == 4) begin
      if (inject_latency < 0 || int'(cycle - item.rx_cycle) < inject_latency) inject_latency = int'(cycle - item.rx_cycle);
    end
  endfunction

  // compare every output in every cycle
  // eject_valid falls at the third edge after rst_n falls and tx_valid at the fourth (the first and
  // second in test mode), so the model drops its flits in flight after the eject edge, and the flit
  // pins hold throughout
  function automatic void check_outputs();
    longint since;
    bit expect_valid;
    logic valid;
    flit_t flit;
    flit_record item;

    model.resolve(cycle);
    if (ledger_gap == cycle) model.ledger_complete();
    since = cycle - reset_cycle;
    if (!checks_on && since >= 4) checks_on = 1;

    for (int o = 0; o < OUTPUTS; o++) begin
      valid = seen_valid(o);
      flit = seen_flit(o);
      item = model.out_record[o];
      expect_valid = model.out_valid[o];
      if (since >= ((o == EJECT) ? eject_cut : eject_cut + 1) && since <= eject_cut) expect_valid = 0;
      if (!checks_on) continue;
      if (expect_valid) begin
        if (valid !== 1'b1) begin
          fail($sformatf("%s: flit due (from link %0d way %0d, arrived %0d, wait %0d) but valid is %b: %s",
                         code_name(o), item.source, item.way, item.rx_cycle, item.wait_cycles, valid,
                         flit_text(item.expected)));
        end else if (flit !== item.expected) begin
          fail($sformatf("%s: wrong flit (from link %0d way %0d, arrived %0d, wait %0d): %s", code_name(o),
                         item.source, item.way, item.rx_cycle, item.wait_cycles, flit_diff(flit, item.expected)));
        end else begin
          note_match(o, item);
        end
      end else begin
        if (valid !== 1'b0) fail($sformatf("%s: valid is %b with no flit due: %s", code_name(o), valid, flit_text(flit)));
        else if (hold_known[o] && flit !== hold_flit[o]) begin
          fail($sformatf("%s: flit changed while valid is low: %s", code_name(o), flit_diff(flit, hold_flit[o])));
          hold_flit[o] = flit;
        end
      end
      if (valid === 1'b1) begin
        hold_flit[o] = flit;
        hold_known[o] = 1;
      end
    end

    if (checks_on && scan_out !== 40'd0) fail($sformatf("scan_out is 0x%010h in mode func", scan_out));

    if (since == eject_cut) model.core_reset();
  endfunction

  // keys are collected first, because deleting inside foreach skips entries in this simulator
  function automatic void drop_stimulus(longint first);
    longint keys [$];
    foreach (stim_rx[key]) if (key >= first * 4) keys.push_back(key);
    foreach (keys[k]) stim_rx.delete(keys[k]);
    keys.delete();
    foreach (stim_inject[key]) if (key >= first) keys.push_back(key);
    foreach (keys[k]) begin
      stim_inject.delete(keys[k]);
      stim_inject_port.delete(keys[k]);
    end
  endfunction

  function automatic void core_reset_step();
    if (core_reset_request > 0 && !core_reset_active) begin
      rst_n <= 1'b0;
      core_reset_active = 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      reset_cycle = cycle;
      model_live = 0;
      core_reset_total++;
      core_reset_mgmt_edges = 0;
      ack_at_core_reset = (reg_ack === 1'b1);
      eject_cut = (test_mode === 1'b1) ? 1 : 3;
      ack_cut = 0;
      held_when_cut = 0;
      $display("INFO cycle %0d: core reset asserted for %0d cycles", cycle, core_reset_left);
    end else if (core_reset_active) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        rst_n <= 1'b1;
        core_reset_active = 0;
        if (test_mode !== 1'b1 && junk_until < cycle + 2) junk_until = cycle + 2;
        $display("INFO cycle %0d: core reset released", cycle);
        // traffic scheduled across the reset ends with it
        drop_stimulus(cycle);
        ->core_released;
      end
    end
  endfunction

  // the inputs of cycle n change just after the rising edge that ends cycle n - 1, as from a
  // register upstream, so that a register on the wrong clock edge takes a flit early
  task automatic drive_inputs(input longint n);
    longint key;
    flit_t flit;
    int fate;
    bit junk_now;
    // the first two flits after rst_n rises still meet the synchronized reset
    junk_now = junk_in_reset && (core_reset_active || n < junk_until);
    sched_count <= count_base + 32'(n);
    for (int c = 0; c < LINKS; c++) begin
      key = n * 4 + c;
      if (stim_rx.exists(key)) begin
        flit = stim_rx[key];
        stim_rx.delete(key);
        rx_valid[c] <= 1'b1;
        rx_flit[c] <= flit;
        if (model_live) begin
          fate = model.receive(c, n, count_base + 32'(n), flit);
          if (fate == PLACED && n >= window_start && n < window_end) rx_window[c]++;
        end
      end else if (junk_now) begin
        rx_valid[c] <= 1'b1;
        rx_flit[c] <= random_flit();
      end else begin
        rx_valid[c] <= 1'b0;
        if (junk_when_idle) rx_flit[c] <= random_flit();
      end
      if (table_gap[c] == n) model.table_complete(c);
    end
    if (stim_inject.exists(n)) begin
      inject_valid <= 1'b1;
      inject_port <= 2'(stim_inject_port[n]);
      inject_flit <= stim_inject[n];
      if (model_live) model.inject(n, stim_inject_port[n], stim_inject[n]);
      stim_inject.delete(n);
      stim_inject_port.delete(n);
    end else if (junk_now) begin
      inject_valid <= 1'b1;
      inject_port <= 2'($urandom);
      inject_flit <= random_flit();
    end else begin
      inject_valid <= 1'b0;
      inject_port <= 2'($urandom);
      if (junk_when_idle) inject_flit <= random_flit();
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    core_reset_step();
    check_outputs();
    test_mode <= test_mode_next;
  end

  always @(posedge clk) drive_inputs(cycle + 1);

  // management reset control and handshake monitor
  function automatic void mgmt_reset_step();
    if (mgmt_reset_request > 0 && !mgmt_reset_active) begin
      mgmt_rst_n <= 1'b0;
      mgmt_reset_active = 1;
      mgmt_reset_left = mgmt_reset_request;
      mgmt_reset_request = 0;
      mgmt_reset_edges = 0;
      mgmt_abort = 1;
      $display("INFO cycle %0d: management reset asserted for %0d cycles", cycle, mgmt_reset_left);
    end else if (mgmt_reset_active) begin
      mgmt_reset_left--;
      if (mgmt_reset_left <= 0) begin
        mgmt_rst_n <= 1'b1;
        mgmt_reset_active = 0;
        mgmt_abort = 0;
        mgmt_settle = 2;
        ->mgmt_released;
      end
    end
  endfunction

  function automatic void monitor_port();
    bit quiet;
    bit exempt;
    if (mgmt_reset_active) mgmt_reset_edges++;
    quiet = (mgmt_reset_active && mgmt_reset_edges >= 4) || (core_reset_active && core_reset_mgmt_edges >= 4);
    if (core_reset_active && ack_at_core_reset && reg_ack === 1'b0) begin
      $display("INFO cycle %0d: reg_ack fell at mgmt_clk edge %0d of the core reset", cycle, core_reset_mgmt_edges);
      ack_at_core_reset = 0;
    end

    // a cut access is repeated only if the edge that drops reg_ack still samples reg_req high
    if (core_reset_active && previous_ack === 1'b1 && reg_ack === 1'b0) begin
      ack_cut = 1;
      held_when_cut = (request_seen === 1'b1);
    end
    exempt = mgmt_reset_active || mgmt_settle > 0 || core_reset_active || cycle < 8;
    if (mgmt_settle > 0) mgmt_settle--;
    if (quiet && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b while a reset is asserted", reg_ack));
    if (!exempt) begin
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && request_seen !== 1'b1) fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && request_seen === 1'b1) fail("reg_ack fell while reg_req is high");
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high", previous_rdata, reg_rdata));
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  endfunction

  // register port master
  // The master's tasks only set these variables, and a plain always block drives the pins from them at the
  // rising edge. The simulator does not re-evaluate the design's input logic after a nonblocking write from
  // a class task, so pins driven that way were seen one edge late.
  always @(posedge mgmt_clk) begin
    reg_req <= master_req;
    reg_write <= master_write;
    reg_addr <= master_addr;
    reg_wdata <= master_wdata;
  end

  // the request as the block sampled it
  always @(posedge mgmt_clk) begin
    request_seen = reg_req;
    if (core_reset_active) core_reset_mgmt_edges++;
  end

  always @(negedge mgmt_clk) begin
    mgmt_reset_step();
    monitor_port();
  end

  function automatic int stream_of(int link, int code);
    return ((link * 5 + code) * 53 + 7) % 1024;
  endfunction

  function automatic int offset_of(int link, int code);
    return (32'h81_0000 + (link * 5 + code) * 32'h1_2345) % 32'h100_0000;
  endfunction

  function automatic flit_t flit_for(int link, longint n, int stream, logic [31:0] wait_value, logic [15:0] slack);
    logic [31:0] entry;
    flit_t flit;
    entry = model.table_memory[link][stream];
    flit = random_flit();
    flit[9:0] = 10'(stream);
    flit[41:10] = count_base + 32'(n) + 32'(HOP_LATENCY) + wait_value - {8'd0, entry[23:0]};
    flit[57:42] = slack;
    return flit;
  endfunction

  function automatic void send_flit(int link, longint n, flit_t flit);
    longint key;
    logic [31:0] entry;
    int wait_value;
    key = n * 4 + link;
    if (n <= cycle) fail($sformatf("bench: flit for link %0d scheduled in the past (%0d)", link, n));
    if (stim_rx.exists(key)) fail($sformatf("bench: two flits for link %0d in cycle %0d", link, n));
    stim_rx[key] = flit;
    entry = model.table_memory[link][flit[9:0]];
    wait_value = model.wait_of(link, flit, count_base + 32'(n));
    if (entry[27] && entry[26:24] == 3'd4 && wait_value >= 0 && wait_value <= HORIZON)
      eject_origin[n + HOP_LATENCY + wait_value] = key;
  endfunction

  function automatic void send(int link, longint n, int stream, logic [31:0] wait_value, logic [15:0] slack);
    send_flit(link, n, flit_for(link, n, stream, wait_value, slack));
  endfunction

  function automatic void send_route(int link, longint n, int code, int wait_value);
    send(link, n, stream_of(link, code), 32'(wait_value), random_slack());
  endfunction

  function automatic void send_inject(longint n, int port);
    if (n <= cycle) fail("bench: inject flit scheduled in the past");
    if (stim_inject.exists(n)) fail($sformatf("bench: two inject flits in cycle %0d", n));
    stim_inject[n] = random_flit();
    stim_inject_port[n] = port;
  endfunction

  function automatic void unsend(int link, longint n);
    if (stim_rx.exists(n * 4 + link)) stim_rx.delete(n * 4 + link);
  endfunction

  // the table access of a link waits for a cycle with no lookup
  function automatic void make_rx_gap(int link, longint gap);
    unsend(link, gap);
    table_gap[link] = gap;
  endfunction

  // a ledger command waits for a cycle with no eject
  function automatic void make_eject_gap(longint gap);
    if (eject_origin.exists(gap)) begin
      if (stim_rx.exists(eject_origin[gap])) stim_rx.delete(eject_origin[gap]);
    end
    ledger_gap = gap;
  endfunction

  // two or more flits for one output in one cycle
  function automatic int filler_for(int link, int used [$]);
    bit taken;
    for (int code = 0; code < OUTPUTS; code++) begin
      taken = 0;
      foreach (used[k]) if (used[k] == code) taken = 1;
      if (route_allowed(link, code) && !taken) return code;
    end
    return -1;
  endfunction

  // SEC-DED outcomes through ERR_INJECT
  function automatic logic [31:0] error_value(int bit_a, bit enable_a, int bit_b, bit enable_b);
    return {8'd0, enable_b, 11'(bit_b), enable_a, 11'(bit_a)};
  endfunction

  // traffic on every link at fixed waits, and inject to Y-
  function automatic void steady_traffic(longint start, int length);
    for (longint n = start; n < start + length; n++) begin
      send_route(XM, n, XP, int'(n % 47));
      send_route(XP, n, XM, 7);
      send_route(YM, n, YP, 33);
      send_route(YP, n, EJECT, 20);
      send_inject(n, YM);
    end
  endfunction

  function automatic void stop_traffic();
    drop_stimulus(cycle + 2);
  endfunction

  // the simulator inlines a module task at every call, so transfers and runs are class methods
  class sequences;

    // register port master
    task reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed);
      int waited;
      longint start;
      completed = 0;
      rdata = '0;
      if (!access_now) @(negedge mgmt_clk);
      access_now = 0;
      while (mgmt_abort) @(negedge mgmt_clk);
      master_addr = addr;
      master_write = write;
      master_wdata = wdata;
      master_req = 1'b1;
      start = cycle;
      waited = 0;
      forever begin
        @(negedge mgmt_clk);
        if (mgmt_abort) begin
          master_req = 1'b0;
          return;
        end
        if (reg_ack === 1'b1) break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no reg_ack for the %s of 0x%04h", access_kind(write), addr));
          finish_run();
        end
      end
      rdata = reg_rdata;
      ack_edges = waited - 1;
      ack_resets = core_reset_total;
      ack_in_reset = core_reset_active;
      ack_cycle = cycle;
      master_req = 1'b0;
      waited = 0;
      forever begin
        @(negedge mgmt_clk);
        if (mgmt_abort) break;
        if (reg_ack === 1'b0) break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("reg_ack stays high after the %s of 0x%04h", access_kind(write), addr));
          finish_run();
        end
      end
      completed = 1;
      accesses++;
      access_cycles_last = cycle - start;
      if (access_cycles_last > access_cycles_max) access_cycles_max = access_cycles_last;
    endtask

    // a core reset that starts during a write undoes it, unless the request was still open when the block came out
    task reg_write_op(input logic [15:0] addr, input logic [31:0] data, output bit applied);
      logic [31:0] unused;
      bit completed;
      int resets;
      resets = core_reset_total;
      reg_access(1'b1, addr, data, unused, completed);
      applied = 0;
      if (!completed) return;
      if (core_reset_total != ack_resets) return;
      if (ack_resets != resets && ack_in_reset) return;
      model.write(addr, data);
      applied = 1;
    endtask

    task reg_wr(input logic [15:0] addr, input logic [31:0] data);
      bit applied;
      reg_write_op(addr, data, applied);
    endtask

    task reg_rd(input logic [15:0] addr, output logic [31:0] data);
      bit completed;
      reg_access(1'b0, addr, '0, data, completed);
      if (!completed) fail($sformatf("read of 0x%04h aborted", addr));
    endtask

    task reg_check(input logic [15:0] addr);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      reg_rd(addr, value);
      expected = model.read_expect(addr);
      mask = model.read_mask(addr);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected, mask));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] value;
      reg_rd(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected, mask));
    endtask

    // an access to an idle port, acknowledged at the third mgmt_clk edge after the one that samples
    // reg_req for a top register and at the fourth for a partition register, and for a write the old
    // value of a top register or zero for a partition register
    task timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      bit completed;
      int link;
      int offset;
      int edges;
      edges = model.is_port_addr(addr, link, offset) ? 4 : 3;
      expected = model.read_expect(addr);
      mask = model.read_mask(addr);
      if (write && model.is_port_addr(addr, link, offset)) begin
        expected = '0;
        mask = '1;
      end
      repeat (4) @(negedge mgmt_clk);
      access_now = 1;
      reg_access(write, addr, wdata, value, completed);
      if (ack_edges != edges)
        fail($sformatf("%s of 0x%04h acknowledged %0d mgmt_clk edges after reg_req was sampled, expected %0d",
                       access_kind(write), addr, ack_edges, edges));
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s of 0x%04h gives reg_rdata 0x%08h, expected 0x%08h", access_kind(write), addr, value,
                       expected));
      if (write) model.write(addr, wdata);
    endtask

    task poll_table(input int link);
      logic [31:0] value;
      for (int k = 0; k < 60; k++) begin
        reg_rd(part_addr(link, TABLE_CMD), value);
        if (value[31] === 1'b0) begin
          model.table_complete(link);
          if (value !== model.read_expect(part_addr(link, TABLE_CMD)))
            fail($sformatf("TABLE_CMD of link %0d reads 0x%08h, expected 0x%08h", link, value,
                           model.read_expect(part_addr(link, TABLE_CMD))));
          return;
        end
      end
      fail($sformatf("table access of link %0d never completed", link));
    endtask

    task poll_ledger();
      logic [31:0] value;
      for (int k = 0; k < 60; k++) begin
        reg_rd(LEDGER_CMD_ADDR, value);
        if (value[31] === 1'b0) begin
          model.ledger_complete();
          if (value !== model.read_expect(LEDGER_CMD_ADDR))
            fail($sformatf("LEDGER_CMD reads 0x%08h, expected 0x%08h", value, model.read_expect(LEDGER_CMD_ADDR)));
          return;
        end
      end
      fail("ledger command never completed");
    endtask

    task expect_busy(input logic [15:0] addr, input string what);
      logic [31:0] value;
      reg_rd(addr, value);
      if (value[31] !== 1'b1) fail($sformatf("%s: BUSY is clear while the access must wait (0x%08h)", what, value));
      if ((value & 32'h7FFF_FFFF) !== (model.read_expect(addr) & 32'h7FFF_FFFF))
        fail($sformatf("%s: command reads 0x%08h, expected 0x%08h", what, value, model.read_expect(addr)));
    endtask

    task program_entry(input int link, input int stream, input logic [31:0] entry);
      reg_wr(part_addr(link, TABLE_DATA), entry);
      reg_wr(part_addr(link, TABLE_CMD), {15'd0, 1'b1, 6'd0, 10'(stream)});
      poll_table(link);
    endtask

    task table_read_check(input int link, input int stream);
      reg_wr(part_addr(link, TABLE_CMD), {15'd0, 1'b0, 6'd0, 10'(stream)});
      poll_table(link);
      reg_check(part_addr(link, TABLE_DATA));
    endtask

    task ledger_command(input int op, input int stream);
      reg_wr(LEDGER_CMD_ADDR, {18'd0, 2'(op), 2'd0, 10'(stream)});
    endtask

    task ledger_read_check(input int stream);
      ledger_command(1, stream);
      poll_ledger();
      reg_check(LEDGER_LO_ADDR);
      reg_check(LEDGER_HI_ADDR);
    endtask

    task ledger_write(input int stream, input logic [63:0] value);
      reg_wr(LEDGER_LO_ADDR, value[31:0]);
      reg_wr(LEDGER_HI_ADDR, value[63:32]);
      ledger_command(3, stream);
      poll_ledger();
    endtask

    task check_counters();
      for (int c = 0; c < LINKS; c++) begin
        for (int offset = RX_FLITS; offset <= UNCORRECTABLE_FLITS; offset++) reg_check(part_addr(c, offset));
      end
      for (int a = 16'h0010; a <= 16'h0018; a++) reg_check(16'(a));
    endtask

    task check_port_counters(input int link);
      for (int offset = RX_FLITS; offset <= UNCORRECTABLE_FLITS; offset++) reg_check(part_addr(link, offset));
    endtask

    // stimulus
    task sync_clk();
      @(posedge clk);
    endtask

    task wait_cycles(input int n);
      repeat (n) @(posedge clk);
    endtask

    task program_route(input int link, input int code);
      program_entry(link, stream_of(link, code), table_entry(offset_of(link, code), code, 1, 4'((link * 3 + code) % 16)));
    endtask

    task drain();
      int idle;
      idle = 0;
      while (idle < 4) begin
        @(posedge clk);
        if (stim_rx.num() == 0 && stim_inject.num() == 0 && model.pending_count() == 0) idle++;
        else idle = 0;
      end
    endtask

    task request_core_reset(input int length);
      @(posedge clk);
      core_reset_request = length;
      @(posedge clk);
      while (core_reset_request != 0) @(posedge clk);
    endtask

    task wait_ready();
      logic [31:0] status;
      while (core_reset_active) @(posedge clk);
      reg_rd(STATUS_ADDR, status);
      if (status !== 32'h0000_0001) fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000001", status));
      sync_clk();
      model_live = 1;
    endtask

    // runs
    // sustained traffic on every link and the eject and inject ports
    task run_workload();
      int yp_streams [3];
      longint start;
      real rate;
      real least;
      program_route(XM, XP);
      program_route(XP, XM);
      program_route(YM, YP);
      program_route(YP, EJECT);
      yp_streams[0] = stream_of(YP, EJECT);
      yp_streams[1] = 10'h2A7;
      yp_streams[2] = 10'h0D3;
      program_entry(YP, yp_streams[1], table_entry(24'h00_1234, EJECT, 1, 4'h0));
      program_entry(YP, yp_streams[2], table_entry(24'hFF_FFF0, EJECT, 1, 4'hC));

      sync_clk();
      start = cycle + 8;
      window_start = start + 80;
      window_end = window_start + 1024;
      if (workload_cycles < 1110) workload_cycles = 1110;
      for (longint n = start; n < start + workload_cycles; n++) begin
        send_route(XM, n, XP, 0);
        send_route(XP, n, XM, 7);
        send_route(YM, n, YP, 33);
        send(YP, n, yp_streams[$urandom_range(0, 2)], 61, random_slack());
        send_inject(n, YM);
      end
      drain();

      least = -1.0;
      for (int c = 0; c < LINKS; c++) begin
        $display("INFO workload: link %s received %0d and sent %0d flits in %0d cycles", code_name(c), rx_window[c],
                 tx_window[c], window_end - window_start);
        rate = $itor(rx_window[c]) * 1024.0 / ($itor(window_end - window_start) * period_ns);
        if (least < 0.0 || rate < least) least = rate;
        rate = $itor(tx_window[c]) * 1024.0 / ($itor(window_end - window_start) * period_ns);
        if (least < 0.0 || rate < least) least = rate;
      end
      $display("INFO workload: eject sent %0d flits in the window", tx_window[EJECT]);
      $display("FIGURE link_payload_gbps %0.1f", least);
      if (min_latency < 0) fail("no zero-wait flit left a link");
      else $display("FIGURE hop_latency_cycles %0d", min_latency);
      $display("FIGURE traffic_start_ns %0.1f", $itor(window_start) * period_ns);
      $display("FIGURE traffic_end_ns %0.1f", $itor(window_end) * period_ns);

      check_counters();
      foreach (yp_streams[k]) ledger_read_check(yp_streams[k]);
    endtask

    // every drop cause, the horizon and the way choice
    task run_drops();
      int s_invalid_legal;
      int s_invalid_route;
      int s_route_a;
      int s_route_b;
      int s_unwritten;
      int late_waits [13];
      int early_waits [15];
      int links [3];
      int outs [3];
      longint t;
      longint tl;
      longint b0;
      longint c0;
      longint d0;

      s_invalid_legal = 10'h3F1;
      s_invalid_route = 10'h2E2;
      s_route_a = 10'h1B5;
      s_route_b = 10'h0C6;
      s_unwritten = 10'h155;
      late_waits = '{-1, -2, -63, -64, -65, -128, -129, -246, -1000, 32'h8000_0000, 32'h8000_0001, 32'hFFFF_0000,
                    32'hFF06_B065};
      early_waits = '{62, 63, 64, 65, 127, 128, 129, 255, 256, 266, 317, 1000, 32'h0000_FFFF, 32'h0100_0000,
                      32'h7FFF_FFFF};
      junk_when_idle = 1;

      program_route(XM, XP);
      program_route(XM, EJECT);
      program_entry(XM, s_invalid_legal, table_entry(24'h00_0100, XP, 0, 4'h0));
      program_entry(XM, s_invalid_route, table_entry(24'h00_0100, 6, 0, 4'hF));
      program_entry(XM, s_route_a, table_entry(24'h00_0200, XM, 1, 4'h0));
      program_entry(XM, s_route_b, table_entry(24'h00_0300, 5, 1, 4'h0));
      program_route(XP, XM);
      program_entry(XP, s_route_a, table_entry(24'h00_0210, XP, 1, 4'h0));
      program_entry(XP, s_route_b, table_entry(24'h00_0310, 6, 1, 4'h0));
      program_route(YP, YM);
      program_entry(YP, s_route_a, table_entry(24'h00_0220, YP, 1, 4'h0));
      program_entry(YP, s_route_b, table_entry(24'h00_0320, 7, 1, 4'h0));
      program_route(YM, YP);
      program_entry(YM, s_route_a, table_entry(24'h00_0230, YM, 1, 4'h0));

      sync_clk();
      t = cycle + 10;

      // late and early, with waits whose low bits look legal
      foreach (late_waits[k]) send(XM, t++, stream_of(XM, XP), late_waits[k], random_slack());
      foreach (early_waits[k]) send(XM, t++, stream_of(XM, (k % 3 == 0) ? EJECT : XP), early_waits[k], random_slack());

      // entry and route checks, in the order of the causes
      send(XM, t++, s_unwritten, 5, random_slack());
      send(XM, t++, s_invalid_legal, 5, random_slack());
      send(XM, t++, s_invalid_legal, 200, random_slack());
      send(XM, t++, s_invalid_route, -3, random_slack());
      send(XM, t++, s_route_a, 5, random_slack());
      send(XM, t++, s_route_a, -5, random_slack());
      send(XM, t++, s_route_b, 100, random_slack());
      send(XM, t++, s_route_b, 20, random_slack());

      links = '{XP, YP, YM};
      outs = '{XM, YM, YP};
      foreach (links[k]) begin
        tl = cycle + 10;
        send(links[k], tl++, stream_of(links[k], outs[k]), -1, random_slack());
        send(links[k], tl++, stream_of(links[k], outs[k]), 62, random_slack());
        send(links[k], tl++, stream_of(links[k], outs[k]), 266, random_slack());
        send(links[k], tl++, stream_of(links[k], outs[k]), -246, random_slack());
        send(links[k], tl++, s_route_a, 4, random_slack());
        if (links[k] != YM) send(links[k], tl++, s_route_b, 4, random_slack());
        send(links[k], tl++, s_unwritten, 4, random_slack());
        send(links[k], tl++, stream_of(links[k], outs[k]), 61, random_slack());
        send(links[k], tl++, stream_of(links[k], outs[k]), 0, random_slack());
      end

      // accepted waits at both ends of the range
      b0 = t + 100;
      send(XM, b0, stream_of(XM, XP), 61, 16'hFFFF);
      send(XM, b0 + 1, stream_of(XM, XP), 0, random_slack());
      send(XM, b0 + 2, stream_of(XM, XP), 1, 16'hFFC3);
      send(XM, b0 + 3, stream_of(XM, XP), 31, random_slack());
      send(XM, b0 + 4, stream_of(XM, XP), 60, random_slack());

      // one slot filled with zero, one and two flits
      c0 = b0 + 100;
      send(XM, c0, stream_of(XM, XP), 30, random_slack());
      send(XM, c0 + 1, stream_of(XM, XP), 29, random_slack());
      send(XM, c0 + 2, stream_of(XM, EJECT), 28, random_slack());
      send(XM, c0 + 3, stream_of(XM, XP), 27, random_slack());
      send(XM, c0 + 4, stream_of(XM, EJECT), 26, random_slack());
      send(XM, c0 + 5, stream_of(XM, EJECT), 30, random_slack());
      send(XM, c0 + 6, stream_of(XM, XP), 29, random_slack());
      send(XM, c0 + 7, stream_of(XM, XP), 30, random_slack());
      send(XP, c0, stream_of(XP, XM), 30, random_slack());
      send(XP, c0 + 1, stream_of(XP, XM), 29, random_slack());

      // w = 61 lands on the slot read one edge earlier, and w = 62 on the slot being read
      d0 = c0 + 100;
      send(XM, d0, stream_of(XM, XP), 40, random_slack());
      send(XM, d0 + 1, stream_of(XM, EJECT), 39, random_slack());
      send(XM, d0 + 2, stream_of(XM, XP), 40, random_slack());
      send(XM, d0 + 3, stream_of(XM, EJECT), 41, random_slack());
      send(XM, d0 + 4, stream_of(XM, XP), 40, random_slack());
      send(XM, d0 + 43, stream_of(XM, XP), 61, random_slack());
      send(XM, d0 + 44, stream_of(XM, XP), 62, random_slack());
      send(XM, d0 + 45, stream_of(XM, EJECT), 59, random_slack());
      send(XM, d0 + 46, stream_of(XM, EJECT), 62, random_slack());
      send(XM, d0 + 47, stream_of(XM, XP), 61, random_slack());

      drain();
      check_counters();
      if (model.fate_count[DROP_FULL] < 4 || model.fate_count[DROP_LATE] < 18 || model.fate_count[DROP_EARLY] < 20 ||
        model.fate_count[DROP_ROUTE] < 8 || model.fate_count[DROP_INVALID] < 6)
        fail("bench: the drop cases did not reach every cause");
    endtask

    task conflict_event(input longint departure, input int out, input int ranks [$]);
      int position_link [4];
      int used [$];
      int link;
      int filler;
      position_link = '{XM, XP, YM, YP};
      used.push_back(out);
      foreach (ranks[k]) begin
        if (ranks[k] == 8) begin
          stim_inject[departure - INJECT_LATENCY] = random_flit();
          stim_inject_port[departure - INJECT_LATENCY] = out;
          continue;
        end
        link = position_link[ranks[k] / 2];
        if (ranks[k] % 2 == 1) begin
          filler = filler_for(link, used);
          if (filler < 0) begin
            fail("bench: no filler output for a way 1 source");
            continue;
          end
          used.push_back(filler);
          send(link, departure - 52, stream_of(link, filler), 40, random_slack());
          send(link, departure - 51, stream_of(link, out), 39, random_slack());
        end else begin
          send(link, departure - 52, stream_of(link, out), 40, random_slack());
        end
      end
    endtask

    task run_conflicts();
      int position_link [4];
      int sources [$];
      int ranks [$];
      int expected_events;
      longint departure;
      position_link = '{XM, XP, YM, YP};
      for (int link = 0; link < LINKS; link++) begin
        for (int code = 0; code < OUTPUTS; code++) begin
          if (route_allowed(link, code)) program_route(link, code);
        end
      end

      sync_clk();
      departure = cycle + 70;
      expected_events = 0;
      for (int out = 0; out < OUTPUTS; out++) begin
        sources.delete();
        for (int rank = 0; rank < 8; rank++) begin
          if (route_allowed(position_link[rank / 2], out)) sources.push_back(rank);
        end
        if (out != EJECT) sources.push_back(8);
        for (int i = 0; i < sources.size(); i++) begin
          for (int j = i + 1; j < sources.size(); j++) begin
            if (sources[j] < 8 && sources[i] / 2 == sources[j] / 2) continue;
            ranks.delete();
            ranks.push_back(sources[i]);
            ranks.push_back(sources[j]);
            conflict_event(departure, out, ranks);
            departure += 2;
            expected_events++;
          end
        end
      end

      // three and four sources at once
      ranks = '{0, 3, 4};
      conflict_event(departure, YP, ranks);
      departure += 2;
      ranks = '{1, 2, 5, 8};
      conflict_event(departure, YP, ranks);
      departure += 2;
      ranks = '{1, 3, 6, 8};
      conflict_event(departure, YM, ranks);
      departure += 2;
      ranks = '{0, 2, 4, 6};
      conflict_event(departure, EJECT, ranks);
      departure += 2;
      ranks = '{1, 3, 5, 7};
      conflict_event(departure, EJECT, ranks);
      departure += 2;
      ranks = '{3, 7};
      conflict_event(departure, EJECT, ranks);
      departure += 2;

      drain();
      $display("INFO conflicts: %0d pairs of sources and 6 larger groups", expected_events);
      if (model.conflict_events != expected_events + 2 + 3 + 3 + 3 + 3 + 1)
        fail($sformatf("bench: %0d conflicts in the model, planned %0d", model.conflict_events, expected_events + 15));
      check_counters();
    endtask

    task run_errors();
      int sweep_link [5];
      int sweep_code [5];
      int bit_a;
      int bit_b;
      int case_link [$];
      int case_code [$];
      logic [31:0] case_value [$];
      int case_wait [$];
      longint t;
      longint departure;

      program_route(XM, XP);
      program_route(XM, EJECT);
      program_route(XM, YP);
      program_route(XP, XM);
      program_route(XP, YP);
      program_route(YM, YP);
      program_route(YP, EJECT);
      program_route(YP, YM);

      sweep_link = '{XM, XP, XM, YP, YM};
      sweep_code = '{XP, XM, EJECT, YM, YP};
      for (int c = 0; c < LINKS; c++) program_entry(c, 10'h3F0 + c, table_entry(24'h00_0040, 5 + c % 3, 1, 4'h0));
      case_link = '{XM, XM, XM, XM, XM, XM, XP, XP, XP, YM, YP, YP, YP, YM, XM, XM, XM, XP, XM, YP};
      case_code = '{XP, XP, XP, XP, EJECT, EJECT, XM, XM, XM, YP, EJECT, EJECT, YM, YP, XP, XP, XP, YP, EJECT, EJECT};
      case_value = '{error_value(5, 1, 0, 0), error_value(67, 1, 0, 0), error_value(1215, 1, 0, 0),
                     error_value(1223, 1, 0, 0), error_value(1224, 1, 0, 0), error_value(1229, 1, 0, 0),
                     error_value(1230, 1, 0, 0), error_value(1234, 1, 0, 0), error_value(100, 1, 130, 1),
                     error_value(10, 1, 653, 1), error_value(1225, 1, 1227, 1), error_value(300, 1, 1232, 1),
                     error_value(280, 1, 217, 1), error_value(0, 0, 777, 1), error_value(1235, 1, 0, 0),
                     error_value(2047, 1, 500, 1), error_value(71, 1, 430, 1), error_value(5, 0, 9, 0),
                     error_value(0, 1, 0, 0), error_value(1233, 1, 1100, 1)};
      case_wait = '{20, 0, 61, 7, 20, 61, 3, 0, 15, 33, 61, 12, 2, 40, 9, 18, 27, 5, 0, 44};

      foreach (case_link[k]) begin
        reg_wr(part_addr(case_link[k], ERR_INJECT), case_value[k]);
        if (k % 5 == 0) reg_check(part_addr(case_link[k], ERR_INJECT));
        sync_clk();
        // an armed injection skips a dropped flit
        if (k == 8) send(case_link[k], cycle + 2, stream_of(case_link[k], case_code[k]), -1, random_slack());
        send(case_link[k], cycle + 3, stream_of(case_link[k], case_code[k]), case_wait[k],
             (k % 4 == 1) ? 16'hFFFF : random_slack());
        wait_cycles(6);
      end

      // every codeword bit of every partition's wheel and of every egress, two words a flit, with bits A
      // and B swapped on alternate paths so that each selects every bit
      for (int b = 0; b < 618; b++) begin
        for (int k = 0; k < 5; k++) begin
          if (k % 2 == 0) reg_wr(part_addr(sweep_link[k], ERR_INJECT), error_value(b, 1, b + 618, b < 617));
          else reg_wr(part_addr(sweep_link[k], ERR_INJECT), error_value(b + 618, b < 617, b, 1));
          sync_clk();
          send(sweep_link[k], cycle + 2, stream_of(sweep_link[k], sweep_code[k]), 5, random_slack());
        end
      end

      // two bits in one word, for every word and every egress
      for (int word = 0; word < 18; word++) begin
        for (int k = 0; k < 5; k++) begin
          if (word < 17) bit_a = word * 72 + (word * 7 + k * 13) % 72;
          else bit_a = 1224 + k;
          if (word < 17) bit_b = word * 72 + (word * 7 + k * 13 + 29) % 72;
          else bit_b = 1224 + (k + 5) % 11;
          reg_wr(part_addr(sweep_link[k], ERR_INJECT), error_value(bit_a, 1, bit_b, 1));
          sync_clk();
          send(sweep_link[k], cycle + 2, stream_of(sweep_link[k], sweep_code[k]), 5, random_slack());
        end
      end

      // a flit that loses at the crossbar is not counted as corrected
      reg_wr(part_addr(XP, ERR_INJECT), error_value(40, 1, 0, 0));
      sync_clk();
      departure = cycle + 40;
      send(XP, departure - 22, stream_of(XP, YP), 10, random_slack());
      send(XM, departure - 22, stream_of(XM, YP), 10, random_slack());
      reg_wr(part_addr(XM, ERR_INJECT), error_value(41, 1, 1000, 1));
      sync_clk();
      departure = cycle + 40;
      send(XM, departure - 22, stream_of(XM, YP), 10, random_slack());
      send(XP, departure - 22, stream_of(XP, YP), 10, random_slack());

      // every drop cause and every conflict counter
      sync_clk();
      t = cycle + 3;
      for (int c = 0; c < LINKS; c++) begin
        send(c, t, 10'h3F0 + c, 5, random_slack());
        send(c, t + 1, 10'h155, 5, random_slack());
        send(c, t + 2, stream_of(c, c == YP ? YM : c == YM ? YP : c == XP ? XM : XP), -1, random_slack());
        send(c, t + 3, stream_of(c, c == YP ? YM : c == YM ? YP : c == XP ? XM : XP), 62, random_slack());
        send(c, t + 4, stream_of(c, c == YP ? YM : c == YM ? YP : c == XP ? XM : XP), 20, random_slack());
        send(c, t + 5, stream_of(c, c == YP ? YM : c == YM ? YP : c == XP ? XM : XP), 19, random_slack());
      end
      departure = t + 60;
      send(XM, departure - 17, stream_of(XM, XP), 5, random_slack());
      send_inject(departure - INJECT_LATENCY, XP);
      send(XP, departure - 14, stream_of(XP, XM), 3, random_slack());
      send_inject(departure - INJECT_LATENCY + 1, XM);
      send(YP, departure - 12, stream_of(YP, YM), 3, random_slack());
      send_inject(departure - INJECT_LATENCY + 3, YM);
      send(XM, departure - 22, stream_of(XM, EJECT), 10, random_slack());
      send(YP, departure - 22, stream_of(YP, EJECT), 10, random_slack());
      drain();
      for (int c = 0; c < LINKS; c++) reg_check(part_addr(c, ERR_INJECT));
      check_counters();

      // no counter clears on a write to another register
      for (int c = 0; c < LINKS; c++) begin
        reg_wr(part_addr(c, TABLE_DATA), $urandom);
        reg_wr(part_addr(c, ERR_INJECT), $urandom & 32'h007F_F7FF);
        reg_wr(part_addr(c, 8'h03), $urandom);
        reg_wr(part_addr(c, 8'h12), $urandom);
      end
      reg_wr(LEDGER_LO_ADDR, $urandom);
      reg_wr(LEDGER_HI_ADDR, $urandom);
      reg_wr(16'h0019, $urandom);
      check_counters();
      for (int c = 0; c < LINKS; c++) reg_wr(part_addr(c, RX_FLITS + c), $urandom);
      reg_wr(CONFLICT_ADDR + 2, $urandom);
      check_counters();
      for (int c = 0; c < LINKS; c++) begin
        for (int offset = RX_FLITS; offset <= UNCORRECTABLE_FLITS; offset++) reg_wr(part_addr(c, offset), $urandom);
      end
      for (int a = 16'h0010; a <= 16'h0018; a++) reg_wr(16'(a), $urandom);
      check_counters();
    endtask

    // a ledger command that waits under an eject every cycle, then enters in the one free cycle
    task ledger_under_ejects(input int op, input int stream, input int other, input logic [63:0] value,
                                       input int ahead, input int behind, input bit extra_checks);
      longint t0;
      longint gap;
      longint n;
      if (op == 3) begin
        reg_wr(LEDGER_LO_ADDR, value[31:0]);
        reg_wr(LEDGER_HI_ADDR, value[63:32]);
      end
      sync_clk();
      t0 = cycle + 3;
      for (n = t0; n < t0 + 900; n++) send(XP, n, other, 10, random_slack());
      wait_cycles(30);
      ledger_command(op, stream);
      expect_busy(LEDGER_CMD_ADDR, "ledger command under ejects");
      if (extra_checks) begin
        reg_wr(LEDGER_LO_ADDR, 32'h5555_AAAA);
        reg_wr(LEDGER_HI_ADDR, 32'h1234_5678);
        reg_wr(LEDGER_CMD_ADDR, {18'd0, 2'd2, 2'd0, 10'(stream ^ 1)});
        expect_busy(LEDGER_CMD_ADDR, "ledger command under ejects");
      end
      sync_clk();
      gap = cycle + 40;
      if (ahead > 0) begin
        n = gap - ahead - HOP_LATENCY - 10;
        unsend(XP, n);
        send(XP, n, stream, 10, random_slack());
      end
      if (behind > 0) begin
        n = gap + behind - HOP_LATENCY - 10;
        unsend(XP, n);
        send(XP, n, stream, 10, random_slack());
      end
      make_eject_gap(gap);
      for (n = gap - HOP_LATENCY - 10 + behind + 2; n < t0 + 900; n++) unsend(XP, n);
      poll_ledger();
      if (op == 1) begin
        reg_check(LEDGER_LO_ADDR);
        reg_check(LEDGER_HI_ADDR);
      end
      drain();
      ledger_read_check(stream);
    endtask

    // table and ledger access while traffic holds them off
    task run_access();
      int s_a;
      int s_b;
      longint t0;
      longint gap;
      logic [31:0] entry;

      s_a = stream_of(XM, XP);
      s_b = 10'h377;
      program_route(XM, XP);
      program_route(XP, EJECT);
      program_entry(XP, 10'h0F5, table_entry(24'h00_0777, EJECT, 1, 4'h0));

      // a table write for another stream under a flit every cycle
      sync_clk();
      t0 = cycle + 5;
      for (longint n = t0; n < t0 + 1500; n++) send(XM, n, s_a, 5, random_slack());
      wait_cycles(10);
      reg_wr(part_addr(XM, TABLE_DATA), table_entry(24'h12_3456, EJECT, 1, 4'h5));
      reg_wr(part_addr(XM, TABLE_CMD), {15'd0, 1'b1, 6'd0, 10'(s_b)});
      expect_busy(part_addr(XM, TABLE_CMD), "table write under traffic");
      reg_wr(part_addr(XM, TABLE_DATA), 32'hDEAD_BEEF);
      reg_wr(part_addr(XM, TABLE_CMD), {15'd0, 1'b0, 6'd0, 10'(s_a)});
      reg_check(part_addr(XM, TABLE_DATA));
      expect_busy(part_addr(XM, TABLE_CMD), "table write under traffic");
      sync_clk();
      gap = cycle + 10;
      make_rx_gap(XM, gap);
      poll_table(XM);

      // the new stream's flits use the new entry
      sync_clk();
      for (longint n = cycle + 5; n < cycle + 30; n += 4) begin
        unsend(XM, n);
        send(XM, n, s_b, 12, random_slack());
      end

      // a table read under traffic
      reg_wr(part_addr(XM, TABLE_CMD), {15'd0, 1'b0, 6'd0, 10'(s_a)});
      expect_busy(part_addr(XM, TABLE_CMD), "table read under traffic");
      reg_check(part_addr(XM, TABLE_DATA));
      sync_clk();
      gap = cycle + 10;
      make_rx_gap(XM, gap);
      poll_table(XM);
      reg_check(part_addr(XM, TABLE_DATA));

      // a table write racing the lookups of its own stream
      entry = model.table_memory[XM][s_a];
      entry[26:24] = 3'(YP);
      entry[23:0] = entry[23:0] + 24'd4;
      reg_wr(part_addr(XM, TABLE_DATA), entry);
      reg_wr(part_addr(XM, TABLE_CMD), {15'd0, 1'b1, 6'd0, 10'(s_a)});
      expect_busy(part_addr(XM, TABLE_CMD), "table write racing a lookup");
      sync_clk();
      gap = cycle + 10;
      make_rx_gap(XM, gap);
      for (longint n = gap + 40; n < t0 + 1500; n++) unsend(XM, n);
      poll_table(XM);
      drain();
      check_port_counters(XM);

      // ledger commands under an eject every cycle
      ledger_under_ejects(1, stream_of(XP, EJECT), 10'h0F5, 64'd0, 1, 1, 1);
      ledger_under_ejects(2, stream_of(XP, EJECT), 10'h0F5, 64'd0, 1, 1, 0);
      ledger_under_ejects(3, 10'h0F5, stream_of(XP, EJECT), 64'h0000_0100_0001_0000, 2, 1, 0);
      ledger_read_check(stream_of(XP, EJECT));
      check_counters();
    endtask

    // read-modify-write of the slack ledger
    task run_ledger();
      int s_a;
      int s_b;
      int s_c;
      int s_d;
      longint t0;
      longint n;

      s_a = stream_of(XM, EJECT);
      s_b = 10'h1E9;
      s_c = 10'h36A;
      s_d = 10'h0F5;
      program_route(XM, EJECT);
      program_entry(XM, s_b, table_entry(24'h00_4000, EJECT, 1, 4'h0));
      program_entry(XM, s_c, table_entry(24'hF0_0000, EJECT, 1, 4'h3));
      program_route(XP, EJECT);
      program_entry(XP, s_d, table_entry(24'h00_0777, EJECT, 1, 4'h0));

      // consecutive ejects of one stream
      sync_clk();
      t0 = cycle + 3;
      for (int k = 0; k < 24; k++) send(XM, t0 + k, s_a, 5, random_slack());

      // ejects of one stream spaced 1 to 5 cycles, with another stream between
      n = t0 + 30;
      for (int rep = 0; rep < 2; rep++) begin
        for (int space = 1; space <= 5; space++) begin
          send(XM, n, s_b, 5, random_slack());
          if (rep == 1 && space >= 2) send(XM, n + 1, s_c, 5, random_slack());
          n += space;
        end
      end
      send(XM, n, s_b, 5, random_slack());
      drain();
      ledger_read_check(s_a);
      ledger_read_check(s_b);
      ledger_read_check(s_c);

      // commands with ejects of their stream just ahead and just behind
      ledger_under_ejects(2, stream_of(XP, EJECT), s_d, 64'd0, 1, 1, 0);
      ledger_under_ejects(2, stream_of(XP, EJECT), s_d, 64'd0, 3, 2, 0);
      ledger_under_ejects(3, stream_of(XP, EJECT), s_d, 64'h0000_0010_0000_1000, 2, 3, 0);
      ledger_under_ejects(3, s_d, stream_of(XP, EJECT), 64'h0000_0020_0000_2000, 1, 1, 0);
      ledger_under_ejects(1, stream_of(XP, EJECT), s_d, 64'd0, 1, 0, 0);
      ledger_under_ejects(1, stream_of(XP, EJECT), s_d, 64'd0, 3, 0, 0);

      // saturation of both fields
      ledger_write(s_b, {32'hFFFF_FFFE, 32'hFFFF_FF00});
      ledger_write(s_c, {32'h0000_0005, 32'hFFFF_FFF0});
      sync_clk();
      t0 = cycle + 3;
      send(XM, t0, s_b, 5, 16'h0100);
      send(XM, t0 + 1, s_b, 5, 16'h0007);
      send(XM, t0 + 2, s_c, 61, 16'hFFFF);
      send(XM, t0 + 3, s_a, 61, 16'hFFF0);
      send(XM, t0 + 6, s_b, 5, 16'h0000);
      drain();
      ledger_read_check(s_a);
      ledger_read_check(s_b);
      ledger_read_check(s_c);
      ledger_read_check(s_d);
      check_counters();
    endtask

    // a write acknowledged before the reset or in its first edges is repeated only if reg_req was still
    // high when the reset dropped reg_ack, else the reset clears it
    task write_then_reset(input logic [15:0] addr, input logic [31:0] value, input int delay, input int length);
      bit applied;
      string acknowledge;
      fork
        reg_write_op(addr, value, applied);
        begin
          wait_cycles(delay);
          request_core_reset(length);
        end
      join
      acknowledge = ack_text(ack_resets != core_reset_total, ack_in_reset);
      wait_ready();
      $display("INFO reset sweep: write of 0x%04h, reset %0d cycles in, acknowledge %s, %s", addr, delay, acknowledge,
               cut_text(ack_cut, held_when_cut));
      if (!applied && ack_cut && held_when_cut) model.write(addr, value);
      reg_check(addr);
    endtask

    // a read cut by a core reset returns the old value or, once performed after the reset, the cleared one
    task read_then_reset(input logic [15:0] addr, input logic [31:0] value, input int delay, input int length);
      logic [31:0] seen;
      bit completed;
      int resets;
      reg_wr(addr, value);
      resets = core_reset_total;
      fork
        reg_access(1'b0, addr, '0, seen, completed);
        begin
          wait_cycles(delay);
          request_core_reset(length);
        end
      join
      if (!completed) fail("read cut by a core reset was never acknowledged");
      $display("INFO reset sweep: read of 0x%04h, reset %0d cycles in, acknowledge %s", addr, delay,
               ack_text(ack_resets == resets, ack_in_reset));
      if (ack_resets == resets) begin
        if (seen !== value) fail($sformatf("register 0x%04h reads 0x%08h before a core reset, expected 0x%08h", addr, seen, value));
      end else if (!ack_in_reset) begin
        if (seen !== 32'd0) fail($sformatf("register 0x%04h reads 0x%08h after a core reset, expected 0", addr, seen));
      end else if (seen !== value && seen !== 32'd0) begin
        fail($sformatf("register 0x%04h reads 0x%08h across a core reset, expected 0x%08h or 0", addr, seen, value));
      end
      wait_ready();
      reg_check(addr);
    endtask

    // a master that keeps reg_req high after reg_ack while a core reset cuts the access
    // drop 0 holds it for the repeat's acknowledge, 1 drops it once reg_ack has fallen, and 2 drops it
    // as soon as the reset has started, while reg_ack is still high, which completes the access
    task cut_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int drop,
                    output logic [31:0] first_rdata, output logic [31:0] second_rdata);
      int waited;
      second_rdata = '0;
      @(negedge mgmt_clk);
      master_addr = addr;
      master_write = write;
      master_wdata = wdata;
      master_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no reg_ack for the %s of 0x%04h", access_kind(write), addr));
          finish_run();
        end
      end
      first_rdata = reg_rdata;
      accesses++;

      // the reset starts while reg_ack is high, with drop 3 less than one clk cycle before a mgmt_clk edge
      if (drop == 3) begin
        @(posedge clk);
        while (mgmt_edge_distance() <= 0.36 || mgmt_edge_distance() > 1.06) @(posedge clk);
        drop = 0;
      end
      core_reset_request = 300;
      while (!core_reset_active) @(posedge clk);
      if (drop == 2) begin
        master_req = 1'b0;
        @(negedge mgmt_clk);
        while (reg_ack !== 1'b0) @(negedge mgmt_clk);
        if (request_seen !== 1'b0)
          fail($sformatf("%s of 0x%04h: reg_req was not dropped while reg_ack was high", access_kind(write), addr));
        return;
      end
      @(negedge mgmt_clk);
      while (reg_ack !== 1'b0) @(negedge mgmt_clk);
      if (request_seen !== 1'b1)
        fail($sformatf("%s of 0x%04h: reg_req was not high when the core reset dropped reg_ack", access_kind(write),
                       addr));
      if (drop == 1) begin
        master_req = 1'b0;
        return;
      end

      // the repeat is acknowledged once the block is ready
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no second reg_ack for the %s of 0x%04h held across a core reset", access_kind(write),
                         addr));
          finish_run();
        end
      end
      if (core_reset_active) fail($sformatf("access to 0x%04h acknowledged again while the core reset is asserted", addr));
      second_rdata = reg_rdata;
      master_req = 1'b0;
      while (reg_ack !== 1'b0) @(negedge mgmt_clk);
      accesses++;
    endtask

    function real mgmt_edge_distance();
      real phase;
      phase = $realtime - 1.234;
      return 5.0 - (phase - 5.0 * $floor(phase / 5.0));
    endfunction

    task expect_rdata(input string what, input logic [31:0] seen, input logic [31:0] expected);
      if (seen !== expected) fail($sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, seen, expected));
    endtask

    // acknowledged accesses that a core reset cuts, and the requests after them
    task cut_accesses();
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] value;
      bit completed;

      // reg_req held: the access is repeated and acknowledged again with the data of the repeat
      reg_wr(LEDGER_LO_ADDR, 32'h0101_2020);
      reg_wr(LEDGER_HI_ADDR, 32'h3030_4040);
      cut_access(1'b1, LEDGER_LO_ADDR, 32'h5AA5_0F0F, 0, first, second);
      expect_rdata("write of LEDGER_LO before a core reset", first, 32'h0101_2020);
      expect_rdata("write of LEDGER_LO repeated after a core reset", second, 32'h0000_0000);
      wait_ready();
      model.write(LEDGER_LO_ADDR, 32'h5AA5_0F0F);
      reg_check(LEDGER_LO_ADDR);
      reg_check(LEDGER_HI_ADDR);

      reg_wr(LEDGER_HI_ADDR, 32'h3131_4141);
      cut_access(1'b0, LEDGER_HI_ADDR, '0, 0, first, second);
      expect_rdata("read of LEDGER_HI before a core reset", first, 32'h3131_4141);
      expect_rdata("read of LEDGER_HI repeated after a core reset", second, 32'h0000_0000);
      wait_ready();

      cut_access(1'b1, part_addr(XP, TABLE_DATA), 32'h0BAD_F00D, 0, first, second);
      expect_rdata("write of a partition register before a core reset", first, 32'h0000_0000);
      expect_rdata("write of a partition register repeated after a core reset", second, 32'h0000_0000);
      wait_ready();
      model.write(part_addr(XP, TABLE_DATA), 32'h0BAD_F00D);
      reg_check(part_addr(XP, TABLE_DATA));

      cut_access(1'b0, ID_ADDR, '0, 3, first, second);
      expect_rdata("ID read held across a core reset", second, ID_VALUE);
      wait_ready();

      // reg_req dropped during the reset: the repeat closes without reg_ack, and a new request raised
      // during the reset waits for it and gets its own data
      reg_wr(LEDGER_LO_ADDR, 32'h7777_0000);
      cut_access(1'b1, LEDGER_LO_ADDR, 32'h1234_8765, 1, first, second);
      expect_rdata("write of LEDGER_LO before a core reset", first, 32'h7777_0000);
      reg_access(1'b0, ID_ADDR, '0, value, completed);
      if (ack_in_reset) fail("request raised during a core reset acknowledged before the reset ended");
      expect_rdata("ID read raised after a cut write, during the core reset", value, ID_VALUE);
      wait_ready();
      model.write(LEDGER_LO_ADDR, 32'h1234_8765);
      reg_check(LEDGER_LO_ADDR);

      // the same with a cut read and a write raised in the first cycle after the reset
      cut_access(1'b0, ID_ADDR, '0, 1, first, second);
      expect_rdata("ID read before a core reset", first, ID_VALUE);
      @(core_released);
      reg_access(1'b1, LEDGER_HI_ADDR, 32'h2222_9999, value, completed);
      expect_rdata("write of LEDGER_HI raised after a cut read, in the first cycle after the reset", value,
                   32'h0000_0000);
      wait_ready();
      model.write(LEDGER_HI_ADDR, 32'h2222_9999);
      reg_check(LEDGER_HI_ADDR);

      // a cut partition write, then a read of the same register
      cut_access(1'b1, part_addr(YM, TABLE_DATA), 32'h600D_CAFE, 1, first, second);
      expect_rdata("write of a partition register before a core reset", first, 32'h0000_0000);
      reg_access(1'b0, part_addr(YM, TABLE_DATA), '0, value, completed);
      expect_rdata("read of a partition register after its write was cut by a core reset", value, 32'h600D_CAFE);
      wait_ready();
      model.write(part_addr(YM, TABLE_DATA), 32'h600D_CAFE);

      // with no new request the repeat never raises reg_ack
      cut_access(1'b1, LEDGER_HI_ADDR, 32'h0F1E_2D3C, 1, first, second);
      @(core_released);
      wait_cycles(200);
      wait_ready();
      model.write(LEDGER_HI_ADDR, 32'h0F1E_2D3C);
      reg_check(LEDGER_HI_ADDR);

      // reg_req dropped while reg_ack is still high completes the access, and the reset clears it
      cut_access(1'b1, LEDGER_LO_ADDR, 32'h4B4B_B4B4, 2, first, second);
      @(core_released);
      wait_cycles(200);
      wait_ready();
      reg_expect(LEDGER_LO_ADDR, 32'h0, 32'hFFFF_FFFF);

      // the same for a partition register, with a new request raised during the reset
      cut_access(1'b1, part_addr(XM, TABLE_DATA), 32'h3C3C_A5A5, 2, first, second);
      expect_rdata("write of a partition register before a core reset", first, 32'h0000_0000);
      reg_access(1'b0, part_addr(XM, TABLE_DATA), '0, value, completed);
      if (ack_in_reset) fail("request raised during a core reset acknowledged before the reset ended");
      expect_rdata("read of a partition register after its write was completed and cleared by a core reset", value,
                   32'h0000_0000);
      wait_ready();
      reg_check(part_addr(XM, TABLE_DATA));
    endtask

    // a reset shorter than the table sweep leaves the block out of service until the sweep ends
    task short_reset();
      logic [31:0] value;
      bit completed;
      longint start;
      int wait_value;

      program_route(XM, XP);
      program_route(XM, EJECT);
      program_route(YP, YM);
      sync_clk();

      // both ways of the slots up to the horizon are occupied beyond the reset's end
      for (longint n = cycle + 3; n < cycle + 200; n += 2) begin
        wait_value = 2 + int'(n / 2 % 60);
        send_route(XM, n, XP, wait_value);
        send_route(XM, n + 1, EJECT, wait_value - 1);
        send_route(YP, n, YM, 55);
      end
      wait_cycles(80);
      core_reset_request = 40;
      while (!core_reset_active) @(posedge clk);
      start = reset_cycle;
      junk_until = start + 240;
      reg_access(1'b0, ID_ADDR, '0, value, completed);
      expect_rdata("ID read during a short core reset", value, ID_VALUE);
      if (ack_cycle < start + 256 || ack_cycle > start + 40 + 256 + 60)
        fail($sformatf("read raised during a 40-cycle core reset at cycle %0d acknowledged at cycle %0d", start,
                       ack_cycle));
      wait_ready();
      check_counters();
      table_read_check(XM, stream_of(XM, XP));
      table_read_check(XM, stream_of(XM, EJECT));
      table_read_check(YP, stream_of(YP, YM));
      ledger_read_check(stream_of(XM, EJECT));
    endtask

    // test_mode bypasses the reset synchronizer, so the reset acts two edges sooner
    task test_mode_reset();
      program_route(XM, XP);
      program_route(XP, XM);
      program_route(YM, YP);
      program_route(YP, EJECT);
      test_mode_next = 1'b1;
      sync_clk();
      steady_traffic(cycle + 3, 400);
      wait_cycles(150);
      request_core_reset(300);
      wait_ready();
      test_mode_next = 1'b0;
      wait_cycles(2);
      check_counters();
    endtask

    // core reset alone, mid-traffic and across a register transfer
    task run_reset_core();
      logic [31:0] value;
      longint start;
      int length;

      program_route(XM, XP);
      program_route(XP, XM);
      program_route(YM, YP);
      program_route(YP, EJECT);
      sync_clk();
      start = cycle + 3;
      steady_traffic(start, 1200);
      wait_cycles(150);

      // registers to clear, with a table access and a ledger command held off by the traffic
      for (int c = 0; c < LINKS; c++) reg_wr(part_addr(c, ERR_INJECT), error_value(300 + c, 0, 900 + c, 0));
      reg_wr(part_addr(XP, TABLE_DATA), 32'h1234_5678);
      reg_wr(part_addr(XP, TABLE_CMD), {15'd0, 1'b1, 6'd0, 10'h2AA});
      expect_busy(part_addr(XP, TABLE_CMD), "table write under traffic before a core reset");
      reg_wr(LEDGER_HI_ADDR, 32'h0000_7777);
      ledger_command(3, 10'h155);
      expect_busy(LEDGER_CMD_ADDR, "ledger write under ejects before a core reset");

      // a register write is open when the reset starts in mid-traffic
      write_then_reset(LEDGER_LO_ADDR, 32'h1357_9BDF, 4, 300);
      check_counters();
      for (int c = 0; c < LINKS; c++) begin
        reg_check(part_addr(c, ERR_INJECT));
        reg_check(part_addr(c, TABLE_CMD));
        reg_check(part_addr(c, TABLE_DATA));
      end
      reg_expect(part_addr(XP, TABLE_CMD), 32'h0, 32'hFFFF_FFFF);
      reg_expect(LEDGER_CMD_ADDR, 32'h0, 32'hFFFF_FFFF);
      reg_check(LEDGER_HI_ADDR);
      table_read_check(XP, 10'h2AA);
      ledger_read_check(10'h155);
      table_read_check(XM, stream_of(XM, XP));
      ledger_read_check(stream_of(YP, EJECT));

      // the swept entry drops the old stream as invalid, then the entries come back
      sync_clk();
      send_route(XM, cycle + 3, XP, 10);
      send_route(YP, cycle + 3, EJECT, 10);
      program_route(XM, XP);
      program_route(YP, EJECT);
      sync_clk();
      for (longint n = cycle + 3; n < cycle + 103; n++) begin
        send_route(XM, n, XP, int'(n % 13));
        send_route(YP, n, EJECT, 20);
      end
      drain();
      check_port_counters(XM);
      check_port_counters(YP);
      ledger_read_check(stream_of(YP, EJECT));

      // a register access in the first cycle after the reset ends
      fork
        request_core_reset(300);
        begin
          @(core_released);
          reg_check(ID_ADDR);
        end
      join
      wait_ready();
      reg_check(part_addr(XM, RX_FLITS));

      cut_accesses();
      short_reset();
      test_mode_reset();

      // the reset's start swept over every cycle of one transfer
      reg_wr(LEDGER_HI_ADDR, 32'h2468_ACE0);
      length = int'(access_cycles_last);
      $display("INFO reset_core: one write takes %0d clk cycles", length);
      for (int delay = 0; delay <= length + 8; delay++) begin
        case (delay % 3)
          0: write_then_reset(LEDGER_LO_ADDR, 32'hA000_0000 + 32'(delay), delay, 300);
          1: write_then_reset(part_addr(YM, TABLE_DATA), 32'hB000_0000 + 32'(delay), delay, 300);
          default: read_then_reset(LEDGER_HI_ADDR, 32'hC000_0000 + 32'(delay), delay, 300);
        endcase
      end
    endtask

    // a write whose transfer a management reset cuts may or may not take effect
    task write_across_mgmt_reset(input logic [15:0] addr, input logic [31:0] value, input int delay);
      logic [31:0] old_value;
      logic [31:0] seen;
      logic [31:0] unused;
      bit completed;
      old_value = model.read_expect(addr);
      fork
        reg_access(1'b1, addr, value, unused, completed);
        begin
          repeat (delay) @(negedge mgmt_clk);
          mgmt_reset_request = 8;
        end
      join
      if (completed) model.write(addr, value);

      // a read raised in the first cycle after the reset is held and performed
      @(mgmt_released);
      access_now = 1;
      reg_access(1'b0, ID_ADDR, '0, seen, completed);
      if (!completed || seen !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after a management reset gives 0x%08h", seen));
      reg_rd(addr, seen);
      if (seen === value) model.write(addr, value);
      else if (seen !== old_value)
        fail($sformatf("register 0x%04h reads 0x%08h after a cut write of 0x%08h over 0x%08h", addr, seen, value,
                       old_value));
    endtask

    // a read that a management reset cuts returns nothing, or the right value if it ended first
    task read_across_mgmt_reset(input logic [15:0] addr, input int delay);
      logic [31:0] seen;
      bit completed;
      fork
        reg_access(1'b0, addr, '0, seen, completed);
        begin
          repeat (delay) @(negedge mgmt_clk);
          mgmt_reset_request = 8;
        end
      join
      if (completed && seen !== model.read_expect(addr))
        fail($sformatf("register 0x%04h reads 0x%08h next to a management reset, expected 0x%08h", addr, seen,
                       model.read_expect(addr)));
      @(mgmt_released);
      access_now = 1;
      reg_access(1'b0, ID_ADDR, '0, seen, completed);
      if (!completed || seen !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after a management reset gives 0x%08h", seen));
    endtask

    // management reset alone, mid-traffic, and both resets together
    task run_reset_mgmt();
      longint start;
      int length;

      program_route(XM, XP);
      program_route(XP, XM);
      program_route(YM, YP);
      program_route(YP, EJECT);
      sync_clk();
      start = cycle + 3;
      steady_traffic(start, 8000);
      wait_cycles(100);

      // clk registers that no access below touches
      for (int c = 0; c < LINKS; c++) reg_wr(part_addr(c, ERR_INJECT), error_value(100 + c, 0, 1000 + c, 0));
      reg_wr(part_addr(YM, TABLE_DATA), 32'h3C3C_5A5A);
      reg_wr(LEDGER_HI_ADDR, 32'h0000_ABCD);
      reg_wr(LEDGER_LO_ADDR, 32'h0F0F_0F0F);
      length = int'(access_cycles_last) / 7 + 2;
      $display("INFO reset_mgmt: one write takes %0d clk cycles", access_cycles_last);
      for (int delay = 0; delay <= length; delay++) begin
        write_across_mgmt_reset(LEDGER_LO_ADDR, 32'hB000_0000 + 32'(delay), delay);
        write_across_mgmt_reset(part_addr(XP, TABLE_DATA), 32'hB100_0000 + 32'(delay), delay);
        read_across_mgmt_reset(LEDGER_LO_ADDR, delay);
        read_across_mgmt_reset(part_addr(YP, TABLE_DATA), delay);
      end
      stop_traffic();
      drain();
      check_counters();
      for (int c = 0; c < LINKS; c++) reg_check(part_addr(c, ERR_INJECT));
      reg_check(part_addr(YM, TABLE_DATA));
      reg_check(LEDGER_HI_ADDR);

      // both resets at their minimum lengths, with a write open
      fork
        begin
          bit applied;
          reg_write_op(LEDGER_HI_ADDR, 32'h5A5A_0001, applied);
        end
        begin
          wait_cycles(3);
          @(negedge mgmt_clk);
          mgmt_reset_request = 8;
          request_core_reset(300);
        end
      join
      wait_ready();
      check_counters();
      reg_check(LEDGER_HI_ADDR);

      // both memories were swept
      for (int c = 0; c < LINKS; c++) table_read_check(c, stream_of(c, c == XM ? XP : c == XP ? XM : c == YM ? YP : EJECT));
      ledger_read_check(stream_of(YP, EJECT));
      sync_clk();
      for (int c = 0; c < LINKS; c++)
        send(c, cycle + 3, stream_of(c, c == XM ? XP : c == XP ? XM : c == YM ? YP : EJECT), 4, random_slack());
      drain();
      program_route(XM, XP);
      sync_clk();
      for (longint n = cycle + 3; n < cycle + 40; n++) send_route(XM, n, XP, int'(n % 5));
      drain();
      check_port_counters(XM);
    endtask

    // from an arbitrary start of every flop and memory
    task run_reset_random();
      int streams [8];
      check_counters();
      for (int c = 0; c < LINKS; c++) begin
        reg_check(part_addr(c, ERR_INJECT));
        reg_check(part_addr(c, TABLE_DATA));
        reg_check(part_addr(c, TABLE_CMD));
      end
      reg_check(LEDGER_CMD_ADDR);
      reg_check(LEDGER_LO_ADDR);
      reg_check(LEDGER_HI_ADDR);
      for (int c = 0; c < LINKS; c++) begin
        for (int g = 0; g < 4; g++) table_read_check(c, g * 256 + (c * 64 + g * 67 + 200) % 256);
      end
      ledger_read_check(10'h07F);
      ledger_read_check(10'h0A0);
      ledger_read_check(10'h1C3);
      ledger_read_check(10'h3FF);

      // flits of never-written streams are invalid
      sync_clk();
      for (int k = 0; k < 20; k++) begin
        for (int c = 0; c < LINKS; c++) send(c, cycle + 3 + k, int'($urandom_range(0, 1023)), k, random_slack());
      end
      drain();

      // the first ejects of each stream start from a zero entry
      streams = '{10'h000, 10'h0C1, 10'h102, 10'h1C3, 10'h204, 10'h2C5, 10'h306, 10'h3C7};
      for (int k = 0; k < 8; k++) program_entry(k % 4, streams[k], table_entry(24'(k * 24'h3_0000 + 24'h10), EJECT, 1, 4'h0));
      program_route(XM, XP);
      program_route(YM, YP);
      sync_clk();
      for (int k = 0; k < 8; k++) send(k % 4, cycle + 3 + k / 4 * 2, streams[k], 10 + k, random_slack());
      for (longint n = cycle + 12; n < cycle + 60; n++) begin
        send_route(XM, n, XP, int'(n % 9));
        send_route(YM, n, YP, 3);
      end
      drain();
      check_counters();
      foreach (streams[k]) ledger_read_check(streams[k]);
    endtask

    // register map and inject
    task run_registers();
      logic [15:0] unlisted [$];
      logic [31:0] value;
      longint t;

      // acknowledge time and write data on an idle port
      timed_access(1'b0, ID_ADDR, '0);
      timed_access(1'b1, ID_ADDR, 32'h0000_0000);
      timed_access(1'b1, STATUS_ADDR, 32'hFFFF_FFFF);
      timed_access(1'b1, LEDGER_LO_ADDR, 32'h1357_2468);
      timed_access(1'b1, LEDGER_LO_ADDR, 32'h0000_0000);
      timed_access(1'b1, LEDGER_HI_ADDR, 32'h8421_1248);
      timed_access(1'b1, 16'h0019, 32'hFFFF_FFFF);
      for (int c = 0; c < LINKS; c++) begin
        timed_access(1'b1, part_addr(c, TABLE_DATA), 32'hCAFE_0000 + 32'(c));
        timed_access(1'b0, part_addr(c, TABLE_DATA), '0);
      end
      timed_access(1'b1, part_addr(YP, ERR_INJECT), 32'h0000_0345);
      timed_access(1'b0, part_addr(YP, ERR_INJECT), '0);
      timed_access(1'b0, part_addr(XM, 8'h40), '0);
      reg_check(ID_ADDR);
      reg_check(STATUS_ADDR);
      reg_wr(STATUS_ADDR, 32'hFFFF_FFFF);
      reg_check(STATUS_ADDR);

      // unlisted addresses read zero and take no write, also where a short decode would alias
      unlisted = '{16'h0005, 16'h000F, 16'h0019, 16'h001F, 16'h0080, 16'h0803, 16'h0FFF, 16'h1003, 16'h1007, 16'h1012,
                   16'h10FF, 16'h1180, 16'h1400, 16'h1401, 16'h2001, 16'h3302, 16'h8002, 16'hFFFF};
      reg_wr(LEDGER_LO_ADDR, 32'hA5A5_5A5A);
      reg_wr(part_addr(XP, TABLE_DATA), 32'h0102_0304);
      reg_wr(part_addr(YM, ERR_INJECT), 32'h0000_0123);
      foreach (unlisted[k]) begin
        reg_wr(unlisted[k], 32'hFFFF_FFFF);
        reg_check(unlisted[k]);
      end
      reg_check(LEDGER_LO_ADDR);
      reg_check(part_addr(XP, TABLE_DATA));
      reg_check(part_addr(YM, ERR_INJECT));

      // data registers keep all 32 bits, command registers only their fields
      reg_wr(LEDGER_HI_ADDR, 32'hFFFF_FFFF);
      reg_check(LEDGER_HI_ADDR);
      reg_wr(LEDGER_LO_ADDR, 32'h0000_0000);
      reg_check(LEDGER_LO_ADDR);
      reg_wr(LEDGER_CMD_ADDR, 32'hFFFF_CFFF);
      reg_expect(LEDGER_CMD_ADDR, 32'h0, 32'h8000_0000);
      reg_check(LEDGER_LO_ADDR);
      reg_wr(LEDGER_CMD_ADDR, 32'hFFFF_D3A5);
      poll_ledger();
      reg_check(LEDGER_LO_ADDR);
      reg_check(LEDGER_HI_ADDR);
      for (int c = 0; c < LINKS; c++) reg_wr(part_addr(c, TABLE_DATA), 32'h1111_1111 * (c + 3));
      for (int c = 0; c < LINKS; c++) reg_check(part_addr(c, TABLE_DATA));
      reg_wr(part_addr(XP, TABLE_CMD), 32'hFFFE_FC55);
      poll_table(XP);
      reg_check(part_addr(XP, TABLE_DATA));
      program_entry(XP, 10'h055, 32'hF5A5_A5A5);
      program_entry(YP, 10'h3AA, 32'h0A5A_5A5A);
      table_read_check(XP, 10'h055);
      table_read_check(YP, 10'h3AA);
      table_read_check(YP, 10'h055);
      reg_wr(part_addr(YM, ERR_INJECT), 32'hFFFF_FFFF);
      reg_check(part_addr(YM, ERR_INJECT));

      // inject to each link, six cycles from pin to pin
      sync_clk();
      t = cycle + 3;
      for (int k = 0; k < 12; k++) send_inject(t + k, k % 4);
      send_inject(t + 14, XP);
      send_inject(t + 15, XP);
      send_inject(t + 16, XP);
      drain();
      if (inject_latency != INJECT_LATENCY) fail($sformatf("inject latency measured %0d", inject_latency));

      // every partition and the eject port into the ledger
      for (int c = 0; c < LINKS; c++) program_route(c, EJECT);
      program_route(YM, YP);
      sync_clk();
      t = cycle + 3;
      for (int k = 0; k < 16; k++) send_route(k % 4, t + k, EJECT, 30 - k % 4 * 8 + k / 4);
      send_route(YM, t + 20, YP, 0);
      send_route(XM, t + 30, EJECT, 10);
      send_route(XP, t + 30, EJECT, 10);
      drain();
      for (int c = 0; c < LINKS; c++) ledger_read_check(stream_of(c, EJECT));
      reg_check(part_addr(YM, ERR_INJECT));

      // counters clear on any write
      check_counters();
      for (int c = 0; c < LINKS; c++) begin
        reg_wr(part_addr(c, RX_FLITS), $urandom);
        reg_wr(part_addr(c, TX_FLITS), $urandom);
      end
      timed_access(1'b1, part_addr(XM, PLACED_FLITS), 32'h0);
      reg_wr(CONFLICT_ADDR + 4, 32'h1);
      timed_access(1'b1, INJECT_FLITS_ADDR, 32'h1);
      timed_access(1'b1, EJECT_FLITS_ADDR, 32'hFFFF_FFFF);
      check_counters();

      // every address bit of every table and of the ledger
      for (int c = 0; c < LINKS; c++) begin
        for (int b = -1; b < 10; b++) program_entry(c, b < 0 ? 0 : 1 << b, $urandom);
        program_entry(c, 1023, $urandom);
        for (int b = -1; b < 10; b++) table_read_check(c, b < 0 ? 0 : 1 << b);
        table_read_check(c, 1023);
      end
      for (int b = -1; b < 10; b++) ledger_write(b < 0 ? 0 : 1 << b, {$urandom, $urandom});
      ledger_write(1023, {$urandom, $urandom});
      for (int b = -1; b < 10; b++) ledger_read_check(b < 0 ? 0 : 1 << b);
      ledger_read_check(1023);
    endtask

    // constrained random traffic with errors, conflicts and drops
    task run_random();
      int hole_link [5];
      longint hole_start [5];
      longint start;
      int length;
      int code;
      int wait_value;
      int pick;
      int bit_a;
      int bit_b;
      int codes [$];

      junk_when_idle = 1;
      for (int link = 0; link < LINKS; link++) begin
        for (code = 0; code < OUTPUTS; code++) begin
          if (route_allowed(link, code)) program_route(link, code);
        end
      end

      sync_clk();
      start = cycle + 5;
      length = 4200;
      for (int k = 0; k < 5; k++) begin
        hole_link[k] = int'($urandom_range(0, 3));
        hole_start[k] = start + 150 + k * 800;
      end
      for (longint n = start; n < start + length; n++) begin
        for (int link = 0; link < LINKS; link++) begin
          bit in_hole;
          in_hole = 0;
          foreach (hole_link[k]) if (hole_link[k] == link && n >= hole_start[k] && n < hole_start[k] + 300) in_hole = 1;
          if (in_hole || $urandom_range(0, 99) < 25) continue;
          codes.delete();
          for (code = 0; code < OUTPUTS; code++) if (route_allowed(link, code)) codes.push_back(code);
          code = codes[$urandom_range(0, codes.size() - 1)];
          pick = int'($urandom_range(0, 99));
          if (pick < 6) wait_value = -int'($urandom_range(1, 3));
          else if (pick < 12) wait_value = 62 + int'($urandom_range(0, 3));
          else wait_value = int'($urandom_range(0, 61));
          if ($urandom_range(0, 49) == 0) send(link, n, int'($urandom_range(0, 10'h3DF)), wait_value, random_slack());
          else send_route(link, n, code, wait_value);
        end
        if ($urandom_range(0, 99) < 30) send_inject(n, int'($urandom_range(0, 3)));
      end

      // arm an error on a link while it is quiet
      foreach (hole_link[k]) begin
        while (cycle < hole_start[k] + 10) sync_clk();
        bit_a = int'($urandom_range(0, 1234));
        bit_b = (k == 1) ? (bit_a < 1224 ? (bit_a / 72) * 72 + (bit_a % 72 + 5) % 72 : 1224 + (bit_a - 1224 + 3) % 11)
                         : int'($urandom_range(0, 1234));
        if (bit_b == bit_a) bit_b = (bit_a + 1) % 1235;
        reg_wr(part_addr(hole_link[k], ERR_INJECT), error_value(bit_a, 1, bit_b, k != 0));
        if (cycle > hole_start[k] + 290) fail("bench: error injection ran past its quiet window");

        // table and ledger commands on streams that the traffic leaves alone
        program_entry(k % 4, 10'h3E0 + k, $urandom);
        table_read_check((k + 1) % 4, stream_of((k + 1) % 4, EJECT));
        ledger_read_check(10'h3E8 + k);
      end
      drain();
      check_counters();
      for (int c = 0; c < LINKS; c++) ledger_read_check(stream_of(c, EJECT));
    endtask

  endclass

  sequences run;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", workload_cycles)) workload_cycles = 1200;
    void'($urandom(seed));
    model = new();
    cycle = 0;
    case (test_name)
      "errors": cycle_limit = 250000;
      "reset_core", "registers": cycle_limit = 80000;
      default: cycle_limit = 50000;
    endcase
    count_base = 32'hFFFF_FB00;
    foreach (table_gap[c]) table_gap[c] = -1;
    ledger_gap = -1;
    model_live = 0;
    checks_on = 0;
    junk_in_reset = 1;
    junk_until = 0;
    junk_when_idle = 0;
    foreach (hold_known[o]) begin
      hold_known[o] = 0;
      hold_flit[o] = '0;
    end
    core_reset_request = 0;
    core_reset_left = 300;
    core_reset_active = 1;
    reset_cycle = 0;
    core_reset_total = 1;
    core_reset_mgmt_edges = 0;
    ack_at_core_reset = 0;
    ack_cut = 0;
    held_when_cut = 0;
    mgmt_reset_request = 0;
    mgmt_reset_left = 8;
    mgmt_reset_active = 1;
    mgmt_reset_edges = 0;
    mgmt_settle = 0;
    mgmt_abort = 1;
    previous_ack = 1'b0;
    request_seen = 1'b0;
    previous_rdata = '0;
    ack_resets = 0;
    ack_in_reset = 0;
    access_now = 0;
    access_cycles_last = 0;
    ack_cycle = 0;
    ack_edges = 0;
    access_cycles_max = 0;
    accesses = 0;
    errors = 0;
    first_error = "";
    finished = 0;
    matched_flits = 0;
    window_start = -1;
    window_end = -1;
    foreach (rx_window[c]) rx_window[c] = 0;
    foreach (tx_window[o]) tx_window[o] = 0;
    min_latency = -1;
    inject_latency = -1;

    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    foreach (rx_valid[c]) begin
      rx_valid[c] = 1'b0;
      rx_flit[c] = '0;
    end
    inject_valid = 1'b0;
    inject_port = 2'd0;
    inject_flit = '0;
    sched_count = count_base;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    master_req = 1'b0;
    master_write = 1'b0;
    master_addr = '0;
    master_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_mode_next = 1'b0;
    eject_cut = 3;
    scan_in = '0;

    run = new();
    run.wait_ready();
    case (test_name)
      "workload": run.run_workload();
      "drops": run.run_drops();
      "conflicts": run.run_conflicts();
      "errors": run.run_errors();
      "access": run.run_access();
      "ledger": run.run_ledger();
      "reset_core": run.run_reset_core();
      "reset_mgmt": run.run_reset_mgmt();
      "reset_random": run.run_reset_random();
      "registers": run.run_registers();
      "random": run.run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.drain();
    $display("INFO %s: %0d flits matched, %0d register accesses, longest access %0d cycles, %0d conflicts",
             test_name, matched_flits, accesses, access_cycles_max, model.conflict_events);
    $display("INFO %s: placed %0d, invalid %0d, route %0d, late %0d, early %0d, full %0d", test_name,
             model.fate_count[PLACED], model.fate_count[DROP_INVALID], model.fate_count[DROP_ROUTE],
             model.fate_count[DROP_LATE], model.fate_count[DROP_EARLY], model.fate_count[DROP_FULL]);
    finish_run();
  end

endmodule

// ============================================================================
// mrr_tb.sv
// Self-checking top-level testbench of the registry
// ============================================================================

`timescale 1ns/1ps

module mrr_tb;

  import mrr_pkg::*;
  import mrr_model_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int     PORTS           = 4;
  localparam int     MAX_LATENCY     = 12;
  localparam int     REG_ACCESS_MAX  = 20;
  localparam int     FULL_RATE_DELAY = 6;

  // Reserve bubbles of the table writes may stall a lookup outside the
  // range by a few cycles beyond its credit and latency bounds
  localparam int     STALL_MARGIN    = 4;

  // A reset is synchronised in two flops, so a port may still move for a few
  // edges after rst_n or reg_rst_n falls.
  localparam int     CORE_GRACE      = 4;
  localparam int     REG_GRACE       = 3;

  localparam real    REG_PERIOD_NS   = 5.0;
  localparam real    REG_PHASE_NS    = 1.337;
  localparam longint WATCHDOG_NS     = 1_500_000;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_FULL, TRAFFIC_BURST} traffic_t;
  typedef enum int {CREDIT_FIXED, CREDIT_RANDOM, CREDIT_HOLD} credit_t;

  string       test_name;
  int unsigned seed;
  bit          trace;
  real         period_ns;
  real         quarter_ns;
  longint      period_ps;

  mrr_model    model;
  mrr_random   rng;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [4:0]  scan_in;
  wire  [4:0]  scan_out;

  logic        req_valid    [PORTS];
  wire         req_ready    [PORTS];
  logic [47:0] req_addr     [PORTS];
  logic [1:0]  req_op       [PORTS];
  logic [9:0]  req_tenant   [PORTS];
  logic [9:0]  req_tag      [PORTS];
  wire         rsp_valid    [PORTS];
  wire  [9:0]  rsp_tag      [PORTS];
  wire  [1:0]  rsp_status   [PORTS];
  wire  [11:0] rsp_endpoint [PORTS];
  logic        rsp_credit   [PORTS];

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  mrr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_addr     (req_addr[0]),
    .req0_op       (req_op[0]),
    .req0_tenant   (req_tenant[0]),
    .req0_tag      (req_tag[0]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_tag      (rsp_tag[0]),
    .rsp0_status   (rsp_status[0]),
    .rsp0_endpoint (rsp_endpoint[0]),
    .rsp0_credit   (rsp_credit[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_addr     (req_addr[1]),
    .req1_op       (req_op[1]),
    .req1_tenant   (req_tenant[1]),
    .req1_tag      (req_tag[1]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_tag      (rsp_tag[1]),
    .rsp1_status   (rsp_status[1]),
    .rsp1_endpoint (rsp_endpoint[1]),
    .rsp1_credit   (rsp_credit[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_addr     (req_addr[2]),
    .req2_op       (req_op[2]),
    .req2_tenant   (req_tenant[2]),
    .req2_tag      (req_tag[2]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_tag      (rsp_tag[2]),
    .rsp2_status   (rsp_status[2]),
    .rsp2_endpoint (rsp_endpoint[2]),
    .rsp2_credit   (rsp_credit[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_addr     (req_addr[3]),
    .req3_op       (req_op[3]),
    .req3_tenant   (req_tenant[3]),
    .req3_tag      (req_tag[3]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_tag      (rsp_tag[3]),
    .rsp3_status   (rsp_status[3]),
    .rsp3_endpoint (rsp_endpoint[3]),
    .rsp3_credit   (rsp_credit[3]),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failure and time
  // --------------------------------------------------------------------------

  longint cycle;
  longint edge_ps;
  longint reg_ticks;
  longint reg_edge_ps;
  bit     finished;

  // $realtime is read into a real first. Verilator takes it in whole
  // nanoseconds inside an integral expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL %s: %s (time %0.3f ns, cycle %0d)", test_name, text, $realtime, cycle);
    $finish;
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS * 1.0);
    fail("watchdog expired");
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin : core_clock
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps  = longint'(period_ns * 1000.0 + 0.5);
    high_ps    = int'(period_ps / 2);
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Started off the core edges, since the two clocks are asynchronous
  initial begin : register_clock
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Port agents
  // --------------------------------------------------------------------------

  lookup_t     pending   [PORTS][$];
  lookup_t     directed  [PORTS][$];
  longint      credit_due[PORTS][$];
  lookup_t     offered   [PORTS];
  bit          accepted  [PORTS];

  traffic_t    traffic      [PORTS];
  credit_t     credit_mode  [PORTS];
  int          credit_delay [PORTS];
  int          credit_owed  [PORTS];
  int          burst_left   [PORTS];
  int          gap_left     [PORTS];
  int          burst_max    [PORTS];
  int          gap_max      [PORTS];
  logic [31:0] focus_low    [PORTS];
  logic [31:0] focus_high   [PORTS];
  int          focus_percent[PORTS];
  logic [31:0] avoid_low    [PORTS];
  logic [31:0] avoid_high   [PORTS];
  bit          avoid        [PORTS];
  logic [9:0]  next_tag     [PORTS];
  int          aim_first    [PORTS];
  int          aim_count    [PORTS];
  bit          steady       [PORTS];
  longint      steady_from  [PORTS];

  longint      responses    [PORTS];
  longint      credits_back [PORTS];
  longint      handshakes   [PORTS];
  longint      last_handshake[PORTS];
  longint      last_response [PORTS];
  longint      total_responses;

  bit          checks_live;
  bit          core_in_reset;
  bit          core_flush_pending;
  longint      core_flush_cycle;
  longint      core_reset_start_ps;
  longint      core_reset_end_ps;
  longint      core_release_cycle;
  longint      reg_release_tick;
  int          core_releases;
  int          ready_checks;
  int          entry_checks;
  int          first_accesses;
  bit          credit_noise;

  // Admission around a batch: the window's range, the sentinel port's
  // latencies and port 0's answers
  localparam int SENTINEL = 1;

  bit          admit_watch;
  logic [31:0] admit_base;
  logic [31:0] admit_limit;
  longint      admit_free_from;
  longint      admit_last_response;
  longint      sentinel_handshake[$];
  int          sentinel_latency  [$];
  lookup_t     probe_item        [$];
  logic [1:0]  probe_status      [$];
  logic [11:0] probe_endpoint    [$];

  bit          measure_latency;
  int          latency_max;
  bit          window_open;
  longint      window_responses;

  function automatic void port_defaults(int i);
    traffic[i]       = TRAFFIC_OFF;
    credit_mode[i]   = CREDIT_FIXED;
    credit_delay[i]  = FULL_RATE_DELAY;
    burst_max[i]     = 8;
    gap_max[i]       = 8;
    focus_percent[i] = 0;
    avoid[i]         = 0;
    aim_count[i]     = 0;
    steady[i]        = 0;
    steady_from[i]   = 0;
  endfunction

  function automatic void flush_port(int i);
    pending[i].delete();
    credit_due[i].delete();
    credit_owed[i]   = 0;
    responses[i]     = 0;
    credits_back[i]  = 0;
    last_response[i] = 0;
  endfunction

  // Page near an aperture of the latest table, or anywhere
  function automatic logic [31:0] pick_page(int i);
    mrr_state    table_state;
    int          slot;
    logic [31:0] base;
    logic [31:0] limit;
    logic [31:0] page;
    int          choice;
    table_state = model.current();
    if (aim_count[i] > 0 && table_state.full) begin
      slot  = int'(rng.range(aim_first[i], aim_first[i] + aim_count[i] - 1));
      base  = table_state.base[slot];
      limit = table_state.record[slot][31:0];
      return (limit > base) ? 32'(rng.range(longint'(base), longint'(limit))) : base;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (focus_percent[i] > 0 && rng.chance(focus_percent[i])) begin
        page = 32'(rng.range(longint'(focus_low[i]), longint'(focus_high[i])));
      end else if (table_state.full) begin
        slot   = int'(rng.range(0, CAPACITY - 1));
        base   = table_state.base[slot];
        limit  = table_state.record[slot][31:0];
        choice = int'(rng.range(0, 19));
        if (choice < 12)
          page = (limit >= base) ? 32'(rng.range(longint'(base), longint'(limit))) : base;
        else if (choice < 14)
          page = base;
        else if (choice < 16)
          page = limit;
        else if (choice < 17)
          page = limit + 32'd1;
        else if (choice < 18)
          page = base - 32'd1;
        else if (choice < 19)
          page = 32'(rng.range(0, longint'(table_state.base[0])));
        else
          page = rng.word();
      end else begin
        page = rng.chance(50) ? rng.word() : 32'(rng.range(0, 4096));
      end
      if (!avoid[i] || page < avoid_low[i] || page > avoid_high[i])
        return page;
    end
    return (avoid_low[i] > 0) ? avoid_low[i] - 32'd1 : avoid_high[i] + 32'd1;
  endfunction

  function automatic lookup_t random_lookup(int i);
    lookup_t     item;
    mrr_state    table_state;
    int          slot;
    logic [63:0] entry;
    item.page   = pick_page(i);
    item.offset = 16'(rng.word());
    item.op     = rng.chance(5) ? OP_DENIED : 2'(rng.range(0, 2));
    item.tenant = 10'(rng.word());
    table_state = model.current();
    if (table_state.full && rng.chance(85)) begin
      slot = table_state.select_slot(item.page);
      if (slot >= 0) begin
        entry       = table_state.record[slot];
        item.tenant = entry[REC_TENANT_LSB +: TENANT_W];
      end
    end
    item.tag             = '0;
    item.t_handshake     = 0;
    item.cycle_handshake = 0;
    item.new_only        = 0;
    item.new_generation  = '0;
    return item;
  endfunction

  function automatic bit wants_request(int i);
    case (traffic[i])
      TRAFFIC_FULL:
        return 1;
      TRAFFIC_BURST: begin
        if (burst_left[i] > 0) begin
          burst_left[i]--;
          return 1;
        end
        if (gap_left[i] > 0) begin
          gap_left[i]--;
          return 0;
        end
        burst_left[i] = int'(rng.range(1, burst_max[i]));
        gap_left[i]   = int'(rng.range(0, gap_max[i]));
        return 0;
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic void offer(int i, lookup_t item);
    item.tag       = next_tag[i];
    next_tag[i]    = next_tag[i] + 10'd1;
    offered[i]     = item;
    req_valid[i]   = 1'b1;
    req_addr[i]    = {item.page, item.offset};
    req_op[i]      = item.op;
    req_tenant[i]  = item.tenant;
    req_tag[i]     = item.tag;
  endfunction

  function automatic bit in_window(logic [31:0] page);
    return page >= admit_base && page <= admit_limit;
  endfunction

  // A lookup outside the range is never held. With a credit free it is
  // answered within the latency bound of its handshake, or one cycle after
  // the previous response of its port, plus the reserve bubbles.
  function automatic void admit_note(int i, lookup_t item);
    longint due;
    if (i == SENTINEL) begin
      sentinel_handshake.push_back(item.cycle_handshake);
      sentinel_latency.push_back(int'(cycle - item.cycle_handshake));
      return;
    end
    if (i != 0)
      return;
    probe_item.push_back(item);
    probe_status.push_back(rsp_status[0]);
    probe_endpoint.push_back(rsp_endpoint[0]);
    due = (item.cycle_handshake > admit_free_from) ? item.cycle_handshake : admit_free_from;
    due = due + MAX_LATENCY;
    if (admit_last_response + 1 > due)
      due = admit_last_response + 1;
    admit_last_response = cycle;
    if (!in_window(item.page) && cycle > due + STALL_MARGIN)
      fail($sformatf("port 0 tag %0d page 0x%08h outside the range 0x%08h to 0x%08h answered %0d cycles after its handshake, %0d after it was due",
                     item.tag, item.page, admit_base, admit_limit, cycle - item.cycle_handshake, cycle - due));
  endfunction

  function automatic void check_response(int i, bit in_grace);
    lookup_t     item;
    int          index[$];
    logic [1:0]  status;
    logic [11:0] endpoint;
    bit          matched;
    string       seen;
    string       expected;
    mrr_state    state;
    longint      due;
    int          latency;
    int          slot;

    if ($isunknown(rsp_tag[i]) || $isunknown(rsp_status[i]) || $isunknown(rsp_endpoint[i]))
      fail($sformatf("port %0d response carries unknown bits", i));
    if (pending[i].size() == 0)
      fail($sformatf("port %0d response (tag %0d) without a request", i, rsp_tag[i]));
    item = pending[i].pop_front();
    if (trace)
      $display("TRACE %0d rsp %0d tag %0d status %0d endpoint 0x%03h",
               cycle, i, rsp_tag[i], rsp_status[i], rsp_endpoint[i]);
    responses[i]++;
    total_responses++;
    last_response[i] = cycle;
    if (window_open)
      window_responses++;
    if (responses[i] - credits_back[i] > CREDITS)
      fail($sformatf("port %0d response %0d sent without a credit (%0d credits returned)",
                     i, responses[i], credits_back[i]));
    if (rsp_tag[i] != item.tag)
      fail($sformatf("port %0d response tag %0d, expected %0d", i, rsp_tag[i], item.tag));

    model.candidates(item.t_handshake, edge_ps, index);
    matched  = 0;
    expected = "";
    foreach (index[k]) begin
      state = model.states[index[k]];
      if (item.new_only && state.generation != item.new_generation)
        continue;
      if (state.lookup_enable && !state.full)
        fail("bench enabled lookups before every slot was written");
      state.answer(item.page, item.op, item.tenant, status, endpoint);
      slot = state.select_slot(item.page);
      expected = {expected, $sformatf(" status %0d endpoint 0x%03h (enable %0d, slot %0d",
                                      status, endpoint, state.lookup_enable, slot)};
      if (slot >= 0)
        expected = {expected, $sformatf(" base 0x%08h record 0x%016h", state.base[slot], state.record[slot])};
      expected = {expected, ");"};
      if (status == rsp_status[i] && endpoint == rsp_endpoint[i])
        matched = 1;
    end
    if (!matched) begin
      seen = $sformatf("status %0d endpoint 0x%03h", rsp_status[i], rsp_endpoint[i]);
      if (item.new_only)
        expected = {expected, $sformatf(" only generation %0d, since it waited for that batch's range",
                                        item.new_generation)};
      fail($sformatf("port %0d tag %0d page 0x%08h op %0d tenant 0x%03h: seen %s, expected%s",
                     i, item.tag, item.page, item.op, item.tenant, seen, expected));
    end

    latency = int'(cycle - item.cycle_handshake);
    if (admit_watch)
      admit_note(i, item);
    if (measure_latency) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency > MAX_LATENCY)
        fail($sformatf("port %0d latency %0d cycles without contention", i, latency));
    end

    if (rsp_status[i] != ST_GRANTED && !in_grace)
      model.add_denial(i, item, rsp_status[i], model.generations_at(edge_ps));

    case (credit_mode[i])
      CREDIT_HOLD:
        credit_owed[i]++;
      CREDIT_RANDOM: begin
        due = cycle + rng.range(0, credit_delay[i]);
        if (credit_due[i].size() > 0 && due < credit_due[i][$])
          due = credit_due[i][$];
        credit_due[i].push_back(due);
      end
      default:
        credit_due[i].push_back(cycle + credit_delay[i]);
    endcase
  endfunction

  // Runs a quarter period after each core edge: responses and ready are the
  // values of this cycle, and what is driven now is taken at the next edge.
  function automatic void port_step(int i);
    bit quiet;
    bit in_grace;

    quiet    = core_in_reset && !core_flush_pending;
    in_grace = core_in_reset && core_flush_pending;

    if (checks_live && !core_in_reset) begin
      if ($isunknown(req_ready[i]) || $isunknown(rsp_valid[i]))
        fail($sformatf("port %0d ready or response valid unknown", i));
    end

    // Response
    if (checks_live && rsp_valid[i] === 1'b1) begin
      if (quiet)
        fail($sformatf("port %0d response during reset", i));
      check_response(i, in_grace);
    end

    // Credit return
    rsp_credit[i] = 1'b0;
    if (quiet) begin
      if (credit_noise)
        rsp_credit[i] = rng.chance(50);
    end else if (credit_due[i].size() > 0 && credit_due[i][0] <= cycle) begin
      void'(credit_due[i].pop_front());
      rsp_credit[i] = 1'b1;
      credits_back[i]++;
    end

    // Request of this cycle
    if (accepted[i]) begin
      accepted[i]  = 0;
      req_valid[i] = 1'b0;
    end
    if (!req_valid[i]) begin
      if (directed[i].size() > 0)
        offer(i, directed[i].pop_front());
      else if (wants_request(i))
        offer(i, random_lookup(i));
    end
    if (req_valid[i] && req_ready[i] === 1'b1) begin
      if (quiet)
        fail($sformatf("port %0d request accepted during reset", i));
      offered[i].t_handshake     = edge_ps + period_ps;
      offered[i].cycle_handshake = cycle + 1;
      pending[i].push_back(offered[i]);
      handshakes[i]++;
      last_handshake[i] = cycle + 1;
      accepted[i] = 1;
    end
  endfunction

  // Cycles since the port last moved: a response, or the handshake of the
  // oldest lookup still waiting
  function automatic longint quiet_since(int i);
    longint last;
    last = last_response[i];
    if (pending[i].size() > 0 && pending[i][0].cycle_handshake > last)
      last = pending[i][0].cycle_handshake;
    return cycle - last;
  endfunction

  // A lookup outside the range is never held, so its port keeps the pace
  // that its credits allow
  function automatic void check_progress(int i);
    lookup_t head;
    longint  quiet_cycles;
    if (!steady[i] || core_in_reset || pending[i].size() == 0)
      return;
    head = pending[i][0];
    if (head.page >= model.range_base && head.page <= model.range_limit)
      return;
    quiet_cycles = quiet_since(i);
    if (cycle - steady_from[i] < quiet_cycles)
      quiet_cycles = cycle - steady_from[i];
    if (quiet_cycles > credit_delay[i] + MAX_LATENCY + STALL_MARGIN)
      fail($sformatf("port %0d stalled %0d cycles on tag %0d page 0x%08h outside the range 0x%08h to 0x%08h",
                     i, quiet_cycles, head.tag, head.page, model.range_base, model.range_limit));
  endfunction

  function automatic void prune_states();
    longint oldest;
    oldest = edge_ps - 400_000;
    for (int i = 0; i < PORTS; i++)
      if (pending[i].size() > 0 && pending[i][0].t_handshake < oldest)
        oldest = pending[i][0].t_handshake;
    model.prune(oldest);
  endfunction

  initial begin : core_cycles
    cycle = 0;
    wait (period_ps > 0);
    forever begin
      @(posedge clk);
      cycle++;
      edge_ps = now_ps();
      #(quarter_ns);
      if (core_flush_pending && cycle >= core_flush_cycle) begin
        for (int i = 0; i < PORTS; i++)
          flush_port(i);
        core_flush_pending = 0;
      end
      for (int i = 0; i < PORTS; i++) begin
        port_step(i);
        check_progress(i);
      end
      if (cycle % 64 == 0)
        prune_states();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(quarter_ns + 0.01);
  endtask

  function automatic bit ports_idle();
    for (int i = 0; i < PORTS; i++)
      if (pending[i].size() > 0 || directed[i].size() > 0 || req_valid[i])
        return 0;
    return 1;
  endfunction

  // Stops traffic and waits for every response
  task automatic drain();
    int waited;
    for (int i = 0; i < PORTS; i++) begin
      traffic[i] = TRAFFIC_OFF;
      if (credit_mode[i] == CREDIT_HOLD) begin
        credit_mode[i] = CREDIT_FIXED;
        release_credits(i, credit_owed[i]);
      end
    end
    waited = 0;
    while (!ports_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000)
        fail("responses missing after traffic stopped");
    end
    wait_cycles(4);
  endtask

  task automatic release_credits(int i, int count);
    if (count > credit_owed[i])
      count = credit_owed[i];
    for (int k = 0; k < count; k++)
      credit_due[i].push_back(cycle + k);
    credit_owed[i] -= count;
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  logic [31:0] ack_data;
  bit          ack_seen;

  task automatic reg_tick();
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
  endtask

  task automatic reg_ticks_wait(int count);
    repeat (count)
      reg_tick();
  endtask

  // Four-phase checks, a little before the master acts on each tick
  initial begin : register_monitor
    logic   previous_ack;
    logic   ack_now;
    int     in_reset;
    previous_ack = 1'b0;
    in_reset     = 0;
    reg_ticks    = 0;
    forever begin
      @(posedge reg_clk);
      reg_ticks++;
      reg_edge_ps = now_ps();
      #(REG_PERIOD_NS / 5.0);
      ack_now = reg_ack;
      if (!checks_live) begin
        previous_ack = 1'b0;
        continue;
      end
      if (reg_rst_n !== 1'b1) begin
        in_reset++;
        if (in_reset > REG_GRACE && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
          fail("reg_ack or reg_rdata not 0 during reg_rst_n");
        previous_ack = 1'b0;
        continue;
      end
      in_reset = 0;
      if ($isunknown(ack_now))
        fail("reg_ack unknown");
      if (ack_now && !previous_ack && !reg_req)
        fail("reg_ack rose without reg_req");
      // rst_n alone clears the core's acknowledge, so reg_ack can fall with
      // reg_req still 1 until the crossing has settled after the release
      if (!ack_now && previous_ack && reg_req && !core_in_reset
          && now_ps() > core_reset_end_ps + longint'(REG_PERIOD_NS * 4000.0))
        fail("reg_ack fell while reg_req was 1");
      if (ack_now && previous_ack && reg_rdata !== ack_data && !reg_we)
        fail($sformatf("reg_rdata changed while reg_ack was 1 (0x%08h to 0x%08h)", ack_data, reg_rdata));
      if (ack_now && !previous_ack)
        ack_data = reg_rdata;
      previous_ack = ack_now;
    end
  end

  // One whole access; done is 0 when reg_rst_n cut it off
  task automatic reg_raw(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output longint t_request, output longint t_ack,
                         output bit done);
    int     waited;
    longint start_tick;
    done      = 0;
    read_data = '0;
    t_ack     = 0;
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
    t_request = now_ps();
    start_tick = reg_ticks;
    waited    = 0;
    forever begin
      reg_tick();
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("no reg_ack for address 0x%04h", address));
    end
    read_data = reg_rdata;
    t_ack     = now_ps();
    if (trace)
      $display("TRACE %0d reg %s 0x%04h 0x%08h", cycle, write ? "write" : "read", address,
               write ? data : read_data);
    if (core_reset_end_ps < t_request && !core_in_reset && reg_ticks - start_tick > REG_ACCESS_MAX)
      fail($sformatf("access to 0x%04h took %0d reg_clk cycles", address, reg_ticks - start_tick));
    reg_req = 1'b0;
    waited  = 0;
    forever begin
      reg_tick();
      if (reg_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 400)
        fail($sformatf("reg_ack stuck after address 0x%04h", address));
    end
    done = 1;
  endtask

  // Keeps the model's staging and range registers in step with a write that
  // was performed
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    if (model.is_stage(address)) begin
      model.write_stage(address, data);
      return;
    end
    case (address)
      A_RANGE_BASE:  model.range_base  = data;
      A_RANGE_LIMIT: model.range_limit = data;
      default: ;
    endcase
  endfunction

  // A CONTROL write can reach the slices before reg_ack rises, so the model
  // takes it as reg_req rises, before any response that may show it
  task automatic control_access(logic [1:0] value);
    logic [31:0] unused;
    longint      t_request;
    longint      t_ack;
    bit          done;
    model.control_write({30'd0, value}, now_ps());
    reg_raw(1, A_CONTROL, {30'd0, value}, unused, t_request, t_ack, done);
    if (!done)
      fail("CONTROL write cut off");
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    longint      t_request;
    longint      t_ack;
    bit          done;
    if (address == A_COMMIT)
      fail("bench wrote COMMIT outside the batch task");
    if (address == A_CONTROL) begin
      control_access(data[1:0]);
      return;
    end
    reg_raw(1, address, data, unused, t_request, t_ack, done);
    if (!done)
      fail($sformatf("write to 0x%04h cut off", address));
    model_write(address, data);
  endtask

  task automatic reg_read_raw(logic [15:0] address, output logic [31:0] data,
                              output longint t_request, output longint t_ack);
    bit done;
    reg_raw(0, address, 32'd0, data, t_request, t_ack, done);
    if (!done)
      fail($sformatf("read of 0x%04h cut off", address));
  endtask

  // Read checked against the model where it knows the value
  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [31:0] value;
    logic [31:0] mask;
    longint      t_request;
    longint      t_ack;
    reg_read_raw(address, data, t_request, t_ack);
    if (model.expected_read(address, value, mask) && ((data ^ value) & mask) != 0)
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // --------------------------------------------------------------------------
  // Engine status and batches
  // --------------------------------------------------------------------------

  // A CONTROL change reaches the slices within this time after software sees
  // that it no longer waits
  function automatic longint control_margin();
    return 16 * period_ps;
  endfunction

  // Polls STATUS until the engine is idle and no CONTROL change waits; every
  // change made before is then in force
  task automatic wait_idle(output logic [31:0] status, output longint t_idle);
    longint t_request;
    int     polls;
    polls = 0;
    forever begin
      reg_read_raw(A_STATUS, status, t_request, t_idle);
      if ($isunknown(status))
        fail($sformatf("STATUS has unknown bits: %b", status));
      if (status[ST_CTRL_PENDING])
        foreach (model.states[j])
          if (model.states[j].latest == NEVER && model.states[j].control_change &&
              model.states[j].earliest < t_request)
            model.states[j].earliest = t_request;
      if (!status[ST_BUSY] && !status[ST_CTRL_PENDING])
        break;
      polls++;
      if (polls > 200)
        fail($sformatf("engine still busy, STATUS 0x%08h", status));
    end
    foreach (model.states[j])
      if (model.states[j].latest == NEVER)
        model.states[j].latest = t_idle + (model.states[j].control_change ? control_margin() : 0);
  endtask

  task automatic check_status(logic [31:0] status);
    logic [31:0] value;
    logic [31:0] mask;
    value = model.status_word();
    mask  = model.status_mask();
    if (((status ^ value) & mask) != 0)
      fail($sformatf("STATUS 0x%08h, expected 0x%08h under mask 0x%08h", status, value, mask));
  endtask

  task automatic settle();
    logic [31:0] status;
    longint      t_idle;
    wait_idle(status, t_idle);
    check_status(status);
  endtask

  task automatic commit_start(int count, output bit written);
    logic [31:0] unused;
    longint      t_request;
    longint      t_ack;
    bit          done;
    // Taken before the access for the same reason as a CONTROL write
    written = model.commit(count, now_ps());
    reg_raw(1, A_COMMIT, 32'(count), unused, t_request, t_ack, done);
    if (!done)
      fail("COMMIT cut off");
  endtask

  task automatic commit(int count);
    bit written;
    commit_start(count, written);
    settle();
  endtask

  task automatic set_control(logic [1:0] value);
    reg_write(A_CONTROL, {30'd0, value});
    settle();
  endtask

  task automatic set_range(logic [31:0] base, logic [31:0] limit);
    if (model.range_base != base)
      reg_write(A_RANGE_BASE, base);
    if (model.range_limit != limit)
      reg_write(A_RANGE_LIMIT, limit);
  endtask

  // Writes only what differs from the staged entry
  task automatic stage_entry(int e, int slot, logic [31:0] base, logic [63:0] record);
    logic [15:0] address;
    bit          known;
    address = A_STAGE + 16'(16 * e);
    known   = model.stage_known[e];
    if (!known || model.stage_slot[e] != 10'(slot))
      reg_write(address, 32'(slot));
    if (!known || model.stage_base[e] != base)
      reg_write(address + 16'h4, base);
    if (!known || model.stage_lo[e] != record[31:0])
      reg_write(address + 16'h8, record[31:0]);
    if (!known || model.stage_hi[e] != record[63:32])
      reg_write(address + 16'hC, record[63:32]);
    model.stage_known[e] = 1;
  endtask

  // --------------------------------------------------------------------------
  // Master table and log reads
  // --------------------------------------------------------------------------

  // Low half then high half; the pair must be one whole word of a state
  // that may have been in force during the low half
  task automatic check_master(int slot, int high_slot = -1);
    logic [31:0] low;
    logic [31:0] high;
    longint      t_request;
    longint      t_ack;
    longint      t_unused;
    int          index[$];
    logic [63:0] word;
    bit          match;
    string       expected;
    if (high_slot < 0)
      high_slot = slot;
    reg_read_raw(A_MASTER + 16'(8 * slot), low, t_request, t_ack);
    reg_read_raw(A_MASTER + 16'(8 * high_slot) + 16'h4, high, t_unused, t_unused);
    model.candidates(t_request, t_ack, index);
    match     = 0;
    expected  = "";
    foreach (index[k]) begin
      word = model.states[index[k]].master[slot];
      expected = {expected, $sformatf(" 0x%016h", word)};
      if (word == {high, low})
        match = 1;
      if (model.states[index[k]].master_between.exists(slot) && t_request <= model.states[index[k]].latest) begin
        word = model.states[index[k]].master_between[slot];
        expected = {expected, $sformatf(" 0x%016h", word)};
        if (word == {high, low})
          match = 1;
      end
    end
    if (!match)
      fail($sformatf("MASTER[%0d] read 0x%08h_%08h, expected one of%s", slot, high, low, expected));
  endtask

  task automatic read_log_entry(int n, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    longint      t_unused;
    reg_read_raw(A_LOG + 16'(8 * n), low, t_unused, t_unused);
    reg_read_raw(A_LOG + 16'(8 * n) + 16'h4, high, t_unused, t_unused);
    entry = {high, low};
  endtask

  // Every entry read must be one whole denial of its slice
  task automatic check_log_entry_whole(int n);
    logic [63:0] entry;
    read_log_entry(n, entry);
    if (entry[55:54] == ST_GRANTED)
      fail($sformatf("LOG[%0d] = 0x%016h has status 0", n, entry));
    if (model.find_denial(entry, 1 << 30) < 0)
      fail($sformatf("LOG[%0d] = 0x%016h matches no denial of slice %0d", n, entry, entry[57:56]));
  endtask

  // With traffic stopped: pointer, overwrite and drop counts, and the newest
  // entries in order per slice
  task automatic check_log(int entries_to_read);
    logic [31:0] pointer;
    logic [31:0] drops;
    longint      t_unused;
    longint      written;
    longint      overwritten;
    int          count;
    int          position[4];
    int          found;
    longint      skipped;
    logic [63:0] entry;
    logic [63:0] log_entries[$];

    wait_cycles(64);
    reg_read_raw(A_LOG_DROPS, drops, t_unused, t_unused);
    reg_read_raw(A_LOG_POINTER, pointer, t_unused, t_unused);
    if (longint'(drops) > longint'(model.denial_count))
      fail($sformatf("LOG_DROPS %0d above the %0d denials", drops, model.denial_count));
    written     = longint'(model.denial_count) - longint'(drops);
    overwritten = (written > LOG_ENTRIES) ? written - LOG_ENTRIES : 0;
    if (overwritten > 16'hFFFF)
      overwritten = 16'hFFFF;
    if (pointer[7:0] != 8'(written % LOG_ENTRIES) || longint'(pointer[31:16]) != overwritten)
      fail($sformatf("LOG_POINTER 0x%08h after %0d denials and %0d drops", pointer, model.denial_count, drops));

    count = (written < entries_to_read) ? int'(written) : entries_to_read;
    if (count > LOG_ENTRIES)
      count = LOG_ENTRIES;
    for (int k = 0; k < count; k++) begin
      read_log_entry(int'((written - 1 - k) % LOG_ENTRIES), entry);
      log_entries.push_back(entry);
    end

    for (int s = 0; s < 4; s++)
      position[s] = model.denials[s].size();
    skipped = 0;
    foreach (log_entries[k]) begin
      entry = log_entries[k];
      found = model.find_denial(entry, position[entry[57:56]]);
      if (found < 0)
        fail($sformatf("log entry %0d back = 0x%016h is out of order or matches no denial of slice %0d",
                       k, entry, entry[57:56]));
      skipped += position[entry[57:56]] - 1 - found;
      position[entry[57:56]] = found;
    end
    if (skipped > longint'(drops))
      fail($sformatf("log misses %0d denials but counts %0d drops", skipped, drops));
  endtask

  // --------------------------------------------------------------------------
  // Table layouts
  // --------------------------------------------------------------------------

  logic [31:0] layout_base  [CAPACITY];
  logic [63:0] layout_record[CAPACITY];
  logic [9:0]  tenants[8];

  function automatic logic [63:0] random_record(logic [31:0] limit);
    logic [2:0] permission;
    permission = rng.chance(60) ? 3'b111 : 3'(rng.range(0, 7));
    return make_record(!rng.chance(5), permission, tenants[rng.range(0, 7)], 12'(rng.word()), limit);
  endfunction

  // Every slot a base of its own, slot 0 above page 0. The four slots of a
  // group share one record, so the load needs fewer register writes.
  //
  // The upper-level keys (every 16th slot) follow a fixed pattern whose low
  // 26 bits are complemented in the second variant, so each of those bits is
  // seen at 0 and at 1 over the two runs. The other slots of a node lie
  // within 2^20 pages above their key, and the last one is widened up to the
  // next key, so a page just below a key always hits an aperture of its own.
  function automatic logic [31:0] key_base(int q, int variant);
    logic [7:0]  high;
    logic [23:0] low;
    low = 24'(q * 32'h9E37_79B1 >> 5);
    if (variant == 0)
      high = 8'(4 * q + (~(3 * q) & 3));
    else
      high = 8'(8'h10 + 3 * q);
    return {high, (variant == 0) ? low : ~low};
  endfunction

  function automatic void layout_full(int variant = 0);
    logic [31:0] offsets[$];
    logic [31:0] key;
    logic [31:0] span;
    logic [31:0] gap;
    logic [31:0] limit;
    logic [63:0] record;
    int          slot;
    layout_base[0]   = 32'h0000_0040;
    layout_record[0] = make_record(1, 3'b111, tenants[0], 12'h0A0, 32'h0000_007F);
    layout_base[1]   = 32'h0000_0100;
    layout_record[1] = make_record(1, 3'b111, tenants[1], 12'h0A1, 32'h0000_01FF);
    for (int q = 0; q < CAPACITY / 16; q++) begin
      key = (q == 0) ? 32'h0000_0200 : key_base(q, variant);
      if (q > 0)
        layout_base[16 * q] = key;
      span = 32'h000F_FFFF;
      if (q + 1 < CAPACITY / 16 && (key_base(q + 1, variant) - key) / 2 < span)
        span = (key_base(q + 1, variant) - key) / 2;
      if (span == 0)
        span = 1;
      offsets.delete();
      for (int k = 1; k < 16; k++)
        offsets.push_back(32'(rng.range(1, span)));
      offsets.sort();
      for (int k = 1; k < 16; k++) begin
        slot = 16 * q + k;
        if (slot < 2)
          continue;
        layout_base[slot] = (k > 1 && rng.chance(2)) ? layout_base[slot - 1] : key + offsets[k - 1];
      end
    end
    for (int group = 0; group < CAPACITY / 4; group++) begin
      for (int k = 0; k < 4; k++) begin
        if (group * 4 + k < 2)
          continue;
        if (k == 0 || group == 0) begin
          gap = (group * 4 + 4 < CAPACITY) ? layout_base[group * 4 + 4] - layout_base[group * 4 + k] : 32'h0000_1000;
          if (rng.chance(30))
            limit = layout_base[group * 4 + k] + gap - ((gap > 0) ? 32'd1 : 32'd0);
          else
            limit = layout_base[group * 4 + k] + 32'(rng.range(0, (gap > 32'h2_0000) ? 32'h1_FFFF : gap));
          record = random_record(limit);
          record[REC_GEN_LSB +: GEN_W] = 6'(rng.word());
          if (group % 4 == 0)
            record[REC_VALID_BIT] = 1'b1;
        end
        layout_record[group * 4 + k] = record;
      end
    end
    // Last slot of each node open up to the next key
    for (int q = 1; q < CAPACITY / 16; q++) begin
      slot   = 16 * q - 1;
      record = make_record(1, 3'b111, tenants[q % 8], 12'(rng.word()), layout_base[16 * q] - 32'd1);
      record[REC_GEN_LSB +: GEN_W] = 6'(rng.word());
      layout_record[slot] = record;
    end
  endfunction

  // Unused slots at base 0 below a band of apertures: cheap to load, since
  // the unused entries differ only in their slot
  function automatic void layout_band(int used);
    logic [31:0] base;
    int          first;
    first = CAPACITY - used;
    for (int s = 0; s < first; s++) begin
      layout_base[s]   = '0;
      layout_record[s] = '0;
    end
    base = 32'h0000_0100;
    for (int s = first; s < CAPACITY; s++) begin
      layout_base[s]   = base;
      layout_record[s] = random_record(base + 32'(rng.range(0, 200)));
      base = base + 32'(rng.range(1, 256));
    end
  endfunction

  // Batches 4q to 4q+3 write groups 16q to 16q+15, entry e holding group
  // 16q+e, so an entry changes only its slot and base within a group
  task automatic load_layout();
    int slot;
    set_range(32'h0, 32'hFFFF_FFFF);
    for (int batch = 0; batch < CAPACITY / STAGE_ENTRIES; batch++) begin
      for (int e = 0; e < STAGE_ENTRIES; e++) begin
        slot = 4 * (16 * (batch / 4) + e) + batch % 4;
        stage_entry(e, slot, layout_base[slot], layout_record[slot]);
      end
      commit(STAGE_ENTRIES);
    end
    if (!model.current().full || !model.current().sorted())
      fail("bench layout is incomplete or out of order");
  endtask

  // --------------------------------------------------------------------------
  // Directed lookups
  // --------------------------------------------------------------------------

  function automatic lookup_t probe(logic [31:0] page, logic [1:0] op, logic [9:0] tenant);
    lookup_t item;
    item.page            = page;
    item.offset          = 16'(rng.word());
    item.op              = op;
    item.tenant          = tenant;
    item.tag             = '0;
    item.t_handshake     = 0;
    item.cycle_handshake = 0;
    item.new_only        = 0;
    item.new_generation  = '0;
    return item;
  endfunction

  // Probes each slot at its edges on every port, so the four replicas agree
  task automatic probe_slots(int slots[$]);
    mrr_state    table_state;
    logic [31:0] base;
    logic [31:0] limit;
    logic [9:0]  tenant;
    table_state = model.current();
    foreach (slots[k]) begin
      base   = table_state.base[slots[k]];
      limit  = table_state.record[slots[k]][31:0];
      tenant = table_state.record[slots[k]][REC_TENANT_LSB +: TENANT_W];
      for (int i = 0; i < PORTS; i++) begin
        directed[i].push_back(probe(base, 2'((k + i) % 3), tenant));
        directed[i].push_back(probe(limit, 2'((k + i + 1) % 3), tenant));
        directed[i].push_back(probe(limit + 32'd1, OP_READ, tenant));
        directed[i].push_back(probe(base - 32'd1, OP_WRITE, tenant));
        directed[i].push_back(probe(base, OP_DENIED, tenant));
        directed[i].push_back(probe(base, OP_READ, tenant ^ 10'h155));
      end
    end
    drain();
  endtask

  task automatic probe_pages(logic [31:0] pages[$]);
    mrr_state    table_state;
    int          slot;
    logic [9:0]  tenant;
    table_state = model.current();
    foreach (pages[k]) begin
      slot   = table_state.select_slot(pages[k]);
      tenant = (slot >= 0) ? table_state.record[slot][REC_TENANT_LSB +: TENANT_W] : 10'd0;
      for (int i = 0; i < PORTS; i++)
        for (int op = 0; op < 4; op++)
          directed[i].push_back(probe(pages[k], 2'(op), tenant));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  // rst_n is released a set fraction of a period after a clk edge, so that
  // the edge that first samples it is known in every simulator
  localparam real RELEASE_FRACTION = 0.4;

  task automatic release_core();
    @(posedge clk);
    #(RELEASE_FRACTION * period_ns);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_releases++;
  endtask

  task automatic initial_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset       = 1;
    core_flush_pending  = 0;
    core_reset_start_ps = 0;
    repeat (24)
      @(posedge clk);
    repeat (4)
      @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    reg_release_tick = reg_ticks;
    release_core();
    core_in_reset     = 0;
    core_reset_end_ps = now_ps();
    model.states[0].latest = 0;
    wait_cycles(2);
    checks_live = 1;
  endtask

  task automatic check_reset_registers();
    logic [31:0] status;
    logic [31:0] data;
    longint      t_unused;
    first_access(0, A_ID, 32'd0, data);
    if (data != ID_VALUE)
      fail($sformatf("first read of ID after reset gave 0x%08h", data));
    reg_check(A_CAPACITY);
    reg_check(A_CONTROL);
    reg_check(A_RANGE_BASE);
    reg_check(A_RANGE_LIMIT);
    reg_read_raw(A_STATUS, status, t_unused, t_unused);
    if ((status & ~32'd1) != 32'd0)
      fail($sformatf("STATUS 0x%08h after reset", status));
  endtask

  task automatic start();
    initial_reset();
    check_reset_registers();
    // Lookups before the table is loaded are answered no aperture
    for (int i = 0; i < PORTS; i++)
      for (int k = 0; k < 4; k++)
        directed[i].push_back(probe(rng.word(), 2'(k), 10'(rng.word())));
    drain();
    settle();
  endtask

  task automatic pass();
    // Every release must have been checked; a count short of it means the
    // bench ended inside a check
    $display("rst_n releases with ready checked on its exact edge: %0d of %0d", ready_checks, core_releases);
    $display("register accesses made on the first edge after a reset: %0d", first_accesses);
    $display("rst_n entries with ready checked on the second edge: %0d", entry_checks);
    if (ready_checks != core_releases)
      fail("a release of rst_n went unchecked");
    $display("FIGURE cycles %0d", cycle);
    $display("test %s passed", test_name);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Toggled region: entries 0 to 7 hold state A of eight slots and entries
  // 8 to 15 state B of the same slots, so COMMIT 8 and COMMIT 16 alternate
  // the region between A and B without new staging writes
  // --------------------------------------------------------------------------

  int          region_first;
  logic [31:0] region_low;
  logic [31:0] region_high;
  int          region_count;

  task automatic stage_region(int first);
    mrr_state    table_state;
    logic [31:0] upper;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] bases[$];
    logic [31:0] limit;
    logic [63:0] record;
    int          slot;

    table_state  = model.current();
    region_first = first;
    if (first == 0)
      low = 32'd0;
    else
      low = table_state.base[first-1] + (table_state.base[first] - table_state.base[first-1] + 32'd1) / 2;
    upper = (first + 8 < CAPACITY) ? table_state.base[first+8] : 32'hFFFF_FFFF;
    high  = upper;

    for (int k = 0; k < 8; k++)
      bases.push_back(32'(rng.range(longint'(low), longint'(upper))));
    bases.sort();

    for (int k = 0; k < 8; k++) begin
      slot   = first + k;
      record = table_state.master[slot];
      if (record[31:0] > high)
        high = record[31:0];
      if (record[31:0] < low)
        low = record[31:0];
      stage_entry(k, slot, table_state.base[slot], record);
    end
    for (int k = 0; k < 8; k++) begin
      slot  = first + k;
      limit = bases[k];
      if (k < 7 && bases[k+1] > bases[k])
        limit = bases[k] + 32'(rng.range(0, longint'(bases[k+1] - bases[k]) - 1));
      else if (k == 7 && upper > bases[k])
        limit = bases[k] + 32'(rng.range(0, longint'(upper - bases[k]) - 1));
      record = random_record(limit);
      if (limit > high)
        high = limit;
      stage_entry(8 + k, slot, bases[k], record);
    end
    // The first COMMIT takes all 16 entries, so that it changes the region
    // while the slices still hold the previous range
    region_low   = low;
    region_high  = high;
    region_count = 8;
    set_range(low, high);
  endtask

  function automatic int next_region_count();
    region_count = (region_count == 16) ? 8 : 16;
    return region_count;
  endfunction

  function automatic void region_slots(ref int slots[$]);
    slots.delete();
    for (int k = 0; k < 8; k++)
      slots.push_back(region_first + k);
  endfunction

  function automatic void focus_region(int i, int percent);
    focus_low[i]     = region_low;
    focus_high[i]    = region_high;
    focus_percent[i] = percent;
  endfunction

  // --------------------------------------------------------------------------
  // Core and register-port resets
  // --------------------------------------------------------------------------

  // rst_n lasts at least length_cycles of clk and 4 cycles of reg_clk
  task automatic core_reset(int length_cycles);
    mrr_state reset_state;
    real      length_ns;
    rst_n = 1'b0;
    core_reset_start_ps = now_ps();
    core_in_reset       = 1;
    core_flush_cycle    = cycle + CORE_GRACE;
    core_flush_pending  = 1;
    model.core_reset(core_reset_start_ps);
    length_ns = length_cycles * period_ns;
    if (length_ns < 4.0 * REG_PERIOD_NS)
      length_ns = 4.0 * REG_PERIOD_NS;
    #(length_ns);
    release_core();
    reset_state = model.current();
    reset_state.latest = now_ps();
    core_in_reset     = 0;
    core_reset_end_ps = now_ps();
  endtask

  // req_ready after rst_n is released: 0 on the first and second edges,
  // while the reset is still synchronised, and 1 from the third. A release
  // within a few picoseconds of an edge would leave the edges ambiguous, and
  // the bench never makes one.
  localparam int READY_EDGE = 2;

  initial begin : ready_after_reset
    longint release_ps;
    longint since_edge_ps;
    forever begin
      @(posedge rst_n);
      release_ps    = now_ps();
      since_edge_ps = release_ps - edge_ps;
      if (since_edge_ps < 10 || since_edge_ps > period_ps - 10)
        fail($sformatf("rst_n released %0d ps after a clk edge, too close to tell the edges apart",
                       since_edge_ps));
      for (int e = 1; e <= READY_EDGE + 1; e++) begin
        @(posedge clk);
        #(quarter_ns);
        if (rst_n !== 1'b1)
          break;
        for (int i = 0; i < PORTS; i++) begin
          if (trace)
            $display("TRACE %0d ready %0d edge %0d after rst_n: %b", cycle, i, e, req_ready[i]);
          if (e <= READY_EDGE && req_ready[i] !== 1'b0)
            fail($sformatf("port %0d ready on edge %0d after rst_n was released", i, e));
          if (e > READY_EDGE && req_ready[i] !== 1'b1)
            fail($sformatf("port %0d not ready %0d edges after rst_n was released", i, e));
        end
        if (e > READY_EDGE)
          ready_checks++;
      end
    end
  end

  // req_ready after rst_n falls: 0 from the second clk edge on, since the
  // slice is then in reset and takes no transfer. A fall within a few
  // picoseconds of an edge leaves the edges ambiguous and is not judged.
  initial begin : ready_on_reset_entry
    longint since_edge_ps;
    forever begin
      @(negedge rst_n);
      since_edge_ps = now_ps() - edge_ps;
      if (!checks_live || since_edge_ps < 10 || since_edge_ps > period_ps - 10)
        continue;
      repeat (2)
        @(posedge clk);
      #(quarter_ns);
      if (rst_n !== 1'b0)
        continue;
      for (int i = 0; i < PORTS; i++) begin
        if (trace)
          $display("TRACE %0d ready %0d edge 2 after rst_n fell: %b", cycle, i, req_ready[i]);
        if (req_ready[i] !== 1'b0)
          fail($sformatf("port %0d ready on edge 2 after rst_n fell", i));
      end
      entry_checks++;
    end
  end

  task automatic register_reset(int length_ticks);
    reg_rst_n = 1'b0;
    repeat (length_ticks)
      reg_tick();
    reg_rst_n = 1'b1;
    reg_release_tick = reg_ticks;
  endtask

  // The first access after a reset starts on the first reg_clk edge after
  // the reset ends. reg_rst_n ends on the second reg_clk edge after its
  // release and rst_n on the second clk edge after its own, and reg_req
  // rises a quarter period after the last reg_clk edge at or before that
  // point.
  task automatic first_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    longint raise_ps;
    longint t_request;
    longint t_ack;
    bit     done;
    wait (reg_ticks >= reg_release_tick + 2);
    wait (!core_in_reset && cycle >= core_release_cycle + 2);
    raise_ps = reg_edge_ps + longint'(REG_PERIOD_NS * 250.0);
    if (now_ps() < raise_ps)
      #((raise_ps - now_ps()) / 1000.0);
    if (reg_req !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("register port busy at the first access after reset (reg_req %b, reg_ack %b)",
                     reg_req, reg_ack));
    reg_raw(write, address, data, read_data, t_request, t_ack, done);
    if (!done)
      fail($sformatf("first access to 0x%04h after reset cut off", address));
    first_accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  // Base and limit of each slot on every port
  task automatic probe_edges(int slots[$]);
    mrr_state    table_state;
    logic [9:0]  tenant;
    table_state = model.current();
    foreach (slots[k]) begin
      tenant = table_state.record[slots[k]][REC_TENANT_LSB +: TENANT_W];
      for (int i = 0; i < PORTS; i++) begin
        directed[i].push_back(probe(table_state.base[slots[k]], 2'((slots[k] + i) % 3), tenant));
        directed[i].push_back(probe(table_state.record[slots[k]][31:0], 2'((slots[k] + i + 1) % 3), tenant));
      end
    end
    drain();
  endtask

  // Pages one bit away from each key, with the pages on either side of the
  // upper-level keys: every bit of those keys, some random bits of the others
  task automatic probe_key_bits(int other_bits);
    mrr_state    table_state;
    logic [31:0] pages[$];
    logic [9:0]  tenant;
    int          slot;
    table_state = model.current();
    for (int s = 0; s < CAPACITY; s++) begin
      pages.delete();
      if (s % 16 == 0) begin
        for (int b = 0; b < PAGE_W; b++)
          pages.push_back(table_state.base[s] ^ (32'd1 << b));
        pages.push_back(table_state.base[s] - 32'd1);
        pages.push_back(table_state.base[s]);
        pages.push_back(table_state.base[s] + 32'd1);
      end else begin
        repeat (other_bits)
          pages.push_back(table_state.base[s] ^ (32'd1 << rng.range(0, PAGE_W - 1)));
      end
      foreach (pages[k]) begin
        slot   = table_state.select_slot(pages[k]);
        tenant = (slot >= 0) ? table_state.record[slot][REC_TENANT_LSB +: TENANT_W] : 10'd0;
        for (int i = 0; i < PORTS; i++)
          directed[i].push_back(probe(pages[k], 2'((k + i) % 3), tenant));
      end
    end
    drain();
  endtask

  task automatic busy_traffic(int focus_ports, int percent);
    int first;
    first = int'(rng.range(0, PORTS - 1));
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]      = rng.chance(70) ? TRAFFIC_FULL : TRAFFIC_BURST;
      burst_max[i]    = int'(rng.range(1, 12));
      gap_max[i]      = int'(rng.range(0, 10));
      // Late credits back the queue up, so ranges also arrive with two to
      // four lookups waiting
      credit_mode[i]  = rng.chance(50) ? CREDIT_FIXED : CREDIT_RANDOM;
      credit_delay[i] = rng.chance(60) ? FULL_RATE_DELAY : int'(rng.range(FULL_RATE_DELAY + 1, 24));
      if ((i - first + PORTS) % PORTS < focus_ports)
        focus_region(i, percent);
      else
        focus_percent[i] = 0;
    end
  endtask

  task automatic quiet_ports();
    drain();
    for (int i = 0; i < PORTS; i++)
      port_defaults(i);
  endtask

  task automatic measure_latency_phase();
    mrr_state table_state;
    int       slot;
    table_state     = model.current();
    measure_latency = 1;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < PORTS; i++) begin
        slot = int'(rng.range(0, CAPACITY - 1));
        directed[i].push_back(probe(table_state.base[slot], 2'(k % 3),
                                    table_state.record[slot][REC_TENANT_LSB +: TENANT_W]));
      end
      drain();
    end
    measure_latency = 0;
  endtask

  task automatic test_workload();
    int          slots[$];
    logic [31:0] pages[$];
    int          regions[$];
    int          gap;
    bit          written;

    start();
    layout_full();
    load_layout();
    set_control(2'b01);

    // Every slot on every port
    for (int s = 0; s < CAPACITY; s++)
      slots.push_back(s);
    probe_edges(slots);
    probe_key_bits(2);

    // Slot 0 starts above page 0
    pages = '{32'h0, 32'h3F, 32'h40, 32'h41, 32'h7F, 32'h80, 32'hFF, 32'h100, 32'h1FF, 32'h200};
    probe_pages(pages);

    measure_latency_phase();

    // Steady window without updates
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]      = TRAFFIC_FULL;
      credit_mode[i]  = CREDIT_FIXED;
      credit_delay[i] = FULL_RATE_DELAY;
    end
    wait_cycles(200);
    window_responses = 0;
    window_open      = 1;
    wait_cycles(2000);
    window_open      = 0;
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_responses) / 2000.0);
    $display("FIGURE latency_cycles %0d", latency_max);

    // Batches under full traffic, ranges landing at every offset
    regions = '{0, 120, 136, 1016};
    repeat (2)
      regions.push_back(int'(rng.range(1, CAPACITY - 9)));
    foreach (regions[r]) begin
      stage_region(regions[r]);
      busy_traffic(2, 50);
      for (int c = 0; c < 8; c++) begin
        gap = int'(rng.range(0, 12));
        reg_ticks_wait(gap);
        if (rng.chance(30))
          busy_traffic(int'(rng.range(0, 4)), int'(rng.range(20, 100)));
        commit_start(next_region_count(), written);
        if (!written)
          fail("region batch rejected");
        settle();
      end
      quiet_ports();
      region_slots(slots);
      probe_slots(slots);
    end
    check_log(16);
  endtask

  // ==========================================================================
  // Updates
  // ==========================================================================

  // One slot moved to a new base or record, with a range that covers both
  task automatic rewrite_slot(int slot, logic [31:0] base, logic [63:0] record);
    mrr_state    table_state;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] old;
    table_state = model.current();
    old  = table_state.master[slot];
    low  = (base < table_state.base[slot]) ? base : table_state.base[slot];
    high = (base > table_state.base[slot]) ? base : table_state.base[slot];
    if (record[31:0] > high)
      high = record[31:0];
    if (old[31:0] > high)
      high = old[31:0];
    if (record[31:0] < low)
      low = record[31:0];
    if (old[31:0] < low)
      low = old[31:0];
    stage_entry(0, slot, base, record);
    set_range(low, high);
    commit(1);
  endtask

  task automatic probe_around(int slot, logic [31:0] other_base);
    mrr_state    table_state;
    logic [31:0] pages[$];
    table_state = model.current();
    pages.push_back(table_state.base[slot]);
    pages.push_back(table_state.base[slot] - 32'd1);
    pages.push_back(table_state.base[slot] + 32'd1);
    pages.push_back(other_base);
    pages.push_back(other_base - 32'd1);
    pages.push_back(table_state.record[slot][31:0]);
    pages.push_back(table_state.record[slot][31:0] + 32'd1);
    probe_pages(pages);
    check_master(slot);
  endtask

  // Lowers and raises the base of a slot, then restores it
  task automatic move_base(int slot);
    mrr_state    table_state;
    logic [31:0] base;
    logic [31:0] below;
    logic [31:0] above;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [63:0] record;
    table_state = model.current();
    base   = table_state.base[slot];
    record = table_state.master[slot];
    below  = (slot == 0) ? 32'd0 : table_state.base[slot-1];
    above  = (slot + 1 < CAPACITY) ? table_state.base[slot+1] : 32'hFFFF_FFFF;
    lower  = below + (base - below) / 2 + ((base - below > 1) ? 32'd1 : 32'd0);
    upper  = base + ((record[31:0] > base) ? (record[31:0] - base) / 2 : 32'd1);
    if (upper > above)
      upper = above;
    rewrite_slot(slot, lower, record);
    probe_around(slot, base);
    rewrite_slot(slot, upper, record);
    probe_around(slot, base);
    rewrite_slot(slot, base, record);
    probe_around(slot, lower);
  endtask

  // --------------------------------------------------------------------------
  // Ranges that move from batch to batch
  // --------------------------------------------------------------------------

  localparam int SHIFT_SLOTS   = 8;
  localparam int SHIFT_BATCHES = 8;

  // Slices take the range in one step, so a hold seen on one port has
  // reached the others within these cycles
  localparam int RANGE_SKEW    = 4;

  int          shift_first[2];
  logic [31:0] shift_low  [2];
  logic [31:0] shift_high [2];

  function automatic void shift_span(int region);
    mrr_state table_state;
    int       first;
    table_state = model.current();
    first = shift_first[region];
    shift_low[region]  = table_state.base[first];
    shift_high[region] = table_state.base[first + SHIFT_SLOTS - 1];
    // Slots of a group share one record, so a limit may lie below its base
    for (int s = first; s < first + SHIFT_SLOTS; s++) begin
      if (table_state.master[s][31:0] > shift_high[region])
        shift_high[region] = table_state.master[s][31:0];
      if (table_state.master[s][31:0] < shift_low[region])
        shift_low[region] = table_state.master[s][31:0];
    end
  endfunction

  // New records on the same bases and limits, so every page of the region
  // stays an aperture and mostly changes its answer
  task automatic stage_shift(int region);
    mrr_state    table_state;
    logic [63:0] record;
    int          slot;
    table_state = model.current();
    for (int e = 0; e < SHIFT_SLOTS; e++) begin
      slot   = shift_first[region] + e;
      record = random_record(table_state.master[slot][31:0]);
      stage_entry(e, slot, table_state.base[slot], record);
    end
  endtask

  // Region 0 lies below region 1. Each range reaches up to three quarters of
  // the way to the other region and no further, so that two ranges in a row
  // are disjoint or overlap without covering each other's slots.
  task automatic set_shift_range(int region);
    logic [31:0] gap;
    logic [31:0] low;
    logic [31:0] high;
    gap = shift_low[1] - shift_high[0];
    low  = shift_low[region];
    high = shift_high[region];
    if (region == 0) begin
      low  = low - 32'(rng.range(0, longint'(low / 4)));
      high = high + 32'(rng.range(0, longint'(gap / 4 * 3)));
    end else begin
      low  = low - 32'(rng.range(0, longint'(gap / 4 * 3)));
      high = high + 32'(rng.range(0, longint'((32'hFFFF_FFFF - high) / 4)));
    end
    set_range(low, high);
  endtask

  // The sentinel port runs at full rate inside the new range and shows when
  // the range arrives. The other three fill their queues with every credit
  // held and get their credits back once the range is in. The held port
  // waits inside the new range, so its queued lookups must all see the new
  // table. The two steady ports wait in the previous range, which the new
  // one leaves out, so their lookups must go on at once. The roles rotate
  // over the ports from batch to batch.
  task automatic shifting_ranges();
    int     region;
    int     sentinel;
    int     held;
    int     waited;
    int     holds_seen;
    int     slots[$];
    bit     written;
    bit     seen;

    shift_first[0] = int'(rng.range(260, 400));
    shift_first[1] = int'(rng.range(700, 1000));
    shift_span(0);
    shift_span(1);
    if (shift_high[0] >= shift_low[1])
      fail("bench regions for shifted ranges overlap");
    holds_seen = 0;

    for (int batch = 0; batch < SHIFT_BATCHES; batch++) begin
      region   = batch % 2;
      sentinel = batch % PORTS;
      held     = (batch + 1) % PORTS;

      // Traffic of this batch
      for (int i = 0; i < PORTS; i++) begin
        steady[i]       = 0;
        traffic[i]      = TRAFFIC_FULL;
        credit_mode[i]  = (i == sentinel) ? CREDIT_FIXED : CREDIT_HOLD;
        credit_delay[i] = FULL_RATE_DELAY;
        aim_first[i]    = shift_first[(i == sentinel || i == held) ? region : 1 - region];
        aim_count[i]    = SHIFT_SLOTS;
      end

      stage_shift(region);
      set_shift_range(region);

      waited = 0;
      for (int i = 0; i < PORTS; i++) begin
        if (i == sentinel)
          continue;
        while (responses[i] - credits_back[i] != CREDITS || credit_due[i].size() > 0) begin
          wait_cycles(1);
          waited++;
          if (waited > 400)
            fail($sformatf("port %0d did not take all its credits before the batch", i));
        end
      end

      // Commit, then return the credits once the sentinel shows the hold
      seen = 0;
      fork
        begin
          commit_start(SHIFT_SLOTS, written);
          if (!written)
            fail("shifted-range batch rejected");
        end
        begin
          for (int c = 0; c < 600 && !seen; c++) begin
            wait_cycles(1);
            if (pending[sentinel].size() > 0 && quiet_since(sentinel) > MAX_LATENCY)
              seen = 1;
          end
          if (seen) begin
            wait_cycles(RANGE_SKEW);
            foreach (pending[held][k]) begin
              pending[held][k].new_only       = 1;
              pending[held][k].new_generation = model.generation;
            end
            holds_seen++;
          end
          traffic[held] = TRAFFIC_OFF;
          for (int i = 0; i < PORTS; i++) begin
            if (i == sentinel)
              continue;
            credit_mode[i] = CREDIT_FIXED;
            release_credits(i, credit_owed[i]);
            if (i != held) begin
              credit_delay[i] = int'(rng.range(FULL_RATE_DELAY, 12));
              steady_from[i]  = cycle;
              steady[i]       = 1;
            end
          end
        end
      join
      settle();
      shift_span(region);
    end
    quiet_ports();
    $display("batches with the hold seen on the sentinel port: %0d of %0d", holds_seen, SHIFT_BATCHES);
    if (holds_seen == 0)
      fail("no shifted-range batch held the sentinel port");

    for (int region_index = 0; region_index < 2; region_index++)
      for (int k = 0; k < SHIFT_SLOTS; k++)
        slots.push_back(shift_first[region_index] + k);
    probe_slots(slots);
  endtask

  task automatic test_updates();
    int          slots[$];
    int          levels[$];
    logic [31:0] pages[$];
    logic [63:0] record;
    longint      outside_before;
    longint      cycle_before;
    real         outside_rate;
    bit          written;

    start();
    layout_full(1);
    load_layout();
    set_control(2'b01);
    probe_key_bits(0);

    // Ranges hold lookups inside them while lookups outside go on
    stage_region(200);
    for (int c = 0; c < 6; c++) begin
      for (int i = 0; i < PORTS; i++) begin
        traffic[i] = TRAFFIC_FULL;
        if (i < 2) begin
          focus_region(i, 100);
          avoid[i] = 0;
        end else begin
          focus_percent[i] = 0;
          avoid[i]      = 1;
          avoid_low[i]  = region_low;
          avoid_high[i] = region_high;
        end
      end
      wait_cycles(int'(rng.range(20, 60)));
      outside_before = responses[2] + responses[3];
      cycle_before   = cycle;
      commit_start(next_region_count(), written);
      settle();
      outside_rate = real'(responses[2] + responses[3] - outside_before) / real'(2 * (cycle - cycle_before));
      if (outside_rate < 0.25)
        fail($sformatf("lookups outside the range slowed to %0.2f a cycle during a batch", outside_rate));
    end
    quiet_ports();
    region_slots(slots);
    probe_slots(slots);

    // Batch ranges that differ from one COMMIT to the next
    shifting_ranges();

    // Record rewritten, then deleted, then restored
    record = model.current().master[1];
    pages  = '{32'h100, 32'h101, 32'h150, 32'h1FF, 32'h200, 32'hFF};
    rewrite_slot(1, 32'h100, {record[63:32], 32'h0000_0100});
    probe_pages(pages);
    check_master(1);
    rewrite_slot(1, 32'h100, {1'b0, record[62:32], 32'h0000_0100});
    probe_pages(pages);
    check_master(1);
    rewrite_slot(1, 32'h100, record);
    probe_pages(pages);
    check_master(1);

    // Bases at every level: slot 0, root keys, second-level keys and
    // third-level keys in node SRAM A (keys 1 to 8) and B (keys 9 to 15)
    levels = '{0, 128, 640, 16, 200, 3, 8, 9, 12, 15, 1023};
    foreach (levels[k])
      move_base(levels[k]);

    // Slot 0 above page 0 with lookups below, at and above its base
    pages = '{32'h0, 32'h1, 32'h3F, 32'h40, 32'h41, 32'h7F, 32'h80};
    probe_pages(pages);

    for (int s = 0; s < CAPACITY; s += 7)
      slots.push_back(s);
    probe_edges(slots);
    check_log(16);
  endtask

  // ==========================================================================
  // Rejected batches
  // ==========================================================================

  int reject_slots[4];

  task automatic expect_reject(int count, logic [2:0] cause, int entry);
    int          probe_list[$];
    bit          written;
    commit_start(count, written);
    if (written)
      fail("bench expected a rejected batch");
    if (model.cause != cause || (cause != CAUSE_COUNT && model.entry != 4'(entry)))
      fail($sformatf("bench reject case predicted cause %0d entry %0d", model.cause, model.entry));
    settle();
    for (int k = 0; k < 4; k++) begin
      check_master(reject_slots[k]);
      probe_list.push_back(reject_slots[k]);
    end
    probe_slots(probe_list);
  endtask

  task automatic expect_written(int count);
    bit written;
    commit_start(count, written);
    if (!written)
      fail("bench expected a written batch");
    settle();
  endtask

  task automatic stage_reject_batch(int first);
    mrr_state    table_state;
    logic [63:0] record;
    table_state = model.current();
    for (int k = 0; k < 4; k++) begin
      reject_slots[k] = first + k;
      record = table_state.master[first + k];
      record[43:32] = record[43:32] ^ 12'h5A5;
      record[31:0]  = table_state.base[first + k] + 32'd2;
      record[63]    = 1'b1;
      stage_entry(k, first + k, table_state.base[first + k], record);
    end
    set_range(table_state.base[first], table_state.base[first + 3] + 32'd300);
  endtask

  // --------------------------------------------------------------------------
  // Pages at every bit of the range edges
  // --------------------------------------------------------------------------

  // Both edges of the outer range have many bits set, and the inner range is
  // its complement below bit 31, so over the two ranges every bit of each
  // edge is seen at 0 and at 1. Bit 30 places the inner range within the
  // outer one. The counts of set bits give each range 32 pages inside, one
  // for each base and limit of a full batch.
  localparam logic [31:0] EDGE_BASE  = 32'h3A5F_6E9B;
  localparam logic [31:0] EDGE_LIMIT = 32'hF5DB_6EB5;

  bit edge_tested[logic [31:0]];

  // At each bit: below the limit where it is set, with every lower bit set,
  // and above the base where it is clear, with every lower bit clear. At the
  // other value of the bit the same pattern gives the page just outside.
  // Pages inside that an earlier range took are left out (the two ranges
  // share both pages at bit 31).
  function automatic void edge_pages(logic [31:0] base, logic [31:0] limit,
                                     ref logic [31:0] in_pages[$], ref logic [31:0] out_pages[$]);
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] pages[2];
    in_pages.delete();
    out_pages.delete();
    for (int i = 0; i < 32; i++) begin
      lower    = (32'd1 << i) - 32'd1;
      upper    = ~(lower | (32'd1 << i));
      pages[0] = (limit & upper) | (limit[i] ? lower : (32'd1 << i));
      pages[1] = (base & upper) | (base[i] ? lower : (32'd1 << i));
      foreach (pages[k]) begin
        if (pages[k] < base || pages[k] > limit) begin
          out_pages.push_back(pages[k]);
        end else if (!edge_tested.exists(pages[k])) begin
          in_pages.push_back(pages[k]);
          edge_tested[pages[k]] = 1;
        end
      end
    end
    in_pages.sort();
    out_pages.sort();
  endfunction

  // Pages taken in pairs, the lower one as the base and the upper one as the
  // limit, so the bases rise over the top slots and the table stays in order
  task automatic stage_edge_pages(logic [31:0] pages[$]);
    int last;
    last = pages.size() - 1;
    if (last < 0 || last >= 2 * STAGE_ENTRIES)
      fail($sformatf("bench edge range has %0d pages inside", pages.size()));
    for (int e = 0; e < STAGE_ENTRIES; e++)
      stage_entry(e, CAPACITY - STAGE_ENTRIES + e, pages[(2 * e < last) ? 2 * e : last],
                  make_record(1, 3'b111, tenants[2], 12'h0B5, pages[(2 * e + 1 < last) ? 2 * e + 1 : last]));
  endtask

  // Each page outside goes into one field of entry 1, after entry 0 with its
  // pages inside: the limit while the base is still inside, then the base,
  // which is checked first. The fields take every other page, so each sees
  // pages below the base and above the limit.
  task automatic walk_outside(logic [31:0] pages[$]);
    logic [2:0] cause;
    bit         written;
    for (int field = 0; field < 2; field++) begin
      cause = (field == 0) ? CAUSE_LIMIT : CAUSE_BASE;
      for (int k = field; k < pages.size(); k += 2) begin
        reg_write(A_STAGE + 16'h10 + ((field == 0) ? 16'h8 : 16'h4), pages[k]);
        commit_start(STAGE_ENTRIES, written);
        if (written || model.cause != cause || model.entry != 4'd1)
          fail($sformatf("bench edge page 0x%08h predicted cause %0d entry %0d", pages[k], model.cause, model.entry));
        settle();
      end
    end
  endtask

  // The first batch checks the range's limit with its base lowered to
  // old_low, which must cover the old records. The second batch checks the
  // first one's limits again as old limits.
  task automatic range_edges(logic [31:0] base, logic [31:0] limit, logic [31:0] old_low);
    logic [31:0] in_pages[$];
    logic [31:0] out_pages[$];
    edge_pages(base, limit, in_pages, out_pages);
    stage_edge_pages(in_pages);
    set_range(old_low, limit);
    expect_written(STAGE_ENTRIES);
    set_range(base, limit);
    expect_written(STAGE_ENTRIES);
    walk_outside(out_pages);
  endtask

  task automatic test_rejects();
    mrr_state    table_state;
    int          first;
    int          slot;
    int          slots[$];
    logic [63:0] record;
    logic [31:0] data;

    start();
    layout_band(32);
    load_layout();
    set_control(2'b01);

    // A batch that passes, so later rejects must leave it in place
    first = CAPACITY - 20;
    stage_reject_batch(first);
    commit(4);

    // Entry count
    expect_reject(0, CAUSE_COUNT, 0);
    expect_reject(17, CAUSE_COUNT, 0);
    expect_reject(31, CAUSE_COUNT, 0);

    // Slot at the capacity; at 1,024 slots the 10-bit field cannot hold it,
    // and bit 10 of the write is dropped
    if (CAPACITY < 1024) begin
      reg_write(A_STAGE + 16'h20, CAPACITY);
      expect_reject(4, CAUSE_SLOT, 2);
    end else begin
      reg_write(A_STAGE + 16'h20, 32'h0000_0400 | reject_slots[2]);
      reg_check(A_STAGE + 16'h20);
    end
    reg_write(A_STAGE + 16'h20, reject_slots[2]);
    reg_write(A_STAGE + 16'h20 + 16'h0C, model.stage_hi[2]);

    // New base above and below the range
    data = model.stage_base[1];
    reg_write(A_STAGE + 16'h14, model.range_limit + 32'd1);
    expect_reject(4, CAUSE_BASE, 1);
    reg_write(A_STAGE + 16'h14, model.range_base - 32'd1);
    expect_reject(4, CAUSE_BASE, 1);
    // First failing entry wins
    reg_write(A_STAGE + 16'h34, model.range_limit + 32'd5);
    expect_reject(4, CAUSE_BASE, 1);
    reg_write(A_STAGE + 16'h14, data);
    reg_write(A_STAGE + 16'h34, model.current().base[reject_slots[3]]);

    // New limit outside the range
    data = model.stage_lo[3];
    reg_write(A_STAGE + 16'h38, model.range_limit + 32'd1);
    expect_reject(4, CAUSE_LIMIT, 3);
    reg_write(A_STAGE + 16'h38, model.range_base - 32'd1);
    expect_reject(4, CAUSE_LIMIT, 3);
    reg_write(A_STAGE + 16'h38, data);

    // A valid old record whose limit lies outside the range
    table_state = model.current();
    slot = -1;
    for (int s = CAPACITY - 32; s < CAPACITY; s++)
      if (slot < 0 && table_state.master[s][63] && table_state.master[s][31:0] > table_state.base[s] + 32'd1)
        slot = s;
    if (slot < 0)
      fail("bench found no slot for the old-limit case");
    record = table_state.master[slot];
    reject_slots = '{slot, reject_slots[1], reject_slots[2], reject_slots[3]};
    stage_entry(0, slot, table_state.base[slot], {record[63:32], table_state.base[slot]});
    set_range(table_state.base[slot], record[31:0] - 32'd1);
    expect_reject(1, CAUSE_OLD_LIMIT, 0);

    // The same batch passes once its range covers the old limit
    set_range(table_state.base[slot], record[31:0]);
    commit(1);
    check_master(slot);
    slots.push_back(slot);
    probe_slots(slots);

    // An invalid old record is not checked, though its limit of 0 lies
    // outside the range; the last unused slot stays below the band
    slot = CAPACITY - 33;
    stage_entry(0, slot, 32'h0000_0050, make_record(0, 3'b111, tenants[0], 12'h0A0, 32'h0000_0060));
    set_range(32'h0000_0050, 32'h0000_0060);
    expect_written(1);
    check_master(slot);
    probe_pages('{32'h0000_004F, 32'h0000_0050, 32'h0000_0060});

    // Pages at every bit of both edges, in the top slots. The old records
    // there lie below both ranges, and the inner range goes first, so its
    // limits then pass as old limits of the outer one.
    range_edges(EDGE_BASE ^ 32'h7FFF_FFFF, EDGE_LIMIT ^ 32'h7FFF_FFFF, 32'h0);
    range_edges(EDGE_BASE, EDGE_LIMIT, EDGE_BASE);
    slots.delete();
    for (int s = CAPACITY - STAGE_ENTRIES; s < CAPACITY; s++) begin
      check_master(s);
      slots.push_back(s);
    end
    probe_slots(slots);
    check_log(16);
  endtask

  // ==========================================================================
  // Credits
  // ==========================================================================

  task automatic expect_outstanding(int count);
    for (int i = 0; i < PORTS; i++)
      if (responses[i] - credits_back[i] != count)
        fail($sformatf("port %0d has %0d responses without a returned credit, expected %0d",
                       i, responses[i] - credits_back[i], count));
  endtask

  task automatic flood_without_credits();
    for (int i = 0; i < PORTS; i++) begin
      credit_mode[i] = CREDIT_HOLD;
      traffic[i]     = TRAFFIC_FULL;
    end
    wait_cycles(150);
    expect_outstanding(CREDITS);
  endtask

  task automatic test_credits();
    start();

    // Sixteen credits after reset, then nothing without a credit
    flood_without_credits();

    // Credits returned one at a time
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < PORTS; i++)
        release_credits(i, 1);
      wait_cycles(30);
      expect_outstanding(CREDITS);
    end
    for (int i = 0; i < PORTS; i++)
      release_credits(i, int'(rng.range(1, 16)));
    wait_cycles(40);
    expect_outstanding(CREDITS);
    drain();

    // Return delays up to and beyond the full-rate limit
    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < PORTS; i++) begin
        traffic[i]      = rng.chance(50) ? TRAFFIC_FULL : TRAFFIC_BURST;
        credit_mode[i]  = rng.chance(50) ? CREDIT_FIXED : CREDIT_RANDOM;
        credit_delay[i] = int'(rng.range(0, 30));
      end
      wait_cycles(600);
    end
    drain();

    // Credits returned during reset are not counted
    for (int i = 0; i < PORTS; i++)
      traffic[i] = TRAFFIC_FULL;
    wait_cycles(50);
    credit_noise = 1;
    core_reset(16);
    credit_noise = 0;
    flood_without_credits();
    drain();
    settle();
    check_log(16);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic check_registers();
    reg_check(A_ID);
    reg_check(A_CAPACITY);
    reg_check(A_CONTROL);
    reg_check(A_RANGE_BASE);
    reg_check(A_RANGE_LIMIT);
    for (int e = 0; e < STAGE_ENTRIES; e++)
      for (int w = 0; w < 4; w++)
        reg_check(A_STAGE + 16'(16 * e + 4 * w));
  endtask

  // Each access at a growing delay after COMMIT, so that over the sweep it
  // lands in every part of the batch
  task automatic refusal_sweep();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] status;
    longint      t_request;
    longint      t_ack;
    longint      t_idle;
    bit          done;
    bit          written;
    int          e;
    int          refusals;
    refusals = 0;
    for (int delay = 0; delay < 30; delay += 2) begin
      for (int kind = 0; kind < 3; kind++) begin
        e = int'(rng.range(0, STAGE_ENTRIES - 1));
        commit_start(next_region_count(), written);
        reg_ticks_wait(delay);
        case (kind)
          0: begin
            address = A_STAGE + 16'(16 * e) + 16'hC;
            value   = model.stage_hi[e] ^ 32'h0000_0FFF;
          end
          1: begin
            address = A_RANGE_LIMIT;
            value   = (model.range_limit < 32'hFFFF_FFFF) ? model.range_limit + 32'd1 : model.range_limit;
          end
          default: begin
            address = A_COMMIT;
            value   = 32'd0;
          end
        endcase
        reg_raw(1, address, value, unused, t_request, t_ack, done);
        wait_idle(status, t_idle);
        if (kind == 2) begin
          if (status[ST_REJECTED])
            void'(model.commit(0, t_request));
          else begin
            model.refused       = 1;
            model.refused_known = 1;
          end
        end else if (status[ST_REFUSED]) begin
          model.refused       = 1;
          model.refused_known = 1;
        end else begin
          model_write(address, value);
        end
        if (status[ST_REFUSED])
          refusals++;
        check_status(status);
        if (kind == 2)
          continue;
        reg_check(address);
        if (kind == 0)
          check_master(int'(model.stage_slot[e]));
      end
    end
    $display("refused writes: %0d of %0d", refusals, 15 * 3);
  endtask

  task automatic control_sweep();
    logic [31:0] status;
    logic [1:0]  value;
    longint      t_request;
    longint      t_ack;
    longint      t_idle;
    bit          written;
    int          pending_seen;
    pending_seen = 0;
    for (int delay = 0; delay < 32; delay += 2) begin
      value = model.control ^ 2'b10;
      if (delay % 8 == 2 || delay % 8 == 4)
        value[CTRL_LOOKUP_EN_BIT] = ~value[CTRL_LOOKUP_EN_BIT];
      commit_start(next_region_count(), written);
      reg_ticks_wait(delay);
      control_access(value);
      reg_check(A_CONTROL);
      reg_read_raw(A_STATUS, status, t_request, t_ack);
      if (status[ST_CTRL_PENDING]) begin
        pending_seen++;
        foreach (model.states[j])
          if (model.states[j].latest == NEVER && model.states[j].control_change &&
              model.states[j].earliest < t_request)
            model.states[j].earliest = t_request;
      end
      wait_idle(status, t_idle);
      check_status(status);
    end
    if (model.control != 2'b01) begin
      reg_write(A_CONTROL, 32'd1);
      settle();
    end
    $display("CONTROL writes seen pending: %0d of 16", pending_seen);
  endtask

  task automatic master_sweep();
    bit written;
    for (int delay = 0; delay < 16; delay++) begin
      commit_start(next_region_count(), written);
      reg_ticks_wait(delay);
      check_master(region_first + int'(rng.range(0, 7)));
      check_master(region_first + int'(rng.range(0, 7)));
      settle();
    end
  endtask

  task automatic test_regport();
    logic [15:0] undefined[$];
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] other;
    longint      t_unused;
    int          slots[$];

    start();

    // Read-write registers
    reg_write(A_CONTROL, 32'h2);
    settle();
    reg_check(A_CONTROL);
    reg_write(A_CONTROL, 32'h0);
    settle();
    reg_write(A_RANGE_BASE, rng.word());
    reg_write(A_RANGE_LIMIT, rng.word());
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      for (int w = 0; w < 4; w++)
        reg_write(A_STAGE + 16'(16 * e + 4 * w), rng.word());
      model.stage_known[e] = 1;
    end
    check_registers();

    // Writes to read-only registers and to undefined addresses change nothing
    reg_write(A_ID, 32'hFFFF_FFFF);
    reg_write(A_CAPACITY, 32'h0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_LOG_POINTER, 32'hFFFF_FFFF);
    reg_write(A_LOG_DROPS, 32'hFFFF_FFFF);
    reg_write(A_MASTER, 32'hFFFF_FFFF);
    reg_write(A_LOG, 32'hFFFF_FFFF);
    undefined = '{16'h001C, 16'h0028, 16'h002C, 16'h0030, 16'h00FC, 16'h0200, 16'h0204, 16'h1000,
                  16'h3FFC, 16'(A_MASTER + 8 * CAPACITY), 16'h7FFC, 16'h8800, 16'h8804, 16'hC000, 16'hFFFC};
    foreach (undefined[k]) begin
      reg_check(undefined[k]);
      reg_write(undefined[k], rng.word());
      reg_check(undefined[k]);
    end
    check_registers();
    reg_read_raw(A_STATUS, data, t_unused, t_unused);
    if ((data & ~32'd1) != 32'd0)
      fail($sformatf("STATUS 0x%08h after writes that change nothing", data));
    reg_read_raw(A_LOG_DROPS, data, t_unused, t_unused);
    if (data != 0)
      fail($sformatf("LOG_DROPS 0x%08h after a write to it", data));
    reg_check(A_COMMIT);

    // Master table cleared after reset
    check_master(0);
    check_master(CAPACITY - 1);

    // Table with apertures, then high halves from the latch of either region
    layout_band(64);
    load_layout();
    set_control(2'b01);
    check_master(CAPACITY - 5, CAPACITY - 40);
    check_master(CAPACITY - 6, 3);
    reg_read_raw(A_MASTER + 16'(8 * (CAPACITY - 7)), low, t_unused, t_unused);
    reg_read_raw(A_STATUS, data, t_unused, t_unused);
    reg_read_raw(A_LOG + 16'h4 + 16'h88, high, t_unused, t_unused);
    if ({high, low} != model.current().master[CAPACITY - 7])
      fail($sformatf("LOG_HI after MASTER_LO gave 0x%08h", high));
    reg_read_raw(A_LOG + 16'h10, low, t_unused, t_unused);
    reg_read_raw(A_MASTER + 16'h4, high, t_unused, t_unused);
    reg_read_raw(A_LOG + 16'h14, other, t_unused, t_unused);
    if (high != other)
      fail($sformatf("MASTER_HI after LOG_LO gave 0x%08h, LOG_HI 0x%08h", high, other));
    if ({high, low} != 64'd0)
      check_log_entry_whole(2);

    // Batches under full traffic with register accesses in every step
    stage_region(CAPACITY - 40);
    busy_traffic(2, 50);
    master_sweep();
    refusal_sweep();
    control_sweep();
    quiet_ports();
    region_slots(slots);
    probe_slots(slots);
    check_master(region_first);
    check_registers();
    check_log(16);
  endtask

  // ==========================================================================
  // Denied-access log
  // ==========================================================================

  task automatic deny_everywhere(logic [31:0] low);
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]       = TRAFFIC_FULL;
      credit_mode[i]   = CREDIT_FIXED;
      credit_delay[i]  = 0;
      focus_low[i]     = low;
      focus_high[i]    = 32'hFFFF_FFFF;
      focus_percent[i] = 100;
    end
  endtask

  task automatic test_log();
    logic [63:0] entry;
    logic [31:0] pointer;
    logic [31:0] drops;
    longint      t_unused;

    start();

    // Four denials in one cycle, one from each slice, after a reset
    core_reset(16);
    settle();
    wait_cycles(8);
    for (int i = 0; i < PORTS; i++)
      directed[i].push_back(probe(32'h0000_1000 + i, OP_READ, 10'd0));
    drain();
    check_log(4);
    if (last_handshake[0] == last_handshake[1] && last_handshake[0] == last_handshake[2] &&
        last_handshake[0] == last_handshake[3]) begin
      for (int n = 0; n < 4; n++) begin
        read_log_entry(n, entry);
        if (entry[57:56] != 2'(n))
          fail($sformatf("LOG[%0d] from slice %0d; four denials of one cycle drain from slice 0", n, entry[57:56]));
      end
    end

    // Mixed denials from a loaded table, on one port at a time
    layout_band(128);
    load_layout();
    set_control(2'b01);
    for (int i = 0; i < PORTS; i++) begin
      traffic[i] = TRAFFIC_FULL;
      wait_cycles(150);
      traffic[i] = TRAFFIC_OFF;
    end
    drain();
    check_log(64);

    // Every slice denying every cycle: the queues overflow and the log wraps
    deny_everywhere(32'hF000_0000);
    wait_cycles(400);

    // Reads while the writer wraps return whole entries
    for (int k = 0; k < 24; k++) begin
      reg_read_raw(A_LOG_POINTER, pointer, t_unused, t_unused);
      check_log_entry_whole(int'((pointer[7:0] + k % 3) % LOG_ENTRIES));
    end
    drain();
    reg_read_raw(A_LOG_DROPS, drops, t_unused, t_unused);
    if (drops == 0)
      fail("no denials dropped with four slices denying every cycle");
    check_log(256);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic check_after_core_reset();
    logic [31:0] status;
    longint      t_unused;
    reg_check(A_CONTROL);
    reg_check(A_RANGE_BASE);
    reg_check(A_RANGE_LIMIT);
    reg_read_raw(A_STATUS, status, t_unused, t_unused);
    if ((status & ~32'd1) != 32'd0)
      fail($sformatf("STATUS 0x%08h after rst_n", status));
    settle();
  endtask

  task automatic random_activity(bit leave_batch);
    bit written;
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]      = rng.chance(60) ? TRAFFIC_FULL : TRAFFIC_BURST;
      credit_mode[i]  = rng.chance(50) ? CREDIT_FIXED : CREDIT_RANDOM;
      credit_delay[i] = int'(rng.range(0, 12));
    end
    reg_write(A_RANGE_BASE, rng.word());
    reg_write(A_RANGE_LIMIT, 32'hFFFF_FFFF);
    if (rng.chance(50)) begin
      stage_entry(0, int'(rng.range(0, CAPACITY - 1)), rng.word(), random_record(rng.word()));
      commit_start(1, written);
      if (!leave_batch || rng.chance(50))
        settle();
    end
    wait_cycles(int'(rng.range(0, 300)));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    longint      t_request;
    longint      t_ack;
    longint      t_unused;
    bit          done;
    bit          written;
    bit          held_write;
    int          kind;
    int          offset;
    logic [63:0] entry;

    start();
    settle();
    check_master(0);
    check_master(CAPACITY - 1);
    read_log_entry(LOG_ENTRIES - 1, entry);
    if (entry != 64'd0)
      fail($sformatf("LOG[255] = 0x%016h after reset", entry));

    // State to be cleared
    stage_entry(0, 5, 32'h1000, make_record(1, 3'b111, 10'd3, 12'd7, 32'h1100));
    set_range(32'h0, 32'hFFFF_FFFF);
    commit(1);
    set_control(2'b10);
    set_range(32'h1234, 32'h5678);

    // rst_n alone in mid-traffic; an access started in the reset is
    // performed after it
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]      = TRAFFIC_FULL;
      credit_mode[i]  = CREDIT_RANDOM;
      credit_delay[i] = 8;
    end
    wait_cycles(int'(rng.range(20, 80)));
    #(rng.range(0, 900) / 1000.0);
    credit_noise = 1;
    fork
      core_reset(16);
      begin
        wait (core_in_reset && !core_flush_pending);
        reg_tick();
        reg_raw(0, A_RANGE_BASE, 32'd0, data, t_request, t_ack, done);
        if (!done || data != 32'd0 || t_ack < core_reset_end_ps)
          fail($sformatf("read during rst_n gave 0x%08h at %0d ps (reset ended %0d ps)",
                         data, t_ack, core_reset_end_ps));
      end
    join
    credit_noise = 0;
    check_after_core_reset();

    // rst_n alone at a sweep of times from reg_req rising to past the
    // acknowledge of an ID read: an acknowledged read returns ID
    quiet_ports();
    for (offset = 0; offset < 24; offset++) begin
      done = 0;
      fork
        reg_raw(0, A_ID, 32'd0, data, t_request, t_ack, done);
        begin
          #(0.05 + offset * 1.5);
          core_reset(16);
        end
      join
      if (!done || data != ID_VALUE)
        fail($sformatf("ID read with rst_n %0.2f ns after reg_req rose gave 0x%08h", 0.05 + offset * 1.5, data));
      check_after_core_reset();
    end
    if (entry_checks == 0)
      fail("no fall of rst_n had ready checked on its second edge");

    // A RANGE_BASE write or a master table read whose acknowledge the
    // master has seen, with reg_req held across rst_n and lowered on the
    // first or the second reg_clk edge after the release as the next
    // access's lines (a RANGE_LIMIT write) are presented. The master then
    // waits for reg_ack at 0 and reads ID from the edge after. The release
    // moves by one clk period every four rounds against reg_clk. Lines
    // presented with reg_req at 0 are never performed, and the read after
    // the handshake returns ID.
    for (offset = 0; offset < 64; offset++) begin
      new_value = rng.word() | 32'h1;
      old_value = rng.word() | 32'h8000_0000;
      held_write = (offset / 2) % 2 == 0;
      reg_addr   = held_write ? A_RANGE_BASE : A_MASTER + 16'(8 * (offset % CAPACITY));
      reg_we     = held_write;
      reg_wdata = new_value;
      reg_req   = 1'b1;
      kind      = 0;
      do begin
        reg_tick();
        kind++;
        if (kind > 400)
          fail("no reg_ack for the held access");
      end while (reg_ack !== 1'b1);
      wait_cycles(offset / 4);
      core_reset(16);
      reg_ticks_wait(1 + offset % 2);
      reg_req   = 1'b0;
      reg_addr  = A_RANGE_LIMIT;
      reg_we    = 1'b1;
      reg_wdata = old_value;
      kind      = 0;
      do begin
        reg_tick();
        kind++;
        if (kind > 400)
          fail("reg_ack stuck after the held access's reg_req fell");
      end while (reg_ack !== 1'b0);
      reg_tick();
      reg_read_raw(A_ID, data, t_unused, t_unused);
      if (data != ID_VALUE)
        fail($sformatf("ID read after an access held across rst_n gave 0x%08h (reg_req fell on reg_clk edge %0d after the release, round %0d)",
                       data, 1 + offset % 2, offset));
      reg_read_raw(A_RANGE_LIMIT, data, t_unused, t_unused);
      if (data != 32'd0)
        fail($sformatf("RANGE_LIMIT 0x%08h after rst_n: lines presented with reg_req at 0 were performed (round %0d)",
                       data, offset));
      reg_read_raw(A_RANGE_BASE, data, t_unused, t_unused);
      if (data != 32'd0 && !(held_write && data == new_value))
        fail($sformatf("RANGE_BASE 0x%08h after an access held across rst_n (write %0d, value 0x%08h)",
                       data, held_write, new_value));
      model.range_base = data;
      check_after_core_reset();
    end

    // rst_n alone, then a request and an access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      wait_cycles(int'(rng.range(5, 60)));
      reg_write(A_CONTROL, 32'h2);
      #(rng.range(0, 900) / 1000.0);
      core_reset(16);
      reg_check(A_CONTROL);
      check_after_core_reset();
    end
    // Range, staging and COMMIT written during the clear after rst_n are
    // accepted, and the batch is written once the clear ends
    core_reset(16);
    set_range(32'h0, 32'hFFFF_FFFF);
    stage_entry(0, 9, 32'h2000, make_record(1, 3'b011, 10'd5, 12'd9, 32'h2100));
    commit_start(1, written);
    if (!written)
      fail("bench expected the batch after rst_n to be written");
    settle();
    check_master(9);

    quiet_ports();
    for (int i = 0; i < PORTS; i++)
      directed[i].push_back(probe(rng.word(), OP_READ, 10'd0));
    core_reset(16);
    for (int i = 0; i < PORTS; i++) begin
      traffic[i]     = TRAFFIC_FULL;
      credit_mode[i] = CREDIT_HOLD;
    end
    wait_cycles(150);
    expect_outstanding(CREDITS);
    drain();
    settle();

    // reg_rst_n alone in each cycle of a write and of a log read; the next
    // access starts on the first edge that it allows
    for (int i = 0; i < PORTS; i++)
      traffic[i] = TRAFFIC_BURST;
    for (offset = 0; offset < 12; offset++) begin
      for (kind = 0; kind < 2; kind++) begin
        old_value = model.range_limit;
        new_value = rng.word();
        done      = 0;
        fork
          if (kind == 0)
            reg_raw(1, A_RANGE_LIMIT, new_value, unused, t_request, t_ack, done);
          else
            reg_raw(0, A_LOG + 16'(8 * offset), 32'd0, unused, t_request, t_ack, done);
          begin
            reg_ticks_wait(offset);
            register_reset(4);
          end
        join
        if (kind == 0) begin
          first_access(0, A_RANGE_LIMIT, 32'd0, data);
          if (data != old_value && data != new_value)
            fail($sformatf("first read of RANGE_LIMIT after reg_rst_n gave 0x%08h, expected 0x%08h or 0x%08h",
                           data, old_value, new_value));
          if (done && data != new_value)
            fail("acknowledged write lost to reg_rst_n");
          model.range_limit = data;
          reg_check(A_RANGE_LIMIT);
        end else begin
          first_access(1, A_RANGE_BASE, new_value, unused);
          model_write(A_RANGE_BASE, new_value);
          reg_check(A_RANGE_BASE);
        end
      end
    end
    reg_check(A_CONTROL);
    settle();

    // Both resets at their minimum lengths, alone and together, from random
    // states, with an access in progress
    for (int round = 0; round < 6; round++) begin
      kind      = round % 3;
      random_activity(kind != 1);
      old_value = model.range_base;
      new_value = rng.word();
      done      = 0;
      fork
        reg_raw(1, A_RANGE_BASE, new_value, unused, t_request, t_ack, done);
        begin
          reg_ticks_wait(int'(rng.range(0, 6)));
          #(rng.range(0, 4000) / 1000.0);
          fork
            if (kind != 1)
              core_reset(16);
            if (kind != 0)
              register_reset(4);
          join
        end
      join
      first_access(0, A_RANGE_BASE, 32'd0, data);
      if (kind == 1) begin
        if (data != old_value && data != new_value)
          fail($sformatf("first read of RANGE_BASE after reg_rst_n gave 0x%08h, expected 0x%08h or 0x%08h",
                         data, old_value, new_value));
        if (done && data != new_value)
          fail("acknowledged write lost to reg_rst_n");
        model.range_base = data;
        settle();
      end else begin
        if (data != 32'd0 && data != new_value)
          fail($sformatf("first read of RANGE_BASE after the resets gave 0x%08h, expected 0 or 0x%08h",
                         data, new_value));
        model.range_base = data;
        reg_check(A_CONTROL);
        reg_check(A_RANGE_LIMIT);
        settle();
      end
    end
    quiet_ports();
    check_log(32);
  endtask


  // ==========================================================================
  // Admission around a batch
  // ==========================================================================

  // Two windows, each one aperture whose bounds are its batch's range, with
  // an aperture on either side. The second window's base is the complement
  // of the first one's, so every base bit is seen at 0 and at 1, and each
  // window lies within one value of page bits 31:24.
  localparam int WINDOW_FIRST  = CAPACITY - 8;
  localparam int STREAM_LEAD   = 6;

  // Owners of the interim records; a final owner is never one of them
  localparam logic [11:0] INTERIM_OWNER = 12'h800;

  int     admit_batches;
  longint arrival_after_commit;
  int     held_on_arrival;
  int     held_in_load_cycle;
  int     passed_during_batch;

  function automatic logic [31:0] window_base(int w);
    return (w == 0) ? 32'h4A35_C6D9 : 32'hB5CA_3926;
  endfunction

  function automatic logic [31:0] window_limit(int w);
    return (w == 0) ? 32'h4AB3_2926 : 32'hB5FC_D6D9;
  endfunction

  function automatic int window_slot(int w);
    return WINDOW_FIRST + 3 * w + 1;
  endfunction

  function automatic logic [63:0] window_record(int w, logic [11:0] owner);
    return make_record(1, 3'b111, tenants[3 * w + 1], owner, window_limit(w));
  endfunction

  // Unused slots at base 0 below the windows and two apertures at the top
  function automatic void layout_admit();
    logic [31:0] bases [8];
    logic [31:0] limits[8];
    for (int s = 0; s < WINDOW_FIRST; s++) begin
      layout_base[s]   = '0;
      layout_record[s] = '0;
    end
    for (int w = 0; w < 2; w++) begin
      bases[3 * w]      = window_base(w) - 32'h0001_0000;
      limits[3 * w]     = window_base(w) - 32'd1;
      bases[3 * w + 1]  = window_base(w);
      limits[3 * w + 1] = window_limit(w);
      bases[3 * w + 2]  = window_limit(w) + 32'd1;
      limits[3 * w + 2] = window_limit(w) + 32'h0001_0000;
    end
    bases[6]  = 32'hF000_0000;
    limits[6] = 32'hF7FF_FFFF;
    bases[7]  = 32'hF800_0000;
    limits[7] = 32'hFFFF_FFFF;
    for (int k = 0; k < 8; k++) begin
      layout_base[WINDOW_FIRST + k]   = bases[k];
      layout_record[WINDOW_FIRST + k] = make_record(1, 3'b111, tenants[k], 12'(16 + k), limits[k]);
    end
  endfunction

  // Pages at and next to the base and limit, and one bit away from each,
  // split by the range; lower bits first
  function automatic void window_pages(int w, ref logic [31:0] in_pages[$], ref logic [31:0] out_pages[$]);
    logic [31:0] base;
    logic [31:0] limit;
    logic [31:0] pages[$];
    bit          seen[logic [31:0]];
    base  = window_base(w);
    limit = window_limit(w);
    pages = '{base, limit, base + 32'd1, limit - 32'd1, base - 32'd1, limit + 32'd1};
    for (int b = 0; b < PAGE_W; b++) begin
      pages.push_back(base ^ (32'd1 << b));
      pages.push_back(limit ^ (32'd1 << b));
    end
    in_pages.delete();
    out_pages.delete();
    foreach (pages[k]) begin
      if (seen.exists(pages[k]))
        continue;
      seen[pages[k]] = 1;
      if (pages[k] >= base && pages[k] <= limit)
        in_pages.push_back(pages[k]);
      else
        out_pages.push_back(pages[k]);
    end
  endfunction

  // Reads, writes and atomics with the tenant of the page's aperture, so a
  // page inside the window is granted and shows the record's owner
  function automatic lookup_t window_probe(logic [31:0] page, int n);
    mrr_state   table_state;
    int         slot;
    logic [9:0] tenant;
    table_state = model.current();
    slot   = table_state.select_slot(page);
    tenant = (slot >= 0) ? table_state.record[slot][REC_TENANT_LSB +: TENANT_W] : 10'd0;
    return probe(page, 2'(n % 3), tenant);
  endfunction

  // Entries 0 to 14 write interim records to the window's slot and entry
  // 15 the final one, so a lookup let past the range reads the old record,
  // an interim one or, only near the release, the new one
  task automatic stage_window(int w);
    for (int e = 0; e < STAGE_ENTRIES - 1; e++)
      stage_entry(e, window_slot(w), window_base(w), window_record(w, INTERIM_OWNER + 12'(e)));
    set_range(window_base(w), window_limit(w));
  endtask

  // The sentinel port streams lookups inside the range, and the first of
  // them to wait longer than the rest was transferred in the cycle the
  // range reached the slices
  task automatic admit_open(int w);
    stage_entry(STAGE_ENTRIES - 1, window_slot(w), window_base(w),
                window_record(w, 12'h100 + 12'(admit_batches)));
    admit_batches++;
    sentinel_handshake.delete();
    sentinel_latency.delete();
    probe_item.delete();
    probe_status.delete();
    probe_endpoint.delete();
    admit_base          = window_base(w);
    admit_limit         = window_limit(w);
    admit_free_from     = 0;
    admit_last_response = 0;
    admit_watch         = 1;
    traffic[SENTINEL]       = TRAFFIC_FULL;
    credit_mode[SENTINEL]   = CREDIT_FIXED;
    credit_delay[SENTINEL]  = 2;
    focus_low[SENTINEL]     = window_base(w);
    focus_high[SENTINEL]    = window_limit(w);
    focus_percent[SENTINEL] = 100;
  endtask

  // Every lookup of port 0 inside the range transferred in or after the
  // arrival cycle must show the new table. Returns the arrival cycle and the
  // first such lookup, or -1.
  task automatic admit_close(output longint arrival, output int first_held);
    mrr_state    table_state;
    logic [1:0]  status;
    logic [11:0] endpoint;
    int          fastest;
    lookup_t     item;

    settle();
    traffic[SENTINEL] = TRAFFIC_OFF;
    drain();
    admit_watch = 0;
    focus_percent[SENTINEL] = 0;

    fastest = MAX_LATENCY * 100;
    foreach (sentinel_latency[k])
      if (sentinel_latency[k] < fastest)
        fastest = sentinel_latency[k];
    arrival = -1;
    foreach (sentinel_latency[k])
      if (arrival < 0 && sentinel_latency[k] > fastest)
        arrival = sentinel_handshake[k];
    if (arrival < 0)
      fail($sformatf("batch %0d: no lookup of the sentinel port was held", admit_batches));

    table_state = model.current();
    first_held  = -1;
    foreach (probe_item[k]) begin
      item = probe_item[k];
      if (!in_window(item.page) || item.cycle_handshake < arrival)
        continue;
      table_state.answer(item.page, item.op, item.tenant, status, endpoint);
      if (status != probe_status[k] || endpoint != probe_endpoint[k])
        fail($sformatf("port 0 tag %0d page 0x%08h transferred %0d cycles after the range arrived was let past the batch: status %0d endpoint 0x%03h, new table status %0d endpoint 0x%03h",
                       item.tag, item.page, item.cycle_handshake - arrival, probe_status[k], probe_endpoint[k],
                       status, endpoint));
      if (first_held < 0)
        first_held = k;
    end
  endtask

  // Port 0 fills its queue with every credit held. Once the sentinel shows
  // the hold, its credits return, the two pages outside the range at the
  // head go on and the first page inside it must wait in the given entry.
  task automatic admit_queued(int w, int entry, logic [31:0] in_pages[$], logic [31:0] out_pages[$]);
    int     rotate;
    int     waited;
    int     waiting;
    bit     seen;
    bit     written;
    longint c0;
    longint arrival;
    int     first_held;

    // The next lookup takes the entry after the last one admitted
    rotate = (entry - 2 - int'(handshakes[0] % QUEUE_DEPTH) + 2 * QUEUE_DEPTH) % QUEUE_DEPTH;
    repeat (rotate)
      directed[0].push_back(window_probe(out_pages[0], 0));
    drain();

    admit_open(w);
    credit_mode[0] = CREDIT_HOLD;
    for (int n = 0; n < CREDITS; n++)
      directed[0].push_back(window_probe(out_pages[n % out_pages.size()], n));
    directed[0].push_back(window_probe(out_pages[(2 * entry) % out_pages.size()], 0));
    directed[0].push_back(window_probe(out_pages[(2 * entry + 1) % out_pages.size()], 1));
    directed[0].push_back(window_probe(in_pages[entry % in_pages.size()], 2));
    directed[0].push_back(window_probe(in_pages[(entry + 1) % in_pages.size()], 3));
    waited = 0;
    while (responses[0] - credits_back[0] != CREDITS || pending[0].size() != QUEUE_DEPTH ||
           directed[0].size() > 0 || req_valid[0]) begin
      wait_cycles(1);
      waited++;
      if (waited > 400)
        fail("port 0 did not fill its queue before the batch");
    end

    c0   = cycle;
    seen = 0;
    fork
      begin
        commit_start(STAGE_ENTRIES, written);
        if (!written)
          fail("window batch rejected");
      end
      begin
        for (int c = 0; c < 600 && !seen; c++) begin
          wait_cycles(1);
          if (pending[SENTINEL].size() > 0 && quiet_since(SENTINEL) > MAX_LATENCY)
            seen = 1;
        end
        if (!seen)
          fail("the sentinel port showed no hold");
        waiting = 0;
        foreach (pending[0][k]) begin
          if (in_window(pending[0][k].page)) begin
            pending[0][k].new_only       = 1;
            pending[0][k].new_generation = model.generation;
            waiting++;
          end
        end
        admit_free_from = cycle + 3;
        credit_mode[0]  = CREDIT_FIXED;
        credit_delay[0] = FULL_RATE_DELAY;
        release_credits(0, credit_owed[0]);
      end
    join
    admit_close(arrival, first_held);
    arrival_after_commit = arrival - c0;
    if (waiting != 2)
      fail($sformatf("batch %0d: %0d lookups inside the range waited in the queue, expected 2",
                     admit_batches, waiting));
  endtask

  // Port 0 streams lookups across the range's arrival, pairs inside the
  // range and pairs outside it. Every page inside is the target, so the
  // target is the first lookup written while the range is pending, in the
  // arrival cycle or just after it. With no target the stream holds pages
  // outside the range alone.
  task automatic admit_stream(int w, bit with_target, logic [31:0] target, logic [31:0] out_pages[$],
                              ref int out_next, input int phase, input int length);
    int     lead;
    bit     written;
    longint c0;
    longint arrival;
    int     first_held;
    int     passed;

    admit_open(w);
    credit_mode[0]  = CREDIT_FIXED;
    credit_delay[0] = FULL_RATE_DELAY;
    lead = STREAM_LEAD + phase;
    c0   = cycle;
    fork
      begin
        commit_start(STAGE_ENTRIES, written);
        if (!written)
          fail("window batch rejected");
      end
      begin
        while (cycle < c0 + arrival_after_commit - lead - 1)
          wait_cycles(1);
        for (int n = 0; n < length; n++) begin
          if (with_target && (n + phase) % 4 < 2)
            directed[0].push_back(window_probe(target, n));
          else
            directed[0].push_back(window_probe(out_pages[out_next++ % out_pages.size()], n));
        end
      end
    join
    admit_close(arrival, first_held);
    arrival_after_commit = arrival - c0;

    passed = 0;
    foreach (probe_item[k])
      if (!in_window(probe_item[k].page) && probe_item[k].cycle_handshake >= arrival)
        passed++;
    passed_during_batch += passed;
    if (!with_target) begin
      if (passed == 0)
        fail($sformatf("batch %0d: no page outside the range was sent after it arrived", admit_batches));
      return;
    end
    if (first_held < 0)
      fail($sformatf("batch %0d: the stream for page 0x%08h missed the range's arrival", admit_batches, target));
    held_on_arrival++;
    if (probe_item[first_held].cycle_handshake == arrival)
      held_in_load_cycle++;
  endtask

  task automatic test_admit();
    logic [31:0] in_pages[$];
    logic [31:0] out_pages[$];
    logic [31:0] between[$];
    int          out_next;

    start();
    layout_admit();
    load_layout();
    set_control(2'b01);

    for (int w = 0; w < 2; w++) begin
      window_pages(w, in_pages, out_pages);
      stage_window(w);

      // Full queue at the arrival, first page inside in each entry
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        admit_queued(w, entry, in_pages, out_pages);

      // Each page inside written on the arrival
      out_next = 0;
      foreach (in_pages[k])
        admit_stream(w, 1, in_pages[k], out_pages, out_next, k % 4, 2 * (STREAM_LEAD + k % 4));

      // Every page outside while the range is pending
      admit_stream(w, 0, 32'd0, out_pages, out_next, 0, out_pages.size());

      // The slices still hold a range over both windows when this one
      // arrives, so a page between them written in the arrival cycle must
      // take its flag from the arriving range
      between.delete();
      foreach (out_pages[k])
        if (out_pages[k] >= window_base(0) && out_pages[k] <= window_limit(1))
          between.push_back(out_pages[k]);
      set_range(window_base(0), window_limit(1));
      commit(1);
      set_range(window_base(w), window_limit(w));
      out_next = 0;
      admit_stream(w, 0, 32'd0, between, out_next, 0, 2 * STREAM_LEAD);
    end
    quiet_ports();
    $display("window batches: %0d", admit_batches);
    $display("pages inside the range held on arrival: %0d, %0d of them written in the arrival cycle",
             held_on_arrival, held_in_load_cycle);
    $display("lookups outside the range transferred after it arrived: %0d", passed_during_batch);
  endtask


  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    finished    = 0;
    checks_live = 0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    credit_noise        = 0;
    measure_latency     = 0;
    latency_max         = 0;
    window_open         = 0;
    window_responses    = 0;
    total_responses     = 0;
    core_reset_end_ps   = 0;
    core_release_cycle  = 0;
    reg_release_tick    = 0;
    reg_edge_ps         = 0;
    core_releases       = 0;
    ready_checks        = 0;
    entry_checks        = 0;
    first_accesses      = 0;
    admit_watch         = 0;
    admit_batches       = 0;
    held_on_arrival     = 0;
    held_in_load_cycle  = 0;
    passed_during_batch = 0;
    core_flush_pending  = 0;
    core_in_reset       = 1;
    for (int i = 0; i < PORTS; i++) begin
      req_valid[i]  = 1'b0;
      req_addr[i]   = '0;
      req_op[i]     = '0;
      req_tenant[i] = '0;
      req_tag[i]    = '0;
      rsp_credit[i] = 1'b0;
      accepted[i]   = 0;
      next_tag[i]   = '0;
      handshakes[i] = 0;
      burst_left[i] = 0;
      gap_left[i]   = 0;
      focus_low[i]  = '0;
      focus_high[i] = '0;
      avoid_low[i]  = '0;
      avoid_high[i] = '0;
      port_defaults(i);
      flush_port(i);
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng   = new(seed);
    model = new();
    for (int t = 0; t < 8; t++)
      tenants[t] = 10'(rng.word());

    case (test_name)
      "workload": test_workload();
      "updates":  test_updates();
      "rejects":  test_rejects();
      "credits":  test_credits();
      "regport":  test_regport();
      "log":      test_log();
      "resets":   test_resets();
      "admit":    test_admit();
      default:    fail("unknown test");
    endcase
    pass();
  end

endmodule

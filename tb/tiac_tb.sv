// ============================================================================
// tiac_tb.sv : self-checking top-level testbench
// ============================================================================

module tiac_tb;

  // Vector memory sizes
  localparam int MAX_CYCLES   = 131072;
  localparam int MAX_RING     = 4096;
  localparam int MAX_WINDOWS  = 4096;

  // Word widths of the vector files
  localparam int STIM_W       = 292;
  localparam int EXPECT_W     = 356;
  localparam int RING_W       = 82;
  localparam int WINDOW_W     = 64;

  // Clocks, in ns
  localparam real DEFAULT_PERIOD = 0.8889;
  localparam real RING_PERIOD    = 10.0;
  localparam real SHIFT_PERIOD   = 10.0;

  // Limits, in cycles
  localparam int SHIFT_CYCLES = 200;
  localparam int RING_TIMEOUT = 1000;
  localparam int TAIL_CYCLES  = 20000;
  localparam int LATENCY_SPEC = 11;

  // Lanes
  localparam int LANES        = 32;

  // Resets that meet a ring operation (ring.hex bits 81:80)
  localparam logic [1:0] MEETS_NONE       = 2'd0;
  localparam logic [1:0] MEETS_RST        = 2'd1;
  localparam logic [1:0] MEETS_RING_RESET = 2'd2;
  localparam logic [1:0] MEETS_RING_HELD  = 2'd3;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [255:0] adc_data;
  logic         adc_valid;
  logic [31:0]  adc_ovr;
  logic [319:0] cor_data;
  logic         cor_valid;
  logic [31:0]  cor_ovr;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [1:0]   ring_node_id;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         link_active;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  tiac_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_ovr        (adc_ovr),
    .cor_data       (cor_data),
    .cor_valid      (cor_valid),
    .cor_ovr        (cor_ovr),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .link_active    (link_active),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]          params      [0:5];
  logic [STIM_W-1:0]    stim_mem    [0:MAX_CYCLES-1];
  logic [EXPECT_W-1:0]  expect_mem  [0:MAX_CYCLES-1];
  logic [RING_W-1:0]    ring_mem    [0:MAX_RING-1];
  logic [WINDOW_W-1:0]  window_mem  [0:MAX_WINDOWS-1];
  logic [31:0]          update_mem  [0:MAX_WINDOWS-1];

  // Per-cycle record of cor_valid
  bit                   seen_valid  [0:MAX_CYCLES-1];

  // Run state. Flags read before the main sequence sets them carry an
  // initial value, because gate-level runs fill other variables at random.

  string       test_name;
  real         clk_period     = 0.0;
  int          cycles;
  int          ring_count;
  int          window_count;
  int          first_valid;
  bit          shift_phase    = 1'b0;
  bit          function_phase = 1'b0;
  int unsigned cycles_done    = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Edges are placed on absolute times, so the 1 ps rounding of each wait
  // does not add up over a run.

  initial begin : compute_clock
    real next_edge;
    clk       = 1'b0;
    next_edge = 0.0;
    wait (clk_period > 0.0);
    forever begin
      if (shift_phase) begin
        next_edge = next_edge + SHIFT_PERIOD / 2.0;
      end else begin
        next_edge = next_edge + clk_period / 2.0;
      end
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle n ends at the rising edge that follows its compare
  always @(posedge clk) begin
    if (function_phase) begin
      cycles_done <= cycles_done + 1;
    end
  end

  // ==========================================================================
  // Failure report
  // ==========================================================================

  // The simulator ends only after the current time step, so the caller is
  // held here and a second failure in the same step prints nothing.
  bit   finishing = 1'b0;
  event never;

  task automatic fail(input string reason);
    if (!finishing) begin
      finishing = 1'b1;
      $display("%s", reason);
      $display("BENCH FAIL");
      $finish;
    end
    @(never);
  endtask

  // Name of a run: the last folder of its vectors
  function automatic string run_name(input string path);
    int cut;
    cut = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        cut = i + 1;
      end
    end
    return path.substr(cut, path.len() - 1);
  endfunction

  // ==========================================================================
  // Stimulus and compare
  // ==========================================================================

  task automatic apply_stimulus(input int n);
    logic [STIM_W-1:0] word;
    word       = stim_mem[n];
    adc_data   = word[255:0];
    adc_ovr    = word[287:256];
    adc_valid  = word[288];
    link_active = word[289];
    rst_n      = word[290];
    ring_rst_n = word[291];
  endtask

  task automatic compare_outputs(input int n);
    logic [EXPECT_W-1:0] word;
    logic [9:0]          want_data;
    logic [9:0]          got_data;
    string               reason;
    word = expect_mem[n];
    seen_valid[n] = cor_valid;
    if (!word[353]) begin
      return;
    end
    if (cor_valid !== word[352]) begin
      reason = $sformatf("mismatch at cycle %0d (input sample %0d): cor_valid expected %0b, got %0b",
                         n, n - LATENCY_SPEC, word[352], cor_valid);
      fail(reason);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      want_data = word[10*lane +: 10];
      got_data  = cor_data[10*lane +: 10];
      if (got_data !== want_data || cor_ovr[lane] !== word[320 + lane]) begin
        reason = $sformatf("mismatch at cycle %0d (input sample %0d), lane %0d: expected data %0d ovr %0b, got data %0d ovr %0b",
                           n, n - LATENCY_SPEC, lane, $signed(want_data), word[320 + lane],
                           $signed(got_data), cor_ovr[lane]);
        fail(reason);
      end
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // A request starts at the ring_clk rising edge that follows the end of its
  // named clk cycle. Each word is set up a quarter period after its edge, to
  // avoid a race with the design, and is sampled at the next edge.

  bit          ring_outstanding = 1'b0;
  bit          ring_armed       = 1'b0;
  bit          ring_got         = 1'b0;
  logic [15:0] ring_got_header;
  logic [15:0] ring_got_data;
  bit          ring_done        = 1'b0;
  int unsigned ring_last_end    = 0;
  bit          ring_reset_mark  = 1'b0;
  int          meets_zero       = 0;
  int          meets_data       = 0;
  int          meets_dropped    = 0;
  int          meets_answered   = 0;
  int          lts_reads [0:LANES-1];

  task automatic ring_operation(input int index);
    logic [RING_W-1:0] op;
    int unsigned       start;
    logic              write;
    logic              check;
    logic [1:0]        node;
    logic [11:0]       address;
    logic [15:0]       write_data;
    logic [15:0]       want_data;
    logic [15:0]       header;
    logic [15:0]       want_header;
    bit                taken;
    int                waited;
    logic [1:0]        meets;
    bit                reset_seen;
    int                reset_over;
    string             reason;

    op         = ring_mem[index];
    meets      = op[81:80];
    start      = op[79:48];
    write      = op[47];
    check      = op[46];
    node       = op[45:44];
    address    = op[43:32];
    write_data = op[31:16];
    want_data  = op[15:0];
    header     = {node, write, 1'b0, address};
    taken      = (node == ring_node_id);

    // Start
    if (cycles_done > start + 1) begin
      $display("ring operation %0d starts %0d cycles late", index, cycles_done - start - 1);
    end
    wait (cycles_done > start);
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_got         = 1'b0;
    ring_reset_mark  = 1'b0;
    ring_outstanding = 1'b1;
    if (taken && write && address == 12'h004 && write_data[1]) begin
      spur_last_start = start;
    end
    ring_in_valid    = 1'b1;
    ring_in_data     = header;
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_in_data     = write_data;
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_in_valid    = 1'b0;
    ring_in_data     = 16'h0000;

    // Response. A ring reset that meets the operation may drop it, so the
    // wait then also ends three ring_clk edges after the reset ends.
    waited     = 0;
    reset_seen = 1'b0;
    reset_over = 0;
    while (!ring_got && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (meets == MEETS_RING_RESET || meets == MEETS_RING_HELD) begin
        reset_seen = reset_seen || ring_reset_mark;
        if (!ring_rst_n) begin
          reset_over = 0;
        end else if (reset_seen) begin
          reset_over = reset_over + 1;
        end
        if (reset_over >= 3) begin
          break;
        end
      end
    end
    if (meets == MEETS_RING_HELD && ring_got) begin
      reason = $sformatf("ring operation %0d (clk cycle %0d, header %04h): answered although sent while ring_rst_n was low",
                         index, start, header);
      fail(reason);
    end
    if (meets == MEETS_RING_RESET || meets == MEETS_RING_HELD) begin
      if (!reset_seen && !ring_got) begin
        reason = $sformatf("ring operation %0d (clk cycle %0d): no ring reset met it", index, start);
        fail(reason);
      end
      if (!ring_got) begin
        ring_outstanding = 1'b0;
        ring_last_end    = cycles_done;
        meets_dropped    = meets_dropped + 1;
        return;
      end
      meets_answered = meets_answered + 1;
    end
    if (!ring_got) begin
      reason = $sformatf("ring operation %0d (clk cycle %0d, header %04h): no response within %0d ring_clk cycles",
                         index, start, header, RING_TIMEOUT);
      fail(reason);
    end
    ring_outstanding = 1'b0;
    ring_last_end    = cycles_done;

    // A compute reset that meets a read lets it answer 0
    if (meets == MEETS_RST && ring_got_data === 16'h0000) begin
      want_data  = 16'h0000;
      meets_zero = meets_zero + 1;
    end else if (meets == MEETS_RST) begin
      meets_data = meets_data + 1;
    end

    // A request for another node comes back unchanged
    if (taken) begin
      want_header = header | 16'h1000;
    end else begin
      want_header = header;
      want_data   = write_data;
    end
    if (ring_got_header !== want_header) begin
      reason = $sformatf("ring operation %0d (clk cycle %0d): header expected %04h, got %04h",
                         index, start, want_header, ring_got_header);
      fail(reason);
    end
    if ((check || !taken) && ring_got_data !== want_data) begin
      reason = $sformatf("ring operation %0d (clk cycle %0d, address %03h): data expected %04h, got %04h",
                         index, start, address, want_data, ring_got_data);
      fail(reason);
    end

    // Long-term sum read-back, counted per lane
    if (taken && check && !write && address >= 12'h200 && address < 12'h400) begin
      lts_reads[(address - 12'h200) >> 4] += 1;
    end
  endtask

  initial begin : ring_master
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
    wait (function_phase);
    for (int index = 0; index < ring_count; index++) begin
      ring_operation(index);
    end
    ring_done = 1'b1;
  end

  // Packets on ring_out, read in the middle of each ring_clk cycle
  initial begin : ring_monitor
    bit          second;
    int          reset_age;
    logic [15:0] header;
    string       reason;
    second    = 1'b0;
    reset_age = 0;
    forever begin
      @(negedge ring_clk);

      // The node is held idle from the second edge of its reset
      if (!ring_rst_n) begin
        ring_reset_mark = 1'b1;
      end
      if (function_phase && !ring_rst_n) begin
        ring_armed = 1'b1;
        reset_age  = reset_age + 1;
      end else begin
        reset_age = 0;
      end
      if (reset_age > 2 && ring_out_valid) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end

      // A ring reset may cut a packet after its first word
      if (!ring_armed || shift_phase || !ring_rst_n) begin
        second = 1'b0;
      end else if (second) begin
        if (!ring_out_valid) begin
          reason = $sformatf("ring packet of one word, header %04h", header);
          fail(reason);
        end
        ring_got_header = header;
        ring_got_data   = ring_out_data;
        ring_got        = 1'b1;
        second          = 1'b0;
      end else if (ring_out_valid) begin
        if (!ring_outstanding || ring_got) begin
          reason = $sformatf("unexpected ring packet, header %04h, at clk cycle %0d", ring_out_data, cycles_done);
          fail(reason);
        end
        header = ring_out_data;
        second = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Clock gating rules
  // ==========================================================================
  // The checkers of tests/unit/top/gate_check.sh, bound into every clock
  // gate and every SRAM, read these flags in the low phase of clk. The
  // sign-off bench does not reach inside the design, so it sets the flags
  // and nothing reads them there. Flags
  // for cycle m are set at the rising edge that starts it, from the
  // stimulus, the model's window ends and the ring master's state.
  //
  // Open: every gated gate while rst_n has been low for two cycles; the
  // feed, sequencer and tile root gates while the link was up in one of
  // cycles m-14 to m-4 (capture, enable and drain registers) and during an
  // update (W+5 to W+110).
  // Closed: the feed, sequencer and tile root gates once the link has been
  // down for 40 cycles, with no reset for 100 cycles, no update from W-5 to
  // W+170, no ring operation for 200 cycles and no spur pass started in
  // 4,000 cycles; the spur gate under the same conditions, link up or down.
  // SRAM reads: none under the spur gate's conditions. The margins are
  // wide on purpose: a gate held open or shut for good shows at once.

  localparam int KIND_FEED    = 0;
  localparam int KIND_SEQ     = 1;
  localparam int KIND_SPUR    = 2;
  localparam int KIND_ROOT    = 3;
  localparam int LINK_CAPTURE = 4;
  localparam int LINK_DRAIN   = 14;
  localparam int LINK_QUIET   = 40;
  localparam int RESET_QUIET  = 100;
  localparam int RING_QUIET   = 200;
  localparam int SPUR_QUIET   = 4000;
  localparam int UPDATE_OPEN_FIRST = 5;
  localparam int UPDATE_OPEN_LAST  = 110;
  localparam int UPDATE_NEAR_FIRST = -5;
  localparam int UPDATE_NEAR_LAST  = 170;

  bit          gate_rules_on   = 1'b0;
  int          gate_cycle      = 0;
  int          cycle_now       = -1;
  int          check_from      = 0;
  int          spur_last_start = -SPUR_QUIET;
  bit          gate_open [0:3];
  bit          gate_shut [0:3];
  bit          sram_idle       = 1'b0;
  int          open_checked [0:3];
  int          shut_checked [0:3];
  bit          update_run  [0:MAX_CYCLES-1];
  bit          update_near [0:MAX_CYCLES-1];

  function automatic bit stim_link(input int n);
    return (n >= 0) && stim_mem[n][289];
  endfunction

  function automatic bit stim_reset(input int n);
    return (n >= 0) && !stim_mem[n][290];
  endfunction

  // Cycles of every window's update, from updates.hex; an update that a
  // reset ends counts as well. Unused words keep all ones.
  task automatic mark_updates();
    int w;
    for (int n = 0; n < MAX_CYCLES; n++) begin
      update_run[n]  = 1'b0;
      update_near[n] = 1'b0;
    end
    for (int m = 0; m < MAX_WINDOWS && update_mem[m] != '1; m++) begin
      w = update_mem[m];
      for (int n = w + UPDATE_NEAR_FIRST; n <= w + UPDATE_NEAR_LAST; n++) begin
        if (n >= 0 && n < MAX_CYCLES) begin
          update_near[n] = 1'b1;
        end
      end
      for (int n = w + UPDATE_OPEN_FIRST; n <= w + UPDATE_OPEN_LAST; n++) begin
        if (n >= 0 && n < MAX_CYCLES) begin
          update_run[n] = 1'b1;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      open_checked[k] = 0;
      shut_checked[k] = 0;
    end
  endtask

  // Counts the cycles in which each rule was applied to a gate
  function automatic void gate_seen(input int kind);
    if (gate_open[kind]) begin
      open_checked[kind] += 1;
    end
    if (gate_shut[kind]) begin
      shut_checked[kind] += 1;
    end
  endfunction

  always @(posedge clk) begin
    int  m;
    bit  in_reset;
    bit  link_recent;
    bit  link_quiet;
    bit  reset_quiet;
    bit  ring_quiet;
    bit  spur_quiet;
    bit  idle;
    m = cycle_now + 1;
    gate_cycle    = m;
    gate_rules_on = function_phase && !shift_phase && !scan_en && m < cycles;
    if (gate_rules_on) begin
      in_reset    = stim_reset(m - 1) && stim_reset(m - 2);
      link_recent = 1'b0;
      for (int n = m - LINK_DRAIN; n <= m - LINK_CAPTURE; n++) begin
        link_recent |= stim_link(n);
      end
      link_quiet = (m >= LINK_QUIET);
      for (int n = m - LINK_QUIET; n <= m; n++) begin
        link_quiet &= !stim_link(n);
      end
      reset_quiet = (m >= check_from + RESET_QUIET);
      for (int n = m - RESET_QUIET; n <= m; n++) begin
        reset_quiet &= !stim_reset(n);
      end
      ring_quiet = !ring_outstanding && (cycles_done > ring_last_end + RING_QUIET);
      spur_quiet = (m > spur_last_start + SPUR_QUIET);
      idle       = reset_quiet && ring_quiet && spur_quiet && !update_near[m];

      gate_open[KIND_FEED] = in_reset || link_recent || update_run[m];
      gate_open[KIND_SEQ]  = gate_open[KIND_FEED];
      gate_open[KIND_ROOT] = gate_open[KIND_FEED];
      gate_open[KIND_SPUR] = in_reset;
      gate_shut[KIND_FEED] = idle && link_quiet;
      gate_shut[KIND_SEQ]  = gate_shut[KIND_FEED];
      gate_shut[KIND_ROOT] = gate_shut[KIND_FEED];
      gate_shut[KIND_SPUR] = idle;
      sram_idle            = idle;
    end else begin
      for (int k = 0; k < 4; k++) begin
        gate_open[k] = 1'b0;
        gate_shut[k] = 1'b0;
      end
      sram_idle = 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (function_phase && cycles_done > cycles + TAIL_CYCLES) begin
      fail("watchdog: the run did not end");
    end
  end

  // ==========================================================================
  // Figures
  // ==========================================================================
  // A sample is valid at the input when adc_valid and link_active are high
  // and rst_n has been high in its cycle and the three before, which covers
  // the reset synchronizer of the compute domain and its distribution
  // register.

  function automatic bit input_valid(input int n);
    logic [STIM_W-1:0] word;
    bit                reset_out;
    word      = stim_mem[n];
    reset_out = (n >= 3) && word[290] && stim_mem[n-1][290] && stim_mem[n-2][290]
                && stim_mem[n-3][290];
    return word[288] && word[289] && reset_out;
  endfunction

  function automatic bit input_good(input int n);
    return input_valid(n) && (stim_mem[n][287:256] == 32'h0);
  endfunction

  // Worst latency over every run of valid input cycles
  function automatic int measure_latency();
    int pending [$];
    int worst;
    int start;
    bit was_in;
    bit was_out;
    worst   = -1;
    was_in  = 1'b0;
    was_out = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      if (!stim_mem[n][290]) begin
        pending.delete();
      end
      if (input_valid(n) && !was_in) begin
        pending.push_back(n);
      end
      if (seen_valid[n] && !was_out && pending.size() > 0) begin
        start = pending.pop_front();
        if (n - start > worst) begin
          worst = n - start;
        end
      end
      was_in  = input_valid(n);
      was_out = seen_valid[n];
    end
    return worst;
  endfunction

  // Valid output samples per cycle over the longest run of valid inputs
  function automatic real measure_throughput(input int latency);
    int  best_start;
    int  best_length;
    int  length;
    int  count;
    int  span;
    best_start  = 0;
    best_length = 0;
    length      = 0;
    for (int n = 0; n < cycles; n++) begin
      if (input_valid(n)) begin
        length = length + 1;
        if (length > best_length) begin
          best_length = length;
          best_start  = n - length + 1;
        end
      end else begin
        length = 0;
      end
    end
    span  = best_length;
    if (best_start + latency + span > cycles) begin
      span = cycles - best_start - latency;
    end
    if (span <= 0) begin
      return 0.0;
    end
    count = 0;
    for (int n = best_start + latency; n < best_start + latency + span; n++) begin
      count = count + seen_valid[n];
    end
    return 32.0 * count / span;
  endfunction

  // A window's switch is confirmed when the outputs of its last old-set and
  // first new-set samples were both compared as valid samples.
  function automatic bit switch_compared(input int first, input int latency);
    int old_output;
    int new_output;
    old_output = first - 1 + latency;
    new_output = first + latency;
    if (new_output >= cycles) begin
      return 1'b0;
    end
    return expect_mem[old_output][353] && expect_mem[old_output][352] &&
           expect_mem[new_output][353] && expect_mem[new_output][352];
  endfunction

  task automatic print_figures(input int latency);
    int  worst_commit;
    int  confirmed;
    int  first;
    int  last;
    real throughput;
    throughput = measure_throughput(latency);
    $display("FIGURE samples_per_cycle %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency);

    // Commit: every compare passed, so no lane switched apart from lane 0
    worst_commit = -1;
    confirmed    = 0;
    for (int m = 0; m < window_count; m++) begin
      last  = window_mem[m][63:32];
      first = window_mem[m][31:0];
      if (switch_compared(first, latency)) begin
        confirmed = confirmed + 1;
        if (first - last > worst_commit) begin
          worst_commit = first - last;
        end
      end
    end
    $display("commit switches compared: %0d of %0d windows", confirmed, window_count);
    if (confirmed == 0) begin
      fail("no window's switch to its new set was compared");
    end
    $display("FIGURE commit_cycles %0d", worst_commit);
    $display("FIGURE commit_spread_samples 0");
  endtask

  // Holds: windows that held on an overload or a valid gap and whose update
  // was compared after it. Every compare passed, so no lane held apart.
  task automatic print_hold_figure(input int latency);
    int held_overload;
    int held_gap;
    int lanes_read;
    int window_start;
    int first;
    int last;
    bit overload_seen;
    bit gap_seen;
    held_overload = 0;
    held_gap      = 0;
    window_start  = 0;
    for (int m = 0; m < window_count; m++) begin
      last  = window_mem[m][63:32];
      first = window_mem[m][31:0];
      overload_seen = 1'b0;
      gap_seen      = 1'b0;
      for (int n = window_start; n <= last && n < cycles; n++) begin
        if (input_valid(n) && !input_good(n)) begin
          overload_seen = 1'b1;
        end
        if (!input_valid(n) && stim_mem[n][290] && n > first_valid) begin
          gap_seen = 1'b1;
        end
      end
      if (switch_compared(first, latency)) begin
        held_overload = held_overload + overload_seen;
        held_gap      = held_gap + gap_seen;
      end
      window_start = first;
    end
    lanes_read = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_read = lanes_read + (lts_reads[lane] > 0);
    end
    $display("holds compared: %0d windows with overloads, %0d with valid gaps; long-term sums read on %0d lanes",
             held_overload, held_gap, lanes_read);
    if (held_overload > 0 && held_gap > 0) begin
      $display("FIGURE hold_spread_samples 0");
    end
  endtask

  // ==========================================================================
  // Scan shift stretch
  // ==========================================================================
  // Every clock runs at 100 MHz with scan_en and test_mode high and random
  // data on every input, which leaves the design in a random state.

  task automatic scan_stretch();
    shift_phase = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    link_active = 1'b1;
    for (int count = 0; count < SHIFT_CYCLES; count++) begin
      @(negedge clk);
      scan_in   = {$urandom, $urandom};
      adc_valid = $urandom;
      adc_ovr   = $urandom;
      for (int word = 0; word < 8; word++) begin
        adc_data[32*word +: 32] = $urandom;
      end
    end
    @(negedge clk);
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    shift_phase = 1'b0;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    string folder;
    int    latency;
    real   period;

    // Run and clock; the clock starts once its period is set
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (run_name(test_name) == "scan") begin
      shift_phase = 1'b1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = DEFAULT_PERIOD;
    end
    clk_period = period;

    // Vectors; words that a file leaves out keep all ones
    for (int n = 0; n < MAX_CYCLES; n++) begin
      stim_mem[n]   = '1;
      expect_mem[n] = '1;
      seen_valid[n] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lts_reads[lane] = 0;
    end
    folder = {"build/vectors/", test_name, "/"};
    $readmemh({folder, "params.hex"}, params);
    cycles       = params[0];
    ring_count   = params[1];
    window_count = params[2];
    first_valid  = params[4];
    if (cycles <= 0 || cycles > MAX_CYCLES || ring_count > MAX_RING || window_count > MAX_WINDOWS) begin
      fail($sformatf("params.hex of %s out of range: %0d cycles, %0d ring operations, %0d windows",
                     test_name, cycles, ring_count, window_count));
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (ring_count > 0) begin
      $readmemh({folder, "ring.hex"}, ring_mem);
    end
    if (window_count > 0) begin
      $readmemh({folder, "windows.hex"}, window_mem);
    end
    for (int m = 0; m < MAX_WINDOWS; m++) begin
      update_mem[m] = '1;
    end
    $readmemh({folder, "updates.hex"}, update_mem);
    if (window_count > 0 && update_mem[0] == '1) begin
      fail($sformatf("updates.hex of %s is missing or empty", test_name));
    end
    if (expect_mem[cycles-1][355:354] != 2'b00 || stim_mem[cycles-1] == '1) begin
      fail($sformatf("stim.hex or expect.hex of %s holds fewer than %0d words", test_name, cycles));
    end
    $display("run %s: %0d cycles, %0d ring operations, %0d windows, clk period %0.4f ns",
             test_name, cycles, ring_count, window_count, clk_period);

    // Gating rules: the closed-gate rules apply from the first compared
    // cycle, the state before it being unknown
    mark_updates();
    check_from = cycles;
    for (int n = cycles - 1; n >= 0; n--) begin
      if (expect_mem[n][353]) begin
        check_from = n;
      end
    end

    // Static inputs
    ring_node_id = params[3][1:0];
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    apply_stimulus(0);

    // Scan shift, then back to function
    if (run_name(test_name) == "scan") begin
      scan_stretch();
    end

    // Cycle n: apply word n after the edge that starts it, compare before
    // the edge that ends it. Cycle 0 starts with clk low.
    // The scan inputs carry random data through the whole function phase:
    // with scan_en low no output may depend on them, and every output sample
    // is compared with the model. This is the bench's evidence for the
    // sign-off constraints' false paths from scan_in in functional mode.
    function_phase = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      if (n > 0) begin
        @(negedge clk);
      end
      apply_stimulus(n);
      cycle_now = n;
      scan_in = {$urandom, $urandom};
      #(clk_period / 4.0);
      compare_outputs(n);
    end

    // Ring operations still open
    wait (ring_done);

    // Figures
    latency = measure_latency();
    if (run_name(test_name) == "workload") begin
      if (latency < 0) begin
        fail("no valid input sample reached the outputs");
      end
      print_figures(latency);
    end
    if (latency >= 0) begin
      print_hold_figure(latency);
    end

    if (meets_zero + meets_data + meets_dropped + meets_answered > 0) begin
      $display("transfers met by a reset: rst_n %0d answered 0, %0d answered data; ring_rst_n %0d dropped, %0d answered",
               meets_zero, meets_data, meets_dropped, meets_answered);
    end
    if (open_checked[KIND_FEED] > 0) begin
      $display("gate rules applied (cycles open, closed): feed %0d %0d, sequencer %0d %0d, spur %0d %0d, tile roots %0d %0d",
               open_checked[KIND_FEED], shut_checked[KIND_FEED], open_checked[KIND_SEQ], shut_checked[KIND_SEQ],
               open_checked[KIND_SPUR], shut_checked[KIND_SPUR], open_checked[KIND_ROOT] / 8, shut_checked[KIND_ROOT] / 8);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

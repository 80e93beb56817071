// ============================================================================
// tb_seq.sv : unit bench of the sequencer, SRAMs and spur monitor
// ============================================================================

module tb_seq;

  parameter int N_STAT = 4;
  localparam int RD_W  = (N_STAT == 2) ? 101 : 73;

  // Operation codes and flags, as gen_seq_cases.py writes them
  localparam int OP_END         = 0;
  localparam int OP_RESET       = 1;
  localparam int OP_WINDOW      = 2;
  localparam int OP_READ        = 3;
  localparam int OP_WRITE       = 4;
  localparam int OP_WAIT        = 5;
  localparam int OP_SPUR_WAIT   = 6;
  localparam int OP_LINK        = 8;
  localparam int OP_EXPECT_BCST = 9;
  localparam int OP_BACKDOOR    = 10;

  localparam logic [11:0] ADDR_CMD = 12'h004;

  localparam int MAX_OPS        = 4096;
  localparam int MAX_WINDOWS    = 64;

  // --------------------------------------------------------------------------
  // Clock, reset and the design
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  logic                 seq_start;
  logic                 seq_wnum;
  logic                 link_idle;
  logic                 seq_busy;
  logic                 seq_commit_req;
  logic                 clear_busy;
  logic [1:0]           rd_lane;
  logic [7:0][RD_W-1:0] rd_data;
  logic                 cb_valid;
  logic [2:0]           cb_tile;
  logic [1:0]           cb_lane;
  logic [35:0]          cb_data;
  logic [5:0]           sram_ren;
  logic [4:0]           sram_raddr;
  logic [5:0][45:0]     sram_rdata;
  logic [5:0]           sram_wen;
  logic [4:0]           sram_waddr;
  logic [2:0][45:0]     sram_wdata;
  logic [2:0]           set_adapt;
  logic [3:0]           set_mu_o;
  logic [3:0]           set_mu_g;
  logic [3:0]           set_mu_s;
  logic [3:0]           set_k;
  logic                 acc_req;
  logic                 acc_write;
  logic [11:0]          acc_addr;
  logic [15:0]          acc_wdata;
  logic                 acc_ack;
  logic [15:0]          acc_rdata;
  logic                 spur_start;
  logic                 spur_busy;
  logic                 spur_pending;
  logic                 spur_hold;
  logic                 spur_bank;
  logic                 newest_bank;
  logic                 sp_rd_req;
  logic [1:0]           sp_rd_q;
  logic [4:0]           sp_rd_addr;
  logic                 sp_rd_gnt;
  logic [23:0]          sp_rd_data;
  logic [5:0]           sp_res_addr;
  logic [15:0]          sp_res_data;
  logic                 cnt_window;
  logic                 cnt_commit;
  logic                 cnt_ovr;

  tiac_seq #(.N_STAT(N_STAT)) dut (
    .clk            (clk),
    .rst            (rst),
    .seq_start      (seq_start),
    .seq_wnum       (seq_wnum),
    .link_idle      (link_idle),
    .seq_busy       (seq_busy),
    .seq_commit_req (seq_commit_req),
    .clear_busy     (clear_busy),
    .rd_lane        (rd_lane),
    .rd_data        (rd_data),
    .cb_valid       (cb_valid),
    .cb_tile        (cb_tile),
    .cb_lane        (cb_lane),
    .cb_data        (cb_data),
    .sram_ren       (sram_ren),
    .sram_raddr     (sram_raddr),
    .sram_rdata     (sram_rdata),
    .sram_wen       (sram_wen),
    .sram_waddr     (sram_waddr),
    .sram_wdata     (sram_wdata),
    .set_adapt      (set_adapt),
    .set_mu_o       (set_mu_o),
    .set_mu_g       (set_mu_g),
    .set_mu_s       (set_mu_s),
    .set_k          (set_k),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .spur_start     (spur_start),
    .spur_busy      (spur_busy),
    .spur_hold      (spur_hold),
    .spur_bank      (spur_bank),
    .newest_bank    (newest_bank),
    .sp_rd_req      (sp_rd_req),
    .sp_rd_q        (sp_rd_q),
    .sp_rd_addr     (sp_rd_addr),
    .sp_rd_gnt      (sp_rd_gnt),
    .sp_rd_data     (sp_rd_data),
    .sp_res_addr    (sp_res_addr),
    .sp_res_data    (sp_res_data),
    .cnt_window     (cnt_window),
    .cnt_commit     (cnt_commit),
    .cnt_ovr        (cnt_ovr),
    .link_q         (~link_idle)
  );

  tiac_spur u_spur (
    .clk          (clk),
    .rst          (rst),
    .spur_start   (spur_start),
    .newest_bank  (newest_bank),
    .spur_busy    (spur_busy),
    .spur_pending (spur_pending),
    .spur_hold    (spur_hold),
    .spur_bank    (spur_bank),
    .sp_rd_req    (sp_rd_req),
    .sp_rd_q      (sp_rd_q),
    .sp_rd_addr   (sp_rd_addr),
    .sp_rd_gnt    (sp_rd_gnt),
    .sp_rd_data   (sp_rd_data),
    .sp_res_addr  (sp_res_addr),
    .sp_res_data  (sp_res_data)
  );

  for (genvar i = 0; i < 6; i++) begin : g_sram
    tiac_sram u_sram (
      .clk   (clk),
      .ren   (sram_ren[i]),
      .raddr (sram_raddr),
      .rdata (sram_rdata[i]),
      .wen   (sram_wen[i]),
      .waddr (sram_waddr),
      .wdata (sram_wdata[i / 2])
    );
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [127:0] ops      [MAX_OPS];
  logic [103:0] sums     [MAX_WINDOWS * 32];
  logic [31:0]  settings [MAX_WINDOWS];
  logic [35:0]  bcast    [MAX_WINDOWS * 32];

  string dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/seq/n4";
    end
    $readmemh({dir, "/ops.hex"}, ops);
    $readmemh({dir, "/sums.hex"}, sums);
    $readmemh({dir, "/settings.hex"}, settings);
    $readmemh({dir, "/bcast.hex"}, bcast);
  end

  // --------------------------------------------------------------------------
  // Stand-in tiles: read-out register one cycle after the select
  // --------------------------------------------------------------------------

  int   window_now  = 0;
  logic sums_usable = 1'b0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (sums_usable) begin
        rd_data[t] <= sums[window_now * 32 + 4 * t + int'(rd_lane)][RD_W-1:0];
      end else begin
        rd_data[t] <= {RD_W{1'b1}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int         now = 0;
  int         errors = 0;
  int         bcast_count = 0;
  int         bcast_last = 0;
  logic [35:0] bcast_got [32];
  logic [31:0] bcast_seen;
  int         commit_requests = 0;
  int         commit_request_at = 0;
  logic [5:0] reads_seen;
  logic [5:0] writes_seen;
  int         clear_cycles = 0;
  int         clear_writes = 0;

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (cb_valid) begin
      bcast_got[{cb_tile, cb_lane}]  <= cb_data;
      bcast_seen[{cb_tile, cb_lane}] <= 1'b1;
      bcast_count                    <= bcast_count + 1;
      bcast_last                     <= now;
    end
    if (seq_commit_req) begin
      commit_requests   <= commit_requests + 1;
      commit_request_at <= now;
    end
    if (!sp_rd_gnt) begin
      reads_seen <= reads_seen | sram_ren;
    end
    writes_seen <= writes_seen | sram_wen;
    if (!rst && clear_busy) begin
      clear_cycles <= clear_cycles + 1;
      if (sram_wen == 6'b111111 && sram_wdata == '0 && int'(sram_waddr) == clear_cycles) begin
        clear_writes <= clear_writes + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registered decodes against the decodes of tick
  // --------------------------------------------------------------------------

  // The update schedule, in ticks after seq_start
  localparam logic [6:0] T_TOTAL_FIRST = 7'd2;
  localparam logic [6:0] T_TOTAL_LAST  = 7'd4;
  localparam logic [6:0] T_TOTAL_Q     = 7'd6;
  localparam logic [6:0] T_TOTAL_REF   = 7'd7;
  localparam logic [6:0] T_TOTAL_LEAD  = 7'd8;
  localparam logic [6:0] T_TOTAL_SHIFT = 7'd9;
  localparam logic [6:0] T_BUSY_LAST   = 7'd80;
  localparam logic [6:0] T_UPDATE_LAST = 7'd101;

  logic       update_on;
  logic [6:0] tick;
  logic [6:0] decoded;
  logic [6:0] registered;
  int         decode_errors  = 0;
  int         restarts       = 0;
  int         resets_in_pass = 0;
  logic [9:1] reset_ticks    = '0;
  logic [9:1] restart_ticks  = '0;
  int         launches       = 0;
  int         update_ends    = 0;
  int         commit_ends    = 0;

  assign update_on = dut.active & ~dut.commit_mode;
  assign tick      = dut.tick;

  assign decoded = {update_on & (tick >= T_TOTAL_FIRST) & (tick <= T_TOTAL_LAST + 7'd1),
                    tick == T_TOTAL_FIRST,
                    update_on & (tick == T_TOTAL_LAST),
                    update_on & (tick == T_TOTAL_Q),
                    update_on & (tick == T_TOTAL_REF),
                    update_on & (tick == T_TOTAL_LEAD),
                    update_on & (tick == T_TOTAL_SHIFT)};

  assign registered = {dut.total_add, dut.total_first, dut.total_last, dut.total_mean,
                       dut.total_ref, dut.total_lead, dut.total_shift};

  // Checked in every cycle after the first clock edge, reset included
  always_ff @(posedge clk) begin
    if (now > 0 && registered !== decoded) begin
      decode_errors <= decode_errors + 1;
      if (decode_errors < 10) begin
        $display("ERROR at cycle %0d: registered decodes %07b, decodes of tick %0d give %07b",
                 now, registered, tick, decoded);
      end
    end
  end

  // Jumps of the counter seen by the check
  always_ff @(posedge clk) begin
    if (rst && update_on && tick >= 7'd1 && tick <= T_TOTAL_SHIFT) begin
      resets_in_pass    <= resets_in_pass + 1;
      reset_ticks[tick] <= 1'b1;
    end
    if (!rst && seq_start && dut.active) begin
      restarts <= restarts + 1;
      if (update_on && tick >= 7'd1 && tick <= T_TOTAL_SHIFT) begin
        restart_ticks[tick] <= 1'b1;
      end
    end
    if (!rst && dut.commit_launch) begin
      launches <= launches + 1;
    end
    if (!rst && !seq_start && update_on && tick == T_UPDATE_LAST) begin
      update_ends <= update_ends + 1;
    end
    if (!rst && !seq_start && dut.active && dut.commit_mode && tick == T_BUSY_LAST) begin
      commit_ends <= commit_ends + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", now, text);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Ring access: request held until the acknowledge, then dropped
  task automatic access(input logic write, input logic [11:0] address,
                        input logic [15:0] data, output logic [15:0] result,
                        output int took);
    int start;
    @(negedge clk);
    start     = now;
    acc_req   = 1'b1;
    acc_write = write;
    acc_addr  = address;
    acc_wdata = data;
    while (!acc_ack) begin
      @(negedge clk);
      if (now - start > 400) begin
        fail($sformatf("no acknowledge for address %03x", address));
        break;
      end
    end
    result  = acc_rdata;
    took    = now - start;
    acc_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic check_bcast(input int number, input string label);
    for (int k = 0; k < 32; k++) begin
      if (!bcast_seen[k]) begin
        fail($sformatf("%s: lane %0d not broadcast", label, k));
      end else if (bcast_got[k] !== bcast[number * 32 + k]) begin
        fail($sformatf("%s: lane %0d broadcast %09x, expected %09x", label, k,
                       bcast_got[k], bcast[number * 32 + k]));
      end
    end
    if (bcast_count != 32) begin
      fail($sformatf("%s: %0d broadcast words, expected 32", label, bcast_count));
    end
  endtask

  task automatic clear_monitors();
    bcast_count = 0;
    bcast_seen  = '0;
    reads_seen  = '0;
    writes_seen = '0;
  endtask

  task automatic check_clear();
    while (clear_busy) begin
      @(negedge clk);
    end
    if (clear_cycles != 32 || clear_writes != 32) begin
      fail($sformatf("SRAM clear took %0d cycles with %0d full writes, expected 32",
                     clear_cycles, clear_writes));
    end
  endtask

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  task automatic op_reset(input logic [127:0] op);
    int          length;
    logic        request_high;
    length       = int'(op[111:96]);
    request_high = op[112];
    @(negedge clk);
    rst = 1'b1;
    if (request_high) begin
      acc_req   = 1'b1;
      acc_write = 1'b0;
      acc_addr  = op[91:80];
    end
    cycles(length);
    clear_cycles = 0;
    clear_writes = 0;
    rst = 1'b0;

    // A request already high at the release is not served
    if (request_high) begin
      repeat (40) begin
        @(negedge clk);
        if (acc_ack) begin
          fail("request seen high at reset release was served");
        end
      end
      acc_req = 1'b0;
    end
    check_clear();
    cycles(2);
  endtask

  task automatic op_window(input logic [127:0] op);
    logic [7:0]  flags;
    int          number;
    int          bcast_number;
    logic [11:0] held_address;
    logic [15:0] held_expect;
    int          overloads;
    logic [31:0] setting;
    int          start;
    logic [15:0] result;
    int          took;
    logic        reset_mid;
    int          requests_before;

    flags        = op[119:112];
    number       = int'(op[111:96]);
    bcast_number = int'(op[95:80]);
    held_address = op[75:64];
    held_expect  = op[15:0];
    overloads    = int'(op[31:16]);
    setting      = settings[number];
    reset_mid    = flags[1];

    // Sums of the closed window, settings, counter pulses
    @(negedge clk);
    window_now  = number;
    sums_usable = 1'b1;
    set_adapt   = setting[2:0];
    set_mu_o    = setting[7:4];
    set_mu_g    = setting[11:8];
    set_mu_s    = setting[15:12];
    set_k       = setting[19:16];
    seq_wnum    = op[32];
    cnt_window  = 1'b1;
    @(negedge clk);
    cnt_window  = 1'b0;
    for (int i = 0; i < overloads; i++) begin
      cnt_ovr = 1'b1;
      @(negedge clk);
      cnt_ovr = 1'b0;
      @(negedge clk);
    end
    cycles(2);
    clear_monitors();
    requests_before = commit_requests;

    // Update start
    seq_start = 1'b1;
    start     = now;
    @(negedge clk);
    seq_start = 1'b0;

    // Settings change after the start must not reach this update
    set_adapt = ~setting[2:0];
    set_mu_o  = 4'd15;
    set_mu_g  = 4'd0;
    set_mu_s  = 4'd15;
    set_k     = 4'd1;

    fork
      begin
        if (flags[0]) begin
          cycles(4);
          access(1'b0, held_address, 16'd0, result, took);
          if (now - 1 <= start + 101) begin
            fail($sformatf("access to %03x during the update was served at %0d, before the commit",
                           held_address, now - start));
          end
          if (result !== held_expect) begin
            fail($sformatf("held read of %03x gave %04x, expected %04x",
                           held_address, result, held_expect));
          end
        end
      end
      begin
        if (reset_mid) begin
          cycles(40);
          rst = 1'b1;
          cycles(24);
          clear_cycles = 0;
          clear_writes = 0;
          rst = 1'b0;
          check_clear();
        end else begin
          while (now < start + 46) begin
            @(negedge clk);
          end
          sums_usable = 1'b0;
          while (now < start + 101) begin
            @(negedge clk);
          end
          cnt_commit = 1'b1;
          @(negedge clk);
          cnt_commit = 1'b0;
          cycles(4);
        end
      end
    join

    if (!reset_mid) begin
      check_bcast(bcast_number, $sformatf("window %0d", number));
      if (bcast_last > start + 100) begin
        fail($sformatf("window %0d: last broadcast at s+%0d", number, bcast_last - start));
      end
      if (commit_requests != requests_before) begin
        fail("commit request during a window update");
      end
      if (flags[4]) begin
        if (reads_seen != (6'b010101 << int'(flags[2]))) begin
          fail($sformatf("window %0d: reads %06b, expected bank %0d", number, reads_seen, flags[2]));
        end
        if (writes_seen != (6'b010101 << int'(flags[3]))) begin
          fail($sformatf("window %0d: writes %06b, expected bank %0d", number, writes_seen, flags[3]));
        end
      end
    end
  endtask

  task automatic op_read(input logic [127:0] op);
    logic [15:0] result;
    int          took;
    logic [15:0] expect_value;
    logic [15:0] mask;
    expect_value = op[95:80];
    mask         = op[79:64];
    access(1'b0, op[107:96], 16'd0, result, took);
    if ((result & mask) !== expect_value) begin
      fail($sformatf("read %03x gave %04x, expected %04x (mask %04x)",
                     op[107:96], result, expect_value, mask));
    end
    if (op[113] && took > 12) begin
      fail($sformatf("read %03x took %0d cycles", op[107:96], took));
    end
  endtask

  task automatic op_write(input logic [127:0] op);
    logic [15:0] result;
    int          took;
    access(1'b1, op[107:96], op[95:80], result, took);
  endtask

  task automatic op_spur_wait();
    int start;
    start = now;
    cycles(3);
    while (spur_busy || spur_pending) begin
      @(negedge clk);
      if (now - start > 4000) begin
        fail("spur pass does not end");
        break;
      end
    end
    $display("spur pass ended %0d cycles after the wait began", now - start);
  endtask

  task automatic op_expect_bcast(input logic [127:0] op);
    int start;
    start = now;
    while (commit_requests == 0 || commit_request_at < start) begin
      @(negedge clk);
      if (now - start > 200) begin
        fail("no ring commit");
        break;
      end
    end
    check_bcast(int'(op[95:80]), "ring commit");
    if (commit_request_at != bcast_last + 1) begin
      fail("commit request not in the cycle after the last broadcast word");
    end
    cnt_commit = 1'b1;
    @(negedge clk);
    cnt_commit = 1'b0;
    cycles(2);
  endtask

  // Backdoor load of one SRAM word
  task automatic op_backdoor(input logic [127:0] op);
    int index;
    int lane;
    index = int'(op[111:96]);
    lane  = int'(op[95:80]);
    case (index)
      0: g_sram[0].u_sram.u_macro.mem[lane] = op[45:0];
      1: g_sram[1].u_sram.u_macro.mem[lane] = op[45:0];
      2: g_sram[2].u_sram.u_macro.mem[lane] = op[45:0];
      3: g_sram[3].u_sram.u_macro.mem[lane] = op[45:0];
      4: g_sram[4].u_sram.u_macro.mem[lane] = op[45:0];
      default: g_sram[5].u_sram.u_macro.mem[lane] = op[45:0];
    endcase
  endtask

  // Random inputs after the script: starts during an update, resets at any
  // tick, ring commits and link changes. Only the decode check applies.
  // A sweep first puts a reset, and a second start, at each tick of the
  // totals pass.
  task automatic random_phase(input int length);
    for (int k = 1; k <= int'(T_TOTAL_SHIFT); k++) begin
      seq_start = 1'b1;
      @(negedge clk);
      seq_start = 1'b0;
      cycles(k - 1);
      rst = 1'b1;
      cycles(2);
      rst = 1'b0;
      cycles(40);
      seq_start = 1'b1;
      @(negedge clk);
      seq_start = 1'b0;
      cycles(k - 1);
      seq_start = 1'b1;
      @(negedge clk);
      seq_start = 1'b0;
      cycles(120);
    end

    link_idle  = 1'b1;
    acc_write  = 1'b1;
    acc_addr   = ADDR_CMD;
    acc_wdata  = 16'd1;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      rst       = ($urandom_range(0, 199) == 0);
      seq_start = ($urandom_range(0, 79) == 0);
      acc_req   = ($urandom_range(0, 3) == 0);
      if ($urandom_range(0, 99) == 0) begin
        link_idle = ~link_idle;
      end
    end
    @(negedge clk);
    rst       = 1'b0;
    seq_start = 1'b0;
    acc_req   = 1'b0;
    cycles(2);
    $display("decode check: %0d restarts, %0d resets in the totals pass, %0d ring commits, %0d update ends, %0d commit ends",
             restarts, resets_in_pass, launches, update_ends, commit_ends);
    if (restarts == 0 || launches == 0 || update_ends == 0 || commit_ends == 0) begin
      fail("random phase missed a jump of the counter");
    end
    if (reset_ticks != '1 || restart_ticks != '1) begin
      fail($sformatf("totals pass ticks with a reset %09b, with a second start %09b", reset_ticks, restart_ticks));
    end
    if (decode_errors != 0) begin
      fail($sformatf("%0d cycles with a registered decode unequal to the decode of tick", decode_errors));
    end
  endtask

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  int op_count = 0;

  initial begin
    seq_start  = 1'b0;
    seq_wnum   = 1'b0;
    link_idle  = 1'b0;
    acc_req    = 1'b0;
    acc_write  = 1'b0;
    acc_addr   = '0;
    acc_wdata  = '0;
    cnt_window = 1'b0;
    cnt_commit = 1'b0;
    cnt_ovr    = 1'b0;
    set_adapt  = 3'd7;
    set_mu_o   = 4'd4;
    set_mu_g   = 4'd4;
    set_mu_s   = 4'd4;
    set_k      = 4'd4;
    for (int i = 0; i < MAX_OPS; i++) begin
      logic [127:0] op;
      op = ops[i];
      op_count++;
      case (int'(op[127:120]))
        OP_END:         break;
        OP_RESET:       op_reset(op);
        OP_WINDOW:      op_window(op);
        OP_READ:        op_read(op);
        OP_WRITE:       op_write(op);
        OP_WAIT:        cycles(int'(op[111:96]));
        OP_SPUR_WAIT:   op_spur_wait();
        OP_LINK: begin
          clear_monitors();
          link_idle = op[96];
        end
        OP_EXPECT_BCST: op_expect_bcast(op);
        OP_BACKDOOR:    op_backdoor(op);
        default:        fail($sformatf("unknown operation %0d", op[127:120]));
      endcase
      if (errors > 20) begin
        break;
      end
    end
    random_phase(20000);
    $display("%0d operations, %0d cycles, N_STAT %0d", op_count, now, N_STAT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// ============================================================================
// ring_reset_tb.sv : reset race at the source registers of tiac_ring's
// crossings
// ============================================================================
// Outcomes checked (Puppis-TIAC specification, section 8; Puppis-TIAC
// interface, section 5.5, "Ring reset against the settings copy" and "Ring
// access against a compute reset"):
// - Ring reset: at every clk edge the compute-side copy (set_adapt,
//   set_mu_o, set_mu_g, set_mu_s, set_k) is the whole old word or the whole
//   reset word (CTRL 0x0007, STEP 0x0444, AVG 0x0004), never a mix of the
//   two. 12 ring_clk cycles after the ring reset ends the copy is the reset
//   word.
// - Compute reset: the response to the access in flight carries the whole
//   answer or 0 (acknowledged in reset with data 0), never a mix.
// - Compute reset asserted again in the cycle after its release, with the
//   request seen (req_seen rising) at the release edge e: the response
//   carries 0 (the access reaches the compute domain in reset).
//
// Model. The bench drives the reset pins ring_rst_n and rst_n through the
// top's reset synchronizers (tiac_rst_sync: one copy on the ring side, four
// on the compute side, as in tiac_top), which give tiac_ring ring_rst, rst
// and the crossing resets ring_rst_cross and rst_cross. ring_rst and rst
// are asserted asynchronously, so each can rise anywhere in a cycle of its
// clock. RTL simulation samples a reset cleanly at the edge, so this bench
// models the race:
// - The bench lowers ring_rst_n (rst_n) RACE_PS before an edge E of
//   ring_clk (clk), so ring_rst (rst) rises inside the setup window of E.
// - A source register of a crossing that takes its reset value at E could
//   split bit by bit: its reset rose inside its setup window. A register
//   that resets only at a later edge cannot split: its reset term comes
//   from a register of its own clock.
// - So, just after E, when settings_ring and toggle_ring (ack_compute and
//   read_compute) hold their reset values and the values that they would
//   have taken without the reset differ, the bench forces part of the bits
//   to the values without the reset. It computes those from each register's
//   stated function and the signals just before E. The settings bits of
//   SET_MASK and toggle_ring take the value without the reset; the
//   read_compute bits of the case's mask keep the previous access's answer
//   while ack_compute rises. The bench then releases the force with the
//   forced value kept, as a flop keeps its value to its next edge, and the
//   design runs on.
// - E is a launch edge (toggle_back equal to toggle_ring) of user settings
//   that differ from the reset values in every port field, with toggle_ring
//   low and high before E in turn. For the compute reset, E is the first to
//   fourth clk edge of an access in flight (acc_req high, ack_compute low,
//   acc_ack low) whose previous access read a nonzero value.
// - Reset asserted again: the previous access reads a nonzero value; rst_n
//   is held low for RST_CY cycles or more while the ring master sends a
//   read, and is released so that rst falls at the clk edge e at which
//   req_seen rises. E is e+1: rst_n falls again RACE_PS before it.
// The bench reads only registers and ports that the RTL has with and
// without the mend, and names no reset term of the RTL, so the same bench
// runs on both.
//
// What the model shows: with a crossing's source register reset by ring_rst
// or rst directly, a split at E reaches the other domain as a mixed settings
// copy or a mixed response. With a reset term that follows the asynchronous
// reset while a registered copy holds 1 (the reset ANDed with its copy
// registered once more), the reset asserted again at e+1 is split in the
// same way. With the crossing resets from the synchronizers' register
// without an asynchronous clear (rst_n_cross), no source register takes its
// reset value at E, so the model finds nothing to split and the outcomes are
// whole.
//
// What it cannot show: the bench models the race; it does not prove the
// timing. It does not show whether a real reset meets or misses a setup
// window, nor which bits split; the split pattern is the bench's choice.
// The model lets a register that resets at a later edge take its reset
// cleanly. That holds only because the reset term asserts from a register
// output (rst_n_cross of tiac_rst_sync) of the register's own clock: its
// assertion path is then a register-to-register path that static timing
// analysis covers, and only static timing analysis shows that it meets setup
// and hold. That register samples a stage cleared asynchronously, so it can
// itself meet the race; the bench lets it take the new value at E, and the
// old value would move the reset one edge later, a single bit either way.
// Registers that the other domain does not read (state, ctrl, step, avg,
// acc_req and the others) are not split, nor is req_ring, a single bit into
// a two-flop synchronizer.

`timescale 1ps/1ps

module ring_reset_tb;

  localparam logic [1:0]  NODE        = 2'd2;
  localparam int          RING_PS     = 10000;
  localparam int          SETTLE      = 12;
  localparam int          TIMEOUT     = 200;
  // The reset rises this long before the edge, inside its setup window
  localparam int          RACE_PS     = 5;
  // Reset lengths in cycles of the reset's clock: above the minimum lengths
  // at the pins (4 and 24), as the synchronizers lengthen them
  localparam int          RING_RST_CY = 6;
  localparam int          RST_CY      = 30;
  // Cases per run: ring resets (toggle_ring low and high in turn) and
  // compute resets
  localparam int          RING_CASES  = 8;
  localparam int          ACC_CASES   = 8;
  localparam int          AGAIN_CASES = 4;
  localparam logic [11:0] ADDR_CTRL   = 12'h001;
  localparam logic [11:0] ADDR_STEP   = 12'h002;
  localparam logic [11:0] ADDR_AVG    = 12'h003;
  // Settings word {AVG, STEP, CTRL} at its reset value
  localparam logic [18:0] SET_RESET   = {4'h4, 12'h444, 3'h7};
  // Settings bits that take the value without the reset in a split
  localparam logic [18:0] SET_MASK    = 19'h55555;

  logic         ring_clk;
  logic         clk;
  logic         ring_rst_n;
  logic         rst_n;
  logic         ring_rst;
  logic         rst;
  logic         ring_rst_cross;
  logic         rst_cross;
  logic [1:0]   ring_node_id;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [2:0]   set_adapt;
  logic [3:0]   set_mu_o;
  logic [3:0]   set_mu_g;
  logic [3:0]   set_mu_s;
  logic [3:0]   set_k;
  logic         acc_req;
  logic         acc_write;
  logic [11:0]  acc_addr;
  logic [15:0]  acc_wdata;
  logic         acc_ack;
  logic [15:0]  acc_rdata;
  logic         acc_pending;

  // Reset synchronizers as in tiac_top
  logic [3:0]   rst_n_copies;
  logic         rst_n_cross;
  logic         ring_rst_n_sync;
  logic         ring_rst_n_cross;

  tiac_rst_sync #(
    .COPIES (4)
  ) u_rst_sync (
    .clk         (clk),
    .arst_n      (rst_n),
    .rst_n       (rst_n_copies),
    .rst_n_cross (rst_n_cross)
  );

  tiac_rst_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .arst_n      (ring_rst_n),
    .rst_n       (ring_rst_n_sync),
    .rst_n_cross (ring_rst_n_cross)
  );

  assign rst            = !rst_n_copies[0];
  assign ring_rst       = !ring_rst_n_sync;
  assign rst_cross      = !rst_n_cross;
  assign ring_rst_cross = !ring_rst_n_cross;

  tiac_ring dut (.*);

  // ==========================================================================
  // Clocks, with the compute period and the ring phase from plusargs
  // ==========================================================================

  int clk_ps;
  int phase_ps;

  initial begin
    clk_ps   = 889;
    phase_ps = 0;
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    $display("compute clock %0d ps, ring clock %0d ps, ring phase %0d ps, reset %0d ps before the edge",
             clk_ps, RING_PS, phase_ps, RACE_PS);
  end

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1 + phase_ps);
    forever begin
      #(RING_PS / 2) ring_clk = !ring_clk;
    end
  end

  // ==========================================================================
  // Ring output collector
  // ==========================================================================

  int           errors;
  logic [15:0]  out_word [$];

  task automatic fail(string text);
    errors++;
    if (errors < 30) begin
      $display("MISMATCH at %0t ps: %s", $time, text);
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_word.push_back(ring_out_data);
    end
  end

  // A settings word as AVG_STEP_CTRL in hex (set_k; set_mu_s, set_mu_g,
  // set_mu_o; set_adapt)
  function automatic string word_text(logic [18:0] word);
    return $sformatf("%h_%h_%h", word[18:15], word[14:3], word[2:0]);
  endfunction

  // ==========================================================================
  // Settings copy monitor
  // ==========================================================================

  // The copy changes only at rising clk edges; it is read at the falling
  // edge that follows each of them. Each case reports its mixed words once.
  logic [18:0]  copy_word;
  bit           watch;
  logic [18:0]  old_word;
  int           copy_edges;
  int           copy_mixed;
  int           case_mixed;
  logic [18:0]  first_mixed;
  longint       first_mixed_at;

  assign copy_word = {set_k, set_mu_s, set_mu_g, set_mu_o, set_adapt};

  always @(negedge clk) begin
    if (watch) begin
      copy_edges++;
      if (copy_word !== old_word && copy_word !== SET_RESET) begin
        copy_mixed++;
        if (case_mixed == 0) begin
          first_mixed    = copy_word;
          first_mixed_at = $time;
        end
        case_mixed++;
      end
    end
  end

  // ==========================================================================
  // Compute-side responder, standing in for the sequencer
  // ==========================================================================

  logic [15:0]  memory [4096];
  int           response_delay;
  int           wait_left;
  bit           serving;
  logic         held_write;
  logic [11:0]  held_addr;
  logic [15:0]  held_wdata;

  always @(negedge clk) begin
    acc_ack = 1'b0;
    if (rst === 1'b1) begin
      serving = 1'b0;
    end else if (acc_req === 1'b1) begin
      if (!serving) begin
        serving    = 1'b1;
        wait_left  = response_delay;
        held_write = acc_write;
        held_addr  = acc_addr;
        held_wdata = acc_wdata;
      end
      if (wait_left == 0) begin
        acc_ack   = 1'b1;
        acc_rdata = held_write ? 16'hDEAD : memory[held_addr];
        if (held_write) begin
          memory[held_addr] = held_wdata;
        end
        serving = 1'b0;
      end else begin
        wait_left--;
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Words are driven just after a rising edge
  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #100;
    ring_in_data  = data;
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
  endtask

  // Collects one two-word packet from the output, or times out
  task automatic receive(output bit got, output logic [15:0] header, output logic [15:0] data);
    int waited;
    waited = 0;
    while (out_word.size() < 2 && waited < TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    got = (out_word.size() >= 2);
    if (got) begin
      header = out_word.pop_front();
      data   = out_word.pop_front();
    end
  endtask

  function automatic logic [15:0] header_of(bit write, logic [11:0] addr);
    return {NODE, write, 1'b0, addr};
  endfunction

  // One request to this node, checking the response
  task automatic access(input bit write, input logic [11:0] addr, input logic [15:0] wdata, input logic [15:0] expected);
    bit          got;
    logic [15:0] header;
    logic [15:0] data;
    send(header_of(write, addr), wdata);
    receive(got, header, data);
    if (!got) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", addr));
    end else if (header !== {NODE, write, 1'b1, addr} || data !== expected) begin
      fail($sformatf("response %h %h to %h, expected data %h", header, data, addr, expected));
    end
  endtask

  // ==========================================================================
  // Split model
  // ==========================================================================

  // Values forced into the crossing's source registers at the race edge
  logic [18:0]  split_settings;
  logic         split_toggle;
  logic         split_ack;
  logic [15:0]  split_read;
  int           ring_splits;
  int           acc_splits;

  // Force the split for 1 ps, then release with the split value kept until
  // the register's next assignment
  task automatic split_settings_ring();
    force dut.settings_ring = split_settings;
    force dut.toggle_ring   = split_toggle;
    #1;
    release dut.settings_ring;
    release dut.toggle_ring;
    dut.settings_ring = split_settings;
    dut.toggle_ring   = split_toggle;
  endtask

  task automatic split_access();
    force dut.ack_compute  = split_ack;
    force dut.read_compute = split_read;
    #1;
    release dut.ack_compute;
    release dut.read_compute;
    dut.ack_compute  = split_ack;
    dut.read_compute = split_read;
  endtask

  // ==========================================================================
  // Ring reset at a launch edge
  // ==========================================================================

  int ring_cases;
  int ring_later;

  // parity: toggle_ring before the launch edge
  task automatic ring_reset_case(bit parity);
    logic [2:0]  ctrl;
    logic [11:0] step;
    logic [3:0]  avg;
    logic [18:0] user_word;
    logic [18:0] mixed;
    logic [18:0] settings_before;
    logic [18:0] launch_word;
    logic        toggle_before;
    logic        launch;
    logic [18:0] settings_free;
    logic        toggle_free;
    bit          found;

    // User settings that differ from the reset values in every port field,
    // and whose split differs from both whole words
    do begin
      ctrl      = 3'($urandom);
      step      = 12'($urandom);
      avg       = 4'($urandom);
      user_word = {avg, step, ctrl};
      mixed     = (user_word & SET_MASK) | (SET_RESET & ~SET_MASK);
    end while (ctrl == 3'h7 || step[3:0] == 4'h4 || step[7:4] == 4'h4 || step[11:8] == 4'h4
               || avg == 4'h4 || mixed == user_word || mixed == SET_RESET);

    access(1'b1, ADDR_CTRL, 16'(ctrl), 16'(ctrl));
    access(1'b1, ADDR_STEP, 16'(step), 16'(step));
    access(1'b1, ADDR_AVG, 16'(avg), 16'(avg));
    ring_wait(SETTLE);
    if (copy_word !== user_word) begin
      fail($sformatf("settings copy %s before the ring reset, expected %s",
                     word_text(copy_word), word_text(user_word)));
      return;
    end

    // Launch edge with toggle_ring at the case's parity, RACE_PS ahead
    old_word   = user_word;
    case_mixed = 0;
    watch      = 1'b1;
    found      = 1'b0;
    for (int waited = 0; waited < TIMEOUT && !found; waited++) begin
      @(posedge ring_clk);
      #(RING_PS - RACE_PS);
      found = (dut.toggle_back === dut.toggle_ring) && (dut.toggle_ring === parity);
    end
    if (!found) begin
      fail($sformatf("no launch edge with toggle_ring %0d", parity));
      watch = 1'b0;
      return;
    end

    // Signals just before E, and the value of each register without reset
    settings_before = dut.settings_ring;
    toggle_before   = dut.toggle_ring;
    launch_word     = {dut.avg, dut.step, dut.ctrl};
    launch          = (dut.toggle_back === dut.toggle_ring);
    settings_free   = launch ? launch_word : settings_before;
    toggle_free     = launch ? !toggle_before : toggle_before;
    ring_rst_n      = 1'b0;
    @(posedge ring_clk);
    #1;

    // A register that took its reset value at E splits
    if ((dut.settings_ring === SET_RESET && settings_free !== SET_RESET)
        || (dut.toggle_ring === 1'b0 && toggle_free !== 1'b0)) begin
      split_settings = (settings_free & SET_MASK) | (SET_RESET & ~SET_MASK);
      split_toggle   = toggle_free;
      split_settings_ring();
      ring_splits++;
      $display("ring reset %0d at %0t ps: settings_ring split to %s (without reset %s), toggle_ring %0d",
               ring_cases, $time, word_text(split_settings), word_text(settings_free), split_toggle);
    end else begin
      ring_later++;
    end

    // The reset reaches the registers at a later edge in every case
    ring_wait(RING_RST_CY - 1);
    if (dut.settings_ring !== SET_RESET || dut.toggle_ring !== 1'b0) begin
      fail($sformatf("settings_ring %s, toggle_ring %0d at the end of the ring reset",
                     word_text(dut.settings_ring), dut.toggle_ring));
    end
    // q is the cycle that ends at the first edge after the release; the copy
    // is checked at the end of cycle q+12
    #100 ring_rst_n = 1'b1;
    ring_wait(SETTLE + 1);
    if (copy_word !== SET_RESET) begin
      fail($sformatf("settings copy %s %0d ring cycles after the ring reset", word_text(copy_word), SETTLE));
    end
    watch = 1'b0;
    if (case_mixed != 0) begin
      fail($sformatf("ring reset %0d: settings copy mixed at %0d clk edges, first %s at %0d ps (old word %s, reset word %s)",
                     ring_cases, case_mixed, word_text(first_mixed), first_mixed_at,
                     word_text(old_word), word_text(SET_RESET)));
    end
    ring_cases++;
  endtask

  // ==========================================================================
  // Compute reset against an access in flight
  // ==========================================================================

  int acc_cases;
  int acc_later;
  int answered_whole;
  int answered_zero;
  int answered_mixed;

  task automatic compute_reset_case(int index);
    logic [11:0] prev_addr;
    logic [11:0] target;
    logic [15:0] prev_data;
    logic [15:0] answer;
    logic [15:0] wdata;
    logic [15:0] mask;
    bit          write;
    bit          found;
    int          skip;
    logic        ack_before;
    logic [15:0] read_before;
    logic        req_seen_before;
    logic        withdrawn_before;
    logic        acc_ack_before;
    logic        acc_write_before;
    logic [15:0] acc_wdata_before;
    logic [15:0] acc_rdata_before;
    logic        ack_free;
    logic [15:0] read_free;
    logic        ack_reset;
    logic [15:0] read_reset;
    bit          got;
    logic [15:0] header;
    logic [15:0] data;

    prev_addr = 12'h400 + 12'(index);
    target    = 12'h800 + 12'(index);
    write     = index[0];
    case (index % 4)
      0:       mask = 16'h5555;
      1:       mask = 16'hAAAA;
      2:       mask = 16'h00FF;
      default: mask = 16'hFF00;
    endcase

    // Previous answer with bits inside and outside the mask; an answer that
    // differs from 0 and from the split
    do begin
      prev_data = 16'($urandom);
    end while ((prev_data & mask) == 16'h0 || (prev_data & ~mask) == 16'h0);
    do begin
      answer = 16'($urandom);
    end while (answer == 16'h0 || answer == (prev_data & mask));
    memory[prev_addr] = prev_data;
    if (write) begin
      wdata = answer;
    end else begin
      wdata          = 16'h0;
      memory[target] = answer;
    end

    // The previous access reads a nonzero value
    response_delay = 3;
    access(1'b0, prev_addr, 16'h0, prev_data);
    if (dut.read_compute !== prev_data) begin
      fail($sformatf("read_compute %h after the previous access, expected %h", dut.read_compute, prev_data));
      return;
    end

    // The access in flight is acknowledged 40 clk cycles after it starts
    response_delay = 40;
    fork
      send(header_of(write, target), wdata);
      begin
        // Edge E: the (index % 4 + 1)th clk edge of the running access
        skip  = index % 4;
        found = 1'b0;
        for (int waited = 0; waited < 1000 && !found; waited++) begin
          @(posedge clk);
          #(clk_ps - RACE_PS);
          if (acc_req === 1'b1 && dut.ack_compute === 1'b0 && acc_ack === 1'b0) begin
            if (skip == 0) begin
              found = 1'b1;
            end else begin
              skip--;
            end
          end
        end
        if (!found) begin
          fail($sformatf("no running access for compute reset case %0d", index));
        end else begin
          ack_before       = dut.ack_compute;
          read_before      = dut.read_compute;
          req_seen_before  = dut.req_seen;
          withdrawn_before = dut.withdrawn;
          acc_ack_before   = acc_ack;
          acc_write_before = acc_write;
          acc_wdata_before = acc_wdata;
          acc_rdata_before = acc_rdata;

          // Without reset, with acc_req high: the acknowledge and the answer
          // load on acc_ack for a request still seen and not withdrawn
          ack_free  = ack_before;
          read_free = read_before;
          if (acc_ack_before && req_seen_before && !withdrawn_before) begin
            ack_free  = 1'b1;
            read_free = acc_write_before ? acc_wdata_before : acc_rdata_before;
          end
          // In reset: the acknowledge follows the request, the answer is 0
          // for a request not yet acknowledged
          ack_reset  = req_seen_before;
          read_reset = (req_seen_before && !ack_before) ? 16'h0 : read_before;

          rst_n = 1'b0;
          @(posedge clk);
          #1;
          if ((dut.ack_compute === ack_reset && ack_reset !== ack_free)
              || (dut.read_compute === read_reset && read_reset !== read_free)) begin
            split_ack  = ack_reset;
            split_read = (read_free & mask) | (read_reset & ~mask);
            split_access();
            acc_splits++;
            $display("compute reset %0d at %0t ps: ack_compute %0d, read_compute split to %h (previous answer %h)",
                     index, $time, split_ack, split_read, read_free);
          end else begin
            acc_later++;
          end
          clk_wait(RST_CY - 1);
          if (acc_req !== 1'b0) begin
            fail($sformatf("acc_req high at the end of compute reset case %0d", index));
          end
          #100 rst_n = 1'b1;
        end
      end
    join

    receive(got, header, data);
    if (!got) begin
      fail($sformatf("no response in compute reset case %0d", index));
    end else if (header !== {NODE, write, 1'b1, target}) begin
      fail($sformatf("response header %h in compute reset case %0d", header, index));
    end else if (data === answer) begin
      answered_whole++;
    end else if (data === 16'h0) begin
      answered_zero++;
    end else begin
      answered_mixed++;
      fail($sformatf("compute reset %0d: response %h is neither the answer %h nor 0 (previous answer %h)",
                     index, data, answer, prev_data));
    end
    acc_cases++;
    ring_wait(SETTLE);
  endtask

  // ==========================================================================
  // Compute reset asserted again in the cycle after its release
  // ==========================================================================

  int again_cases;
  int again_splits;
  int again_later;
  int again_zero;
  int again_other;

  task automatic again_case(int index);
    logic [11:0] prev_addr;
    logic [11:0] target;
    logic [15:0] prev_data;
    logic [15:0] answer;
    logic [15:0] mask;
    longint      ring_edge;
    bit          found;
    logic        ack_before;
    logic [15:0] read_before;
    logic        req_seen_before;
    logic        ack_free;
    logic [15:0] read_free;
    logic        ack_reset;
    logic [15:0] read_reset;
    bit          got;
    logic [15:0] header;
    logic [15:0] data;

    prev_addr = 12'h600 + 12'(index);
    target    = 12'hA00 + 12'(index);
    case (index % 4)
      0:       mask = 16'h5555;
      1:       mask = 16'hAAAA;
      2:       mask = 16'h00FF;
      default: mask = 16'hFF00;
    endcase
    do begin
      prev_data = 16'($urandom);
    end while ((prev_data & mask) == 16'h0 || (prev_data & ~mask) == 16'h0);
    do begin
      answer = 16'($urandom);
    end while (answer == 16'h0 || answer == (prev_data & mask));
    memory[prev_addr] = prev_data;
    memory[target]    = answer;

    // The previous access reads a nonzero value
    response_delay = 3;
    access(1'b0, prev_addr, 16'h0, prev_data);
    if (dut.read_compute !== prev_data) begin
      fail($sformatf("read_compute %h after the previous access, expected %h", dut.read_compute, prev_data));
      return;
    end

    // rst_n low for RST_CY cycles before the request is sent
    @(posedge clk);
    #(clk_ps / 2);
    rst_n = 1'b0;
    clk_wait(RST_CY);
    fork
      send(header_of(1'b0, target), 16'h0);
      begin
        // The node takes the header at the first ring edge after it is
        // driven and the data word at the next (state CROSS); req_ring rises
        // at the edge after that, ring_edge.
        while (ring_in_valid !== 1'b1) begin
          @(negedge ring_clk);
        end
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_edge = $time + RING_PS;
        // req_seen rises at the second clk edge after ring_edge, e. rst
        // falls at the third clk edge after rst_n rises, so rst_n rises in
        // the clk cycle that ends two edges before e.
        found = 1'b0;
        while (!found) begin
          @(posedge clk);
          found = ($time + clk_ps <= ring_edge) && (ring_edge < $time + 2 * clk_ps);
        end
        #(clk_ps / 2);
        rst_n = 1'b1;
        clk_wait(3);
        #1;
        if (dut.req_seen !== 1'b1 || rst !== 1'b0 || dut.ack_compute !== 1'b0) begin
          fail($sformatf("case %0d: at the release edge req_seen %0d, rst %0d, ack_compute %0d; expected 1, 0, 0",
                         index, dut.req_seen, rst, dut.ack_compute));
        end

        // E = e+1: rst_n falls again RACE_PS before it
        #(clk_ps - RACE_PS - 1);
        ack_before      = dut.ack_compute;
        read_before     = dut.read_compute;
        req_seen_before = dut.req_seen;
        // Without reset: acc_req low and a request seen, not acknowledged,
        // so the access starts and the answer register keeps its value
        ack_free  = ack_before;
        read_free = read_before;
        // In reset: the acknowledge follows the request, the answer is 0
        // for a request not yet acknowledged
        ack_reset  = req_seen_before;
        read_reset = (req_seen_before && !ack_before) ? 16'h0 : read_before;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        if ((dut.ack_compute === ack_reset && ack_reset !== ack_free)
            || (dut.read_compute === read_reset && read_reset !== read_free)) begin
          split_ack  = ack_reset;
          split_read = (read_free & mask) | (read_reset & ~mask);
          split_access();
          again_splits++;
          $display("reset again %0d at %0t ps: ack_compute %0d, read_compute split to %h (previous answer %h)",
                   index, $time, split_ack, split_read, read_free);
        end else begin
          again_later++;
        end
        clk_wait(RST_CY - 1);
        #100 rst_n = 1'b1;
      end
    join

    receive(got, header, data);
    if (!got) begin
      fail($sformatf("no response in reset-again case %0d", index));
    end else if (header !== {NODE, 1'b0, 1'b1, target}) begin
      fail($sformatf("response header %h in reset-again case %0d", header, index));
    end else if (data === 16'h0) begin
      again_zero++;
    end else begin
      again_other++;
      fail($sformatf("reset again %0d: response %h, expected 0 (previous answer %h, answer %h)",
                     index, data, prev_data, answer));
    end
    again_cases++;
    ring_wait(SETTLE);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors         = 0;
    watch          = 1'b0;
    copy_edges     = 0;
    copy_mixed     = 0;
    ring_splits    = 0;
    acc_splits     = 0;
    ring_cases     = 0;
    ring_later     = 0;
    acc_cases      = 0;
    acc_later      = 0;
    answered_whole = 0;
    answered_zero  = 0;
    answered_mixed = 0;
    again_cases    = 0;
    again_splits   = 0;
    again_later    = 0;
    again_zero     = 0;
    again_other    = 0;
    response_delay = 3;
    serving        = 1'b0;
    acc_ack        = 1'b0;
    acc_rdata      = 16'h0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 16'h0;
    ring_node_id   = NODE;
    for (int a = 0; a < 4096; a++) begin
      memory[a] = 16'($urandom);
    end

    // Both resets at their minimum lengths
    ring_rst_n = 1'b0;
    rst_n      = 1'b0;
    fork
      begin
        ring_wait(4);
        #100 ring_rst_n = 1'b1;
      end
      begin
        clk_wait(24);
        #100 rst_n = 1'b1;
      end
    join
    ring_wait(SETTLE);

    // Ring resets at launch edges, toggle_ring low and high before the edge
    for (int k = 0; k < RING_CASES; k++) begin
      ring_reset_case(1'(k));
    end

    // Compute resets at the first to fourth edge of an access in flight
    for (int k = 0; k < ACC_CASES; k++) begin
      compute_reset_case(k);
    end

    // Compute reset asserted again at the edge after its release
    for (int k = 0; k < AGAIN_CASES; k++) begin
      again_case(k);
    end

    $display("ring resets        %0d of %0d; split at the race edge %0d, reset at a later edge %0d",
             ring_cases, RING_CASES, ring_splits, ring_later);
    $display("settings copy      %0d clk edges checked, %0d mixed words", copy_edges, copy_mixed);
    $display("compute resets     %0d of %0d; split at the race edge %0d, reset at a later edge %0d",
             acc_cases, ACC_CASES, acc_splits, acc_later);
    $display("responses          %0d whole answer, %0d data 0, %0d mixed",
             answered_whole, answered_zero, answered_mixed);
    $display("reset again        %0d of %0d; split at e+1 %0d, reset at a later edge %0d; responses %0d data 0, %0d other",
             again_cases, AGAIN_CASES, again_splits, again_later, again_zero, again_other);
    if (ring_cases != RING_CASES || acc_cases != ACC_CASES || again_cases != AGAIN_CASES) begin
      fail("not every case ran");
    end
    if (errors == 0) begin
      $display("TEST PASS ring_reset: %0d ring resets, %0d copy edges, no mixed word; %0d compute resets, no mixed response; %0d resets asserted again, data 0",
               ring_cases, copy_edges, acc_cases, again_cases);
    end else begin
      $display("TEST FAIL ring_reset: %0d mismatches; %0d mixed settings words in %0d copy edges of %0d ring resets, %0d mixed responses in %0d compute resets, %0d responses other than 0 in %0d resets asserted again",
               errors, copy_mixed, copy_edges, ring_cases, answered_mixed, acc_cases, again_other, again_cases);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2000000000);
    $display("TEST FAIL ring_reset: watchdog");
    $finish;
  end

endmodule

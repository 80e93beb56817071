// ============================================================================
// ring_tb.sv : ring node protocol, crossings and reset bench
// ============================================================================

`timescale 1ps/1ps

module ring_tb;

  localparam logic [1:0]  NODE       = 2'd2;
  localparam int          RING_PS    = 10000;
  localparam int          SETTLE     = 12;
  localparam int          TIMEOUT    = 200;
  localparam logic [15:0] ID_VALUE   = 16'h7AC1;

  logic         ring_clk;
  logic         clk;
  logic         ring_rst;
  logic         rst;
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
    $display("compute clock %0d ps, ring clock %0d ps, ring phase %0d ps", clk_ps, RING_PS, phase_ps);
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
  // Ring monitor
  // ==========================================================================

  int           rcycle;
  int           errors;
  logic         ring_rst_seen;
  int           out_cycle [$];
  logic [15:0]  out_word  [$];

  task automatic fail(string text);
    errors++;
    if (errors < 30) begin
      $display("MISMATCH at %0t: %s", $time, text);
    end
  endtask

  always @(posedge ring_clk) begin
    rcycle        <= rcycle + 1;
    ring_rst_seen <= ring_rst;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_cycle.push_back(rcycle);
      out_word.push_back(ring_out_data);
    end
    if (ring_rst_seen === 1'b1 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in ring reset");
    end
  end

  // ==========================================================================
  // Compute-side responder, standing in for the sequencer
  // ==========================================================================

  logic [15:0]  memory [4096];
  int           executed [4096];
  int           response_delay;
  int           wait_left;
  bit           serving;
  bit           acked;
  logic         held_write;
  logic [11:0]  held_addr;
  logic [15:0]  held_wdata;
  int           accesses;

  always @(negedge clk) begin
    acc_ack = 1'b0;
    if (acked && acc_req === 1'b1) begin
      fail("acc_req still high after acc_ack");
    end
    acked = 1'b0;
    if (rst === 1'b1) begin
      serving = 1'b0;
    end else if (acc_req === 1'b1) begin
      if (!serving) begin
        serving    = 1'b1;
        wait_left  = response_delay;
        held_write = acc_write;
        held_addr  = acc_addr;
        held_wdata = acc_wdata;
      end else if (acc_write !== held_write || acc_addr !== held_addr || acc_wdata !== held_wdata) begin
        fail("acc fields changed while acc_req high");
      end
      if (wait_left == 0) begin
        acc_ack   = 1'b1;
        acc_rdata = held_write ? 16'hDEAD : memory[held_addr];
        if (held_write) begin
          memory[held_addr] = held_wdata;
        end
        executed[held_addr]++;
        accesses++;
        serving = 1'b0;
        acked   = 1'b1;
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

  // Words are driven just after a rising edge; the word of cycle k is taken
  // at the edge that ends it
  task automatic send(input logic [15:0] header, input logic [15:0] data, output int first_cycle);
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    first_cycle   = rcycle;
    @(posedge ring_clk);
    #100;
    ring_in_data  = data;
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
  endtask

  // Collects one two-word packet from the output, or times out
  task automatic receive(output bit got, output int first_cycle, output logic [15:0] header, output logic [15:0] data);
    int waited;
    waited = 0;
    while (out_word.size() < 2 && waited < TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    got = (out_word.size() >= 2);
    if (got) begin
      first_cycle = out_cycle.pop_front();
      header      = out_word.pop_front();
      data        = out_word.pop_front();
      void'(out_cycle.pop_front());
    end
  endtask

  function automatic logic [15:0] header_of(logic [1:0] node, bit write, logic [11:0] addr);
    return {node, write, 1'b0, addr};
  endfunction

  // One request to this node, checking the response
  task automatic access(input bit write, input logic [11:0] addr, input logic [15:0] wdata, input logic [15:0] expected);
    int          sent;
    int          arrived;
    bit          got;
    logic [15:0] header;
    logic [15:0] data;
    send(header_of(NODE, write, addr), wdata, sent);
    receive(got, arrived, header, data);
    if (!got) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", addr));
    end else begin
      if (header !== {NODE, write, 1'b1, addr}) begin
        fail($sformatf("response header %h to %h", header, addr));
      end
      if (data !== expected) begin
        fail($sformatf("response data %h to %h, expected %h", data, addr, expected));
      end
    end
  endtask

  // Settings copy against the ring registers
  task automatic check_settings(string when, logic [2:0] ctrl, logic [11:0] step, logic [3:0] avg);
    if (set_adapt !== ctrl || set_mu_o !== step[3:0] || set_mu_g !== step[7:4] || set_mu_s !== step[11:8] || set_k !== avg) begin
      fail($sformatf("settings copy %s: %h %h%h%h %h", when, set_adapt, set_mu_s, set_mu_g, set_mu_o, set_k));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int           sent;
  int           arrived;
  bit           got;
  logic [15:0]  header;
  logic [15:0]  data;
  logic [11:0]  addr;
  int           forwarded;
  int           reset_cases;
  int           completed_zero;
  int           completed_real;

  initial begin
    errors         = 0;
    rcycle         = 0;
    accesses       = 0;
    response_delay = 3;
    serving        = 1'b0;
    acked          = 1'b0;
    acc_ack        = 1'b0;
    acc_rdata      = 16'h0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 16'h0;
    ring_node_id   = NODE;
    forwarded      = 0;
    reset_cases    = 0;
    completed_zero = 0;
    completed_real = 0;
    for (int a = 0; a < 4096; a++) begin
      memory[a]   = 16'($urandom);
      executed[a] = 0;
    end

    // Both resets at their minimum lengths
    ring_rst = 1'b1;
    rst      = 1'b1;
    fork
      begin
        ring_wait(4);
        #100 ring_rst = 1'b0;
      end
      begin
        clk_wait(24);
        #100 rst = 1'b0;
      end
    join
    ring_wait(SETTLE);
    check_settings("after reset", 3'h7, 12'h444, 4'h4);

    // Ring-domain registers
    access(1'b0, 12'h000, 16'h0, ID_VALUE);
    access(1'b0, 12'h001, 16'h0, 16'h0007);
    access(1'b0, 12'h002, 16'h0, 16'h0444);
    access(1'b0, 12'h003, 16'h0, 16'h0004);
    access(1'b1, 12'h002, 16'hF123, 16'hF123);
    access(1'b1, 12'h001, 16'hFFFA, 16'hFFFA);
    access(1'b1, 12'h003, 16'h0039, 16'h0039);
    access(1'b1, 12'h000, 16'h1234, 16'h1234);
    access(1'b0, 12'h000, 16'h0, ID_VALUE);
    access(1'b0, 12'h002, 16'h0, 16'h0123);
    access(1'b0, 12'h001, 16'h0, 16'h0002);
    access(1'b0, 12'h003, 16'h0, 16'h0009);
    ring_wait(SETTLE);
    check_settings("after writes", 3'h2, 12'h123, 4'h9);
    if (accesses != 0) begin
      fail("a ring-domain register crossed to the compute side");
    end

    // A write reaches the copy within SETTLE ring cycles of its data word
    send(header_of(NODE, 1'b1, 12'h002), 16'h0ABC, sent);
    ring_wait(SETTLE - 2);
    check_settings("12 cycles after a write", 3'h2, 12'hABC, 4'h9);
    receive(got, arrived, header, data);

    // Forwarding: other nodes' requests and every response, one cycle later
    for (int k = 0; k < 8; k++) begin
      logic [15:0] h;
      logic [15:0] d;
      h = (k < 4) ? {2'(NODE + 2'(k % 3) + 2'd1), 1'(k), 1'b0, 12'($urandom)} : {NODE, 1'(k), 1'b1, 12'($urandom)};
      d = 16'($urandom);
      send(h, d, sent);
      receive(got, arrived, header, data);
      if (!got || header !== h || data !== d || arrived != sent + 1) begin
        fail($sformatf("forwarding of %h: got %b %h %h at +%0d", h, got, header, data, arrived - sent));
      end else begin
        forwarded++;
      end
    end

    // Forwarding has priority: a response waits for a cycle with no input
    response_delay = 2;
    addr           = 12'h0F0;
    send(header_of(NODE, 1'b0, addr), 16'h0, sent);
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    for (int k = 0; k < 24; k++) begin
      ring_in_data = (k % 2 == 0) ? {2'(NODE + 2'd1), 2'b00, 12'(k)} : 16'(k);
      @(posedge ring_clk);
      #100;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    for (int k = 0; k < 12; k++) begin
      receive(got, arrived, header, data);
      if (!got || header !== {2'(NODE + 2'd1), 2'b00, 12'(2*k)} || data !== 16'(2*k+1)) begin
        fail($sformatf("packet %0d of the burst: %h %h", k, header, data));
      end else begin
        forwarded++;
      end
    end
    receive(got, arrived, header, data);
    if (!got || header !== {NODE, 2'b01, addr} || data !== memory[addr]) begin
      fail("response after the burst");
    end

    // Compute-domain accesses
    for (int k = 0; k < 24; k++) begin
      bit write;
      logic [15:0] wdata;
      write          = 1'($urandom);
      addr           = 12'($urandom_range(4095, 4));
      wdata          = 16'($urandom);
      response_delay = $urandom_range(12);
      access(write, addr, wdata, write ? wdata : memory[addr]);
    end

    // A request that reaches the node while it serves one is dropped
    response_delay = 60;
    addr           = 12'h155;
    executed[addr] = 0;
    send(header_of(NODE, 1'b0, addr), 16'h0, sent);
    send(header_of(NODE, 1'b1, 12'h156), 16'h7777, sent);
    receive(got, arrived, header, data);
    if (!got || header !== {NODE, 2'b01, addr} || data !== memory[addr]) begin
      fail("response to the first of two requests");
    end
    ring_wait(40);
    if (out_word.size() != 0 || executed[12'h156] != 0) begin
      fail("the second request was not dropped");
    end
    response_delay = 3;

    // Compute reset alone, at every phase of one crossing. The reset starts
    // offset clk cycles after the header: early offsets end it before the
    // request is seen, middle ones end it in the cycle the request arrives,
    // late ones hit the access in flight.
    for (int offset = 0; offset < 96; offset += 2) begin
      logic [11:0] target;
      bit          write;
      logic [15:0] old_word;
      write            = offset[1];
      target           = 12'h800 + 12'(offset);
      executed[target] = 0;
      old_word         = memory[target];
      response_delay   = 8;
      @(posedge ring_clk);
      fork
        send(header_of(NODE, write, target), 16'hC000 + 16'(offset), sent);
        begin
          clk_wait(offset);
          #100 rst = 1'b1;
          clk_wait(24);
          #100 rst = 1'b0;
        end
      join
      receive(got, arrived, header, data);
      reset_cases++;
      if (!got) begin
        fail($sformatf("no response with compute reset at offset %0d", offset));
      end else if (executed[target] > 1) begin
        fail("access executed twice across a compute reset");
      end else if (executed[target] == 1) begin
        completed_real++;
        if (data !== (write ? 16'hC000 + 16'(offset) : old_word)) begin
          fail($sformatf("executed access answered %h at offset %0d", data, offset));
        end
      end else begin
        completed_zero++;
        if (data !== 16'h0) begin
          fail($sformatf("access in compute reset answered %h at offset %0d", data, offset));
        end
      end
      access(1'b0, 12'h7FF, 16'h0, memory[12'h7FF]);
    end
    ring_wait(SETTLE);
    check_settings("after compute resets", 3'h2, 12'hABC, 4'h9);

    // The copy returns to the reset values in compute reset and recovers
    @(posedge clk);
    #100 rst = 1'b1;
    clk_wait(3);
    check_settings("in compute reset", 3'h7, 12'h444, 4'h4);
    clk_wait(21);
    #100 rst = 1'b0;
    ring_wait(SETTLE);
    check_settings("after compute reset", 3'h2, 12'hABC, 4'h9);
    access(1'b0, 12'h002, 16'h0, 16'h0ABC);

    // Ring reset alone, at every phase of one crossing. Responses sent
    // before the reset are discarded; none may follow it.
    // The last cases keep the compute side busy past the reset, so the next
    // crossing must wait for the old acknowledge to fall.
    for (int offset = 0; offset < 16; offset++) begin
      logic [11:0] target;
      target           = 12'h900 + 12'(offset);
      executed[target] = 0;
      response_delay   = (offset < 12) ? 3 * offset : 150;
      fork
        send(header_of(NODE, 1'b0, target), 16'h0, sent);
        begin
          ring_wait(offset + 1);
          #200 ring_rst = 1'b1;
          ring_wait(4);
          #200 ring_rst = 1'b0;
        end
      join
      reset_cases++;
      out_word.delete();
      out_cycle.delete();

      // First access after the reset ends, with the settings copy back at
      // its reset values within SETTLE ring cycles
      fork
        access(1'b0, 12'hA00 + 12'(offset), 16'h0, memory[12'hA00 + 12'(offset)]);
        begin
          ring_wait(SETTLE);
          check_settings("after ring reset", 3'h7, 12'h444, 4'h4);
        end
      join
      if (executed[target] > 1) begin
        fail("access executed twice across a ring reset");
      end
      access(1'b1, 12'h002, 16'h0ABC, 16'h0ABC);
      access(1'b1, 12'h001, 16'h0002, 16'h0002);
      access(1'b1, 12'h003, 16'h0009, 16'h0009);
    end

    ring_wait(SETTLE);
    $display("forwarded packets          %0d", forwarded);
    $display("compute-side accesses      %0d", accesses);
    $display("reset cases                %0d", reset_cases);
    $display("compute reset: %0d answered with data, %0d with 0", completed_real, completed_zero);
    if (completed_real == 0 || completed_zero == 0) begin
      fail("compute reset cases did not reach both outcomes");
    end
    if (errors == 0) begin
      $display("TEST PASS ring");
    end else begin
      $display("TEST FAIL ring: %0d mismatches", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2000000000);
    $display("TEST FAIL ring: watchdog");
    $finish;
  end

endmodule

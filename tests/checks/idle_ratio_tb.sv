// ============================================================================
// idle_ratio_tb.sv : activity of the top netlist for the idle ratio
// ============================================================================

`timescale 1ps/100fs

module idle_ratio_tb;

  // The package stays out of this bench: the VCD then has one top
  // scope, as OpenSTA's reader needs.
  localparam int LANES       = 32;
  localparam int X_W         = 8;
  localparam int Y_W         = 10;
  localparam int TOP_CHAINS  = 40;

  // Stimulus words as the model writes them (stim.hex)
  localparam int STIM_W      = 292;
  localparam int MAX_CYCLES  = 65536;
  localparam int OWN_RESET   = 40;

  logic [STIM_W-1:0] stim [MAX_CYCLES];

  logic                       clk;
  logic                       rst_n;
  logic [LANES*X_W-1:0]       adc_data;
  logic                       adc_valid;
  logic [LANES-1:0]           adc_ovr;
  logic [LANES*Y_W-1:0]       cor_data;
  logic                       cor_valid;
  logic [LANES-1:0]           cor_ovr;
  logic                       ring_clk;
  logic                       ring_rst_n;
  logic [1:0]                 ring_node_id;
  logic                       ring_in_valid;
  logic [15:0]                ring_in_data;
  logic                       ring_out_valid;
  logic [15:0]                ring_out_data;
  logic                       link_active;
  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_CHAINS-1:0]      scan_in;
  logic [TOP_CHAINS-1:0]      scan_out;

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
  // Clocks: clk 888.9 ps, ring_clk 10 ns, both starting low
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #444.45 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #5000 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // +stim=FILE        the model's stim.hex; without it, random samples
  // +cycles=N         cycles to run
  // +link_down=C      link_active held low from cycle C on (-1: never)
  // +window=C         activity recorded from cycle C to the end
  // +vcd=FILE         activity file

  string stim_name;
  string vcd_name;
  int    cycles;
  int    link_down;
  int    window;
  bit    from_file;

  initial begin
    from_file = $value$plusargs("stim=%s", stim_name);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2950;
    if (!$value$plusargs("link_down=%d", link_down)) link_down = -1;
    if (!$value$plusargs("window=%d", window)) window = 2200;
    if (!$value$plusargs("vcd=%s", vcd_name)) vcd_name = "activity.vcd";
    if (from_file) begin
      $readmemh(stim_name, stim);
    end

    ring_node_id  = 2'd0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Word n is applied in cycle n, after the edge that starts it
      if (from_file) begin
        adc_data    = stim[cycle][255:0];
        adc_ovr     = stim[cycle][287:256];
        adc_valid   = stim[cycle][288];
        link_active = stim[cycle][289];
        rst_n       = stim[cycle][290];
        ring_rst_n  = stim[cycle][291];
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          adc_data[lane*X_W +: X_W] = X_W'($urandom);
        end
        adc_ovr     = '0;
        adc_valid   = 1'b1;
        link_active = 1'b1;
        rst_n       = (cycle >= OWN_RESET);
        ring_rst_n  = (cycle >= OWN_RESET);
      end
      if (link_down >= 0 && cycle >= link_down) begin
        link_active = 1'b0;
      end

      if (cycle == window) begin
        $dumpfile(vcd_name);
        $dumpvars(0, dut);
      end
      @(posedge clk);
      #1;
    end

    $display("IDLE RATIO RUN cycles=%0d window=%0d link_down=%0d", cycles, window, link_down);
    $finish;
  end

endmodule

// ============================================================================
// tiac_stat.sv : window sums of one lane
// ============================================================================

module tiac_stat
  import tiac_pkg::*;
#(
  parameter int N_STAT = STAT_UNITS,
  parameter int UNIT   = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                first_tile,
  input  logic [6*Y_W-1:0]    y_window,
  input  logic                accept,
  input  logic                wend,
  input  logic                wnum,
  output logic [S1_W-1:0]     s1,
  output logic [S2_W-1:0]     s2,
  output logic [C_W-1:0]      c,
  output logic [C_W-1:0]      cp,
  output logic                measured
);

  // Carry-save tree shape
  function automatic int tree_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(input int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      depth++;
    end
    return depth;
  endfunction

  // Product sizes
  localparam int PROD_W     = 2 * Y_W;
  localparam int PROD_ROWS  = Y_W + 1;
  localparam int PROD_DEPTH = tree_depth(PROD_ROWS);
  localparam int PRODUCTS   = (N_STAT == 2) ? 3 : 2;

  // Sign corrections of a signed 10 x 10 product (Baugh-Wooley)
  localparam logic [PROD_W-1:0] PROD_CONSTANT = PROD_W'((1 << 19) + (1 << 10));

  // Alignment taps, counted from the tile's strobe copy. The sample at
  // stage A0 is n, three cycles after its y left the q register, so that
  // the neighbour tiles' y (two cycles late, then registered) meet it.
  localparam int TAP_NEXT  = 8;
  localparam int TAP_NOW   = 9;
  localparam int TAP_PREV  = 10;

  // The snapshot waits until cycle ctl_wend + 14, so that rd_data changes
  // at ctl_wend + 16. The blackout after W keeps the sums unchanged until
  // then, and the restart at the snapshot drops only zero terms. The
  // pipeline needs samples W+1 to W+5 unaccepted.
  localparam int TAP_WEND  = 13;
  localparam int TAP_LAST  = (N_STAT == 2) ? TAP_PREV : TAP_NOW;

  // ==========================================================================
  // Strobe alignment
  // ==========================================================================

  logic [TAP_LAST:1] accept_delay;
  logic [TAP_WEND:1] wend_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_delay <= '0;
      wend_delay   <= '0;
    end else begin
      accept_delay <= {accept_delay[TAP_LAST-1:1], accept};
      wend_delay   <= {wend_delay[TAP_WEND-1:1], wend};
    end
  end

  logic accept_next;
  logic accept_now;
  logic snapshot;

  assign accept_next = accept_delay[TAP_NEXT];
  assign accept_now  = accept_delay[TAP_NOW];
  assign snapshot    = wend_delay[TAP_WEND];

  // ==========================================================================
  // A0: lane select and gating
  // ==========================================================================

  // y_window holds the tile's lanes -1 .. 4
  logic [Y_W-1:0] y_lane [6];

  for (genvar j = 0; j < 6; j++) begin : g_y_lane
    assign y_lane[j] = y_window[j*Y_W +: Y_W];
  end

  // Pair index n needs samples n and n+1 accepted
  logic           pair_next;
  logic [Y_W-1:0] y_own;
  logic [Y_W-1:0] y_next;
  logic [Y_W-1:0] y_accepted;
  logic [Y_W-1:0] y_pair_next;

  assign pair_next   = accept_now && accept_next;
  assign y_accepted  = accept_now ? y_own : '0;
  assign y_pair_next = pair_next ? y_own : '0;

  // Product 0: y^2, product 1: y * y_next, product 2: y * y_prev
  logic [Y_W-1:0] multiplier   [PRODUCTS];
  logic [Y_W-1:0] multiplicand [PRODUCTS];

  // Gating the multiplier alone is enough to zero a product
  assign multiplier[0]   = y_accepted;
  assign multiplicand[0] = y_own;
  assign multiplier[1]   = y_pair_next;
  assign multiplicand[1] = y_next;

  if (N_STAT == 2) begin : g_pair
    logic [TAP_NOW:1] wnum_delay;
    logic             wnum_now;
    logic             lane_zero;
    logic             accept_prev;
    logic             pair_prev;
    logic [Y_W-1:0]   y_prev;

    always_ff @(posedge clk) begin
      if (rst) begin
        wnum_delay <= '0;
      end else begin
        wnum_delay <= {wnum_delay[TAP_NOW-1:1], wnum};
      end
    end

    assign wnum_now    = wnum_delay[TAP_NOW];
    assign accept_prev = accept_delay[TAP_PREV];

    // Unit u serves lane 2u + (window number mod 2)
    assign y_own     = wnum_now ? y_lane[2*UNIT+2] : y_lane[2*UNIT+1];
    assign y_next    = wnum_now ? y_lane[2*UNIT+3] : y_lane[2*UNIT+2];
    assign y_prev    = wnum_now ? y_lane[2*UNIT+1] : y_lane[2*UNIT];
    assign lane_zero = (UNIT == 0) && !wnum_now;

    // The previous lane of lane 0 is lane 31 of sample n-1, so the pair
    // index there is n-1.
    assign pair_prev       = (first_tile && lane_zero) ? (accept_prev && accept_now) : pair_next;
    assign multiplier[2]   = pair_prev ? y_own : '0;
    assign multiplicand[2] = y_prev;

    // Window number of the last accepted sample
    logic measured_live;

    always_ff @(posedge clk) begin
      if (rst) begin
        measured_live <= 1'b0;
        measured      <= 1'b0;
      end else begin
        if (accept_now) begin
          measured_live <= wnum_now;
        end
        if (snapshot) begin
          measured <= measured_live;
        end
      end
    end
  end else begin : g_single
    assign y_own    = y_lane[UNIT+1];
    assign y_next   = y_lane[UNIT+2];
    assign measured = 1'b0;
  end

  // ==========================================================================
  // A0: products in carry-save form
  // ==========================================================================

  logic [PROD_W-1:0] prod_sum   [PRODUCTS];
  logic [PROD_W-1:0] prod_carry [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [PROD_W-1:0] prod_rows [PROD_ROWS];
    logic [Y_W-1:0]    a_value;
    logic [Y_W-1:0]    b_value;
    logic [Y_W-1:0]    sign_row;

    assign a_value = multiplicand[p];
    assign b_value = multiplier[p];

    // Rows 0..8 carry the sign bit inverted; row 9 is the negative weight
    for (genvar i = 0; i < Y_W - 1; i++) begin : g_row
      logic [Y_W-1:0] row;
      assign row          = {~(a_value[Y_W-1] & b_value[i]), a_value[Y_W-2:0] & {(Y_W-1){b_value[i]}}};
      assign prod_rows[i] = PROD_W'(row) << i;
    end

    assign sign_row           = {a_value[Y_W-1] & b_value[Y_W-1], ~(a_value[Y_W-2:0] & {(Y_W-1){b_value[Y_W-1]}})};
    assign prod_rows[Y_W-1]   = PROD_W'(sign_row) << (Y_W - 1);
    assign prod_rows[Y_W]     = PROD_CONSTANT;

    for (genvar level = 0; level < PROD_DEPTH; level++) begin : g_level
      localparam int ROWS   = tree_rows(PROD_ROWS, level);
      localparam int GROUPS = ROWS / 3;
      logic [PROD_W-1:0] rows_in  [ROWS];
      logic [PROD_W-1:0] rows_out [ROWS-GROUPS];
      if (level == 0) begin : g_first
        assign rows_in = prod_rows;
      end else begin : g_next
        assign rows_in = g_level[level-1].rows_out;
      end
      for (genvar j = 0; j < GROUPS; j++) begin : g_compress
        logic [PROD_W-1:0] first;
        logic [PROD_W-1:0] second;
        logic [PROD_W-1:0] third;
        assign first           = rows_in[3*j];
        assign second          = rows_in[3*j+1];
        assign third           = rows_in[3*j+2];
        assign rows_out[2*j]   = first ^ second ^ third;
        assign rows_out[2*j+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar j = 3 * GROUPS; j < ROWS; j++) begin : g_pass
        assign rows_out[j-GROUPS] = rows_in[j];
      end
    end

    always_ff @(posedge clk) begin
      prod_sum[p]   <= g_level[PROD_DEPTH-1].rows_out[0];
      prod_carry[p] <= g_level[PROD_DEPTH-1].rows_out[1];
    end
  end

  // ==========================================================================
  // A0: sum of y
  // ==========================================================================

  logic [S1_W-1:0] s1_acc;

  always_ff @(posedge clk) begin
    if (rst || snapshot) begin
      s1_acc <= '0;
    end else begin
      s1_acc <= s1_acc + {{(S1_W-Y_W){y_accepted[Y_W-1]}}, y_accepted};
    end
  end

  // ==========================================================================
  // A1: products resolved
  // ==========================================================================

  logic [PROD_W-1:0] product [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_resolve
    always_ff @(posedge clk) begin
      product[p] <= prod_sum[p] + prod_carry[p];
    end
  end

  // ==========================================================================
  // A2: accumulate, snapshot and restart
  // ==========================================================================

  logic [S2_W-1:0] s2_acc;
  logic [C_W-1:0]  c_acc;

  always_ff @(posedge clk) begin
    if (rst || snapshot) begin
      s2_acc <= '0;
      c_acc  <= '0;
    end else begin
      s2_acc <= s2_acc + {{(S2_W-PROD_W){product[0][PROD_W-1]}}, product[0]};
      c_acc  <= c_acc + {{(C_W-PROD_W){product[1][PROD_W-1]}}, product[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1 <= '0;
      s2 <= '0;
      c  <= '0;
    end else if (snapshot) begin
      s1 <= s1_acc;
      s2 <= s2_acc;
      c  <= c_acc;
    end
  end

  // Previous-lane sum, N_STAT = 2 only
  if (N_STAT == 2) begin : g_prev_sum
    logic [C_W-1:0] cp_acc;

    always_ff @(posedge clk) begin
      if (rst || snapshot) begin
        cp_acc <= '0;
      end else begin
        cp_acc <= cp_acc + {{(C_W-PROD_W){product[2][PROD_W-1]}}, product[2]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cp <= '0;
      end else if (snapshot) begin
        cp <= cp_acc;
      end
    end
  end else begin : g_no_prev_sum
    assign cp = '0;
  end

endmodule

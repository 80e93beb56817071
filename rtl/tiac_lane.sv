// ============================================================================
// tiac_lane.sv : lane datapath, offset, gain and skew correction
// ============================================================================

module tiac_lane
  import tiac_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic [9*X_W-1:0]   x_window,
  input  logic [O_W-1:0]     offset,
  input  logic [G_W-1:0]     gain,
  input  logic [S_W-1:0]     skew,
  output logic [Y_W-1:0]     y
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

  // Tree sizes
  localparam int GAIN_ROWS  = G_W + 1;
  localparam int GAIN_DEPTH = tree_depth(GAIN_ROWS);
  localparam int DIFF_ROWS  = 13;
  localparam int DIFF_DEPTH = tree_depth(DIFF_ROWS);
  localparam int SKEW_ROWS  = S_W + 1;
  localparam int SKEW_DEPTH = tree_depth(SKEW_ROWS);
  localparam int W_HIGH     = WIDE_W - 16;

  // The gain rows carry their sign bit inverted (Baugh-Wooley). The
  // constant row restores the sign weights and adds 2^12, which is the
  // output's half LSB (2^15 of w) divided by the factor 8 of w = 8u - v.
  localparam logic [U_W-1:0] GAIN_CONSTANT = U_W'((1 << 24) + (1 << 12) + (1 << 10));

  // Sign corrections of the signed skew product, same method
  localparam logic [V_W-1:0] SKEW_CONSTANT = V_W'((1 << 28) + (1 << 16) + (1 << 11));

  // Raw samples x(k-4) .. x(k+4)
  logic [X_W-1:0] x [9];

  for (genvar j = 0; j < 9; j++) begin : g_x
    assign x[j] = x_window[j*X_W +: X_W];
  end

  // ==========================================================================
  // L2: e = 4x - o and differences
  // ==========================================================================

  // q2 and q4 are -p2 and -p4, so every differentiator row is added
  logic [E_W-1:0] e_next;
  logic [P_W-1:0] p1_next;
  logic [P_W-1:0] q2_next;
  logic [P_W-1:0] p3_next;
  logic [P_W-1:0] q4_next;

  assign e_next  = {x[4][X_W-1], x[4], 2'b00} - {offset[O_W-1], offset};
  assign p1_next = {x[5][X_W-1], x[5]} - {x[3][X_W-1], x[3]};
  assign q2_next = {x[2][X_W-1], x[2]} - {x[6][X_W-1], x[6]};
  assign p3_next = {x[7][X_W-1], x[7]} - {x[1][X_W-1], x[1]};
  assign q4_next = {x[0][X_W-1], x[0]} - {x[8][X_W-1], x[8]};

  logic [E_W-1:0] e_l2;
  logic [P_W-1:0] p1_l2;
  logic [P_W-1:0] q2_l2;
  logic [P_W-1:0] p3_l2;
  logic [P_W-1:0] q4_l2;

  always_ff @(posedge clk) begin
    e_l2  <= e_next;
    p1_l2 <= p1_next;
    q2_l2 <= q2_next;
    p3_l2 <= p3_next;
    q4_l2 <= q4_next;
  end

  // ==========================================================================
  // L3: gain product and differentiator in carry-save form
  // ==========================================================================

  // Gain partial products, one row per gain bit
  logic [U_W-1:0] gain_rows [GAIN_ROWS];

  for (genvar i = 0; i < G_W; i++) begin : g_gain_row
    logic [E_W-1:0] row;
    assign row                = {~(e_l2[E_W-1] & gain[i]), e_l2[E_W-2:0] & {(E_W-1){gain[i]}}};
    assign gain_rows[i]    = U_W'(row) << i;
  end

  assign gain_rows[G_W] = GAIN_CONSTANT;

  for (genvar level = 0; level < GAIN_DEPTH; level++) begin : g_gain_level
    localparam int ROWS   = tree_rows(GAIN_ROWS, level);
    localparam int GROUPS = ROWS / 3;
    logic [U_W-1:0] rows_in  [ROWS];
    logic [U_W-1:0] rows_out [ROWS-GROUPS];
    if (level == 0) begin : g_first
      assign rows_in = gain_rows;
    end else begin : g_next
      assign rows_in = g_gain_level[level-1].rows_out;
    end
    for (genvar j = 0; j < GROUPS; j++) begin : g_compress
      logic [U_W-1:0] first;
      logic [U_W-1:0] second;
      logic [U_W-1:0] third;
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

  // Differentiator rows: 117 p1 + 45 q2 + 18 p3 + 5 q4
  logic [D_W-1:0] p1_ext;
  logic [D_W-1:0] q2_ext;
  logic [D_W-1:0] p3_ext;
  logic [D_W-1:0] q4_ext;

  assign p1_ext = {{(D_W-P_W){p1_l2[P_W-1]}}, p1_l2};
  assign q2_ext = {{(D_W-P_W){q2_l2[P_W-1]}}, q2_l2};
  assign p3_ext = {{(D_W-P_W){p3_l2[P_W-1]}}, p3_l2};
  assign q4_ext = {{(D_W-P_W){q4_l2[P_W-1]}}, q4_l2};

  logic [D_W-1:0] diff_rows [DIFF_ROWS];

  assign diff_rows[0]  = p1_ext << 6;
  assign diff_rows[1]  = p1_ext << 5;
  assign diff_rows[2]  = p1_ext << 4;
  assign diff_rows[3]  = p1_ext << 2;
  assign diff_rows[4]  = p1_ext;
  assign diff_rows[5]  = q2_ext << 5;
  assign diff_rows[6]  = q2_ext << 3;
  assign diff_rows[7]  = q2_ext << 2;
  assign diff_rows[8]  = q2_ext;
  assign diff_rows[9]  = p3_ext << 4;
  assign diff_rows[10] = p3_ext << 1;
  assign diff_rows[11] = q4_ext << 2;
  assign diff_rows[12] = q4_ext;

  for (genvar level = 0; level < DIFF_DEPTH; level++) begin : g_diff_level
    localparam int ROWS   = tree_rows(DIFF_ROWS, level);
    localparam int GROUPS = ROWS / 3;
    logic [D_W-1:0] rows_in  [ROWS];
    logic [D_W-1:0] rows_out [ROWS-GROUPS];
    if (level == 0) begin : g_first
      assign rows_in = diff_rows;
    end else begin : g_next
      assign rows_in = g_diff_level[level-1].rows_out;
    end
    for (genvar j = 0; j < GROUPS; j++) begin : g_compress
      logic [D_W-1:0] first;
      logic [D_W-1:0] second;
      logic [D_W-1:0] third;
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

  logic [U_W-1:0] gain_sum_l3;
  logic [U_W-1:0] gain_carry_l3;
  logic [D_W-1:0] diff_sum_l3;
  logic [D_W-1:0] diff_carry_l3;

  always_ff @(posedge clk) begin
    gain_sum_l3   <= g_gain_level[GAIN_DEPTH-1].rows_out[0];
    gain_carry_l3 <= g_gain_level[GAIN_DEPTH-1].rows_out[1];
    diff_sum_l3   <= g_diff_level[DIFF_DEPTH-1].rows_out[0];
    diff_carry_l3 <= g_diff_level[DIFF_DEPTH-1].rows_out[1];
  end

  // ==========================================================================
  // L4: u + 2^12 and d resolved
  // ==========================================================================

  logic [U_W-1:0] u_l4;
  logic [D_W-1:0] d_l4;

  always_ff @(posedge clk) begin
    u_l4 <= gain_sum_l3 + gain_carry_l3;
    d_l4 <= diff_sum_l3 + diff_carry_l3;
  end

  // ==========================================================================
  // L5: skew product in carry-save form
  // ==========================================================================

  // Rows 0..10 carry the sign bit of d inverted; row 11 is the negative
  // weight of the skew's sign bit, all bits of d but the sign inverted.
  logic [V_W-1:0] skew_rows [SKEW_ROWS];

  for (genvar i = 0; i < S_W - 1; i++) begin : g_skew_row
    logic [D_W-1:0] row;
    assign row                = {~(d_l4[D_W-1] & skew[i]), d_l4[D_W-2:0] & {(D_W-1){skew[i]}}};
    assign skew_rows[i]    = V_W'(row) << i;
  end

  logic [D_W-1:0] skew_sign_row;

  assign skew_sign_row       = {d_l4[D_W-1] & skew[S_W-1], ~(d_l4[D_W-2:0] & {(D_W-1){skew[S_W-1]}})};
  assign skew_rows[S_W-1] = V_W'(skew_sign_row) << (S_W - 1);
  assign skew_rows[S_W]   = SKEW_CONSTANT;

  for (genvar level = 0; level < SKEW_DEPTH; level++) begin : g_skew_level
    localparam int ROWS   = tree_rows(SKEW_ROWS, level);
    localparam int GROUPS = ROWS / 3;
    logic [V_W-1:0] rows_in  [ROWS];
    logic [V_W-1:0] rows_out [ROWS-GROUPS];
    if (level == 0) begin : g_first
      assign rows_in = skew_rows;
    end else begin : g_next
      assign rows_in = g_skew_level[level-1].rows_out;
    end
    for (genvar j = 0; j < GROUPS; j++) begin : g_compress
      logic [V_W-1:0] first;
      logic [V_W-1:0] second;
      logic [V_W-1:0] third;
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

  logic [V_W-1:0] skew_sum_l5;
  logic [V_W-1:0] skew_carry_l5;
  logic [U_W-1:0] u_l5;

  always_ff @(posedge clk) begin
    skew_sum_l5   <= g_skew_level[SKEW_DEPTH-1].rows_out[0];
    skew_carry_l5 <= g_skew_level[SKEW_DEPTH-1].rows_out[1];
    u_l5          <= u_l4;
  end

  // ==========================================================================
  // L6: v resolved
  // ==========================================================================

  logic [V_W-1:0] v_l6;
  logic [U_W-1:0] u_l6;

  always_ff @(posedge clk) begin
    v_l6 <= skew_sum_l5 + skew_carry_l5;
    u_l6 <= u_l5;
  end

  // ==========================================================================
  // L7: w = 8u - v + 2^15
  // ==========================================================================

  // The 2^15 is already in u; the 1 in bit 0 completes the negation of v
  logic [WIDE_W-1:0] w_next;
  logic [W_HIGH-1:0] w_l7;

  assign w_next = {{(WIDE_W-U_W-3){u_l6[U_W-1]}}, u_l6, 3'b001} + ~{v_l6[V_W-1], v_l6};

  always_ff @(posedge clk) begin
    w_l7 <= W_HIGH'(w_next >> 16);
  end

  // ==========================================================================
  // L8: saturated output, 0 when not valid
  // ==========================================================================

  localparam logic [Y_W-1:0] Y_MAX = {1'b0, {(Y_W-1){1'b1}}};
  localparam logic [Y_W-1:0] Y_MIN = {1'b1, {(Y_W-1){1'b0}}};

  logic           in_range;
  logic [Y_W-1:0] y_next;

  assign in_range = (&w_l7[W_HIGH-1:Y_W-1]) | ~(|w_l7[W_HIGH-1:Y_W-1]);
  assign y_next   = in_range ? w_l7[Y_W-1:0] : (w_l7[W_HIGH-1] ? Y_MIN : Y_MAX);

  always_ff @(posedge clk) begin
    if (rst || !valid) begin
      y <= '0;
    end else begin
      y <= y_next;
    end
  end

endmodule

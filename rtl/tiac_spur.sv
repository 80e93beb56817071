// ============================================================================
// tiac_spur.sv : spur-bin monitor over the long-term sums
// ============================================================================

module tiac_spur (
  input  logic        clk,
  input  logic        rst,

  // Pass control
  input  logic        spur_start,
  input  logic        newest_bank,
  output logic        spur_busy,
  output logic        spur_pending,
  output logic        spur_hold,
  output logic        spur_bank,

  // SRAM reads through the sequencer
  output logic        sp_rd_req,
  output logic [1:0]  sp_rd_q,
  output logic [4:0]  sp_rd_addr,
  input  logic        sp_rd_gnt,
  input  logic [23:0] sp_rd_data,

  // Result read-back
  input  logic [5:0]  sp_res_addr,
  output logic [15:0] sp_res_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int RESULTS = 48;
  localparam int OP_W    = 24;
  localparam int ACC_W   = 44;
  localparam int PROD_W  = 48;

  // round(16384 cos(2 pi m / 32)); the sine is the cosine eight steps back
  function automatic logic signed [15:0] twiddle(input logic [4:0] m);
    case (m)
      5'd0:    twiddle =  16'sd16384;
      5'd1:    twiddle =  16'sd16069;
      5'd2:    twiddle =  16'sd15137;
      5'd3:    twiddle =  16'sd13623;
      5'd4:    twiddle =  16'sd11585;
      5'd5:    twiddle =  16'sd9102;
      5'd6:    twiddle =  16'sd6270;
      5'd7:    twiddle =  16'sd3196;
      5'd8:    twiddle =  16'sd0;
      5'd9:    twiddle = -16'sd3196;
      5'd10:   twiddle = -16'sd6270;
      5'd11:   twiddle = -16'sd9102;
      5'd12:   twiddle = -16'sd11585;
      5'd13:   twiddle = -16'sd13623;
      5'd14:   twiddle = -16'sd15137;
      5'd15:   twiddle = -16'sd16069;
      5'd16:   twiddle = -16'sd16384;
      5'd17:   twiddle = -16'sd16069;
      5'd18:   twiddle = -16'sd15137;
      5'd19:   twiddle = -16'sd13623;
      5'd20:   twiddle = -16'sd11585;
      5'd21:   twiddle = -16'sd9102;
      5'd22:   twiddle = -16'sd6270;
      5'd23:   twiddle = -16'sd3196;
      5'd24:   twiddle =  16'sd0;
      5'd25:   twiddle =  16'sd3196;
      5'd26:   twiddle =  16'sd6270;
      5'd27:   twiddle =  16'sd9102;
      5'd28:   twiddle =  16'sd11585;
      5'd29:   twiddle =  16'sd13623;
      5'd30:   twiddle =  16'sd15137;
      default: twiddle =  16'sd16069;
    endcase
  endfunction

  // Saturation of R >>> 14 to 24 bits
  function automatic logic signed [OP_W-1:0] sat24(input logic signed [ACC_W-15:0] scaled);
    if (scaled > 30'sd8388607) begin
      sat24 = 24'sd8388607;
    end else if (scaled < -30'sd8388608) begin
      sat24 = -24'sd8388608;
    end else begin
      sat24 = scaled[OP_W-1:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pass state and read issue
  // --------------------------------------------------------------------------

  logic       issuing;
  logic [1:0] issue_q;
  logic [4:0] issue_bin;
  logic [4:0] issue_lane;
  logic [4:0] issue_phase;
  logic       issue_last;
  logic       granted;
  logic       square_slot;
  logic [5:0] result_count;
  logic       result_write;

  // Each bin leaves one read slot free, four cycles after its last grant,
  // so that its squares can enter the multipliers.
  logic       prod_valid;
  logic       prod_last;
  logic       prod_square;

  assign square_slot  = prod_valid & prod_last & ~prod_square;
  assign sp_rd_req    = issuing & ~square_slot;
  assign sp_rd_q      = issue_q;
  assign sp_rd_addr   = issue_lane;
  assign granted      = sp_rd_req & sp_rd_gnt;
  assign issue_last   = (issue_q == 2'd2) & (issue_bin == 5'd16) & (issue_lane == 5'd31);

  assign spur_hold    = spur_busy;
  assign spur_pending = spur_busy | spur_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      spur_busy   <= 1'b0;
      spur_bank   <= 1'b0;
      issuing     <= 1'b0;
      issue_q     <= 2'd0;
      issue_bin   <= 5'd1;
      issue_lane  <= 5'd0;
      issue_phase <= 5'd0;
    end else if (!spur_busy) begin
      if (spur_start) begin
        spur_busy   <= 1'b1;
        spur_bank   <= newest_bank;
        issuing     <= 1'b1;
        issue_q     <= 2'd0;
        issue_bin   <= 5'd1;
        issue_lane  <= 5'd0;
        issue_phase <= 5'd0;
      end
    end else begin
      if (granted) begin
        issue_lane  <= issue_lane + 5'd1;
        issue_phase <= issue_phase + issue_bin;
        if (issue_lane == 5'd31) begin
          issue_phase <= 5'd0;
          issue_bin   <= issue_bin + 5'd1;
          if (issue_bin == 5'd16) begin
            issue_bin <= 5'd1;
            issue_q   <= issue_q + 2'd1;
          end
        end
        if (issue_last) begin
          issuing <= 1'b0;
        end
      end
      if (result_write && result_count == 6'(RESULTS - 1)) begin
        spur_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arrival tags, one cycle after the grant
  // --------------------------------------------------------------------------

  logic       arrive_valid;
  logic       arrive_first;
  logic       arrive_last;
  logic [4:0] arrive_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      arrive_first <= (issue_lane == 5'd0);
      arrive_last  <= (issue_lane == 5'd31);
      arrive_phase <= issue_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Operands: v with the twiddles, or the squares of r and i
  // --------------------------------------------------------------------------

  logic signed [OP_W-1:0]  op_a0;
  logic signed [OP_W-1:0]  op_b0;
  logic signed [OP_W-1:0]  op_a1;
  logic signed [OP_W-1:0]  op_b1;
  logic                    op_valid;
  logic                    op_first;
  logic                    op_last;
  logic                    op_square;

  logic signed [ACC_W-1:0] acc_real;
  logic signed [ACC_W-1:0] acc_imag;
  logic                    acc_done;
  logic signed [OP_W-1:0]  bin_real;
  logic signed [OP_W-1:0]  bin_imag;
  logic signed [OP_W-1:0]  sample;
  logic signed [15:0]      twiddle_cos;
  logic signed [15:0]      twiddle_sin;

  assign bin_real    = sat24(acc_real[ACC_W-1:14]);
  assign bin_imag    = sat24(acc_imag[ACC_W-1:14]);
  assign sample      = sp_rd_data;
  assign twiddle_cos = twiddle(arrive_phase);
  assign twiddle_sin = twiddle(arrive_phase - 5'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= arrive_valid | acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      op_a0     <= bin_real;
      op_b0     <= bin_real;
      op_a1     <= bin_imag;
      op_b1     <= bin_imag;
      op_first  <= 1'b0;
      op_last   <= 1'b0;
      op_square <= 1'b1;
    end else if (arrive_valid) begin
      op_a0     <= sample;
      op_b0     <= OP_W'(twiddle_cos);
      op_a1     <= sample;
      op_b1     <= OP_W'(twiddle_sin);
      op_first  <= arrive_first;
      op_last   <= arrive_last;
      op_square <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers, stage 1: partial products in carry-save form
  // --------------------------------------------------------------------------

  // One row per bit of b, a sign-extended to the product's width. The row
  // of b's sign bit has negative weight: it is added inverted, with a 1 in
  // the last row. A carry-save tree leaves two rows; stage 2 adds them.
  localparam int ROWS = OP_W + 1;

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

  localparam int DEPTH = tree_depth(ROWS);

  logic [PROD_W-1:0] part_sum   [2];
  logic [PROD_W-1:0] part_carry [2];
  logic              part_valid;
  logic              part_first;
  logic              part_last;
  logic              part_square;

  for (genvar m = 0; m < 2; m++) begin : g_mult
    logic signed [OP_W-1:0] a;
    logic        [OP_W-1:0] b;
    logic [PROD_W-1:0]      a_ext;
    logic [PROD_W-1:0]      rows [ROWS];

    assign a     = (m == 0) ? op_a0 : op_a1;
    assign b     = (m == 0) ? op_b0 : op_b1;
    assign a_ext = PROD_W'(a);

    for (genvar i = 0; i < OP_W - 1; i++) begin : g_row
      assign rows[i] = b[i] ? (a_ext << i) : '0;
    end
    assign rows[OP_W-1] = b[OP_W-1] ? ~(a_ext << (OP_W - 1)) : '0;
    assign rows[OP_W]   = PROD_W'(b[OP_W-1]);

    for (genvar level = 0; level < DEPTH; level++) begin : g_level
      localparam int COUNT  = tree_rows(ROWS, level);
      localparam int GROUPS = COUNT / 3;
      logic [PROD_W-1:0] rows_in  [COUNT];
      logic [PROD_W-1:0] rows_out [COUNT-GROUPS];
      if (level == 0) begin : g_first
        assign rows_in = rows;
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
      for (genvar j = 3 * GROUPS; j < COUNT; j++) begin : g_pass
        assign rows_out[j-GROUPS] = rows_in[j];
      end
    end

    always_ff @(posedge clk) begin
      if (op_valid) begin
        part_sum[m]   <= g_level[DEPTH-1].rows_out[0];
        part_carry[m] <= g_level[DEPTH-1].rows_out[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      part_first  <= op_first;
      part_last   <= op_last;
      part_square <= op_square;
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers, stage 2: full products
  // --------------------------------------------------------------------------

  logic signed [PROD_W-1:0] prod0;
  logic signed [PROD_W-1:0] prod1;
  logic                     prod_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      prod0       <= part_sum[0] + part_carry[0];
      prod1       <= part_sum[1] + part_carry[1];
      prod_first  <= part_first;
      prod_last   <= part_last;
      prod_square <= part_square;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate, or add the squares into the energy
  // --------------------------------------------------------------------------

  logic                     prod_mac;
  logic                     energy_valid;
  logic [PROD_W-1:0]        energy;

  assign prod_mac = prod_valid & ~prod_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done     <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      acc_done     <= prod_mac & prod_last;
      energy_valid <= prod_valid & prod_square;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_mac) begin
      if (prod_first) begin
        acc_real <= ACC_W'(prod0);
        acc_imag <= ACC_W'(prod1);
      end else begin
        acc_real <= acc_real + ACC_W'(prod0);
        acc_imag <= acc_imag + ACC_W'(prod1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid && prod_square) begin
      energy <= unsigned'(prod0) + unsigned'(prod1);
    end
  end

  // --------------------------------------------------------------------------
  // 16-bit float: leading-one position, then the ten bits below it
  // --------------------------------------------------------------------------

  logic                     lead_valid;
  logic [5:0]               lead_position;
  logic [PROD_W-1:0]        lead_energy;
  logic [5:0]               lead_found;
  logic [9:0]               mantissa;

  always_comb begin
    lead_found = 6'd0;
    for (int bit_index = 1; bit_index < PROD_W; bit_index++) begin
      if (energy[bit_index]) begin
        lead_found = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      lead_position <= lead_found;
      lead_energy   <= energy;
    end
  end

  assign mantissa     = 10'((lead_energy << (6'(PROD_W - 1) - lead_position)) >> (PROD_W - 11));
  assign result_write = lead_valid;

  // --------------------------------------------------------------------------
  // Results, written in pass order {q, b}
  // --------------------------------------------------------------------------

  logic [15:0] results [RESULTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_count <= 6'd0;
    end else if (spur_start && !spur_busy) begin
      result_count <= 6'd0;
    end else if (result_write) begin
      result_count <= result_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < RESULTS; index++) begin
        results[index] <= 16'd0;
      end
    end else if (result_write) begin
      results[result_count] <= {lead_position, mantissa};
    end
  end

  // Read-back needs no clock: the spur gate is closed between passes.
  // Select 16q + b, b = 1..16, names result 16q + b - 1.
  logic [5:0] result_index;

  assign result_index = sp_res_addr - 6'd1;

  always_comb begin
    sp_res_data = 16'd0;
    if (sp_res_addr != 6'd0 && sp_res_addr <= 6'(RESULTS)) begin
      sp_res_data = results[result_index];
    end
  end

endmodule

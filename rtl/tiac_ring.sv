// ============================================================================
// tiac_ring.sv : register ring node and its clock crossings
// ============================================================================

module tiac_ring (
  input  logic         ring_clk,
  input  logic         clk,
  input  logic         ring_rst,
  input  logic         rst,
  input  logic [1:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic [2:0]   set_adapt,
  output logic [3:0]   set_mu_o,
  output logic [3:0]   set_mu_g,
  output logic [3:0]   set_mu_s,
  output logic [3:0]   set_k,
  output logic         acc_req,
  output logic         acc_write,
  output logic [11:0]  acc_addr,
  output logic [15:0]  acc_wdata,
  input  logic         acc_ack,
  input  logic [15:0]  acc_rdata,
  output logic         acc_pending
);

  // Ring-domain registers
  localparam logic [15:0] ID_VALUE   = 16'h7AC1;
  localparam logic [11:0] ADDR_CTRL  = 12'h001;
  localparam logic [11:0] ADDR_STEP  = 12'h002;
  localparam logic [11:0] ADDR_AVG   = 12'h003;
  localparam logic [2:0]  CTRL_RESET = 3'h7;
  localparam logic [11:0] STEP_RESET = 12'h444;
  localparam logic [3:0]  AVG_RESET  = 4'h4;

  // Settings word {AVG, STEP, CTRL} as it crosses
  localparam int          SET_W      = 19;
  localparam logic [SET_W-1:0] SET_RESET = {AVG_RESET, STEP_RESET, CTRL_RESET};

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DATA,
    CROSS,
    SEND_HEAD,
    SEND_DATA
  } node_state_t;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================

  logic req_ring;
  logic req_seen;
  logic ack_compute;
  logic ack_seen;
  logic toggle_ring;
  logic toggle_seen;
  logic toggle_compute;
  logic toggle_back;

  tiac_sync u_sync_req (
    .clk (clk),
    .d   (req_ring),
    .q   (req_seen)
  );

  tiac_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack_compute),
    .q   (ack_seen)
  );

  tiac_sync u_sync_toggle (
    .clk (clk),
    .d   (toggle_ring),
    .q   (toggle_seen)
  );

  tiac_sync u_sync_toggle_back (
    .clk (ring_clk),
    .d   (toggle_compute),
    .q   (toggle_back)
  );

  // ==========================================================================
  // Ring side: word tracking and forwarding
  // ==========================================================================

  // A packet is two words with valid high for both. A word that follows a
  // header is its data word; a cycle with valid low ends any packet.
  logic        header_last;
  logic        forward_packet;
  logic        is_header;
  logic        is_data;
  logic        names_node;
  node_state_t state;

  assign is_header  = ring_in_valid && !header_last;
  assign is_data    = ring_in_valid && header_last;
  assign names_node = (ring_in_data[15:14] == ring_node_id) && !ring_in_data[12];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header_last    <= 1'b0;
      forward_packet <= 1'b0;
    end else begin
      header_last <= is_header;
      if (is_header) begin
        forward_packet <= !names_node;
      end
    end
  end

  // ==========================================================================
  // Ring side: request service
  // ==========================================================================

  // The header and data fields have no reset. They load only in IDLE and
  // WAIT_DATA, and a new crossing waits for the previous acknowledge to
  // fall, so they are stable for as long as the compute side may read them.
  logic              req_write;
  logic [11:0]       req_addr;
  logic [15:0]       req_wdata;
  logic [2:0]        ctrl;
  logic [11:0]       step;
  logic [3:0]        avg;
  logic [15:0]       response;
  logic [15:0]       local_read;
  logic              is_local;
  logic [15:0]       read_compute;

  assign is_local = (req_addr[11:2] == 10'd0);

  always_comb begin
    case (req_addr[1:0])
      2'd0:    local_read = ID_VALUE;
      2'd1:    local_read = {13'd0, ctrl};
      2'd2:    local_read = {4'd0, step};
      default: local_read = {12'd0, avg};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (is_header && names_node && state == IDLE) begin
      req_write <= ring_in_data[13];
      req_addr  <= ring_in_data[11:0];
    end
    if (is_data && state == WAIT_DATA) begin
      req_wdata <= ring_in_data;
    end
  end

  // A request that names the node while it serves another is dropped
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state    <= IDLE;
      req_ring <= 1'b0;
      response <= '0;
      ctrl     <= CTRL_RESET;
      step     <= STEP_RESET;
      avg      <= AVG_RESET;
    end else begin
      case (state)
        IDLE: begin
          if (is_header && names_node) begin
            state <= WAIT_DATA;
          end
        end

        WAIT_DATA: begin
          if (is_data) begin
            state <= CROSS;
          end else begin
            state <= IDLE;
          end
        end

        // Local registers answer at once, all others cross. A write to the
        // read-only ID is answered and has no effect.
        CROSS: begin
          if (is_local) begin
            state    <= SEND_HEAD;
            response <= req_write ? req_wdata : local_read;
            if (req_write && req_addr[1:0] == ADDR_CTRL[1:0]) begin
              ctrl <= req_wdata[2:0];
            end
            if (req_write && req_addr[1:0] == ADDR_STEP[1:0]) begin
              step <= req_wdata[11:0];
            end
            if (req_write && req_addr[1:0] == ADDR_AVG[1:0]) begin
              avg <= req_wdata[3:0];
            end
          end else if (req_ring && ack_seen) begin
            state    <= SEND_HEAD;
            response <= read_compute;
            req_ring <= 1'b0;
          end else if (!req_ring && !ack_seen) begin
            req_ring <= 1'b1;
          end
        end

        // The response waits for an idle input, so that it never meets a
        // forwarded packet under the one-outstanding-request rule
        SEND_HEAD: begin
          if (!ring_in_valid) begin
            state <= SEND_DATA;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Ring side: output register
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response;
    end else if (is_header && !names_node) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (is_data && forward_packet) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (state == SEND_HEAD && !ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {ring_node_id, req_write, 1'b1, req_addr};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // ==========================================================================
  // Ring side: settings toggle
  // ==========================================================================

  // A new snapshot is launched each time the compute side has taken the
  // last one, so the copy follows a write or a reset of either domain.
  logic [SET_W-1:0] settings_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settings_ring <= SET_RESET;
      toggle_ring   <= 1'b0;
    end else if (toggle_back == toggle_ring) begin
      settings_ring <= {avg, step, ctrl};
      toggle_ring   <= !toggle_ring;
    end
  end

  // ==========================================================================
  // Compute side: settings copy
  // ==========================================================================

  // In reset the side follows the toggle without taking the snapshot, so
  // after reset it takes only a snapshot launched after its last look.
  logic [SET_W-1:0] settings_compute;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_compute   <= toggle_seen;
      settings_compute <= SET_RESET;
    end else if (toggle_seen != toggle_compute) begin
      toggle_compute   <= toggle_seen;
      settings_compute <= settings_ring;
    end
  end

  assign set_adapt = settings_compute[2:0];
  assign set_mu_o  = settings_compute[6:3];
  assign set_mu_g  = settings_compute[10:7];
  assign set_mu_s  = settings_compute[14:11];
  assign set_k     = settings_compute[18:15];

  // ==========================================================================
  // Compute side: access handshake
  // ==========================================================================

  // In reset the acknowledge follows the request and the answer is 0, so
  // an access completes with no effect. A request still high when reset
  // ends is already acknowledged, so the side acts only on a request that
  // it has seen low since then. The answer loads only while the
  // acknowledge is low and is stable while it is high.
  //
  // A ring reset can withdraw a request while the access runs, and the ring
  // may raise the next one before it ends. The access then finishes without
  // an acknowledge, so the next request is served on its own.
  logic withdrawn;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_req     <= 1'b0;
      withdrawn   <= 1'b0;
      ack_compute <= req_seen;
      if (req_seen && !ack_compute) begin
        read_compute <= '0;
      end
    end else if (acc_req) begin
      if (!req_seen) begin
        withdrawn <= 1'b1;
      end
      if (acc_ack) begin
        acc_req   <= 1'b0;
        withdrawn <= 1'b0;
        if (req_seen && !withdrawn) begin
          ack_compute  <= 1'b1;
          read_compute <= acc_write ? acc_wdata : acc_rdata;
        end
      end
    end else if (req_seen && !ack_compute) begin
      acc_req   <= 1'b1;
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end else if (!req_seen && ack_compute) begin
      ack_compute <= 1'b0;
    end
  end

  assign acc_pending = acc_req;

endmodule

// ============================================================================
// cpr_ring_node.sv
// Register ring node with a core register crossing
// ============================================================================

module cpr_ring_node #(
  parameter logic [7:0] KIND = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  import cpr_pkg::ID_BYTE_3;
  import cpr_pkg::ID_BYTE_2;
  import cpr_pkg::ID_BYTE_0;
  import cpr_pkg::REG_ID;
  import cpr_pkg::RING_PACKET_BYTES;
  import cpr_pkg::RING_STATUS_REQUEST;
  import cpr_pkg::RING_STATUS_DONE;
  import cpr_pkg::RING_STATUS_NOT_READY;
  import cpr_pkg::RING_STATUS_NO_REGISTER;

  localparam logic [31:0] ID_VALUE = {ID_BYTE_3, ID_BYTE_2, KIND, ID_BYTE_0};

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_SERVE,
    NODE_SEND
  } node_state_t;

  typedef enum logic [1:0] {
    RX_DROP,
    RX_FORWARD,
    RX_ABSORB
  } rx_mode_t;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  node_state_t state_q;
  rx_mode_t    rx_mode_q;
  logic        frame_prev_q;
  logic [2:0]  rx_index_q;
  logic [2:0]  tx_index_q;
  logic        req_q;
  logic [1:0]  status_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;
  logic [7:0]  out_data_q;
  logic        out_frame_q;

  logic        ack_seen;
  logic        core_ready_seen;
  logic        core_ack_q;
  logic        core_error_q;
  logic [31:0] core_rdata_q;

  logic        packet_start;
  logic [2:0]  in_hop;
  logic [1:0]  in_status;
  logic        absorb_last;
  logic [7:0]  tx_byte;

  assign packet_start = ring_in_frame & ~frame_prev_q & (state_q == NODE_IDLE);
  assign in_hop       = ring_in_data[2:0];
  assign in_status    = ring_in_data[5:4];
  assign absorb_last  = ring_in_frame & ~packet_start & (rx_mode_q == RX_ABSORB)
                      & (rx_index_q == 3'(RING_PACKET_BYTES - 1));

  // Crossings
  cpr_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack_q),
    .q     (ack_seen)
  );

  // The core reset is seen as active for two cycles after a ring reset,
  // which no request can meet.
  cpr_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_ready_seen)
  );

  // Packet framing. The reset counts as an idle byte, so a packet may start
  // in the first cycle after it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_prev_q <= 1'b0;
      rx_mode_q    <= RX_DROP;
      rx_index_q   <= 3'd0;
    end else begin
      frame_prev_q <= ring_in_frame;
      if (!ring_in_frame) begin
        rx_mode_q  <= RX_DROP;
        rx_index_q <= 3'd0;
      end else if (packet_start) begin
        rx_index_q <= 3'd1;
        if (in_status == RING_STATUS_REQUEST && in_hop == 3'd0) begin
          rx_mode_q <= RX_ABSORB;
        end else begin
          rx_mode_q <= RX_FORWARD;
        end
      end else if (absorb_last) begin
        rx_mode_q  <= RX_DROP;
      end else if (rx_index_q != 3'd7) begin
        rx_index_q <= rx_index_q + 3'd1;
      end
    end
  end

  // Request capture
  always_ff @(posedge ring_clk) begin
    if (packet_start) begin
      write_q <= ring_in_data[3];
    end
    if (ring_in_frame && !packet_start && rx_mode_q == RX_ABSORB) begin
      if (rx_index_q == 3'd1) begin
        addr_q <= ring_in_data;
      end else begin
        data_q <= {ring_in_data, data_q[31:8]};
      end
    end else if (state_q == NODE_SERVE) begin
      if (addr_q == REG_ID) begin
        if (!write_q) begin
          data_q <= ID_VALUE;
        end
      end else if (!core_ready_seen) begin
        if (!write_q) begin
          data_q <= '0;
        end
      end else if (req_q && ack_seen && !write_q) begin
        data_q <= core_error_q ? '0 : core_rdata_q;
      end
    end
  end

  // Service and response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q    <= NODE_IDLE;
      req_q      <= 1'b0;
      status_q   <= RING_STATUS_REQUEST;
      tx_index_q <= 3'd0;
    end else begin
      case (state_q)
        NODE_IDLE: begin
          tx_index_q <= 3'd0;
          if (absorb_last) begin
            state_q <= NODE_SERVE;
          end
        end
        NODE_SERVE: begin
          if (addr_q == REG_ID) begin
            status_q <= RING_STATUS_DONE;
            state_q  <= NODE_SEND;
          end else if (!core_ready_seen) begin
            status_q <= RING_STATUS_NOT_READY;
            req_q    <= 1'b0;
            state_q  <= NODE_SEND;
          end else if (!req_q) begin
            if (!ack_seen) begin
              req_q <= 1'b1;
            end
          end else if (ack_seen) begin
            status_q <= core_error_q ? RING_STATUS_NO_REGISTER : RING_STATUS_DONE;
            req_q    <= 1'b0;
            state_q  <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          tx_index_q <= tx_index_q + 3'd1;
          if (tx_index_q == 3'(RING_PACKET_BYTES - 1)) begin
            state_q <= NODE_IDLE;
          end
        end
        default: begin
          state_q <= NODE_IDLE;
        end
      endcase
    end
  end

  // Response byte
  always_comb begin
    case (tx_index_q)
      3'd0:    tx_byte = {2'b00, status_q, write_q, 3'd0};
      3'd1:    tx_byte = addr_q;
      3'd2:    tx_byte = data_q[7:0];
      3'd3:    tx_byte = data_q[15:8];
      3'd4:    tx_byte = data_q[23:16];
      default: tx_byte = data_q[31:24];
    endcase
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_frame_q <= 1'b0;
    end else if (state_q == NODE_SEND) begin
      out_frame_q <= 1'b1;
    end else if (packet_start) begin
      out_frame_q <= ~(in_status == RING_STATUS_REQUEST && in_hop == 3'd0);
    end else begin
      out_frame_q <= ring_in_frame & (rx_mode_q == RX_FORWARD);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state_q == NODE_SEND) begin
      out_data_q <= tx_byte;
    end else if (packet_start && in_status == RING_STATUS_REQUEST) begin
      out_data_q <= {ring_in_data[7:3], in_hop - 3'd1};
    end else begin
      out_data_q <= ring_in_data;
    end
  end

  assign ring_out_data  = out_data_q;
  assign ring_out_frame = out_frame_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic req_seen;
  logic req_prev_q;
  logic reg_req_q;

  // The request synchronizer is left out of the core reset on purpose. A
  // request still held high from before a core reset then shows no new edge
  // when the reset ends, and the ring side answers it as not ready.
  cpr_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_prev_q <= 1'b1;
      reg_req_q  <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      req_prev_q <= req_seen;
      reg_req_q  <= req_seen & ~req_prev_q;
      core_ack_q <= reg_ack | (core_ack_q & req_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_ack) begin
      core_rdata_q <= reg_rdata;
      core_error_q <= reg_error;
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = data_q;

endmodule

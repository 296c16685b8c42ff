// ============================================================================
// cpr_loop_regs.sv
// Loop core registers and ring access to the SRAMs
// ============================================================================

module cpr_loop_regs
  import cpr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Ring node, core side
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [REG_ADDR_WIDTH-1:0]      reg_addr,
  input  logic [REG_DATA_WIDTH-1:0]      reg_wdata,
  output logic                           reg_ack,
  output logic [REG_DATA_WIDTH-1:0]      reg_rdata,
  output logic                           reg_error,

  // Loop control
  output logic                           unwrap_en,
  output logic                           lms_en,
  input  logic                           correction_event,

  // Row access
  input  logic                           burst_busy,
  output logic [ONU_WIDTH-1:0]           row_onu,
  output logic [2:0]                     state_access,
  output logic                           state_write,
  output logic [STATE_ROW_WIDTH-1:0]     state_row,
  input  logic [3*STATE_ROW_WIDTH-1:0]   state_rows,
  output logic                           desc_access,
  output logic                           desc_write,
  output logic [DESC_WIDTH-1:0]          desc_wdata,
  input  logic [DESC_WIDTH-1:0]          descriptor,
  output logic                           valid_write,
  output logic                           valid_value,
  input  logic                           state_valid
);

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The node holds address and data from the request until the acknowledge;
  // they are taken into this domain with the request pulse.
  logic                      pending_q;
  logic                      write_q;
  logic [REG_ADDR_WIDTH-1:0] addr_q;
  logic [REG_DATA_WIDTH-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       is_ctrl;
  logic       is_onu_sel;
  logic       is_corrections;
  logic       is_desc;
  logic       is_state;
  logic       is_valid;
  logic       is_row;
  logic       is_known;
  logic       state_high;
  logic [1:0] state_index;
  logic       go;

  assign is_ctrl        = addr_q == REG_LOOP_CTRL;
  assign is_onu_sel     = addr_q == REG_ONU_SEL;
  assign is_corrections = addr_q == REG_CORRECTIONS;
  assign is_desc        = addr_q == REG_DESC;
  assign is_state       = (addr_q >= REG_STATE_A_LO) && (addr_q <= REG_STATE_C_HI);
  assign is_valid       = addr_q == REG_STATE_VALID;
  assign is_row         = is_desc | is_state | is_valid;
  assign is_known       = is_row | is_ctrl | is_onu_sel | is_corrections;
  assign state_high     = addr_q[0];
  assign state_index    = 2'(addr_q[3:1] - 3'd2);

  // Row accesses wait for a cycle without a burst load or write-back.
  assign go = pending_q & ~(is_row & burst_busy);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [1:0]               ctrl_q;
  logic [ONU_WIDTH-1:0]     onu_sel_q;
  logic [COUNTER_WIDTH-1:0] corrections_q;
  logic                     write_go;

  assign write_go = go & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q    <= 2'b11;
      onu_sel_q <= '0;
    end else begin
      if (write_go && is_ctrl) begin
        ctrl_q <= wdata_q[1:0];
      end
      if (write_go && is_onu_sel) begin
        onu_sel_q <= wdata_q[ONU_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrections_q <= '0;
    end else if (write_go && is_corrections) begin
      corrections_q <= '0;
    end else if (correction_event && corrections_q != '1) begin
      corrections_q <= corrections_q + 1'b1;
    end
  end

  // ==========================================================================
  // Row access
  // ==========================================================================

  // Writes to a low half only stage the word; a write to a high half writes
  // the row from both. Descriptor bits 31:30 are reserved: they are written
  // to the SRAM as 0 and read as 0.
  logic [REG_DATA_WIDTH-1:0] staged_q;

  always_ff @(posedge clk) begin
    if (write_go && is_state && !state_high) begin
      staged_q <= wdata_q;
    end
  end

  always_comb begin
    state_access = '0;
    if (go && is_state && (state_high || !write_q)) begin
      case (state_index)
        2'd1:    state_access = 3'b010;
        2'd2:    state_access = 3'b100;
        default: state_access = 3'b001;
      endcase
    end
  end

  assign state_write = write_q;
  assign state_row   = {wdata_q, staged_q};
  assign desc_access = go & is_desc;
  assign desc_write  = write_q;
  assign desc_wdata  = {2'b00, wdata_q[DESC_WIDTH-3:0]};
  assign valid_write = write_go & is_valid;
  assign valid_value = wdata_q[0];
  assign row_onu     = onu_sel_q;

  // ==========================================================================
  // Response
  // ==========================================================================

  logic                      read_wait_q;
  logic                      read_desc_q;
  logic [1:0]                read_index_q;
  logic                      read_high_q;
  logic                      ack_q;
  logic                      error_q;
  logic [REG_DATA_WIDTH-1:0] rdata_q;
  logic                      sram_read;
  logic [REG_DATA_WIDTH-1:0] direct_rdata;
  logic [STATE_ROW_WIDTH-1:0] read_row;

  assign sram_read = go & ~write_q & (is_desc | is_state);

  always_comb begin
    direct_rdata = '0;
    if (is_ctrl) begin
      direct_rdata[1:0] = ctrl_q;
    end
    if (is_onu_sel) begin
      direct_rdata[ONU_WIDTH-1:0] = onu_sel_q;
    end
    if (is_corrections) begin
      direct_rdata[COUNTER_WIDTH-1:0] = corrections_q;
    end
    if (is_valid) begin
      direct_rdata[0] = state_valid;
    end
  end

  always_comb begin
    case (read_index_q)
      2'd1:    read_row = state_rows[1*STATE_ROW_WIDTH +: STATE_ROW_WIDTH];
      2'd2:    read_row = state_rows[2*STATE_ROW_WIDTH +: STATE_ROW_WIDTH];
      default: read_row = state_rows[0*STATE_ROW_WIDTH +: STATE_ROW_WIDTH];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q   <= 1'b0;
      read_wait_q <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      if (reg_req) begin
        pending_q <= 1'b1;
      end else if (go) begin
        pending_q <= 1'b0;
      end
      read_wait_q <= sram_read;
      ack_q       <= (go & ~sram_read) | read_wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      read_desc_q  <= is_desc;
      read_index_q <= state_index;
      read_high_q  <= state_high;
    end
    if (read_wait_q) begin
      error_q <= 1'b0;
      if (read_desc_q) begin
        rdata_q <= {2'b00, descriptor[DESC_WIDTH-3:0]};
      end else begin
        rdata_q <= read_high_q ? read_row[63:32] : read_row[31:0];
      end
    end else if (go) begin
      error_q <= ~is_known;
      rdata_q <= write_q ? '0 : direct_rdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;
  assign unwrap_en = ctrl_q[0];
  assign lms_en    = ctrl_q[1];

endmodule

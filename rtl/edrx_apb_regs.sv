// ============================================================================
// edrx_apb_regs.sv : APB3 slave and register file
// ============================================================================

module edrx_apb_regs
  import edrx_pkg::*;
(
  input  logic          pclk,
  input  logic          rst_n,

  // APB3
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // configuration
  output edrx_cfg_t     cfg,
  output logic          enable,
  output logic          cfg_write,
  input  logic          cfg_pending,
  input  logic          enable_core,

  // status
  input  edrx_status_t  status,
  input  logic          core_ready
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_CODE          = 12'h004;
  localparam logic [11:0] ADDR_DET_RATIO     = 12'h008;
  localparam logic [11:0] ADDR_FP_CFG        = 12'h00C;
  localparam logic [11:0] ADDR_SCR_SEED      = 12'h010;
  localparam logic [11:0] ADDR_SFD_TIMEOUT   = 12'h014;
  localparam logic [11:0] ADDR_DRIFT_0       = 12'h020;
  localparam logic [11:0] ADDR_STATUS        = 12'h040;
  localparam logic [11:0] ADDR_CORE_STATE    = 12'h044;
  localparam logic [11:0] ADDR_DET_INFO      = 12'h048;
  localparam logic [11:0] ADDR_DET_SUM       = 12'h04C;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h050;
  localparam logic [11:0] ADDR_FIRST_PATH    = 12'h054;
  localparam logic [11:0] ADDR_TIMESTAMP     = 12'h058;
  localparam logic [11:0] ADDR_PHR           = 12'h05C;
  localparam logic [11:0] ADDR_FRAMES        = 12'h060;
  localparam logic [11:0] ADDR_SEARCH_STATS  = 12'h064;


  // DRIFT_0 to DRIFT_6 fill the word slots 0x020 to 0x038, and slot 0x03C
  // is not a register.
  logic                                drift_hit;
  logic [HYP_W-1:0]                    drift_index;
  logic [2**HYP_W-1:0][DRIFT_W-1:0]    drift_slots;

  assign drift_hit   = (paddr[11:5] == ADDR_DRIFT_0[11:5]) && (paddr[4:2] != 3'd7) && (paddr[1:0] == 2'b00);
  assign drift_index = paddr[4:2];
  assign drift_slots = {{(2**HYP_W - MAX_HYP){DRIFT_W'(0)}}, cfg.drift};

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================

  logic          listed;
  logic          read_only;
  logic          core_side;
  logic [31:0]   read_data;

  always_comb begin
    listed    = 1'b1;
    read_only = 1'b0;
    core_side = 1'b0;
    read_data = '0;
    case (paddr)
      ADDR_CTRL: begin
        read_data[0] = enable;
      end
      ADDR_CODE: begin
        read_data[CODE_LEN-1:0] = cfg.code_mag;
      end
      ADDR_DET_RATIO: begin
        read_data[7:0] = cfg.det_ratio;
      end
      ADDR_FP_CFG: begin
        read_data[7:0]   = cfg.fp_frac;
        read_data[29:16] = cfg.fp_floor;
      end
      ADDR_SCR_SEED: begin
        read_data[14:0] = cfg.scr_seed;
      end
      ADDR_SFD_TIMEOUT: begin
        read_data[7:0] = cfg.sfd_timeout;
      end
      ADDR_STATUS: begin
        read_only    = 1'b1;
        read_data[0] = core_ready;
        read_data[1] = cfg_pending;
        read_data[2] = enable_core;
      end
      ADDR_CORE_STATE: begin
        read_only      = 1'b1;
        core_side      = 1'b1;
        read_data[2:0] = status.state;
      end
      ADDR_DET_INFO: begin
        read_only        = 1'b1;
        core_side        = 1'b1;
        read_data[13:0]  = status.det_peak;
        read_data[24:16] = status.det_phase;
        read_data[30:28] = status.det_hyp;
        read_data[31]    = status.det_hit;
      end
      ADDR_DET_SUM: begin
        read_only       = 1'b1;
        core_side       = 1'b1;
        read_data[18:0] = status.det_sum;
      end
      ADDR_SEARCH_CYCLES: begin
        read_only       = 1'b1;
        core_side       = 1'b1;
        read_data[7:0]  = status.search_last;
        read_data[15:8] = status.search_max;
      end
      ADDR_FIRST_PATH: begin
        read_only      = 1'b1;
        core_side      = 1'b1;
        read_data[8:0] = status.fp_bin;
      end
      ADDR_TIMESTAMP: begin
        read_only       = 1'b1;
        core_side       = 1'b1;
        read_data[23:0] = status.timestamp;
      end
      ADDR_PHR: begin
        read_only       = 1'b1;
        core_side       = 1'b1;
        read_data[18:0] = status.phr_bits;
        read_data[24]   = status.phr_ok;
        read_data[25]   = status.phr_corrected;
      end
      ADDR_FRAMES: begin
        read_only        = 1'b1;
        core_side        = 1'b1;
        read_data[15:0]  = status.frame_count;
        read_data[31:16] = status.error_count;
      end
      ADDR_SEARCH_STATS: begin
        read_only        = 1'b1;
        core_side        = 1'b1;
        read_data[15:0]  = status.detections;
        read_data[31:16] = status.sfd_timeouts;
      end
      default: begin
        listed = drift_hit;
        if (drift_hit) begin
          read_data = {{(32 - DRIFT_W){drift_slots[drift_index][DRIFT_W-1]}}, drift_slots[drift_index]};
        end
      end
    endcase
  end

  logic access_error;

  assign access_error = !listed || (pwrite && read_only) || (core_side && !core_ready);

  // ==========================================================================
  // Response registers
  // ==========================================================================

  // Every transfer is answered from registers loaded at the end of its setup
  // phase, so pready can stay high from the end of reset on and no APB input
  // reaches an APB output in the same cycle.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      prdata  <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      if (psel) begin
        prdata  <= (!pwrite && !access_error) ? read_data : '0;
        pslverr <= access_error;
      end else begin
        pslverr <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic write_ok;

  assign write_ok  = psel && penable && pready && pwrite && !access_error;
  assign cfg_write = write_ok && (paddr != ADDR_CTRL);

  // drift saturation
  logic signed [31:0]        wdata_signed;
  logic        [DRIFT_W-1:0] drift_wdata;

  assign wdata_signed = signed'(pwdata);

  always_comb begin
    if (wdata_signed > 32) begin
      drift_wdata = 7'd32;
    end else if (wdata_signed < -32) begin
      drift_wdata = -7'd32;
    end else begin
      drift_wdata = pwdata[DRIFT_W-1:0];
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ok && (paddr == ADDR_CTRL)) begin
      enable <= pwdata[0];
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else if (write_ok) begin
      case (paddr)
        ADDR_CODE: begin
          cfg.code_mag <= pwdata[CODE_LEN-1:0];
        end
        ADDR_DET_RATIO: begin
          cfg.det_ratio <= pwdata[7:0];
        end
        ADDR_FP_CFG: begin
          cfg.fp_frac  <= pwdata[7:0];
          cfg.fp_floor <= pwdata[29:16];
        end
        ADDR_SCR_SEED: begin
          cfg.scr_seed <= pwdata[14:0];
        end
        ADDR_SFD_TIMEOUT: begin
          cfg.sfd_timeout <= pwdata[7:0];
        end
        default: begin
          if (drift_hit) begin
            cfg.drift[drift_index] <= drift_wdata;
          end
        end
      endcase
    end
  end

endmodule

// ============================================================================
// edrx_gate_check.svh : clock-gate monitor of the testbench
// ============================================================================

  // ==========================================================================
  // Gates and their pins
  // ==========================================================================

  localparam int NUM_GATES   = 35;
  localparam int GATE_B      = 1;
  localparam int GATE_CONFIG = 13;

  localparam string GATE_NAME [NUM_GATES] = '{
    "u_search.g_group[0].u_clk_gate",
    "u_search.g_group[1].u_clk_gate",
    "u_search.g_hyp[0].u_lane.u_clk_gate",
    "u_search.g_hyp[1].u_lane.u_clk_gate",
    "u_search.g_hyp[2].u_lane.u_clk_gate",
    "u_search.g_hyp[3].u_lane.u_clk_gate",
    "u_frame.u_data_gate",
    "u_search.u_window_gate",
    "u_search.g_hyp[0].u_combine.u_clk_gate",
    "u_search.g_hyp[1].u_combine.u_clk_gate",
    "u_search.g_hyp[2].u_combine.u_clk_gate",
    "u_search.g_hyp[3].u_combine.u_clk_gate",
    "u_status_sync.u_held_gate",
    "u_cfg_sync.u_cfg_gate",
    "u_frame.u_sfd.u_act_gate",
    "u_seg_a0.u_clk0_gate",
    "u_seg_a0.u_clk1_gate",
    "u_seg_a1.u_clk0_gate",
    "u_seg_a1.u_clk1_gate",
    "u_seg_a2.u_clk0_gate",
    "u_seg_a2.u_clk1_gate",
    "u_seg_a3.u_clk0_gate",
    "u_seg_a3.u_clk1_gate",
    "u_seg_b0.u_clk0_gate",
    "u_seg_b0.u_clk1_gate",
    "u_seg_b1.u_clk0_gate",
    "u_seg_b1.u_clk1_gate",
    "u_seg_b2.u_clk0_gate",
    "u_seg_b2.u_clk1_gate",
    "u_seg_b3.u_clk0_gate",
    "u_seg_b3.u_clk1_gate",
    "u_prof_0.u_clk0_gate",
    "u_prof_0.u_clk1_gate",
    "u_prof_1.u_clk0_gate",
    "u_prof_1.u_clk1_gate"
  };

  logic [NUM_GATES-1:0] gate_clk;
  logic [NUM_GATES-1:0] gate_enable;
  logic [NUM_GATES-1:0] gate_out;

`ifdef EDRX_GATE_NETLIST
  // A flattened netlist keeps each cell as one escaped name holding its
  // whole RTL path.
  assign gate_clk[0]     = dut.\u_search.g_group[0].u_clk_gate.u_cell .CLK;
  assign gate_enable[0]  = dut.\u_search.g_group[0].u_clk_gate.u_cell .GATE;
  assign gate_out[0]     = dut.\u_search.g_group[0].u_clk_gate.u_cell .GCLK;
  assign gate_clk[1]     = dut.\u_search.g_group[1].u_clk_gate.u_cell .CLK;
  assign gate_enable[1]  = dut.\u_search.g_group[1].u_clk_gate.u_cell .GATE;
  assign gate_out[1]     = dut.\u_search.g_group[1].u_clk_gate.u_cell .GCLK;
  assign gate_clk[2]     = dut.\u_search.g_hyp[0].u_lane.u_clk_gate.u_cell .CLK;
  assign gate_enable[2]  = dut.\u_search.g_hyp[0].u_lane.u_clk_gate.u_cell .GATE;
  assign gate_out[2]     = dut.\u_search.g_hyp[0].u_lane.u_clk_gate.u_cell .GCLK;
  assign gate_clk[3]     = dut.\u_search.g_hyp[1].u_lane.u_clk_gate.u_cell .CLK;
  assign gate_enable[3]  = dut.\u_search.g_hyp[1].u_lane.u_clk_gate.u_cell .GATE;
  assign gate_out[3]     = dut.\u_search.g_hyp[1].u_lane.u_clk_gate.u_cell .GCLK;
  assign gate_clk[4]     = dut.\u_search.g_hyp[2].u_lane.u_clk_gate.u_cell .CLK;
  assign gate_enable[4]  = dut.\u_search.g_hyp[2].u_lane.u_clk_gate.u_cell .GATE;
  assign gate_out[4]     = dut.\u_search.g_hyp[2].u_lane.u_clk_gate.u_cell .GCLK;
  assign gate_clk[5]     = dut.\u_search.g_hyp[3].u_lane.u_clk_gate.u_cell .CLK;
  assign gate_enable[5]  = dut.\u_search.g_hyp[3].u_lane.u_clk_gate.u_cell .GATE;
  assign gate_out[5]     = dut.\u_search.g_hyp[3].u_lane.u_clk_gate.u_cell .GCLK;
  assign gate_clk[6]     = dut.\u_frame.u_data_gate.u_cell .CLK;
  assign gate_enable[6]  = dut.\u_frame.u_data_gate.u_cell .GATE;
  assign gate_out[6]     = dut.\u_frame.u_data_gate.u_cell .GCLK;
  assign gate_clk[7]     = dut.\u_search.u_window_gate.u_cell .CLK;
  assign gate_enable[7]  = dut.\u_search.u_window_gate.u_cell .GATE;
  assign gate_out[7]     = dut.\u_search.u_window_gate.u_cell .GCLK;
  assign gate_clk[8]     = dut.\u_search.g_hyp[0].u_combine.u_clk_gate.u_cell .CLK;
  assign gate_enable[8]  = dut.\u_search.g_hyp[0].u_combine.u_clk_gate.u_cell .GATE;
  assign gate_out[8]     = dut.\u_search.g_hyp[0].u_combine.u_clk_gate.u_cell .GCLK;
  assign gate_clk[9]     = dut.\u_search.g_hyp[1].u_combine.u_clk_gate.u_cell .CLK;
  assign gate_enable[9]  = dut.\u_search.g_hyp[1].u_combine.u_clk_gate.u_cell .GATE;
  assign gate_out[9]     = dut.\u_search.g_hyp[1].u_combine.u_clk_gate.u_cell .GCLK;
  assign gate_clk[10]    = dut.\u_search.g_hyp[2].u_combine.u_clk_gate.u_cell .CLK;
  assign gate_enable[10] = dut.\u_search.g_hyp[2].u_combine.u_clk_gate.u_cell .GATE;
  assign gate_out[10]    = dut.\u_search.g_hyp[2].u_combine.u_clk_gate.u_cell .GCLK;
  assign gate_clk[11]    = dut.\u_search.g_hyp[3].u_combine.u_clk_gate.u_cell .CLK;
  assign gate_enable[11] = dut.\u_search.g_hyp[3].u_combine.u_clk_gate.u_cell .GATE;
  assign gate_out[11]    = dut.\u_search.g_hyp[3].u_combine.u_clk_gate.u_cell .GCLK;
  assign gate_clk[12]    = dut.\u_status_sync.u_held_gate.u_cell .CLK;
  assign gate_enable[12] = dut.\u_status_sync.u_held_gate.u_cell .GATE;
  assign gate_out[12]    = dut.\u_status_sync.u_held_gate.u_cell .GCLK;
  assign gate_clk[13]    = dut.\u_cfg_sync.u_cfg_gate.u_cell .CLK;
  assign gate_enable[13] = dut.\u_cfg_sync.u_cfg_gate.u_cell .GATE;
  assign gate_out[13]    = dut.\u_cfg_sync.u_cfg_gate.u_cell .GCLK;
  assign gate_clk[14]    = dut.\u_frame.u_sfd.u_act_gate.u_cell .CLK;
  assign gate_enable[14] = dut.\u_frame.u_sfd.u_act_gate.u_cell .GATE;
  assign gate_out[14]    = dut.\u_frame.u_sfd.u_act_gate.u_cell .GCLK;
  assign gate_clk[15]    = dut.\u_seg_a0.u_clk0_gate.u_cell .CLK;
  assign gate_enable[15] = dut.\u_seg_a0.u_clk0_gate.u_cell .GATE;
  assign gate_out[15]    = dut.\u_seg_a0.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[16]    = dut.\u_seg_a0.u_clk1_gate.u_cell .CLK;
  assign gate_enable[16] = dut.\u_seg_a0.u_clk1_gate.u_cell .GATE;
  assign gate_out[16]    = dut.\u_seg_a0.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[17]    = dut.\u_seg_a1.u_clk0_gate.u_cell .CLK;
  assign gate_enable[17] = dut.\u_seg_a1.u_clk0_gate.u_cell .GATE;
  assign gate_out[17]    = dut.\u_seg_a1.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[18]    = dut.\u_seg_a1.u_clk1_gate.u_cell .CLK;
  assign gate_enable[18] = dut.\u_seg_a1.u_clk1_gate.u_cell .GATE;
  assign gate_out[18]    = dut.\u_seg_a1.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[19]    = dut.\u_seg_a2.u_clk0_gate.u_cell .CLK;
  assign gate_enable[19] = dut.\u_seg_a2.u_clk0_gate.u_cell .GATE;
  assign gate_out[19]    = dut.\u_seg_a2.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[20]    = dut.\u_seg_a2.u_clk1_gate.u_cell .CLK;
  assign gate_enable[20] = dut.\u_seg_a2.u_clk1_gate.u_cell .GATE;
  assign gate_out[20]    = dut.\u_seg_a2.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[21]    = dut.\u_seg_a3.u_clk0_gate.u_cell .CLK;
  assign gate_enable[21] = dut.\u_seg_a3.u_clk0_gate.u_cell .GATE;
  assign gate_out[21]    = dut.\u_seg_a3.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[22]    = dut.\u_seg_a3.u_clk1_gate.u_cell .CLK;
  assign gate_enable[22] = dut.\u_seg_a3.u_clk1_gate.u_cell .GATE;
  assign gate_out[22]    = dut.\u_seg_a3.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[23]    = dut.\u_seg_b0.u_clk0_gate.u_cell .CLK;
  assign gate_enable[23] = dut.\u_seg_b0.u_clk0_gate.u_cell .GATE;
  assign gate_out[23]    = dut.\u_seg_b0.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[24]    = dut.\u_seg_b0.u_clk1_gate.u_cell .CLK;
  assign gate_enable[24] = dut.\u_seg_b0.u_clk1_gate.u_cell .GATE;
  assign gate_out[24]    = dut.\u_seg_b0.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[25]    = dut.\u_seg_b1.u_clk0_gate.u_cell .CLK;
  assign gate_enable[25] = dut.\u_seg_b1.u_clk0_gate.u_cell .GATE;
  assign gate_out[25]    = dut.\u_seg_b1.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[26]    = dut.\u_seg_b1.u_clk1_gate.u_cell .CLK;
  assign gate_enable[26] = dut.\u_seg_b1.u_clk1_gate.u_cell .GATE;
  assign gate_out[26]    = dut.\u_seg_b1.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[27]    = dut.\u_seg_b2.u_clk0_gate.u_cell .CLK;
  assign gate_enable[27] = dut.\u_seg_b2.u_clk0_gate.u_cell .GATE;
  assign gate_out[27]    = dut.\u_seg_b2.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[28]    = dut.\u_seg_b2.u_clk1_gate.u_cell .CLK;
  assign gate_enable[28] = dut.\u_seg_b2.u_clk1_gate.u_cell .GATE;
  assign gate_out[28]    = dut.\u_seg_b2.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[29]    = dut.\u_seg_b3.u_clk0_gate.u_cell .CLK;
  assign gate_enable[29] = dut.\u_seg_b3.u_clk0_gate.u_cell .GATE;
  assign gate_out[29]    = dut.\u_seg_b3.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[30]    = dut.\u_seg_b3.u_clk1_gate.u_cell .CLK;
  assign gate_enable[30] = dut.\u_seg_b3.u_clk1_gate.u_cell .GATE;
  assign gate_out[30]    = dut.\u_seg_b3.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[31]    = dut.\u_prof_0.u_clk0_gate.u_cell .CLK;
  assign gate_enable[31] = dut.\u_prof_0.u_clk0_gate.u_cell .GATE;
  assign gate_out[31]    = dut.\u_prof_0.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[32]    = dut.\u_prof_0.u_clk1_gate.u_cell .CLK;
  assign gate_enable[32] = dut.\u_prof_0.u_clk1_gate.u_cell .GATE;
  assign gate_out[32]    = dut.\u_prof_0.u_clk1_gate.u_cell .GCLK;
  assign gate_clk[33]    = dut.\u_prof_1.u_clk0_gate.u_cell .CLK;
  assign gate_enable[33] = dut.\u_prof_1.u_clk0_gate.u_cell .GATE;
  assign gate_out[33]    = dut.\u_prof_1.u_clk0_gate.u_cell .GCLK;
  assign gate_clk[34]    = dut.\u_prof_1.u_clk1_gate.u_cell .CLK;
  assign gate_enable[34] = dut.\u_prof_1.u_clk1_gate.u_cell .GATE;
  assign gate_out[34]    = dut.\u_prof_1.u_clk1_gate.u_cell .GCLK;
`else
  assign gate_clk[0]     = dut.u_search.g_group[0].u_clk_gate.u_cell.CLK;
  assign gate_enable[0]  = dut.u_search.g_group[0].u_clk_gate.u_cell.GATE;
  assign gate_out[0]     = dut.u_search.g_group[0].u_clk_gate.u_cell.GCLK;
  assign gate_clk[1]     = dut.u_search.g_group[1].u_clk_gate.u_cell.CLK;
  assign gate_enable[1]  = dut.u_search.g_group[1].u_clk_gate.u_cell.GATE;
  assign gate_out[1]     = dut.u_search.g_group[1].u_clk_gate.u_cell.GCLK;
  assign gate_clk[2]     = dut.u_search.g_hyp[0].u_lane.u_clk_gate.u_cell.CLK;
  assign gate_enable[2]  = dut.u_search.g_hyp[0].u_lane.u_clk_gate.u_cell.GATE;
  assign gate_out[2]     = dut.u_search.g_hyp[0].u_lane.u_clk_gate.u_cell.GCLK;
  assign gate_clk[3]     = dut.u_search.g_hyp[1].u_lane.u_clk_gate.u_cell.CLK;
  assign gate_enable[3]  = dut.u_search.g_hyp[1].u_lane.u_clk_gate.u_cell.GATE;
  assign gate_out[3]     = dut.u_search.g_hyp[1].u_lane.u_clk_gate.u_cell.GCLK;
  assign gate_clk[4]     = dut.u_search.g_hyp[2].u_lane.u_clk_gate.u_cell.CLK;
  assign gate_enable[4]  = dut.u_search.g_hyp[2].u_lane.u_clk_gate.u_cell.GATE;
  assign gate_out[4]     = dut.u_search.g_hyp[2].u_lane.u_clk_gate.u_cell.GCLK;
  assign gate_clk[5]     = dut.u_search.g_hyp[3].u_lane.u_clk_gate.u_cell.CLK;
  assign gate_enable[5]  = dut.u_search.g_hyp[3].u_lane.u_clk_gate.u_cell.GATE;
  assign gate_out[5]     = dut.u_search.g_hyp[3].u_lane.u_clk_gate.u_cell.GCLK;
  assign gate_clk[6]     = dut.u_frame.u_data_gate.u_cell.CLK;
  assign gate_enable[6]  = dut.u_frame.u_data_gate.u_cell.GATE;
  assign gate_out[6]     = dut.u_frame.u_data_gate.u_cell.GCLK;
  assign gate_clk[7]     = dut.u_search.u_window_gate.u_cell.CLK;
  assign gate_enable[7]  = dut.u_search.u_window_gate.u_cell.GATE;
  assign gate_out[7]     = dut.u_search.u_window_gate.u_cell.GCLK;
  assign gate_clk[8]     = dut.u_search.g_hyp[0].u_combine.u_clk_gate.u_cell.CLK;
  assign gate_enable[8]  = dut.u_search.g_hyp[0].u_combine.u_clk_gate.u_cell.GATE;
  assign gate_out[8]     = dut.u_search.g_hyp[0].u_combine.u_clk_gate.u_cell.GCLK;
  assign gate_clk[9]     = dut.u_search.g_hyp[1].u_combine.u_clk_gate.u_cell.CLK;
  assign gate_enable[9]  = dut.u_search.g_hyp[1].u_combine.u_clk_gate.u_cell.GATE;
  assign gate_out[9]     = dut.u_search.g_hyp[1].u_combine.u_clk_gate.u_cell.GCLK;
  assign gate_clk[10]    = dut.u_search.g_hyp[2].u_combine.u_clk_gate.u_cell.CLK;
  assign gate_enable[10] = dut.u_search.g_hyp[2].u_combine.u_clk_gate.u_cell.GATE;
  assign gate_out[10]    = dut.u_search.g_hyp[2].u_combine.u_clk_gate.u_cell.GCLK;
  assign gate_clk[11]    = dut.u_search.g_hyp[3].u_combine.u_clk_gate.u_cell.CLK;
  assign gate_enable[11] = dut.u_search.g_hyp[3].u_combine.u_clk_gate.u_cell.GATE;
  assign gate_out[11]    = dut.u_search.g_hyp[3].u_combine.u_clk_gate.u_cell.GCLK;
  assign gate_clk[12]    = dut.u_status_sync.u_held_gate.u_cell.CLK;
  assign gate_enable[12] = dut.u_status_sync.u_held_gate.u_cell.GATE;
  assign gate_out[12]    = dut.u_status_sync.u_held_gate.u_cell.GCLK;
  assign gate_clk[13]    = dut.u_cfg_sync.u_cfg_gate.u_cell.CLK;
  assign gate_enable[13] = dut.u_cfg_sync.u_cfg_gate.u_cell.GATE;
  assign gate_out[13]    = dut.u_cfg_sync.u_cfg_gate.u_cell.GCLK;
  assign gate_clk[14]    = dut.u_frame.u_sfd.u_act_gate.u_cell.CLK;
  assign gate_enable[14] = dut.u_frame.u_sfd.u_act_gate.u_cell.GATE;
  assign gate_out[14]    = dut.u_frame.u_sfd.u_act_gate.u_cell.GCLK;
  assign gate_clk[15]    = dut.u_seg_a0.u_clk0_gate.u_cell.CLK;
  assign gate_enable[15] = dut.u_seg_a0.u_clk0_gate.u_cell.GATE;
  assign gate_out[15]    = dut.u_seg_a0.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[16]    = dut.u_seg_a0.u_clk1_gate.u_cell.CLK;
  assign gate_enable[16] = dut.u_seg_a0.u_clk1_gate.u_cell.GATE;
  assign gate_out[16]    = dut.u_seg_a0.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[17]    = dut.u_seg_a1.u_clk0_gate.u_cell.CLK;
  assign gate_enable[17] = dut.u_seg_a1.u_clk0_gate.u_cell.GATE;
  assign gate_out[17]    = dut.u_seg_a1.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[18]    = dut.u_seg_a1.u_clk1_gate.u_cell.CLK;
  assign gate_enable[18] = dut.u_seg_a1.u_clk1_gate.u_cell.GATE;
  assign gate_out[18]    = dut.u_seg_a1.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[19]    = dut.u_seg_a2.u_clk0_gate.u_cell.CLK;
  assign gate_enable[19] = dut.u_seg_a2.u_clk0_gate.u_cell.GATE;
  assign gate_out[19]    = dut.u_seg_a2.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[20]    = dut.u_seg_a2.u_clk1_gate.u_cell.CLK;
  assign gate_enable[20] = dut.u_seg_a2.u_clk1_gate.u_cell.GATE;
  assign gate_out[20]    = dut.u_seg_a2.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[21]    = dut.u_seg_a3.u_clk0_gate.u_cell.CLK;
  assign gate_enable[21] = dut.u_seg_a3.u_clk0_gate.u_cell.GATE;
  assign gate_out[21]    = dut.u_seg_a3.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[22]    = dut.u_seg_a3.u_clk1_gate.u_cell.CLK;
  assign gate_enable[22] = dut.u_seg_a3.u_clk1_gate.u_cell.GATE;
  assign gate_out[22]    = dut.u_seg_a3.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[23]    = dut.u_seg_b0.u_clk0_gate.u_cell.CLK;
  assign gate_enable[23] = dut.u_seg_b0.u_clk0_gate.u_cell.GATE;
  assign gate_out[23]    = dut.u_seg_b0.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[24]    = dut.u_seg_b0.u_clk1_gate.u_cell.CLK;
  assign gate_enable[24] = dut.u_seg_b0.u_clk1_gate.u_cell.GATE;
  assign gate_out[24]    = dut.u_seg_b0.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[25]    = dut.u_seg_b1.u_clk0_gate.u_cell.CLK;
  assign gate_enable[25] = dut.u_seg_b1.u_clk0_gate.u_cell.GATE;
  assign gate_out[25]    = dut.u_seg_b1.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[26]    = dut.u_seg_b1.u_clk1_gate.u_cell.CLK;
  assign gate_enable[26] = dut.u_seg_b1.u_clk1_gate.u_cell.GATE;
  assign gate_out[26]    = dut.u_seg_b1.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[27]    = dut.u_seg_b2.u_clk0_gate.u_cell.CLK;
  assign gate_enable[27] = dut.u_seg_b2.u_clk0_gate.u_cell.GATE;
  assign gate_out[27]    = dut.u_seg_b2.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[28]    = dut.u_seg_b2.u_clk1_gate.u_cell.CLK;
  assign gate_enable[28] = dut.u_seg_b2.u_clk1_gate.u_cell.GATE;
  assign gate_out[28]    = dut.u_seg_b2.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[29]    = dut.u_seg_b3.u_clk0_gate.u_cell.CLK;
  assign gate_enable[29] = dut.u_seg_b3.u_clk0_gate.u_cell.GATE;
  assign gate_out[29]    = dut.u_seg_b3.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[30]    = dut.u_seg_b3.u_clk1_gate.u_cell.CLK;
  assign gate_enable[30] = dut.u_seg_b3.u_clk1_gate.u_cell.GATE;
  assign gate_out[30]    = dut.u_seg_b3.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[31]    = dut.u_prof_0.u_clk0_gate.u_cell.CLK;
  assign gate_enable[31] = dut.u_prof_0.u_clk0_gate.u_cell.GATE;
  assign gate_out[31]    = dut.u_prof_0.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[32]    = dut.u_prof_0.u_clk1_gate.u_cell.CLK;
  assign gate_enable[32] = dut.u_prof_0.u_clk1_gate.u_cell.GATE;
  assign gate_out[32]    = dut.u_prof_0.u_clk1_gate.u_cell.GCLK;
  assign gate_clk[33]    = dut.u_prof_1.u_clk0_gate.u_cell.CLK;
  assign gate_enable[33] = dut.u_prof_1.u_clk0_gate.u_cell.GATE;
  assign gate_out[33]    = dut.u_prof_1.u_clk0_gate.u_cell.GCLK;
  assign gate_clk[34]    = dut.u_prof_1.u_clk1_gate.u_cell.CLK;
  assign gate_enable[34] = dut.u_prof_1.u_clk1_gate.u_cell.GATE;
  assign gate_out[34]    = dut.u_prof_1.u_clk1_gate.u_cell.GCLK;
`endif

  // ==========================================================================
  // Forced fault
  // ==========================================================================

  // +gate_fault ties the group B gated clock to its clock, a gate that never
  // closes. The output is forced rather than SCE, because SCE shares its net
  // with test_mode, and a simulator that collapses port nets would then
  // force every gate and both reset synchronizers.
  initial begin
    if ($test$plusargs("gate_fault")) begin
`ifdef EDRX_GATE_NETLIST
      force dut.\u_search.g_group[1].u_clk_gate.u_cell .GCLK = dut.\u_search.g_group[1].u_clk_gate.u_cell .CLK;
`else
      force dut.u_search.g_group[1].u_clk_gate.u_cell.GCLK = dut.u_search.g_group[1].u_clk_gate.u_cell.CLK;
`endif
      $display("note: %s forced open", GATE_NAME[GATE_B]);
    end
  end

  // +config_gate_fault does the same to the gate of the core's copy of the
  // configuration. The monitor leaves that gate alone then, so that the run
  // shows what the testbench's own checks see of it.
  bit config_gate_forced = 1'b0;

  initial begin
    if ($test$plusargs("config_gate_fault")) begin
      config_gate_forced = 1'b1;
`ifdef EDRX_GATE_NETLIST
      force dut.\u_cfg_sync.u_cfg_gate.u_cell .GCLK = dut.\u_cfg_sync.u_cfg_gate.u_cell .CLK;
`else
      force dut.u_cfg_sync.u_cfg_gate.u_cell.GCLK = dut.u_cfg_sync.u_cfg_gate.u_cell.CLK;
`endif
      $display("note: %s forced open, and not judged", GATE_NAME[GATE_CONFIG]);
    end
  end

  // ==========================================================================
  // Cycle check
  // ==========================================================================

  int unsigned gate_open   [NUM_GATES];
  int unsigned gate_closed [NUM_GATES];

  function automatic void judge_gate(int gate, logic held, bit rose);
    string seen;
    string enable;

    if (!results_armed || failed || test_mode !== 1'b0) return;
    if (config_gate_forced && gate == GATE_CONFIG) return;
    if ($isunknown(held)) begin
      fail($sformatf("clock gate %s: enable unknown in the low phase", GATE_NAME[gate]));
      return;
    end
    if (rose != held) begin
      seen   = rose ? "rose" : "stayed low";
      enable = held ? "high" : "low";
      fail($sformatf("clock gate %s: gated clock %s after the enable was %s in the low phase",
                     GATE_NAME[gate], seen, enable));
      return;
    end
    if (held) gate_open[gate] = gate_open[gate] + 1;
    else      gate_closed[gate] = gate_closed[gate] + 1;
  endfunction

  // The cell's latch follows the enable while its clock is low, so the value
  // held at the rising edge decides the whole high phase. The high phase is
  // judged at the falling edge that ends it.
  for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate
    logic held = 1'b0;
    bit   high = 1'b0;
    bit   rose = 1'b0;

    always @(gate_clk[g] or gate_enable[g]) begin
      if (gate_clk[g] === 1'b1) begin
        high = 1'b1;
      end else if (gate_clk[g] === 1'b0) begin
        if (high) judge_gate(g, held, rose);
        high = 1'b0;
        rose = 1'b0;
        held = gate_enable[g];
      end
    end

    always @(posedge gate_out[g]) begin
      rose = 1'b1;
    end
  end

  // ==========================================================================
  // Counts at the end of a run
  // ==========================================================================

  // Every run enables the receiver after a reset and reaches rx_sfd, so each
  // gate must be seen both open and closed in every run.
  function automatic void report_gates();
    string name;

    for (int gate = 0; gate < NUM_GATES; gate++) begin
      name = GATE_NAME[gate];
      while (name.len() < 40) name = {name, " "};
      $display("clock gate %s open %7d  closed %7d", name, gate_open[gate], gate_closed[gate]);
    end
    for (int gate = 0; gate < NUM_GATES && !failed; gate++) begin
      if (config_gate_forced && gate == GATE_CONFIG) continue;
      if (gate_closed[gate] == 0) begin
        fail($sformatf("clock gate %s was never seen closed", GATE_NAME[gate]));
      end else if (gate_open[gate] == 0) begin
        fail($sformatf("clock gate %s was never seen open", GATE_NAME[gate]));
      end
    end
  endfunction

// ============================================================================
// edrx_gate_check.svh : clock-gate monitor of the testbench
// ============================================================================

  // ==========================================================================
  // Gates and their pins
  // ==========================================================================

  localparam int NUM_GATES   = 49;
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
    "u_prof_1.u_clk1_gate",
    "u_frame.u_sfd.u_word_gate",
    "u_frame.u_sfd.u_sum_gate",
    "u_frame.u_sfd.u_acc_gate",
    "u_frame.u_sfd.u_dec_gate",
    "u_frame.u_sfd.u_avg_gate",
    "u_frame.u_sfd.u_stamp_gate",
    "u_frame.u_sfd.u_close_gate",
    "u_frame.u_sfd.u_path_word_gate",
    "u_frame.u_sfd.u_path_sum_gate",
    "u_frame.u_sfd.u_path_acc_gate",
    "u_search.u_detect.u_det_gate",
    "u_frame.u_stat_gate",
    "u_frame.u_chan_prof.u_pend_gate",
    "u_frame.u_chan_prof.u_swap_gate"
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
  assign gate_clk[35]    = dut.\u_frame.u_sfd.u_word_gate.u_cell .CLK;
  assign gate_enable[35] = dut.\u_frame.u_sfd.u_word_gate.u_cell .GATE;
  assign gate_out[35]    = dut.\u_frame.u_sfd.u_word_gate.u_cell .GCLK;
  assign gate_clk[36]    = dut.\u_frame.u_sfd.u_sum_gate.u_cell .CLK;
  assign gate_enable[36] = dut.\u_frame.u_sfd.u_sum_gate.u_cell .GATE;
  assign gate_out[36]    = dut.\u_frame.u_sfd.u_sum_gate.u_cell .GCLK;
  assign gate_clk[37]    = dut.\u_frame.u_sfd.u_acc_gate.u_cell .CLK;
  assign gate_enable[37] = dut.\u_frame.u_sfd.u_acc_gate.u_cell .GATE;
  assign gate_out[37]    = dut.\u_frame.u_sfd.u_acc_gate.u_cell .GCLK;
  assign gate_clk[38]    = dut.\u_frame.u_sfd.u_dec_gate.u_cell .CLK;
  assign gate_enable[38] = dut.\u_frame.u_sfd.u_dec_gate.u_cell .GATE;
  assign gate_out[38]    = dut.\u_frame.u_sfd.u_dec_gate.u_cell .GCLK;
  assign gate_clk[39]    = dut.\u_frame.u_sfd.u_avg_gate.u_cell .CLK;
  assign gate_enable[39] = dut.\u_frame.u_sfd.u_avg_gate.u_cell .GATE;
  assign gate_out[39]    = dut.\u_frame.u_sfd.u_avg_gate.u_cell .GCLK;
  assign gate_clk[40]    = dut.\u_frame.u_sfd.u_stamp_gate.u_cell .CLK;
  assign gate_enable[40] = dut.\u_frame.u_sfd.u_stamp_gate.u_cell .GATE;
  assign gate_out[40]    = dut.\u_frame.u_sfd.u_stamp_gate.u_cell .GCLK;
  assign gate_clk[41]    = dut.\u_frame.u_sfd.u_close_gate.u_cell .CLK;
  assign gate_enable[41] = dut.\u_frame.u_sfd.u_close_gate.u_cell .GATE;
  assign gate_out[41]    = dut.\u_frame.u_sfd.u_close_gate.u_cell .GCLK;
  assign gate_clk[42]    = dut.\u_frame.u_sfd.u_path_word_gate.u_cell .CLK;
  assign gate_enable[42] = dut.\u_frame.u_sfd.u_path_word_gate.u_cell .GATE;
  assign gate_out[42]    = dut.\u_frame.u_sfd.u_path_word_gate.u_cell .GCLK;
  assign gate_clk[43]    = dut.\u_frame.u_sfd.u_path_sum_gate.u_cell .CLK;
  assign gate_enable[43] = dut.\u_frame.u_sfd.u_path_sum_gate.u_cell .GATE;
  assign gate_out[43]    = dut.\u_frame.u_sfd.u_path_sum_gate.u_cell .GCLK;
  assign gate_clk[44]    = dut.\u_frame.u_sfd.u_path_acc_gate.u_cell .CLK;
  assign gate_enable[44] = dut.\u_frame.u_sfd.u_path_acc_gate.u_cell .GATE;
  assign gate_out[44]    = dut.\u_frame.u_sfd.u_path_acc_gate.u_cell .GCLK;
  assign gate_clk[45]    = dut.\u_search.u_detect.u_det_gate.u_cell .CLK;
  assign gate_enable[45] = dut.\u_search.u_detect.u_det_gate.u_cell .GATE;
  assign gate_out[45]    = dut.\u_search.u_detect.u_det_gate.u_cell .GCLK;
  assign gate_clk[46]    = dut.\u_frame.u_stat_gate.u_cell .CLK;
  assign gate_enable[46] = dut.\u_frame.u_stat_gate.u_cell .GATE;
  assign gate_out[46]    = dut.\u_frame.u_stat_gate.u_cell .GCLK;
  assign gate_clk[47]    = dut.\u_frame.u_chan_prof.u_pend_gate.u_cell .CLK;
  assign gate_enable[47] = dut.\u_frame.u_chan_prof.u_pend_gate.u_cell .GATE;
  assign gate_out[47]    = dut.\u_frame.u_chan_prof.u_pend_gate.u_cell .GCLK;
  assign gate_clk[48]    = dut.\u_frame.u_chan_prof.u_swap_gate.u_cell .CLK;
  assign gate_enable[48] = dut.\u_frame.u_chan_prof.u_swap_gate.u_cell .GATE;
  assign gate_out[48]    = dut.\u_frame.u_chan_prof.u_swap_gate.u_cell .GCLK;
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
  assign gate_clk[35]    = dut.u_frame.u_sfd.u_word_gate.u_cell.CLK;
  assign gate_enable[35] = dut.u_frame.u_sfd.u_word_gate.u_cell.GATE;
  assign gate_out[35]    = dut.u_frame.u_sfd.u_word_gate.u_cell.GCLK;
  assign gate_clk[36]    = dut.u_frame.u_sfd.u_sum_gate.u_cell.CLK;
  assign gate_enable[36] = dut.u_frame.u_sfd.u_sum_gate.u_cell.GATE;
  assign gate_out[36]    = dut.u_frame.u_sfd.u_sum_gate.u_cell.GCLK;
  assign gate_clk[37]    = dut.u_frame.u_sfd.u_acc_gate.u_cell.CLK;
  assign gate_enable[37] = dut.u_frame.u_sfd.u_acc_gate.u_cell.GATE;
  assign gate_out[37]    = dut.u_frame.u_sfd.u_acc_gate.u_cell.GCLK;
  assign gate_clk[38]    = dut.u_frame.u_sfd.u_dec_gate.u_cell.CLK;
  assign gate_enable[38] = dut.u_frame.u_sfd.u_dec_gate.u_cell.GATE;
  assign gate_out[38]    = dut.u_frame.u_sfd.u_dec_gate.u_cell.GCLK;
  assign gate_clk[39]    = dut.u_frame.u_sfd.u_avg_gate.u_cell.CLK;
  assign gate_enable[39] = dut.u_frame.u_sfd.u_avg_gate.u_cell.GATE;
  assign gate_out[39]    = dut.u_frame.u_sfd.u_avg_gate.u_cell.GCLK;
  assign gate_clk[40]    = dut.u_frame.u_sfd.u_stamp_gate.u_cell.CLK;
  assign gate_enable[40] = dut.u_frame.u_sfd.u_stamp_gate.u_cell.GATE;
  assign gate_out[40]    = dut.u_frame.u_sfd.u_stamp_gate.u_cell.GCLK;
  assign gate_clk[41]    = dut.u_frame.u_sfd.u_close_gate.u_cell.CLK;
  assign gate_enable[41] = dut.u_frame.u_sfd.u_close_gate.u_cell.GATE;
  assign gate_out[41]    = dut.u_frame.u_sfd.u_close_gate.u_cell.GCLK;
  assign gate_clk[42]    = dut.u_frame.u_sfd.u_path_word_gate.u_cell.CLK;
  assign gate_enable[42] = dut.u_frame.u_sfd.u_path_word_gate.u_cell.GATE;
  assign gate_out[42]    = dut.u_frame.u_sfd.u_path_word_gate.u_cell.GCLK;
  assign gate_clk[43]    = dut.u_frame.u_sfd.u_path_sum_gate.u_cell.CLK;
  assign gate_enable[43] = dut.u_frame.u_sfd.u_path_sum_gate.u_cell.GATE;
  assign gate_out[43]    = dut.u_frame.u_sfd.u_path_sum_gate.u_cell.GCLK;
  assign gate_clk[44]    = dut.u_frame.u_sfd.u_path_acc_gate.u_cell.CLK;
  assign gate_enable[44] = dut.u_frame.u_sfd.u_path_acc_gate.u_cell.GATE;
  assign gate_out[44]    = dut.u_frame.u_sfd.u_path_acc_gate.u_cell.GCLK;
  assign gate_clk[45]    = dut.u_search.u_detect.u_det_gate.u_cell.CLK;
  assign gate_enable[45] = dut.u_search.u_detect.u_det_gate.u_cell.GATE;
  assign gate_out[45]    = dut.u_search.u_detect.u_det_gate.u_cell.GCLK;
  assign gate_clk[46]    = dut.u_frame.u_stat_gate.u_cell.CLK;
  assign gate_enable[46] = dut.u_frame.u_stat_gate.u_cell.GATE;
  assign gate_out[46]    = dut.u_frame.u_stat_gate.u_cell.GCLK;
  assign gate_clk[47]    = dut.u_frame.u_chan_prof.u_pend_gate.u_cell.CLK;
  assign gate_enable[47] = dut.u_frame.u_chan_prof.u_pend_gate.u_cell.GATE;
  assign gate_out[47]    = dut.u_frame.u_chan_prof.u_pend_gate.u_cell.GCLK;
  assign gate_clk[48]    = dut.u_frame.u_chan_prof.u_swap_gate.u_cell.CLK;
  assign gate_enable[48] = dut.u_frame.u_chan_prof.u_swap_gate.u_cell.GATE;
  assign gate_out[48]    = dut.u_frame.u_chan_prof.u_swap_gate.u_cell.GCLK;
`endif

  // ==========================================================================
  // Clones and matched cells
  // ==========================================================================

  // A layout may copy a gate once for each tap region. Every copy but one is
  // named after its gate with the region appended (u_cell_r017), and a gate
  // cell held enabled for the ungated registers of a region is named
  // clk_match_r017. scripts/gate_clones.py lists both from the netlist.
`ifdef EDRX_GATE_NETLIST
  `include "edrx_gate_clones.svh"
`else
  localparam int NUM_CLONES    = 0;
  localparam int NUM_MATCHED   = 0;
  localparam int CLONE_SLOTS   = 1;
  localparam int MATCHED_SLOTS = 1;

  localparam int    GATE_CLONES  [NUM_GATES]     = '{default: 0};
  localparam int    CLONE_GATE   [CLONE_SLOTS]   = '{0};
  localparam string CLONE_REGION [CLONE_SLOTS]   = '{""};
  localparam string MATCHED_NAME [MATCHED_SLOTS] = '{""};

  logic [CLONE_SLOTS-1:0]   clone_clk    = '0;
  logic [CLONE_SLOTS-1:0]   clone_enable = '0;
  logic [CLONE_SLOTS-1:0]   clone_out    = '0;
  logic [MATCHED_SLOTS-1:0] matched_out  = '0;
`endif

  // Gates first, then their clones
  localparam int NUM_TAPS = NUM_GATES + NUM_CLONES;

  wire [NUM_GATES+CLONE_SLOTS-1:0] tap_clk    = {clone_clk, gate_clk};
  wire [NUM_GATES+CLONE_SLOTS-1:0] tap_enable = {clone_enable, gate_enable};
  wire [NUM_GATES+CLONE_SLOTS-1:0] tap_out    = {clone_out, gate_out};

  function automatic int tap_gate(int tap);
    return tap < NUM_GATES ? tap : CLONE_GATE[tap - NUM_GATES];
  endfunction

  function automatic string tap_name(int tap);
    if (tap < NUM_GATES) return GATE_NAME[tap];
    return $sformatf("%s copy %s", GATE_NAME[tap_gate(tap)], CLONE_REGION[tap - NUM_GATES]);
  endfunction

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

  int unsigned tap_open   [NUM_GATES+CLONE_SLOTS];
  int unsigned tap_closed [NUM_GATES+CLONE_SLOTS];

  function automatic void judge_tap(int tap, logic held, bit rose);
    string seen;
    string enable;

    if (!results_armed || failed || test_mode !== 1'b0) return;
    if (config_gate_forced && tap_gate(tap) == GATE_CONFIG) return;
    if ($isunknown(held)) begin
      fail($sformatf("clock gate %s: enable unknown in the low phase", tap_name(tap)));
      return;
    end
    if (rose != held) begin
      seen   = rose ? "rose" : "stayed low";
      enable = held ? "high" : "low";
      fail($sformatf("clock gate %s: gated clock %s after the enable was %s in the low phase",
                     tap_name(tap), seen, enable));
      return;
    end
    if (held) tap_open[tap] = tap_open[tap] + 1;
    else      tap_closed[tap] = tap_closed[tap] + 1;
  endfunction

  // The cell's latch follows the enable while its clock is low, so the value
  // held at the rising edge decides the whole high phase. The high phase is
  // judged at the falling edge that ends it.
  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_gate
    logic held = 1'b0;
    bit   high = 1'b0;
    bit   rose = 1'b0;

    always @(tap_clk[t] or tap_enable[t]) begin
      if (tap_clk[t] === 1'b1) begin
        high = 1'b1;
      end else if (tap_clk[t] === 1'b0) begin
        if (high) judge_tap(t, held, rose);
        high = 1'b0;
        rose = 1'b0;
        held = tap_enable[t];
      end
    end

    always @(posedge tap_out[t]) begin
      rose = 1'b1;
    end
  end

  // A matched cell stands in for a gate above ungated registers, so its
  // output must pulse in every cycle of the block's clock, whatever its own
  // clock pin is joined to.
  int unsigned matched_cycles [MATCHED_SLOTS];

  for (genvar m = 0; m < NUM_MATCHED; m++) begin : g_matched
    bit rose = 1'b0;

    always @(negedge clk) begin
      if (results_armed && !failed && test_mode === 1'b0) begin
        if (!rose) fail($sformatf("matched cell %s: no clock pulse in a cycle of clk", MATCHED_NAME[m]));
        else matched_cycles[m] = matched_cycles[m] + 1;
      end
      rose = 1'b0;
    end

    always @(posedge matched_out[m]) begin
      rose = 1'b1;
    end
  end

  // ==========================================================================
  // Counts at the end of a run
  // ==========================================================================

  // Every run enables the receiver after a reset and reaches rx_sfd, so each
  // gate and each copy must be seen both open and closed in every run.
  function automatic string padded(string name, int width);
    while (name.len() < width) name = {name, " "};
    return name;
  endfunction

  function automatic void report_gates();
    int unsigned open_count;
    int unsigned closed_count;

    for (int gate = 0; gate < NUM_GATES; gate++) begin
      open_count   = 0;
      closed_count = 0;
      for (int tap = 0; tap < NUM_TAPS; tap++) begin
        if (tap_gate(tap) == gate) begin
          open_count   = open_count + tap_open[tap];
          closed_count = closed_count + tap_closed[tap];
        end
      end
      $display("clock gate %s copies %2d  open %7d  closed %7d",
               padded(GATE_NAME[gate], 40), GATE_CLONES[gate] + 1, open_count, closed_count);
      for (int tap = NUM_GATES; tap < NUM_TAPS; tap++) begin
        if (tap_gate(tap) == gate) begin
          $display("  copy %s  open %7d  closed %7d",
                   padded(CLONE_REGION[tap - NUM_GATES], 54), tap_open[tap], tap_closed[tap]);
        end
      end
    end
    for (int m = 0; m < NUM_MATCHED; m++) begin
      $display("matched cell %s pulsed in %7d clk cycles", padded(MATCHED_NAME[m], 46), matched_cycles[m]);
    end

    for (int tap = 0; tap < NUM_TAPS && !failed; tap++) begin
      if (config_gate_forced && tap_gate(tap) == GATE_CONFIG) continue;
      if (tap_closed[tap] == 0) begin
        fail($sformatf("clock gate %s was never seen closed", tap_name(tap)));
      end else if (tap_open[tap] == 0) begin
        fail($sformatf("clock gate %s was never seen open", tap_name(tap)));
      end
    end
    for (int m = 0; m < NUM_MATCHED && !failed; m++) begin
      if (matched_cycles[m] == 0) fail($sformatf("matched cell %s was never seen", MATCHED_NAME[m]));
    end
  endfunction

name,figure,value
edprx,bench_bs_late_a0_first_cycles_wrong,569
edprx,bench_bs_late_a0_first_first_exact_frame,2
edprx,bench_bs_late_a0_first_lines_wrong,4
edprx,bench_bs_late_a0_first_restarts,1
edprx,bench_bs_late_a1_blank_cycles_wrong,0
edprx,bench_bs_late_a1_blank_first_exact_frame,1
edprx,bench_bs_late_a1_blank_lines_wrong,0
edprx,bench_bs_late_a1_blank_restarts,1
edprx,bench_bs_late_a2_middle_cycles_wrong,480
edprx,bench_bs_late_a2_middle_first_exact_frame,1
edprx,bench_bs_late_a2_middle_lines_wrong,3
edprx,bench_bs_late_a2_middle_restarts,1
edprx,bench_bs_late_a3_first_cycles_wrong,569
edprx,bench_bs_late_a3_first_first_exact_frame,2
edprx,bench_bs_late_a3_first_lines_wrong,4
edprx,bench_bs_late_a3_first_restarts,1
edprx,bench_bs_late_b0_middle_cycles_wrong,481
edprx,bench_bs_late_b0_middle_first_exact_frame,1
edprx,bench_bs_late_b0_middle_lines_wrong,3
edprx,bench_bs_late_b0_middle_restarts,1
edprx,bench_bs_late_b1_middle_cycles_wrong,479
edprx,bench_bs_late_b1_middle_first_exact_frame,1
edprx,bench_bs_late_b1_middle_lines_wrong,3
edprx,bench_bs_late_b1_middle_restarts,1
edprx,bench_bs_late_b2_first_cycles_wrong,653
edprx,bench_bs_late_b2_first_first_exact_frame,2
edprx,bench_bs_late_b2_first_lines_wrong,5
edprx,bench_bs_late_b2_first_restarts,1
edprx,bench_bs_late_b3_blank_cycles_wrong,0
edprx,bench_bs_late_b3_blank_first_exact_frame,1
edprx,bench_bs_late_b3_blank_lines_wrong,0
edprx,bench_bs_late_b3_blank_restarts,1
edprx,bench_bs_worst_cycles_wrong,653
edprx,bench_bs_worst_first_exact_frame,2
edprx,bench_bs_worst_restarts,1
edprx,bench_bs_zero_a0_first_cycles_wrong,171
edprx,bench_bs_zero_a0_first_first_exact_frame,2
edprx,bench_bs_zero_a0_first_lines_wrong,5
edprx,bench_bs_zero_a0_first_restarts,1
edprx,bench_bs_zero_a1_blank_cycles_wrong,0
edprx,bench_bs_zero_a1_blank_first_exact_frame,1
edprx,bench_bs_zero_a1_blank_lines_wrong,0
edprx,bench_bs_zero_a1_blank_restarts,1
edprx,bench_bs_zero_a2_middle_cycles_wrong,162
edprx,bench_bs_zero_a2_middle_first_exact_frame,1
edprx,bench_bs_zero_a2_middle_lines_wrong,4
edprx,bench_bs_zero_a2_middle_restarts,1
edprx,bench_bs_zero_a3_first_cycles_wrong,171
edprx,bench_bs_zero_a3_first_first_exact_frame,2
edprx,bench_bs_zero_a3_first_lines_wrong,4
edprx,bench_bs_zero_a3_first_restarts,1
edprx,bench_bs_zero_b0_middle_cycles_wrong,154
edprx,bench_bs_zero_b0_middle_first_exact_frame,1
edprx,bench_bs_zero_b0_middle_lines_wrong,3
edprx,bench_bs_zero_b0_middle_restarts,1
edprx,bench_bs_zero_b1_middle_cycles_wrong,164
edprx,bench_bs_zero_b1_middle_first_exact_frame,1
edprx,bench_bs_zero_b1_middle_lines_wrong,4
edprx,bench_bs_zero_b1_middle_restarts,1
edprx,bench_bs_zero_b2_first_cycles_wrong,173
edprx,bench_bs_zero_b2_first_first_exact_frame,2
edprx,bench_bs_zero_b2_first_lines_wrong,5
edprx,bench_bs_zero_b2_first_restarts,1
edprx,bench_bs_zero_b3_blank_cycles_wrong,0
edprx,bench_bs_zero_b3_blank_first_exact_frame,1
edprx,bench_bs_zero_b3_blank_lines_wrong,0
edprx,bench_bs_zero_b3_blank_restarts,1
edprx,bench_cycles,7949
edprx,bench_frame_period_bound_cycles,132
edprx,bench_frame_period_min_cycles,3519.8
edprx,bench_overflows_a,262
edprx,bench_pixel_rate_mps,947.9
edprx,cell_area_um2,2.48265e+06
edprx,core_area_um2,5.51277e+06
edprx,die_area_um2,5.61427e+06
edprx,excepted_endpoints,7292
edprx,exceptions,12
edprx,hold_slack_ns,0.076642
edprx,max_delays_ns,6
edprx,period_ns,6.25
edprx,power_mw,200.619
edprx,setup_slack_ns,0.085764
edprx,synth_cells,80346
edprx,timed_endpoints,112608
edprx,wire_length_um,8.58882e+06

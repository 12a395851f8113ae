Clock gating estimate
=====================

This record is generated. It was written by

::

   make gating-estimate

from the release 1.0 sign-off's power per instance and final netlist, and from the enable
duties that the bind monitor tests/power/duty_1_0.sv counted on the 1.0 RTL in the locked
bench's ``+test=workload`` run, from the end of reset to the end of the run.

Method
------

A flop whose output never toggles is clocked in every cycle and does nothing else, so its
internal power is the clocking figure: sg13g2_sdfrbpq_1 0.006 mW (1880 flops), sg13g2_sdfrbpq_2 0.006 mW (118 flops). The rest of a flop's internal power is
set against its output switching, at the median ratio of 0.62, and only the
clocking part is saved when the flop is gated.

The ungated part of the core_clk tree has 2375 cells drawing 27.513 mW into 7924 sinks (7882 flops and 42 gates), which is 0.003 mW a sink. A gated flop saves that
share whenever its gate is closed, because the subtree below a gate stops with it.
As a check, the subtrees below the 1.0 gates draw 1.256 mW, where this share
at their measured duties gives 2.509 mW, because the upper levels of the
tree stay clocked. The tree share of a gated flop is therefore scaled by 0.50,
to 0.002 mW. Flops on ring_clk get no share.
A gate is taken at the median power of the 34 gates that clock flops in 1.0,
0.002 mW, plus one sink share for its own clock pin. The enable mux of a flop is
taken as the cells of its data input, up to two deep, that feed nothing else and take the
flop's own output (directly or through one buffer). 5837 flops have such a mux,
which synthesis drops once the flop is gated.

Estimated saving = (1 - duty) x (flop clocking + tree share) + dropped muxes - gate - one share.
A group that loads in every cycle and is only read under a qualifier is estimated with the
qualifier's duty and no dropped muxes. The repair cells that the gated groups no longer
need are not included, because no figure for them was given.

Groups
------

Groups of 8 or more flops with a duty of 0.9 or less, by estimated saving (mW).

=================================  ========================================================================================================================================  =========  =====================================================================================================  =====  =====  =====  ========  =====  =====  ======  =====
Scope                              Registers                                                                                                                                 Kind       Enable                                                                                                 Flops  Duty   Power  Clocking  Tree   Muxes  Saving  Sum
=================================  ========================================================================================================================================  =========  =====================================================================================================  =====  =====  =====  ========  =====  =====  ======  =====
u_splice.u_output                  skid_data                                                                                                                                 qualifier  in_valid & ~skid_valid & ~out_open                                                                     290    0.000  1.793  1.712     0.504  0.000  2.211   2.21
u_splice.u_queue                   store_entry[288:575] store_cut[1]                                                                                                         load       (pairs_in && write_pointer == 2'd1) || (mark_store && write_pointer == 2'd2)                           289    0.000  1.659  1.659     0.502  0.000  2.156   4.37
u_splice.u_queue                   store_entry[576:863] store_cut[2]                                                                                                         load       (pairs_in && write_pointer == 2'd2) || (mark_store && write_pointer == 2'd3)                           289    0.000  1.645  1.645     0.502  0.001  2.143   6.51
u_splice.u_queue                   store_entry[864:1151] store_cut[3]                                                                                                        load       (pairs_in && write_pointer == 2'd3) || (mark_store && write_pointer == 2'd0)                           289    0.000  1.645  1.645     0.502  0.000  2.142   8.65
u_splice.u_output                  out_data                                                                                                                                  load       out_open & (skid_valid | in_valid)                                                                     290    0.426  1.866  1.598     0.504  0.088  1.288   9.94
u_splice.u_pack                    group crc_state resume_slot packet_orphan packet_long packet_bad packet_index                                                             load       proceed                                                                                                288    0.511  1.904  1.638     0.501  0.098  1.138   11.08
u_splice.u_queue                   store_entry[0:287] store_cut[0]                                                                                                           load       (pairs_in && write_pointer == 2'd0) || (mark_store && write_pointer == 2'd1)                           289    0.511  1.720  1.592     0.502  0.052  1.070   12.15
u_splice.u_queue                   head_entry                                                                                                                                load       from_store || to_head                                                                                  288    0.511  1.949  1.512     0.501  0.085  1.064   13.21
u_lane1.u_front_end                buffer_row[8:15] buffer_data[128:255]                                                                                                     load       push && push_slot                                                                                      136    0.028  0.686  0.680     0.236  0.004  0.889   14.10
u_lane0.u_front_end                buffer_row[8:15] buffer_data[128:255]                                                                                                     load       push && push_slot                                                                                      136    0.028  0.666  0.659     0.236  0.004  0.870   14.97
u_lane1.u_buffer.g_bank[3].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.153  0.644  0.616     0.223  0.022  0.727   15.70
u_lane1.u_buffer.g_bank[2].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.153  0.643  0.615     0.223  0.021  0.725   16.42
u_lane0.u_buffer.g_bank[2].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.153  0.649  0.617     0.223  0.019  0.725   17.15
u_lane0.u_buffer.g_bank[1].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.154  0.635  0.606     0.223  0.026  0.722   17.87
u_lane1.u_buffer.g_bank[1].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.154  0.636  0.610     0.223  0.021  0.720   18.59
u_lane0.u_buffer.g_bank[0].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.154  0.645  0.615     0.223  0.016  0.719   19.31
u_lane1.u_buffer.g_bank[0].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.154  0.628  0.604     0.223  0.022  0.716   20.02
u_lane0.u_buffer.g_bank[3].u_bank  din_q                                                                                                                                     load       wen                                                                                                    128    0.153  0.631  0.607     0.223  0.017  0.715   20.74
u_status_sync                      hold                                                                                                                                      load       request_seen && !acknowledge                                                                           102    0.026  0.546  0.546     0.177  0.000  0.699   21.44
u_lane1.u_front_end                pn_state syn                                                                                                                              load       row_valid                                                                                              186    0.613  1.378  1.179     0.323  0.085  0.661   22.10
u_lane0.u_front_end                pn_state syn                                                                                                                              load       row_valid                                                                                              186    0.613  1.383  1.180     0.323  0.081  0.657   22.76
u_lane0.u_front_end                row row_index row_first row_last row_broken                                                                                               load       row_done                                                                                               138    0.613  0.984  0.870     0.240  0.069  0.493   23.25
u_lane1.u_front_end                row row_index row_first row_last row_broken                                                                                               load       row_done                                                                                               138    0.613  1.016  0.860     0.240  0.068  0.488   23.74
(top)                              blk_data_q[132:263] blk_bad_q[2:3]                                                                                                        qualifier  blk_valid[1] != '0                                                                                     134    0.511  0.859  0.759     0.233  0.000  0.479   24.22
(top)                              blk_data_q[0:131] blk_bad_q[0:1]                                                                                                          qualifier  blk_valid[0] != '0                                                                                     134    0.511  0.857  0.750     0.233  0.000  0.475   24.69
u_lane0.u_buffer                   rd_data                                                                                                                                   qualifier  read_q[2]                                                                                              128    0.532  0.884  0.786     0.223  0.000  0.466   25.16
u_lane1.u_buffer                   rd_data                                                                                                                                   qualifier  read_q[2]                                                                                              128    0.532  0.909  0.765     0.223  0.000  0.456   25.61
u_event_counters                   increment_q                                                                                                                               load       increment != '0 || increment_q != '0                                                                   30     0.019  0.166  0.166     0.052  0.000  0.209   25.82
u_lane0.u_locator                  g_codeword[0].u_searcher.found g_codeword[0].u_searcher.found_base g_codeword[0].u_searcher.found_index g_codeword[0].u_searcher.pattern  load       syn_valid || (busy && !found[0] && g_codeword[0].u_searcher.hit != '0)                                 29     0.018  0.145  0.145     0.050  0.000  0.186   26.01
u_lane1.u_locator                  g_codeword[1].u_searcher.found g_codeword[1].u_searcher.found_base g_codeword[1].u_searcher.found_index g_codeword[1].u_searcher.pattern  load       syn_valid || (busy && !found[1] && g_codeword[1].u_searcher.hit != '0)                                 29     0.018  0.145  0.144     0.050  0.000  0.186   26.20
u_lane1.u_locator                  g_codeword[2].u_searcher.found g_codeword[2].u_searcher.found_base g_codeword[2].u_searcher.found_index g_codeword[2].u_searcher.pattern  load       syn_valid || (busy && !found[2] && g_codeword[2].u_searcher.hit != '0)                                 29     0.018  0.145  0.144     0.050  0.000  0.186   26.38
u_lane0.u_locator                  g_codeword[3].u_searcher.found g_codeword[3].u_searcher.found_base g_codeword[3].u_searcher.found_index g_codeword[3].u_searcher.pattern  load       syn_valid || (busy && !found[3] && g_codeword[3].u_searcher.hit != '0)                                 29     0.018  0.144  0.143     0.050  0.000  0.185   26.57
u_lane0.u_locator                  g_codeword[2].u_searcher.found g_codeword[2].u_searcher.found_base g_codeword[2].u_searcher.found_index g_codeword[2].u_searcher.pattern  load       syn_valid || (busy && !found[2] && g_codeword[2].u_searcher.hit != '0)                                 29     0.018  0.143  0.142     0.050  0.000  0.184   26.75
u_lane0.u_locator                  g_codeword[1].u_searcher.found g_codeword[1].u_searcher.found_base g_codeword[1].u_searcher.found_index g_codeword[1].u_searcher.pattern  load       syn_valid || (busy && !found[1] && g_codeword[1].u_searcher.hit != '0)                                 29     0.018  0.141  0.140     0.050  0.001  0.183   26.93
u_lane1.u_locator                  g_codeword[3].u_searcher.found g_codeword[3].u_searcher.found_base g_codeword[3].u_searcher.found_index g_codeword[3].u_searcher.pattern  load       syn_valid || (busy && !found[3] && g_codeword[3].u_searcher.hit != '0)                                 29     0.018  0.142  0.141     0.050  0.000  0.183   27.12
u_lane1.u_locator                  g_codeword[0].u_searcher.found g_codeword[0].u_searcher.found_base g_codeword[0].u_searcher.found_index g_codeword[0].u_searcher.pattern  load       syn_valid || (busy && !found[0] && g_codeword[0].u_searcher.hit != '0)                                 29     0.018  0.140  0.139     0.050  0.000  0.181   27.30
u_mbist                            state wait_count bank background element address second                                                                                   load       start || busy                                                                                          20     0.000  0.112  0.112     0.035  0.000  0.141   27.44
u_lane0.u_front_end                desc_start_row desc_time desc_dropped desc_locked                                                                                         load       superframe_end                                                                                         22     0.009  0.103  0.103     0.038  0.000  0.134   27.57
u_mbist                            busy done fail fail_map                                                                                                                   load       start || (state == 2'd3 && wait_count == 4'd9)                                                         19     0.000  0.105  0.105     0.033  0.000  0.133   27.70
u_lane1.u_front_end                desc_start_row desc_time desc_dropped desc_locked                                                                                         load       superframe_end                                                                                         22     0.009  0.099  0.099     0.038  0.000  0.130   27.83
u_aligner                          wait_time[12:23] wait_slot[7:13]                                                                                                          load       new_wait[1]                                                                                            19     0.000  0.102  0.102     0.033  0.000  0.129   27.96
u_aligner                          wait_time[0:11] wait_slot[0:6]                                                                                                            load       new_wait[0]                                                                                            19     0.000  0.099  0.099     0.033  0.000  0.127   28.09
u_mbist                            bist_enable bist_men bist_compare bist_clear bist_bank bist_wen bist_ren bist_background bist_addr                                        qualifier  start || busy                                                                                          16     0.000  0.089  0.089     0.028  0.000  0.111   28.20
u_mbist                            fail_in                                                                                                                                   qualifier  busy                                                                                                   16     0.000  0.089  0.089     0.028  0.000  0.111   28.31
u_lane0.u_buffer                   bist_bank_q bist_wen_q bist_ren_q bist_addr_q bist_background_q                                                                           qualifier  bist_enable || bist_enable_q || bist_enable_q2 || bist_enable_q3                                       12     0.000  0.077  0.077     0.021  0.000  0.093   28.41
u_lane0.u_readout                  rd_row tag_ahead tag_entry                                                                                                                qualifier  issue_any || tag_valid[3:0] != '0                                                                      28     0.566  0.183  0.167     0.049  0.000  0.088   28.49
u_lane1.u_readout                  rd_row tag_ahead tag_entry                                                                                                                qualifier  issue_any || tag_valid[3:0] != '0                                                                      28     0.566  0.191  0.159     0.049  0.000  0.085   28.58
u_lane1.u_buffer                   bist_bank_q bist_wen_q bist_ren_q bist_addr_q bist_background_q                                                                           qualifier  bist_enable || bist_enable_q || bist_enable_q2 || bist_enable_q3                                       12     0.000  0.067  0.067     0.021  0.000  0.082   28.66
u_lane1.u_locator                  g_codeword[3].u_searcher.state g_codeword[3].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.464  0.379     0.092  0.033  0.078   28.74
u_lane1.u_locator                  g_codeword[2].u_searcher.state g_codeword[2].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.471  0.366     0.092  0.034  0.078   28.82
u_lane1.u_locator                  g_codeword[1].u_searcher.state g_codeword[1].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.481  0.378     0.092  0.032  0.077   28.89
u_lane1.u_locator                  g_codeword[0].u_searcher.state g_codeword[0].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.467  0.370     0.092  0.033  0.077   28.97
u_lane0.u_buffer.g_bank[2].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.062  0.062     0.017  0.000  0.074   29.04
u_lane0.u_locator                  g_codeword[1].u_searcher.state g_codeword[1].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.473  0.366     0.092  0.030  0.073   29.12
u_aligner                          current_time[12:23] current_bad[1]                                                                                                        load       start[1]                                                                                               13     0.008  0.057  0.056     0.023  0.000  0.073   29.19
u_aligner                          current_time[0:11] current_bad[0]                                                                                                         load       start[0]                                                                                               13     0.008  0.057  0.056     0.023  0.000  0.073   29.26
u_lane0.u_locator                  g_codeword[0].u_searcher.state g_codeword[0].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.472  0.369     0.092  0.029  0.073   29.34
u_lane0.u_buffer.g_bank[3].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.059  0.059     0.017  0.000  0.071   29.41
u_lane0.u_locator                  g_codeword[2].u_searcher.state g_codeword[2].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.476  0.371     0.092  0.026  0.070   29.48
u_lane0.u_buffer.g_bank[1].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.058  0.058     0.017  0.000  0.070   29.55
u_lane1.u_buffer.g_bank[1].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.058  0.058     0.017  0.000  0.070   29.62
u_lane0.u_locator                  g_codeword[3].u_searcher.state g_codeword[3].u_searcher.tail                                                                              load       syn_valid || busy                                                                                      53     0.893  0.466  0.363     0.092  0.027  0.070   29.69
u_lane1.u_buffer.g_bank[2].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.058  0.058     0.017  0.000  0.070   29.76
u_lane1.u_buffer.g_bank[3].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.058  0.058     0.017  0.000  0.070   29.83
u_lane1.u_buffer.g_bank[0].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.058  0.058     0.017  0.000  0.070   29.90
u_lane0.u_buffer.g_bank[0].u_bank  bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q                                                                                  qualifier  bist_en || bist_en_q                                                                                   10     0.000  0.056  0.056     0.017  0.000  0.068   29.96
u_status_sync                      ring_status                                                                                                                               load       request && acknowledge_seen                                                                            102    0.167  0.086  0.086     0.000  0.000  0.066   30.03
u_lane1.u_front_end                committed                                                                                                                                 load       superframe_end && locked && row_fits                                                                   9      0.008  0.046  0.046     0.016  0.000  0.055   30.09
u_event_counters                   count[72:79]                                                                                                                              load       increment_q[9] != '0                                                                                   8      0.000  0.045  0.045     0.014  0.000  0.054   30.14
u_lane1.u_queue                    drops_before[8:15]                                                                                                                        load       (arrival_kept && write_pointer == 2'd1) || (pop && stored && head_drop_count && read_pointer == 2'd1)  8      0.002  0.045  0.045     0.014  0.000  0.053   30.19
u_lane0.u_queue                    drops_before[16:23]                                                                                                                       load       (arrival_kept && write_pointer == 2'd2) || (pop && stored && head_drop_count && read_pointer == 2'd2)  8      0.002  0.045  0.045     0.014  0.000  0.053   30.25
u_lane1.u_queue                    drops_before[16:23]                                                                                                                       load       (arrival_kept && write_pointer == 2'd2) || (pop && stored && head_drop_count && read_pointer == 2'd2)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.30
u_lane0.u_queue                    drops_before[24:31]                                                                                                                       load       (arrival_kept && write_pointer == 2'd3) || (pop && stored && head_drop_count && read_pointer == 2'd3)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.35
u_event_counters                   count[32:39]                                                                                                                              load       increment_q[4] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.40
u_event_counters                   count[24:31]                                                                                                                              load       increment_q[3] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.46
u_lane1.u_queue                    drops_before[0:7]                                                                                                                         load       (arrival_kept && write_pointer == 2'd0) || (pop && stored && head_drop_count && read_pointer == 2'd0)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.51
u_event_counters                   count[48:55]                                                                                                                              load       increment_q[6] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.56
u_event_counters                   count[56:63]                                                                                                                              load       increment_q[7] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.61
u_event_counters                   count[40:47]                                                                                                                              load       increment_q[5] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.67
u_event_counters                   count[16:23]                                                                                                                              load       increment_q[2] != '0                                                                                   8      0.000  0.044  0.044     0.014  0.000  0.053   30.72
u_lane0.u_queue                    drops_before[0:7]                                                                                                                         load       (arrival_kept && write_pointer == 2'd0) || (pop && stored && head_drop_count && read_pointer == 2'd0)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.77
u_lane1.u_queue                    drops_before[24:31]                                                                                                                       load       (arrival_kept && write_pointer == 2'd3) || (pop && stored && head_drop_count && read_pointer == 2'd3)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.82
u_lane0.u_queue                    drops_before[8:15]                                                                                                                        load       (arrival_kept && write_pointer == 2'd1) || (pop && stored && head_drop_count && read_pointer == 2'd1)  8      0.002  0.044  0.044     0.014  0.000  0.053   30.88
u_lane1.u_queue                    tail_drops                                                                                                                                load       arrival || pop_tail                                                                                    8      0.008  0.044  0.044     0.014  0.000  0.052   30.93
u_lane0.u_queue                    tail_drops                                                                                                                                load       arrival || pop_tail                                                                                    8      0.008  0.044  0.044     0.014  0.000  0.052   30.98
u_lane0.u_front_end                committed                                                                                                                                 load       superframe_end && locked && row_fits                                                                   9      0.008  0.041  0.041     0.016  0.000  0.051   31.03
u_aligner                          result_seen[0] result_slot[0:6]                                                                                                           load       done[0]                                                                                                8      0.008  0.041  0.041     0.014  0.000  0.049   31.08
u_aligner                          result_seen[1] result_slot[7:13]                                                                                                          load       done[1]                                                                                                8      0.008  0.041  0.041     0.014  0.000  0.049   31.13
u_event_counters                   count[64:71]                                                                                                                              load       increment_q[8] != '0                                                                                   8      0.002  0.040  0.040     0.014  0.000  0.048   31.18
u_event_counters                   count[8:15]                                                                                                                               load       increment_q[1] != '0                                                                                   8      0.008  0.037  0.037     0.014  0.000  0.045   31.22
u_event_counters                   count[0:7]                                                                                                                                load       increment_q[0] != '0                                                                                   8      0.008  0.037  0.037     0.014  0.000  0.045   31.27
u_lane1.u_buffer.g_bank[1].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.285  0.049  0.047     0.014  0.000  0.038   31.31
u_lane1.u_buffer.g_bank[3].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.284  0.048  0.044     0.014  0.000  0.036   31.34
u_lane1.u_buffer.g_bank[2].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.288  0.049  0.044     0.014  0.000  0.036   31.38
u_lane0.u_buffer.g_bank[3].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.284  0.047  0.044     0.014  0.000  0.036   31.41
u_lane0.u_buffer.g_bank[1].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.285  0.048  0.043     0.014  0.000  0.036   31.45
u_lane0.u_buffer.g_bank[0].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.289  0.047  0.044     0.014  0.000  0.035   31.49
u_lane0.u_buffer.g_bank[2].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.288  0.046  0.043     0.014  0.000  0.035   31.52
u_lane1.u_buffer.g_bank[0].u_bank  addr_q wen_q ren_q                                                                                                                        qualifier  men                                                                                                    8      0.289  0.050  0.040     0.014  0.000  0.033   31.55
u_lane1.u_readout                  rd_free_row                                                                                                                               load       row_load || skip_release                                                                               9      0.531  0.051  0.046     0.016  0.000  0.023   31.58
u_lane0.u_readout                  rd_free_row                                                                                                                               load       row_load || skip_release                                                                               9      0.531  0.048  0.043     0.016  0.000  0.022   31.60
u_lane1.u_locator                  window window_base first_window next_to_last_window last_window                                                                           load       syn_valid || busy                                                                                      21     0.893  0.147  0.128     0.037  0.009  0.021   31.62
u_lane0.u_locator                  window window_base first_window next_to_last_window last_window                                                                           load       syn_valid || busy                                                                                      21     0.893  0.141  0.123     0.037  0.008  0.020   31.64
u_ring_node                        address                                                                                                                                   load       stage1_valid && stage1_position == 2'd2                                                                8      0.005  0.009  0.009     0.000  0.000  0.003   31.64
u_ring_node                        out_data                                                                                                                                  load       stage2_valid                                                                                           8      0.020  0.008  0.008     0.000  0.000  0.002   31.64
u_ring_node                        stage2_data                                                                                                                               qualifier  stage1_valid                                                                                           8      0.020  0.011  0.008     0.000  0.000  0.002   31.65
u_ring_node                        stage1_data                                                                                                                               qualifier  in_valid                                                                                               8      0.020  0.013  0.008     0.000  0.000  0.002   31.65
=================================  ========================================================================================================================================  =========  =====================================================================================================  =====  =====  =====  ========  =====  =====  ======  =====

The total is 31.65 mW against the 21 mW needed, a margin of +10.65 mW.

Groups left ungated
-------------------

A group whose enable is high in more than 0.9 of the cycles stays ungated.

===================  ================================================================================  ============================================  =====  =====  ======
Scope                Registers                                                                         Enable                                        Flops  Duty   Saving
===================  ================================================================================  ============================================  =====  =====  ======
u_splice.u_emit      held_group held_rotated held_a_last held_b_valid held_keep held_error held_check  beat_ready                                    513    0.999  0.202
u_lane0.u_front_end  word                                                                              lane_valid && enable                          80     0.981  0.008
u_lane1.u_front_end  word                                                                              lane_valid && enable                          80     0.981  0.008
u_lane0.u_front_end  hold                                                                              word_valid                                    128    0.981  0.080
u_lane1.u_front_end  hold                                                                              word_valid                                    128    0.981  0.083
u_lane0.u_readout    issue_address                                                                     (!busy && !sf_start) || issue_main            8      0.943  -0.002
u_lane1.u_readout    issue_address                                                                     (!busy && !sf_start) || issue_main            8      0.943  -0.001
u_lane0.u_front_end  buffer_row[0:7] buffer_data[0:127]                                                (pop && !take_newer) || (push && !push_slot)  136    0.935  0.186
u_lane1.u_front_end  buffer_row[0:7] buffer_data[0:127]                                                (pop && !take_newer) || (push && !push_slot)  136    0.935  0.181
===================  ================================================================================  ============================================  =====  =====  ======

Groups gated in 1.0
-------------------

=================================  =========================================================  =====================================  =====  =====  =====
Scope                              Registers                                                  Enable                                 Flops  Duty   Power
=================================  =========================================================  =====================================  =====  =====  =====
u_lane0.u_buffer.g_bank[0].u_bank  dout                                                       read_q                                 128    0.135  0.244
u_lane0.u_buffer.g_bank[1].u_bank  dout                                                       read_q                                 128    0.131  0.168
u_lane0.u_buffer.g_bank[2].u_bank  dout                                                       read_q                                 128    0.135  0.184
u_lane0.u_buffer.g_bank[3].u_bank  dout                                                       read_q                                 128    0.131  0.224
u_lane0.u_queue                    pending_start pending_time pending_dropped pending_locked  desc_valid                             22     0.009  0.002
u_lane0.u_queue                    g_entry[0].stored_entry                                    arrival_kept && write_pointer == 2'd0  117    0.002  0.012
u_lane0.u_queue                    g_entry[1].stored_entry                                    arrival_kept && write_pointer == 2'd1  117    0.002  0.008
u_lane0.u_queue                    g_entry[2].stored_entry                                    arrival_kept && write_pointer == 2'd2  117    0.002  0.010
u_lane0.u_queue                    g_entry[3].stored_entry                                    arrival_kept && write_pointer == 2'd3  117    0.002  0.013
u_lane0.u_readout                  superframe_bad fix burst_row burst_shift burst_pattern     !busy                                  97     0.452  0.208
u_lane0.u_readout                  g_entry[0].data                                            entry_store[0]                         128    0.008  0.191
u_lane0.u_readout                  g_entry[1].data                                            entry_store[1]                         128    0.008  0.190
u_lane0.u_readout                  g_entry[2].data                                            entry_store[2]                         128    0.008  0.190
u_lane0.u_readout                  g_entry[3].data                                            entry_store[3]                         128    0.008  0.194
u_lane0.u_readout                  g_entry[4].data                                            entry_store[4]                         128    0.000  0.185
u_lane0.u_readout                  window_low window_high window_pair window_last             row_load                               263    0.531  1.341
u_lane0.u_readout                  blk_data blk_bad scrambler_state out_pair out_last         out_load                               199    0.523  0.906
u_lane1.u_buffer.g_bank[0].u_bank  dout                                                       read_q                                 128    0.135  0.249
u_lane1.u_buffer.g_bank[1].u_bank  dout                                                       read_q                                 128    0.131  0.166
u_lane1.u_buffer.g_bank[2].u_bank  dout                                                       read_q                                 128    0.135  0.192
u_lane1.u_buffer.g_bank[3].u_bank  dout                                                       read_q                                 128    0.131  0.225
u_lane1.u_queue                    pending_start pending_time pending_dropped pending_locked  desc_valid                             22     0.009  0.002
u_lane1.u_queue                    g_entry[0].stored_entry                                    arrival_kept && write_pointer == 2'd0  117    0.002  0.007
u_lane1.u_queue                    g_entry[1].stored_entry                                    arrival_kept && write_pointer == 2'd1  117    0.002  0.008
u_lane1.u_queue                    g_entry[2].stored_entry                                    arrival_kept && write_pointer == 2'd2  117    0.002  0.007
u_lane1.u_queue                    g_entry[3].stored_entry                                    arrival_kept && write_pointer == 2'd3  117    0.002  0.007
u_lane1.u_readout                  superframe_bad fix burst_row burst_shift burst_pattern     !busy                                  97     0.452  0.205
u_lane1.u_readout                  g_entry[0].data                                            entry_store[0]                         128    0.008  0.189
u_lane1.u_readout                  g_entry[1].data                                            entry_store[1]                         128    0.008  0.190
u_lane1.u_readout                  g_entry[2].data                                            entry_store[2]                         128    0.008  0.187
u_lane1.u_readout                  g_entry[3].data                                            entry_store[3]                         128    0.008  0.191
u_lane1.u_readout                  g_entry[4].data                                            entry_store[4]                         128    0.000  0.185
u_lane1.u_readout                  window_low window_high window_pair window_last             row_load                               263    0.531  1.345
u_lane1.u_readout                  blk_data blk_bad scrambler_state out_pair out_last         out_load                               199    0.523  0.906
=================================  =========================================================  =====================================  =====  =====  =====

Totals by unit
--------------

=================  ===========  ===========  ======
Unit               Flops gated  Their power  Saving
=================  ===========  ===========  ======
u_splice.u_queue   1444         8.617        8.574
u_buffer           1448         7.901        7.712
u_front_end        982          6.402        4.429
u_splice.u_output  580          3.658        3.499
u_locator          698          5.202        2.110
u_splice.u_pack    288          1.904        1.138
top                268          1.716        0.954
u_status_sync      204          0.632        0.765
u_event_counters   110          0.592        0.716
u_queue            80           0.444        0.526
u_aligner          80           0.396        0.500
u_mbist            71           0.394        0.496
u_readout          74           0.472        0.218
u_ring_node        32           0.041        0.010
all                6359         38.371       31.649
=================  ===========  ===========  ======

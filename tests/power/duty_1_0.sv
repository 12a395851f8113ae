// enable duty of the release 1.0 register groups, bound into the 1.0 modules

`default_nettype none

module duty_counter #(
  parameter string REGISTERS = "",
  parameter string KIND = "load",
  parameter string ENABLE = ""
) (
  input logic clk,
  input logic rst_n,
  input logic load
);

  longint cycles = 0;
  longint loads = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (load === 1'b1)
        loads++;
    end
  end

  final
    $display("DUTY %m %s %0d %0d {%s} {%s}", KIND, cycles, loads, REGISTERS, ENABLE);

endmodule

`define DUTY(target, name, kind, registers, enable) \
  bind target duty_counter #(.REGISTERS(registers), .KIND(kind), .ENABLE(`"enable`")) \
    name (.clk(clk), .rst_n(rst_n), .load(enable));

`define RING_DUTY(target, name, kind, registers, enable) \
  bind target duty_counter #(.REGISTERS(registers), .KIND(kind), .ENABLE(`"enable`")) \
    name (.clk(ring_clk), .rst_n(ring_rst_n), .load(enable));

// front end
`DUTY(lane_front_end, u_duty_word, "qualifier", "word", lane_valid && enable)
`DUTY(lane_front_end, u_duty_hold, "load", "hold", word_valid)
`DUTY(lane_front_end, u_duty_row, "load", "row row_index row_first row_last row_broken", row_done)
`DUTY(lane_front_end, u_duty_syndrome, "load", "pn_state syn", row_valid)
`DUTY(lane_front_end, u_duty_committed, "load", "committed", superframe_end && locked && row_fits)
`DUTY(lane_front_end, u_duty_descriptor, "load", "desc_start_row desc_time desc_dropped desc_locked", superframe_end)
`DUTY(lane_front_end, u_duty_buffer0, "load", "buffer_row[0:7] buffer_data[0:127]", (pop && !take_newer) || (push && !push_slot))
`DUTY(lane_front_end, u_duty_buffer1, "load", "buffer_row[8:15] buffer_data[128:255]", push && push_slot)

// locator
`DUTY(burst_locator, u_duty_window, "load", "window window_base first_window next_to_last_window last_window", syn_valid || busy)
`DUTY(burst_locator, u_duty_state0, "load", "g_codeword[0].u_searcher.state g_codeword[0].u_searcher.tail", syn_valid || busy)
`DUTY(burst_locator, u_duty_state1, "load", "g_codeword[1].u_searcher.state g_codeword[1].u_searcher.tail", syn_valid || busy)
`DUTY(burst_locator, u_duty_state2, "load", "g_codeword[2].u_searcher.state g_codeword[2].u_searcher.tail", syn_valid || busy)
`DUTY(burst_locator, u_duty_state3, "load", "g_codeword[3].u_searcher.state g_codeword[3].u_searcher.tail", syn_valid || busy)
`DUTY(burst_locator, u_duty_found0, "load", "g_codeword[0].u_searcher.found g_codeword[0].u_searcher.found_base g_codeword[0].u_searcher.found_index g_codeword[0].u_searcher.pattern", syn_valid || (busy && !found[0] && g_codeword[0].u_searcher.hit != '0))
`DUTY(burst_locator, u_duty_found1, "load", "g_codeword[1].u_searcher.found g_codeword[1].u_searcher.found_base g_codeword[1].u_searcher.found_index g_codeword[1].u_searcher.pattern", syn_valid || (busy && !found[1] && g_codeword[1].u_searcher.hit != '0))
`DUTY(burst_locator, u_duty_found2, "load", "g_codeword[2].u_searcher.found g_codeword[2].u_searcher.found_base g_codeword[2].u_searcher.found_index g_codeword[2].u_searcher.pattern", syn_valid || (busy && !found[2] && g_codeword[2].u_searcher.hit != '0))
`DUTY(burst_locator, u_duty_found3, "load", "g_codeword[3].u_searcher.found g_codeword[3].u_searcher.found_base g_codeword[3].u_searcher.found_index g_codeword[3].u_searcher.pattern", syn_valid || (busy && !found[3] && g_codeword[3].u_searcher.hit != '0))

// frame buffer and bank channels
`DUTY(frame_buffer, u_duty_bist_input, "qualifier", "bist_bank_q bist_wen_q bist_ren_q bist_addr_q bist_background_q", bist_enable || bist_enable_q || bist_enable_q2 || bist_enable_q3)
`DUTY(frame_buffer, u_duty_read_data, "qualifier", "rd_data", read_q[2])
`DUTY(frame_buffer, u_duty_bist_fail, "every", "bist_fail", 1'b1)
`DUTY(bank_channel, u_duty_din, "load", "din_q", wen)
`DUTY(bank_channel, u_duty_address, "qualifier", "addr_q wen_q ren_q", men)
`DUTY(bank_channel, u_duty_bist_input, "qualifier", "bist_wen_q bist_ren_q bist_addr_q bist_even_q bist_odd_q", bist_en || bist_en_q)
`DUTY(bank_channel, u_duty_capture, "gated", "dout", read_q)

// superframe queue
`DUTY(sf_queue, u_duty_pending, "gated", "pending_start pending_time pending_dropped pending_locked", desc_valid)
`DUTY(sf_queue, u_duty_entry0, "gated", "g_entry[0].stored_entry", arrival_kept && write_pointer == 2'd0)
`DUTY(sf_queue, u_duty_entry1, "gated", "g_entry[1].stored_entry", arrival_kept && write_pointer == 2'd1)
`DUTY(sf_queue, u_duty_entry2, "gated", "g_entry[2].stored_entry", arrival_kept && write_pointer == 2'd2)
`DUTY(sf_queue, u_duty_entry3, "gated", "g_entry[3].stored_entry", arrival_kept && write_pointer == 2'd3)
`DUTY(sf_queue, u_duty_drops0, "load", "drops_before[0:7]", (arrival_kept && write_pointer == 2'd0) || (pop && stored && head_drop_count && read_pointer == 2'd0))
`DUTY(sf_queue, u_duty_drops1, "load", "drops_before[8:15]", (arrival_kept && write_pointer == 2'd1) || (pop && stored && head_drop_count && read_pointer == 2'd1))
`DUTY(sf_queue, u_duty_drops2, "load", "drops_before[16:23]", (arrival_kept && write_pointer == 2'd2) || (pop && stored && head_drop_count && read_pointer == 2'd2))
`DUTY(sf_queue, u_duty_drops3, "load", "drops_before[24:31]", (arrival_kept && write_pointer == 2'd3) || (pop && stored && head_drop_count && read_pointer == 2'd3))
`DUTY(sf_queue, u_duty_tail_drops, "load", "tail_drops", arrival || pop_tail)

// readout
`DUTY(lane_readout, u_duty_track, "gated", "superframe_bad fix burst_row burst_shift burst_pattern", !busy)
`DUTY(lane_readout, u_duty_issue_address, "load", "issue_address", (!busy && !sf_start) || issue_main)
`DUTY(lane_readout, u_duty_tags, "qualifier", "rd_row tag_ahead tag_entry", issue_any || tag_valid[3:0] != '0)
`DUTY(lane_readout, u_duty_entry0, "gated", "g_entry[0].data", entry_store[0])
`DUTY(lane_readout, u_duty_entry1, "gated", "g_entry[1].data", entry_store[1])
`DUTY(lane_readout, u_duty_entry2, "gated", "g_entry[2].data", entry_store[2])
`DUTY(lane_readout, u_duty_entry3, "gated", "g_entry[3].data", entry_store[3])
`DUTY(lane_readout, u_duty_entry4, "gated", "g_entry[4].data", entry_store[4])
`DUTY(lane_readout, u_duty_window, "gated", "window_low window_high window_pair window_last", row_load)
`DUTY(lane_readout, u_duty_out, "gated", "blk_data blk_bad scrambler_state out_pair out_last", out_load)
`DUTY(lane_readout, u_duty_free_row, "load", "rd_free_row", row_load || skip_release)

// aligner
`DUTY(lane_aligner, u_duty_now, "every", "now", 1'b1)
`DUTY(lane_aligner, u_duty_current0, "load", "current_time[0:11] current_bad[0]", start[0])
`DUTY(lane_aligner, u_duty_current1, "load", "current_time[12:23] current_bad[1]", start[1])
`DUTY(lane_aligner, u_duty_result0, "load", "result_seen[0] result_slot[0:6]", done[0])
`DUTY(lane_aligner, u_duty_result1, "load", "result_seen[1] result_slot[7:13]", done[1])
`DUTY(lane_aligner, u_duty_wait0, "load", "wait_time[0:11] wait_slot[0:6]", new_wait[0])
`DUTY(lane_aligner, u_duty_wait1, "load", "wait_time[12:23] wait_slot[7:13]", new_wait[1])

// splice
`DUTY(splice_queue, u_duty_head, "load", "head_entry", from_store || to_head)
`DUTY(splice_queue, u_duty_store0, "load", "store_entry[0:287] store_cut[0]", (pairs_in && write_pointer == 2'd0) || (mark_store && write_pointer == 2'd1))
`DUTY(splice_queue, u_duty_store1, "load", "store_entry[288:575] store_cut[1]", (pairs_in && write_pointer == 2'd1) || (mark_store && write_pointer == 2'd2))
`DUTY(splice_queue, u_duty_store2, "load", "store_entry[576:863] store_cut[2]", (pairs_in && write_pointer == 2'd2) || (mark_store && write_pointer == 2'd3))
`DUTY(splice_queue, u_duty_store3, "load", "store_entry[864:1151] store_cut[3]", (pairs_in && write_pointer == 2'd3) || (mark_store && write_pointer == 2'd0))
`DUTY(splice_pack, u_duty_group, "load", "group crc_state resume_slot packet_orphan packet_long packet_bad packet_index", proceed)
`DUTY(splice_emit, u_duty_held, "load", "held_group held_rotated held_a_last held_b_valid held_keep held_error held_check", beat_ready)
`DUTY(skid_buffer, u_duty_out, "load", "out_data", out_open & (skid_valid | in_valid))
`DUTY(skid_buffer, u_duty_skid, "load", "skid_data", ~skid_valid)
`DUTY(skid_buffer, u_duty_skid_used, "qualifier", "skid_data", in_valid & ~skid_valid & ~out_open)

// top
`DUTY(demmin_rx, u_duty_blocks0, "qualifier", "blk_data_q[0:131] blk_bad_q[0:1]", blk_valid[0] != '0)
`DUTY(demmin_rx, u_duty_blocks1, "qualifier", "blk_data_q[132:263] blk_bad_q[2:3]", blk_valid[1] != '0)

// memory bist
`DUTY(mbist, u_duty_sequencer, "load", "state wait_count bank background element address second", start || busy)
`DUTY(mbist, u_duty_outputs, "qualifier", "bist_enable bist_men bist_compare bist_clear bist_bank bist_wen bist_ren bist_background bist_addr", start || busy)
`DUTY(mbist, u_duty_fail_in, "qualifier", "fail_in", busy)
`DUTY(mbist, u_duty_result, "load", "busy done fail fail_map", start || (state == 2'd3 && wait_count == 4'd9))

// event counters
`DUTY(event_counters, u_duty_increment, "load", "increment_q", increment != '0 || increment_q != '0)
`DUTY(event_counters, u_duty_count0, "load", "count[0:7]", increment_q[0] != '0)
`DUTY(event_counters, u_duty_count1, "load", "count[8:15]", increment_q[1] != '0)
`DUTY(event_counters, u_duty_count2, "load", "count[16:23]", increment_q[2] != '0)
`DUTY(event_counters, u_duty_count3, "load", "count[24:31]", increment_q[3] != '0)
`DUTY(event_counters, u_duty_count4, "load", "count[32:39]", increment_q[4] != '0)
`DUTY(event_counters, u_duty_count5, "load", "count[40:47]", increment_q[5] != '0)
`DUTY(event_counters, u_duty_count6, "load", "count[48:55]", increment_q[6] != '0)
`DUTY(event_counters, u_duty_count7, "load", "count[56:63]", increment_q[7] != '0)
`DUTY(event_counters, u_duty_count8, "load", "count[64:71]", increment_q[8] != '0)
`DUTY(event_counters, u_duty_count9, "load", "count[72:79]", increment_q[9] != '0)

// synchronizers and ring
bind status_sync duty_counter #(.REGISTERS("hold"), .KIND("load"), .ENABLE("request_seen && !acknowledge"))
  u_duty_hold (.clk(core_clk), .rst_n(core_rst_n), .load(request_seen && !acknowledge));
`RING_DUTY(status_sync, u_duty_ring_status, "load", "ring_status", request && acknowledge_seen)
`DUTY(ring_node, u_duty_stage1, "qualifier", "stage1_data", in_valid)
`DUTY(ring_node, u_duty_stage2, "qualifier", "stage2_data", stage1_valid)
`DUTY(ring_node, u_duty_address, "load", "address", stage1_valid && stage1_position == 2'd2)
`DUTY(ring_node, u_duty_out, "load", "out_data", stage2_valid)

`default_nettype wire

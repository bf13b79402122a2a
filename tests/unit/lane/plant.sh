#!/bin/sh
# runs the lane testbench on copies of the rtl with one planted bug each, every run must fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane
out=${LANE_OUT:-$root/build/lane}
status=0

plant() {
  name=$1 file=$2 from=$3 to=$4 from2=${5:-} to2=${6:-}
  if [ -n "$PLANT_ONLY" ] && [ "$PLANT_ONLY" != "$name" ]; then return; fi
  dir=$out/plant/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! grep -qF -- "$from" "$dir/rtl/core/$file"; then
    echo "$name: line not found"
    status=1
    return
  fi
  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
    "$dir/rtl/core/$file" "$from" "$to"
  if [ -n "$from2" ]; then
    if ! grep -qF -- "$from2" "$dir/rtl/core/$file"; then
      echo "$name: second line not found"
      status=1
      return
    fi
    python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
      "$dir/rtl/core/$file" "$from2" "$to2"
  fi
  if LANE_VARIANT=${plant_variant:-A} LANE_RTL=$dir/rtl LANE_BUILD=$dir/obj "$here/run.sh" > "$dir/run.log" 2>&1; then
    echo "$name: not detected"
    status=1
  elif ! grep -q "LANE TESTS FAILED" "$dir/run.log"; then
    echo "$name: did not build or run"
    status=1
  elif [ -n "$plant_expect" ] && ! grep -qF -- "$plant_expect" "$dir/run.log"; then
    echo "$name: failed, but not with \"$plant_expect\" (first: $(grep -m1 FAIL "$dir/run.log" | cut -c1-100))"
    status=1
  else
    echo "$name: detected ($(grep -c FAIL "$dir/run.log") failures, first: $(grep -m1 FAIL "$dir/run.log" | cut -c1-100))"
  fi
}

# variant, then the failure that must appear, then plant's arguments
plant_in() {
  plant_variant=$1 plant_expect=$2
  shift 2
  plant "$@"
  plant_variant= plant_expect=
}

plant_in B "dirty level below the new floor, side 1 index 64:" band_ask_first_row mce_lane.sv \
  "band_last <= s2_valid && s2.kind == K_BAND1 && (index_of(s2.level) >> 5) == XB'(ROWS - 1);" \
  "band_last <= s2_valid && s2.kind == K_BAND1 && (index_of(s2.level) >> 5) == XB'(0);"
plant_in B "dirty level below the new floor, side 0 index 32:" band_bid_first_row mce_lane.sv \
  "assign band_row   = band_side ? band_index - 4'(ROWS) : band_index;" \
  "assign band_row   = band_side ? band_index - 4'(ROWS) : 4'd0;"
plant_in A "resting level below the new floor, side 1 index 0:" band_ask_unread mce_lane.sv \
  "band_op.level = {band_instr[IB-1:0], band_side, XB'(32 * band_row)};" \
  "band_op.level = {band_instr[IB-1:0], 1'b0, XB'(32 * band_row)};"
plant_in A "resting level below the new floor, side 0 index 0:" band_bid_unread mce_lane.sv \
  "band_op.level = {band_instr[IB-1:0], band_side, XB'(32 * band_row)};" \
  "band_op.level = {band_instr[IB-1:0], 1'b1, XB'(32 * band_row)};"
plant_in B "resting level kept as the lowest price" band_keep_boundary mce_lane.sv \
  "band_start   <= band_old_floor[XB-1:0] + band_low[XB-1:0];" \
  "band_start   <= band_old_floor[XB-1:0] + band_low[XB-1:0] + 1'b1;"
plant_in A "floor 1000: aggressor fills at" take_price_unwrapped mce_lane.sv \
  "agg_wrapped = agg.side ? !agg_lap2 && agg_floor[XB-1:0] != '0 : agg_lap2;" "agg_wrapped = 1'b0;"
plant_in B "floor 1000: aggressor fills at" take_price_unwrapped_b mce_lane.sv \
  "agg_wrapped = agg.side ? !agg_lap2 && agg_floor[XB-1:0] != '0 : agg_lap2;" "agg_wrapped = 1'b0;"
plant_in A "sees opposite index" opposite_word_unforwarded mce_lane.sv \
  "old_cross     <= (fwd1_we && word_of(fwd1_level) == cross_word_s1) ? fwd1_word_fixed : fwd2_word;" \
  "old_cross     <= fwd2_word;"
plant_in B "" walk_bit_unforwarded_stage1 mce_lane.sv \
  "f1_high  = f1_cross ? fwd1_walk_high : '0;" "f1_high  = '0;"
plant_in B "" walk_bit_unforwarded_stage2 mce_lane.sv \
  "cross_cands[x] = (hit1_cross && fwd1_walk_high[x / 16]" "cross_cands[x] = (1'b0 && fwd1_walk_high[x / 16]"
plant_in B "" group_unforwarded mce_lane.sv \
  "if (hit1_group) group_cur[fwd1_level[1:0]] = fwd1_nonzero;" "if (1'b0) group_cur[fwd1_level[1:0]] = fwd1_nonzero;"
plant_in B "crosses, the book has no crossing level" newest_bit_counted_twice mce_lane.sv \
  "cross_other[x] = cands_next[x] && !(y_high[x / 16] && s2_walk_low[x % 16]);" "cross_other[x] = cands_next[x];"
plant_in B "does not cross, the book has a crossing level" newest_bit_dropped mce_lane.sv \
  "crossing  = cross_rest != '0 || (hit1_cross && cross_bit_q && fwd1_nonzero);" "crossing  = cross_rest != '0;"
plant_in A "does not cross, the book has a crossing level" newest_bit_dropped_a mce_lane.sv \
  "crossing  = cross_rest != '0 || (cross_ahead && fwd1_nonzero);" "crossing  = cross_rest != '0;"
plant_in A "crosses, the book has no crossing level" newest_bit_counted_twice_a mce_lane.sv \
  "cross_keep     = s1_mask & ~ahead_position;" "cross_keep     = s1_mask;"
plant_in A "crossing level" cross_unforwarded_stage1 mce_lane.sv \
  "forward_word   = f1_cross ? fwd1_word_fixed : fwd2_word;" "forward_word   = fwd2_word;"
plant_in A "crosses, the book has no crossing level" read_counted_when_forwarded mce_lane.sv \
  "read_mask      = use_forward ? '0 : cross_keep;" "read_mask      = cross_keep;"
plant_in A "" own_bit_ahead_lost mce_lane.sv \
  "own_ahead       <= (word_cur & own_hot) != '0;" "own_ahead       <= 1'b0;"
plant_in A "" own_read_when_forwarded mce_lane.sv \
  "own_read_mask    = own_use_forward ? '0 : own_hot;" "own_read_mask    = own_hot;"
plant_in A "" own_bit_unforwarded_stage1 mce_lane.sv \
  "own_forward_word = f1_own ? fwd1_word_fixed : fwd2_word;" "own_forward_word = fwd2_word;"
plant_in A "crosses, the book has no crossing level" newest_bit_outside_mask mce_lane.sv \
  "cross_ahead  <= (ahead_position & s1_mask) != '0;" "cross_ahead  <= hit_cross_now;"
plant_in B "" band_bids_unreversed mce_lane.sv \
  "first_index  = s0_band ? (s0.side ? band_start : band_stop_walk)" "first_index  = s0_band ? (s0.side ? band_start : band_start)"
plant_in B "" band_row_stop_lost mce_lane.sv \
  "^ (row_of_stop && band_stop_low[j]);" ";"

plant_in A "second write" band_write_lost mce_lane.sv \
  "2'd0: band_wanted[reg_instr] <= 1'b1;" "2'd0: if (!band_pending) band_wanted[reg_instr] <= 1'b1;"
plant newest_bit_unapplied mce_lane.sv \
  "for (int x = 0; x < L; x++) fwd1_word_fixed[x] = fwd1_hot[x] ? fwd1_nonzero : fwd1_word[x];" \
  "for (int x = 0; x < L; x++) fwd1_word_fixed[x] = fwd1_word[x];"
plant no_forwarding mce_lane.sv "hit1_total    <= s2_has_level && s2.level == s1.level;" "hit1_total    <= 1'b0;"
plant no_hold mce_lane.sv "s2_hold_busy <= hold_next_busy;" "s2_hold_busy <= 1'b0;"
plant early_free mce_lane_nodes.sv "assign free_valid = free_out_valid && !free_wait[15];" "assign free_valid = free_out_valid;"
plant lost_chain_link mce_lane_nodes.sv "              slot_link[S_CPREV] <= node_cnext;" "              slot_link[S_CPREV] <= item.node;"
plant no_squash mce_lane.sv "squash_q  <= squash_young;" "squash_q  <= 1'b0;"
plant lost_level_update mce_lane.sv "md_push       <= s2_valid && !s2_sq && s2.kind == K_MD;" "md_push       <= 1'b0;"
plant band_refusal_ignored mce_lane.sv "assign floor_write = band_done && !band_full0 && !band_dirty0 && !band_full1 && !band_dirty1;" "assign floor_write = band_done;"
plant journal_freed mce_lane_nodes.sv "do_free             <= slot_data[S_W1][1:0] == NODE_RESTING;" "do_free             <= 1'b1;"
plant ready_in_reset mce_lane.sv "assign req_ready = init_busy ? 4'd0 : ~in_valid;" "assign req_ready = ~in_valid;"
plant early_kill_mark mce_lane_nodes.sv \
  "    if (!init_busy && !halted && state == E_IDLE && work_out_valid) begin" \
  "    if (!init_busy && work_valid && work_in.kind == W_BARRIER) begin kill_we = 1'b1; kill_waddr = work_in.session; kill_wdata = {1'b1, work_in.qty[2:0]}; end else if (!init_busy && !halted && state == E_IDLE && work_out_valid && work_head.kind != W_BARRIER) begin" \
  "      if (work_head.kind == W_INSERT || work_head.kind == W_CANCEL || work_head.kind == W_JOURNAL) begin" "      if (1'b0) begin"
plant silent_kill_records mce_lane_nodes.sv "return kill[3] && (kill[2:0] == 3'(CX_LINK_DOWN) || kill[2:0] == 3'(CX_HEARTBEAT));" "return 1'b0;"
plant neighbour_wrong_field mce_lane_nodes.sv "3'(S_CNEXT): write_data = {slot_link[S_CNEXT], cache_rdata[43:0]};" \
  "3'(S_CNEXT): write_data = {cache_rdata[63:44], slot_link[S_CNEXT], cache_rdata[23:0]};"
plant report_head_mixup mce_lane_reports.sv "if (pending[p]) out_data[p] <= read_data;" "if (pending[0]) out_data[p] <= read_data;"
plant work_fetch_overlap mce_lane_fifo.sv "assign fetch     = wr_ptr != rd_ptr && !pending && (!out_valid || pop);" \
  "assign fetch     = wr_ptr != rd_ptr && (!out_valid || pop);"
plant early_barrier mce_lane.sv "if (bar_state[p] == 2'd1 && !gap_negative(items_retired, bar_target[p])) begin" "if (bar_state[p] == 2'd1) begin"
plant posted_link_lost mce_lane_nodes.sv \
  "assign rsp_merged = fix_done ? {rsp_data_q[63:44], fix_link[rsp_fix_sel], rsp_data_q[23:0]} : rsp_data_q;" \
  "assign rsp_merged = rsp_data_q;"

# posted chain tail update
plant_in A "after the cancel of node" posted_lookup_unblocked mce_lane_nodes.sv \
  "assign fix_block  = (fix_valid & lookup_fix) != '0 || (fix_post && fix_valid == '1);" \
  "assign fix_block  = fix_post && fix_valid == '1;"
plant_in A "sram request pushed into a full request fifo" posted_no_fifo_place mce_lane_nodes.sv \
  "    for (int n = 0; n < FIXES; n++) if (fix_open == 3'(n + 1)) req_room = req_room_fix[n];" ""
plant_in A "barrier on port 2 acknowledged with session 42 chain 0 broken" posted_barrier_taken mce_lane_nodes.sv \
  "                    && !(work_head.kind == W_BARRIER && fix_valid != '0);" "                    ;" \
  "if (work_head.kind == W_BARRIER && fix_valid == '0) kill_we = 1'b1;" "if (work_head.kind == W_BARRIER) kill_we = 1'b1;"

# pro-rata pass
plant_in B "records differ" prorata_remainder_from_tail mce_lane_nodes.sv \
  "pass_next   <= pass_head;" "pass_next   <= pass_tail;"
plant_in B "records differ" prorata_no_correction mce_lane_share.sv \
  "share <= estimate[8] + 16'(rest >= 33'(level_total));" "share <= estimate[8];"

# walker requests
plant_in A "walker cancel looked up word 0" walker_cancel_reads_word0 mce_lane_nodes.sv \
  "                  slot_state[S_W1] <= head_node_ok ? SL_NEED : SL_NONE;" \
  "                  slot_state[S_W1] <= head_node_ok ? SL_NEED : SL_NONE; slot_state[S_W0] <= head_node_ok ? SL_NEED : SL_NONE;"
plant_in A "not empty after the walk" chain_read_keeps_entries mce_lane_nodes.sv \
  "chain_we_next    = item.kind == W_CHAINS && table_step >= 3'd2;" "chain_we_next    = 1'b0;"
plant_in A "journal end records for session" no_journal_end mce_lane_nodes.sv \
  "state_e'(journal_entry[39:20] == 20'd0 ? E_EMIT : E_JR_2)" "state_e'(journal_entry[39:20] == 20'd0 ? E_IDLE : E_JR_2)"
plant_in A "walker answer" walker_answer_always_cancelled mce_lane_nodes.sv \
  "walker_outcome_e'(slot_data[S_W1][1:0] == NODE_RESTING ? WA_CANCELLED : WA_JOURNAL)" "WA_CANCELLED"

# waiting queue overflow
plant_in A "which is not the overflow's next node" overflow_link_to_tail mce_lane_spill.sv \
  "link       <= fresh;" \
  "link       <= tails_out;"
plant_in A "before its word 1" overflow_words_read_swapped mce_lane_spill.sv \
  ": read_second ? {read_node, 1'b0} : {heads_out[31:12], 1'b1};" \
  ": read_second ? {read_node, 1'b1} : {heads_out[31:12], 1'b0};"
plant_in A "in word 1 bits [15:0]" overflow_entry_resting mce_lane_spill.sv \
  "assign req_wdata = word_first ? push_data[63:0] : {push_data[WIDTH-1:64], link, 16'd0};" \
  "assign req_wdata = word_first ? push_data[63:0] : {push_data[WIDTH-1:64], link, 16'd1};"
plant_in A "still held by the waiting queue's overflow" overflow_nodes_kept mce_lane_spill.sv \
  "assign release_push = release_ok && !prepare && !busy && frees_count == '0 && !fill_q && (tails_any || fresh_valid);" \
  "assign release_push = 1'b0;"
plant_in A "overflow gave back an entry every" overflow_one_read mce_lane_spill.sv \
  "assign read_start = !writing && !read_second && unread && heads_any" \
  "assign read_start = !writing && !read_second && in_flight == '0 && unread && heads_any"
plant_in A "waiting queue pushed twice in one cycle" overflow_handover_unguarded mce_lane_spill.sv \
  "|| (rsp_valid && answer_second && !rsp_uncorrectable && !fault) || fault_next;" \
  "|| fault_next;"
plant_in A "cycles after its uncorrectable read" overflow_fault_gives_back mce_lane_spill.sv \
  "else out_valid <= !rsp_uncorrectable && !fault;" "else out_valid <= !rsp_uncorrectable;"
plant_in A "admitted or answered after the fault" overflow_fault_not_busy mce_lane_spill.sv \
  "|| (rsp_valid && answer_second && !rsp_uncorrectable && !fault) || fault_next;" \
  "|| (rsp_valid && answer_second && !rsp_uncorrectable && !fault);"

# hints
plant hint_takes_slot mce_lane_nodes.sv "            if (hint_drop || (lookup_act && lookup_hint)) begin" "            if (hint_drop) begin"

[ -n "$PLANT_ONLY" ] && [ "$PLANT_ONLY" != corrupt_image ] && exit $status
dir=$out/plant/image
mkdir -p "$dir"
if LANE_PLANT_IMAGE=1 LANE_VARIANT=A LANE_BUILD=$out/tb "$here/run.sh" > "$dir/run.log" 2>&1; then
  echo "corrupt_image: not detected"
  status=1
elif ! grep -q "LANE TESTS FAILED" "$dir/run.log"; then
  echo "corrupt_image: did not build or run"
  status=1
else
  echo "corrupt_image: detected ($(grep -c FAIL "$dir/run.log") failures, first: $(grep -m1 FAIL "$dir/run.log" | cut -c1-100))"
fi
exit $status

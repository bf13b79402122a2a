#!/usr/bin/env python3
"""Plant one bug at a time in a copy of the port RTL and require the named check to fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
OUT = os.path.join(ROOT, os.environ.get("PORT_BUILD", os.path.join("build", "port")), "planted")

SOURCES = [
    "rtl/common/mce_pkg.sv", "rtl/common/mce_fifo.sv", "rtl/core/mce_port_risk.sv",
    "rtl/core/mce_port_session.sv", "rtl/core/mce_port_dispatch.sv", "rtl/core/mce_port_replay.sv",
    "rtl/core/mce_port_report.sv", "rtl/core/mce_port.sv", "rtl/core/mce_mdpack.sv",
]

# check that must fail, file, original text, planted text
BUGS = [
    ("login", "rtl/core/mce_port_session.sv",
     "token_match   <= token_read == login_token;", "token_match   <= token_read != login_token;"),
    ("sequence gap", "rtl/core/mce_port_session.sv",
     "({32{take_expected}} & expected)", "({32{take_expected}} & message_sequence)"),
    ("duplicate", "rtl/core/mce_port_session.sv",
     "action        = ACT_DUPLICATE;", "action        = ACT_NONE;"),
    ("reject reasons", "rtl/core/mce_port_session.sv",
     "side_ok       <= side <= 8'd1;", "side_ok       <= side <= 8'd2;"),
    ("notional limit", "rtl/core/mce_port_risk.sv",
     "low_part[15:0]};", "low_part[15:0]} - 49'd1;"),
    ("notional limit", "rtl/core/mce_port_risk.sv",
     "multiplier[fill[IW-1:0]] <= 16'd1;", "multiplier[fill[IW-1:0]] <= 16'd0;"),
    ("dispatch", "rtl/core/mce_port_dispatch.sv",
     "push[k] = in_wide ? first && in_lane == 2'(k)", "push[k] = in_wide ? first && in_lane == 2'(3 - k)"),
    ("dispatch", "rtl/core/mce_port_dispatch.sv",
     "read_address = word0_valid ? {word1_address, 1'b1} : {pick, pick_index, 1'b0};",
     "read_address = word0_valid ? {word1_address, 1'b0} : {pick, pick_index, 1'b0};"),
    ("class priority", "rtl/core/mce_port_report.sv",
     "4'(mce_pkg::REC_FILL):                                                     return 2'd1;",
     "4'(mce_pkg::REC_FILL):                                                     return 2'd0;"),
    ("sequence stamping", "rtl/core/mce_port_report.sv",
     "else          stamp_after <= pick_next + 32'd1;",
     "else          stamp_after <= pick_next + 32'd2;"),
    ("sequence stamping", "rtl/core/mce_port_report.sv",
     "pick_consume <= head_kind != mce_pkg::REC_HEARTBEAT;",
     "pick_consume <= 1'b1;"),
    ("sequence stamping", "rtl/core/mce_port_report.sv",
     "pick_consume <= !head_code[1];",
     "pick_consume <= head_code != 2'd3;"),
    ("login", "rtl/core/mce_port_report.sv",
     "if (pick_login)    stamp.body[31:0] <= pick_next;",
     "if (pick_login)    stamp.body[31:0] <= pick_next + 32'd1;"),
    ("heartbeat", "rtl/core/mce_port_session.sv",
     "since_sent > TW'(interval);", "since_sent > TW'(lapse_interval);"),
    ("replay", "rtl/core/mce_port_replay.sv",
     "expected <= expected + 32'd1;", "expected <= expected + 32'd2;"),
    ("replay range", "rtl/core/mce_port_replay.sv",
     "resume      <= entry_sequence;", "resume      <= entry_sequence + 32'd1;"),
    ("replay range", "rtl/core/mce_port_replay.sv",
     "out_entry.number = resume;", "out_entry.number = 32'h0;"),
    ("replay order", "rtl/core/mce_port_report.sv",
     ": !(stamp_consume && stamp_replaying);", ": 1'b1;"),
    ("replay order", "rtl/core/mce_port_session.sv",
     "if (replay_wanted && !replaying[session]) action = ACT_REPLAY;",
     "if (replay_wanted) action = ACT_REPLAY;"),
    ("replay stall", "rtl/core/mce_port_replay.sv",
     "assign ring_room = phase == IDLE ||", "assign ring_room = 1'b1 ||"),
    ("offer", "rtl/core/mce_port_report.sv",
     "assign tx_rec_valid = stamp_clear && stamp_send;",
     "assign tx_rec_valid = stamp_clear && stamp_send && tx_rec_ready;"),
    ("latency", "rtl/core/mce_port_session.sv",
     "wait_count    <= 3'd3;", "wait_count    <= 3'd4;"),
    ("latency", "rtl/core/mce_port_report.sv",
     "assign slot_move   = slot_valid && class_room[slot_class];",
     "assign slot_move   = slot_valid && class_room[slot_class] && turn == 3'd2;"),
    ("login replay", "rtl/core/mce_port_session.sv",
     "(message_type == MSG_LOGIN) ? login_next : replay_start;",
     "(message_type == MSG_LOGIN) ? login_next + 32'd1 : replay_start;"),
    ("lapse kill", "rtl/core/mce_port_session.sv",
     "lapse_valid   <= !heard_flag[visit] && lapse_due;", "lapse_valid   <= 1'b0;"),
    ("barrier markers", "rtl/core/mce_port_session.sv",
     "for (int k = 0; k < 4; k++) if (ack_count[k] == '0) barrier_done = 1'b0;",
     "for (int k = 0; k < 3; k++) if (ack_count[k] == '0) barrier_done = 1'b0;"),
    ("barrier markers", "rtl/core/mce_port_session.sv",
     "next_request.client_ref[7:0] = reason_of(kill_code[barrier_pick]);",
     "next_request.client_ref[7:0] = 8'h00;"),
    ("second kill", "rtl/core/mce_port_session.sv",
     "      if (is_logged_in(state[s])) begin\n        if (port_down) begin",
     "      if (state[s] != LOGGED_OUT) begin\n        if (port_down) begin"),
    ("records while killed", "rtl/core/mce_port_report.sv",
     "if (slot_move)            class_push[slot_class] = 1'b1;",
     "if (slot_move && slot.kind != 4'(mce_pkg::REC_CANCEL)) class_push[slot_class] = 1'b1;"),
    ("completion", "rtl/core/mce_port_session.sv",
     "if (walk_done_hit) cancelled_store[walk_done_index] <= walk_cancelled;",
     "if (walk_done_hit) cancelled_store[walk_done_index] <= walk_traded;"),
    ("link down", "rtl/core/mce_port_session.sv",
     "raise_code[s] = 3'(CX_LINK_DOWN);", "raise_code[s] = 3'(CX_KILL);"),
    ("killing", "rtl/core/mce_port_session.sv",
     "reject_reason = (message_type == MSG_LOGIN) ? RJ_LOGIN_WALK : RJ_KILLING;",
     "reject_reason = RJ_KILLING;"),
    ("register bus", "rtl/core/mce_port_session.sv",
     "reg_ack   <= reg_own;", "reg_ack   <= reg_own || reg_ack;"),
    ("reset", "rtl/core/mce_port_session.sv",
     "assign rx_msg_ready    = risk_ready && step == IDLE", "assign rx_msg_ready    = step == IDLE"),
    ("reset", "rtl/core/mce_port_report.sv",
     "assign take        = running && offered_valid", "assign take        = offered_valid"),
    ("shared read", "rtl/core/mce_port_session.sv",
     "assign table_load = !(reg_own && !reg_write) && (step == LOOKUP || (step == WAIT && table_pending));",
     "assign table_load = step == LOOKUP;"),
    ("table fill", "rtl/core/mce_port_session.sv",
     "assign unfilled = filling && reg_session >= fill[3:0] &&",
     "assign unfilled = 1'b0 && reg_session >= fill[3:0] &&"),
    ("register bus", "rtl/core/mce_port_session.sv",
     "if (write_valid && filling && write_session >= fill[3:0]) begin", "if (1'b0) begin"),
    ("login", "rtl/core/mce_port_session.sv",
     "      write_zero <= '0;", "      write_zero <= 32'h1;"),
    ("sequence stamping", "rtl/core/mce_port_report.sv",
     "if (primed && !running) sequence_store[fill[3:0]] <= stamp_after;",
     "if (1'b0) sequence_store[fill[3:0]] <= stamp_after;"),
    ("journal reads", "rtl/core/mce_port_session.sv",
     "else if (completion_pending[session]) step <= JOURNAL;", "else if (1'b0) step <= JOURNAL;"),
    ("journal reads", "rtl/core/mce_port_session.sv",
     "next_request.op      = LOP_JOURNAL;", "next_request.op      = LOP_NEW;"),
    ("journal reads", "rtl/core/mce_port_dispatch.sv",
     "return op == LOP_NEW || op == LOP_CANCEL;", "return op != LOP_BARRIER;"),
    ("journal completion", "rtl/core/mce_port_session.sv",
     "assign journal_last    = journal_counted && journal_seen == 2'd3;",
     "assign journal_last    = journal_counted && journal_seen == 2'd2;"),
    ("journal completion", "rtl/core/mce_port_report.sv",
     "slot_valid <= !journal_end;", "slot_valid <= 1'b1;"),
    ("journal completion", "rtl/core/mce_port_session.sv",
     "assign walk_allowed = walk_pending & ~journal_wait & ~completion_due;",
     "assign walk_allowed = walk_pending;"),
    ("pair", "rtl/core/mce_port_report.sv",
     "class_pop[stamp_source] = stamp_pair ? 3'd2 : 3'd1;", "class_pop[stamp_source] = 3'd1;"),
    ("pair", "rtl/core/mce_port_report.sv",
     "        stamp.body[31:0] <= gathered[1];\n", ""),
    ("pair alone", "rtl/core/mce_port_report.sv",
     "assign class_ready[2] = class_valid[2] && !replay_turn &&",
     "assign class_ready[2] = class_valid[2] && !replay_turn && (members != 3'd1 || !head_walker) &&"),
    ("pair session", "rtl/core/mce_port_report.sv",
     "partner[35:32] == out_data[70:67];", "1'b1;"),
    ("block", "rtl/core/mce_port_report.sv",
     "if (tail_load && tail_fresh) class_pop[2] = members;",
     "if (tail_load && tail_fresh) class_pop[2] = 3'd6;"),
    ("block", "rtl/core/mce_port_report.sv",
     "members > 3'd4 ? gathered[4] : 32'h0, members > 3'd5 ? gathered[5] : 32'h0}",
     "members > 3'd4 ? gathered[5] : 32'h0, members > 3'd5 ? gathered[4] : 32'h0}"),
    ("block halves", "rtl/core/mce_port_report.sv",
     "if (tail_phase && tail_fresh) begin", "if (tail_phase && tail_fresh && !pick_valid) begin"),
    ("block behind ack", "rtl/core/mce_port_report.sv",
     "!(stamp_block && urgent_coming);", "1'b1;"),
    ("block abandoned", "rtl/core/mce_port_report.sv",
     "assign tail_abandon = tail_wait == '1;", "assign tail_abandon = 1'b0;"),
    ("login replay", "rtl/core/mce_port_replay.sv",
     "if (phase != TAIL) out_entry.session = session;", "out_entry.session = session;"),
    ("pair class", "rtl/core/mce_port_report.sv",
     "(reason == 5'(mce_pkg::CX_KILL) || reason == 5'(mce_pkg::CX_CLIENT_LOGOUT))", "reason != 5'd0"),
    ("market data", "rtl/core/mce_mdpack.sv",
     "sequence_number <= sequence_number + 32'd1;", "sequence_number <= sequence_number + 32'd2;"),
]


def run(index, bug):
    name, path, old, new = bug
    work = os.path.join(OUT, str(index))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files = []
    for source in SOURCES:
        target = os.path.join(work, os.path.basename(source))
        text = open(os.path.join(ROOT, source)).read()
        if source == path:
            if text.count(old) != 1:
                return "line not found"
            text = text.replace(old, new)
        open(target, "w").write(text)
        files.append(target)
    image = os.path.join(work, "tb.vvp")
    built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "tb_port"] + files +
                           [os.path.join(ROOT, "tests/unit/port/tb_port.sv")],
                           capture_output=True, text=True)
    if built.returncode != 0:
        return "does not build"
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    open(os.path.join(work, "tb.log"), "w").write(result.stdout)
    failed = {line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    return "caught" if name in failed else "missed (failed: %s)" % ", ".join(sorted(failed))


def main():
    # names on the command line pick the checks whose faults are planted
    chosen = [(index, bug) for index, bug in enumerate(BUGS) if len(sys.argv) < 2 or bug[0] in sys.argv[1:]]
    if not chosen:
        print("planted: no fault for %s" % ", ".join(sys.argv[1:]))
        return 1
    missed = 0
    for index, bug in chosen:
        outcome = run(index, bug)
        print("%2d %-18s %-28s %s" % (index, bug[0], os.path.basename(bug[1]), outcome))
        if outcome != "caught":
            missed += 1
    print("planted: %d of %d caught" % (len(chosen) - missed, len(chosen)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

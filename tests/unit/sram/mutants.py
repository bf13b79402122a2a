#!/usr/bin/env python3
"""usage: mutants.py [index ...]"""
import os
import shutil
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "..", "..", ".."))

# (test, file, original text, planted text, what it breaks)
MUTANTS = [
    ("sram", "shell/mce_sram_ctrl.sv", "parameter int CAPTURE       = 3,", "parameter int CAPTURE       = 4,",
     "read data captured a cycle late"),
    ("sram", "shell/mce_sram_arbiter.sv",
     "assign all_candidate  = phase_now ? all_write[i] : all_read[i];",
     "assign all_candidate  = all_write[i] || all_read[i];", "requests granted in the wrong phase"),
    ("sram", "shell/mce_sram_arbiter.sv",
     ["assign phase_now      = phase_last ^ !(search_live_popped || search_walker_popped);",
      "assign phase_now_read = phase_last_read ^ !(search_live_popped || search_walker_popped);"],
     ["assign phase_now      = !phase_last;", "assign phase_now_read = !phase_last_read;"],
     "no idle slot when the bus turns"),
    ("sram", "shell/mce_sram_ecc.sv", "decoded_data    <= syndrome_data ^ flip;",
     "decoded_data    <= syndrome_data;", "single errors not corrected"),
    ("sram", "shell/mce_sram_ecc.sv", "out_uncorrectable <= decoded_check && decoded_nonzero && !single;",
     "out_uncorrectable <= 1'b0;", "double errors not flagged"),
    ("sram", "shell/mce_sram_arbiter.sv", "assign walker_blocked = hold_now || live_half != '0;",
     "assign walker_blocked = hold_now;", "walker class not below live"),
    ("sram", "shell/mce_sram_ctrl.sv", "returned[G][ENTRY_W-1 -: GROUP_IW] == GROUP_IW'(r / 2);",
     "returned[G][ENTRY_W-1 -: GROUP_IW] == GROUP_IW'((r / 2) ^ 1);", "responses to the wrong requester"),
    ("sram", "shell/mce_sram_queue.sv", "assign in_ready = outstanding != DEPTH[AW:0];",
     "assign in_ready = 1'b1;", "outstanding limit not kept"),
    ("sram", "shell/mce_sram_ctrl.sv", "      reg_ack   <= 1'b0;\n      reg_rdata <= '0;\n\n      if (reg_valid && owned && error_register)",
     "      reg_rdata <= '0;\n\n      if (reg_valid && owned && error_register)", "register acknowledge held"),
    ("sram", "shell/mce_sram_ctrl.sv", "host_inject <= reg_wdata[1:0] == 2'd3 ? reg_wdata[15:8] : 8'h00;",
     "host_inject <= 8'h00;", "error injection ignored"),
    ("sram", "shell/mce_sram_ctrl.sv", "assign req_ready = sram_side_up ? queue_ready : '0;",
     "assign req_ready = queue_ready;", "requests taken while the SRAM side is in reset"),
    ("sram", "shell/mce_sram_ctrl.sv", ".drive         (bus[1].valid && bus[1].access.write),",
     ".drive         (bus[0].valid && bus[0].access.write),", "write data driven a cycle early"),
    ("sram", "shell/mce_sram_queue.sv", "pop_data <= pop ? mem[index_0] : '0;", "pop_data <= pop ? mem[index_1] : '0;",
     "request payload read from the wrong entry"),
    ("sram", "shell/mce_sram_io.sv", ".D0(1'b0), .D1(1'b1)", ".D0(1'b1), .D1(1'b0)",
     "forwarded clock edge-aligned with the data"),
    ("sram", "shell/mce_sram_ctrl.sv", "last_error <= {checked_uncorrectable, 10'd0, checked.addr};",
     "last_error <= {checked_uncorrectable, 10'd0, checked.addr ^ 21'd1};", "wrong last error address"),
    ("freelist", "core/mce_freelist.sv", "stage                   <= {head[take_strand], head_tag[take_strand] + 12'd4};",
     "stage                   <= {head[take_strand], head_tag[take_strand]};", "tag not advanced from the queue"),
    ("freelist", "core/mce_freelist.sv", "      bump           <= 21'd1;", "      bump           <= 21'd0;",
     "node 0 handed out"),
    ("freelist", "core/mce_freelist.sv", "assign recycle_direct = produce_room && !bump_left && queue_empty && recycle_any &&",
     "assign recycle_direct = produce_room && !bump_left && recycle_any &&", "fifo served ahead of the queue"),
    ("freelist", "core/mce_freelist.sv", "request_wdata = {20'd0, fetched.node, 12'd0, tail_tag[join_strand]};",
     "request_wdata = {20'd0, tail[join_strand], 12'd0, tail_tag[join_strand]};", "spill writes the wrong link"),
    ("freelist", "core/mce_freelist.sv", "assign free_take  = running && free_any && !recycle_full;",
     "assign free_take  = free_any && !recycle_full;", "frees taken in reset"),
    ("freelist", "core/mce_freelist.sv", "free_count   <= free_count + 21'(free_take) - 21'(taken) - lost_pending;",
     "free_count   <= free_count - 21'(taken) - lost_pending;", "free count misses frees"),
    ("freelist", "core/mce_freelist.sv", "quarantined  <= quarantined + lost_pending;", "quarantined  <= quarantined;",
     "quarantine not counted"),
    ("freelist", "core/mce_freelist.sv", "        take_strand <= !take_strand;\n", "",
     "strands taken out of turn"),
]


# Each bug goes into a fresh copy of rtl/, and the exit status is 1 when a
# bug is missed or its line is gone.
def main():
    only = sys.argv[1:]
    missed = 0
    for index, (test, path, original, planted, what) in enumerate(MUTANTS):
        if only and str(index) not in only:
            continue
        work = tempfile.mkdtemp(prefix="mce_mutant_")
        try:
            rtl = os.path.join(work, "rtl")
            shutil.copytree(os.path.join(root, "rtl"), rtl)
            target = os.path.join(rtl, path)
            with open(target) as f:
                text = f.read()
            pairs = list(zip(original, planted)) if isinstance(original, list) else [(original, planted)]
            if any(text.count(old) != 1 for old, _ in pairs):
                print(f"GONE   {index:2d} {what}: line not found once in {path}")
                missed += 1
                continue
            for old, new in pairs:
                text = text.replace(old, new)
            with open(target, "w") as f:
                f.write(text)
            env = dict(os.environ, RTL=rtl, OUT=os.path.join(work, "out"))
            result = subprocess.run(["sh", os.path.join(root, "tests", "unit", test, "run.sh")],
                                    env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            first = next((l for l in result.stdout.splitlines() if l.startswith("FAIL")), "")
            if result.returncode != 0:
                print(f"caught {index:2d} {what}: {first[:100]}")
            else:
                print(f"MISSED {index:2d} {what}")
                missed += 1
        finally:
            shutil.rmtree(work, ignore_errors=True)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

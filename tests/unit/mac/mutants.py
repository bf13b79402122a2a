#!/usr/bin/env python3
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

SOURCES = [
    "rtl/common/mce_sync.sv",
    "rtl/common/mce_reset_sync.sv",
    "rtl/shell/mce_crc32.sv",
    "rtl/shell/mce_mac_event.sv",
    "rtl/shell/mce_mac_rx.sv",
    "rtl/shell/mce_mac_tx.sv",
    "rtl/shell/mce_mac.sv",
    "tb/sim/FD1S3DX.sv",
    "tb/sim/IDDRX1F.sv",
    "tb/sim/ODDRX1F.sv",
    "tb/sim/DELAYG.sv",
]

# name, file, text, replacement, message that the testbench must print
MUTANTS = [
    ("fcs residue", "rtl/shell/mce_mac_rx.sv",
     "CRC_RESIDUE = 32'hDEBB_20E3", "CRC_RESIDUE = 32'hDEBB_20E2", "good frames: rx_good"),
    ("fcs ignored", "rtl/shell/mce_mac_rx.sv",
     "type_ok && crc == CRC_RESIDUE", "type_ok", "bad fcs: rx_good"),
    ("runt accepted", "rtl/shell/mce_mac_rx.sv",
     "MIN_LENGTH = 11'd64", "MIN_LENGTH = 11'd63", "length: rx_good"),
    ("giant accepted", "rtl/shell/mce_mac_rx.sv",
     "if (length == MAX_LENGTH) too_long <= 1'b1;", "", "length: rx_good"),
    ("ethertype low byte", "rtl/shell/mce_mac_rx.sv",
     "if (length == TYPE_LOW && rx_data != 8'hB5) type_ok <= 1'b0;", "", "ethertype: rx_good"),
    ("rx_er ignored", "rtl/shell/mce_mac_rx.sv",
     "if (rx_er) frame_error <= 1'b1;", "", "rx_er: rx_good"),
    ("buffer full ignored", "rtl/shell/mce_mac_rx.sv",
     "slot_free   <= space;", "slot_free   <= 1'b1;", "buffer full: rx_good"),
    ("message offset", "rtl/shell/mce_mac_rx.sv",
     "MESSAGE_FIRST = 11'd14", "MESSAGE_FIRST = 11'd15", "message data"),
    ("receive reset leaves buffer", "rtl/shell/mce_mac.sv",
     "sync_rx_reset (.clk(clk_core), .rst_n(core_rst_n), .d(rx_rst_n)",
     "sync_rx_reset (.clk(clk_core), .rst_n(core_rst_n), .d(1'b1)",
     "message delivered that was not expected"),
    ("core reset leaves buffer", "rtl/shell/mce_mac.sv",
     "sync_rx_reset (.clk(clk_core), .rst_n(core_rst_n), .d(rx_rst_n)",
     "sync_rx_reset (.clk(clk_core), .rst_n(rx_rst_n), .d(rx_rst_n)",
     "message delivered that was not expected"),
    ("market data link delivers", "rtl/shell/mce_mac_rx.sv",
     "assign msg_valid     = 1'b0;", "assign msg_valid     = 1'b1;", "market data link delivered"),
    ("input delay too long", "rtl/shell/mce_mac.sv",
     "RX_DELAY_TAPS = 70;", "RX_DELAY_TAPS = 90;", "messages not delivered"),
    ("status speed bits", "rtl/shell/mce_mac_rx.sv",
     "rx_data[2:1] == 2'b10", "rx_data[2:1] == 2'b01", "link_up not set"),
    ("link_up without clock", "rtl/shell/mce_mac.sv",
     "assign link_up = link_at_core && rx_clock_alive;", "assign link_up = link_at_core;",
     "link_up set without a receive clock"),
    ("clock monitor slow", "rtl/shell/mce_mac.sv",
     "QUIET_LIMIT = 8'd128", "QUIET_LIMIT = 8'd200", "rx_clock_alive fell"),
    ("overflow not counted", "rtl/shell/mce_mac.sv",
     ".event_in(frame_overflow)", ".event_in(1'b0)", "rx_overflow"),
    ("frames not counted", "rtl/shell/mce_mac.sv",
     ".event_in(frame_sent)", ".event_in(1'b0)", "tx_frames"),
    ("fcs not inverted", "rtl/shell/mce_mac_tx.sv",
     "staged_fcs ? ~crc[7:0] : byte_staged", "staged_fcs ? crc[7:0] : byte_staged",
     "bad preamble or fcs"),
    ("record limit", "rtl/shell/mce_mac_tx.sv",
     "MAX_RECORDS = 7'd64", "MAX_RECORDS = 7'd65", "frame carries 65 records"),
    ("block split", "rtl/shell/mce_mac_tx.sv",
     "!(block_head && records == MAX_RECORDS - 1'b1)", "1'b1", "split by the end of its frame"),
    ("block second half as a record", "rtl/shell/mce_mac_tx.sv",
     "if (take) second_due <= block_head;", "", "split by the end of its frame"),
    ("short pad", "rtl/shell/mce_mac_tx.sv",
     "MIN_PAYLOAD = 6'd46", "MIN_PAYLOAD = 6'd48", "payload of 48 bytes"),
    ("short gap", "rtl/shell/mce_mac_tx.sv",
     "if (index == 4'd11) begin", "if (index == 4'd9) begin", "inter-frame gap"),
    ("addresses swapped", "rtl/shell/mce_mac_tx.sv",
     "{mac_peer, mac_source, ETHERTYPE}", "{mac_source, mac_peer, ETHERTYPE}", "wrong addresses"),
    ("ethertype out", "rtl/shell/mce_mac_tx.sv",
     "ETHERTYPE = 16'h88B5", "ETHERTYPE = 16'h88B4", "wrong ethertype"),
    ("record shift", "rtl/shell/mce_mac_tx.sv",
     "record <= record << 8;", "record <= record << 4;", "record"),
    ("ready in reset", "rtl/shell/mce_mac.sv",
     "assign tx_rec_ready = tx_core_rst_n && !record_waiting;",
     "assign tx_rec_ready = !record_waiting;", "tx_rec_ready during"),
    ("second record held", "rtl/shell/mce_mac.sv",
     "assign tx_rec_ready = tx_core_rst_n && !record_waiting;",
     "assign tx_rec_ready = tx_core_rst_n;", "records held"),
    ("held count from frames", "rtl/shell/mce_mac.sv",
     "assign rec_taken = rec_valid && rec_ready;", "assign rec_taken = u_tx.frame_sent;", "150 records sent in"),
    ("transmit data unknown", "rtl/shell/mce_mac_tx.sv",
     "      tx_data     <= 8'h00;\n    end else begin", "    end else begin",
     "unknown control output"),
    ("status filter stuck up", "rtl/shell/mce_mac_rx.sv",
     "link_status  <= status_up;", "link_status  <= 1'b1;", "link_up still set"),
    ("read pointer stuck", "rtl/shell/mce_mac_rx.sv",
     "rd_ptr          <= rd_ptr + 1'b1;", "", "not expected"),
    ("transmit error signalled", "rtl/shell/mce_mac.sv",
     ".D0(tx_en), .D1(tx_en)", ".D0(tx_en), .D1(1'b0)", "tx_ctl differs"),
    ("monitor in receive reset", "rtl/shell/mce_mac.sv",
     "rst_monitor (.clk(rx_clk), .rst_in_n(core_rst_n)",
     "rst_monitor (.clk(rx_clk), .rst_in_n(core_rst_n && rx_rst_n)", "returning clock not seen"),
    ("monitor never recovers", "rtl/shell/mce_mac.sv",
     "if (toggle_at_core != toggle_seen) quiet <= '0;",
     "if (toggle_at_core != toggle_seen && quiet != QUIET_LIMIT) quiet <= '0;",
     "link not back after the clock returned"),
    ("monitor follows status", "rtl/shell/mce_mac.sv",
     "assign rx_clock_alive = quiet != QUIET_LIMIT;",
     "assign rx_clock_alive = quiet != QUIET_LIMIT && u_rx.link_status;",
     "rx_clock_alive fell with in-band link down"),
    ("pad not zero", "rtl/shell/mce_mac_tx.sv",
     "                  : 8'h00;", "                  : {7'd0, state == TX_PAD && payload[0]};",
     "pad byte not zero"),
    ("iddr edge order", "tb/sim/IDDRX1F.sv",
     "Q0          <= rise_hold;", "Q0          <= fall_sample;", "messages not delivered"),
    ("oddr second half", "tb/sim/ODDRX1F.sv",
     "else     second_low <= second;", "else     second_low <= first;", "records not sent"),
]


def run(index, mutant, out):
    name, path, text, replacement, message = mutant
    work = out / f"m{index:02d}"
    if work.exists():
        shutil.rmtree(work)
    for source in SOURCES:
        target = work / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, target)
    target = work / path
    original = target.read_text()
    if original.count(text) != 1:
        return name, "FAIL", f"text to mutate found {original.count(text)} times"
    target.write_text(original.replace(text, replacement))

    binary = work / "tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_mac",
                            str(HERE / "tb_mac.sv")] + [str(work / s) for s in SOURCES],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, "FAIL", "does not build: " + build.stderr.strip()[:200]
    try:
        sim = subprocess.run(["vvp", "-n", str(binary), "+ppm=100"], capture_output=True,
                             text=True, timeout=900)
        log = sim.stdout + sim.stderr
    except subprocess.TimeoutExpired:
        return name, "FAIL", "simulation timed out"
    (work / "sim.log").write_text(log)
    passed = "PASS ppm=100" in log and "ERROR" not in log and "FAIL" not in log
    if passed:
        return name, "FAIL", "testbench passed"
    if message not in log:
        return name, "FAIL", f"caught, but not by the check that prints '{message}'"
    first = next((line for line in log.splitlines() if message in line), "")
    return name, "caught", first.strip()[:110]


def main():
    out = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build/mac/mutants"
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda item: run(item[0], item[1], out), enumerate(MUTANTS)))
    failures = 0
    for name, status, detail in results:
        print(f"{status:7} {name:28} {detail}")
        failures += status != "caught"
    print(f"{len(results) - failures} of {len(results)} planted bugs caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

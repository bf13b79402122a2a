#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import release  # noqa: E402

# log, nextpnr's exit status, whether the seed passes, and the reasons
# that pnr_summary.py must print for it
CASES = [
    ("good.log", 0, True, []),
    ("good.log", 1, False, ["nextpnr exited with status 1"]),
    ("hold.log", 0, False, ["12 hold violations"]),
    ("missing_clock.log", 0, False, ["no frequency line for rgmii_rxc[4]"]),
    ("setup.log", 0, False, ["1 clocks miss their targets"]),
    ("nextpnr_failed.log", 0, False, ["nextpnr logged 1 error", "the run did not finish normally"]),
]


def release_verdict(log, status):
    """The release's judgement of the same log, with the run's other files present."""
    with tempfile.TemporaryDirectory() as folder:
        with open(log) as source, open(os.path.join(folder, "nextpnr.log"), "w") as copy:
            copy.write(source.read())
        with open(os.path.join(folder, "report.json"), "w") as handle:
            handle.write("{}\n")
        for name in ("routed.json", "routed.sdf", "mce_top.config"):
            open(os.path.join(folder, name), "w").close()
        figures = release.parse_pnr(folder)
    # as place_and_route records a failed run
    if status:
        figures["problems"].append("nextpnr exit code %d" % status)
    return release.met(figures)


def main():
    failed = 0
    for name, status, passes, reasons in CASES:
        log = os.path.join(HERE, name)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pnr_summary.py"), log,
                                 "--require-met", "--exit-status", str(status)],
                                capture_output=True, text=True)
        printed = result.stdout + result.stderr
        summary_passes = result.returncode == 0
        missing = [reason for reason in reasons if "pnr_summary: " + reason not in printed]
        release_passes = release_verdict(log, status)
        ok = summary_passes == passes and release_passes == passes and not missing
        failed += not ok
        print("%s  %s, exit status %d: pnr_summary %s, release %s%s" % (
            "pass" if ok else "FAIL", name, status, "pass" if summary_passes else "fail",
            "pass" if release_passes else "fail", "; not printed: " + ", ".join(missing) if missing else ""))
    print("%d passed, %d failed" % (len(CASES) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

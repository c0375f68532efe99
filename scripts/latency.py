#!/usr/bin/env python3
import glob
import hashlib
import json
import re
import sys
from pathlib import Path

from checklib import ROOT, Miss, check

LIMIT_CYCLES = 24.0


# a report counts only for the sources it ran: every rtl, sim and tb file that it lists must be unchanged
def changed_sources(report):
    sources = {name: digest for name, digest in report.get("inputs", {}).items() if name.startswith(("rtl/", "sim/", "tb/"))}
    if not any(name.startswith("rtl/") for name in sources):
        return ["its list of rtl inputs, which is empty"]
    changed = []
    for name, digest in sources.items():
        path = ROOT / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def from_report(path, report):
    bench = report["checks"]["bench"]
    runs = ", ".join(f"{item['name']} {item['status']}" for item in bench.get("items", []))
    print(f"latency: {path}, bench {bench['status']} ({runs or 'no runs'})")
    if bench["status"] != "pass":
        raise Miss(f"{path}: the bench did not pass, so its latency does not count")
    if "bench_latency_cycles" not in report.get("figures", {}):
        raise Miss(f"{path} has no bench_latency_cycles: no passing run printed FIGURE latency_cycles")
    return float(report["figures"]["bench_latency_cycles"])


def from_log(path):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    values = [match[1] for line in lines if (match := re.fullmatch(r"FIGURE +latency_cycles +([-+\d.eE]+)", line))]
    print(f"latency: {path}")
    if not values:
        raise Miss(f"{path} prints no FIGURE latency_cycles")
    printed = [line for line in lines if not line.startswith(("- ", "FIGURE "))]
    if not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Miss(f"{path} is not a passing run, so its latency does not count")
    return float(values[-1])


def body():
    paths = sorted({Path(name) for pattern in sys.argv[1:] for name in glob.glob(pattern)},
                   key=lambda path: path.stat().st_mtime)
    reports, stale = {}, []
    for path in paths:
        if path.suffix != ".json":
            continue
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            raise Miss(f"{path} is not a readable report") from None
        if "bench" not in report.get("checks", {}):
            continue
        changed = changed_sources(report)
        if changed:
            stale.append(f"{path} ({changed[0]})")
            continue
        reports[path] = report
    if stale:
        print(f"latency: {len(stale)} reports of other sources are left out, newest {stale[-1]}")
    logs = [path for path in paths if path.suffix == ".log"]
    if not reports and not logs:
        raise Miss(f"no sign-off report with a bench run of the current sources ({len(stale)} of other ones), and no bench log, "
                   f"in {' '.join(sys.argv[1:]) or 'the arguments'}")
    newest = max([*reports, *logs], key=lambda path: path.stat().st_mtime)
    cycles = from_report(newest, reports[newest]) if newest.suffix == ".json" else from_log(newest)
    return cycles <= LIMIT_CYCLES, f"{cycles:g}cycles"


if __name__ == "__main__":
    check("latency", f"{LIMIT_CYCLES:g}cycles", body)

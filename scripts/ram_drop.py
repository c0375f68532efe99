#!/usr/bin/env python3
# Static drop at the top with each RAM at the requirements' figure for the drop analysis (3 mW a 64x64 RAM, 1.5 mW a
# 32x46 RAM). sign-off adds its macro_mw to a RAM's Liberty power and takes no adder below zero, so it cannot take the
# RAMs at those figures, which lie below the Liberty power of the workload; this check stands in for that one point.
# Standard cells carry the power of the top's sign-off power report, each partition its own sign-off run's power,
# and each rail is fed at the bump points of flow/deskew_station/bump_sources.py.
import argparse
import json
import re
import subprocess
import sys

from checklib import ROOT, Miss, check, need, records, run_tcl, work

LIMIT_PCT = 2.0
RAM_MW = {"fakeregfile_64x64": 3.0, "fakeregfile_32x46": 1.5}
VOLTS = 0.7


def partition_mw(report):
    figures = json.loads(need(report, "partition sign-off report").read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise Miss(f"{report} has no power_mw")
    return float(figures["power_mw"])


def feed_points(rail, generator):
    text = subprocess.run([sys.executable, str(need(generator, "feed point generator"))], capture_output=True,
                          text=True, check=True).stdout
    for line in text.splitlines():
        if line.startswith(f"sources.{rail} ="):
            return [float(value) for pair in re.findall(r'"M9", ([0-9.]+), ([0-9.]+)', line) for value in pair]
    raise Miss(f"{generator} printed no points for {rail}")


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--powers", required=True, help="the top's sign-off power report (instances.tsv)")
    parser.add_argument("--partition-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--points", default=str(ROOT / "flow/deskew_station/bump_sources.py"))
    parser.add_argument("--ram-mw", nargs=2, action="append", metavar=("MASTER", "MW"),
                        help="a RAM's power in mW, in place of the requirements' figure")
    arguments = parser.parse_args()
    ram_mw = dict(RAM_MW)
    for master, mw in arguments.ram_mw or []:
        ram_mw[master] = float(mw)
    octet_mw = partition_mw(arguments.partition_report)
    folder = work("ram_drop")
    worst = 0.0
    for rail in ("VDD", "VSS"):
        points = feed_points(rail, arguments.points)
        text = run_tcl("openroad", "ram_drop.tcl", {
            "odb": need(arguments.odb, "top layout"), "rail": rail, "volts": VOLTS,
            "powers": need(arguments.powers, "power report"), "octet_mw": octet_mw,
            "macro_mw": " ".join(f"{master} {mw}" for master, mw in ram_mw.items()),
            "points": " ".join(str(value) for value in points), "voltages": folder / f"{rail}.voltage.csv",
        }, folder, rail, minutes=40, threads=2)
        cells, macros = (int(value) for value in records(text, "POWERS")[0])
        rams = [fields for fields in records(text, "MACRO") if fields[1] in ram_mw]
        if cells == 0 or len(rams) != 18:
            raise Miss(f"{rail}: {cells} cell powers and {len(rams)} RAMs set, where 18 RAMs stand at the top")
        found = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text)
        if not found:
            raise Miss(f"{rail}: the analysis printed no percentage drop; see {folder / rail}.log")
        drop = float(found[1])
        print(f"ram_drop {rail}: {drop:.2f}% with {cells} cell powers, the RAMs at "
              f"{', '.join(f'{m} {mw:g} mW' for m, mw in ram_mw.items())}, each partition at {octet_mw:.2f} mW, "
              f"{len(points) // 2} feed points")
        worst = max(worst, drop)
    return worst <= LIMIT_PCT, f"{worst:.2f}%"


if __name__ == "__main__":
    check("ram_drop", f"{LIMIT_PCT:g}%", body)

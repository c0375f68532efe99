#!/usr/bin/env python3
import argparse
import json

from checklib import Miss, check, need

LIMIT_PCT = 15.0


# a level's standard cells: its power less its rams, hardened partitions and pads
def cell_power(path):
    report = json.loads(need(path, "power report").read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Miss(f"{path} ran no power check")
    if power["status"] != "pass":
        failed = [f"{item['name']}: {item.get('text', '')}" for item in power.get("items", []) if item["status"] != "pass"]
        raise Miss(f"{path}: the power check did not pass ({', '.join(failed) or power['status']})")
    figures = power.get("figures", {})
    if "power_mw" not in figures:
        raise Miss(f"{path} has no power_mw")
    value = lambda name: figures[name]["value"] if isinstance(figures.get(name), dict) else figures.get(name, 0.0)
    window = next((note for note in power.get("notes", []) if note.startswith("activity is counted from")), "the whole run")
    return value("power_mw") - value("macro_power_mw") - value("pad_power_mw"), window


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "COPIES", "FULL", "IDLE"))
    full_total = idle_total = 0.0
    for name, copies, full_report, idle_report in parser.parse_args().level:
        full, full_window = cell_power(full_report)
        idle, idle_window = cell_power(idle_report)
        if full_window == idle_window:
            raise Miss(f"{name}: both runs count the same window ({full_window}), so the windows were not applied")
        print(f"idle_power {name} x{copies}: full load {full:.4g} mW ({full_window}), idle {idle:.4g} mW ({idle_window}), "
              f"{100.0 * idle / full if full > 0 else float('nan'):.1f}% of its full load")
        full_total += int(copies) * full
        idle_total += int(copies) * idle
    if full_total <= 0:
        raise Miss("the full-load standard-cell power is not above zero")
    share = 100.0 * idle_total / full_total
    print(f"idle_power station: {idle_total:.4g} mW idle against {full_total:.4g} mW at full load")
    return share <= LIMIT_PCT, f"{share:.1f}%"


if __name__ == "__main__":
    check("idle_power", f"{LIMIT_PCT:g}%", body)

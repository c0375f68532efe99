#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import flatlib
from checklib import ROOT, Miss, check, records, work

MODES = ["f32", "f16", "scan_shift"]


def sdc_text(path, seen=()):
    if path in seen:
        return ""
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    text = re.sub(r"\\\n", " ", path.read_text())
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    for line in list(lines):
        sourced = re.match(r"\s*source\s+(\S+)", line)
        if sourced and not sourced[1].startswith("/opt/"):
            lines.append(sdc_text(ROOT / sourced[1], (*seen, path)))
    return "\n".join(lines)


def clock_path_limit(text, path):
    limits = []
    for line in text.splitlines():
        if "set_max_transition" not in line:
            continue
        if "-clock_path" in line:
            values = [word for word in line.split()[1:] if re.fullmatch(r"[\d.]+", word)]
            if len(values) != 1:
                raise Miss(f"{path}: cannot read the limit of '{line.strip()}'")
            limits.append(float(values[0]))
        elif re.search(r"get_clocks|all_clocks", line):
            raise Miss(f"{path}: '{line.strip()}' limits clocks without -clock_path, which this check does not read")
    return min(limits) if limits else None


def body():
    parser = argparse.ArgumentParser()
    flatlib.add_arguments(parser)
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL/MODE.sdc")
    arguments = parser.parse_args()
    levels = [arguments.top[0]] + [name for name, _, _ in arguments.partition]
    limits = {}
    for level in levels:
        for mode in MODES:
            path = Path(arguments.constraints) / level / f"{mode}.sdc"
            limit = clock_path_limit(sdc_text(ROOT / path if not path.is_absolute() else path), path)
            if limit is not None:
                limits[(level, mode)] = (limit, path)
    if not limits:
        print(f"clock_slew: not applicable, because no SDC of {', '.join(levels)} sets a clock-path slew limit "
              f"(set_max_transition -clock_path)")
        return True, "n/a", "none"

    # the tightest limit of a mode binds the flat tree in that mode
    folder = work("clock_slew")
    views = flatlib.flat_views(arguments, flatlib.CORNERS)
    top = arguments.top[0]
    calls, keys = [], []
    for mode in MODES:
        bound = [value for (level, other), value in limits.items() if other == mode]
        if not bound:
            continue
        limit, path = min(bound)
        for corner in flatlib.CORNERS:
            netlists, spefs, *_ = views[corner]
            values = flatlib.settings(top, corner, netlists, spefs, Path(arguments.constraints) / top / f"{mode}.sdc")
            calls.append(("clock_slew.tcl", values | {"limit": limit}, folder, f"{mode}_{corner}", 90))
            keys.append((mode, corner, limit, path))
    for note in views["SS"][2]:
        print(f"clock_slew {note}")
    texts = flatlib.sessions(arguments.jobs, calls)
    worst_margin = None
    for (mode, corner, limit, path), text in zip(keys, texts):
        found = records(text, "SLEW")
        if len(found) != 1:
            raise Miss(f"the {mode} {corner} session printed no slew")
        pins, over, slew, pin = found[0]
        print(f"clock_slew {mode} {corner}: {pins} clock pins, {over} over {limit:g} ps ({path}), worst {slew} ps at {pin}")
        for fields in records(text, "OVER"):
            print(f"clock_slew {mode} {corner}: over at {fields[0]} {fields[1]} ps")
        margin = limit - float(slew)
        if worst_margin is None or margin < worst_margin[0]:
            worst_margin = (margin, float(slew), limit)
    estimated = [corner for corner, (*_, extracted) in views.items() if not extracted]
    if estimated:
        print(f"clock_slew: not judged, since the {', '.join(estimated)} views rest on estimated parasitics")
    return worst_margin[0] >= 0 and not estimated, f"{worst_margin[1]:.1f}ps", f"{worst_margin[2]:g}ps"


if __name__ == "__main__":
    check("clock_slew", "sdc", body)

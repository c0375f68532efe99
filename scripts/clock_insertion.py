#!/usr/bin/env python3
import argparse
import re

import flatlib
from checklib import Miss, check, records, work

CORE = {"f32": ("core_pll", 600.0), "f16": ("core_div2", 715.0)}
CORE_SKEW = 100.0
PCLK = ("pclk", 350.0, 80.0)
LIMITS = "600/715/100/350/80ps"


def measure(text, what):
    found = records(text, what)
    if len(found) != 1:
        raise Miss(f"the session printed {len(found)} {what} lines")
    return found[0]


def over(level, mode, what, value, limit):
    if value > limit:
        print(f"clock_insertion {level} {mode}: {what} {value:.1f} ps is over {limit:g} ps")
    return value <= limit


def body():
    parser = argparse.ArgumentParser()
    flatlib.add_arguments(parser, top_required=False)
    parser.add_argument("--core-root", default="core_clk", help="net at the output of the core clock root")
    parser.add_argument("--candidates", type=int, default=40)
    arguments = parser.parse_args()
    if not arguments.partition:
        raise Miss("give a --partition, whose pclk is measured from its pin")
    folder = work("clock_insertion")

    # core_clk flat from the top's root, pclk in each partition from its pin
    calls, extracted = [], True
    if arguments.top:
        top = arguments.top[0]
        netlists, spefs, notes, extracted = flatlib.flat_views(arguments, ["SS"])["SS"]
        for note in notes:
            print(f"clock_insertion {note}")
        for path in netlists:
            if not re.search(r"\bclkbuf_", path.read_text()):
                print(f"clock_insertion: {path.name} has no clock tree yet, so its clock nets are timed unbuffered")
        for mode, (clock, _) in CORE.items():
            values = flatlib.settings(top, "SS", netlists, spefs, f"constraints/{top}/{mode}.sdc")
            calls.append(("clock_insertion.tcl", values | {"clocks": clock, "root_net": arguments.core_root,
                                                          "candidates": arguments.candidates}, folder, f"{top}_{mode}", 60))
    else:
        print("clock_insertion: core_clk is not measured, since no top was given")
    for part, part_odb, part_signoff in arguments.partition:
        part_netlist, part_spef, note, part_extracted = flatlib.view(part, part_odb, part_signoff, "SS")
        if not arguments.top:
            print(f"clock_insertion {note}")
        extracted &= part_extracted
        for mode in CORE:
            values = flatlib.settings(part, "SS", [part_netlist], [".", part_spef], f"constraints/{part}/{mode}.sdc")
            calls.append(("clock_insertion.tcl", values | {"clocks": PCLK[0], "root_net": "",
                                                          "candidates": arguments.candidates}, folder, f"{part}_{mode}", 30))
    texts = flatlib.sessions(arguments.jobs, calls)

    passed, figures = bool(arguments.top), []
    if arguments.top:
        worst_skew = 0.0
        for (mode, (clock, limit)), text in zip(CORE.items(), texts):
            _, sinks, macro_sinks = measure(text, "SINKS")
            _, latest, pin = measure(text, "LATEST")
            _, skew, late_pin, early_pin, credit = measure(text, "SKEW")
            print(f"clock_insertion {top} {mode}: {clock} reaches {sinks} sinks ({macro_sinks} macro pins) behind "
                  f"{arguments.core_root}, insertion {float(latest):.1f} ps at {pin}, skew {float(skew):.1f} ps from "
                  f"{late_pin} to {early_pin} after {float(credit):.1f} ps of common-path credit, spread "
                  f"{measure(text, 'SPREAD')[1]} ps")
            passed &= over(top, mode, f"{clock} insertion", float(latest), limit)
            passed &= over(top, mode, f"{clock} skew", float(skew), CORE_SKEW)
            figures.append(f"{float(latest):.0f}")
            worst_skew = max(worst_skew, float(skew))
        figures.append(f"{worst_skew:.0f}")
        texts = texts[len(CORE):]
    else:
        figures += ["n/a"] * 3

    pclk_insertion = pclk_skew = 0.0
    for index, text in enumerate(texts):
        part, mode = arguments.partition[index // len(CORE)][0], list(CORE)[index % len(CORE)]
        _, sinks, _ = measure(text, "SINKS")
        _, latest, pin = measure(text, "LATEST")
        _, skew, late_pin, early_pin, credit = measure(text, "SKEW")
        print(f"clock_insertion {part} {mode}: pclk reaches {sinks} sinks, insertion from the pin {float(latest):.1f} ps "
              f"at {pin}, skew {float(skew):.1f} ps from {late_pin} to {early_pin} after {float(credit):.1f} ps of credit")
        passed &= over(part, mode, "pclk insertion", float(latest), PCLK[1])
        passed &= over(part, mode, "pclk skew", float(skew), PCLK[2])
        pclk_insertion = max(pclk_insertion, float(latest))
        pclk_skew = max(pclk_skew, float(skew))
    figures += [f"{pclk_insertion:.0f}", f"{pclk_skew:.0f}"]

    # estimated parasitics give a figure, never a pass
    if not extracted:
        print("clock_insertion: not judged, since a view rests on estimated parasitics")
    return passed and extracted, "/".join(figures) + "ps"


if __name__ == "__main__":
    check("clock_insertion", LIMITS, body)

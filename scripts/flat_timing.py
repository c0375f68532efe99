#!/usr/bin/env python3
import argparse
import re

import flatlib
from checklib import Miss, check, records, work

MODES = ["f32", "f16", "scan_shift"]


def body():
    parser = argparse.ArgumentParser()
    flatlib.add_arguments(parser)
    arguments = parser.parse_args()
    folder = work("flat_timing")
    top = arguments.top[0]
    views = flatlib.flat_views(arguments, flatlib.CORNERS)

    # clocks are propagated once every level has its tree
    treeless = [path for netlists, *_ in views.values() for path in netlists if not re.search(r"\bclkbuf_", path.read_text())]
    propagated = 0 if treeless else 1
    for note in views["SS"][2] + (views["FF"][2] if views["FF"][2] != views["SS"][2] else []):
        print(f"flat_timing {note}")
    print(f"flat_timing: clocks {'propagated' if propagated else 'ideal, since ' + treeless[0].name + ' has no clock tree yet'}")

    calls, keys = [], []
    for mode in MODES:
        for corner, rc in flatlib.CORNERS.items():
            netlists, spefs, *_ = views[corner]
            values = flatlib.settings(top, corner, netlists, spefs, f"constraints/{top}/{mode}.sdc", propagated)
            calls.append(("flat_timing.tcl", values, folder, f"{mode}_{corner}", 90))
            keys.append((mode, corner, rc))
    texts = flatlib.sessions(arguments.jobs, calls)

    worst = None
    for (mode, corner, rc), text in zip(keys, texts):
        annotation = records(text, "ANNOTATION")
        slack = {fields[0]: (float(fields[1]), float(fields[2])) for fields in records(text, "SLACK")}
        if len(annotation) != 1 or set(slack) != {"setup", "hold"}:
            raise Miss(f"the {mode} {corner} session printed no slack; see {folder / f'{mode}_{corner}.log'}")
        if int(annotation[0][0]):
            if views[corner][3]:
                raise Miss(f"{annotation[0][0]} drivers have no parasitics in {mode} {corner}")
            print(f"flat_timing {mode} {corner}: {annotation[0][0]} drivers have no estimated parasitics")
        ends = {fields[0]: fields[1] for fields in records(text, "WORST")}
        print(f"flat_timing {mode} {corner} ({rc} RC): setup WNS {slack['setup'][0]:.1f} ps TNS {slack['setup'][1]:.1f} ps "
              f"at {ends.get('setup', '-')}, hold WNS {slack['hold'][0]:.1f} ps TNS {slack['hold'][1]:.1f} ps at {ends.get('hold', '-')}")
        for check_name, (wns, _) in slack.items():
            if worst is None or wns < worst:
                worst = wns
    # estimated parasitics give a figure, never a pass
    estimated = [corner for corner, (*_, extracted) in views.items() if not extracted]
    if estimated:
        print(f"flat_timing: not judged, since the {', '.join(estimated)} views rest on estimated parasitics")
    return worst >= 0 and not estimated, f"{worst:.1f}ps"


if __name__ == "__main__":
    check("flat_timing", "0ps", body)

import filecmp
import os
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import ROOT, Miss, need, run_tcl, work

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_LIBS = [KIT / "lib" / "NLDM" / "fakeregfile_64x64.lib", KIT / "lib" / "NLDM" / "fakeregfile_32x46.lib"]
CORNERS = {"SS": "max", "FF": "min"}


def add_arguments(parser, top_required=True):
    parser.add_argument("--top", nargs=3, required=top_required, metavar=("NAME", "ODB", "SIGNOFF_DIR"))
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("NAME", "ODB", "SIGNOFF_DIR"))
    parser.add_argument("--jobs", type=int, default=2)


COMPARED = {}


def same_layout(first, second):
    key = (str(Path(first).resolve()), str(Path(second).resolve()))
    if key not in COMPARED:
        COMPARED[key] = filecmp.cmp(first, second, shallow=False)
    return COMPARED[key]


def view(name, odb, signoff, corner):
    # Sign-off's netlist and extracted parasitics count only where that run exported this very database, else the
    # database's own netlist is timed with parasitics estimated from its placement.
    odb = need(odb, f"{name} database")
    netlist = Path(signoff) / "layout" / "final.v"
    spef = Path(signoff) / "parasitics" / f"{corner}.spef"
    exported = Path(signoff) / "layout" / "final.odb"
    reason = "no extraction yet"
    if netlist.is_file() and spef.is_file():
        if not exported.is_file():
            raise Miss(f"{signoff} has parasitics but no layout/final.odb to show which database they belong to")
        if same_layout(exported, odb):
            return netlist, spef, f"{name}: {netlist} with extracted parasitics {spef}", True
        reason = f"{signoff} was extracted from another database"
    folder = work(f"views/{name}")
    netlist, spef = folder / f"{name}.v", folder / f"{name}.spef"
    stamp = folder / "source.txt"
    source = f"{odb.resolve()} {odb.stat().st_mtime}"
    if not (stamp.is_file() and stamp.read_text() == source and netlist.is_file() and spef.is_file()):
        stamp.unlink(missing_ok=True)
        run_tcl("openroad", "export_view.tcl", {"odb": odb, "netlist": netlist, "spef": spef}, folder, "export", minutes=30)
        stamp.write_text(source)
    return netlist, spef, f"{name}: {odb} with parasitics estimated from the placement's wire RC ({reason})", False


def flat_views(arguments, corners):
    # the top with every partition copy linked flat, at each corner
    views = {}
    for corner in corners:
        name, odb, signoff = arguments.top
        netlist, spef, note, extracted = view(name, odb, signoff, corner)
        netlists, spefs, notes = [netlist], [".", spef], [note]
        text = netlist.read_text()
        for part, part_odb, part_signoff in arguments.partition:
            part_netlist, part_spef, part_note, part_extracted = view(part, part_odb, part_signoff, corner)
            extracted &= part_extracted
            copies = re.findall(rf"^\s*{part}\s+(\S+)\s*\(", text, re.M)
            if not copies:
                raise Miss(f"{netlist} places no {part}")
            netlists.insert(0, part_netlist)
            for copy in copies:
                spefs += [copy.lstrip("\\"), part_spef]
            notes.append(f"{part_note}, as {' '.join(copy.lstrip(chr(92)) for copy in copies)}")
        views[corner] = (netlists, spefs, notes, extracted)
    return views


# the partition copies are the instances that take a parasitics file of their own
def settings(top, corner, netlists, spefs, sdc, propagated=1):
    return {"top": top, "corner": corner, "macro_libs": " ".join(map(str, MACRO_LIBS)),
            "netlists": " ".join(map(str, netlists)), "spefs": " ".join(map(str, spefs)),
            "partitions": " ".join(str(path) for path in spefs[2::2]),
            "sdc": ROOT / need(sdc, "constraints"), "propagated": propagated}


def sessions(jobs, calls):
    with ThreadPoolExecutor(max_workers=max(1, min(jobs, 4))) as pool:
        futures = [pool.submit(run_tcl, "sta", *call) for call in calls]
        return [future.result() for future in futures]

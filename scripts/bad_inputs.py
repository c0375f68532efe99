#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

import flatlib
from checklib import ROOT, Miss, need, run_tcl

CASES = ROOT / "tests" / "cases" / "own_checks"
WIRE_SCALE = 5.0
SLEW_LIMIT_PS = 10


def signoff_copy(folder, odb, netlist, spefs):
    # a sign-off folder of the good database whose netlist or parasitics are replaced
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()
    (folder / "layout" / "final.odb").symlink_to(odb.resolve())
    (folder / "layout" / "final.v").symlink_to(netlist.resolve())
    for corner, spef in spefs.items():
        (folder / "parasitics" / f"{corner}.spef").symlink_to(spef.resolve())
    return folder


def scaled_spef(source, target, scale):
    # every resistance and capacitance of the extraction times the scale, as on a layout with far worse wires
    section = None
    with source.open() as lines, target.open("w") as output:
        for line in lines:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                line = f"*D_NET {words[1]} {float(words[2]) * scale:g}\n"
            elif words[:1] in (["*CAP"], ["*RES"]):
                section = words[0]
            elif words[:1] in (["*END"], ["*CONN"]):
                section = None
            elif section and len(words) >= 3 and words[0].isdigit():
                line = " ".join(words[:-1] + [f"{float(words[-1]) * scale:g}"]) + "\n"
            output.write(line)
    return target


def edited_instance(text, pattern, pin, value):
    # the first instance whose cell matches, with one pin tied to a constant
    found = re.search(rf"^\s*{pattern}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        raise Miss(f"no instance of {pattern} in the netlist")
    body = found[2]
    connection = re.search(rf"\.{pin}\s*\(([^()]*)\)", body)
    if not connection:
        raise Miss(f"{found[1]} has no pin {pin}")
    edited = body[:connection.start(1)] + value + body[connection.end(1):]
    return text[:found.start(2)] + edited + text[found.end(2):], found[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--octet", nargs=3, required=True, metavar=("ODB", "SIGNOFF_DIR", "FLOORPLAN_ODB"))
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    odb, signoff, floorplan = (ROOT / name for name in arguments.octet)

    # the partition's netlist and extraction, from the sign-off run of this database
    netlist = need(signoff / "layout" / "final.v", "sign-off netlist")
    spef = need(signoff / "parasitics" / "SS.spef", "slow-corner parasitics")
    fast_spef = need(signoff / "parasitics" / "FF.spef", "fast-corner parasitics")
    if not flatlib.same_layout(need(signoff / "layout" / "final.odb", "sign-off database"), need(odb, "database")):
        raise Miss(f"{signoff} was exported from another database than {odb}")
    text = netlist.read_text()

    # slvt share: every cell swapped to its SLVT twin, and a database cut short
    (out / "all_slvt.v").write_text(re.sub(r"\b(\w+_ASAP7_75t_)(L|R)\b", r"\1SL", text))
    with odb.open("rb") as source:
        (out / "truncated.odb").write_bytes(source.read(odb.stat().st_size // 3))

    # clock insertion and flat timing: the slow corner's wires five times worse
    wires = out / "slow_wires"
    scaled = scaled_spef(spef, out / "slow_wires.spef", WIRE_SCALE)
    signoff_copy(wires, odb, netlist, {"SS": scaled, "FF": fast_spef})

    # scan shift: one flop's scan input cut, and another's scan enable held low
    cut, name = edited_instance(text, r"SDFHx\d_ASAP7_75t_\w+", "SI", "1'b0")
    (out / "scan_in_cut.v").write_text(cut)
    signoff_copy(out / "scan_in_cut", odb, out / "scan_in_cut.v", {"SS": spef})
    print(f"bad_inputs: scan input of {name} tied low")
    held, name = edited_instance(text, r"SDFHx\d_ASAP7_75t_\w+", "SE", "1'b0")
    (out / "scan_enable_low.v").write_text(held)
    signoff_copy(out / "scan_enable_low", odb, out / "scan_enable_low.v", {"SS": spef})
    print(f"bad_inputs: scan enable of {name} tied low")

    # utilization: the floorplan with every second standard cell removed
    run_tcl("openroad", "bad_floorplan.tcl", {"odb": need(floorplan, "floorplan database"), "out": out / "thinned_floorplan.odb"},
            out, "thinned_floorplan", minutes=10)

    # reset check: an rtl copy in which a reset leaves the segment's port number unknown
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    segment = rtl / "unstripe_segment.sv"
    source = segment.read_text()
    reset_line = "      segment_port <= 4'd0;\n"
    if source.count(reset_line) != 1:
        raise Miss(f"{segment.name} no longer resets segment_port in one line")
    segment.write_text(source.replace(reset_line, "      segment_port <= segment_port;\n"))

    # clock slew: the partition's constraints with a clock-path slew limit below any real slew
    constraints = out / "constraints" / "lane_octet"
    constraints.mkdir(parents=True, exist_ok=True)
    for mode in ("f32", "f16", "scan_shift"):
        sdc = (ROOT / "constraints" / "lane_octet" / f"{mode}.sdc").read_text()
        if mode == "f32":
            sdc += f"set_max_transition -clock_path {SLEW_LIMIT_PS} [all_clocks]\n"
        (constraints / f"{mode}.sdc").write_text(sdc)

    # latency: a passing bench report of the current sources with a latency over the limit
    report = json.loads(need(CASES / "latency_report.json", "case").read_text())
    report["inputs"] = {str(path.relative_to(ROOT)): hashlib.sha256(path.read_bytes()).hexdigest()
                        for path in sorted((ROOT / "rtl").glob("*.sv"))}
    (out / "latency").mkdir(exist_ok=True)
    (out / "latency" / "report.json").write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Miss as error:
        print(f"bad_inputs: cannot make the inputs: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

KITS = ("ihp", "sky130")
DESIGNS = {"ihp": "design.json", "sky130": "designs/corr_top_sky130.json"}
FLOW_LISTS = {
    ("ihp", "corr_top"): "TOP_RTL",
    ("ihp", "corr_partition"): "PARTITION_RTL",
    ("sky130", "corr_top"): "SKY130_TOP_RTL",
    ("sky130", "corr_partition"): "SKY130_PARTITION_RTL",
}
RECORDS = {
    ("ihp", "corr_top"): "corr_top",
    ("ihp", "corr_partition"): "corr_partition",
    ("sky130", "corr_top"): "corr_top_sky130/top",
    ("sky130", "corr_partition"): "corr_top_sky130/partition",
}
LEVELS = ("corr_top", "corr_partition")

failures = []


def report(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def listing(paths):
    return ", ".join(sorted(paths)) if paths else "none"


# FILE CLASSES
def split_files(paths, kit, where):
    shared = set()
    wrappers = {}
    for path in paths:
        parts = pathlib.PurePosixPath(os.path.normpath(path)).parts
        if len(parts) == 2 and parts[0] == "rtl":
            shared.add(path)
        elif len(parts) == 3 and parts[0] == "rtl" and parts[1] == kit:
            wrappers[pathlib.PurePosixPath(path).stem] = path
        else:
            report(False, f"{where}: {path} is neither shared RTL nor a wrapper in rtl/{kit}")
    if len(set(paths)) != len(paths):
        report(False, f"{where}: a file is listed twice")
    return shared, wrappers


def compare_kits(shared, wrappers, where):
    only_ihp = shared["ihp"] - shared["sky130"]
    only_sky130 = shared["sky130"] - shared["ihp"]
    report(not only_ihp and not only_sky130,
           f"{where}: shared RTL equal ({len(shared['ihp'])} files)" if not only_ihp and not only_sky130 else
           f"{where}: shared RTL differs, IHP only: {listing(only_ihp)}; sky130 only: {listing(only_sky130)}")
    names = {kit: set(wrappers[kit]) for kit in KITS}
    report(names["ihp"] == names["sky130"],
           f"{where}: wrappers {listing(names['ihp'])} in both kits" if names["ihp"] == names["sky130"] else
           f"{where}: wrappers differ, IHP {listing(names['ihp'])}; sky130 {listing(names['sky130'])}")


# DESIGN CONFIGURATIONS
def design_files(root):
    files = {}
    for kit in KITS:
        path = root / DESIGNS[kit]
        design = json.loads(path.read_text())
        if not design.get("files"):
            raise RuntimeError(f"{DESIGNS[kit]} has no files list")
        missing = [name for name in design["files"] if not (root / name).is_file()]
        report(not missing, f"{DESIGNS[kit]}: every listed file exists" if not missing else
               f"{DESIGNS[kit]}: missing {listing(missing)}")
        files[kit] = list(design["files"])
    shared = {}
    wrappers = {}
    for kit in KITS:
        shared[kit], wrappers[kit] = split_files(files[kit], kit, DESIGNS[kit])
    compare_kits(shared, wrappers, "design configurations")
    return files


# FLOW FILE LISTS
def flow_lists(root):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    printer = "port-print-rtl: ; @" + " ".join(f'echo "{name}=$({name})";' for name in FLOW_LISTS.values())
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(root), "--eval", printer,
                             "port-print-rtl"], capture_output=True, text=True, timeout=300, env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"make could not print the flow file lists: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    lists = {}
    for key, name in FLOW_LISTS.items():
        if not values.get(name):
            raise RuntimeError(f"the flow gives no files in {name}")
        lists[key] = values[name]
    for level in LEVELS:
        shared = {}
        wrappers = {}
        for kit in KITS:
            shared[kit], wrappers[kit] = split_files(lists[(kit, level)], kit, f"flow list {FLOW_LISTS[(kit, level)]}")
        compare_kits(shared, wrappers, f"flow lists of {level}")
    return lists


# BUILD RECORDS
def sha1(path):
    return hashlib.sha1(path.read_bytes()).hexdigest()


def read_record(path):
    files = {}
    settings = []
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{40})  (\S+)", line)
        if match:
            files[match.group(2)] = match.group(1)
        elif line.strip():
            settings.append(line.strip())
    return files, settings


def build_records(root, flow_build, lists):
    for level in LEVELS:
        records = {}
        for kit in KITS:
            folder = flow_build / RECORDS[(kit, level)]
            record_path = folder / "synth.sum"
            netlist = folder / "synth.v"
            if not record_path.is_file() or not netlist.is_file():
                raise RuntimeError(f"{folder}: no synth.sum or synth.v, so the {kit} {level} synthesis is not built")
            report(netlist.stat().st_mtime >= record_path.stat().st_mtime,
                   f"{netlist} written after {record_path.name}")
            files, settings = read_record(record_path)
            rtl = {path: digest for path, digest in files.items() if path.startswith("rtl/")}
            listed = set(lists[(kit, level)])
            report(set(rtl) == listed,
                   f"{record_path}: the synthesis read the {len(listed)} files of the flow list" if set(rtl) == listed
                   else f"{record_path}: the synthesis read {listing(set(rtl) - listed)} beyond the flow list and "
                        f"missed {listing(listed - set(rtl))}")
            changed = [path for path, digest in rtl.items()
                       if not (root / path).is_file() or sha1(root / path) != digest]
            report(not changed, f"{record_path}: every file read is unchanged in the checkout" if not changed else
                   f"{record_path}: synthesized before a change to {listing(changed)}")
            for setting in settings:
                name, _, value = setting.partition("=")
                if name == "channels":
                    report(value == "", f"{record_path}: {level} synthesized with its CHANNELS default" if value == ""
                           else f"{record_path}: CHANNELS={value} is not recorded for the other kit")
            records[kit] = rtl
        shared = {}
        wrappers = {}
        for kit in KITS:
            shared[kit], wrappers[kit] = split_files(list(records[kit]), kit, f"{level} {kit} build record")
        compare_kits(shared, wrappers, f"files read by the {level} synthesis")
        different = sorted(path for path in shared["ihp"] & shared["sky130"]
                           if records["ihp"][path] != records["sky130"][path])
        report(not different, f"{level}: both kits synthesized the same content of every shared file"
               if not different else f"{level}: the kits synthesized different content of {listing(different)}")
    sky130 = flow_build / "corr_top_sky130"
    joined = sky130 / "synth.v"
    parts = [sky130 / "top" / "synth.v", sky130 / "partition" / "synth.v"]
    if not joined.is_file():
        raise RuntimeError(f"{joined} is missing")
    report(all(joined.stat().st_mtime >= part.stat().st_mtime for part in parts),
           f"{joined} joined after its top and partition netlists")


# WRAPPER PORTS
HEADER = re.compile(r"\bmodule\s+(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", re.S)
PORT = re.compile(r"(?:(input|output|inout)\s+)?(?:(wire|logic|reg|var\s+logic)\s+)?(?:(signed|unsigned)\s+)?"
                  r"(\[[^\]]+\])?\s*(\w+)")


def width(range_text):
    if not range_text:
        return 1
    high, _, low = range_text[1:-1].partition(":")
    try:
        if re.fullmatch(r"[0-9+\-*/() ]+", high + low) and low:
            return abs(eval(high) - eval(low)) + 1
    except (SyntaxError, ZeroDivisionError):
        pass
    return range_text.replace(" ", "")


def wrapper_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if modules != [path.stem]:
        raise RuntimeError(f"{path}: holds modules {modules}, expected only {path.stem}")
    header = HEADER.search(text)
    if not header:
        raise RuntimeError(f"{path}: module header not parsed")
    ports = {}
    direction = kind = range_text = None
    for entry in header.group(3).split(","):
        entry = " ".join(entry.split())
        match = PORT.fullmatch(entry)
        if not match:
            raise RuntimeError(f"{path}: port declaration '{entry}' not parsed")
        if match.group(1):
            direction, kind, range_text = match.group(1), match.group(2), match.group(4)
        elif match.group(2) or match.group(4):
            raise RuntimeError(f"{path}: port declaration '{entry}' has a type but no direction")
        if direction is None:
            raise RuntimeError(f"{path}: non-ANSI port list, not parsed")
        ports[match.group(5)] = (direction, match.group(3) or "", width(range_text))
    parameters = " ".join(header.group(2).split()) if header.group(2) else ""
    return parameters, ports


def port_text(port):
    if port is None:
        return "absent"
    direction, sign, bits = port
    return " ".join(part for part in (direction, sign, f"{bits} bits" if isinstance(bits, int) else bits) if part)


def compare_wrappers(root):
    stems = {kit: {path.stem for path in (root / "rtl" / kit).glob("*.sv")} for kit in KITS}
    report(stems["ihp"] == stems["sky130"], f"rtl/ihp and rtl/sky130 hold the same wrappers ({listing(stems['ihp'])})"
           if stems["ihp"] == stems["sky130"] else
           f"wrapper folders differ, rtl/ihp {listing(stems['ihp'])}; rtl/sky130 {listing(stems['sky130'])}")
    for stem in sorted(stems["ihp"] & stems["sky130"]):
        parameters = {}
        ports = {}
        for kit in KITS:
            parameters[kit], ports[kit] = wrapper_ports(root / "rtl" / kit / f"{stem}.sv")
        same = ports["ihp"] == ports["sky130"] and parameters["ihp"] == parameters["sky130"]
        if same:
            report(True, f"{stem}: {len(ports['ihp'])} ports equal in both kits")
            continue
        for name in sorted(set(ports["ihp"]) | set(ports["sky130"])):
            ihp = ports["ihp"].get(name)
            sky130 = ports["sky130"].get(name)
            if ihp != sky130:
                report(False, f"{stem}: port {name} is {port_text(ihp)} on IHP and {port_text(sky130)} on sky130")
        if parameters["ihp"] != parameters["sky130"]:
            report(False, f"{stem}: parameters '{parameters['ihp']}' on IHP and '{parameters['sky130']}' on sky130")


def main():
    parser = argparse.ArgumentParser(description="Shared RTL and wrapper ports of the IHP and sky130 builds.")
    parser.add_argument("--root", default=".", help="checkout whose RTL, configurations and make files are read")
    parser.add_argument("--flow-build", default="build/flow", help="flow build folder with the synth.sum records")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)
    flow_build = pathlib.Path(arguments.flow_build)

    try:
        design_files(root)
        lists = flow_lists(root)
        for kit in KITS:
            design = set(json.loads((root / DESIGNS[kit]).read_text())["files"])
            flow = set(lists[(kit, "corr_top")])
            report(design == flow, f"{DESIGNS[kit]} lists the files of {FLOW_LISTS[(kit, 'corr_top')]}"
                   if design == flow else f"{DESIGNS[kit]} and {FLOW_LISTS[(kit, 'corr_top')]} differ, "
                   f"configuration only: {listing(design - flow)}; flow only: {listing(flow - design)}")
        build_records(root, flow_build, lists)
        compare_wrappers(root)
    except (OSError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        report(False, f"check could not run: {error}")

    if failures:
        print(f"PORT RTL FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("PORT RTL PASS")


if __name__ == "__main__":
    main()

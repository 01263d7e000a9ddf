import argparse
import math
import os
import re
import sys

SECTIONS = [
    "all paths",
    "by endpoint",
    "across the tile boundary",
    "fixed-latency paths",
]
FIGURES = [
    "setup_wns_ps",
    "setup_tns_ps",
    "hold_wns_ps",
    "hold_tns_ps",
    "broadcast_setup_ps",
    "broadcast_hold_ps",
    "bank_read_setup_ps",
    "bank_read_hold_ps",
]
SLACKS = ["setup_wns_ps", "hold_wns_ps", "broadcast_setup_ps", "broadcast_hold_ps",
          "bank_read_setup_ps", "bank_read_hold_ps"]


def read_report(path, corner, mode, source):
    problems = []
    if not os.path.isfile(path):
        return None, [f"{path}: missing"]
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] != "end":
        return None, [f"{path}: ends early, so its session failed"]
    values = {}
    for line in lines:
        words = line.split()
        if len(words) >= 2 and not line.startswith(" "):
            values.setdefault(words[0], " ".join(words[1:]))
    for section in SECTIONS:
        if not any(line.startswith(section) for line in lines):
            problems.append(f"{path}: no section '{section}'")
    for figure in FIGURES:
        if figure not in values:
            problems.append(f"{path}: no {figure}")
            continue
        try:
            values[figure] = float(values[figure])
        except ValueError:
            problems.append(f"{path}: {figure} is '{values[figure]}'")
    for key, expected in (("corner", corner), ("mode", mode), ("source", source)):
        if values.get(key) != expected:
            problems.append(f"{path}: {key} is {values.get(key)}, not {expected}")
    return values, problems


def resources(path):
    if not os.path.isfile(path):
        return ""
    with open(path) as record:
        found = re.search(r"resources ([\d.]+) s (\d+) kB", record.read())
    if not found:
        return ""
    return f"{float(found.group(1)):.0f} s, {int(found.group(2)) / 1e6:.1f} GB"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()
    # a development run on the placed databases reports negative slack and passes
    strict = arguments.source != "placed"

    rows = []
    problems = []
    negative = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            name = os.path.join(arguments.out, f"flat_{corner}_{mode}")
            values, found = read_report(name + ".rpt", corner, mode, arguments.source)
            problems += found
            if found:
                rows.append(f"{corner:6} {mode:6} report incomplete")
                continue
            figures = " ".join(f"{values[figure]:9.1f}" for figure in FIGURES)
            rows.append(f"{corner:6} {mode:6} {figures}  {resources(name + '.time')}")
            negative += [f"{corner} {mode} {figure} {values[figure]:.1f}"
                         for figure in SLACKS if values[figure] < 0 or math.isnan(values[figure])]

    first = ["setup WNS", "setup TNS", "hold WNS", "hold TNS", "broadcast", "broadcast", "bank read", "bank read"]
    second = ["", "", "", "", "setup", "hold", "setup", "hold"]
    header = (f"{'corner':6} {'mode':6} " + " ".join(f"{label:>9}" for label in first) + "  run time, peak memory\n"
              + f"{'':13} " + " ".join(f"{label:>9}" for label in second))
    if arguments.source == "placed":
        title = "flat timing of colonia_qrd in ps, development run: placed netlists, no parasitics, ideal clocks"
    else:
        title = "flat timing of colonia_qrd in ps, from sign-off's netlists and parasitics"
    text = "\n".join([title, header] + rows) + "\n"
    if negative:
        text += "negative slack:\n" + "".join(f"  {line}\n" for line in negative)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as summary:
        summary.write(text)
    print(text, end="")

    for problem in problems:
        print(f"flat timing: {problem}", file=sys.stderr)
    if problems:
        return 1
    if strict and negative:
        print("flat timing: negative slack", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

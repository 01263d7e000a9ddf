#!/usr/bin/env python3
"""Prints the RTL files that a top module needs, leaves first, by following instantiations in rtl/."""
import glob
import re
import sys

modules = {}
for path in sorted(glob.glob("rtl/*.sv")):
    for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
        modules[name] = path


def instantiated(path):
    text = re.sub(r"//.*", "", open(path).read())
    pattern = r"^\s*(\w+)\s*(?:#|\w+\s*\()"
    return sorted({name for name in re.findall(pattern, text, re.M) if name in modules})


order = []


def walk(name):
    path = modules[name]
    if path in order:
        return
    for child in instantiated(path):
        if modules[child] != path:
            walk(child)
    order.append(path)


walk(sys.argv[1])
print(" ".join(order))

#!/usr/bin/env python3
"""Endpoint slack of an ECO layout against its start layout.

Reads the sign-off timing tables (timing/MODE/CORNER/sta.tsv) of both runs
and the ECO's netlist. Endpoints in the fan-out of the new cells may move,
and so may those behind a net whose loads or wires changed (a net that the
patch taps, or a neighbour that the router moved), which are listed apart.
Every other endpoint must keep its setup and hold slack to within the noise
margin. Exits 1 if one of them lost more than the margin.

usage: eco_timing.py START_RUN ECO_RUN ECO_NETLIST NEW_CELLS CHANGED_NETS [--noise NS]
"""
import argparse
import os
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdf|dl|lgcp|slgcp)|RM_IHPSG13|IOPad|bondpad")


def read_slacks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"eco_timing: {path} is missing")
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"eco_timing: unread line in {path}: {line.strip()}")
        side, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
        key = (side, check, endpoint)
        slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit(f"eco_timing: no slack rows in {path}")
    return slacks


def fanout_endpoints(netlist, new_cells, start_nets=()):
    """Pins and ports reached through logic from the new cells' outputs, or
    from the nets given."""
    text = re.sub(r"//.*", "", open(netlist).read())
    loads = {}
    outputs = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = pin.group(2).strip().lstrip("\\")
            if not net:
                continue
            if pin.group(1) in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                outputs.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((name, cell, pin.group(1)))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
    reached = set()
    pending = [net for cell in new_cells for net in outputs.get(cell, [])] + list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.split("[")[0] in ports:
            reached.add(net)
        for name, cell, pin in loads.get(net, []):
            if SEQUENTIAL.search(cell):
                reached.add(f"{name}/{pin}")
            else:
                pending.extend(outputs.get(name, []))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_run")
    parser.add_argument("eco_run")
    parser.add_argument("eco_netlist")
    parser.add_argument("new_cells")
    parser.add_argument("changed_nets")
    parser.add_argument("--noise", type=float, default=0.005)
    arguments = parser.parse_args()

    new_cells = [line.split()[0] for line in open(arguments.new_cells) if line.strip()]
    fanout = fanout_endpoints(arguments.eco_netlist, new_cells)
    changed = [line.split("\t")[1].strip().replace("\\", "") for line in open(arguments.changed_nets) if line.strip()]
    behind = fanout_endpoints(arguments.eco_netlist, [], changed) - fanout
    print(f"eco_timing: {len(new_cells)} new cells reach {len(fanout)} endpoints; "
          f"{len(changed)} changed nets reach {len(behind)} more")

    failed = False
    for mode in ("func", "shift"):
        for corner in sorted(os.listdir(os.path.join(arguments.start_run, "timing", mode))):
            if not corner.startswith(("slow", "fast")):
                continue
            before = read_slacks(arguments.start_run, mode, corner)
            after = read_slacks(arguments.eco_run, mode, corner)
            missing = [key for key in before if key not in after]
            added = [key for key in after if key not in before]
            for side in ("max", "min"):
                keys = [key for key in before if key[0] == side and key in after]
                inside = [key for key in keys if key[2] in fanout]
                near = [key for key in keys if key[2] in behind]
                outside = [key for key in keys if key[2] not in fanout and key[2] not in behind]
                worse = sorted((after[key] - before[key], key) for key in outside
                               if after[key] - before[key] < -arguments.noise)
                moved_inside = [key for key in inside if abs(after[key] - before[key]) > arguments.noise]
                worst_before = min(before[key] for key in keys)
                worst_after = min(after[key] for key in keys)
                shift = max((abs(after[key] - before[key]) for key in outside), default=0.0)
                near_worse = sorted((after[key] - before[key], key) for key in near
                                    if after[key] - before[key] < -arguments.noise)
                name = "setup" if side == "max" else "hold"
                print(f"{mode} {corner} {name}: {len(keys)} endpoints, worst {worst_before:.4f} -> {worst_after:.4f} ns; "
                      f"fan-out {len(inside)} ({len(moved_inside)} moved over {arguments.noise} ns); "
                      f"behind changed nets {len(near)} ({len(near_worse)} lost over {arguments.noise} ns); "
                      f"others: largest change {shift:.4f} ns, {len(worse)} lost more than {arguments.noise} ns")
                for change, key in sorted((after[key] - before[key], key) for key in inside)[:3]:
                    print(f"  fan-out {key[1]} {key[2]}: {before[key]:.4f} -> {after[key]:.4f} ({change:+.4f})")
                for change, key in near_worse[:5]:
                    print(f"  behind changed net {key[1]} {key[2]}: {before[key]:.4f} -> {after[key]:.4f} ({change:+.4f})")
                for change, key in worse:
                    print(f"  LOST {key[1]} {key[2]}: {before[key]:.4f} -> {after[key]:.4f} ({change:+.4f})")
                failed = failed or bool(worse)
            for key in missing + added:
                if key[2] not in fanout and key[2] not in behind:
                    print(f"  {'only before' if key in missing else 'only after'}: {key[0]} {key[1]} {key[2]}")
                    failed = True
    print("eco_timing: FAIL" if failed else "eco_timing: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

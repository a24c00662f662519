#!/usr/bin/env python3
"""Power of a sign-off run by supply, and the pads' worst case.

power_by_supply.py DESIGN_JSON RUN [RUN ...]

Each RUN is a sign-off output folder whose power check has run. The pad
cells (sg13g2_IOPad*) count to IOVDD and every other instance to VDD. The
worst case scales each signal pad's measured power by the ratio of the
highest toggle rate that its interface allows to the workload's rate at
its pad pin. Where the workload counted more toggles at a pad pin than the
interface allows (a tri-state pin while its driver is off), its own rate
stands.
"""

import json
import re
import sys
from pathlib import Path

PAD_CELL = re.compile(r"sg13g2_IOPad")
SUPPLY_PAD = re.compile(r"sg13g2_IOPad(IO)?(Vdd|Vss)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Toggles in each period of a port's clock at the most the interface
# allows: a clock pin toggles twice, a data pin once. Test pins and the
# reset are static in function.
STATIC_PORTS = {"rst_n", "test_mode", "scan_en"}
CLOCK_PORTS = {"core_clk", "cb_clk", "pb_clk", "pb_clk_out", "spi_sclk"}


class Missing(Exception):
    pass


def port_clock(port):
    if port in CLOCK_PORTS:
        return "pb_clk" if port == "pb_clk_out" else port
    for prefix, clock in (("cb_", "cb_clk"), ("pb_", "pb_clk"), ("spi_", "spi_sclk")):
        if port.startswith(prefix):
            return clock
    raise Missing(f"no clock known for port {port}")


def most_toggles(port, periods):
    if port in STATIC_PORTS:
        return 0.0
    per_period = 2.0 if port in CLOCK_PORTS else 1.0
    return per_period / (periods[port_clock(port)] * 1e-9)


def read_periods(design_json):
    clocks = json.loads(Path(design_json).read_text()).get("clocks")
    if not clocks:
        raise Missing(f"{design_json} lists no clocks")
    return {clock["port"]: float(clock["period_ns"]) for clock in clocks}


def read_run(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = {}
    for name, figure in report.get("figures", {}).items():
        figures[name] = figure["value"] if isinstance(figure, dict) else figure
    for name in ("power_mw", "pad_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise Missing(f"{folder}/report.json has no figure {name}")

    instances = {}
    table = (folder / "power" / "instances.tsv").read_text().splitlines()
    if not table or table[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Missing(f"{folder}/power/instances.tsv has no header")
    for number, line in enumerate(table[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"instances.tsv line {number} not read: {line!r}")
        instances[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))

    activity = {}
    for number, line in enumerate((folder / "activity" / "activity.tcl").read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Missing(f"activity.tcl line {number} not read: {line!r}")
        activity[match.group(1)] = float(match.group(2))
    if not activity:
        raise Missing(f"{folder}/activity/activity.tcl gives no activity")

    corner = None
    script = (folder / "power" / "power.tcl").read_text()
    match = re.search(r"parasitics/(\S+)\.spef", script)
    if match:
        corner = match.group(1)
    return figures, instances, activity, corner


def port_of(instance):
    name = instance[len("u_pad_"):]
    match = re.fullmatch(r"(.+)_(\d+)", name)
    if match and match.group(1) in ("cb_data", "pb_data"):
        return f"{match.group(1)}[{match.group(2)}]"
    return name


def split(folder, periods):
    figures, instances, activity, corner = read_run(folder)
    pads = {name: row for name, row in instances.items() if PAD_CELL.match(row[0])}
    pad_w = sum(row[4] for row in pads.values())
    total_w = sum(row[4] for row in instances.values())
    if abs(pad_w * 1e3 - figures["pad_power_mw"]) > 0.01 or abs(total_w * 1e3 - figures["power_mw"]) > 0.01:
        raise Missing(f"{folder}: instances.tsv sums to {total_w * 1e3:.3f} mW with {pad_w * 1e3:.3f} mW of pads, "
                      f"the report gives {figures['power_mw']:.3f} and {figures['pad_power_mw']:.3f}")

    # Worst case of each signal pad, by its energy per toggle at the workload
    energy = {}
    rows = []
    above = []
    for name, (cell, internal, switching, leakage, total) in sorted(pads.items()):
        if SUPPLY_PAD.search(cell):
            continue
        key = f"{name}.pad"
        if key not in activity:
            raise Missing(f"{folder}: no activity for {key}")
        port = port_of(name)
        most = most_toggles(port, periods)
        if activity[key] > most:
            above.append(port)
            most = activity[key]
        rows.append([name, cell, port, activity[key], internal + switching, leakage, most])
        if activity[key] > 0:
            energy.setdefault(cell, []).append((internal + switching) / activity[key])

    worst_w = sum(row[4] for row in pads.values() if SUPPLY_PAD.search(row[0]))
    borrowed = []
    for row in rows:
        name, cell, port, toggles, dynamic, leakage, most = row
        if toggles > 0:
            per_toggle = dynamic / toggles
        elif most > 0:
            if cell not in energy:
                raise Missing(f"{folder}: {name} never toggles and no other {cell} does")
            per_toggle = max(energy[cell])
            borrowed.append(port)
        else:
            per_toggle = 0.0
        worst_w += leakage + per_toggle * most
        row.append(per_toggle * most + leakage)
    return figures, corner, pad_w, total_w, rows, worst_w, borrowed, above


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        periods = read_periods(sys.argv[1])
        for folder in sys.argv[2:]:
            figures, corner, pad_w, total_w, rows, worst_w, borrowed, above = split(folder, periods)
            print(f"run {folder} at {corner}")
            print(f"  total           {total_w * 1e3:8.2f} mW  (power_mw {figures['power_mw']:.2f})")
            print(f"  VDD             {(total_w - pad_w) * 1e3:8.2f} mW  core logic, clock tree, SRAMs")
            for part in ("clock", "sequential", "combinational", "macro"):
                name = f"{part}_power_mw"
                if name not in figures:
                    raise Missing(f"{folder}/report.json has no figure {name}")
                print(f"    {part:<13} {figures[name]:8.2f} mW")
            print(f"    leakage       {figures['leakage_power_mw']:8.2f} mW  of all instances, in the parts above")
            print(f"  IOVDD           {pad_w * 1e3:8.2f} mW  pad drivers and receivers, at the workload")
            print(f"  IOVDD worst     {worst_w * 1e3:8.2f} mW  every signal pin at its highest toggle rate")
            if above:
                print(f"    at the workload's rate, which is above the interface's highest: {', '.join(above)}")
            if borrowed:
                print(f"    from the energy of a toggling pad of the same cell: {', '.join(borrowed)}")
            for name, cell, port, toggles, dynamic, leakage, most, worst in sorted(rows, key=lambda row: -row[7]):
                print(f"    {port:<12} {cell:<22} {toggles / 1e6:9.3f} {most / 1e6:8.1f} Mtoggle/s "
                      f"{(dynamic + leakage) * 1e3:8.3f} {worst * 1e3:8.3f} mW")
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"power_by_supply: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

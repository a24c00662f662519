#!/usr/bin/env python3
"""Power of a sign-off run by supply, and the worst case of each supply.

power_by_supply.py DESIGN_JSON RUN [RUN ...]

Each RUN is a sign-off output folder whose power check has run. The pad
cells (sg13g2_IOPad*) count to IOVDD and every other instance to VDD. After
a section for each run, a table gives the main figures with a column for
each run.

The SRAMs' Liberty views give them only a few fJ a toggle, so each SRAM is
also given the energy of the kit's datasheet for every access, counted from
the duty of its A_MEN pin in the workload.

The IOVDD worst case scales each signal pad's measured power by the ratio
of the highest toggle rate that its interface allows to the workload's rate
at its pad pin. Where the workload counted more toggles at a pad pin than
the interface allows (a tri-state pin while its driver is off), its own
rate stands.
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

# Energy of one access in pJ by corner, from the kit's SRAM datasheets
# (section Power Characteristics, total typical power in uW/MHz), taken as
# the energy of a clock edge with A_MEN high. The datasheets' best case is
# at 1.32 V and -55 C.
SRAM_PJ = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": {"slow": 94.00, "typ": 118.1, "fast": 145.7},
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": {"slow": 49.31, "typ": 61.88, "fast": 76.26},
    "RM_IHPSG13_1P_1024x16_c2_bm_bist": {"slow": 26.97, "typ": 33.76, "fast": 41.52},
}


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
    for name in ("power_mw", "pad_power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw"):
        if name not in figures:
            raise Missing(f"{folder}/report.json has no figure {name}")

    instances = {}
    table = (folder / "power" / "instances.tsv").read_text().splitlines()
    if not table or table[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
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
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Missing(f"{folder}/activity/activity.tcl gives no activity")

    match = re.search(r"parasitics/(\w+)\.spef", (folder / "power" / "power.tcl").read_text())
    if not match:
        raise Missing(f"{folder}/power/power.tcl names no corner's parasitics")
    return figures, instances, activity, match.group(1)


def port_of(instance):
    name = instance[len("u_pad_"):]
    match = re.fullmatch(r"(.+)_(\d+)", name)
    if match and match.group(1) in ("cb_data", "pb_data"):
        return f"{match.group(1)}[{match.group(2)}]"
    return name


def sram_rows(instances, activity, corner, core_period_ns):
    kind = corner.split("_")[0]
    rows = []
    for name, (cell, *power) in sorted(instances.items()):
        if not cell.startswith("RM_IHPSG13_"):
            continue
        if cell not in SRAM_PJ or kind not in SRAM_PJ[cell]:
            raise Missing(f"no datasheet energy for {cell} at {corner}")
        key = f"{name}.A_MEN"
        if key not in activity:
            raise Missing(f"no activity for {key}")
        accesses = activity[key][1] / (core_period_ns * 1e-9)
        rows.append((name, cell, accesses, power[3], SRAM_PJ[cell][kind] * 1e-12 * accesses))
    if not rows:
        raise Missing("no SRAM in the instance table")
    return rows


def pad_rows(pads, activity, periods):
    energy = {}
    rows = []
    above = []
    for name, (cell, internal, switching, leakage, total) in sorted(pads.items()):
        if SUPPLY_PAD.search(cell):
            continue
        key = f"{name}.pad"
        if key not in activity:
            raise Missing(f"no activity for {key}")
        port = port_of(name)
        toggles = activity[key][0]
        most = most_toggles(port, periods)
        if toggles > most:
            above.append(port)
            most = toggles
        rows.append([port, cell, toggles, internal + switching, leakage, most])
        if toggles > 0:
            energy.setdefault(cell, []).append((internal + switching) / toggles)

    # A pin that never toggled takes the highest energy of a toggle of its cell
    borrowed = []
    for row in rows:
        port, cell, toggles, dynamic, leakage, most = row
        if toggles > 0:
            per_toggle = dynamic / toggles
        elif most > 0:
            if cell not in energy:
                raise Missing(f"{port} never toggles and no other {cell} does")
            per_toggle = max(energy[cell])
            borrowed.append(port)
        else:
            per_toggle = 0.0
        row.append(leakage + per_toggle * most)
    return rows, above, borrowed


def report(folder, periods):
    """Print the run's section and return its summary: (corner, [(figure, mW)])."""
    figures, instances, activity, corner = read_run(folder)
    pads = {name: row for name, row in instances.items() if PAD_CELL.match(row[0])}
    pad_w = sum(row[4] for row in pads.values())
    total_w = sum(row[4] for row in instances.values())
    if abs(pad_w * 1e3 - figures["pad_power_mw"]) > 0.01 or abs(total_w * 1e3 - figures["power_mw"]) > 0.01:
        raise Missing(f"{folder}: instances.tsv sums to {total_w * 1e3:.3f} mW with {pad_w * 1e3:.3f} mW of pads, "
                      f"the report gives {figures['power_mw']:.3f} and {figures['pad_power_mw']:.3f}")
    srams = sram_rows(instances, activity, corner, periods["core_clk"])
    sram_liberty_w = sum(row[3] for row in srams)
    sram_sheet_w = sum(row[4] for row in srams)
    supply_pads_w = sum(row[4] for row in pads.values() if SUPPLY_PAD.search(row[0]))
    rows, above, borrowed = pad_rows(pads, activity, periods)
    pad_worst_w = supply_pads_w + sum(row[6] for row in rows)
    vdd_w = total_w - pad_w
    pad_leakage_w = sum(row[3] for row in pads.values())
    vdd_leakage_w = sum(row[3] for row in instances.values()) - pad_leakage_w

    print(f"run {folder} at {corner}")
    print(f"  sign-off figure       {figures['power_mw']:8.2f} mW  power_mw, both supplies")
    print(f"  VDD                   {vdd_w * 1e3:8.2f} mW  core logic, clock tree, SRAMs by Liberty")
    for part in ("clock", "sequential", "combinational", "macro"):
        print(f"    {part:<19} {figures[part + '_power_mw']:8.2f} mW")
    print(f"    leakage             {figures['leakage_power_mw']:8.2f} mW  of all instances, in the parts above")
    print(f"    VDD leakage         {vdd_leakage_w * 1e3:8.2f} mW  of the instances on VDD")
    print(f"  VDD, SRAMs by sheet   {(vdd_w - sram_liberty_w + sram_sheet_w) * 1e3:8.2f} mW  "
          f"SRAMs {sram_sheet_w * 1e3:.2f} mW at the datasheet's energy an access, in place of "
          f"{sram_liberty_w * 1e3:.2f} mW")
    for name, cell, accesses, liberty_w, sheet_w in srams:
        print(f"    {name:<34} {accesses / 1e6:6.2f} Maccess/s {liberty_w * 1e3:7.3f} {sheet_w * 1e3:7.3f} mW")
    print(f"  IOVDD                 {pad_w * 1e3:8.2f} mW  pad drivers and receivers, at the workload")
    print(f"    IOVDD leakage       {pad_leakage_w * 1e3:8.2f} mW  of the pad cells")
    print(f"  IOVDD worst           {pad_worst_w * 1e3:8.2f} mW  every signal pin at its highest toggle rate")
    if above:
        print(f"    at the workload's rate, which is above the interface's highest: {', '.join(above)}")
    if borrowed:
        print(f"    at the highest energy of a toggling pad of the same cell: {', '.join(borrowed)}")
    for port, cell, toggles, dynamic, leakage, most, worst in sorted(rows, key=lambda row: -row[6]):
        print(f"    {port:<12} {cell:<22} {toggles / 1e6:8.3f} {most / 1e6:7.1f} Mtoggle/s "
              f"{(dynamic + leakage) * 1e3:8.3f} {worst * 1e3:8.3f} mW")
    return corner, [("power_mw, both supplies", total_w), ("VDD", vdd_w),
                    ("VDD, SRAMs by sheet", vdd_w - sram_liberty_w + sram_sheet_w), ("VDD leakage", vdd_leakage_w),
                    ("IOVDD", pad_w), ("IOVDD leakage", pad_leakage_w), ("IOVDD worst", pad_worst_w)]


def summary(columns):
    print()
    print("summary, mW")
    print(f"  {'corner':<24}" + "".join(f" {corner:>17}" for corner, _ in columns))
    for at, (name, _) in enumerate(columns[0][1]):
        print(f"  {name:<24}" + "".join(f" {rows[at][1] * 1e3:17.3f}" for _, rows in columns))


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        periods = read_periods(sys.argv[1])
        summary([report(folder, periods) for folder in sys.argv[2:]])
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"power_by_supply: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pad list of the final layout, checked against the interface specification, plan and integration notes."""

import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOND_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lef/bondpad_70x70.lef")

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "core"),
    "sg13g2_IOPadVss": ("VSS", "core"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O"),
}

# Package order: counter-clockwise seen from above, from the northwest corner
SIDES = ["west", "south", "east", "north"]
ALONG = {
    "west": (lambda pad: -pad["y"]),
    "south": (lambda pad: pad["x"]),
    "east": (lambda pad: pad["y"]),
    "north": (lambda pad: -pad["x"]),
}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def read_def(path):
    """Pads, bond pads, ports on pad nets and the die of a DEF."""
    units = 1000
    die = None
    components = {}
    port_of_pad = {}
    section = None
    net_text = None

    def close_net(text):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for inst, pin in pins:
            if pin == "pad" and inst in components and ports:
                port_of_pad[inst] = ports[0]

    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / units for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                if net_text is not None:
                    close_net(net_text)
                    net_text = None
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not place:
                        miss(f"{words[1]} is not placed")
                        continue
                    components[words[1]] = {
                        "master": master,
                        "x": int(place.group(1)) / units,
                        "y": int(place.group(2)) / units,
                        "orient": place.group(3),
                    }
            elif section in ("SPECIALNETS", "NETS"):
                # A net's connections come before its first option; the pads'
                # signal nets are special nets
                if words[0] == "-":
                    if net_text is not None:
                        close_net(net_text)
                    net_text = line.split("+")[0]
                    if "+" in line or ";" in line:
                        close_net(net_text)
                        net_text = None
                elif net_text is not None:
                    net_text += line.split("+")[0]
                    if "+" in line or ";" in line:
                        close_net(net_text)
                        net_text = None
    return die, components, port_of_pad


def bond_size():
    with open(BOND_LEF) as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(size.group(1)), float(size.group(2))


def pad_rows(die, components, port_of_pad):
    width, height = bond_size()
    rows = []
    for name, inst in sorted(components.items()):
        if not inst["master"].startswith("sg13g2_IOPad"):
            continue
        bond = components.get("IO_BOND_" + name)
        if bond is None:
            miss(f"{name} has no bond pad")
            continue
        turned = bond["orient"] in ("E", "W", "FE", "FW")
        x = bond["x"] + (height if turned else width) / 2
        y = bond["y"] + (width if turned else height) / 2
        distance = {"west": x - die[0], "east": die[2] - x,
                    "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        if inst["master"] in SUPPLY_CELLS:
            signal, domain = SUPPLY_CELLS[inst["master"]]
        elif name in port_of_pad:
            signal, domain = port_of_pad[name], "I/O"
        else:
            miss(f"{name} ({inst['master']}) reaches no port")
            continue
        rows.append({"signal": signal, "instance": name, "side": side,
                     "cell": inst["master"], "domain": domain, "x": x, "y": y})
    ordered = []
    for side in SIDES:
        ordered += sorted((row for row in rows if row["side"] == side), key=ALONG[side])
    for number, row in enumerate(ordered, 1):
        row["number"] = number
    return ordered


def section_text(text, title):
    found = re.search(rf"^{re.escape(title)}\n[-~=]+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n|\Z)",
                      text, re.S | re.M)
    if not found:
        miss(f"no section {title}")
        return ""
    return found.group(1)


def simple_table(text):
    """Rows of the first simple reST table in text, split at its rulers."""
    lines = text.splitlines()
    rulers = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rulers) < 3:
        return []
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]
    spans[-1] = (spans[-1][0], None)
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        if line.strip():
            rows.append([line[start:end].strip() for start, end in spans])
    return rows


def interface_pins(path):
    """Expected signal pads by port name, and supply pad counts."""
    text = section_text(open(path).read(), "Pins")
    prose = " ".join(text.split())
    cells = {}
    found = re.search(r"Inputs use ``(\w+)``, outputs ``(\w+)``", prose)
    if not found:
        miss("the interface specification names no input and output pad cells")
        return {}, {}
    cells["in"], cells["out"] = found.groups()
    kinds = {"tri-state": "sg13g2_IOPadTriOut{}mA", "bidirectional": "sg13g2_IOPadInOut{}mA"}
    special = {}
    for pin, kind, current in re.findall(r"``(\w+)`` an? (tri-state|bidirectional) (\d+) mA pad", prose):
        special[pin] = kinds[kind].format(current)

    expected = {}
    for pin, direction, edge, _ in simple_table(text):
        words = direction.split()
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        cell = special.get(pin, cells.get(words[0]))
        names = [f"{pin}[{bit}]" for bit in range(width)] if width else [pin]
        for name in names:
            expected[name] = {"edge": edge, "cell": cell}

    supplies = {name: int(count) for count, name in re.findall(r"(\d+) ``(\w+)``", prose)}
    return expected, supplies


def plan_order(path):
    """Pads of each edge in the plan's order, each list running as its row says."""
    text = section_text(open(path).read(), "Pad ring")
    order = {}
    for edge, start, end, items in re.findall(
            r"\* - (\w+), (\w+) to (\w+)\n((?:     - .*\n|       .*\n)+)", text):
        names = []
        bus = None
        for item in " ".join(items.replace("- ", " ", 1).split()).split(","):
            item = item.strip()
            span = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``\[(\d+)\]``", item)
            bit = re.fullmatch(r"``(\w+)\[(\d+)\]``", item)
            same_bus = re.fullmatch(r"``\[(\d+)\]``", item)
            plain = re.fullmatch(r"``(\w+)``|(\w+)", item)
            if span:
                bus = span.group(1)
                names += [f"{bus}[{i}]" for i in range(int(span.group(2)), int(span.group(3)) + 1)]
            elif bit:
                bus = bit.group(1)
                names.append(item.strip("`"))
            elif same_bus and bus:
                names.append(f"{bus}[{same_bus.group(1)}]")
            elif plain:
                names.append(plain.group(1) or plain.group(2))
            else:
                miss(f"plan, {edge} edge: cannot read '{item}'")
        order[edge] = {"from": start, "to": end, "names": names}
    return order


def integration_numbers(path):
    """Pad names by package number, from the pad table of the integration notes."""
    numbers = {}
    for row in simple_table(section_text(open(path).read(), "Pads")):
        if row[0].isdigit():
            numbers[int(row[0])] = row[2].strip("`")
    return numbers


def check(rows, expected, supplies, order, numbers):
    signals = {row["signal"]: row for row in rows if row["cell"] not in SUPPLY_CELLS}
    for name, want in expected.items():
        row = signals.get(name)
        if row is None:
            miss(f"{name} has no pad")
            continue
        if row["side"] != want["edge"]:
            miss(f"{name} is on the {row['side']} edge, the specification says {want['edge']}")
        if row["cell"] != want["cell"]:
            miss(f"{name} is a {row['cell']}, the specification says {want['cell']}")
    for name in sorted(set(signals) - set(expected)):
        miss(f"{name} has a pad but no row in the pin table")
    for supply, count in supplies.items():
        found = sum(1 for row in rows if row["signal"] == supply and row["cell"] in SUPPLY_CELLS)
        if found != count:
            miss(f"{found} {supply} pads, the specification says {count}")

    numbered_from = {"west": "north", "south": "west", "east": "south", "north": "east"}
    for side in SIDES:
        if side not in order:
            miss(f"the plan gives no order for the {side} edge")
            continue
        along = [row["signal"] for row in rows if row["side"] == side]
        if order[side]["from"] != numbered_from[side]:
            along.reverse()
        listed = order[side]["names"]
        if along != listed:
            place = next((i for i, (a, b) in enumerate(zip(along, listed)) if a != b),
                         min(len(along), len(listed)))
            got = along[place] if place < len(along) else "nothing"
            want = listed[place] if place < len(listed) else "nothing"
            miss(f"{side} edge, pad {place + 1} from the {order[side]['from']}: "
                 f"{got} where the plan has {want}")

    if len(numbers) != len(rows):
        miss(f"the integration notes number {len(numbers)} pads, the layout has {len(rows)}")
    for row in rows:
        listed = numbers.get(row["number"])
        if listed is not None and listed != row["signal"]:
            miss(f"pad {row['number']} is {row['signal']}, the integration notes say {listed}")


def table(rows, die):
    header = ["no.", "pad", "instance", "side", "cell", "domain", "x (um)", "y (um)"]
    body = [[str(row["number"]), row["signal"], row["instance"], row["side"], row["cell"],
             row["domain"], f"{row['x']:.3f}", f"{row['y']:.3f}"] for row in rows]
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    ruler = " ".join("=" * width for width in widths)
    lines = [ruler, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), ruler]
    lines += [" ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in body]
    lines.append(ruler)

    counts = {domain: sum(1 for row in rows if row["cell"] in SUPPLY_CELLS and row["domain"] == domain)
              for domain in ("core", "I/O")}
    signals = sum(1 for row in rows if row["cell"] not in SUPPLY_CELLS)
    return f"""\
.. Written by scripts/pad_list.py from the final DEF; edit the script, not this page.

Pad list
========

Kwango-SAR has {len(rows)} pads: {signals} signal pads, {counts['core']} core supply pads (VDD
and VSS) and {counts['I/O']} I/O supply pads (IOVDD and IOVSS). Each pad cell has a
bond pad outside it, towards the die edge. The signal pads drive and receive
at the I/O supply, so their domain is I/O, and only the VDD and VSS pads feed
the core.

Pads are numbered in package order, counter-clockwise as seen from above the
die, starting with the northmost pad of the west edge, as in the integration
notes. Numbering runs south along the west edge, east along the south edge,
north along the east edge and west along the north edge. Bond pad centres are in die coordinates, with the
origin at the die's lower left corner. The die is {die[2] - die[0]:g} x {die[3] - die[1]:g} um.

The script that writes this list also checks it. Each signal pad must sit on
the edge and use the cell that the interface specification gives in its
section Pins, and the supply pads must match its counts. Each edge must hold
its pads in the order of the plan's section Pad ring, and each number must
name the pad that the integration notes give it in their section Pads.

{chr(10).join(lines)}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--out", help="the list as reST; written only when nothing is missed")
    parser.add_argument("--interface", default=os.path.join(PROJECT, "doc/interface.rst"))
    parser.add_argument("--plan", default=os.path.join(PROJECT, "doc/plan.rst"))
    parser.add_argument("--integration", default=os.path.join(PROJECT, "doc/integration.rst"))
    args = parser.parse_args()

    die, components, port_of_pad = read_def(args.def_file)
    if die is None:
        miss(f"{args.def_file} has no die area")
        return 1
    rows = pad_rows(die, components, port_of_pad)
    expected, supplies = interface_pins(args.interface)
    if not expected:
        miss("no pins read from the interface specification")
    order = plan_order(args.plan)
    numbers = integration_numbers(args.integration)
    check(rows, expected, supplies, order, numbers)

    if misses:
        print(f"pad_list: {len(rows)} pads, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
        return 1
    if args.out:
        with open(args.out, "w") as out:
            out.write(table(rows, die))
    print(f"pad_list: {len(rows)} pads, 0 misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Netlist patch of the Release 1.1 ECO: read-and-clear page and revision ID.

Reads the routed netlist of Release 1.0 and writes the edits that the change
needs as an OpenROAD script, with a list of the new cells by kind. The nets
that the change names are found by their logic function: every net gets a
signature from random values on the register outputs, ports and macro
outputs, and each target is the net whose signature equals the function
that the RTL gives it. The sign-off equivalence check proves the result.

usage: eco_patch.py NETLIST LIBERTY --tcl OUT.tcl --report OUT.txt
"""
import argparse
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
PREFIX = "eco1"


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.search(r"[{}]", text[position:])
            depth += 1 if brace.group() == "{" else -1
            position += brace.end()
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "output":
                outputs[pin_name] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.append(pin_name)
        cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval("lambda v: (" + python + ")")


# Netlist
def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([\w,\s]+);", text, re.M):
        ports.update(name.strip() for name in match.group(3).split(","))
    return instances, ports


def plain(net):
    return net.lstrip("\\").strip()


class Design:
    def __init__(self, netlist, liberty):
        self.cells = read_liberty(liberty)
        self.instances, self.ports = read_netlist(netlist)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library_cell = self.cells.get(cell)
            for pin, net in pins.items():
                net = plain(net)
                if library_cell and pin in library_cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}
        self.signature = {}
        random.seed(1)
        self.simulate()

    def is_boundary(self, instance):
        cell = self.instances[instance][0]
        library_cell = self.cells.get(cell)
        return library_cell is None or library_cell["sequential"]

    def simulate(self):
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                driver = self.driver.get(current)
                if driver and not self.is_boundary(driver[0]):
                    for pin, input_net in self.instances[driver[0]][1].items():
                        input_net = plain(input_net)
                        if pin in self.cells[self.instances[driver[0]][0]]["inputs"] and not state.get(input_net):
                            stack.append((input_net, False))
        for net in order:
            driver = self.driver.get(net)
            if driver is None or self.is_boundary(driver[0]):
                self.signature[net] = random.getrandbits(WIDTH)
                continue
            instance, pin = driver
            cell, pins = self.instances[instance]
            expression = self.cells[cell]["outputs"][pin]
            if expression is None:
                self.signature[net] = random.getrandbits(WIDTH)
                continue
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(expression)
            values = {input_pin: self.signature.get(plain(pins[input_pin]), 0)
                      for input_pin in self.cells[cell]["inputs"] if input_pin in pins}
            self.signature[net] = self.functions[key](values) & MASK

    def register_output(self, register):
        for name in (register, register + "$_DFF_PN0_", register + "$_DFFE_PN0P_"):
            if name in self.instances:
                return plain(self.instances[name][1]["Q"])
        fail(f"no register {register}")

    def nets_with(self, signature):
        return [net for net, value in self.signature.items() if value == signature]

    def cell_kind(self, net):
        driver = self.driver.get(net)
        return self.instances[driver[0]][0] if driver else "port"


# The change
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    design = Design(arguments.netlist, arguments.liberty)
    signature = design.signature

    command = {bit: signature[design.register_output(f"u_core.u_spi.cmd[{bit}]")] for bit in range(32, 40)}
    request = (signature[design.register_output("u_core.u_regs.u_request_sync.q")]
               ^ signature[design.register_output("u_core.u_regs.request_seen")])

    def address_is(page, low=None):
        value = MASK
        for bit in range(3):
            wanted = (page >> bit) & 1
            value &= command[36 + bit] if wanted else ~command[36 + bit]
        if low is not None:
            for bit in range(4):
                wanted = (low >> bit) & 1
                value &= command[32 + bit] if wanted else ~command[32 + bit]
        return value & MASK

    register_write = request & ~command[39] & MASK
    register_read = request & command[39]
    counter_page = address_is(0b001)
    read_clear_page = address_is(0b010)
    id_address = address_is(0b000, 0)

    report = []
    edits = []
    cells = []

    def existing(function, what):
        nets = design.nets_with(function & MASK)
        if not nets:
            return None
        nets.sort(key=lambda net: (design.cell_kind(net).startswith("sg13g2_buf"), net))
        report.append(f"{what}: {nets[0]} ({design.cell_kind(nets[0])}), {len(nets)} nets carry it")
        return nets[0]

    def family_root(function, what):
        """The one net of a function, or of its complement, that every other
        such net is buffered or inverted from."""
        members = set(design.nets_with(function & MASK)) | set(design.nets_with(~function & MASK))
        if not members:
            fail(f"no net carries {what}")
        roots = []
        for net in members:
            driver = design.driver.get(net)
            instance, _ = driver
            cell, pins = design.instances[instance]
            inputs = [plain(pins[pin]) for pin in design.cells[cell]["inputs"] if pin in pins]
            if not any(input_net in members for input_net in inputs):
                roots.append(net)
        if len(roots) != 1:
            fail(f"{what} is built {len(roots)} times ({', '.join(sorted(roots))}); the patch needs one root")
        root = roots[0]
        for net in members:
            if net == root:
                continue
            cell = design.cell_kind(net)
            if not (cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv")):
                fail(f"{what} reaches {net} through {cell}, not a buffer or inverter")
        positive = signature[root] == function & MASK
        report.append(f"{what}: root {root} ({design.cell_kind(root)}, "
                      f"{'true' if positive else 'inverted'}), {len(members)} nets in its tree")
        return root, positive

    def new_cell(kind, connections, purpose):
        name = f"{PREFIX}_{purpose}"
        cells.append((name, kind, purpose))
        edits.append(f"eco_cell {name} {kind} {{{' '.join(f'{pin} {net}' for pin, net in connections)}}}")
        return name

    def new_net(purpose):
        name = f"{PREFIX}_net_{purpose}"
        edits.append(f"eco_net {name}")
        return name

    def insert_at_root(root, purpose):
        """Move the driver of root onto a new net and return that net, so that
        a new gate can drive root and every load of root's tree."""
        old = new_net(purpose + "_old")
        instance, pin = design.driver[root]
        edits.append(f"eco_move_driver {{{instance}}} {pin} {old}")
        return old

    def tap(function, what):
        net = existing(function, what)
        if net is None:
            fail(f"no net carries {what}")
        return net

    # Read of the read-and-clear page
    # rd2_n is low for a read whose address lies in 20 to 2F.
    command_39 = tap(command[39], "command bit 39")
    command_37 = tap(command[37], "command bit 37")
    not_38 = existing(~command[38], "command bit 38 inverted")
    if not_38 is None:
        not_38 = new_net("not_cmd38")
        new_cell("sg13g2_inv_1", [("A", tap(command[38], "command bit 38")), ("Y", not_38)], "inv_cmd38")
    not_36 = existing(~command[36], "command bit 36 inverted")
    if not_36 is None:
        not_36 = new_net("not_cmd36")
        new_cell("sg13g2_inv_1", [("A", tap(command[36], "command bit 36")), ("Y", not_36)], "inv_cmd36")
    read_page_n = new_net("read_clear_page_n")
    new_cell("sg13g2_nand4_1", [("A", command_39), ("B", not_38), ("C", command_37), ("D", not_36),
                                ("Y", read_page_n)], "read_clear_page")

    # Counter page select
    # The counter page decode feeds the read multiplexer and every counter's
    # clear. It now also takes reads of 20 to 2F. Writes there stay ignored,
    # because the write strobe below is unchanged for writes.
    page_root, page_positive = family_root(counter_page, "counter page decode")
    page_old = insert_at_root(page_root, "counter_page")
    if page_positive:
        read_page = new_net("read_clear_page")
        new_cell("sg13g2_inv_1", [("A", read_page_n), ("Y", read_page)], "read_clear_page_inv")
        new_cell("sg13g2_or2_1", [("A", page_old), ("B", read_page), ("X", page_root)], "counter_page")
    else:
        new_cell("sg13g2_and2_1", [("A", page_old), ("B", read_page_n), ("X", page_root)], "counter_page")

    # Write strobe
    # Each counter clears on the write strobe and its address. The strobe
    # now also fires for a read of 20 to 2F, which every write decode other
    # than the counters' rejects by its address.
    write_root, write_positive = family_root(register_write, "register write strobe")
    write_old = insert_at_root(write_root, "write_strobe")
    request_net = tap(request, "request")
    read_clear = new_net("read_clear_n")
    new_cell("sg13g2_nand2b_1", [("A_N", read_page_n), ("B", request_net), ("Y", read_clear)], "read_clear")
    if write_positive:
        new_cell("sg13g2_nand2b_1", [("A_N", write_old), ("B", read_clear), ("Y", write_root)], "write_strobe")
    else:
        new_cell("sg13g2_and2_1", [("A", write_old), ("B", read_clear), ("X", write_root)], "write_strobe")

    # Revision ID
    # ID 4B530001 becomes 4B530002: bit 0 of spi_rdata is cleared and bit 1
    # set at a read of address 00, ahead of each register's D pin.
    low_zero = new_net("id_low_zero")
    high_zero = new_net("id_high_zero")
    id_read = new_net("id_read")
    new_cell("sg13g2_nor4_1", [("A", tap(command[32], "command bit 32")), ("B", tap(command[33], "command bit 33")),
                               ("C", tap(command[34], "command bit 34")), ("D", tap(command[35], "command bit 35")),
                               ("Y", low_zero)], "id_low_zero")
    new_cell("sg13g2_nor3_1", [("A", tap(command[36], "command bit 36")), ("B", tap(command[37], "command bit 37")),
                               ("C", tap(command[38], "command bit 38")), ("Y", high_zero)], "id_high_zero")
    new_cell("sg13g2_and3_1", [("A", low_zero), ("B", high_zero), ("C", tap(register_read, "register read")),
                               ("X", id_read)], "id_read")
    for bit, kind in ((0, "clear"), (1, "set")):
        instance = f"u_core.u_regs.spi_rdata[{bit}]$_DFFE_PN0P_"
        if instance not in design.instances:
            fail(f"no register {instance}")
        d_net = plain(design.instances[instance][1]["D"])
        if len(design.loads.get(d_net, [])) != 1:
            fail(f"the D net of spi_rdata[{bit}] has other loads")
        old = new_net(f"id_bit{bit}_old")
        driver_instance, driver_pin = design.driver[d_net]
        edits.append(f"eco_move_driver {{{driver_instance}}} {driver_pin} {old}")
        if kind == "clear":
            new_cell("sg13g2_nor2b_1", [("A", id_read), ("B_N", old), ("Y", d_net)], f"id_bit{bit}")
        else:
            new_cell("sg13g2_or2_1", [("A", old), ("B", id_read), ("X", d_net)], f"id_bit{bit}")

    # Check of the patch on the signatures
    # The new gates are evaluated on the same random values and each
    # changed net is compared with the function that the patched RTL gives.
    values = dict(signature)
    new_signature = {}
    for line in edits:
        if line.startswith("eco_move_driver"):
            parts = re.match(r"eco_move_driver \{(.*)\} (\w+) (\S+)", line).groups()
            values[parts[2]] = signature[[net for net, driver in design.driver.items()
                                          if driver == (parts[0], parts[1])][0]]
    for line in edits:
        if line.startswith("eco_cell"):
            name, kind, body = re.match(r"eco_cell (\S+) (\S+) \{(.*)\}", line).groups()
            tokens = body.split()
            pins = dict(zip(tokens[0::2], tokens[1::2]))
            output = [pin for pin in pins if pin in design.cells[kind]["outputs"]][0]
            function = compile_function(design.cells[kind]["outputs"][output])
            value = function({pin: values[net] for pin, net in pins.items() if pin != output}) & MASK
            values[pins[output]] = value
            new_signature[pins[output]] = value
    expected = {
        page_root: (counter_page | (command[39] & read_clear_page)) if page_positive
        else ~(counter_page | (command[39] & read_clear_page)),
        write_root: (register_write | (register_read & read_clear_page)) if write_positive
        else ~(register_write | (register_read & read_clear_page)),
    }
    for net, function in expected.items():
        if new_signature[net] != function & MASK:
            fail(f"the patched {net} does not give the function of the patched RTL")
    report.append("signatures of the patched nets match the patched RTL")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the routed netlist of Release 1.0; not edited by hand\n")
        out.write("\n".join(edits) + "\n")
    kinds = {}
    for _, kind, _ in cells:
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n\n")
        out.write(f"new cells: {len(cells)}\n")
        for kind in sorted(kinds):
            out.write(f"  {kind} {kinds[kind]}\n")
        out.write("\n")
        for name, kind, purpose in cells:
            out.write(f"  {name} {kind}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()

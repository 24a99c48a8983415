"""Flat gate netlists as OpenROAD and Yosys write them"""

import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
FLOP = r"sg13g2_s?df\w+"
STATEFUL = r"sg13g2_(s?df|dl[lh]|s?lgcp)\w+"


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def written(connection):
    """An escaped name must end in white space"""
    return connection.rstrip() + " " if connection.startswith("\\") else connection


class Cell:
    def __init__(self, master, name, pins, raw, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.raw = raw
        self.span = span


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.header_end = None
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            if self.header_end is None:
                self.header_end = match.start()
            name = net_name(name)
            pins = {}
            raw = {}
            for pin, connection in PIN.findall(body):
                raw[pin] = connection
                if connection.startswith("{"):
                    bits = [net_name(bit) for bit in connection[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif connection:
                    pins[pin] = net_name(connection)
            self.cells[name] = Cell(master, name, pins, raw, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def of_master(self, pattern):
        return [cell for cell in self.cells.values() if re.fullmatch(pattern, cell.master)]

    def clock_root(self, net, ports):
        """The port that a clock net comes from, through buffers, inverters and clock gates"""
        for _ in range(64):
            if net in ports:
                return net
            if net not in self.driver:
                return None
            cell = self.cells[self.driver[net][0]]
            net = cell.pins.get("CLK", cell.pins.get("A"))
        return None

    def reconnect(self, changes):
        """A copy of the text with some pins moved: {(cell, pin): connection as written}"""
        edits = []
        for (name, pin), connection in changes.items():
            start, end = self.cells[name].span
            old = re.search(rf"\.{pin}\(\s*[^()]*?\s*\)", self.text[start:end])
            if old is None:
                raise ValueError(f"{name} has no pin {pin}")
            edits.append((start + old.start(), start + old.end(), f".{pin}({written(connection)})"))
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text

    def scan_view(self, block_pins):
        """The cells that scan shift depends on, as a module text.

        Registers, latches, clock gates and blocks are kept with the logic that
        feeds their clock, reset, scan and gate pins. D pins are tied to 0, so a
        register whose SCE does not follow scan_en shifts in 0."""
        keep = set()
        pending = [net for net in self.driver if re.fullmatch(r"scan_out\[\d+\]", net)]
        for cell in self.cells.values():
            if re.fullmatch(STATEFUL, cell.master) or cell.master in block_pins:
                keep.add(cell.name)
                for pin, net in cell.pins.items():
                    if pin in OUTPUTS or (pin == "D" and re.fullmatch(FLOP, cell.master)):
                        continue
                    if cell.master in block_pins and pin.split("[")[0] not in block_pins[cell.master]:
                        continue
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name = self.driver[net][0]
            if name in keep:
                continue
            keep.add(name)
            pending += [net for pin, net in self.cells[name].pins.items() if pin not in OUTPUTS]

        lines = [self.text[:self.header_end].rstrip("\n")]
        for cell in self.cells.values():
            if cell.name not in keep:
                continue
            pins = dict(cell.raw)
            if re.fullmatch(FLOP, cell.master):
                pins["D"] = "1'b0"
            if cell.master in block_pins:
                pins = {pin: raw for pin, raw in pins.items() if pin in block_pins[cell.master]}
            name = cell.name if re.fullmatch(r"[A-Za-z_]\w*", cell.name) else f"\\{cell.name} "
            connections = ",\n    ".join(f".{pin}({written(raw)})" for pin, raw in pins.items())
            lines.append(f" {cell.master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", len(keep)

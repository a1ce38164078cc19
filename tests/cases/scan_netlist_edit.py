# Netlist text edits for the scan, Vt and clock-gate bad inputs

import os
import re
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_scan_shift_netlist as netlist  # noqa: E402,F401


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path

    def write(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(self.text)

    def statement(self, instance):
        """Start and end of an instance statement, found by its name."""
        pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+" + re.escape(instance) + r"\s*\(", re.MULTILINE)
        matches = list(pattern.finditer(self.text))
        if len(matches) != 1:
            raise SystemExit(f"instance {instance}: {len(matches)} statements found")
        start = matches[0].start()
        end = self.text.index(");", matches[0].end()) + 2
        return start, end

    def pin(self, instance, pin):
        start, end = self.statement(instance)
        match = re.search(r"\." + pin + r"\(([^)]*)\)", self.text[start:end])
        if not match:
            raise SystemExit(f"instance {instance}: no pin {pin}")
        return match.group(1)

    def set_pin(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end]
        if net.startswith("\\") and not net.endswith(" "):
            net += " "
        body, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda match: f".{pin}({net})", body)
        if count != 1:
            raise SystemExit(f"instance {instance}: pin {pin} found {count} times")
        self.text = self.text[:start] + body + self.text[end:]

    def set_cells(self, cells):
        """Give each named instance a new cell, in one pass over the text."""
        pattern = re.compile(r"^(\s*)([A-Za-z0-9_]+)(\s+)(\S+)(\s*\()", re.MULTILINE)
        done = set()

        def replace(match):
            instance = match.group(4)
            if instance not in cells:
                return match.group(0)
            done.add(instance)
            return match.group(1) + cells[instance] + match.group(3) + instance + match.group(5)

        self.text = pattern.sub(replace, self.text)
        if len(done) != len(cells):
            raise SystemExit(f"{len(cells) - len(done)} instances not found")

    def rename_connections(self, old, new):
        """Connect every pin on net old to net new instead."""
        pattern = re.compile(r"\(" + re.escape(old) + r"\)")
        replacement = new if not new.startswith("\\") or new.endswith(" ") else new + " "
        self.text, count = pattern.subn(lambda match: f"({replacement})", self.text)
        return count


def cell_names(path):
    """Instance names and their cells, in file order."""
    modules = netlist.read_verilog(path)
    result = []
    for module in modules.values():
        for cell_name, instance, connections, line in module.instances:
            result.append((instance, cell_name))
    return result

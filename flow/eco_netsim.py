#!/usr/bin/env python3
"""Random-pattern simulation of a gate netlist, for finding the nets that carry a signal."""

import gzip
import random
import re

FUNCTION = re.compile(r'function\s*:\s*"([^"]*)"')


def read_functions(lib_paths):
    """Output functions of every combinational cell, as Python expressions over the input pins."""
    cells = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            if "ff (" in block or "latch (" in block or "clock_gating" in block:
                continue
            outputs = {}
            for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
                pin = pin_block.split(")", 1)[0].strip().strip('"')
                found = FUNCTION.search(pin_block.split("timing", 1)[0])
                if found:
                    outputs[pin] = to_python(found.group(1))
            if outputs:
                cells[name] = outputs
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile("(" + text.strip() + ")", function, "eval")


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (cell, {pin: net}); and assigns."""
    text = open(path).read()
    body = text.split(";", 1)[1]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[6:].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net_name(net)
        instances[name.lstrip("\\").strip()] = (cell, connections)
    return instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Simulator:
    def __init__(self, functions, instances, assigns, width=4096, seed=1):
        self.functions = functions
        self.instances = instances
        self.width = width
        self.ones = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.driver = {}
        self.alias = dict((left, right) for left, right in assigns)
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)

    def cut(self, net, value=None):
        self.values[net] = self.random.getrandbits(self.width) if value is None else value

    def cut_all(self):
        """Random values on every net that no combinational cell drives."""
        for name, (cell, pins) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if pin not in outputs and net not in self.driver and net not in self.values and net not in self.alias:
                    if cell.startswith("TIELO"):
                        continue
                    self.cut(net)
            if cell.startswith("TIEHI"):
                for net in pins.values():
                    self.values[net] = self.ones
            if cell.startswith("TIELO"):
                for net in pins.values():
                    self.values[net] = 0

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = self.ones
                continue
            if top in self.alias:
                source = self.alias[top]
                if source in self.values:
                    self.values[top] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if top not in self.driver:
                self.cut(top)
                continue
            name, pin = self.driver[top]
            cell, pins = self.instances[name]
            missing = [other for key, other in pins.items() if key not in self.functions[cell] and other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {key: self.values[other] for key, other in pins.items() if key not in self.functions[cell]}
            scope["ONES"] = self.ones
            for key, code in self.functions[cell].items():
                if key in pins:
                    self.values[pins[key]] = eval(code, {}, scope) & self.ones
            stack.pop()
        return self.values[net]

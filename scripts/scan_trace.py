#!/usr/bin/env python3

import argparse
import collections
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
ESCAPE = re.compile(r"\\(.)")
REPEATERS = ("BUF", "HB", "INV", "CKBUF", "CKINV")
INVERTERS = ("INV", "CKINV")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


class Netlist:
    def __init__(self):
        self.loads = collections.defaultdict(list)
        self.output = {}
        self.master = {}
        self.flops = []
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def merge(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if token[:2] not in ("//", "/*")]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near {self.context()}")
        self.position += 1
        return token

    def context(self):
        return " ".join(self.tokens[max(0, self.position - 6):self.position + 4])

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            raise NetlistError(f"expected a name, found '{token}' near {self.context()}")
        return token

    def skip_range(self):
        if self.peek() == "[":
            while self.take() != "]":
                pass

    def bit(self):
        name = self.name()
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                self.take()
                index += ":" + self.take()
            self.take("]")
            name += f"[{index}]"
        return name

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if token[0].isdigit() or token[0] == "'":
            self.take()
            return [None]
        return [self.bit()]

    def declaration(self):
        self.skip_range()
        while True:
            self.name()
            self.skip_range()
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unparsed declaration near {self.context()}")

    def instance(self, netlist, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += (token == "(") - (token == ")")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"unparsed connections of instance {name} near {self.context()}")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        record(netlist, master, name, pins)

    def parse(self):
        netlist = Netlist()
        modules = 0
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"unparsed statement starting '{token}' near {self.context()}")
            modules += 1
            self.name()
            if self.peek() == "(":
                while self.take() != ")":
                    pass
            self.take(";")
            while True:
                token = self.peek()
                if token == "endmodule":
                    self.take()
                    break
                if token in DECLARATIONS:
                    self.take()
                    self.declaration()
                elif token == "assign":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right) or not left:
                        raise NetlistError(f"unparsed assignment near {self.context()}")
                    for first, second in zip(left, right):
                        if first and second:
                            netlist.merge(first, second)
                elif token is None:
                    raise NetlistError("netlist ends without endmodule")
                else:
                    master = self.name()
                    following = self.peek() or ""
                    if not (following.startswith("\\") or following[:1].isalpha() or following[:1] in "_#"):
                        raise NetlistError(f"unparsed statement starting '{master}' near {self.context()}")
                    self.instance(netlist, master)
        if modules != 1:
            raise NetlistError(f"{modules} modules, expected one flat module")
        return netlist


# only the pins that a scan link can pass through are kept
def record(netlist, master, name, pins):
    def single(pin):
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    if master.startswith("SDFH"):
        netlist.master[name] = master
        netlist.flops.append(name)
        scan_in, output = single("SI"), single("QN")
        if scan_in:
            netlist.loads[scan_in].append((name, "SI"))
        if output:
            netlist.output[name] = output
    elif master.startswith(REPEATERS) or name.startswith(("scan_in_gate", "scan_out_gate")):
        netlist.master[name] = master
        data, output = single("A"), single("Y")
        if data:
            netlist.loads[data].append((name, "A"))
        if output:
            netlist.output[name] = output


def read_netlist(path):
    with open(path) as source:
        netlist = Parser(source.read()).parse()
    if netlist.alias:
        loads = collections.defaultdict(list)
        for net, pins in netlist.loads.items():
            loads[netlist.net(net)].extend(pins)
        netlist.loads = loads
        netlist.output = {name: netlist.net(net) for name, net in netlist.output.items()}
    return netlist


def read_chains(path):
    chains = collections.defaultdict(list)
    owner = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            chain, name = int(fields[0]), plain(fields[1])
            if name in owner:
                raise ValueError(f"{path}:{number}: {name} already listed on chain {owner[name]}")
            owner[name] = chain
            chains[chain].append(name)
    return chains


class Link:
    def __init__(self, target, repeaters, inverters):
        self.target = target
        self.repeaters = repeaters
        self.inverters = inverters


def follow(netlist, net, wanted):
    """Repeaters and targets reached forward from a net, where wanted(instance, pin) names a target."""
    targets = []
    queue = collections.deque([(netlist.net(net), 0, 0)])
    seen = set()
    while queue:
        net, repeaters, inverters = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            targets.append(Link(f"port {net}", repeaters, inverters))
        for instance, pin in netlist.loads.get(net, ()):
            if wanted(instance, pin):
                targets.append(Link(instance, repeaters, inverters))
            elif pin == "A" and netlist.master[instance].startswith(REPEATERS) and instance in netlist.output:
                inverted = netlist.master[instance].startswith(INVERTERS)
                queue.append((netlist.output[instance], repeaters + 1, inverters + inverted))
    return targets


def names(links):
    return ", ".join(link.target for link in links[:4])


def trace(netlist, chain):
    """Flops of one chain in shift order, the link totals and the first fault found."""
    in_gate, out_gate = f"scan_in_gate{chain}", f"scan_out_gate{chain}"
    flops, repeaters, inverters = [], 0, 0

    for gate in (in_gate, out_gate):
        if not netlist.master.get(gate, "").startswith("AND2"):
            return flops, repeaters, inverters, f"no AND2 instance {gate}"

    port = f"scan_in[{chain}]"
    if netlist.net(port) not in netlist.loads:
        return flops, repeaters, inverters, f"port {port} drives nothing"
    links = follow(netlist, port, lambda instance, pin: pin == "SI" or instance.startswith(("scan_in_gate", "scan_out_gate")))
    if len(links) != 1 or links[0].target != in_gate:
        return flops, repeaters, inverters, f"{port} reaches {names(links) or 'nothing'}, not {in_gate}"
    repeaters, inverters = links[0].repeaters, links[0].inverters

    net = netlist.output.get(in_gate)
    driver = in_gate
    visited = set()
    while True:
        if net is None:
            return flops, repeaters, inverters, f"{driver} has no output net"
        links = follow(netlist, net, lambda instance, pin: pin == "SI" or instance.startswith("scan_out_gate"))
        if len(links) != 1:
            reached = f"several scan loads ({names(links)})" if links else "no scan load"
            return flops, repeaters, inverters, f"link from {driver} (net {net}) reaches {reached}"
        link = links[0]
        repeaters += link.repeaters
        inverters += link.inverters
        if link.target == out_gate:
            break
        if link.target.startswith(("scan_out_gate", "port ")):
            return flops, repeaters, inverters, f"{driver} reaches {link.target}, not {out_gate}"
        if link.target in visited:
            return flops, repeaters, inverters, f"loop back to {link.target} after {driver}"
        visited.add(link.target)
        flops.append(link.target)
        driver = link.target
        net = netlist.output.get(driver)

    port = f"scan_out[{chain}]"
    net = netlist.output.get(out_gate)
    links = follow(netlist, net, lambda instance, pin: False) if net else []
    if [link.target for link in links] != [f"port {port}"]:
        return flops, repeaters, inverters, f"{out_gate} reaches {names(links) or 'nothing'}, not {port}"
    repeaters += links[0].repeaters
    inverters += links[0].inverters
    return flops, repeaters, inverters, None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist and compare them with a chains file.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--chains", required=True, help="lines 'CHAIN FLOP' in shift order")
    parser.add_argument("--chains-count", type=int, default=16)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        expected = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        print("scan trace: FAIL, chains file unreadable")
        return 1
    try:
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError, UnicodeDecodeError) as error:
        print(f"FAIL netlist: {error}")
        print("scan trace: FAIL, netlist unreadable")
        return 1

    failures = 0
    passed = 0
    reached = set()
    numbers = sorted(expected)
    if numbers != list(range(args.chains_count)):
        print(f"FAIL scan chains: {len(numbers)} chains numbered {numbers[0] if numbers else '-'} "
              f"to {numbers[-1] if numbers else '-'}, expected 0 to {args.chains_count - 1}")
        failures += 1

    for chain in range(max(args.chains_count, numbers[-1] + 1 if numbers else 0)):
        wanted = expected.get(chain, [])
        found, repeaters, inverters, fault = trace(netlist, chain)
        reached.update(found)
        if chain not in expected:
            failures += 1
            print(f"FAIL chain {chain:2d}: not in the chains file, {len(found)} flops traced")
            continue
        difference = next((index for index, (one, other) in enumerate(zip(wanted, found)) if one != other), None)
        if difference is not None:
            failures += 1
            print(f"FAIL chain {chain:2d}: flop {difference + 1} expected {wanted[difference]} found {found[difference]}")
        elif fault:
            failures += 1
            print(f"FAIL chain {chain:2d}: {fault} (after {len(found)} flops matching the file)")
        elif len(found) != len(wanted):
            failures += 1
            position = min(len(found), len(wanted))
            ending = f"scan_out_gate{chain}"
            print(f"FAIL chain {chain:2d}: flop {position + 1} expected "
                  f"{(wanted + [ending])[position]} found {(found + [ending])[position]}")
        else:
            passed += 1
            polarity = "inverting" if (len(found) + inverters) % 2 else "non-inverting"
            print(f"PASS chain {chain:2d}: {len(found)} flops, {repeaters} repeaters and {inverters} inverters "
                  f"on its links, {polarity} from port to port")

    listed = {name for members in expected.values() for name in members}
    unreached = [name for chain in numbers for name in expected[chain] if name not in reached]
    if unreached:
        failures += 1
        print(f"FAIL scan chains: {len(unreached)} listed flops never reached, first {', '.join(unreached[:5])}")
    unknown = [name for name in listed if not netlist.master.get(name, "").startswith("SDFH")]
    if unknown:
        failures += 1
        print(f"FAIL scan chains: {len(unknown)} listed flops not scan flops of the netlist, first {', '.join(sorted(unknown)[:5])}")
    unchained = [name for name in netlist.flops if name not in listed]
    if unchained:
        failures += 1
        print(f"FAIL netlist: {len(unchained)} scan flops on no chain, first {', '.join(unchained[:5])}")

    seconds = time.monotonic() - start
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan trace: {verdict}, {passed} of {args.chains_count} chains match, {len(reached)} flops traced, "
          f"{len(netlist.flops)} scan flops in the netlist, {failures} failures, {seconds:.1f} s")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

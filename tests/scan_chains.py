#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram7_\w+$")


class NetlistError(Exception):
    pass


# PARSING
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read '{gap.strip()[:40]}' near character {position}")
        position = match.end()
        yield match.group()
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}' at the end")


def statements(path, top):
    current = []
    inside = False
    found = False
    for token in tokens(path):
        if not inside:
            if current == ["module"] and token == top:
                inside = True
                found = True
                current = []
                continue
            current = ["module"] if token == "module" else []
            continue
        if token == "endmodule":
            inside = False
            current = []
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if not found:
        raise NetlistError(f"no module {top}")


def net_name(words):
    """A plain net, a bit of a bus or a constant, as one string. Escaped names keep their backslash."""
    if not words:
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    return " ".join(words)


def parse(path, top):
    ports = {}
    instances = {}
    aliases = []
    for words in statements(path, top):
        if not words:
            continue
        kind = words[0]
        if kind == "(":
            continue
        if kind in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = abs(high - low) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (kind, width)
        elif kind in ("wire", "supply0", "supply1", "tri"):
            continue
        elif kind == "assign":
            if len(words) < 4 or "=" not in words:
                raise NetlistError(f"cannot read assign {' '.join(words)}")
            split = words.index("=")
            aliases.append((net_name(words[1:split]), net_name(words[split + 1:])))
        else:
            cell = kind
            rest = words[1:]
            if rest and rest[0] == "#":
                raise NetlistError(f"parameters on an instance of {cell} are not expected")
            name = rest[0]
            if rest[1] != "(" or rest[-1] != ")":
                raise NetlistError(f"cannot read instance {name} of {cell}")
            pins = {}
            body = rest[2:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"instance {name} of {cell} is not connected by name")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(body[index + 3:end])
                index = end + 1
            if name in instances:
                raise NetlistError(f"instance {name} appears twice")
            instances[name] = (cell, pins)
    return ports, instances, aliases


# CONNECTIVITY
class Netlist:
    def __init__(self, path, top):
        self.ports, self.instances, aliases = parse(path, top)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and pin not in ("Y", "QN", "Q", "GCLK", "rd_out"):
                    self.loads[net].append((name, pin))
        # An assign behaves as a buffer from its right side to its left side.
        self.aliases = defaultdict(list)
        for left, right in aliases:
            self.aliases[right].append(left)

    def cell(self, name):
        return self.instances[name][0]

    def reach(self, net, parity):
        """Nets and pins reached from net through buffers, inverters and assigns, with the parity of inversions."""
        nets = {}
        pins = []
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in nets:
                continue
            nets[net] = parity
            for alias in self.aliases.get(net, []):
                stack.append((alias, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.instances[name][1].get("Y")
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTER.match(cell))))
                else:
                    pins.append((name, pin, parity))
        return nets, pins


def trace_chain(netlist, chain, chains):
    """Follow scan_in[chain] from flop to flop until a scan output is reached."""
    net = f"scan_in[{chain}]"
    parity = False
    order = []
    visited = set()
    while True:
        nets, pins = netlist.reach(net, parity)
        scan_inputs = [(name, parity) for name, pin, parity in pins
                       if pin == "SI" and SCAN_FLOP.match(netlist.cell(name))]
        outputs = [(name, parity) for name, parity in nets.items() if re.fullmatch(r"scan_out\[\d+\]", name)]
        if len(scan_inputs) + len(outputs) == 0:
            where = order[-1] if order else f"scan_in[{chain}]"
            raise NetlistError(f"chain {chain} is cut after {len(order)} flops: {where} drives no SI pin and no scan output")
        if len(scan_inputs) + len(outputs) > 1:
            where = order[-1] if order else f"scan_in[{chain}]"
            targets = [name for name, _ in scan_inputs] + [name for name, _ in outputs]
            raise NetlistError(f"chain {chain} branches after {where}: {', '.join(targets[:4])}")
        if outputs:
            port, parity = outputs[0]
            if port != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {port}")
            return order, parity
        flop, parity = scan_inputs[0]
        if flop in visited:
            raise NetlistError(f"chain {chain} loops at {flop}")
        if flop in chains:
            raise NetlistError(f"{flop} is on chains {chains[flop]} and {chain}")
        visited.add(flop)
        chains[flop] = chain
        order.append(flop)
        net = netlist.instances[flop][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain} is cut at {flop}, whose QN is open")
        # SDFH flops have only QN, so every flop inverts the shifted bit.
        parity = not parity


def check_scan_enable(netlist):
    _, pins = netlist.reach("scan_en", False)
    enabled = {}
    for name, pin, parity in pins:
        if pin == "SE":
            enabled[name] = parity
    errors = []
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
            if name not in enabled:
                errors.append(f"{name} ({cell}) has SE on {pins.get('SE')}, not on scan_en")
            elif enabled[name]:
                errors.append(f"{name} ({cell}) has SE on an inverted scan_en")
    return errors, len(enabled)


# OUTPUT
def sv_name(name):
    return f"{name} " if name.startswith("\\") else name


def write_include(path, lengths, inverts, macros):
    count = len(lengths)
    lines = [
        f"localparam int SCAN_CHAINS = {count};",
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{', '.join(str(int(bit)) for bit in inverts)}}};",
        f"localparam int SCAN_MAX_LENGTH = {max(lengths)};",
        f"localparam int MACROS = {len(macros)};",
        "localparam string MACRO_NAME [MACROS] = '{",
        ",\n".join(f'  "{name.lstrip(chr(92))}"' for name in macros),
        "};",
        "",
        "wire [MACROS-1:0] macro_chip_enable;",
        "wire [MACROS-1:0] macro_write_enable;",
    ]
    for index, name in enumerate(macros):
        lines.append(f"assign macro_chip_enable[{index}] = dut.{sv_name(name)}.ce_in;")
        lines.append(f"assign macro_write_enable[{index}] = dut.{sv_name(name)}.we_in;")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist for the scan shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="d2da")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--report", required=True, help="chain table")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except NetlistError as error:
        sys.exit(f"scan chains: {args.netlist}: {error}")

    errors = []
    if netlist.ports.get("scan_in", ("", 0))[1] != netlist.ports.get("scan_out", ("", -1))[1]:
        errors.append("scan_in and scan_out differ in width or are missing")
    if netlist.ports.get("scan_en", ("", 0))[1] != 1:
        errors.append("no one-bit scan_en port")
    chain_count = netlist.ports.get("scan_in", ("", 0))[1]
    if errors:
        sys.exit("scan chains: " + "; ".join(errors))

    # CHAINS
    chains = {}
    lengths = []
    inverts = []
    rows = []
    for chain in range(chain_count):
        try:
            order, parity = trace_chain(netlist, chain, chains)
        except NetlistError as error:
            errors.append(str(error))
            lengths.append(0)
            inverts.append(False)
            continue
        if not order:
            errors.append(f"chain {chain} holds no flop")
        lengths.append(len(order))
        inverts.append(parity)
        rows.append((chain, len(order), parity, order[0] if order else "-", order[-1] if order else "-"))

    # FLOPS OFF EVERY CHAIN
    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in flops if name not in chains]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")
    for name, (cell, _) in netlist.instances.items():
        if OTHER_FLOP.match(cell):
            errors.append(f"{name} is a {cell}, which is not a scan flop")

    # SCAN ENABLE
    enable_errors, enabled = check_scan_enable(netlist)
    errors.extend(enable_errors)

    # MEMORY MACROS
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if MACRO.match(cell))
    for name in macros:
        pins = netlist.instances[name][1]
        if pins.get("ce_in") is None or pins.get("we_in") is None:
            errors.append(f"macro {name} has no ce_in or we_in connection")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'inverts':>7}  first flop / last flop\n")
        for chain, length, parity, first, last in rows:
            report.write(f"{chain:>5} {length:>6} {'yes' if parity else 'no':>7}  {first} / {last}\n")
        report.write(f"scan flops: {len(flops)}, on chains: {len(chains)}\n")
        report.write(f"scan enable pins reached from scan_en: {enabled}\n")
        report.write(f"memory macros: {len(macros)}\n")
    print(open(args.report).read(), end="")

    if errors:
        for error in errors[:50]:
            print(f"ERROR: {error}")
        if len(errors) > 50:
            print(f"ERROR: {len(errors) - 50} more")
        sys.exit(f"scan chains: {len(errors)} errors in {args.netlist}")

    write_include(args.include, lengths, inverts, macros)


if __name__ == "__main__":
    main()

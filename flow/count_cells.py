#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by top-level unit instance."""

import argparse
import collections
import gzip
import re
import sys

UNIT_ORDER = ["u_reset", "u_regs", "u_port", "g_port", "u_req_xbar", "g_channel", "u_rsp_xbar"]
CHANNEL_ORDER = ["u_tx", "u_rx", "u_tracker", "u_link"]
PORT_ORDER = ["u_match", "u_xlate"]


def read_liberty(paths):
    """Area and output pins of every cell in the given Liberty files."""
    cell_pattern = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_pattern = re.compile(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
    area_pattern = re.compile(r"\s*area\s*:\s*([0-9.eE+-]+)")
    area = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                if "cell" in line and (found := cell_pattern.match(line)):
                    cell = found.group(1)
                    pin = None
                    area.setdefault(cell, 0.0)
                    outputs.setdefault(cell, set())
                elif ("pin" in line or "bus" in line) and (found := pin_pattern.match(line)):
                    pin = found.group(2)
                elif pin is None and "area" in line and (found := area_pattern.match(line)):
                    if cell:
                        area[cell] = float(found.group(1))
                elif pin and "direction" in line and "output" in line:
                    outputs[cell].add(pin)
    return area, outputs


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path, top):
    """Instances of the top module as (type, name, {pin: [nets]}), and its output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if start is None:
        sys.exit(f"count_cells: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end].split(";", 1)[1]
    instances = []
    port_outputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"output\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", statement, re.S)
        if found:
            for port in found.group(4).split(","):
                port = strip_name(port.strip())
                if found.group(1):
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        port_outputs.add(f"{port}[{bit}]")
                else:
                    port_outputs.add(port)
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "wire", "assign", "inout", "reg"):
            if statement.split()[0] not in ("input", "wire", "assign", "inout", "reg", "output"):
                sys.exit(f"count_cells: cannot read the statement '{statement[:80]}'")
            continue
        kind, name, connections = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", connections, re.S):
            expression = expression.strip().strip("{}")
            nets = [strip_name(net.strip()) for net in expression.split(",") if net.strip()]
            pins[pin] = nets
        instances.append((kind, strip_name(name), pins))
    return instances, port_outputs


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def unit_of_port(port):
    found = re.match(r"axi(\d)_", port)
    if found:
        return f"u_port{found.group(1)}"
    found = re.match(r"phy_tx(\d)_", port)
    if found:
        return f"g_channel[{found.group(1)}].u_tx"
    if port.startswith("ahb_"):
        return "u_regs"
    return None


def sort_key(unit):
    head = unit.split(".")[0]
    base = re.sub(r"(\[\d+\]|\d+)$", "", head)
    rank = UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER)
    index = re.findall(r"\d+", head)
    tail = unit.split(".")[1] if "." in unit else ""
    order = CHANNEL_ORDER + PORT_ORDER
    return (rank, order.index(tail) if tail in order else -1, int(index[0]) if index else 0, unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="d2da")
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()

    area, outputs = read_liberty(arguments.liberty)
    instances, port_outputs = parse_netlist(arguments.netlist, arguments.top)
    if not instances:
        sys.exit("count_cells: the netlist holds no cells")
    missing = sorted({kind for kind, _, _ in instances if area and kind not in area})
    if missing:
        sys.exit(f"count_cells: no Liberty for {', '.join(missing)}")

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    for index, (kind, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            is_output = pin in outputs.get(kind, ()) if outputs else pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out")
            for net in nets:
                if is_output:
                    driver[net] = index
                else:
                    loads[net].append(index)

    # UNITS
    # Named cells (registers, macros) take their unit from the name. Every other cell goes to the
    # unit of the nearest named cell or output port that it feeds, else to the top level.
    label = [unit_of_name(name) for _, name, _ in instances]
    queue = collections.deque(index for index, unit in enumerate(label) if unit)
    for port in port_outputs:
        unit = unit_of_port(port)
        if unit and port in driver and label[driver[port]] is None:
            label[driver[port]] = unit
            queue.append(driver[port])
    while queue:
        index = queue.popleft()
        kind, _, pins = instances[index]
        for pin, nets in pins.items():
            if outputs and pin in outputs.get(kind, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and label[source] is None:
                    label[source] = label[index]
                    queue.append(source)

    # TABLE
    rows = collections.defaultdict(lambda: collections.Counter())
    for (kind, _, _), unit in zip(instances, label):
        row = rows[unit or "top level"]
        row["cells"] += 1
        row["area"] += area.get(kind, 0.0)
        if kind.startswith("fakeram"):
            row["macros"] += 1
        elif re.match(r"(DFF|SDF|ASYNC_DFF)", kind):
            row["flops"] += 1
        elif kind.startswith(("DHL", "DLL")):
            row["latches"] += 1
        elif kind.startswith("ICG"):
            row["gates"] += 1
        if kind.endswith("_SL"):
            row["slvt"] += 1

    columns = ["cells", "flops", "latches", "gates", "macros", "slvt", "area"]
    headings = ["unit", "cells", "flops", "latches", "clock gates", "macros", "SLVT", "area um2"]
    widths = [24, 8, 8, 8, 12, 7, 7, 11]
    print("".join(f"{text:<{width}}" if column == 0 else f"{text:>{width}}"
                  for column, (text, width) in enumerate(zip(headings, widths))))
    total = collections.Counter()
    for unit in sorted(rows, key=sort_key) :
        row = rows[unit]
        total.update(row)
        values = [f"{row[key]:.1f}" if key == "area" else str(row[key]) for key in columns]
        print(f"{unit:<24}" + "".join(f"{value:>{width}}" for value, width in zip(values, widths[1:])))
    values = [f"{total[key]:.1f}" if key == "area" else str(total[key]) for key in columns]
    print(f"{'total':<24}" + "".join(f"{value:>{width}}" for value, width in zip(values, widths[1:])))
    standard = total["cells"] - total["macros"]
    if standard:
        print(f"SLVT share of standard cells: {100.0 * total['slvt'] / standard:.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ('north', 'south', 'east', 'west')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
ROUTE_LAYER = re.compile(r'(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+([A-Za-z]\w*)')
SHAPE_LAYER = re.compile(r'\+\s*(?:RECT|POLYGON)\s+([A-Za-z]\w*)')


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.shapes = []             # (layer, x1, y1, x2, y2) in database units

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def edges(self, box):
        """Die edges that the pin's shapes touch, or 'inside' for a shape on none."""
        x_low, y_low, x_high, y_high = box
        found = set()
        for _, x1, y1, x2, y2 in self.shapes:
            touched = {'west': x1 <= x_low, 'east': x2 >= x_high, 'south': y1 <= y_low, 'north': y2 >= y_high}
            sides = [edge for edge in EDGES if touched[edge]]
            found.update(sides or ['inside'])
        return sorted(found)


def to_units(value, scale):
    return round(float(value) * scale)


def read_lef(path, top):
    pins = {}
    duplicates = []
    obstructed = set()
    size = None
    scale = None
    origin = (0, 0)
    in_macro = False
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key == 'DATABASE' and words[1] == 'MICRONS':
            scale = int(words[2])
        elif key == 'MACRO':
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif key == 'SIZE':
            size = (words[1], words[3])
        elif key == 'ORIGIN':
            origin = (float(words[1]), float(words[2]))
        elif key == 'PIN':
            pin = Pin(words[1])
            if pin.name in pins:
                duplicates.append(pin.name)
            pins[pin.name] = pin
            layer = None
        elif key == 'OBS':
            in_obs = True
            layer = None
        elif key == 'LAYER':
            layer = words[1]
            if in_obs:
                obstructed.add(layer)
        elif key in ('RECT', 'POLYGON') and pin is not None:
            if layer is None or scale is None:
                raise ParseError(f'{path} line {number}: shape of pin {pin.name} before its layer or the units')
            values = [w for w in words[1:] if w != ';']
            if values[0] == 'MASK':
                values = values[2:]
            xs = [to_units(v, scale) for v in values[0::2]]
            ys = [to_units(v, scale) for v in values[1::2]]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif key == 'VIA' and pin is not None:
            raise ParseError(f'{path} line {number}: via in pin {pin.name} is not read by this check')
        elif key == 'END':
            if pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
            elif len(words) > 1 and words[1] == top:
                in_macro = False
    if size is None or scale is None:
        raise ParseError(f'{path}: no macro {top} with a SIZE, or no DATABASE MICRONS')
    if origin != (0, 0):
        raise ParseError(f'{path}: macro {top} has ORIGIN {origin[0]} {origin[1]}, which this check does not read')
    return {'pins': pins, 'duplicates': duplicates, 'obstructed': obstructed, 'scale': scale,
            'box': (0, 0, to_units(size[0], scale), to_units(size[1], scale))}


def transform(orient, x, y):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orient]


def read_pin(words, scale):
    """One DEF pin statement: each port's shapes move with that port's placement."""
    pin = Pin(words[1])
    ports = [[]]
    places = []
    i = 2
    while i < len(words):
        word = words[i]
        if word == 'PORT' and words[i - 1] == '+':
            if ports[-1] or places:
                ports.append([])
        elif word == 'LAYER' and words[i - 1] == '+':
            layer = words[i + 1]
            j = i + 2
            if words[j] == 'MASK':
                j += 2
            if words[j] == 'SPACING' or words[j] == 'DESIGNRULEWIDTH':
                j += 2
            if words[j] != '(' or words[j + 3] != ')' or words[j + 4] != '(' or words[j + 7] != ')':
                raise ParseError(f'pin {pin.name}: layer shape not understood')
            x1, y1, x2, y2 = (int(words[k]) for k in (j + 1, j + 2, j + 5, j + 6))
            ports[-1].append((layer, x1, y1, x2, y2))
            i = j + 8
            continue
        elif word in ('POLYGON', 'VIA') and words[i - 1] == '+':
            raise ParseError(f'pin {pin.name}: {word} is not read by this check')
        elif word in ('PLACED', 'FIXED', 'COVER') and words[i - 1] == '+':
            if words[i + 1] != '(' or words[i + 4] != ')' or words[i + 5] not in ORIENTS:
                raise ParseError(f'pin {pin.name}: placement not understood')
            places.append((int(words[i + 2]), int(words[i + 3]), words[i + 5]))
            i += 6
            continue
        i += 1
    if len(places) != len(ports):
        raise ParseError(f'pin {pin.name}: {len(ports)} ports and {len(places)} placements')
    for shapes, (x, y, orient) in zip(ports, places):
        if not shapes:
            raise ParseError(f'pin {pin.name}: a port without shapes')
        for layer, x1, y1, x2, y2 in shapes:
            ax, ay = transform(orient, x1, y1)
            bx, by = transform(orient, x2, y2)
            pin.shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return pin


def read_def(path):
    scale = None
    box = None
    pins = {}
    duplicates = []
    pin_count = None
    routed = set()
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS' and words[1:3] == ['DISTANCE', 'MICRONS']:
                    scale = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(w) for w in words if re.fullmatch(r'-?\d+', w)]
                    if len(numbers) != 4:
                        raise ParseError(f'{path}: DIEAREA is not a rectangle')
                    box = tuple(numbers)
                elif words[0] in ('PINS', 'NETS', 'SPECIALNETS'):
                    section = words[0]
                    if section == 'PINS':
                        pin_count = int(words[1])
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'PINS':
                statement.extend(line.replace(';', ' ; ').split())
                while ';' in statement:
                    end = statement.index(';')
                    words, statement = statement[:end], statement[end + 1:]
                    if words[0] != '-':
                        raise ParseError(f'{path}: pin statement not understood: {" ".join(words[:6])}')
                    pin = read_pin(words, scale)
                    if pin.name in pins:
                        duplicates.append(pin.name)
                    pins[pin.name] = pin
            else:
                routed.update(ROUTE_LAYER.findall(line))
                routed.update(SHAPE_LAYER.findall(line))
    if scale is None or box is None or pin_count is None:
        raise ParseError(f'{path}: no UNITS, DIEAREA or PINS section')
    if statement:
        raise ParseError(f'{path}: pin statement without an end')
    if len(pins) + len(duplicates) != pin_count:
        raise ParseError(f'{path}: PINS says {pin_count}, found {len(pins) + len(duplicates)}')
    if not routed:
        raise ParseError(f'{path}: no routed wires in NETS or SPECIALNETS')
    return {'pins': pins, 'duplicates': duplicates, 'scale': scale, 'box': box, 'routed': routed}


def layer_key(name):
    match = re.fullmatch(r'([A-Za-z]+)(\d+)', name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--top', default='d2da')
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.top)
        design = read_def(args.def_path)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f'FAIL: {error}')
        return 1

    faults = []
    if lef['scale'] != design['scale']:
        faults.append(f'database units: {lef["scale"]} per micron in the LEF, {design["scale"]} in the DEF')

    # OUTLINE
    x1, y1, x2, y2 = design['box']
    die = (x2 - x1, y2 - y1)
    macro = (lef['box'][2], lef['box'][3])
    microns = [f'{value / design["scale"]:g}' for value in (*macro, *die)]
    if macro != die:
        faults.append(f'size: LEF macro {microns[0]} x {microns[1]} um, DEF die {microns[2]} x {microns[3]} um')

    # PIN NAMES
    lef_pins, def_pins = lef['pins'], design['pins']
    lef_count = len(lef_pins) + len(lef['duplicates'])
    def_count = len(def_pins) + len(design['duplicates'])
    if lef_count != def_count:
        faults.append(f'pin count: {lef_count} in the LEF, {def_count} in the DEF')
    for name in lef['duplicates']:
        faults.append(f'pin {name}: more than once in the LEF')
    for name in design['duplicates']:
        faults.append(f'pin {name}: more than once in the DEF')
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f'pin {name}: in the DEF, not in the LEF')
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f'pin {name}: in the LEF, not in the DEF')

    # PIN LAYERS AND EDGES
    tally = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if not lef_pin.shapes:
            faults.append(f'pin {name}: no shape in the LEF')
            continue
        if lef_pin.layers() != def_pin.layers():
            faults.append(f'pin {name}: layer {" ".join(lef_pin.layers())} in the LEF, '
                          f'{" ".join(def_pin.layers())} in the DEF')
        lef_edges = lef_pin.edges(lef['box'])
        def_edges = def_pin.edges(design['box'])
        if lef_edges != def_edges:
            faults.append(f'pin {name}: {"/".join(lef_edges)} edge in the LEF, {"/".join(def_edges)} in the DEF')
        key = '/'.join(def_edges)
        tally[key] = tally.get(key, 0) + 1

    # OBSTRUCTIONS
    obstructed = sorted(lef['obstructed'], key=layer_key)
    routed = sorted(design['routed'], key=layer_key)
    for layer in routed:
        if layer not in lef['obstructed']:
            faults.append(f'obstruction: the DEF routes on {layer}, which the LEF does not obstruct')

    print(f'size: {microns[0]} x {microns[1]} um in the LEF, {microns[2]} x {microns[3]} um in the DEF')
    print(f'pins: {lef_count} in the LEF, {def_count} in the DEF')
    print('pin edges in the DEF: ' + ', '.join(f'{count} {edge}' for edge, count in sorted(tally.items())))
    print(f'LEF obstructs: {" ".join(obstructed)}')
    print(f'DEF routes on: {" ".join(routed)}')
    for fault in faults:
        print(f'MISMATCH {fault}')
    if faults:
        noun = 'mismatch' if len(faults) == 1 else 'mismatches'
        print(f'FAIL: {len(faults)} {noun} between {args.lef} and {args.def_path}')
        return 1
    print(f'PASS: {args.lef} matches {args.def_path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

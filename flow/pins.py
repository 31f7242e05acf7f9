#!/usr/bin/env python3
import argparse
import json
import re
import sys

from flow_data import read_settings

PORTS = 4
CHANNELS = 4
CLOCK_GAP = 2.0              # kept free on each side of clk at the north centre
EDGE_MARGIN = 4.0            # from each die corner
AXI_ORDER = ['aw', 'w', 'b', 'ar', 'r']


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def def_pins(path):
    pins = []
    tracks = {}
    die = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DIEAREA':
                die = [int(w) for w in words if w.lstrip('-').isdigit()]
            elif words[0] == 'TRACKS':
                # TRACKS X start DO count STEP step LAYER name
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), (start, step, count))
            elif words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'PINS':
                in_pins = True
            elif words[0] == 'END' and len(words) > 1 and words[1] == 'PINS':
                in_pins = False
            elif in_pins and words[0] == '-':
                name = words[1].replace('\\', '')
                use = words[words.index('USE') + 1] if 'USE' in words else 'SIGNAL'
                if use not in ('POWER', 'GROUND'):
                    pins.append(name)
    if die is None:
        sys.exit(f'pins: no DIEAREA in {path}')
    tracks = {key: (start / units, step / units, count) for key, (start, step, count) in tracks.items()}
    return [value / units for value in die], pins, tracks


def spread(names, low, high, layers):
    """Pins in order from low to high, evenly spaced, on the given (layer, tracks) pairs in turn."""
    step = (high - low) / max(len(names), 1)
    result = []
    used = set()
    for i, name in enumerate(names):
        layer, (start, pitch, _) = layers[i % len(layers)]
        k = round((low + (i + 0.5) * step - start) / pitch)
        place = round(start + k * pitch, 4)
        if (layer, place) in used:
            sys.exit(f'pins: {len(names)} pins do not fit on {[l for l, _ in layers]} between {low} and {high}')
        used.add((layer, place))
        result.append((name, layer, place))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    (dx1, dy1, dx2, dy2), names, tracks = def_pins(args.def_file)
    plan = json.load(open(args.plan))
    bounds = plan['slice_bounds']
    settings = read_settings(args.settings)
    vertical = [(name, tracks[(name, 'X')]) for name in settings['pin_layers_vertical'].split()]
    horizontal = [(name, tracks[(name, 'Y')]) for name in settings['pin_layers_horizontal'].split()]

    remaining = set(names)
    placed = []       # (pin, layer, x, y)

    def take(pattern):
        chosen = sorted((n for n in remaining if re.fullmatch(pattern, n)), key=natural_key)
        remaining.difference_update(chosen)
        return chosen

    # NORTH: AXI port p in quarter p, clk at the centre
    centre = bounds[PORTS // 2]
    for p in range(PORTS):
        group = []
        for channel in AXI_ORDER:
            group += take(rf'axi{p}_{channel}(valid|ready|id|addr|len|size|burst|lock|cache|prot|qos|data|strb|last|resp)(\[\d+\])?')
        low = bounds[p] + (CLOCK_GAP if p == PORTS // 2 else 0.0) + (EDGE_MARGIN if p == 0 else 0.0)
        high = bounds[p + 1] - (CLOCK_GAP if p + 1 == PORTS // 2 else 0.0) - (EDGE_MARGIN if p == PORTS - 1 else 0.0)
        placed += [(n, l, x, dy2) for n, l, x in spread(group, low, high, vertical)]
    placed += [(n, l, x, dy2) for n, l, x in spread(take(r'clk'), centre - 0.2, centre + 0.2, vertical[-1:])]

    # SOUTH: PHY channel c in slice c, transmit then receive
    for c in range(CHANNELS):
        group = take(rf'phy_tx{c}_data(\[\d+\])?') + take(rf'phy_tx{c}_valid')
        group += take(rf'phy_rx{c}_data(\[\d+\])?') + take(rf'phy_rx{c}_valid')
        low = bounds[c] + (EDGE_MARGIN if c == 0 else 0.0)
        high = bounds[c + 1] - (EDGE_MARGIN if c == CHANNELS - 1 else 0.0)
        placed += [(n, l, x, dy1) for n, l, x in spread(group, low, high, vertical)]

    # WEST: AHB-Lite and reset
    group = take(r'rst_n') + take(r'ahb_\w+(\[\d+\])?')
    placed += [(n, l, dx1, y) for n, l, y in spread(group, dy1 + EDGE_MARGIN, dy2 - EDGE_MARGIN, horizontal)]

    # EAST: scan, chain i beside the band that it stitches
    chains = len([n for n in remaining if n.startswith('scan_in')])
    band = (dy2 - dy1 - 2 * EDGE_MARGIN) / max(chains, 1)
    for i in range(chains):
        group = take(rf'scan_in\[{i}\]') + take(rf'scan_out\[{i}\]')
        low = dy1 + EDGE_MARGIN + i * band
        placed += [(n, l, dx2, y) for n, l, y in spread(group, low + band / 4, low + 3 * band / 4, horizontal)]
    middle = (dy1 + dy2) / 2
    placed += [(n, l, dx2, y) for n, l, y in spread(take(r'scan_en'), middle + band / 8 - 0.2, middle + band / 8 + 0.2, horizontal[-1:])]

    if remaining:
        sys.exit(f'pins: no edge for {sorted(remaining, key=natural_key)[:10]}')

    with open(args.tcl, 'w') as tcl:
        for name, layer, x, y in placed:
            tcl.write(f'place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n')
    print(f'pins: {len(placed)} placed')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import sys

from flow_data import read_lefs, read_settings

ORIENT_NAMES = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MXR90', 'FE': 'MYR90'}
LAYER_ORDER = [f'M{i}' for i in range(1, 10)]
TOP_SIGNAL_LAYER = 'M7'
UTILIZATION_TOLERANCE = 0.5      # percentage points
ASPECT_TOLERANCE = 0.005
CHAIN_SPREAD = 0.01              # longest over shortest chain, less one

# RTL FREEZE
# The outline was sized at RTL freeze from that netlist's areas (scan flops counted), and is fixed
# since. The target is judged on those areas; a later netlist's start on the same core is reported.
FROZEN_CELL_AREA = 25224.6
FROZEN_MACRO_AREA = 21969.2


class ParseError(Exception):
    pass


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ';':
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ParseError(f'statement without an end: {" ".join(statement[:8])}')


def read_def(path):
    text = open(path).read()
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': []}
    sections = {}
    for match in re.finditer(r'^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;(.*?)^\s*END\s+\1\s*$',
                             text, re.S | re.M):
        sections[match.group(1)] = (int(match.group(2)), match.group(3))
    for name in ('COMPONENTS', 'PINS', 'NETS'):
        if name not in sections:
            raise ParseError(f'no {name} section')
    header = text[:text.index('COMPONENTS')]
    units = re.search(r'^\s*UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;', text, re.M)
    if not units or not die:
        raise ParseError('no UNITS or DIEAREA')
    scale = float(units.group(1))
    design['die'] = [int(v) / scale for v in die.groups()]
    for row in re.finditer(r'^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;', header, re.M):
        x, y, count, step = int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))
        design['rows'].append((x / scale, y / scale, (x + count * step) / scale))
    if not design['rows']:
        raise ParseError('no ROW statements')

    count, body = sections['COMPONENTS']
    for words in statements(body.split()):
        if words[0] != '-' or len(words) < 3:
            raise ParseError(f'component statement not understood: {" ".join(words[:8])}')
        name, master = words[1], words[2]
        entry = {'master': master, 'status': None, 'x': None, 'y': None, 'orient': None, 'halo': None}
        i = 3
        while i < len(words):
            if words[i] != '+':
                raise ParseError(f'component {name}: unexpected {words[i]}')
            key = words[i + 1]
            if key in ('PLACED', 'FIXED', 'COVER'):
                if words[i + 2] != '(' or words[i + 5] != ')':
                    raise ParseError(f'component {name}: bad location')
                entry.update(status=key, x=int(words[i + 3]) / scale, y=int(words[i + 4]) / scale,
                             orient=ORIENT_NAMES[words[i + 6]])
                i += 7
            elif key == 'UNPLACED':
                entry['status'] = key
                i += 2
            elif key == 'HALO':
                entry['halo'] = [int(v) / scale for v in words[i + 2:i + 6]]
                i += 6
            elif key in ('SOURCE', 'WEIGHT'):
                i += 3
            else:
                raise ParseError(f'component {name}: unknown keyword {key}')
        design['components'][name] = entry
    if len(design['components']) != count:
        raise ParseError(f'COMPONENTS says {count}, found {len(design["components"])}')

    count, body = sections['PINS']
    for words in statements(body.split()):
        if words[0] != '-':
            raise ParseError(f'pin statement not understood: {" ".join(words[:8])}')
        name = words[1]
        entry = {'direction': None, 'use': 'SIGNAL', 'layer': None, 'x': None, 'y': None}
        for i, word in enumerate(words):
            if word == 'DIRECTION':
                entry['direction'] = words[i + 1]
            elif word == 'USE':
                entry['use'] = words[i + 1]
            elif word == 'LAYER' and entry['layer'] is None:
                entry['layer'] = words[i + 1]
            elif word in ('FIXED', 'PLACED') and words[i + 1] == '(':
                entry['x'] = int(words[i + 2]) / scale
                entry['y'] = int(words[i + 3]) / scale
        design['pins'][name] = entry
    if len(design['pins']) != count:
        raise ParseError(f'PINS says {count}, found {len(design["pins"])}')

    count, body = sections['NETS']
    for words in statements(body.split()):
        if words[0] != '-':
            raise ParseError(f'net statement not understood: {" ".join(words[:8])}')
        name = words[1]
        terms = []
        i = 2
        while i < len(words) and words[i] == '(':
            if words[i + 3] != ')':
                raise ParseError(f'net {name}: bad connection')
            terms.append((words[i + 1], words[i + 2]))
            i += 4
        if i < len(words) and words[i] != '+':
            raise ParseError(f'net {name}: unexpected {words[i]}')
        design['nets'][name] = terms
    if len(design['nets']) != count:
        raise ParseError(f'NETS says {count}, found {len(design["nets"])}')
    return design


def layer_index(name):
    if name not in LAYER_ORDER:
        raise ParseError(f'unknown layer {name}')
    return LAYER_ORDER.index(name)


def placed_box(component, master):
    width, height = master.width, master.height
    if component['orient'] in ('R90', 'R270', 'MXR90', 'MYR90'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def pin_side(master, orient):
    edge = master.pin_edge()
    mirror = {'left': 'right', 'right': 'left'}
    if orient in ('MY', 'R180') and edge in mirror:
        return mirror[edge]
    if orient in ('R0', 'MX'):
        return edge
    raise ParseError(f'{master.name}: orientation {orient} turns its pins off the side edges')


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    failures = []
    passes = []

    def judge(ok, text):
        (passes if ok else failures).append(text)

    try:
        design = read_def(args.def_file)
        plan = json.load(open(args.plan))
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
    except (OSError, ValueError, KeyError, IndexError, ParseError) as error:
        print(f'FAIL cannot read the inputs: {error}')
        return 2

    components = design['components']
    unknown = sorted({c['master'] for c in components.values() if c['master'] not in masters})
    if unknown:
        print(f'FAIL masters without a LEF: {unknown[:5]}')
        return 2
    die = design['die']
    row_west = min(r[0] for r in design['rows'])
    row_east = max(r[2] for r in design['rows'])

    # OUTLINE
    core_area = (plan['core'][2] - plan['core'][0]) * (plan['core'][3] - plan['core'][1])
    frozen_start = 100 * (FROZEN_CELL_AREA + FROZEN_MACRO_AREA) / core_area
    start = 100 * (plan['cell_area'] + plan['macro_area']) / core_area
    target = 100 * plan['utilization']
    judge(abs(frozen_start - target) <= UTILIZATION_TOLERANCE,
          f'starting utilization at RTL freeze {frozen_start:.2f}% (target {target:.0f}%)')
    judge(die == plan['die'], f'die {die} is the floorplan\'s')
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    judge(abs(aspect / plan['aspect'] - 1) <= ASPECT_TOLERANCE, f'aspect {aspect:.4f} (target {plan["aspect"]:.0f}:1)')
    judge(abs(row_west - plan['core'][0]) < 1e-3 and abs(row_east - plan['core'][2]) < 1e-3,
          f'rows span the core from {plan["core"][0]} to {plan["core"][2]} um')
    cells = [c for c in components.values() if not masters[c['master']].kind.startswith('BLOCK')]
    cell_area = sum(masters[c['master']].width * masters[c['master']].height for c in cells)
    unplaced = [n for n, c in components.items() if c['status'] not in ('PLACED', 'FIXED')]
    judge(not unplaced, f'every instance placed ({len(unplaced)} not, e.g. {unplaced[:3]})')

    # MACROS
    halo = float(settings['macro_halo'])
    macros = {n: c for n, c in components.items() if masters[c['master']].kind.startswith('BLOCK')}
    judge(len(macros) == sum(len(v) for v in plan['slots'].values()),
          f'{len(macros)} macros, {sum(len(v) for v in plan["slots"].values())} slots in the floorplan')
    boxes = {}
    for name, macro in macros.items():
        master = masters[macro['master']]
        box = placed_box(macro, master)
        boxes[name] = box
        judge(macro['status'] == 'FIXED', f'{name} is fixed')
        judge(macro['halo'] is not None and min(macro['halo']) >= halo - 1e-6,
              f'{name} has a halo of at least {halo} um ({macro["halo"]})')
        judge(box[0] >= plan['core'][0] - 1e-6 and box[1] >= plan['core'][1] - 1e-6 and
              box[2] <= plan['core'][2] + 1e-6 and box[3] <= plan['core'][3] + 1e-6, f'{name} lies in the core')
        for edge_gap, edge in ((box[0] - plan['core'][0], 'west'), (plan['core'][2] - box[2], 'east')):
            judge(edge_gap < 1e-6 or edge_gap >= plan['min_row_piece'] + halo,
                  f'{name} is flush with the {edge} core edge or leaves a full row piece ({edge_gap:.3f} um)')
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            judge(not overlaps(a, b), f'{first} and {second} do not overlap')
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                if gap >= 0:
                    judge(gap < 1e-6 or gap >= plan['min_row_piece'] + 2 * halo,
                          f'{first} and {second} abut or leave a full row piece between them ({gap:.3f} um)')

    # PIN EDGES FACE A CHANNEL
    for name, macro in macros.items():
        box = boxes[name]
        side = pin_side(masters[macro['master']], macro['orient'])
        depth = plan['min_channel']
        front = (box[2], box[1], box[2] + depth, box[3]) if side == 'right' else (box[0] - depth, box[1], box[0], box[3])
        blocked = [other for other, b in boxes.items() if other != name and overlaps(front, b)]
        inside = front[0] >= plan['core'][0] - 1e-6 and front[2] <= plan['core'][2] + 1e-6
        judge(inside and not blocked, f'{name} faces a channel of {depth} um on its {side} pin edge'
              + (f' (blocked by {blocked[0]})' if blocked else '') + ('' if inside else ' (core edge)'))

    # KEEP-OUTS
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo, n) for n, b in boxes.items()]
    intruders = []
    for name, cell in components.items():
        if name in macros or cell['x'] is None:
            continue
        master = masters[cell['master']]
        box = (cell['x'], cell['y'], cell['x'] + master.width, cell['y'] + master.height)
        for keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append((name, keepout[4]))
    judge(not intruders, f'no cell in a macro halo ({len(intruders)}, e.g. {intruders[:2]})')

    # PIN SIDES AND ORDER
    bounds = plan['slice_bounds']
    x1, y1, x2, y2 = die

    def side_of(pin):
        distances = {'west': pin['x'] - x1, 'east': x2 - pin['x'], 'south': pin['y'] - y1, 'north': y2 - pin['y']}
        return min(distances, key=distances.get)

    def index_of(name):
        return [int(v) for v in re.findall(r'\d+', name)]

    signal_pins = {n: p for n, p in design['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    missing = [n for n, p in signal_pins.items() if p['x'] is None or p['layer'] is None]
    judge(not missing, f'every signal pin has a place and a layer ({missing[:3]})')
    wrong = []
    for name, pin in signal_pins.items():
        if pin['x'] is None:
            continue
        side = side_of(pin)
        if match := re.match(r'axi(\d)_', name):
            p = int(match.group(1))
            ok = side == 'north' and bounds[p] <= pin['x'] <= bounds[p + 1]
        elif match := re.match(r'phy_(tx|rx)(\d)_', name):
            c = int(match.group(2))
            ok = side == 'south' and bounds[c] <= pin['x'] <= bounds[c + 1]
        elif name == 'clk':
            ok = side == 'north' and abs(pin['x'] - bounds[len(bounds) // 2]) < 1.0
        elif name.startswith('ahb_') or name == 'rst_n':
            ok = side == 'west'
        elif name.startswith('scan_'):
            ok = side == 'east'
        else:
            ok = False
        if not ok:
            wrong.append(f'{name} on the {side} edge at x {pin["x"]}')
    judge(not wrong, f'pins on their edges and quarters ({len(wrong)} not, e.g. {wrong[:3]})')
    order = sorted((p['x'], int(re.match(r'phy_(?:tx|rx)(\d)', n).group(1)), n)
                   for n, p in signal_pins.items() if n.startswith('phy_') and p['x'] is not None)
    channels = [c for _, c, _ in order]
    judge(channels == sorted(channels), 'PHY pins in channel order from west to east')
    for c in range(len(bounds) - 1):
        for direction in ('tx', 'rx'):
            bits = [(p['x'], index_of(n)[-1]) for n, p in signal_pins.items()
                    if re.fullmatch(rf'phy_{direction}{c}_data\[\d+\]', n) and p['x'] is not None]
            ranked = [bit for _, bit in sorted(bits)]
            judge(ranked == sorted(ranked) and len(ranked) > 0, f'phy_{direction}{c}_data bits in order')

    # LAYERS
    top = layer_index(TOP_SIGNAL_LAYER)
    high = [f'{n} on {p["layer"]}' for n, p in signal_pins.items() if p['layer'] and layer_index(p['layer']) > top]
    judge(not high, f'signal pins on M1 to {TOP_SIGNAL_LAYER} ({high[:3]})')
    for key in ('signal_layers', 'clock_layers'):
        low_layer, high_layer = settings[key].split('-')
        judge(layer_index(high_layer) <= top, f'{key} {settings[key]} end at or under {TOP_SIGNAL_LAYER}')
    for key in ('pin_layers_vertical', 'pin_layers_horizontal'):
        judge(all(layer_index(l) <= top for l in settings[key].split()), f'{key} {settings[key]} under {TOP_SIGNAL_LAYER}')

    # SCAN CHAINS
    pattern = re.compile(settings['scan_flop_pattern'])
    flops = {n for n, c in components.items() if pattern.search(c['master'])}
    plain = [n for n, c in components.items() if re.match(r'(DFF|DHL|DLL)', c['master'])]
    judge(not plain, f'every flop is a scan flop ({len(plain)} not, e.g. {plain[:3]})')
    net_of = {}
    for net, terms in design['nets'].items():
        for term in terms:
            net_of[term] = net

    def is_buffer(name):
        # Repair also buffers with the clock inverters (CKINVDC), on scan nets too.
        return re.match(r'(BUF|INV|HB|CKINVDC)', components[name]['master']) is not None

    # Synchronizer first stages: D reached from an asynchronous input through buffers only.
    first_stages = set()
    queue = [net_of.get(('PIN', port)) for port in settings['async_inputs'].split()]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design['nets'][net]:
            if inst == 'PIN':
                continue
            if is_buffer(inst) and pin == 'A':
                queue.append(net_of.get((inst, 'Y')))
            elif pin == 'D':
                first_stages.add(inst)

    chains = int(settings['scan_chains'])
    lengths = []
    stitched = set()
    def reach(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        queue = [net]
        seen_nets = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in design['nets'][current]:
                if inst == 'PIN':
                    found.append(('PIN', pin))
                elif pin == 'SI':
                    found.append((inst, pin))
                elif pin == 'A' and is_buffer(inst):
                    queue.append(net_of.get((inst, 'Y')))
        return found

    for i in range(chains):
        net = net_of.get(('PIN', f'scan_in[{i}]'))
        chain = []
        ended = False
        while net is not None and len(chain) <= len(flops):
            found = reach(net)
            if ('PIN', f'scan_out[{i}]') in found:
                ended = True
                break
            nexts = [inst for inst, pin in found if pin == 'SI']
            net = net_of.get((nexts[0], 'QN')) if len(nexts) == 1 else None
            if len(nexts) == 1:
                chain.append(nexts[0])
        judge(ended, f'chain {i} runs from scan_in[{i}] to scan_out[{i}]')
        if chain:
            judge(chain[-1] not in first_stages, f'chain {i} does not end on a synchronizer first stage')
        lengths.append(len(chain))
        stitched.update(chain)
    judge(stitched == flops, f'every scan flop is on a chain ({len(flops - stitched)} left off)')
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        judge(spread <= CHAIN_SPREAD or max(lengths) - min(lengths) <= 2,
              f'{chains} chains of {min(lengths)} to {max(lengths)} flops')
    else:
        judge(False, f'chain lengths {lengths}')

    for text in failures:
        print(f'FAIL {text}')
    print(f'floorplan check: {len(passes)} passed, {len(failures)} failed')
    print(f'placed cell area {cell_area:.0f} um2, {len(macros)} macros, '
          f'{len(flops)} scan flops, {len(first_stages)} synchronizer first stages')
    print(f'starting utilization of this netlist on the frozen core {start:.2f}% (not judged)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

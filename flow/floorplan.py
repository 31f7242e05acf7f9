#!/usr/bin/env python3
import argparse
import re
import json
import math
import sys

from flow_data import read_lefs, netlist_instances

# OUTLINE
UTILIZATION = 0.53
ASPECT = 2.0                 # width over height of the die
CORE_MARGIN = 2.16           # die edge to core edge on every side
ROW_PAIR = 0.54              # two rows, so the rails alternate evenly
MACRO_GRID_Y = 2.16          # common multiple of the row height and the M4 pitch
GRID = 0.001                 # manufacturing grid

# RTL FREEZE
# The die that 53% and 2:1 gave for the scan netlist at RTL freeze. Later netlists keep it; their
# own outline and utilization are only reported.
FROZEN_DIE = (428.76, 214.38)

# BANDS, SOUTH TO NORTH
SOUTH_BAND = 17.28           # TX output and RX input registers under the replay row
STACK_GAP = 0.48             # between the 64x28 header and the tracker above it
NORTH_GAP = 6.48             # from the top of a translation table to the core edge
MIN_CHANNEL = 10.0           # logic channel in front of every pin edge
MIN_ROW_PIECE = 14.0         # shorter row pieces beside a macro get no tap

SLICES = 4

# MACROS OF EACH UNIT
UNIT_MACROS = {
    'tx': ['fakeram7_64x256', 'fakeram7_64x28'],
    'rx': ['fakeram7_64x256', 'fakeram7_64x256'],
    'tracker': ['fakeram7_256x34'],
    'xlate': ['fakeram7_128x64'],
}


def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def facing(master, side):
    """Orientation that puts the master's pin edge on the given side (left or right)."""
    edge = master.pin_edge()
    if edge not in ('left', 'right'):
        raise ValueError(f'{master.name}: pins on the {edge} edge')
    return 'R0' if edge == side else 'MY'


def outline(area):
    # Solve (2H - 2m)(H - 2m) = core area for the die height H.
    core_area = area / UTILIZATION
    m = CORE_MARGIN
    a, b, c = ASPECT, -(2 * ASPECT * m + 2 * m), 4 * m * m - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height - 2 * m, ROW_PAIR)
    die_height = core_height + 2 * m
    die_width = ASPECT * die_height
    core_width = die_width - 2 * m
    return round(die_width, 6), round(die_height, 6), round(core_width, 6), round(core_height, 6)


def place(masters, core):
    x0, y0, x1, y1 = core
    slice_width = (x1 - x0) / SLICES
    bounds = [snap(x0 + i * slice_width, GRID) for i in range(SLICES + 1)]
    slots = {}
    payload = masters['fakeram7_64x256']
    header = masters['fakeram7_64x28']
    tracker = masters['fakeram7_256x34']
    table = masters['fakeram7_128x64']

    replay_y = snap_up(y0 + SOUTH_BAND, MACRO_GRID_Y)
    tracker_y = snap_up(replay_y + header.height + STACK_GAP, MACRO_GRID_Y)
    receive_y = snap_up(max(replay_y + payload.height, tracker_y + tracker.height), MACRO_GRID_Y)
    table_y = snap_down(y1 - NORTH_GAP - table.height, MACRO_GRID_Y)
    if receive_y + payload.height + MIN_CHANNEL > table_y:
        raise ValueError('no middle band left between the receive row and the translation tables')

    for c in range(SLICES):
        west, east = bounds[c], bounds[c + 1]
        # Replay payload on the slice's west edge, pins facing east; the header and
        # tracker stack on the east edge, pins facing west, across one channel.
        slots[f'tx {c} fakeram7_64x256'] = [(west, replay_y, facing(payload, 'right'))]
        slots[f'tx {c} fakeram7_64x28'] = [(snap(east - header.width, GRID), replay_y, facing(header, 'left'))]
        slots[f'tracker {c} fakeram7_256x34'] = [(snap(east - tracker.width, GRID), tracker_y, facing(tracker, 'left'))]
        # Two receive banks face each other across the channel above.
        slots[f'rx {c} fakeram7_64x256'] = [
            (west, receive_y, facing(payload, 'right')),
            (snap(east - payload.width, GRID), receive_y, facing(payload, 'left')),
        ]
        # Translation table in the middle of the port's quarter, pins toward the die centre.
        side = 'right' if c < SLICES // 2 else 'left'
        table_x = snap((west + east - table.width) / 2, GRID)
        slots[f'xlate {c} fakeram7_128x64'] = [(table_x, table_y, facing(table, side))]

    bands = {'replay_y': replay_y, 'tracker_y': tracker_y, 'receive_y': receive_y, 'table_y': table_y}
    return slots, bands, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--json', required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    counts = {}
    for master_name, _ in netlist_instances(args.netlist, masters):
        master = masters[master_name]

        # The outline is sized for the scan netlist, so each flop counts at its scan twin's size.
        flop = re.match(r'DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$', master_name)
        if flop and f'SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}' in masters:
            master = masters[f'SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}']
        area = master.width * master.height
        if master.kind.startswith('BLOCK'):
            macro_area += area
            counts[master_name] = counts.get(master_name, 0) + 1
        else:
            cell_area += area
    expected = {}
    for names in UNIT_MACROS.values():
        for name in names:
            expected[name] = expected.get(name, 0) + SLICES
    if counts != expected:
        sys.exit(f'floorplan: the netlist has macros {counts}, the floorplan holds {expected}')

    own_outline = outline(cell_area + macro_area)
    die_width, die_height = FROZEN_DIE
    core_width = round(die_width - 2 * CORE_MARGIN, 6)
    core_height = round(die_height - 2 * CORE_MARGIN, 6)
    if own_outline[:2] != FROZEN_DIE:
        print(f'floorplan: this netlist alone would give a die of {own_outline[0]} x {own_outline[1]} um; '
              f'the frozen die is kept')
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 6), round(CORE_MARGIN + core_height, 6))
    slots, bands, bounds = place(masters, core)

    with open(args.tcl, 'w') as tcl:
        tcl.write(f'set die_area {{0 0 {die_width} {die_height}}}\n')
        tcl.write(f'set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n')
        tcl.write('set macro_slots [dict create]\n')
        for key, places in slots.items():
            text = ' '.join(f'{{{x} {y} {orient}}}' for x, y, orient in places)
            tcl.write(f'dict set macro_slots {{{key}}} {{{text}}}\n')

    plan = {
        'cell_area': round(cell_area, 3),
        'macro_area': round(macro_area, 3),
        'utilization': UTILIZATION,
        'aspect': ASPECT,
        'die': [0.0, 0.0, die_width, die_height],
        'die_area': round(die_width * die_height, 3),
        'core': list(core),
        'slice_bounds': bounds,
        'bands': bands,
        'min_channel': MIN_CHANNEL,
        'min_row_piece': MIN_ROW_PIECE,
        'pin_edges': {name: masters[name].pin_edge() for name in expected},
        'slots': {key: [list(p) for p in places] for key, places in slots.items()},
    }
    with open(args.json, 'w') as out:
        json.dump(plan, out, indent=1)
    print(f'floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, '
          f'die {die_width} x {die_height} um, core {core_width} x {core_height} um, '
          f'utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%')


if __name__ == '__main__':
    main()

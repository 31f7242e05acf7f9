import re


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = 0.0
        self.height = 0.0
        self.pin_rects = []          # (pin, layer, x1, y1, x2, y2) of signal pins
        self.supply_pins = set()

    def pin_edge(self):
        """Edge of the outline that holds every signal pin, in R0."""
        edges = set()
        for _, _, x1, y1, x2, y2 in self.pin_rects:
            if x1 <= 0.0:
                edges.add('left')
            elif x2 >= self.width:
                edges.add('right')
            elif y1 <= 0.0:
                edges.add('bottom')
            elif y2 >= self.height:
                edges.add('top')
            else:
                edges.add('inside')
        if len(edges) != 1:
            raise ValueError(f'{self.name}: signal pins on {sorted(edges)}, expected one edge')
        return edges.pop()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = ''
        layer = ''
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == 'CLASS' and pin is None and not in_obs:
                    master.kind = ' '.join(w for w in words[1:] if w != ';')
                elif key == 'SIZE':
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == 'PIN':
                    pin = words[1]
                    use = 'SIGNAL'
                elif key == 'USE' and pin is not None:
                    use = words[1]
                elif key == 'OBS':
                    in_obs = True
                elif key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT' and pin is not None:
                    if use in ('POWER', 'GROUND'):
                        master.supply_pins.add(pin)
                    else:
                        coords = [float(w) for w in words[1:5]]
                        master.pin_rects.append((pin, layer, *coords))
                elif key == 'END':
                    if pin is not None and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif in_obs and len(words) == 1:
                        in_obs = False
                    elif len(words) > 1 and words[1] == master.name:
                        master = None
    return masters


def netlist_instances(path, masters):
    """Yields (master, instance) for every cell of the top module of a flat netlist."""
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                yield match.group(1), match.group(2).lstrip('\\')


def read_settings(path):
    """Plain values set in a Tcl settings file (set NAME VALUE or set NAME {WORDS})."""
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
        if match:
            settings[match.group(1)] = match.group(2).strip('{}')
    return settings

#!/usr/bin/env python3
"""Tables of the integration notes from a layout: pins, supply straps, scan chains and clock latency."""

import argparse
import collections
import os
import re
import sys

EDGES = ['south', 'north', 'west', 'east']


class ReadError(Exception):
    pass


def interface_of(name, numbered, own):
    """The interface of a pin: NAME N for a pin PREFIXN_..., with PREFIX=NAME
    among the numbered interfaces, or the pin's bus name where that is one of
    the own ones or starts with one of them that ends in '_'."""
    for prefix, interface in numbered:
        match = re.match(r'%s(\d+)_' % re.escape(prefix), name)
        if match:
            return '%s %s' % (interface, match.group(1))
    base = name.split('[')[0]
    for entry in own:
        if base == entry or (entry.endswith('_') and base.startswith(entry)):
            return base
    raise ReadError('pin %s belongs to no interface' % name)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    width, height = die
    touching = []
    if y0 <= 0:
        touching.append('south')
    if y1 >= height:
        touching.append('north')
    if x0 <= 0:
        touching.append('west')
    if x1 >= width:
        touching.append('east')
    if len(touching) != 1:
        raise ReadError('pin shape %s touches %s of the die edges' % (box, len(touching)))
    return touching[0]


def read_def_pins(path):
    """Signal pins as {name: (direction, layer, box in um)} and the die size in um."""
    pins = {}
    die = None
    scale = None
    in_pins = False
    current = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if scale is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+) ;', text)
                if match:
                    scale = float(match.group(1))
                continue
            if die is None:
                match = re.match(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;', text)
                if match:
                    die = (int(match.group(1)) / scale, int(match.group(2)) / scale)
                elif text.startswith('DIEAREA'):
                    raise ReadError('die area not at the origin or not a rectangle: %s' % text)
                continue
            if not in_pins:
                if re.match(r'PINS \d+ ;', text):
                    in_pins = True
                continue
            if text == 'END PINS':
                break
            match = re.match(r'- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)', text)
            if match:
                name, special, direction, use = match.groups()
                current = None if use in ('POWER', 'GROUND') else {'name': name, 'direction': direction}
                continue
            if current is None:
                continue
            match = re.match(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
            if match:
                if 'layer' in current:
                    raise ReadError('pin %s has more than one shape' % current['name'])
                current['layer'] = match.group(1)
                current['shape'] = [int(value) for value in match.groups()[1:]]
                continue
            match = re.match(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;', text)
            if match:
                if 'layer' not in current:
                    raise ReadError('pin %s has no shape' % current['name'])
                if match.group(4) != 'N':
                    raise ReadError('pin %s is placed %s, which this script does not turn' % (current['name'], match.group(4)))
                x, y = int(match.group(2)), int(match.group(3))
                sx0, sy0, sx1, sy1 = current['shape']
                box = ((x + sx0) / scale, (y + sy0) / scale, (x + sx1) / scale, (y + sy1) / scale)
                pins[current['name']] = (current['direction'], current['layer'], box)
                current = None
                continue
            if text == '+ PORT':
                continue
            raise ReadError('unread line in the pins of %s: %s' % (path, text))
    if die is None or not in_pins:
        raise ReadError('%s has no die area or no pins' % path)
    return pins, die


def read_lef_supplies(path):
    """Supply pin rectangles {net: {layer: [(x0, y0, x1, y1)]}} of a block abstract."""
    supplies = collections.defaultdict(lambda: collections.defaultdict(list))
    pin = None
    use = None
    layer = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            match = re.match(r'PIN (\S+)$', text)
            if match:
                pin, use, layer = match.group(1), None, None
                continue
            if pin is None:
                continue
            if text == 'END %s' % pin:
                pin = None
                continue
            match = re.match(r'USE (\w+) ;', text)
            if match:
                use = match.group(1)
                continue
            match = re.match(r'LAYER (\S+) ;', text)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', text)
            if match and use in ('POWER', 'GROUND'):
                supplies[pin][layer].append(tuple(float(value) for value in match.groups()))
    if not supplies:
        raise ReadError('%s has no supply pins' % path)
    return supplies


def pins_table(args):
    pins, die = read_def_pins(args.defile)
    groups = collections.defaultdict(list)
    for name, (direction, layer, box) in pins.items():
        edge = edge_of(box, die)
        groups[(interface_of(name, args.numbered, args.own), edge)].append((name, direction, layer, box))

    print('Signal pins of %s, die %.3f x %.3f um, %d pins' % (args.defile, die[0], die[1], len(pins)))
    print('Positions run west to east on the south and north edges, south to north on the others')
    print('%-12s %-6s %-7s %5s %5s %5s %10s %10s %9s  %s' %
          ('interface', 'edge', 'layers', 'pins', 'in', 'out', 'from_um', 'to_um', 'pitch_um', 'first .. last'))
    rows = []
    for (interface, edge), members in groups.items():
        along = 0 if edge in ('south', 'north') else 1
        ordered = sorted(((box[along] + box[along + 2]) / 2, name) for name, _, _, box in members)
        centres = [centre for centre, _ in ordered]
        gaps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = min(gaps) if gaps else 0.0
        layers = ','.join(sorted({layer for _, _, layer, _ in members}))
        inputs = sum(1 for _, direction, _, _ in members if direction == 'INPUT')
        outputs = sum(1 for _, direction, _, _ in members if direction == 'OUTPUT')
        rows.append((EDGES.index(edge), centres[0], interface, edge, layers, len(members), inputs, outputs,
                     centres[0], centres[-1], pitch, ordered[0][1], ordered[-1][1]))
    for row in sorted(rows):
        print('%-12s %-6s %-7s %5d %5d %5d %10.3f %10.3f %9.3f  %s .. %s' % row[2:])

    # Pitch over each whole edge, whichever interface
    print('')
    print('%-6s %5s %13s %13s' % ('edge', 'pins', 'least_gap_um', 'most_gaps_um'))
    for edge in EDGES:
        along = 0 if edge in ('south', 'north') else 1
        centres = sorted((box[along] + box[along + 2]) / 2 for direction, layer, box in pins.values()
                         if edge_of(box, die) == edge)
        if not centres:
            continue
        gaps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        common = gaps.most_common(1)[0][0] if gaps else 0.0
        print('%-6s %5d %13.3f %13.3f' % (edge, len(centres), min(gaps) if gaps else 0.0, common))
    return 0


def supplies_table(args):
    supplies = read_lef_supplies(args.lef)
    print('Supply pins of %s' % args.lef)
    print('%-5s %-5s %6s %10s %12s %14s' % ('net', 'layer', 'straps', 'width_um', 'direction', 'centres_um'))
    for net in sorted(supplies):
        for layer in sorted(supplies[net]):
            rects = supplies[net][layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in rects)
            horizontal = all(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in rects)
            if vertical == horizontal:
                raise ReadError('%s straps on %s run both ways' % (net, layer))
            widths = sorted({round((x1 - x0) if vertical else (y1 - y0), 3) for x0, y0, x1, y1 in rects})
            centres = sorted(round(((x0 + x1) if vertical else (y0 + y1)) / 2, 3) for x0, y0, x1, y1 in rects)
            print('%-5s %-5s %6d %10s %12s %14s' % (net, layer, len(rects), '/'.join('%.3f' % w for w in widths),
                                                  'vertical' if vertical else 'horizontal',
                                                  '%.3f..%.3f' % (centres[0], centres[-1])))
    return 0


def chains_table(args):
    lengths = collections.Counter()
    with open(args.chains) as lines:
        for line in lines:
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ReadError('unread line in %s: %s' % (args.chains, text))
            lengths[int(fields[0])] += 1
    if not lengths:
        raise ReadError('%s lists no chains' % args.chains)
    chains = sorted(lengths)
    if chains != list(range(len(chains))):
        raise ReadError('%s numbers its chains %s' % (args.chains, chains))
    print('Scan chains of %s: %d chains, %d flip-flops, %d to %d long' %
          (args.chains, len(chains), sum(lengths.values()), min(lengths.values()), max(lengths.values())))
    print('%-6s %7s' % ('chain', 'flops'))
    for chain in chains:
        print('%-6d %7d' % (chain, lengths[chain]))
    return 0


def latency_table(args):
    print('Clock tree paths of %s in the timing models, ps, rising, at an input slew of %g ps' % (args.clock, args.slew))
    print('%-24s %8s %8s' % ('model', 'min', 'max'))
    for path in args.libs:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(args.clock), text, re.S)
        if not match:
            raise ReadError('%s has no pin %s' % (path, args.clock))
        body = match.group(1)
        values = {}
        for kind in ('min', 'max'):
            arc = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)' % kind, body)
            if not arc:
                raise ReadError('%s has no %s_clock_tree_path on %s' % (path, kind, args.clock))
            template = re.search(r'lu_table_template\(%s\)\s*\{[^}]*index_1\("([^"]+)"\)' % arc.group(1), text)
            if not template:
                raise ReadError('%s has no template %s' % (path, arc.group(1)))
            index = [float(value) for value in template.group(1).split(',')]
            table = [float(value) for value in arc.group(2).split(',')]
            if args.slew not in index:
                raise ReadError('%s: slew %g is not an index point of %s' % (path, args.slew, index))
            values[kind] = table[index.index(args.slew)]
        print('%-24s %8.1f %8.1f' % (os.path.basename(path), values['min'], values['max']))
    return 0


def pair(text):
    prefix, separator, name = text.partition('=')
    if not separator or not prefix or not name:
        raise argparse.ArgumentTypeError('%s is not PREFIX=NAME' % text)
    return prefix, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    pins = commands.add_parser('pins', help='signal pins by interface and edge, from a DEF')
    pins.add_argument('defile')
    pins.add_argument('--numbered', action='append', default=[], type=pair, metavar='PREFIX=NAME',
                      help='pins PREFIXN_... form interface NAME N')
    pins.add_argument('--own', action='append', default=[], metavar='PORT',
                      help="a port that is an interface of its own; ending in '_', every bus that starts so")
    supplies = commands.add_parser('supplies', help='supply straps that the abstract makes pins of, from a LEF')
    supplies.add_argument('lef')
    chains = commands.add_parser('chains', help='scan chain lengths, from the chain list')
    chains.add_argument('chains')
    latency = commands.add_parser('latency', help='clock tree paths of the clock pin, from the timing models')
    latency.add_argument('libs', nargs='+')
    latency.add_argument('--clock', required=True, help='the clock pin')
    latency.add_argument('--slew', type=float, default=20.0)
    args = parser.parse_args()
    command = {'pins': pins_table, 'supplies': supplies_table, 'chains': chains_table, 'latency': latency_table}
    try:
        return command[args.command](args)
    except (ReadError, OSError) as error:
        print('integration_tables: %s' % error, file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())

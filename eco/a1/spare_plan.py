"""Spare assignment of the top's metal change, by a search on a delay model

  spare_plan.py nets  --plan DIR/patch.json --out NETS.txt
  spare_plan.py place --data PLAN_IN.json --plan DIR/patch.json --liberty LIB... --out-tcl PLAN.tcl
                      --def A0.def --tech-lef LEF --cell-lef LEF... [--symmetric REGEX]
"""

import argparse
import bisect
import gzip
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone  # noqa: E402


# The constraints' late derating and setup uncertainty, and the spare flop's
# setup time at SS for a slow data edge (about 40 ps in the timing reports)
LATE_DERATE = 1.05
SETUP_UNCERTAINTY = 30.0
FLOP_SETUP = 40.0

# The capture clock counts at 92% of its late latency: early derating on the
# branch below the trunk that it shares with the pin registers, less the
# reconvergence credit (spare_119_flop1 in run a09: 440.7 ps late, 380.4 ps
# early with 26.5 ps of credit).
CAPTURE_SHARE = 0.92


# NLDM tables of the cells that the model meets

class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = list(index_1)
        self.index_2 = list(index_2)
        width = len(index_2)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(index_1))]

    def __call__(self, slew, load):
        i, u = bracket(self.index_1, slew)
        j, v = bracket(self.index_2, load)
        values = self.values
        return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j] +
                (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def bracket(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Cell:
    def __init__(self):
        self.capacitance = {}
        self.arcs = {}


def numbers(text):
    return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def group_body(text, start):
    depth, position = 0, text.index('{', start)
    begin = position + 1
    while True:
        brace = re.compile(r'[{}]').search(text, position)
        position = brace.end()
        depth += 1 if brace.group() == '{' else -1
        if depth == 0:
            return text[begin:brace.start()]


def read_cells(paths, names):
    cells = {}
    for path in paths:
        if not names - set(cells):
            break
        text = gzip.open(path, 'rt').read() if path.endswith('.gz') else open(path).read()
        for name in sorted(names - set(cells)):
            found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
            if not found:
                continue
            body = group_body(text, found.end())
            cell = Cell()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                pin_body = group_body(body, pin.end())
                capacitance = re.search(r'^\s*capacitance\s*:\s*([\d.]+)', pin_body, re.M)
                if capacitance:
                    cell.capacitance[pin.group(1)] = float(capacitance.group(1))
                for timing in re.finditer(r'\btiming\s*\(\s*\)', pin_body):
                    timing_body = group_body(pin_body, timing.end())
                    related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing_body).group(1)
                    kind = re.search(r'timing_type\s*:\s*(\w+)', timing_body)
                    if kind and kind.group(1) not in ('combinational', 'rising_edge'):
                        continue
                    tables = {}
                    for table in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
                        found_table = re.search(r'\b%s\s*\(\s*\w+\s*\)' % table, timing_body)
                        if not found_table:
                            continue
                        table_body = group_body(timing_body, found_table.end())
                        tables[table] = Table(numbers(re.search(r'index_1\s*\(([^)]*)\)', table_body).group(1)),
                                              numbers(re.search(r'index_2\s*\(([^)]*)\)', table_body).group(1)),
                                              numbers(re.search(r'values\s*\((.*?)\)\s*;', table_body, re.S).group(1)))
                    if len(tables) == 4:
                        cell.arcs[(related, pin.group(1))] = tables
            cells[name] = cell
    missing = names - set(cells)
    if missing:
        raise SystemExit('spare_plan: no Liberty cell for %s' % ' '.join(sorted(missing)))
    return cells


# Delay model on placement: each net is a star from its driver, with the
# wire's resistance and capacitance per um of the flow's wire estimate, every
# arc inverting (the spare types and the flop's QN), and late derating.

class Model:
    def __init__(self, data, cells, plan):
        self.data = data
        self.cells = cells
        self.r = data['wire']['resistance']
        self.c = data['wire']['capacitance']
        self.derate = LATE_DERATE
        self.gates = data['gates']
        self.order = self.topological()
        self.loads = {}
        for gate in self.gates:
            for pin, source in gate['pins'].items():
                if pin in self.cells[gate['master']].capacitance:
                    self.loads.setdefault(source, []).append((gate['name'], pin))
        self.outputs = {entry['source']: entry for entry in data['outputs']}
        self.nets = data['nets']

    def topological(self):
        produced = {}
        for gate in self.gates:
            for pin, source in gate['pins'].items():
                if pin == 'Y':
                    produced[source] = gate['name']
        done, order = set(), []
        pending = list(self.gates)
        while pending:
            following = []
            for gate in pending:
                sources = [s for p, s in gate['pins'].items() if p != 'Y' and s in produced]
                if all(produced[s] in done for s in sources):
                    order.append(gate)
                    done.add(gate['name'])
                else:
                    following.append(gate)
            if len(following) == len(pending):
                raise SystemExit('spare_plan: loop in the patch')
            pending = following
        return order

    def evaluate(self, state):
        """Worst slack in ps, the wire in um, and each endpoint's slack"""
        place = state['place']
        arrivals = {}
        wire_total = 0.0
        source_point = {}

        def sinks(source):
            found = []
            for gate, pin in self.loads.get(source, []):
                found.append((place[gate], self.cells[self.gate_master[gate]].capacitance[pin], (gate, pin)))
            if source in self.outputs:
                output = self.outputs[source]
                if output['kind'] == 'register':
                    found.append((place['flop'], self.flop_d_cap, ('flop', 'D')))
                else:
                    for load in output['loads']:
                        found.append(((load['x'], load['y']), load['cap'], ('load', load['name'])))
            return found

        def spread(driver, base_cap, load_list, arrival, slew_of, delay_of):
            """Arrival and slew at each load of a star net"""
            nonlocal wire_total
            length = sum(abs(point[0] - driver[0]) + abs(point[1] - driver[1]) for point, cap, key in load_list)
            if len(load_list) > 1:
                xs = [driver[0]] + [point[0] for point, cap, key in load_list]
                ys = [driver[1]] + [point[1] for point, cap, key in load_list]
                length = min(length, (max(xs) - min(xs) + max(ys) - min(ys)) * (1 + 0.15 * (len(load_list) - 1)))
            wire_total += length
            total = base_cap + self.c * length + sum(cap for point, cap, key in load_list)
            at_driver = {edge: arrival[edge] + delay_of(edge, total) for edge in ('rise', 'fall')}
            out_slew = {edge: slew_of(edge, total) for edge in ('rise', 'fall')}
            result = {}
            for point, cap, key in load_list:
                distance = abs(point[0] - driver[0]) + abs(point[1] - driver[1])
                elmore = self.r * distance * (self.c * distance / 2 + cap) * self.derate
                result[key] = {edge: (at_driver[edge] + elmore, math.hypot(out_slew[edge], 2.2 * elmore))
                               for edge in ('rise', 'fall')}
            return result

        pin_times = {}
        # patch inputs: A0 nets, with the added wire slowing their drivers
        for port, info in self.data['inputs'].items():
            if info['new']:
                continue
            net = self.nets[state['inputs'][port]]
            driver = (net['x'], net['y'])
            loads = sinks('input ' + port)
            points = [tuple(point) for point in net['pins']] or [driver]
            added = []
            for point, cap, key in loads:
                nearest = min(points, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1]))
                added.append(abs(nearest[0] - point[0]) + abs(nearest[1] - point[1]))
            wire_total += sum(added)
            extra = self.c * sum(added) + sum(cap for point, cap, key in loads)
            arc = next(iter(tables for (related, pin), tables in self.cells[net['master']].arcs.items()
                            if pin == net['pin']))
            base = net['load']
            for (point, cap, key), length in zip(loads, added):
                reach = abs(point[0] - driver[0]) + abs(point[1] - driver[1])
                elmore = self.r * reach * (self.c * length / 2 + cap) * self.derate
                times = {}
                for edge in ('rise', 'fall'):
                    extra_delay = (arc['cell_' + edge](40.0, base + extra) - arc['cell_' + edge](40.0, base)) * self.derate
                    slew = net['slew_' + edge] + arc[edge + '_transition'](40.0, base + extra) - \
                        arc[edge + '_transition'](40.0, base)
                    times[edge] = (net['arrival_' + edge] + extra_delay + elmore, math.hypot(slew, 2.2 * elmore))
                pin_times[key] = times

        # the flag's own output
        flop = state['flop']
        flop_arc = self.cells[self.flop_master].arcs[('CLK', 'QN')]
        for port, info in self.data['inputs'].items():
            if not info['new']:
                continue
            clock = {'rise': flop['clock'], 'fall': flop['clock']}
            pin_times.update(spread(place['flop'], 0.0, sinks('input ' + port), clock,
                                    lambda edge, load: flop_arc[edge + '_transition'](30.0, load),
                                    lambda edge, load: flop_arc['cell_' + edge](30.0, load) * self.derate))

        slacks = {}
        for gate in self.order:
            cell = self.cells[gate['master']]
            output = gate['pins']['Y']
            best = {'rise': (-1e9, 0.0), 'fall': (-1e9, 0.0)}
            inputs = []
            for pin in cell.capacitance:
                if pin not in gate['pins']:
                    continue
                times = pin_times.get((gate['name'], pin))
                if times is None:
                    raise SystemExit('spare_plan: no time at %s/%s' % (gate['name'], pin))
                inputs.append((pin, times))
            loads = sinks(output)

            def delay_of(edge, load, inputs=inputs, cell=cell):
                other = 'fall' if edge == 'rise' else 'rise'
                return max(cell.arcs[(pin, 'Y')]['cell_' + edge](times[other][1], load) * self.derate
                           + times[other][0] for pin, times in inputs) - 0.0

            def slew_of(edge, load, inputs=inputs, cell=cell):
                other = 'fall' if edge == 'rise' else 'rise'
                return max(cell.arcs[(pin, 'Y')][edge + '_transition'](times[other][1], load) for pin, times in inputs)

            zero = {'rise': 0.0, 'fall': 0.0}
            result = spread(place[gate['name']], 0.0, loads, zero, slew_of, delay_of)
            pin_times.update(result)

        worst = 1e9
        for key, times in pin_times.items():
            if key == ('flop', 'D'):
                required = CAPTURE_SHARE * flop['clock'] + self.period - self.uncertainty - self.setup
                slack = required - max(times['rise'][0], times['fall'][0])
            elif key[0] == 'load':
                load = self.load_of[key[1]]
                slack = min(load['required_rise'] - times['rise'][0], load['required_fall'] - times['fall'][0])
            else:
                continue
            slacks[key] = slack
            worst = min(worst, slack)
        return worst, wire_total, slacks


# A spare's input pins keep their VIA12s, and each pad that leaves the tie
# net needs M2 of its own. Two pads closer than the held route's spacing (its
# check of kept VIA12s) can only carry one net, so the plan never puts two
# nets on them, whether the pins are of one spare or of two in a cluster.
def crowded_pins(args, spare_names):
    text = open(args.def_file).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    widths = {layer: int(round(width * dbu)) for layer, width in cone.tech_widths(args.tech_lef).items()}
    directions = {name: direction for name, kind, direction in cone.tech_layers(args.tech_lef) if kind == 'ROUTING'}
    vias = cone.lef_vias(args.tech_lef, dbu)
    macros = cone.lef_macros(args.cell_lef, dbu)
    places = {}
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for name, master, x, y, orient in re.findall(r'\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)',
                                                 components):
        if name.startswith('spare_'):
            places[name] = (int(x), int(y), orient, master)
    before, records, after = cone.def_sections(text)
    crowded = {}
    for record in records:
        header, statements = cone.routing_split(record)
        instances = {instance for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header) if instance in places}
        if not instances & spare_names or not statements:
            continue
        pins = {}
        for instance in instances:
            x, y, orient, master = places[instance]
            for pin, rects in macros[master]['pins'].items():
                pins[(instance, pin)] = [cone.placed_rect(rect[1:], (x, y, orient), macros[master]['size'])
                                         for rect in rects if rect[0] == 'M1']
        pads = []
        for shape in cone.wire_shapes(statements, widths, directions, vias):
            if shape['kind'] != 'via' or 'M1' not in [rect[0] for rect in shape['rects']]:
                continue
            x, y = shape['point']
            for key, rects in pins.items():
                if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in rects):
                    pads.append((key, [rect for rect in shape['rects'] if rect[0] == 'M2']))
        for i in range(len(pads)):
            for j in range(i + 1, len(pads)):
                (key_a, rects_a), (key_b, rects_b) = pads[i], pads[j]
                if key_a != key_b and any(cone.too_close(a, b, directions) for a in rects_a for b in rects_b):
                    crowded.setdefault(key_a[0], []).append((key_a[1], key_b))
                    crowded.setdefault(key_b[0], []).append((key_b[1], key_a))
    return crowded


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place(args):
    data = json.load(open(args.data))
    plan = json.load(open(args.plan))
    names = {gate['master'] for gate in data['gates']} | {data['flop_master']}
    names |= {net['master'] for net in data['nets'].values()}
    names |= {load['master'] for output in data['outputs'] for load in output.get('loads', [])}
    cells = read_cells(args.liberty, names)
    for output in data['outputs']:
        for load in output.get('loads', []):
            load['cap'] = cells[load['master']].capacitance[load['pin']]
    for net in data['nets'].values():
        xs = [point[0] for point in net['pins']] or [net['x']]
        ys = [point[1] for point in net['pins']] or [net['y']]
        net['load'] = data['wire']['capacitance'] * (max(xs) - min(xs) + max(ys) - min(ys)) + 0.6 * (len(net['pins']) - 1)
    model = Model(data, cells, plan)
    model.gate_master = {gate['name']: gate['master'] for gate in data['gates']}
    model.flop_master = data['flop_master']
    model.flop_d_cap = cells[data['flop_master']].capacitance['D']
    model.period = data['period']
    model.uncertainty = SETUP_UNCERTAINTY
    model.setup = FLOP_SETUP
    model.load_of = {load['name']: load for output in data['outputs'] for load in output.get('loads', [])}

    # Inputs that take part in a symmetry: a net named by the pattern gives
    # its group (first field) and role (second field), its complement the
    # other polarity. Swapping two groups' nets for every role and polarity
    # leaves an OR over the groups as it is.
    literal = {}
    roles = {}
    if args.symmetric:
        pattern = re.compile(args.symmetric)
        for entry in plan['inputs']:
            for names_list, polarity in ((entry['equivalents'], True), (entry['complements'], False)):
                for name in names_list:
                    found = pattern.fullmatch(name)
                    if found:
                        group, role = found.group(1), found.group(2)
                        literal[(group, role, polarity)] = entry['equivalents']
                        literal[(group, role, not polarity)] = entry['complements']
    inside = {}
    for key, equivalents in literal.items():
        inside[key] = [name for name in equivalents if name in data['nets']]
    input_role = {}
    for port, info in data['inputs'].items():
        for key, candidates in inside.items():
            if set(info['nets']) & set(candidates) and port not in input_role:
                input_role[port] = key
    groups = sorted({key[0] for key in input_role.values()}, key=int)
    if args.symmetric:
        for port, key in sorted(input_role.items()):
            for group in groups:
                if not inside.get((group, key[1], key[2])):
                    raise SystemExit('spare_plan: no net inside the block for group %s role %s' % (group, key[1]))
        print('plan: %d inputs in %d interchangeable groups (%s)' % (len(input_role), len(groups), ' '.join(groups)))

    spares = {master: [(entry['name'], (entry['x'], entry['y'])) for entry in entries]
              for master, entries in data['spares'].items()}
    crowded = crowded_pins(args, {name for entries in spares.values() for name, point in entries})
    masters = {gate['name']: gate['master'] for gate in data['gates']}
    allowed = {}
    for gate in data['gates']:
        def net_of(instance, pin, spare, sources=gate['pins']):
            return sources.get(pin, 'tie') if instance == spare else 'tie'
        allowed[gate['name']] = {point for name, point in spares[gate['master']]
                                 if not any(net_of(name, pin, name) != net_of(other, other_pin, name)
                                            for pin, (other, other_pin) in crowded.get(name, ()))}
    excluded = sum(len(spares[masters[name]]) - len(points) for name, points in allowed.items())
    print('plan: %d spares with pads too close for two nets; %d gate and spare pairs left out'
          % (len(crowded), excluded))
    flops = data['flops']

    def candidates_of(port, mapping):
        if port in input_role:
            group, role, polarity = input_role[port]
            return inside[(mapping[group], role, polarity)]
        return data['inputs'][port]['nets']

    def make_state(place_map, flop, mapping, choice):
        inputs = {}
        for port, info in data['inputs'].items():
            if not info['new']:
                options = candidates_of(port, mapping)
                inputs[port] = options[min(choice.get(port, 0), len(options) - 1)]
        return {'place': dict(place_map, flop=(flop['x'], flop['y'])), 'flop': flop, 'inputs': inputs}

    def score(state):
        worst, wire, slacks = model.evaluate(state)
        total = sum(min(0.0, slack) for slack in slacks.values())
        return worst + 0.05 * total - args.wire_weight * wire, worst, wire

    current = data['current']
    place_map = {}
    for gate in data['gates']:
        name = gate['name']
        point = tuple(dict(spares[gate['master']])[current[name]])
        if point not in allowed[name]:
            taken = {place_map[other] for other in place_map if masters[other] == gate['master']}
            point = min((p for p in allowed[name] if p not in taken), key=lambda p: distance(p, point))
        place_map[name] = point
    flop = next(entry for entry in flops if entry['name'] == current['flop'])
    identity = {group: group for group in groups}
    choice = {}
    start = make_state(place_map, flop, identity, choice)
    best_score, best_worst, best_wire = score(start)
    print('plan: model before the search, worst slack %.1f ps, %.0f um of new wire' % (best_worst, best_wire))

    # Descent by coordinates: each gate tries every free spare of its type
    # (taking the place of another gate of the patch by exchange), the flag
    # every free flop, each input every net that carries it, and each pair of
    # groups an exchange, until a round gains nothing. Random kicks of a few
    # gates then start the descent again from the best found.
    gate_names = [gate['name'] for gate in data['gates']]
    free_ports = sorted(port for port, info in data['inputs'].items()
                        if not info['new'] and len(candidates_of(port, identity)) > 1 or port in input_role)

    def trials(state):
        place_now, flop_now, mapping_now, choice_now = state
        for a in range(len(groups)):
            for b in range(a + 1, len(groups)):
                first, second = groups[a], groups[b]
                yield (place_now, flop_now, dict(mapping_now, **{first: mapping_now[second], second: mapping_now[first]}),
                       choice_now)
        for entry in flops:
            yield (place_now, entry, mapping_now, choice_now)
        for name in gate_names:
            here = place_now[name]
            for spare_name, point in spares[masters[name]]:
                if point == here or point not in allowed[name]:
                    continue
                other = next((n for n in gate_names if masters[n] == masters[name] and place_now[n] == point), None)
                if other is not None and here not in allowed[other]:
                    continue
                moved = dict(place_now, **{name: point})
                if other is not None:
                    moved[other] = here
                yield (moved, flop_now, mapping_now, choice_now)
        for port in free_ports:
            for index in range(len(candidates_of(port, mapping_now))):
                yield (place_now, flop_now, mapping_now, dict(choice_now, **{port: index}))

    def descend(state, value):
        for sweep in range(args.sweeps):
            gained = False
            for trial in trials(state):
                trial_value = score(make_state(*trial))[0]
                if trial_value > value + 1e-6:
                    state, value, gained = trial, trial_value, True
            if not gained:
                break
        return state, value

    best_state, best_value = descend((dict(place_map), flop, dict(identity), dict(choice)), best_score)
    print('plan: descent, score %.1f' % best_value)
    generator = random.Random(1)
    for kick in range(args.kicks):
        place_kick = dict(best_state[0])
        for name in generator.sample(gate_names, generator.randint(2, 5)):
            taken = {place_kick[n] for n in gate_names if masters[n] == masters[name]}
            near = sorted((point for point in allowed[name] if point not in taken),
                          key=lambda point: distance(point, place_kick[name]))[:8]
            place_kick[name] = generator.choice(near)
        kicked = (place_kick,) + best_state[1:]
        state, value = descend(kicked, score(make_state(*kicked))[0])
        print('plan: kick %d, score %.1f' % (kick, value))
        if value > best_value:
            best_state, best_value = state, value
    best = (best_value,) + best_state
    score_value, place_map, flop, mapping, choice = best
    final = make_state(place_map, flop, mapping, choice)
    worst, wire, slacks = model.evaluate(final)
    print('plan: model after the search, worst slack %.1f ps, %.0f um of new wire' % (worst, wire))
    for key, slack in sorted(slacks.items(), key=lambda item: item[1]):
        print('plan:   %s %.1f ps' % ('/'.join(key), slack))
    if groups:
        print('plan: groups %s' % ' '.join('%s->%s' % (group, mapping[group]) for group in groups))

    by_point = {master: {tuple(point): name for name, point in entries} for master, entries in spares.items()}
    lines = ['# generated by eco/a1/spare_plan.py']
    lines.append('set plan_spares {')
    for name in gate_names:
        lines.append('  %s %s' % (name, by_point[masters[name]][place_map[name]]))
    lines.append('}')
    lines.append('set plan_flop %s' % flop['name'])
    lines.append('set plan_inputs {')
    for port in sorted(data['inputs']):
        if data['inputs'][port]['new']:
            continue
        options = candidates_of(port, mapping)
        chosen = options[min(choice.get(port, 0), len(options) - 1)]
        lines.append('  %s {%s} {%s}' % (port, chosen, ' '.join('{%s}' % name for name in options)))
    lines.append('}')
    open(args.out_tcl, 'w').write('\n'.join(lines) + '\n')


def nets(args):
    plan = json.load(open(args.plan))
    found = set()
    for entry in plan['inputs']:
        found.update(entry['equivalents'])
        found.update(entry.get('complements', []))
    open(args.out, 'w').write('\n'.join(sorted(name for name in found if not name.startswith('NEW:'))) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('command', choices=['nets', 'place'])
    parser.add_argument('--plan')
    parser.add_argument('--data')
    parser.add_argument('--out')
    parser.add_argument('--out-tcl')
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--symmetric')
    parser.add_argument('--def', dest='def_file', help='A0 layout, for the pads of the spares\' pins')
    parser.add_argument('--tech-lef')
    parser.add_argument('--cell-lef', nargs='*', default=[])
    parser.add_argument('--sweeps', type=int, default=6)
    parser.add_argument('--kicks', type=int, default=8)
    parser.add_argument('--wire-weight', type=float, default=0.003, help='ps of score per um of new wire')
    args = parser.parse_args()
    {'nets': nets, 'place': place}[args.command](args)


if __name__ == '__main__':
    main()

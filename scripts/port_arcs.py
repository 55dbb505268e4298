#!/usr/bin/env python3
"""Clock-to-output of a timing view's output ports beside their reach.

Reads a hand-off Liberty view and the reach table of the same layout (the
flow's port_reach.tcl) and writes, for each output port, the register's
distance from its pin, the port net's routed length, and the view's
clock-to-output: the worst of the port's arcs from the clock, rise and
fall, at the first clock slew of the table and at one outside load. A
view's load axis counts the port's own net, so its first point is the
capacitance of the wire inside the block; the outside load is added to it,
and the value is interpolated linearly between the table's load points.
The port's own capacitance is given beside it. Fails on a port of
the table that the view lacks, on an arc that it can't read, and on a load
outside a table.

Usage: port_arcs.py --liberty VIEW.lib --reach REACH.tsv --load FF
                    [--match REGEX] --out OUT.tsv
"""
import argparse
import csv
import re
import sys


def read_templates(text):
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r'(variable_\d)\s*:\s*(\w+)\s*;', body))
        indices = {name: [float(v) for v in values.split(',')]
                   for name, values in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = (variables, indices)
    return templates


def pin_blocks(text):
    """Yield (name, body) for each pin group, with its nested groups."""
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise SystemExit(f'port_arcs: unbalanced braces in pin {match.group(1)}')
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def table_value(templates, template, values, load):
    variables, indices = templates[template]
    if variables.get('variable_1') != 'input_net_transition' or \
            variables.get('variable_2') != 'total_output_net_capacitance':
        raise SystemExit(f'port_arcs: template {template} is not slew by load')
    loads = indices['index_2']
    load = loads[0] + load
    rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', values)]
    if len(rows) != len(indices['index_1']) or any(len(row) != len(loads) for row in rows):
        raise SystemExit(f'port_arcs: table of {template} does not match its indices')
    if not loads[0] <= load <= loads[-1]:
        raise SystemExit(f'port_arcs: load {load} fF outside {loads[0]}..{loads[-1]} of {template}')
    row = rows[0]
    for k in range(len(loads) - 1):
        if loads[k] <= load <= loads[k + 1]:
            share = (load - loads[k]) / (loads[k + 1] - loads[k])
            return row[k] + share * (row[k + 1] - row[k])
    raise SystemExit(f'port_arcs: load {load} fF not placed in {template}')


def own_capacitance(body):
    match = re.search(r'\n\s*capacitance : ([0-9.]+);', body)
    if match is None:
        raise SystemExit('port_arcs: an output without capacitance')
    return float(match.group(1))


def clock_to_output(templates, body, load):
    worst = None
    count = 0
    for arc in re.split(r'\btiming\(\)\s*\{', body)[1:]:
        if 'timing_type : rising_edge' not in arc:
            continue
        for kind in ('cell_rise', 'cell_fall'):
            match = re.search(kind + r'\((\w+)\)\s*\{\s*values\((.*?)\);', arc, re.S)
            if match is None:
                raise SystemExit(f'port_arcs: an arc without {kind}')
            value = table_value(templates, match.group(1), match.group(2), load)
            worst = value if worst is None else max(worst, value)
            count += 1
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--reach', required=True)
    parser.add_argument('--load', type=float, required=True, help='outside load in fF, added to the port net\'s own')
    parser.add_argument('--match', default='', help='only the ports whose name matches this expression')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    templates = read_templates(text)
    arcs = {}
    with open(args.reach) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    rows = [row for row in rows if re.search(args.match, row['port'])]
    if not rows:
        raise SystemExit('port_arcs: no port of the reach table matches')
    wanted = {row['port'] for row in rows}
    for name, body in pin_blocks(text):
        if name in wanted and 'direction : output' in body:
            arcs[name] = clock_to_output(templates, body, args.load) + (own_capacitance(body),)
    with open(args.out, 'w') as handle:
        handle.write('port\tregister_to_pin_um\tport_net_um\tbuffer_master\town_capacitance_ff\t'
                     'clock_to_output_ps\tarcs\n')
        for row in rows:
            if row['port'] not in arcs:
                raise SystemExit(f'port_arcs: {row["port"]} is not an output of the view')
            value, count, capacitance = arcs[row['port']]
            if value is None:
                raise SystemExit(f'port_arcs: {row["port"]} has no arc from the clock')
            handle.write(f'{row["port"]}\t{row["register_to_pin_um"]}\t{row["port_net_um"]}\t'
                         f'{row["buffer_master"]}\t{capacitance:.2f}\t{value:.1f}\t{count}\n')
    print(f'port_arcs: {len(rows)} ports at {args.load} fF, table in {args.out}')


if __name__ == '__main__':
    sys.exit(main())

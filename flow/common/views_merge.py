# ----------------------------------------------------------------------
# views_merge.py
# One timing model indexed by input slew, from models at fixed slews
# ----------------------------------------------------------------------
#
# write_timing_model gives scalar setup and hold constraints and
# clock-to-output tables over load alone, all taken at the input slew of
# its session. The first cells behind the inputs gain about a third of
# their input slew in delay, so a view written at one slew is wrong at
# every other: at an ideal slew the partition's view asked the tile for
# up to 30 ps too little setup and too much hold on inputs that the tile
# drives at 100 ps.
#
# slew_model.tcl writes one model for each pair of data input slew and
# clock input slew. This script reads them and writes the model of the first
# pair with every table indexed by the slews:
#   setup and hold  constrained_pin_transition x related_pin_transition
#   clock to output total_output_net_capacitance x input_net_transition
#   clock tree path input_net_transition
#
# write_timing_model leaves the derates out, and the timer of the level
# above derates no constraint, so each LIB comes with LIB.derate: for
# every data input, what the derates of the level's constraints cost its
# worst setup and hold slack at that grid point. The cost is added to the input's
# setup and hold constraints.
#
# Usage: views_merge.py OUT DATA_SLEWS CLOCK_SLEWS LIB...
#   DATA_SLEWS and CLOCK_SLEWS are comma-separated (ps), and the LIBs come
#   data slew by data slew, each with every clock slew in turn.
# Every model must hold the same groups, with the same load indices, and
# clock-to-output values must not depend on the data slew; anything else
# stops the merge with an error.

import re
import sys

TABLE = re.compile(r'^(\s*)(\w+)\((\w+)\) \{$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^\s*values\("([^"]*)"\);$')
GROUP = re.compile(r'^\s*(\w+)\s*(\("?([^")]*)"?\))?\s*\{$')
ATTR = re.compile(r'^\s*(\w+) : "?([^";]*)"?;$')

CONSTRAINT_TEMPLATE = 'constraint_slew'
CLOCK_TREE_TEMPLATE = 'clock_tree_slew'

# Tolerance for clock-to-output values, which must not move with the
# data slew (ps). The timer carries the larger slew where a data input
# meets a clock path at a gate, so rdqs's falling arc at SS moves by
# 0.55 ps from an ideal data slew to 320 ps; the model keeps the value
# at the first data slew.
DATA_SLEW_TOLERANCE = 1.0


def fail(message):
    sys.stderr.write('views_merge: %s\n' % message)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(',')]


def timing_attributes(lines, line_no):
    """Related pin and timing type of the timing group opening at
    line_no, whose attributes come before its tables"""
    related = timing_type = None
    look = line_no + 1
    while not TABLE.match(lines[look]):
        attr = ATTR.match(lines[look])
        if attr and attr.group(1) == 'related_pin':
            related = attr.group(2)
        if attr and attr.group(1) == 'timing_type':
            timing_type = attr.group(2)
        look += 1
    return related, timing_type


def parse(path):
    """Tables of a model keyed by pin, related pin, timing type and table,
    and the index of each load template"""
    with open(path) as handle:
        lines = handle.read().split('\n')
    tables = {}
    templates = {}
    stack = []
    pin = related = timing_type = None
    line_no = 0
    while line_no < len(lines):
        line = lines[line_no]
        table = TABLE.match(line)
        if table and table.group(2) != 'lu_table_template' and stack and stack[-1] == 'timing':
            name, template = table.group(2), table.group(3)
            index = None
            index_match = INDEX.match(lines[line_no + 1])
            if index_match:
                index = numbers(index_match.group(1))
                line_no += 1
            values_match = VALUES.match(lines[line_no + 1])
            if not values_match or lines[line_no + 2].strip() != '}':
                fail('%s:%d: table %s not in the expected form' % (path, line_no + 1, name))
            key = (pin, related, timing_type, name)
            if key in tables:
                fail('%s: table %s appears twice' % (path, key))
            tables[key] = (template, index, numbers(values_match.group(1)))
            line_no += 3
            continue
        group = GROUP.match(line)
        if group:
            stack.append(group.group(1))
            if group.group(1) == 'pin':
                pin = group.group(3)
            elif group.group(1) == 'timing':
                related, timing_type = timing_attributes(lines, line_no)
            elif group.group(1) == 'lu_table_template':
                look = line_no + 1
                while lines[look].strip() != '}':
                    index_match = INDEX.match(lines[look])
                    if index_match:
                        templates[group.group(3)] = numbers(index_match.group(1))
                    look += 1
        elif line.strip() == '}':
            if not stack:
                fail('%s:%d: unbalanced braces' % (path, line_no + 1))
            stack.pop()
        line_no += 1
    if stack:
        fail('%s: unbalanced braces at the end' % path)
    if not tables:
        fail('%s: no timing tables' % path)
    return lines, tables, templates


def parse_derate(path):
    """Derate cost of each data input: setup rise, setup fall, hold rise,
    hold fall (ps), None where the input has no path"""
    costs = {}
    try:
        handle = open(path)
    except OSError as error:
        fail('no derate costs: %s' % error)
    with handle:
        for line_no, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                fail('%s:%d: expected a port and four costs' % (path, line_no))
            try:
                costs[fields[0]] = [None if field == '-' else float(field) for field in fields[1:]]
            except ValueError:
                fail('%s:%d: cost not a number' % (path, line_no))
    if not costs:
        fail('%s: no costs' % path)
    return costs


# Column of the derate costs for each constraint table
DERATE_COLUMN = {
    ('setup_rising', 'rise_constraint'): 0,
    ('setup_rising', 'fall_constraint'): 1,
    ('hold_rising', 'rise_constraint'): 2,
    ('hold_rising', 'fall_constraint'): 3,
}


def text(values):
    return ', '.join('%.5f' % value for value in values)


def main():
    if len(sys.argv) < 5:
        fail('usage: views_merge.py OUT DATA_SLEWS CLOCK_SLEWS LIB...')
    out = sys.argv[1]
    data_slews = numbers(sys.argv[2])
    clock_slews = numbers(sys.argv[3])
    paths = sys.argv[4:]
    if len(paths) != len(data_slews) * len(clock_slews):
        fail('%d models for %d data slews and %d clock slews'
             % (len(paths), len(data_slews), len(clock_slews)))
    if sorted(data_slews) != data_slews or sorted(clock_slews) != clock_slews:
        fail('slews must rise')

    models = [parse(path) for path in paths]
    base_lines, base_tables, base_templates = models[0]
    for path, (_, tables, _) in zip(paths[1:], models[1:]):
        if set(tables) != set(base_tables):
            fail('%s holds other groups than %s' % (path, paths[0]))

    costs = [parse_derate(path + '.derate') for path in paths]

    def model(data, clock):
        return models[data * len(clock_slews) + clock][1]

    def constraint(key, data, clock):
        pin, _, timing_type, name = key
        column = DERATE_COLUMN.get((timing_type, name))
        if column is None:
            fail('no derate cost for a %s %s' % (timing_type, name))
        cost = costs[data * len(clock_slews) + clock].get(pin, [None] * 4)[column]
        if cost is None:
            fail('no derate cost for %s at grid point %d, %d' % (key, data, clock))
        return model(data, clock)[key][2][0] + cost

    clock_pins = {key[1] for key in base_tables if key[1]}

    # Merged table text, by key
    merged = {}
    for key, (template, index, values) in base_tables.items():
        pin, related, timing_type, name = key
        for data in range(len(data_slews)):
            for clock in range(len(clock_slews)):
                other = model(data, clock)[key]
                if other[0] != template or other[1] != index or len(other[2]) != len(values):
                    fail('%s: table %s differs in form between models' % (paths[0], key))
        if name.endswith('_constraint'):
            if template != 'scalar':
                fail('constraint %s is not scalar' % (key,))
            rows = [[constraint(key, data, clock) for clock in range(len(clock_slews))]
                    for data in range(len(data_slews))]
            merged[key] = (CONSTRAINT_TEMPLATE, [data_slews, clock_slews], rows)
        elif timing_type in ('max_clock_tree_path', 'min_clock_tree_path'):
            if template != 'scalar':
                fail('clock tree path %s is not scalar' % (key,))
            row = [model(0, clock)[key][2][0] for clock in range(len(clock_slews))]
            merged[key] = (CLOCK_TREE_TEMPLATE, [clock_slews], [row])
        else:
            if related not in clock_pins or template == 'scalar':
                fail('arc %s is not a clock-to-output table' % (key,))
            for data in range(1, len(data_slews)):
                for clock in range(len(clock_slews)):
                    drift = max(abs(a - b) for a, b in zip(model(data, clock)[key][2],
                                                          model(0, clock)[key][2]))
                    if drift > DATA_SLEW_TOLERANCE:
                        fail('arc %s moves by %.2f ps with the data slew' % (key, drift))
            loads = index if index else base_templates[template]
            rows = [[model(0, clock)[key][2][load] for clock in range(len(clock_slews))]
                    for load in range(len(loads))]
            merged[key] = (template + '_slew', [loads, clock_slews], rows)

    # Write the base model with the merged tables and the new templates
    out_lines = []
    stack = []
    pin = related = timing_type = None
    written = set()
    line_no = 0
    while line_no < len(base_lines):
        line = base_lines[line_no]
        table = TABLE.match(line)
        if table and table.group(2) != 'lu_table_template' and stack and stack[-1] == 'timing':
            key = (pin, related, timing_type, table.group(2))
            template, indices, rows = merged[key]
            indent = table.group(1)
            out_lines.append('%s%s(%s) {' % (indent, table.group(2), template))
            for number, index in enumerate(indices, 1):
                out_lines.append('%s  index_%d("%s");' % (indent, number, text(index)))
            out_lines.append('%s  values(%s);' % (indent, ', '.join('"%s"' % text(row) for row in rows)))
            out_lines.append('%s}' % indent)
            written.add(key)
            line_no += 4 if INDEX.match(base_lines[line_no + 1]) else 3
            continue
        group = GROUP.match(line)
        if group:
            # The templates go ahead of the library's first bus type or cell
            if group.group(1) in ('type', 'cell') and stack == ['library'] and not any(
                    entry.startswith('  lu_table_template(%s)' % CONSTRAINT_TEMPLATE) for entry in out_lines):
                out_lines.extend(templates_text(base_templates, data_slews, clock_slews))
            stack.append(group.group(1))
            if group.group(1) == 'pin':
                pin = group.group(3)
            elif group.group(1) == 'timing':
                related, timing_type = timing_attributes(base_lines, line_no)
        elif line.strip() == '}':
            stack.pop()
        out_lines.append(line)
        line_no += 1
    if written != set(merged):
        fail('%d tables merged, %d written' % (len(merged), len(written)))
    if not any(entry.startswith('  lu_table_template(%s)' % CONSTRAINT_TEMPLATE) for entry in out_lines):
        fail('no place found for the templates')

    with open(out, 'w') as handle:
        handle.write('\n'.join(canonical_order(out_lines)))
    print('views_merge: %s, %d tables over %d data and %d clock slews'
          % (out, len(merged), len(data_slews), len(clock_slews)))


def canonical_order(lines):
    """The timing groups of each pin sorted by related pin and timing
    type: write_timing_model gives rdqs's two groups in either order from
    one session to the next, and the committed view must be rebuilt
    byte for byte"""
    result = []
    line_no = 0
    while line_no < len(lines):
        line = lines[line_no]
        result.append(line)
        line_no += 1
        group = GROUP.match(line)
        if not group or group.group(1) != 'pin':
            continue
        indent = len(line) - len(line.lstrip())
        blocks = []
        while True:
            line = lines[line_no]
            if line.strip() == '}' and len(line) - len(line.lstrip()) == indent:
                break
            if line.strip() == 'timing() {':
                depth = 0
                block = []
                while True:
                    block.append(lines[line_no])
                    depth += lines[line_no].count('{') - lines[line_no].count('}')
                    line_no += 1
                    if depth == 0:
                        break
                key = tuple(ATTR.match(entry).group(2) for entry in block
                            if ATTR.match(entry) and ATTR.match(entry).group(1) in ('related_pin', 'timing_type'))
                blocks.append((key, block))
            else:
                if blocks:
                    fail('pin attribute after its timing groups: %s' % line.strip())
                result.append(line)
                line_no += 1
        keys = [key for key, _ in blocks]
        if len(set(keys)) != len(keys):
            fail('two timing groups of one pin share related pin and timing type')
        for _, block in sorted(blocks, key=lambda entry: entry[0]):
            result.extend(block)
    return result


def templates_text(base_templates, data_slews, clock_slews):
    lines = [
        '  lu_table_template(%s) {' % CONSTRAINT_TEMPLATE,
        '    variable_1 : constrained_pin_transition;',
        '    variable_2 : related_pin_transition;',
        '    index_1("%s");' % text(data_slews),
        '    index_2("%s");' % text(clock_slews),
        '  }',
        '  lu_table_template(%s) {' % CLOCK_TREE_TEMPLATE,
        '    variable_1 : input_net_transition;',
        '    index_1("%s");' % text(clock_slews),
        '  }',
    ]
    for name in sorted(base_templates):
        lines += [
            '  lu_table_template(%s_slew) {' % name,
            '    variable_1 : total_output_net_capacitance;',
            '    variable_2 : input_net_transition;',
            '    index_1("%s");' % text(base_templates[name]),
            '    index_2("%s");' % text(clock_slews),
            '  }',
        ]
    return lines


if __name__ == '__main__':
    main()

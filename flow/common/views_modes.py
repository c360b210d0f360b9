# ----------------------------------------------------------------------
# views_modes.py
# One timing model of both modes from the mode models
# ----------------------------------------------------------------------
#
# A level's functional model holds test_clk as a plain input, since the
# functional constraints park it. The level above reads one model in
# every mode, so the shift model's arcs on test_clk are added to the
# functional one: the test_clk pin as the shift model gives it, and every
# timing group of another pin whose related pin is test_clk. The level
# above parks test_clk in its functional mode and the functional clocks
# in its shift mode, so neither mode reads the other's arcs.
#
# Usage: views_modes.py OUT FUNCTIONAL_LIB SHIFT_LIB CLOCK
# The two models must come from the same netlist and corner, with the
# same cell and pins; a template that the added groups use must be the
# same in both. Anything else stops the merge with an error.

import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]*)"\s*;\s*$')
TABLE = re.compile(r'^\s*\w+\((\w+)\)\s*\{\s*$')


def fail(message):
    sys.stderr.write('views_modes: %s\n' % message)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split('\n')
    except OSError as error:
        fail('cannot read %s (%s)' % (path, error.strerror))


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0:
            return index
    fail('group at line %d is not closed' % (start + 1))


def templates(lines):
    found = {}
    for index, line in enumerate(lines):
        match = GROUP.match(line)
        if match and match.group(1) == 'lu_table_template':
            end = group_end(lines, index)
            found[match.group(2)] = [text.strip() for text in lines[index + 1:end]]
    return found


def pins(lines):
    found = {}
    for index, line in enumerate(lines):
        match = GROUP.match(line)
        if match and match.group(1) == 'pin':
            if match.group(2) in found:
                fail('pin %s appears twice' % match.group(2))
            found[match.group(2)] = (index, group_end(lines, index))
    return found


def clock_groups(lines, start, end, clock):
    groups = []
    index = start + 1
    while index < end:
        match = GROUP.match(lines[index])
        if match and match.group(1) == 'timing':
            stop = group_end(lines, index)
            related = [RELATED.match(text) for text in lines[index:stop]]
            related = [item.group(1) for item in related if item]
            if related == [clock]:
                groups.append(lines[index:stop + 1])
            index = stop + 1
        else:
            index += 1
    return groups


def used_templates(group):
    names = set()
    for line in group:
        match = TABLE.match(line)
        if match:
            names.add(match.group(1))
    return names


def reindent(group, indent):
    shift = len(group[0]) - len(group[0].lstrip())
    return [indent + line[shift:] if line[:shift].strip() == '' else line for line in group]


def main():
    if len(sys.argv) != 5:
        fail('usage: views_modes.py OUT FUNCTIONAL_LIB SHIFT_LIB CLOCK')
    out_path, functional_path, shift_path, clock = sys.argv[1:]
    functional = read_lines(functional_path)
    shift = read_lines(shift_path)

    functional_pins = pins(functional)
    shift_pins = pins(shift)
    if set(functional_pins) != set(shift_pins):
        fail('the models differ in pins: %s' % ', '.join(sorted(set(functional_pins) ^ set(shift_pins))))
    if clock not in shift_pins:
        fail('no pin %s' % clock)

    # The clock pin as the shift model gives it
    start, end = shift_pins[clock]
    clock_pin = shift[start:end + 1]
    if not any(re.match(r'^\s*clock\s*:\s*true\s*;', line) for line in clock_pin):
        fail('%s is not a clock pin in %s' % (clock, shift_path))

    # Groups of every other pin that the clock launches or captures
    added = {}
    for name, (start, end) in shift_pins.items():
        if name != clock:
            groups = clock_groups(shift, start, end, clock)
            if groups:
                added[name] = groups
    if not added:
        fail('%s has no arc on %s' % (shift_path, clock))

    functional_templates = templates(functional)
    shift_templates = templates(shift)
    for groups in list(added.values()) + [[clock_pin]]:
        for group in groups:
            for name in used_templates(group):
                if name not in functional_templates:
                    fail('template %s is not in %s' % (name, functional_path))
                if functional_templates[name] != shift_templates.get(name):
                    fail('template %s differs between the models' % name)

    for name, (start, end) in functional_pins.items():
        if name == clock:
            continue
        for group in clock_groups(functional, start, end, clock):
            fail('pin %s of %s already has an arc on %s' % (name, functional_path, clock))

    # Pins in file order, each closed with the added groups
    result = []
    index = 0
    ends = {end: name for name, (start, end) in functional_pins.items()}
    starts = {functional_pins[clock][0]: functional_pins[clock][1]}
    while index < len(functional):
        if index in starts:
            indent = functional[index][:len(functional[index]) - len(functional[index].lstrip())]
            result.extend(reindent(clock_pin, indent))
            index = starts[index] + 1
            continue
        if index in ends and ends[index] in added:
            indent = functional[index][:len(functional[index]) - len(functional[index].lstrip())] + '  '
            for group in added[ends[index]]:
                result.extend(reindent(group, indent))
        result.append(functional[index])
        index += 1

    with open(out_path, 'w') as handle:
        handle.write('\n'.join(result))
    arcs = sum(len(groups) for groups in added.values())
    print('views_modes: %s takes %d arcs on %s over %d pins from %s' %
          (out_path, arcs, clock, len(added), shift_path))


main()

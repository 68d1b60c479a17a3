#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_tables.py: join timing models into slew-indexed tables
# ----------------------------------------------------------------------------
# The models are one block's timing model written once for each input
# transition (flow/lib/timing_model.tcl), in rising order. Two kinds of
# value may differ between them, and nothing else may:
#
# - a scalar setup or hold check on an input, which becomes a table over
#   the constrained pin's transition;
# - a delay or output transition table of a combinational arc from an
#   input to an output, which becomes a table over the related input's
#   transition and the output load;
# - a delay or output transition table of an arc from a clock edge to an
#   output. The clock's own transition is not varied, but the timer carries
#   the worst slew of all inputs of a gate to its output, so an input that
#   meets the clock's path in a gate slows it. Each value becomes the
#   largest over the models, which is safe for setup beyond the block; a
#   path's least delay may then read up to the printed spread high.
#
# Any other difference stops the script.

import re
import sys

TEMPLATE = "input_transition_check"
TWO_D_SUFFIX = "_by_input_transition"
CHECK = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
ARC_TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$")
INDEX_1 = re.compile(r'^(\s*)index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
DIRECTION = re.compile(r"^(\s*)direction : input;$")
TEMPLATE_HEAD = re.compile(r"^(\s*)lu_table_template\((\w+)\) \{$")
VARIABLE = re.compile(r"^\s*variable_(\d) : (\w+);$")
TIMING_HEAD = re.compile(r"^\s*timing\(\) \{$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
CLOCK_EDGE = {"rising_edge", "falling_edge"}


def fail(message):
    print(f"model_tables: {message}", file=sys.stderr)
    sys.exit(1)


def read_templates(lines):
    """Template name -> (first line, last line, variables, index_1 text)."""
    templates = {}
    index = 0
    while index < len(lines):
        head = TEMPLATE_HEAD.match(lines[index])
        if not head:
            index += 1
            continue
        name = head.group(2)
        first = index
        variables = {}
        index_text = None
        index += 1
        while index < len(lines) and lines[index].strip() != "}":
            variable = VARIABLE.match(lines[index])
            found = INDEX_1.match(lines[index])
            if variable:
                variables[int(variable.group(1))] = variable.group(2)
            elif found:
                index_text = found.group(2)
            index += 1
        if index == len(lines):
            fail(f"line {first + 1}: template {name} is not closed")
        templates[name] = (first, index, variables, index_text)
        index += 1
    return templates


def main(argv):
    if len(argv) < 5 or len(argv) % 2 != 1:
        fail("usage: model_tables.py OUT T1 MODEL1 T2 MODEL2 ...")
    out = argv[0]
    transitions = [float(value) for value in argv[1::2]]
    if transitions != sorted(set(transitions)):
        fail(f"transitions {transitions} do not rise")
    models = []
    for path in argv[2::2]:
        with open(path) as handle:
            models.append(handle.read().split("\n"))
    base = models[0]
    if any(len(model) != len(base) for model in models):
        fail("the models differ in length")
    templates = read_templates(base)

    # Find the value lines of scalar checks and of combinational arc tables,
    # with the timing type of the group that holds each arc table.
    checks = set()
    arc_tables = {}
    timing_type = None
    for index, line in enumerate(base):
        if TIMING_HEAD.match(line):
            timing_type = None
        found = TIMING_TYPE.match(line)
        if found:
            timing_type = found.group(1)
        if CHECK.match(line):
            checks.add(index + 1)
        found = ARC_TABLE.match(line)
        if found and found.group(3) == "scalar":
            if not VALUES.match(base[index + 1]):
                fail(f"line {index + 1}: scalar arc table without values: {line.strip()}")
            arc_tables[index + 1] = ("scalar", timing_type)
        elif found:
            if not (INDEX_1.match(base[index + 1]) and VALUES.match(base[index + 2])):
                fail(f"line {index + 1}: arc table without index_1 and values: {line.strip()}")
            arc_tables[index + 2] = (found.group(3), timing_type)

    # Only check values and combinational arc values may differ.
    joined_arcs = set()
    clock_arcs = set()
    for index, line in enumerate(base):
        others = [model[index] for model in models[1:]]
        if all(other == line for other in others):
            continue
        if index in checks:
            continue
        if index in arc_tables:
            template, kind = arc_tables[index]
            if kind in CLOCK_EDGE and template != "scalar":
                clock_arcs.add(index)
                continue
            if kind != "combinational":
                fail(f"line {index + 1} differs in a {kind} arc, which the input "
                     f"transitions should not change: {line.strip()}")
            if template not in templates:
                fail(f"line {index + 1}: template {template} is not defined")
            variables = templates[template][2]
            if variables != {1: "total_output_net_capacitance"}:
                fail(f"line {index + 1}: template {template} is not a table over output load")
            joined_arcs.add(index)
            continue
        fail(f"line {index + 1} differs outside a check or combinational arc: {line.strip()}")

    index_text = ", ".join(f"{value:g}" for value in transitions)
    limit = f"{transitions[-1]:g}"
    two_d = sorted({arc_tables[index][0] for index in joined_arcs})
    template_ends = {templates[name][1]: name for name in two_d}
    result = []
    tables = 0
    arcs = 0
    spread = 0.0
    limits = 0
    template_written = False
    for index, line in enumerate(base):
        if not template_written and line.strip().startswith("lu_table_template("):
            indent = line[: len(line) - len(line.lstrip())]
            result += [
                f"{indent}lu_table_template({TEMPLATE}) {{",
                f"{indent}  variable_1 : constrained_pin_transition;",
                f'{indent}  index_1("{index_text}");',
                f"{indent}}}",
            ]
            template_written = True
        match = CHECK.match(line)
        if match:
            indent, edge = match.groups()
            result.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            result.append(f'{indent}  index_1("{index_text}");')
            continue
        if index in checks:
            match = VALUES.match(line)
            if not match:
                fail(f"line {index + 1}: no values after a check: {line.strip()}")
            values = []
            for model in models:
                found = VALUES.match(model[index])
                if not found or "," in found.group(2):
                    fail(f"line {index + 1}: not one value in every model")
                values.append(found.group(2).strip())
            result.append(f'{match.group(1)}values("{", ".join(values)}");')
            tables += 1
            continue
        if index + 2 in joined_arcs:
            # The arc table's head: the same table over two variables.
            indent, kind, template = ARC_TABLE.match(line).groups()
            load_index = INDEX_1.match(base[index + 1]).group(2)
            result.append(f"{indent}{kind}({template}{TWO_D_SUFFIX}) {{")
            result.append(f'{indent}  index_1("{index_text}");')
            result.append(f'{indent}  index_2("{load_index}");')
            continue
        if index + 1 in joined_arcs:
            continue
        if index in joined_arcs:
            indent = VALUES.match(line).group(1)
            rows = []
            width = None
            for model in models:
                row = VALUES.match(model[index]).group(2)
                count = len(row.split(","))
                if width is not None and count != width:
                    fail(f"line {index + 1}: rows of different length")
                width = count
                rows.append(f'"{row}"')
            result.append(f"{indent}values({', '.join(rows)});")
            arcs += 1
            continue
        if index in clock_arcs:
            indent = VALUES.match(line).group(1)
            rows = []
            for model in models:
                found = VALUES.match(model[index])
                if not found:
                    fail(f"line {index + 1}: no values in every model")
                rows.append([float(value) for value in found.group(2).split(",")])
            if any(len(row) != len(rows[0]) for row in rows):
                fail(f"line {index + 1}: rows of different length")
            columns = list(zip(*rows))
            spread = max([spread] + [max(column) - min(column) for column in columns])
            largest = ",".join(f"{max(column):.5f}" for column in columns)
            result.append(f'{indent}values("{largest}");')
            continue
        result.append(line)
        if index in template_ends:
            name = template_ends[index]
            first = templates[name][0]
            indent = base[first][: len(base[first]) - len(base[first].lstrip())]
            result += [
                f"{indent}lu_table_template({name}{TWO_D_SUFFIX}) {{",
                f"{indent}  variable_1 : input_net_transition;",
                f"{indent}  variable_2 : total_output_net_capacitance;",
                f'{indent}  index_1("{index_text}");',
                f'{indent}  index_2("{templates[name][3]}");',
                f"{indent}}}",
            ]
        match = DIRECTION.match(line)
        if match:
            result.append(f"{match.group(1)}max_transition : {limit};")
            limits += 1

    if not template_written:
        fail("no lu_table_template in the model to place the check template beside")
    if tables == 0:
        fail("no scalar setup or hold check found")
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"model_tables: {out}: {tables} checks over {len(transitions)} transitions, "
          f"{arcs} combinational arc tables over input transition and load, "
          f"{len(clock_arcs)} clock-edge arc tables at their largest (spread {spread:.1f} ps), "
          f"{limits} inputs limited to {limit} ps")


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_tables.py: join timing models into slew-indexed input checks
# ----------------------------------------------------------------------------

import re
import sys

TEMPLATE = "input_transition_check"
CHECK = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);$')
DIRECTION = re.compile(r"^(\s*)direction : input;$")


def fail(message):
    print(f"model_tables: {message}", file=sys.stderr)
    sys.exit(1)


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

    # Only check values may differ between the models.
    checks = set()
    for index, line in enumerate(base):
        if CHECK.match(line):
            checks.add(index + 1)
    for index, line in enumerate(base):
        others = [model[index] for model in models[1:]]
        if all(other == line for other in others):
            continue
        if index not in checks:
            fail(f"line {index + 1} differs outside a check: {line.strip()}")

    index_text = ", ".join(f"{value:g}" for value in transitions)
    limit = f"{transitions[-1]:g}"
    result = []
    tables = 0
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
        result.append(line)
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
          f"{limits} inputs limited to {limit} ps")


if __name__ == "__main__":
    main(sys.argv[1:])

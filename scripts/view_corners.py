#!/usr/bin/env python3
"""Corner order of a block's timing views.

usage: view_corners.py REPORT SS.lib TT.lib FF.lib

Each timing view must be written with its own corner's delays. A view written
in a session that had several corners loaded can carry the slow corner's
clock-to-output in the fast view, which hides hold misses in the SoC's timing.
For every clock-to-output arc (timing_type rising_edge or falling_edge), every
combinational arc and every clock tree path of the block, this check requires
each table entry to be smaller at FF than at TT, and smaller at TT than at SS,
at the points of the SS table's axes (the
other corners' tables interpolated there). Setup and hold constraints are not compared: their
order across corners is not fixed. Exit status 1 on any failure, including an
arc or a table that is missing from one view or cannot be read.
"""
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = ("cell_rise", "cell_fall")


def braced(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError(f"unbalanced braces from {start}")


def groups(text, kind):
    """Each group named kind in text, as (argument, body)."""
    found = []
    pattern = re.compile(r"(?:^|[^A-Za-z_])" + kind + r"\s*\(([^)]*)\)\s*\{")
    index = 0
    while True:
        match = pattern.search(text, index)
        if not match:
            return found
        body = braced(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), body))
        index = match.end() - 1 + len(body) + 2


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def interpolate(axis, values, point):
    """linear interpolation on one axis, extended past its ends"""
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and point > axis[low + 1]:
        low += 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (point - x0) / (x1 - x0)


def grid(axes, values):
    """the points of a table's own axes"""
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    if len(axes) == 2:
        return [(x, y) for x in axes[0] for y in axes[1]]
    raise ValueError(f"a table of {len(axes)} axes")


def value_at(axes, values, point):
    """a table's value at a point of its axes, by linear interpolation on each"""
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        raise ValueError(f"{len(values)} values for axes of {size} points")
    if len(axes) == 1:
        return interpolate(axes[0], values, point[0])
    columns = len(axes[1])
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(axes[0]))]
    return interpolate(axes[0], [interpolate(axes[1], row, point[1]) for row in rows], point[0])


def read_view(path):
    """library name, templates {name: axes}, arcs {(pin, related, type, cond, n, table): (template, values)}"""
    with open(path) as handle:
        text = handle.read()
    library = groups(text, "library")
    if len(library) != 1:
        raise ValueError(f"{path}: not one library group")
    name, body = library[0]
    templates = {}
    for template, template_body in groups(body, "lu_table_template"):
        templates[template] = tuple(tuple(numbers(axis)) for axis in re.findall(r'index_\d\s*\(\s*"([^"]*)"', template_body))
    arcs = {}
    for _, cell_body in groups(body, "cell"):
        for pin, pin_body in groups(cell_body, "pin"):
            seen = {}
            for _, timing in groups(pin_body, "timing"):
                kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
                related = re.search(r'related_pin\s*:\s*"([^"]*)"', timing)
                if not kind or kind.group(1) not in DELAY_TYPES:
                    continue
                if not related and not kind.group(1).endswith("clock_tree_path"):
                    raise ValueError(f"{path}: pin {pin} has a {kind.group(1)} arc without related_pin")
                conditional = "sdf_cond" in timing
                key = (pin, related.group(1) if related else pin, kind.group(1), conditional)
                number = seen.get(key, 0)
                seen[key] = number + 1
                tables = 0
                for table in TABLES:
                    for template, table_body in groups(timing, table):
                        values = re.search(r"values\s*\(([^)]*)\)", table_body)
                        if not values:
                            raise ValueError(f"{path}: pin {pin} {table} has no values")
                        arcs[key + (number, table)] = (template, numbers(values.group(1)))
                        tables += 1
                if not tables:
                    raise ValueError(f"{path}: pin {pin} {kind.group(1)} arc from {related.group(1)} has no delay table")
    return name, templates, arcs


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[2])
        return 2
    report_path, *paths = sys.argv[1:]
    lines = []
    failures = []

    def fail(text):
        failures.append(text)
        lines.append("FAIL  " + text)

    views = {}
    for corner, path in zip(("ss", "tt", "ff"), paths):
        try:
            name, templates, arcs = read_view(path)
        except (OSError, ValueError) as error:
            fail(f"{corner}: {error}")
            continue
        if not name.endswith("_" + corner):
            fail(f"{path}: library {name} is not the {corner} view")
        if not arcs:
            fail(f"{path}: no delay arc found")
        views[corner] = (templates, arcs)
    if len(views) == 3:
        keys = set(views["ss"][1])
        for corner in ("tt", "ff"):
            if set(views[corner][1]) != keys:
                fail(f"{corner}: arcs differ from ss ({len(set(views[corner][1]) ^ keys)} not in both)")
        compared = 0
        entries = 0
        least = {("tt", "ss"): None, ("ff", "tt"): None}
        for key in sorted(keys & set(views["tt"][1]) & set(views["ff"][1])):
            tables = {}
            for corner in ("ss", "tt", "ff"):
                templates, arcs = views[corner]
                template, values = arcs[key]
                if template not in templates:
                    fail(f"{corner}: {key[0]} {key[5]} names template {template}, not in the view")
                    break
                tables[corner] = (templates[template], values)
            else:
                try:
                    points = grid(*tables["ss"])
                    sampled = {corner: [value_at(*tables[corner], point) for point in points] for corner in tables}
                except ValueError as error:
                    fail(f"{key[0]} from {key[1]} ({key[2]}) {key[5]}: {error}")
                    continue
                compared += 1
                for fast, slow in (("tt", "ss"), ("ff", "tt")):
                    for fast_value, slow_value in zip(sampled[fast], sampled[slow]):
                        entries += 1
                        ratio = fast_value / slow_value if slow_value > 0 else float("inf")
                        if least[(fast, slow)] is None or ratio > least[(fast, slow)][0]:
                            least[(fast, slow)] = (ratio, key)
                    worst = max(f - s for f, s in zip(sampled[fast], sampled[slow]))
                    if worst >= 0:
                        fail(f"{key[0]} from {key[1]} ({key[2]}) {key[5]}: {fast.upper()} not below "
                             f"{slow.upper()} (by {worst:+.2f} at worst)")
        lines.insert(0, f"view corners: {compared} delay tables compared at SS, TT and FF, {entries} entries")
        for (fast, slow), found in least.items():
            if found:
                ratio, key = found
                lines.insert(1, f"largest {fast.upper()}/{slow.upper()} ratio {ratio:.3f}: {key[0]} from {key[1]} ({key[2]}) {key[5]}")
        if compared == 0:
            fail("no delay table compared")
    lines.append("view corners: " + (f"FAIL, {len(failures)} failed" if failures else "PASS"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12] + (["..."] if len(lines) > 14 else []) + lines[-2:] if len(lines) > 14 else lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

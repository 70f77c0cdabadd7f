#!/usr/bin/env python3
"""Compare the pins and timing arc types of a level's slow, typical and fast Liberty views."""
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return TOKEN.findall(text)


def parse_group(items, position):
    """Statements up to the closing brace: a list of (name, arguments, body), body None for attributes."""
    statements = []
    while position < len(items):
        name = items[position]
        if name == "}":
            return statements, position + 1
        position += 1
        if items[position] == ":":
            end = items.index(";", position)
            statements.append((name, items[position + 1:end], None))
            position = end + 1
        elif items[position] == "(":
            end = items.index(")", position)
            arguments = [item for item in items[position + 1:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                body, position = parse_group(items, position + 1)
                statements.append((name, arguments, body))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                statements.append((name, arguments, None))
        else:
            raise LibertyError(f"unexpected token {items[position]!r} after {name!r}")
    return statements, position


def unquote(value):
    return value.strip('"')


def attribute(body, name, default=None):
    for key, arguments, inner in body:
        if key == name and inner is None:
            return unquote(" ".join(arguments))
    return default


def pins_and_arcs(path):
    with open(path) as handle:
        statements, _ = parse_group(tokens(handle.read()), 0)
    libraries = [body for key, _, body in statements if key == "library" and body is not None]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, one expected")
    cells = [(arguments, body) for key, arguments, body in libraries[0] if key == "cell" and body is not None]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    pins = {}

    def walk(body):
        for key, arguments, inner in body:
            if key in ("pin", "bus") and inner is not None:
                name = f"{key} {unquote(arguments[0])}"
                arcs = set()
                for timing_key, _, timing in inner:
                    if timing_key == "timing" and timing is not None:
                        arcs.add((attribute(timing, "related_pin", ""), attribute(timing, "timing_type", "combinational")))
                pins[name] = (attribute(inner, "direction", ""), arcs)
                walk(inner)

    walk(cells[0][1])
    return unquote(cells[0][0][0]), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    failed = False
    try:
        views = {name: pins_and_arcs(path) for name, path in
                 (("slow", options.slow), ("typical", options.typical), ("fast", options.fast))}
    except (OSError, LibertyError, ValueError, IndexError) as error:
        lines.append(f"FAIL cannot read a view: {error}")
        views = None
        failed = True

    if views:
        cell, typical = views["typical"]
        arcs = sum(len(pin_arcs) for _, pin_arcs in typical.values())
        lines.append(f"typical view of {cell}: {len(typical)} pins and buses, {arcs} arcs")
        if arcs == 0:
            lines.append("FAIL the typical view has no timing arc")
            failed = True
        for other in ("slow", "fast"):
            other_cell, pins = views[other]
            if other_cell != cell:
                lines.append(f"FAIL {other} view is of cell {other_cell}, typical of {cell}")
                failed = True
            for name in sorted(set(pins) | set(typical)):
                if name not in typical or name not in pins:
                    lines.append(f"FAIL {name} is in the {other if name in pins else 'typical'} view only")
                    failed = True
                    continue
                direction, pin_arcs = typical[name]
                other_direction, other_arcs = pins[name]
                if direction != other_direction:
                    lines.append(f"FAIL {name} is {direction} at typical and {other_direction} at {other}")
                    failed = True
                for related, kind in sorted(pin_arcs ^ other_arcs):
                    view = "typical" if (related, kind) in pin_arcs else other
                    lines.append(f"FAIL {name}: {kind} arc from {related} in the {view} view only")
                    failed = True
    lines.append("view arcs " + ("failed" if failed else "passed"))
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

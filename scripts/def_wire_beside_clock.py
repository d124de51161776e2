import argparse
import re
import sys


def fail(message):
    print(f"def_wire_beside_clock: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="copy of a routed DEF with one wire of another net beside a clock-rule wire")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="M4")
parser.add_argument("--offset", type=float, default=0.048, help="centre to centre, um")
parser.add_argument("--net", help="net that gets the wire; default the first routed net without a rule")
arguments = parser.parse_args()

try:
    with open(arguments.source) as source:
        lines = source.read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail(str(error))
units = next((int(line.split()[3]) for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), None)
start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
if units is None or start is None:
    fail(f"{arguments.source} is not a routed DEF")

# net statements as (name, first line, last line, text)
statements = []
first = None
for number in range(start + 1, len(lines)):
    if first is None:
        if lines[number].startswith("END NETS"):
            break
        if not lines[number].strip():
            continue
        first = number
    if lines[number].rstrip().endswith(";"):
        text = " ".join(lines[first:number + 1])
        statements.append((text.split()[1], first, number, text))
        first = None

# the longest straight wire of a net with a rule on the layer
segment = re.compile(r"(?:ROUTED|NEW) " + re.escape(arguments.layer) + r" \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
longest = None
for name, _, _, text in statements:
    if "+ NONDEFAULTRULE" not in text:
        continue
    for match in segment.finditer(text):
        x0, y0 = int(match.group(1)), int(match.group(2))
        x1 = x0 if match.group(3) == "*" else int(match.group(3))
        y1 = y0 if match.group(4) == "*" else int(match.group(4))
        length = abs(x1 - x0) + abs(y1 - y0)
        if longest is None or length > longest[0]:
            longest = (length, name, x0, y0, x1, y1)
if longest is None:
    fail(f"no wire of a net with a rule on {arguments.layer}")
length, clock, x0, y0, x1, y1 = longest

# the other net's wire runs along the middle half of it, one offset to the side
shift = round(arguments.offset * units)
if y0 == y1:
    low, high = sorted((x0, x1))
    points = (low + length // 4, y0 + shift, high - length // 4, y0 + shift)
else:
    low, high = sorted((y0, y1))
    points = (x0 + shift, low + length // 4, x0 + shift, high - length // 4)
chosen = None
for name, first, last, text in statements:
    if arguments.net and name != arguments.net:
        continue
    if not arguments.net and ("+ NONDEFAULTRULE" in text or "+ ROUTED" not in text):
        continue
    chosen = (name, first, last, text)
    break
if chosen is None:
    fail(f"no net {arguments.net or 'with routing and without a rule'}")
name, first, last, text = chosen
wire = f"      NEW {arguments.layer} ( {points[0]} {points[1]} ) ( {points[2]} {points[3]} )"
if "+ ROUTED" not in text:
    wire = wire.replace("NEW", "+ ROUTED", 1)
lines[last] = lines[last].rstrip()[:-1].rstrip()
lines.insert(last + 1, wire + " ;")

try:
    with open(arguments.target, "w") as target:
        target.write("\n".join(lines))
except OSError as error:
    fail(str(error))
print(f"def_wire_beside_clock: {arguments.target} has a wire of {name} on {arguments.layer} from "
      f"({points[0] / units:g} {points[1] / units:g}) to ({points[2] / units:g} {points[3] / units:g}), "
      f"{arguments.offset:g} um beside {clock}")

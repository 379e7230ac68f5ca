import argparse
import re
import sys

# Moves the output of each taken spare register off its chain net onto a net of its own, in a copy of a DEF.
parser = argparse.ArgumentParser()
parser.add_argument("--held", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.held) as handle:
    held = [line.split() for line in handle if line.strip()]
if not held:
    sys.exit(f"{args.held} names no taken register")
with open(args.def_path) as handle:
    text = handle.read()

for index, (inst, pin, net) in enumerate(held):
    connection = f"( {inst} {pin} )"
    entry = re.search(r"^    - " + re.escape(net) + r"(?=\s).*?;\s*$", text, re.M | re.S)
    if not entry or connection not in entry.group(0):
        sys.exit(f"{inst}/{pin} is not on {net} in {args.def_path}")
    moved = entry.group(0).replace(" " + connection, "", 1)
    moved += f"\n    - eco_moved_output{index} {connection} + USE SIGNAL ;"
    text = text[:entry.start()] + moved + text[entry.end():]

count = re.search(r"^NETS (\d+) ;", text, re.M)
text = text[:count.start()] + f"NETS {int(count.group(1)) + len(held)} ;" + text[count.end():]
with open(args.out, "w") as handle:
    handle.write(text)
print(f"{len(held)} register outputs moved off their chain nets")

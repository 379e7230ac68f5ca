import argparse
import re
import sys

# The equivalence checker pairs registers by name. A taken spare register keeps its layout name, so the copy of
# the changed netlist that goes to the checker gives it the name that synthesis of the patched RTL gives the
# register it now stands for.
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="taken register and RTL register, one pair a line")
parser.add_argument("--synth", required=True, help="synthesis netlist of the patched RTL")
parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        found.setdefault(plain(match.group(3)), []).append(match)
    return found


pairs = []
with open(args.map) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{args.map}: cannot read '{line.strip()}'")
        pairs.append((plain(words[0]), words[1]))
if not pairs:
    sys.exit(f"{args.map} maps no register")

with open(args.synth) as handle:
    synth = instances(handle.read())
with open(args.netlist) as handle:
    text = handle.read()
netlist = instances(text)

# REGISTER NAMES
# Synthesis names a register after its RTL name with the kind of flop appended ($_DFF_PN0_ and the like).
renames = {}
for flop, register in pairs:
    names = [name for name in synth if name == register or name.startswith(register + "$_")]
    if len(names) != 1:
        sys.exit(f"the synthesis netlist holds {len(names)} registers named {register}: {' '.join(names)}")
    name = names[0]
    if not re.fullmatch(r"sg13g2_(s?df|dl[hl])\w*", synth[name][0].group(2)):
        sys.exit(f"{name} of the synthesis netlist is a {synth[name][0].group(2)}, no register")
    if len(netlist.get(flop, [])) != 1:
        sys.exit(f"the changed netlist holds {len(netlist.get(flop, []))} instances named {flop}")
    if not netlist[flop][0].group(2).startswith("sg13g2_sdf"):
        sys.exit(f"{flop} of the changed netlist is a {netlist[flop][0].group(2)}, no scan flop")
    if name in netlist:
        sys.exit(f"the changed netlist holds {name} already")
    renames[flop] = name

# RENAMING
def rename(match):
    name = plain(match.group(3))
    if name not in renames:
        return match.group(0)
    return f"{match.group(1)}{match.group(2)} \\{renames[name]} {match.group(4)}"


with open(args.out, "w") as handle:
    handle.write(INSTANCE.sub(rename, text))
for flop, name in renames.items():
    print(f"{flop} -> {name}")

import argparse
import collections
import re
import sys


def read_sections(path):
    """Splits a DEF into the lines before NETS, the net entries by name, and the lines after END NETS."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = collections.OrderedDict()
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            if name in entries:
                sys.exit(f"{path}: net {name} is written twice")
            entries[name] = []
        elif name is None:
            sys.exit(f"{path}: line outside a net entry in NETS: {line.strip()}")
        entries[name].append(line)
    return lines[:start], lines[start], entries, lines[end:]


def connections(entry):
    """The part of a net entry before its wiring."""
    text = "".join(entry)
    return re.split(r"\+ ROUTED|;\s*$", text, maxsplit=1)[0].split()


def read_net_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def splice(args):
    changed = read_net_list(args.nets)
    start_head, _, start_nets, start_tail = read_sections(args.start)
    head, count_line, nets, tail = read_sections(args.patched)
    _, _, scratch_nets, _ = read_sections(args.scratch)
    faults = []

    # Only the NETS section of the patched DEF may differ from the start: cells, pins and supplies stay.
    if head[:-1] != start_head[:-1] or tail != start_tail:
        faults.append("the patched DEF differs from the start DEF outside its NETS section")
    for name, entry in nets.items():
        if name in changed:
            continue
        if start_nets.get(name) != entry:
            faults.append(f"net {name} is not in the change list but differs from the start DEF")
    for name in start_nets:
        if name not in nets:
            faults.append(f"net {name} of the start DEF is missing")

    # Each changed net takes its entry from the scratch route, whose pins must be those of the patched DEF.
    spliced = 0
    for name in changed:
        if name not in nets or name not in scratch_nets:
            faults.append(f"changed net {name} is missing from the patched or the scratch DEF")
            continue
        if "+ ROUTED" in "".join(nets[name]):
            faults.append(f"changed net {name} still has wiring in the patched DEF")
        if connections(nets[name]) != connections(scratch_nets[name]):
            faults.append(f"changed net {name} has other pins in the scratch DEF")
        nets[name] = scratch_nets[name]
        spliced += 1
    if faults:
        sys.exit("\n".join(faults))

    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(count_line)
        for entry in nets.values():
            handle.writelines(entry)
        handle.writelines(tail)
    kept = len(nets) - spliced
    print(f"spliced {spliced} changed nets; {kept} nets kept their 1.2 entries byte for byte")


# LAYER COMPARISON
# Each net's wiring is taken apart into segments, vias and patches, each on its layer, so that a shape counts as
# changed when it is not found at the same place on the same layer in the other DEF.
def via_layers(def_path, lef_path):
    layers = {}
    current = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                current = words[1]
                layers[current] = []
            elif current and len(words) >= 2 and words[0] == "LAYER":
                layers[current].append(words[1])
            elif current and words[:2] == ["END", current]:
                current = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    layers[current] = []
                layer_match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if layer_match:
                    layers[current] = list(layer_match.groups())
                for rect in re.findall(r"(?:\+ )?RECT (\S+)", line):
                    if rect not in layers[current]:
                        layers[current].append(rect)
    return layers


def shapes(def_path, vias):
    _, _, nets, _ = read_sections(def_path)
    found = collections.Counter()
    for name, entry in nets.items():
        text = "".join(entry)
        if "+ ROUTED" not in text:
            continue
        routing = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
        for statement in re.split(r"\bNEW\b", routing):
            tokens = re.findall(r"\([^)]*\)|\S+", statement)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            joins = False
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    values = token.strip("()").split()
                    if last is None:
                        point = (int(values[0]), int(values[1]))
                    else:
                        point = (last[0] if values[0] == "*" else int(values[0]),
                                 last[1] if values[1] == "*" else int(values[1]))
                    if joins:
                        found[(layer, "wire", name, min(last, point), max(last, point))] += 1
                    last = point
                    joins = True
                elif token == "RECT":
                    found[(layer, "patch", name, last, tokens[index + 1])] += 1
                    index += 1
                    joins = False
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 1
                elif token == "TAPER":
                    pass
                elif token in vias:
                    for via_layer in vias[token]:
                        found[(via_layer, "via " + token, name, last)] += 1
                    metals = [item for item in vias[token] if item.startswith(("Metal", "TopMetal"))]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                    joins = True
                else:
                    sys.exit(f"{def_path}: net {name}: cannot read '{token}' in its wiring")
                index += 1
    return found


STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def allowed_layers(changes):
    with open(changes) as handle:
        match = re.search(r"^set eco_top_layer (\S+)", handle.read(), re.MULTILINE)
    if not match or match.group(1) not in STACK:
        sys.exit(f"{changes} gives no top layer of the stack")
    return STACK[:STACK.index(match.group(1)) + 1]


def compare(args):
    args.allow = allowed_layers(args.changes)
    vias = via_layers(args.start, args.tech_lef)
    before = shapes(args.start, vias)
    after = shapes(args.final, vias)
    removed = before - after
    added = after - before
    layers = sorted({key[0] for key in removed} | {key[0] for key in added})
    lines = [f"  {'layer':10s} {'removed':>8s} {'added':>8s}  {'nets':>4s}  nets that lose shapes here"]
    offending = []
    for layer in layers:
        gone = sum(count for key, count in removed.items() if key[0] == layer)
        new = sum(count for key, count in added.items() if key[0] == layer)
        touched = sorted({key[2] for key in removed if key[0] == layer} | {key[2] for key in added if key[0] == layer})
        losing = sorted({key[2] for key in removed if key[0] == layer})
        note = ", ".join(losing) if layer not in args.allow else ""
        lines.append(f"  {layer:10s} {gone:8d} {new:8d}  {len(touched):4d}  {note}".rstrip())
        if new and layer not in args.allow:
            offending.append(f"{layer} gains {new} shapes on {', '.join(touched)}")
    if not layers:
        lines.append("  no layer changes")
    changed = set(read_net_list(args.nets))
    strays = sorted({key[2] for key in list(removed) + list(added)} - changed)
    text = "\n".join(lines)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
        for line in offending:
            handle.write(f"  FAIL {line}\n")
        for name in strays:
            handle.write(f"  FAIL net {name} changed but is not in the change list\n")
    print(text)
    if offending or strays:
        sys.exit("\n".join(offending + [f"net {name} changed but is not in the change list" for name in strays]))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--start", required=True)
splice_parser.add_argument("--patched", required=True)
splice_parser.add_argument("--scratch", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--out", required=True)
compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--start", required=True)
compare_parser.add_argument("--final", required=True)
compare_parser.add_argument("--tech-lef", required=True)
compare_parser.add_argument("--nets", required=True)
compare_parser.add_argument("--changes", required=True)
compare_parser.add_argument("--report", required=True)
report_parser = commands.add_parser("report")
report_parser.add_argument("--eco", required=True)
report_parser.add_argument("--out", required=True)


def read_timing(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "scene":
                table[("scene", words[1], words[2])] = words[3]
            else:
                table[(words[0], words[1], words[2], words[3])] = words[4]
    return table


def section(title, body):
    return f"{title}\n{body.rstrip()}\n\n"


def report(args):
    eco = args.eco
    start = read_timing(f"{eco}/start/timing.txt")
    final = read_timing(f"{eco}/final/timing.txt")
    with open(f"{eco}/rewire/rewire.rpt") as handle:
        rewire = handle.read()
    parts = dict(block.split("\n", 1) for block in rewire.strip().split("\n\n"))
    text = ""
    for title, body in parts.items():
        if not title.startswith("TRIAGE"):
            text += section(title, body)
    with open(f"{eco}/route/route.rpt") as handle:
        text += section("SCRATCH ROUTE", "".join("  " + line for line in handle))
    with open(f"{eco}/final/checks.rpt") as handle:
        checks, wire = handle.read().split("\n\n", 1)
    text += section("CHECKS OF THE FINAL DATABASE", "".join(f"  {line}\n" for line in checks.splitlines()))
    title, body = wire.split("\n", 1)
    text += section(title, body)
    with open(f"{eco}/final/layers.rpt") as handle:
        text += section("LAYERS CHANGED (shapes of the start and final DEF; a via counts on its cut and both metals)",
                        handle.read())

    scenes = []
    for key in final:
        if key[0] == "scene" and key[1] not in scenes:
            scenes.append(key[1])
    lines = [f"  {'scene':12s} {'setup 1.2':>10s} {'setup 1.3':>10s} {'hold 1.2':>10s} {'hold 1.3':>10s}"]
    for scene in scenes:
        lines.append(f"  {scene:12s} {start[('scene', scene, 'max')]:>10s} {final[('scene', scene, 'max')]:>10s} "
                     f"{start[('scene', scene, 'min')]:>10s} {final[('scene', scene, 'min')]:>10s}")
    text += section("WORST SLACK BY MODE AND CORNER (ns)", "\n".join(lines))

    for kind, title in (("net", "WORST SLACK THROUGH EACH CHANGED NET (ns, setup at slow, hold at fast corners; "
                                "absent: no such net in 1.2, none: no timed path)"),
                        ("pin", "WORST SLACK AT EACH MOVED PIN (ns, recovery and removal)")):
        names = []
        for key in final:
            if key[0] == kind and key[1] not in names:
                names.append(key[1])
        lines = [f"  {kind:48s} {'scene':16s} {'1.2':>8s} {'1.3':>8s}"]
        for name in names:
            for scene, delay in (("slow", "max"), ("shift_slow", "max"), ("mbist_slow", "max"), ("fast", "min"),
                                 ("shift_fast", "min"), ("mbist_fast", "min")):
                before = start.get((kind, name, scene, delay), "absent")
                after = final[(kind, name, scene, delay)]
                label = f"{scene} {'setup' if delay == 'max' else 'hold'}"
                lines.append(f"  {name:48s} {label:16s} {before:>8s} {after:>8s}")
        text += section(title, "\n".join(lines))
    for title, body in parts.items():
        if title.startswith("TRIAGE"):
            text += section(title, body)
    with open(args.out, "w") as handle:
        handle.write(text)


args = parser.parse_args()
if args.command == "splice":
    splice(args)
elif args.command == "compare":
    compare(args)
else:
    report(args)

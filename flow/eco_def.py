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


# WIRING GEOMETRY
# A net's wiring is read into elements: wire segments, vias and patches, each with its rectangles per layer.
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METALS = [layer for layer in STACK if "Via" not in layer]


def read_tech(lef_path):
    """Wire widths and via rectangles (dbu, 1000 a micron) of the technology LEF."""
    widths, vias = {}, {}
    layer = via = via_layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and layer in METALS and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((via_layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif via and words[:2] == ["END", via]:
                via = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths, vias


def split_entry(entry):
    """The connections of a net entry and its wiring statements, each as text."""
    text = "".join(entry)
    if "+ ROUTED" not in text:
        return text.rstrip().rstrip(";").rstrip(), []
    header, routing = text.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    if "+" in routing:
        raise ValueError("attributes after the wiring")
    statements = [statement.strip() for statement in re.split(r"\bNEW\b", routing)]
    return header.rstrip(), statements


def join_entry(header, statements):
    if not statements:
        return [header + " ;\n"]
    lines = [header + "\n", f"      + ROUTED {statements[0]}\n"]
    lines += [f"      NEW {statement}\n" for statement in statements[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def elements_of(statement, tech):
    """Elements of one statement: ("wire", layer, a, b), ("via", name, point, bottom, top, cut) or
    ("patch", layer, point, rect)."""
    widths, vias = tech
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    layer = tokens[0]
    last = None
    found = []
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
                if point != last:
                    found.append(("wire", layer, last, point))
            last = point
        elif token == "RECT":
            values = tuple(int(value) for value in tokens[index + 1].strip("()").split())
            found.append(("patch", layer, last, values))
            index += 1
        elif token in vias:
            metals = sorted({item for item, _ in vias[token] if item in METALS}, key=STACK.index)
            cut = [item for item, _ in vias[token] if item not in METALS][0]
            found.append(("via", token, last, metals[0], metals[1], cut))
            if layer in metals:
                layer = metals[1] if metals[0] == layer else metals[0]
        else:
            raise ValueError(f"cannot read '{token}'")
        index += 1
    return found


def rects_of(element, tech):
    widths, vias = tech
    if element[0] == "wire":
        _, layer, a, b = element
        half = widths[layer] // 2
        return [(layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half,
                         max(a[1], b[1]) + half))]
    if element[0] == "patch":
        _, layer, point, rect = element
        return [(layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]))]
    _, name, point, _, _, _ = element
    return [(layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3]))
            for layer, rect in vias[name]]


def layer_of(element):
    return element[5] if element[0] == "via" else element[1]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def render(element):
    if element[0] == "wire":
        _, layer, a, b = element
        return f"{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"
    if element[0] == "patch":
        _, layer, point, rect = element
        return f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )"
    _, name, point, bottom, _, _ = element
    return f"{bottom} ( {point[0]} {point[1]} ) {name}"


def read_pin_shapes(path):
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(path) as handle:
        for line in handle:
            net, pin, layer, *box = line.split()
            pins[net][pin].append((layer, tuple(int(value) for value in box)))
    return pins


def connected_pins(statements, pins, tech):
    """Groups of pins that the wiring joins, by metal overlap alone."""
    shapes = [rects_of(element, tech) for statement in statements for element in elements_of(statement, tech)]
    shapes += list(pins.values())
    names = [None] * (len(shapes) - len(pins)) + list(pins)
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if any(la == lb and touches(ra, rb) for la, ra in shapes[first] for lb, rb in shapes[second]):
                parent[root(first)] = root(second)
    groups = collections.defaultdict(list)
    for index, name in enumerate(names):
        if name:
            groups[root(index)].append(name)
    return list(groups.values())


# TRIM
# A net that lost pins keeps the part of its wiring that joins the pins left. Segments are split where another
# element of the net lands on them, and leaves that touch no remaining pin are taken off until none is left.
# Only Metal1 to the top layer of the change list and the vias between them are taken: a dead branch that comes
# down from above is cut under its lowest via, whose landing gets a patch of the minimum area, and the rest
# stays on the net as a stub.
def trim_net(statements, pins, tech, allowed, prune_dead=True):
    widths, _ = tech
    parsed = [elements_of(statement, tech) for statement in statements]
    points = collections.defaultdict(set)
    for elements in parsed:
        for element in elements:
            if element[0] == "wire":
                points[element[1]].update((element[2], element[3]))
            elif element[0] == "via":
                points[element[3]].add(element[2])
                points[element[4]].add(element[2])
            else:
                points[element[1]].add(element[2])

    # Edges: pieces of segments between nodes, and vias
    edges = []
    for index, elements in enumerate(parsed):
        for position, element in enumerate(elements):
            if element[0] == "wire":
                _, layer, a, b = element
                axis = 0 if a[1] == b[1] else 1
                if a[axis ^ 1] != b[axis ^ 1]:
                    raise ValueError(f"diagonal segment {element}")
                low, high = sorted((a[axis], b[axis]))
                stops = sorted({point[axis] for point in points[layer]
                                if point[axis ^ 1] == a[axis ^ 1] and low <= point[axis] <= high})
                for start, end in zip(stops, stops[1:]):
                    first = (start, a[1]) if axis == 0 else (a[0], start)
                    second = (end, a[1]) if axis == 0 else (a[0], end)
                    edges.append({"owner": (index, position), "element": ("wire", layer, first, second),
                                  "nodes": ((layer, first), (layer, second)), "layer": layer})
            elif element[0] == "via":
                edges.append({"owner": (index, position), "element": element,
                              "nodes": ((element[3], element[2]), (element[4], element[2])), "layer": element[5]})
    live_rects = [shape for shapes in pins.values() for shape in shapes]
    if len(pins) < 2:
        live_rects = []
    for edge in edges:
        edge["live"] = any(layer == pin_layer and touches(rect, pin_rect)
                           for layer, rect in rects_of(edge["element"], tech) for pin_layer, pin_rect in live_rects)
        edge["kept"] = True

    def prune(respect_layers):
        degree = collections.Counter()
        for edge in edges:
            if edge["kept"]:
                for node in edge["nodes"]:
                    degree[node] += 1
        taken = []
        changed = True
        while changed:
            changed = False
            for edge in edges:
                if not edge["kept"] or edge["live"]:
                    continue
                if respect_layers and edge["layer"] not in allowed:
                    continue
                if min(degree[node] for node in edge["nodes"]) <= 1:
                    edge["kept"] = False
                    taken.append(edge)
                    for node in edge["nodes"]:
                        degree[node] -= 1
                    changed = True
        return taken

    if not prune_dead:
        return statements, 0, [], [], edges, []
    removed = prune(True)

    # Cuts: a kept via from above whose landing lost its segments gets a patch along the removed one
    degree = collections.Counter()
    for edge in edges:
        if edge["kept"]:
            for node in edge["nodes"]:
                degree[node] += 1
    cuts = []
    top_allowed = [layer for layer in allowed if layer in METALS][-1]
    for edge in edges:
        element = edge["element"]
        if not edge["kept"] or element[0] != "via" or element[5] in allowed:
            continue
        node = (element[3], element[2])
        if element[3] != top_allowed or degree[node] != 1:
            continue
        gone = [other["element"] for other in removed if other["element"][0] == "wire" and node in other["nodes"]]
        if not gone and not any(node in other["nodes"] for other in removed):
            continue
        half = widths[top_allowed] // 2
        reach = 760 - half
        if gone:
            _, _, a, b = gone[0]
            far = b if a == element[2] else a
            dx = (far[0] > element[2][0]) - (far[0] < element[2][0])
            dy = (far[1] > element[2][1]) - (far[1] < element[2][1])
            rect = (min(-half, dx * reach), min(-half, dy * reach), max(half, dx * reach), max(half, dy * reach))
        else:
            rect = (-reach // 2 - half, -half, reach // 2 + half, half)
        cuts.append(("patch", top_allowed, element[2], rect))

    # Stubs: what a prune that ignored the layers would still take
    stubs = prune(False)
    for edge in stubs:
        edge["kept"] = True
        edge["stub"] = True
    stub_groups = []
    for edge in stubs:
        for group in stub_groups:
            if set(edge["nodes"]) & group["nodes"]:
                group["nodes"].update(edge["nodes"])
                group["edges"].append(edge)
                break
        else:
            stub_groups.append({"nodes": set(edge["nodes"]), "edges": [edge]})
    merged = True
    while merged:
        merged = False
        for first in range(len(stub_groups)):
            for second in range(first + 1, len(stub_groups)):
                if stub_groups[first]["nodes"] & stub_groups[second]["nodes"]:
                    stub_groups[first]["nodes"] |= stub_groups[second]["nodes"]
                    stub_groups[first]["edges"] += stub_groups.pop(second)["edges"]
                    merged = True
                    break
            if merged:
                break

    # Statements: whole where nothing was taken, else the kept pieces, one a statement
    removed_owners = {edge["owner"] for edge in removed}
    kept_nodes = {node for edge in edges if edge["kept"] for node in edge["nodes"]}
    result = []
    for index, (statement, elements) in enumerate(zip(statements, parsed)):
        touched = any((index, position) in removed_owners for position in range(len(elements)))
        patches_dead = any(element[0] == "patch" and (element[1], element[2]) not in kept_nodes
                           for element in elements)
        if not touched and not patches_dead:
            result.append(statement)
            continue
        for position, element in enumerate(elements):
            if element[0] == "patch":
                if (element[1], element[2]) in kept_nodes:
                    result.append(render(element))
                continue
            pieces = [edge for edge in edges if edge["owner"] == (index, position) and edge["kept"]]
            if element[0] == "via":
                result.extend(render(edge["element"]) for edge in pieces)
                continue
            runs = []
            for edge in pieces:
                first, second = edge["element"][2], edge["element"][3]
                if runs and runs[-1][1] == first:
                    runs[-1][1] = second
                else:
                    runs.append([first, second])
            result.extend(render(("wire", element[1], first, second)) for first, second in runs)
    result.extend(render(cut) for cut in cuts)
    stub_list = []
    for group in stub_groups:
        length = sum(abs(edge["element"][2][0] - edge["element"][3][0]) + abs(edge["element"][2][1] -
                     edge["element"][3][1]) for edge in group["edges"] if edge["element"][0] == "wire")
        layers = sorted({edge["layer"] for edge in group["edges"]}, key=STACK.index)
        stub_list.append((length, layers))
    stub_rects = [shape for edge in stubs for shape in rects_of(edge["element"], tech)]
    stub_rects += [shape for cut in cuts for shape in rects_of(cut, tech)]
    return result, len(removed), cuts, stub_list, [edge for edge in edges if edge["kept"]], stub_rects


def allowed_layers(changes):
    with open(changes) as handle:
        match = re.search(r"^set eco_top_layer (\S+)", handle.read(), re.MULTILINE)
    if not match or match.group(1) not in STACK:
        sys.exit(f"{changes} gives no top layer of the stack")
    return STACK[:STACK.index(match.group(1)) + 1]


def read_gained(path):
    gained = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.strip():
                net, inst, pin = line.split()
                gained[net].append(f"{inst}/{pin}")
    return gained


def attach_box(kept, pin_rects, allowed):
    """A piece of the kept wiring on the top two allowed metals nearest to the new pins, for the branch to
    start from."""
    metals = [layer for layer in allowed if layer in METALS][-2:]
    centre = [sum((rect[0] + rect[2]) // 2 for _, rect in pin_rects) // len(pin_rects),
              sum((rect[1] + rect[3]) // 2 for _, rect in pin_rects) // len(pin_rects)]
    best = None
    for edge in kept:
        element = edge["element"]
        if element[0] != "wire" or element[1] not in metals:
            continue
        _, layer, a, b = element
        point = (min(max(centre[0], min(a[0], b[0])), max(a[0], b[0])),
                 min(max(centre[1], min(a[1], b[1])), max(a[1], b[1])))
        reach = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
        if best is None or reach < best[0]:
            best = (reach, layer, a, b, point)
    if best is None:
        return None
    reach, layer, a, b, point = best
    half = 100
    span = 1000
    box = (max(min(a[0], b[0]), point[0] - span) - half, max(min(a[1], b[1]), point[1] - span) - half,
           min(max(a[0], b[0]), point[0] + span) + half, min(max(a[1], b[1]), point[1] + span) + half)
    return layer, box, reach


def trim(args):
    tech = read_tech(args.tech_lef)
    allowed = allowed_layers(args.changes)
    changed = read_net_list(args.nets)
    pins = read_pin_shapes(args.pins)
    gained = read_gained(args.gained)
    head, count_line, nets, tail = read_sections(args.patched)
    start_nets = read_sections(args.start)[2]
    lines = []
    attach = []
    stub_lines = []
    totals = collections.Counter()
    for name in changed:
        header, statements = split_entry(nets[name])
        net_pins = pins.get(name, {})
        if not statements:
            continue
        start_pins = set(connections(start_nets[name])) if name in start_nets else set()
        now_pins = set(connections(nets[name]))
        lost = bool(start_pins - now_pins)
        if lost:
            try:
                statements, removed, cuts, stubs, kept, stub_rects = trim_net(statements, net_pins, tech, allowed)
            except ValueError as error:
                sys.exit(f"net {name}: {error}")
            nets[name] = join_entry(header, statements)
            stub_lines += [f"{name} {layer} {' '.join(str(value) for value in rect)}" for layer, rect in stub_rects]
            totals["nets"] += 1
            totals["pieces"] += removed
            totals["cuts"] += len(cuts)
            totals["stubs"] += len(stubs)
            totals["stub_length"] += sum(length for length, _ in stubs)
            stub_text = "; ".join(f"{length / 1000:.2f} um on {' '.join(layers)}" for length, layers in stubs)
            lines.append(f"  {name:32s} {removed:4d} pieces taken, {len(cuts)} cut patches, "
                         f"{len(stubs)} stubs{': ' + stub_text if stubs else ''}")
        else:
            kept = trim_net(statements, net_pins, tech, allowed, prune_dead=False)[4]
        if name in gained:
            rects = [shape for pin in gained[name] for shape in net_pins[pin]]
            found = attach_box(kept, rects, allowed)
            if found:
                layer, box, reach = found
                attach.append(f"{name} {layer} {' '.join(str(value) for value in box)}")
                lines.append(f"  {name:32s} new branch to {', '.join(gained[name])} from {layer}, "
                             f"{reach / 1000:.2f} um away")
                continue

            # Without a wire on those layers the branch starts at a pin that the kept wiring reaches
            reached = [pin for pin, shapes in net_pins.items() if pin not in gained[name] and any(
                layer == pin_layer and touches(rect, pin_rect) for edge in kept if not edge.get("stub")
                for layer, rect in rects_of(edge["element"], tech) for pin_layer, pin_rect in shapes)]
            if not reached:
                sys.exit(f"net {name} keeps neither wiring on {' or '.join(allowed[-3::2])} nor a reached pin "
                         f"for its new pins")
            attach.append(f"{name} PIN {reached[0].replace('/', ' ')}")
            lines.append(f"  {name:32s} new branch to {', '.join(gained[name])} from its pin {reached[0]}")
    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(count_line)
        for entry in nets.values():
            handle.writelines(entry)
        handle.writelines(tail)
    with open(args.attach, "w") as handle:
        handle.write("".join(line + "\n" for line in attach))
    with open(args.stubs, "w") as handle:
        handle.write("".join(line + "\n" for line in stub_lines))
    summary = (f"trimmed {totals['nets']} nets: {totals['pieces']} pieces taken on {' '.join(allowed)}, "
               f"{totals['cuts']} cuts under a kept via, {totals['stubs']} stubs left on the upper layers, "
               f"{totals['stub_length'] / 1000:.2f} um in all")
    with open(args.report, "w") as handle:
        handle.write(summary + "\n" + "\n".join(lines) + "\n")
    print(summary)


def read_held(path):
    held = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            held.append(tuple(words))
    return held


def splice(args):
    tech = read_tech(args.tech_lef)
    changed = read_net_list(args.nets)
    pins = read_pin_shapes(args.pins)
    start_head, _, start_nets, start_tail = read_sections(args.start)
    head, count_line, nets, tail = read_sections(args.patched)
    trimmed = read_sections(args.trimmed)[2]
    _, _, scratch_nets, _ = read_sections(args.scratch)
    faults = []

    # A taken spare register drives its chain link as before, so its output pin stays on the net it had.
    for inst, pin, net in read_held(args.held):
        for label, entries in (("start", start_nets), ("patched", nets)):
            words = connections(entries[net]) if net in entries else []
            if not any(words[index:index + 4] == ["(", inst, pin, ")"] for index in range(len(words))):
                faults.append(f"{inst}/{pin} is not on its chain net {net} in the {label} DEF")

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

    # Each changed net keeps its trimmed wiring and takes the new branches of the scratch route.
    for name in changed:
        if name not in nets or name not in scratch_nets or name not in trimmed:
            faults.append(f"changed net {name} is missing from the patched, trimmed or scratch DEF")
            continue
        header, kept = split_entry(trimmed[name])
        branch = split_entry(scratch_nets[name])[1]
        nets[name] = join_entry(header, kept + branch)
        groups = connected_pins(kept + branch, pins.get(name, {}), tech)
        if len(groups) > 1:
            faults.append(f"changed net {name} falls apart into " + " | ".join(" ".join(group) for group in groups))
    if faults:
        sys.exit("\n".join(faults))

    with open(args.out, "w") as handle:
        handle.writelines(head)
        handle.write(count_line)
        for entry in nets.values():
            handle.writelines(entry)
        handle.writelines(tail)
    print(f"spliced {len(changed)} changed nets, each with its pins joined by metal; "
          f"{len(nets) - len(changed)} nets kept their start entries byte for byte")


# ROUTE CHECK
# The held wiring still lands on the pins that the branch route released, which belong to no net during the
# route, so the router reports shorts, spacing and minimum area there. Such a violation is let pass when it
# touches a released pin and names nothing but released pins and their own net. The spliced chip is checked
# with these pins connected.
def route_check(args):
    released = collections.defaultdict(dict)
    with open(args.released) as handle:
        for line in handle:
            net, pin, *box = line.split()
            released[net][pin] = tuple(int(value) for value in box)
    with open(args.drc) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) % 3:
        sys.exit(f"{args.drc}: {len(lines)} lines, not three a violation")
    passed = 0
    faults = []
    for index in range(0, len(lines), 3):
        kind = re.match(r"violation type: (.+)$", lines[index])
        sources = re.match(r"\s*srcs: (.*)$", lines[index + 1])
        bounds = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)",
                           lines[index + 2])
        if not (kind and sources and bounds):
            sys.exit(f"{args.drc}: cannot read the violation at line {index + 1}")
        box = tuple(round(float(value) * 1000) for value in bounds.groups()[:4])
        names = sources.group(1).split()
        nets = {name[4:] for name in names if name.startswith("net:")}
        pins = {name[6:] for name in names if name.startswith("iterm:")}
        own = released.get(next(iter(nets)), {}) if len(nets) == 1 else {}
        if not nets and len(pins) == 1:
            own = next((pins_of for pins_of in released.values() if next(iter(pins)) in pins_of), {})
        known = len(nets) + len(pins) == len(names) and len(nets) <= 1
        if known and pins <= set(own) and any(touches(box, rect) for rect in own.values()):
            passed += 1
        else:
            faults.append(f"{kind.group(1)} on {bounds.group(5)} at ({bounds.group(1)} {bounds.group(2)}): "
                          f"{' '.join(names)}")
    if faults:
        sys.exit(f"the route leaves {len(faults)} violations:\n" + "\n".join(faults))
    text = f"router rule report: 0 violations but {passed} at pins released for the route"
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(text)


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


def compare(args):
    args.allow = allowed_layers(args.changes)
    vias = via_layers(args.start, args.tech_lef)
    before = shapes(args.start, vias)
    after = shapes(args.final, vias)
    removed = before - after
    added = after - before
    layers = sorted({key[0] for key in removed} | {key[0] for key in added}, key=STACK.index)
    lines = [f"  {'layer':10s} {'removed':>8s} {'added':>8s}  {'nets':>4s}"]
    offending = []
    for layer in layers:
        gone = sum(count for key, count in removed.items() if key[0] == layer)
        new = sum(count for key, count in added.items() if key[0] == layer)
        touched = sorted({key[2] for key in removed if key[0] == layer} | {key[2] for key in added if key[0] == layer})
        lines.append(f"  {layer:10s} {gone:8d} {new:8d}  {len(touched):4d}")
        if layer not in args.allow:
            if new:
                offending.append(f"{layer} gains {new} shapes on {', '.join(touched)}")
            if gone:
                offending.append(f"{layer} loses {gone} shapes on {', '.join(touched)}")
    if not layers:
        lines.append("  no layer changes")
    kept = [layer for layer in STACK if layer not in layers]
    rerouted = sorted({key[2] for key in list(removed) + list(added)})
    lines.append(f"  layers that carry a change: {' '.join(layers) if layers else 'none'}")
    lines.append(f"  layers without a change: {' '.join(kept)}")
    lines.append(f"  nets_rerouted: {len(rerouted)} (nets whose wiring differs from the start)")
    changed = set(read_net_list(args.nets))
    strays = sorted(set(rerouted) - changed)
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
trim_parser = commands.add_parser("trim")
for option in ("--start", "--patched", "--tech-lef", "--nets", "--pins", "--gained", "--changes", "--out",
               "--attach", "--stubs", "--report"):
    trim_parser.add_argument(option, required=True)
splice_parser = commands.add_parser("splice")
for option in ("--start", "--patched", "--trimmed", "--scratch", "--tech-lef", "--nets", "--pins", "--held", "--out"):
    splice_parser.add_argument(option, required=True)
route_check_parser = commands.add_parser("route-check")
for option in ("--drc", "--released", "--out"):
    route_check_parser.add_argument(option, required=True)
compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--start", required=True)
compare_parser.add_argument("--final", required=True)
compare_parser.add_argument("--tech-lef", required=True)
compare_parser.add_argument("--nets", required=True)
compare_parser.add_argument("--changes", required=True)
compare_parser.add_argument("--report", required=True)
timing_parser = commands.add_parser("timing-check")
timing_parser.add_argument("--timing", required=True)
timing_parser.add_argument("--out", required=True)
report_parser = commands.add_parser("report")
report_parser.add_argument("--eco", required=True)
report_parser.add_argument("--out", required=True)


def read_timing(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "scene":
                table[("scene", words[1], words[2])] = words[3]
            elif len(words) == 5 and words[0] in ("net", "pin"):
                table[(words[0], words[1], words[2], words[3])] = words[4]
            else:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
    return table


# TIMING CHECK
# Every mode at both corners must meet setup and hold on the changed chip. A scene without a timed path or
# with a figure that is no number fails as well.
SCENES = ["slow", "fast", "shift_slow", "shift_fast", "mbist_slow", "mbist_fast"]


def timing_check(args):
    table = read_timing(args.timing)
    lines = [f"  {'scene':12s} {'setup':>8s} {'hold':>8s}"]
    faults = []
    for scene in SCENES:
        figures = []
        for delay, check in (("max", "setup"), ("min", "hold")):
            value = table.get(("scene", scene, delay), "missing")
            figures.append(value)
            try:
                met = float(value) >= 0
            except ValueError:
                met = False
            if not met:
                faults.append(f"{scene} {check}: {value}")
        lines.append(f"  {scene:12s} {figures[0]:>8s} {figures[1]:>8s}")
    extra = sorted({key[1] for key in table if key[0] == "scene"} - set(SCENES))
    if extra:
        faults.append(f"scenes outside the list: {' '.join(extra)}")
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
        handle.writelines(f"  FAIL {fault}\n" for fault in faults)
    print(text)
    if faults:
        sys.exit("timing not met: " + "; ".join(faults))
    print("timing met in every mode at both corners")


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
    with open(f"{eco}/trim/trim.rpt") as handle:
        summary, body = handle.read().split("\n", 1)
    text += section("TRIM AND NEW BRANCHES (pieces of segments split at joints; stub lengths are wire on all its "
                    "layers)", f"  {summary}\n{body}")
    text += section("SCRATCH ROUTE", "".join("  " + line for name in ("route.rpt", "route_check.rpt")
                                             for line in open(f"{eco}/route/{name}")))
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
    lines = [f"  {'scene':12s} {'setup start':>11s} {'setup ECO':>10s} {'hold start':>11s} {'hold ECO':>10s}"]
    for scene in scenes:
        lines.append(f"  {scene:12s} {start[('scene', scene, 'max')]:>11s} {final[('scene', scene, 'max')]:>10s} "
                     f"{start[('scene', scene, 'min')]:>11s} {final[('scene', scene, 'min')]:>10s}")
    text += section("WORST SLACK BY MODE AND CORNER (ns)", "\n".join(lines))

    for kind, title in (("net", "WORST SLACK THROUGH EACH CHANGED NET (ns, setup at slow, hold at fast corners; "
                                "absent: no such net at the start, none: no timed path)"),
                        ("pin", "WORST SLACK AT EACH MOVED PIN (ns; checks at a register pin, paths through it "
                                "elsewhere)")):
        names = []
        for key in final:
            if key[0] == kind and key[1] not in names:
                names.append(key[1])
        lines = [f"  {kind:48s} {'scene':16s} {'start':>8s} {'ECO':>8s}"]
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
if args.command == "trim":
    trim(args)
elif args.command == "splice":
    splice(args)
elif args.command == "route-check":
    route_check(args)
elif args.command == "compare":
    compare(args)
elif args.command == "timing-check":
    timing_check(args)
else:
    report(args)

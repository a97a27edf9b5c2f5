#!/usr/bin/env python3
"""Plans repeaters along the wires of long nets: the detailed routes of a DEF, for the top's routing ECO
(flow/eco_buffer.tcl), or the global routes that write_global_route_segments writes, for the top's
global-route stage (flow/rae/grt_repeaters.tcl)."""
import argparse
import sys
from collections import defaultdict

PIECE = 5.0  # um, longest tree edge after subdivision


def read_candidates(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "net":
                name = fields[1]
                nets[name] = {"driver": None, "loads": []}
            elif fields[0] == "driver":
                nets[name]["driver"] = (fields[1], fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "load":
                nets[name]["loads"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            else:
                raise SystemExit(f"unread line in {path}: {line.rstrip()}")
    return nets


def read_blockages(path):
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                boxes.append(tuple(int(value) for value in fields[1:5]))
    return boxes


def unescape(name):
    return name.replace("\\", "")


# DEF WIRES
# Each ROUTED or NEW statement is a run of points on one layer; a via name between points stays
# at the last point. Patches (RECT) and virtual links add no wire.
def read_routes(def_path, wanted):
    routes = {}
    in_nets = False
    current = None
    text = []
    with open(def_path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    routes[current] = parse_wires(" ".join(text))
                    current = None
    return routes


def parse_wires(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    index = 0
    in_routing = False
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            in_routing = True
            previous = None
            index += 2
            continue
        if token in ("+", ";"):
            in_routing = False
            index += 1
            continue
        if not in_routing:
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "VIRTUAL":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
            index = close + 1
            continue
        index += 1
    return segments


# GLOBAL ROUTES
# write_global_route_segments gives each net as its name, a line "(", one line "x1 y1 layer1 x2 y2
# layer2" for each wire or via between gcell centres, and a line ")". Vias add no wire here.
def read_segments(path, wanted):
    routes = {}
    current = None
    name = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if name is None:
                    raise SystemExit(f"{path}:{number}: a route without a net name")
                current = []
            elif fields == [")"]:
                if current is None:
                    raise SystemExit(f"{path}:{number}: a route end without its start")
                if name in wanted:
                    routes[name] = current
                current = None
                name = None
            elif current is None and len(fields) == 1:
                name = unescape(fields[0])
            elif current is not None and len(fields) == 6:
                start = (int(fields[0]), int(fields[1]))
                end = (int(fields[3]), int(fields[4]))
                if start != end:
                    current.append((start, end))
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    if current is not None:
        raise SystemExit(f"{path}: the last route has no end")
    return routes


# TREE
def build_graph(segments):
    nodes = set()
    for start, end in segments:
        nodes.add(start)
        nodes.add(end)
    by_x = defaultdict(list)
    by_y = defaultdict(list)
    for node in nodes:
        by_x[node[0]].append(node[1])
        by_y[node[1]].append(node[0])
    adjacency = defaultdict(dict)
    for start, end in segments:
        if start[0] == end[0]:
            low, high = sorted((start[1], end[1]))
            stops = sorted(y for y in by_x[start[0]] if low <= y <= high)
            points = [(start[0], y) for y in stops]
        elif start[1] == end[1]:
            low, high = sorted((start[0], end[0]))
            stops = sorted(x for x in by_y[start[1]] if low <= x <= high)
            points = [(x, start[1]) for x in stops]
        else:
            points = [start, end]
        for first, second in zip(points, points[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            adjacency[first][second] = length
            adjacency[second][first] = length
    return adjacency


def nearest(adjacency, x, y):
    return min(adjacency, key=lambda node: abs(node[0] - x) + abs(node[1] - y))


def spanning_tree(adjacency, root, dbu):
    parent = {root: None}
    order = [root]
    for node in order:
        for neighbour in adjacency[node]:
            if neighbour not in parent:
                parent[neighbour] = node
                order.append(neighbour)
    # Long edges are cut into pieces, so that a repeater can stand inside a straight run.
    up = {root: None}
    length = {root: 0}
    piece = PIECE * dbu
    for node in order[1:]:
        upper = parent[node]
        total = adjacency[upper][node]
        previous = upper
        step = 1
        while step * piece < total:
            fraction = step * piece / total
            middle = (round(upper[0] + (node[0] - upper[0]) * fraction),
                      round(upper[1] + (node[1] - upper[1]) * fraction), node, step)
            up[middle] = previous
            length[middle] = piece
            previous = middle
            step += 1
        up[node] = previous
        length[node] = total - (step - 1) * piece
    children = defaultdict(list)
    for node, upper in up.items():
        if upper is not None:
            children[upper].append(node)
    top_down = [root]
    for node in top_down:
        top_down.extend(children[node])
    return top_down, up, children, length


def blocked(point, boxes):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in boxes)


# REPEATERS
# Bottom up, each node carries the wire and pins below it, in um of wire. Where the branches
# below a node carry more than the limit together, repeaters go at the heads of the heaviest
# branches until the rest is under it. A node inside a slice or a macro takes no repeater and
# passes its load on.
def plan_net(net, segments, boxes, dbu, limit, pin_length, buffer_length):
    adjacency = build_graph(segments)
    if not adjacency:
        return None, "no routed wire"
    driver = net["driver"]
    root = nearest(adjacency, driver[2], driver[3])
    pins_at = defaultdict(list)
    for load in net["loads"]:
        pins_at[nearest(adjacency, load[2], load[3])].append(load)
    top_down, up, children, length = spanning_tree(adjacency, root, dbu)
    if any(node not in up for node in pins_at):
        return None, "pins not reached by the wire"
    carried = {}
    repeaters = set()
    for node in reversed(top_down):
        branches = [(carried[child] + length[child] / dbu, child) for child in children[node]]
        total = pin_length * len(pins_at.get(node, ())) + sum(load for load, child in branches)
        for load, child in sorted(branches, key=lambda branch: -branch[0]):
            if total <= limit:
                break
            if blocked(child, boxes):
                continue
            repeaters.add(child)
            total += buffer_length + length[child] / dbu - load
        carried[node] = total
    wire = sum(length.values()) / dbu
    if not repeaters:
        return None, f"{wire:.0f} um of wire, none needed"
    number = {}
    owner = {}
    driven_by = {}
    for node in top_down:
        if node in repeaters:
            number[node] = len(number)
            driven_by[number[node]] = owner[up[node]] if up[node] is not None else -1
            owner[node] = number[node]
        else:
            owner[node] = owner[up[node]] if up[node] is not None else -1
    buffers = [(number[node], driven_by[number[node]], node[0], node[1]) for node in sorted(repeaters, key=number.get)]
    moves = [(owner[node], load) for node, loads in pins_at.items() for load in loads if owner[node] >= 0]
    return (buffers, moves, wire), f"{wire:.0f} um of wire, {len(buffers)} repeaters"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--segments")
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--blockages", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--limit", type=float, default=100.0, help="um of wire a repeater drives")
    parser.add_argument("--pin-length", type=float, default=4.0, help="um of wire that a load pin counts as")
    parser.add_argument("--buffer-length", type=float, default=5.0, help="um of wire that a repeater input counts as")
    args = parser.parse_args()

    nets = read_candidates(args.candidates)
    boxes = read_blockages(args.blockages)
    names = {unescape(name): name for name in nets}
    if args.def_path:
        found = read_routes(args.def_path, set(names))
    else:
        found = read_segments(args.segments, set(names))
    routes = {names[name]: segments for name, segments in found.items()}
    planned = 0
    repeaters = 0
    with open(args.plan, "w") as plan:
        for name in sorted(nets):
            if name not in routes:
                print(f"eco_buffer_plan: {name}: no route found")
                continue
            result, note = plan_net(nets[name], routes[name], boxes, args.dbu, args.limit, args.pin_length,
                                    args.buffer_length)
            if result is None:
                continue
            buffers, moves, wire = result
            planned += 1
            repeaters += len(buffers)
            plan.write(f"net {name}\n")
            for number, driver, x, y in buffers:
                plan.write(f"buffer {number} {driver} {x} {y}\n")
            for number, (instance, terminal, x, y) in moves:
                plan.write(f"load {number} {instance} {terminal}\n")
    print(f"eco_buffer_plan: {len(nets)} candidate nets, {planned} get {repeaters} repeaters")
    return 0


if __name__ == "__main__":
    sys.exit(main())

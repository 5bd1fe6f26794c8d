#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
CHAINS = 16
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
EDGE_TOLERANCE = 0.5
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    with open(path) as stream:
        inside = False
        tokens = []
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens
                tokens = []


def header(path):
    with open(path) as stream:
        text = stream.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return units, die, rows


def cell_sizes():
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_folder, "*.lef")):
        with open(path) as stream:
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S):
                sizes.setdefault(name, (float(width), float(height)))
    return sizes


def pin_side_halo(master, sizes):
    """The floorplan's keep-out on a macro's pin side: 0.3 um per pin per micron of edge."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", master + ".lef")
    with open(path) as stream:
        signal_pins = len(re.findall(r"USE SIGNAL", stream.read()))
    per_um = signal_pins / sizes[master][1]
    steps = -(-round(0.3 * per_um / SITE_WIDTH, 6) // 1)
    return SITE_WIDTH * steps


def components(path):
    found = {}
    for tokens in statements(path, "COMPONENTS"):
        name, master = tokens[1].replace("\\", ""), tokens[2]
        place = None
        if "PLACED" in tokens or "FIXED" in tokens:
            at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
            place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        found[name] = (master, place)
    return found


def pins(path):
    found = {}
    for tokens in statements(path, "PINS"):
        if "SPECIAL" in tokens:
            continue
        name = tokens[1].replace("\\", "")
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        place = None
        for key in ("PLACED", "FIXED"):
            if key in tokens:
                at = tokens.index(key)
                place = (int(tokens[at + 2]), int(tokens[at + 3]))
        found[name] = (layer, place, direction)
    return found


def nets(path):
    found = {}
    for tokens in statements(path, "NETS"):
        name = tokens[1]
        connections = []
        for index, token in enumerate(tokens):
            if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
        found[name] = connections
    return found


def supply_layers(path):
    layers = set()
    for tokens in statements(path, "SPECIALNETS"):
        layers.update(token for token in tokens if token in LAYER_ORDER)
    return layers


class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def __call__(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        self.failures += 0 if ok else 1


def check_floorplan(check, path, sizes, target):
    units, die, rows = header(path)
    parts = components(path)
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + 270 * units // 1000)
    core_um = [value / units for value in core]
    width, height = core_um[2] - core_um[0], core_um[3] - core_um[1]
    check(abs(width / height - 1.5) < 0.02, f"core is 3:2 with the wide sides north and south ({width:.2f} x {height:.2f} um)")

    area = 0.0
    for master, _ in parts.values():
        if master not in sizes:
            check(False, f"no LEF size for {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {utilization:.1f}% (target {target}% +-{UTILIZATION_TOLERANCE})")
    return units, core_um


def macro_boxes(parts, sizes, units):
    boxes = {}
    for name, (master, place) in parts.items():
        if not master.startswith("fakeregfile"):
            continue
        w, h = sizes[master]
        x, y = place[0] / units, place[1] / units
        boxes[name] = (master, ORIENT.get(place[2], place[2]), x, y, x + w, y + h)
    return boxes


def check_macros(check, parts, sizes, units, core):
    left, bottom, right, top = core
    tile = (right - left) / 8
    boxes = macro_boxes(parts, sizes, units)
    queues = {int(m.group(1)): box for name, box in boxes.items() if (m := re.match(r"g_port\[(\d+)\]", name))}
    counters = {int(m.group(1)): box for name, box in boxes.items() if (m := re.match(r"g_match\[(\d+)\]", name))}
    check(sorted(queues) == list(range(16)), f"16 queue macros ({len(queues)} found)")
    check(len(counters) == 4, f"counter macros, one per matcher ({len(counters)} found, 4 expected)")

    for core_number, (_, orient, x1, y1, x2, y2) in sorted(queues.items()):
        north = core_number < 8
        column = core_number % 8
        in_band = abs(y2 - top) < EDGE_TOLERANCE if north else abs(y1 - bottom) < EDGE_TOLERANCE
        in_tile = left + column * tile - EDGE_TOLERANCE <= x1 and x2 <= left + (column + 1) * tile + EDGE_TOLERANCE
        wanted = {(True, 0): "MY", (True, 1): "R0", (False, 0): "R180", (False, 1): "MX"}[(north, column % 2)]
        check(in_band and in_tile, f"queue macro {core_number} in its tile of the {'north' if north else 'south'} band")
        check(orient == wanted, f"queue macro {core_number} turned {orient}, pins to its logic ({wanted})")

    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    for matcher, (_, orient, x1, y1, x2, y2) in sorted(counters.items()):
        check(x1 > middle_x and y1 < middle_y < y2 and orient == "R0",
              f"counter macro {matcher} east of the centre, in the centre band, pins west ({orient})")

    for name, (master, orient, x1, y1, x2, y2) in sorted(boxes.items()):
        on_sites = abs(round((x1 - left) / SITE_WIDTH) * SITE_WIDTH - (x1 - left)) < 1e-3
        pin_y = 0.108 if orient in ("R0", "MY") else sizes[master][1] - 0.108
        on_tracks = abs(((y1 + pin_y - M4_OFFSET) / M4_PITCH) - round((y1 + pin_y - M4_OFFSET) / M4_PITCH)) < 0.02
        inside = left - 1e-3 <= x1 and x2 <= right + 1e-3 and bottom - 1e-3 <= y1 and y2 <= top + 1e-3
        check(on_sites and on_tracks and inside, f"{name} inside the core, on the site grid and its pins on M4 tracks")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][2] < boxes[b][4] and boxes[b][2] < boxes[a][4] and boxes[a][3] < boxes[b][5] and boxes[b][3] < boxes[a][5]]
    check(not overlaps, f"no two macros overlap ({len(overlaps)} pairs)")
    return boxes, queues


def check_keepouts(check, parts, sizes, units, boxes, halo_x, halo_y):
    intruders = 0
    for name, (master, place) in parts.items():
        if master.startswith("fakeregfile") or place is None or master not in sizes:
            continue
        x1, y1 = place[0] / units, place[1] / units
        x2, y2 = x1 + sizes[master][0], y1 + sizes[master][1]
        for _, _, mx1, my1, mx2, my2 in boxes.values():
            if x1 < mx2 + halo_x - 1e-3 and mx1 - halo_x + 1e-3 < x2 and y1 < my2 + halo_y - 1e-3 and my1 - halo_y + 1e-3 < y2:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a macro keep-out of {halo_x:.3f} x {halo_y:.2f} um ({intruders} found)")


def check_pins(check, path, units, queues, die):
    found = pins(path)
    die_width, die_height = die[2] / units, die[3] / units
    sides = {}
    for name, (layer, place, _) in found.items():
        if place is None:
            sides[name] = None
            continue
        x, y = place[0] / units, place[1] / units
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        sides[name] = (min(distances, key=distances.get), x, y, layer)
    unplaced = [name for name, side in sides.items() if side is None]
    check(not unplaced, f"every pin placed ({len(unplaced)} unplaced)")

    def side_of(name):
        return sides[name][0] if sides.get(name) else None

    wrong = []
    for name in sides:
        if sides[name] is None:
            continue
        if m := re.match(r"ev_data\[(\d+)\]", name):
            core_number = int(m.group(1)) // 24
        elif m := re.match(r"ev_(valid|credit)\[(\d+)\]", name):
            core_number = int(m.group(2))
        else:
            core_number = None
        if core_number is not None:
            _, _, x1, _, x2, _ = queues[core_number]
            partner = queues[core_number ^ 1]
            lo, hi = sorted((min(x1, partner[2]), max(x2, partner[4])))
            wanted = "north" if core_number < 8 else "south"
            if side_of(name) != wanted or not lo <= sides[name][1] <= hi:
                wrong.append(name)
        elif name.startswith("trig_"):
            if side_of(name) != "east":
                wrong.append(name)
        elif re.match(r"(reg_|time_|scan_|rclk$|\w+_rst_n$)", name):
            if side_of(name) != "west":
                wrong.append(name)
        elif name == "uclk":
            if side_of(name) != "south" or abs(sides[name][1] - die_width / 2) > 5:
                wrong.append(name)
        elif name == "evclk":
            if side_of(name) != "north" or abs(sides[name][1] - die_width / 2) > 5:
                wrong.append(name)
    check(not wrong, f"pins on their sides: ingress over their tiles, trigger east, register, time, resets and scan west, "
                     f"clocks mid-edge ({len(wrong)} misplaced{': ' + ' '.join(sorted(wrong)[:5]) if wrong else ''})")
    return sides


def check_layers(check, path, sides, place_script, limits):
    top_signal = re.search(r'top_layer\s*=\s*"(M\d)"', limits).group(1)
    top_supply = re.search(r'top_supply_layer\s*=\s*"(M\d)"', limits).group(1)
    with open(place_script) as stream:
        setting = re.search(r"set_routing_layers -signal (M\d)-(M\d)", stream.read())
    check(setting is not None and LAYER_ORDER.index(setting.group(2)) <= LAYER_ORDER.index(top_signal),
          f"signal routing layers {setting.group(1) + '-' + setting.group(2) if setting else 'not set'} end at or below {top_signal}")
    pin_layers = {side[3] for side in sides.values() if side}
    check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_signal) for layer in pin_layers),
          f"signal pins on {' '.join(sorted(pin_layers))}")
    layers = supply_layers(path)
    highest = max(layers, key=LAYER_ORDER.index) if layers else None
    check(highest == top_supply, f"supply grid reaches {highest}, the supply top layer is {top_supply}")


def clock_root(net_name, drivers, masters, net_at, depth=0):
    """The clock port behind a clock pin's net, through buffers, inverters, gates and muxes."""
    if depth > 40 or net_name not in drivers:
        return None
    inst, pin = drivers[net_name]
    if inst == "PIN":
        return pin
    master = masters.get(inst, "")
    inputs = {"ICG": "CLK", "AO22": "A1", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}
    for prefix, input_pin in inputs.items():
        if master.startswith(prefix):
            return clock_root(net_at.get((inst, input_pin)), drivers, masters, net_at, depth + 1)
    return None


def check_chains(check, path):
    parts = components(path)
    masters = {name: master for name, (master, _) in parts.items()}
    all_nets = nets(path)
    directions = {name: direction for name, (_, _, direction) in pins(path).items()}
    net_at, drivers, loads = {}, {}, {}
    output_pins = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
    for net_name, connections in all_nets.items():
        for inst, pin in connections:
            net_at[(inst, pin)] = net_name
            if inst == "PIN":
                if directions.get(pin) == "INPUT":
                    drivers[net_name] = (inst, pin)
                else:
                    loads.setdefault(net_name, []).append((inst, pin))
            elif pin in output_pins:
                drivers[net_name] = (inst, pin)
            else:
                loads.setdefault(net_name, []).append((inst, pin))

    flops = {name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")}
    seen = set()
    lengths = []
    faults = []
    for chain in range(CHAINS):
        net_name = next((n for n, c in all_nets.items() if ("PIN", f"scan_in[{chain}]") in c), None)
        count, previous_root, steps = 0, None, 0
        through_latch = False
        last_flop = None
        while net_name is not None and steps < 100000:
            steps += 1
            # Repair can put buffers between a flop and the next one, so the next element of the
            # chain is searched through buffers and inverters.
            targets, frontier, visited = [], [net_name], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    master = masters.get(inst, "")
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        targets.append(("PIN", pin))
                    elif pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        targets.append((inst, pin))
                    elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                        frontier.append(net_at.get((inst, "Y")))
            if len(targets) != 1:
                faults.append(f"chain {chain} breaks after {count} flops ({len(targets)} next elements)")
                net_name = None
                break
            inst, pin = targets[0]
            if inst == "PIN":
                break
            if masters[inst].startswith("SDFH"):
                root = clock_root(net_at.get((inst, "CLK")), drivers, masters, net_at)
                if previous_root is not None and root != previous_root and not through_latch:
                    faults.append(f"chain {chain} passes from {previous_root} to {root} without a lockup latch at {inst}")
                previous_root, through_latch = root, False
                if inst in seen:
                    faults.append(f"{inst} is on two chains")
                seen.add(inst)
                count += 1
                last_flop = inst
                net_name = net_at.get((inst, "QN"))
            else:
                through_latch = True
                net_name = net_at.get((inst, "Q"))
        if net_name is None:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last_flop and re.search(r"\.stage1(\[\d+\])?\$", last_flop):
            faults.append(f"chain {chain} ends on the synchronizer stage {last_flop}")
        lengths.append(count)
    check(not faults, "chains run from scan_in to scan_out, with a lockup latch at each change of clock tree"
                      + (": " + "; ".join(faults[:4]) if faults else ""))
    check(len(seen) == len(flops), f"every scan flop on a chain ({len(seen)} of {len(flops)})")
    on_chains = sorted(name for name in seen if name.startswith("spare_"))
    check(not on_chains, f"no spare flop on a chain ({len(on_chains)} found{': ' + on_chains[0] if on_chains else ''})")
    check(max(lengths) - min(lengths) <= 1, f"16 chains balanced within one flop ({min(lengths)} to {max(lengths)})")


def check_spares(check, path, units, die):
    """Spare islands: inputs tied, outputs open, flops on functional clock roots, away from the port strips."""
    parts = components(path)
    spares = {name: part for name, part in parts.items() if name.startswith("spare_")}
    named = [re.match(r"(spare_c\d+r\d+)_", name) for name in spares]
    islands = {match.group(1) for match in named if match}
    check(spares and all(named), f"spare cells stand in islands named spare_cCOLrROW_* ({len(spares)} cells in {len(islands)} islands)")

    masters = {name: master for name, (master, _) in parts.items()}
    all_nets = nets(path)
    net_at, drivers = {}, {}
    output_pins = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
    for net_name, connections in all_nets.items():
        for inst, pin in connections:
            net_at[(inst, pin)] = net_name
            if inst == "PIN" or pin in output_pins:
                drivers[net_name] = (inst, pin)
    untied, loaded, domains = [], [], {}
    for net_name, connections in all_nets.items():
        for inst, pin in connections:
            if inst not in spares or masters[inst].startswith("TIE"):
                continue
            if pin in output_pins:
                if len(connections) > 1:
                    loaded.append(f"{inst}/{pin}")
            elif pin == "CLK":
                domains.setdefault(clock_root(net_name, drivers, masters, net_at), []).append(inst)
            else:
                driver = drivers.get(net_name)
                if driver is None or driver[0] not in spares or not masters[driver[0]].startswith("TIE"):
                    untied.append(f"{inst}/{pin}")
    check(not untied, f"every spare input tied by an island tie cell ({len(untied)} not{': ' + untied[0] if untied else ''})")
    check(not loaded, f"every spare output open ({len(loaded)} loaded{': ' + loaded[0] if loaded else ''})")
    check(set(domains) == {"uclk", "evclk", "rclk"},
          f"spare flops on the uclk, evclk and rclk roots ({', '.join(f'{k} {len(v)}' for k, v in sorted(domains.items(), key=str))})")

    die_height = die[3] / units
    in_strips = [name for name, (_, place) in spares.items()
                 if place is None or place[1] / units < 12.0 or place[1] / units > die_height - 12.0]
    check(not in_strips, f"no spare cell within 12 um of the north or south edge ({len(in_strips)} found)")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design.")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--place-script", required=True)
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target at the floorplan, percent")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    for path in (arguments.limits, arguments.floorplan, arguments.placed, arguments.place_script, arguments.floorplan_script):
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    if "FLOW_HOME" not in os.environ:
        print("FAIL FLOW_HOME is not set, so the kit's LEF sizes can't be read")
        return 1
    with open(arguments.limits) as stream:
        limits = stream.read()

    check = Check()
    sizes = cell_sizes()
    units, core = check_floorplan(check, arguments.floorplan, sizes, arguments.utilization)
    units, die, _ = header(arguments.placed)
    parts = components(arguments.placed)
    boxes, queues = check_macros(check, parts, sizes, units, core)

    # The keep-out that the floorplan script derives from the macros' pin edges.
    with open(arguments.floorplan_script) as stream:
        script = stream.read()
    halo_y = float(re.search(r"set halo_side ([\d.]+)", script).group(1))
    halo_x = max(pin_side_halo(master, sizes) for master in ("fakeregfile_64x64", "fakeregfile_128x64"))
    check_keepouts(check, parts, sizes, units, boxes, halo_x - 0.01, halo_y - 0.01)
    sides = check_pins(check, arguments.placed, units, queues, die)
    check_layers(check, arguments.placed, sides, arguments.place_script, limits)
    check_chains(check, arguments.placed)
    check_spares(check, arguments.placed, units, die)

    text = "\n".join(check.lines) + f"\n{len(check.lines) - check.failures} passed, {check.failures} failed\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

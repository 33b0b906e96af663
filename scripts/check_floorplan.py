#!/usr/bin/env python3
"""Holds a floorplan and a placed design to the floorplan and scan targets.

Utilization is judged on the floorplan's DEF, everything else on the placed
DEF. Any failure, or anything that cannot be read, exits 1.
"""

import argparse
import re
import sys
import tempfile

TARGET_UTILIZATION = {"tsc_lane": 56.0, "sagunto_tsc": 52.0}
UTILIZATION_TOLERANCE = 1.5
OUTLINE_RATIO = 2.5
OUTLINE_TOLERANCE = 0.02
MAX_CHANNEL = 12.0
STRIP = (3.0, 5.0)
KEEP_OUT = 2.0
CENTRE_SPAN = 10.0
TOP_LAYER = {"tsc_lane": "M5", "sagunto_tsc": "M7"}
SUPPLY_LAYER = {"tsc_lane": "M5", "sagunto_tsc": "M9"}
LANE_CLOCKS = ("core_clk", "rx_clk", "shadow_clk")
SRAMS = ("fakeram_256x64", "fakeram7_256x32")
# orientations in which a fakeram's pins, on its west edge in R0, face east
PINS_EAST = ("FN", "S")


class Unreadable(Exception):
    pass


def read_config(path):
    variables = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if match:
            variables[match.group(1)] = match.group(2).strip()
    return variables


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = "INOUT"
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def sections(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, flags=re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    x0 = min(int(row[1]) for row in rows)
    y0 = min(int(row[2]) for row in rows)
    x1 = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    y1 = max(int(row[2]) for row in rows)
    design["core_raw"] = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)

    components = sections(text, "COMPONENTS")
    if components is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    design["components"] = []
    for entry in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            if entry.strip():
                raise Unreadable(f"{path}: unparsed component: {entry.strip()[:60]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        design["components"].append({
            "name": name.replace("\\", ""), "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None})

    pins = sections(text, "PINS")
    if pins is None:
        raise Unreadable(f"{path}: no PINS")
    design["pins"] = []
    for entry in pins.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            if entry.strip():
                raise Unreadable(f"{path}: unparsed pin: {entry.strip()[:60]}")
            continue
        name, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"].append({
            "name": name.replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
            "layers": layers, "places": [(int(x) / scale, int(y) / scale) for x, y in places]})

    blockages = sections(text, "BLOCKAGES") or ""
    design["blockages"] = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages)]

    nets = sections(text, "NETS")
    if nets is None:
        raise Unreadable(f"{path}: no NETS")
    design["nets"] = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, flags=re.S)
        if match:
            design["nets"][match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)

    def note(self, name, detail):
        print(f"OPEN {name}: {detail}")


def box_of(component, masters, unreadable):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        unreadable.add(component["master"])
        return None
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b, margin=1e-3):
    return (a[0] < b[2] - margin and b[0] < a[2] - margin
            and a[1] < b[3] - margin and b[1] < a[3] - margin)


def check_utilization(checker, level, floorplan, masters):
    unreadable = set()
    area = 0.0
    for component in floorplan["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unreadable.add(component["master"])
            continue
        area += master["size"][0] * master["size"][1]
    if unreadable:
        raise Unreadable(f"no LEF size for {', '.join(sorted(unreadable))}")
    x0, y0, x1, y1 = core_box(floorplan)
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    target = TARGET_UTILIZATION[level]
    checker.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}% of the core at the floorplan, target {target:.0f}% "
                   f"within {UTILIZATION_TOLERANCE} points")


def core_box(design):
    x0, y0, x1, y1 = design["core_raw"]
    # a row's height is its site's, 0.27 um for every row of this kit
    return (x0, y0, x1, y1 + 0.27)


def pin_edge(pin, die):
    if not pin["places"]:
        return None, None
    x, y = pin["places"][0]
    x0, y0, x1, y1 = die
    distances = {"south": abs(y - y0), "north": abs(y1 - y), "west": abs(x - x0), "east": abs(x1 - x)}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.5:
        return "inside", (x, y)
    return edge, (x, y)


def lane_boxes(placed, masters):
    lanes = {}
    for component in placed["components"]:
        if component["master"] == "tsc_lane":
            box = box_of(component, masters, set())
            if box is None:
                raise Unreadable("no LEF for tsc_lane")
            lanes[component["name"]] = box
    return lanes


def check_pins_lane(checker, placed):
    die = placed["die"]
    middle = (die[0] + die[2]) / 2.0
    wrong = []
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, place = pin_edge(pin, die)
        name = pin["name"]
        wanted = "south" if name.startswith("adc") else "north"
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
        elif name in LANE_CLOCKS and abs(place[0] - middle) > CENTRE_SPAN / 2.0:
            wrong.append(f"{name} {place[0] - middle:+.1f} um from the middle")
    checker.result("pin sides", not wrong,
                   "adc ports south, all others north, clocks at the middle" if not wrong else "; ".join(wrong[:8]))


def top_pin_rule(name, lanes, die):
    """Returns the edge and x span that the specification gives a top pin, or None."""
    spans = [(lanes[f"u_lane{index}"][0], lanes[f"u_lane{index}"][2]) for index in range(4)]
    centre = (spans[1][1], spans[2][0])
    middle = (die[0] + die[2]) / 2.0
    match = re.match(r"adc(\d)_(data|clk|valid)", name)
    if match:
        return "south", spans[int(match.group(1)) % 4]
    if name in ("core_clk", "scan_clk", "core_rst_n", "adc_rst_n", "test_mode", "scan_en"):
        return "south", centre
    match = re.match(r"dout_data\[(\d+)\]", name)
    if match:
        return "north", spans[(int(match.group(1)) // 12) % 4]
    if name in ("dout_valid", "tdd_rx_en"):
        return "north", (middle - CENTRE_SPAN, middle + CENTRE_SPAN)
    if name.startswith("s_axi_") or name in ("cfg_clk_out",) or name.startswith("dac_out"):
        return "east", None
    match = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if match and int(match.group(2)) < 16:
        return "south", spans[int(match.group(2)) // 4]
    if name in ("tx_clk", "tx_rst_n") or match or name.startswith("dac_in["):
        return "west", None
    return None


def check_pins_top(checker, placed, lanes):
    die = placed["die"]
    wrong = []
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = top_pin_rule(pin["name"], lanes, die)
        edge, place = pin_edge(pin, die)
        if rule is None:
            wrong.append(f"{pin['name']} has no place in the specification")
            continue
        wanted, span = rule
        if edge != wanted:
            wrong.append(f"{pin['name']} on {edge}, wanted {wanted}")
        elif span and not span[0] <= place[0] <= span[1]:
            wrong.append(f"{pin['name']} at x {place[0]:.1f}, outside {span[0]:.1f} to {span[1]:.1f}")
    checker.result("pin sides", not wrong,
                   "every port on the edge and stretch that the specification gives it" if not wrong else "; ".join(wrong[:8]))


def check_layers(checker, level, placed, config):
    top = config.get("MAX_ROUTING_LAYER")
    checker.result("routing layers", top == TOP_LAYER[level],
                   f"signals up to {top}, specified {TOP_LAYER[level]}")
    supply = {layer for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    signal = {layer for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    limit = int(TOP_LAYER[level][1:])
    high = sorted(layer for layer in signal if layer.startswith("M") and int(layer[1:]) > limit)
    checker.result("supply pins", supply == {SUPPLY_LAYER[level]},
                   f"on {', '.join(sorted(supply)) or 'no layer'}, specified {SUPPLY_LAYER[level]}")
    checker.result("signal pins", not high, f"signal pins on {', '.join(sorted(signal))}")


def check_keep_outs(checker, placed, masters):
    unreadable = set()
    macros = []
    cells = []
    for component in placed["components"]:
        box = box_of(component, masters, unreadable)
        if box is None:
            continue
        if component["master"] in SRAMS or component["master"] == "tsc_lane":
            macros.append((component["name"], box))
        else:
            cells.append((component["name"], box))
    if unreadable:
        raise Unreadable(f"no LEF size for {', '.join(sorted(unreadable))}")
    intruders = []
    for name, box in macros:
        ring = (box[0] - KEEP_OUT + 1e-3, box[1] - KEEP_OUT + 1e-3,
                box[2] + KEEP_OUT - 1e-3, box[3] + KEEP_OUT - 1e-3)
        for cell, cell_box in cells:
            if overlaps(ring, cell_box):
                intruders.append(f"{cell} within {KEEP_OUT} um of {name}")
    checker.result("keep-outs", not intruders,
                   f"no cell within {KEEP_OUT} um of {len(macros)} macros" if not intruders else "; ".join(intruders[:5]))
    return macros, cells


def check_top_floorplan(checker, placed, masters, lanes, cells):
    x0, y0, x1, y1 = placed["die"]
    ratio = (x1 - x0) / (y1 - y0)
    checker.result("outline", abs(ratio / OUTLINE_RATIO - 1.0) <= OUTLINE_TOLERANCE,
                   f"{x1 - x0:.1f} x {y1 - y0:.1f} um, ratio {ratio:.3f}, specified {OUTLINE_RATIO}")

    order = sorted(lanes, key=lambda name: lanes[name][0])
    core = core_box(placed)
    problems = []
    if order != [f"u_lane{index}" for index in range(4)]:
        problems.append(f"west to east {', '.join(order)}")
    for name in order:
        strip = lanes[name][1] - core[1]
        if not STRIP[0] <= strip <= STRIP[1]:
            problems.append(f"{name} {strip:.2f} um above the core's south edge")
    channels = []
    for west, east in zip(order, order[1:]):
        channel = lanes[east][0] - lanes[west][2]
        channels.append(channel)
        if not 0.0 < channel <= MAX_CHANNEL:
            problems.append(f"channel {west} to {east} {channel:.2f} um")
        gap = (lanes[west][2], lanes[west][1], lanes[east][0], lanes[west][3])
        if not any(blockage[0] <= gap[0] + 0.01 and blockage[2] >= gap[2] - 0.01
                   and blockage[1] <= gap[1] + 0.01 and blockage[3] >= gap[3] - 0.01
                   for blockage in placed["blockages"]):
            problems.append(f"channel {west} to {east} has no placement blockage")
        for cell, box in cells:
            if overlaps(gap, box):
                problems.append(f"{cell} in the channel {west} to {east}")
                break
    checker.result("lanes", not problems,
                   "south edge, lane 0 west, channels " + ", ".join(f"{channel:.2f}" for channel in channels) + " um"
                   if not problems else "; ".join(problems[:6]))


def check_srams(checker, placed, masters, lanes):
    srams = {}
    for component in placed["components"]:
        if component["master"] in SRAMS:
            srams[component["name"]] = component
    if len(srams) != 10:
        checker.result("sram orientation", False, f"{len(srams)} srams found, 10 specified")
        return
    middle = (placed["die"][0] + placed["die"][2]) / 2.0
    problems = []
    pairs = {f"u_capture.u_lane{index}_": lanes[f"u_lane{index}"] for index in range(4)}
    pairs["u_coef_table.u_table_"] = (middle - 30.0, 0, middle + 30.0, 0)
    for prefix, span in pairs.items():
        members = {name: component for name, component in srams.items() if name.startswith(prefix)}
        if len(members) != 2:
            problems.append(f"{prefix}* has {len(members)} srams")
            continue
        boxes = {name: box_of(component, masters, set()) for name, component in members.items()}
        centre = sum((box[0] + box[2]) / 2.0 for box in boxes.values()) / 2.0
        if not span[0] <= centre <= span[2]:
            problems.append(f"{prefix}* pair centred at x {centre:.1f}, outside {span[0]:.1f} to {span[2]:.1f}")
        for name, component in members.items():
            box = boxes[name]
            facing_east = component["orient"] in PINS_EAST
            pin_x = box[2] if facing_east else box[0]
            far_x = box[0] if facing_east else box[2]
            if abs(pin_x - centre) > abs(far_x - centre):
                problems.append(f"{name} ({component['orient']}) turns its pins away from its logic")
    checker.result("sram orientation", not problems,
                   "every pair above its lane or the middle, pins facing the pair's logic column"
                   if not problems else "; ".join(problems[:6]))


def driver_of(net_pins, placed_masters, masters):
    for inst, pin in net_pins:
        if inst == "PIN":
            continue
        master = masters.get(placed_masters.get(inst, ""), {"pins": {}})
        if master["pins"].get(pin) == "OUTPUT":
            return inst, pin
    for inst, pin in net_pins:
        if inst == "PIN":
            return "PIN", pin
    return None, None


def check_scan(checker, placed, masters, expected_chains):
    placed_masters = {component["name"]: component["master"] for component in placed["components"]}
    plain = [name for name, master in placed_masters.items() if re.match(r"DFF", master)]
    scan = [name for name, master in placed_masters.items() if re.match(r"SDF", master)]
    checker.result("scan flops", not plain and scan,
                   f"{len(scan)} scan flops, {len(plain)} plain" + (f" ({', '.join(plain[:3])})" if plain else ""))

    net_of = {}
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def trace(net):
        """Follows a net back through buffers and inverters to the port or
        flop that drives it; returns (kind, name, inversions)."""
        inversions = 0
        for _ in range(64):
            inst, pin = driver_of(placed["nets"].get(net, []), placed_masters, masters)
            if inst == "PIN":
                return "port", pin, inversions
            master = placed_masters.get(inst, "")
            if inst is None:
                return None, None, inversions
            if re.match(r"INV", master):
                inversions += 1
            elif not re.match(r"BUF|HB", master):
                return "cell", inst, inversions
            net = net_of.get((inst, "A"))
        return None, None, inversions

    enables = {}
    for flop in scan:
        net = net_of.get((flop, "SE"))
        kind, name, inversions = trace(net) if net else (None, None, 0)
        source = f"{name}{' inverted' if inversions % 2 else ''}" if kind == "port" else "no port"
        enables[source] = enables.get(source, 0) + 1
    checker.result("scan enable", set(enables) == {"scan_en"},
                   ", ".join(f"{count} from {source}" for source, count in enables.items()))

    looped = 0
    heads = set()
    for flop in scan:
        net = net_of.get((flop, "SI"))
        kind, name, inversions = trace(net) if net else (None, None, 0)
        if kind == "cell" and name == flop:
            looped += 1
        elif kind == "port" and name.startswith("scan_in"):
            heads.add(name)
    if looped == len(scan):
        if expected_chains:
            checker.result("scan chains", False, f"not stitched, {expected_chains} expected")
        else:
            checker.note("scan chains", f"not stitched yet: each of {looped} scan inputs reads its own flop")
        return
    passed = expected_chains is not None and len(heads) == expected_chains and looped == 0
    checker.result("scan chains", passed, f"{len(heads)} chains from scan_in ports, {looped} flops unstitched"
                   + (f", expected {expected_chains}" if expected_chains else ", no count given"))


def run(args, placed_path):
    checker = Checker()
    config = read_config(args.config)
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(placed_path)
    print(f"{args.level}: {placed_path}")
    check_utilization(checker, args.level, floorplan, masters)
    check_layers(checker, args.level, placed, config)
    macros, cells = check_keep_outs(checker, placed, masters)
    if args.level == "tsc_lane":
        check_pins_lane(checker, placed)
    else:
        lanes = lane_boxes(placed, masters)
        if sorted(lanes) != [f"u_lane{index}" for index in range(4)]:
            raise Unreadable(f"expected u_lane0 to u_lane3, found {', '.join(sorted(lanes))}")
        check_pins_top(checker, placed, lanes)
        check_top_floorplan(checker, placed, masters, lanes, cells)
        check_srams(checker, placed, masters, lanes)
    check_scan(checker, placed, masters, args.chains)
    return checker.failures


def move_pin(text, victim, edge):
    """Returns a copy of the DEF text with one pin moved onto the south or west edge."""
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)", text)
    pattern = re.compile(rf"(-\s+{re.escape(victim)}\s[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\S+)", re.S)
    if edge == "south":
        replace = lambda match: match.group(1) + match.group(2) + match.group(3) + die.group(2) + match.group(5) + "S"
    else:
        replace = lambda match: match.group(1) + die.group(1) + match.group(3) + match.group(4) + match.group(5) + "W"
    moved, count = pattern.subn(replace, text)
    if count != 1:
        raise Unreadable(f"self-test: pin {victim} not found once in the placed DEF")
    return moved


def self_test(args):
    """Moves one pin of the placed DEF off its edge at a time, a north pin to
    the south edge and, at the top, a lane's scan output to the west edge, and
    expects the pin check alone to fail on each copy."""
    text = open(args.placed).read()
    cases = [("coef_swap", "south")] if args.level == "tsc_lane" else \
        [("tdd_rx_en", "south"), ("scan_out[12]", "west")]
    caught = True
    for victim, edge in cases:
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as copy:
            copy.write(move_pin(text, victim, edge))
        print(f"self-test: {victim} moved to the {edge} edge in {copy.name}")
        failures = run(args, copy.name)
        caught = caught and failures == ["pin sides"]
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGET_UTILIZATION))
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master")
    parser.add_argument("--chains", type=int, help="scan chains expected once stitched")
    parser.add_argument("--self-test", action="store_true", help="also check a copy with one pin moved")
    args = parser.parse_args()
    try:
        failures = run(args, args.placed)
        if args.self_test:
            caught = self_test(args)
            print(f"{'PASS' if caught else 'FAIL'} self-test: every moved pin is "
                  f"{'caught by the pin check alone' if caught else 'not caught as expected'}")
            if not caught:
                failures.append("self-test")
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {error}")
        return 1
    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Port timing of a level's Liberty view against sign-off's flat timing.

The view is instantiated alone in a wrapper and timed with the constraints
as sign-off read them, each mode and corner in a session of its own. The
worst setup and hold slack of every port group, inputs and outputs apart,
must lie within the tolerance of the routed level's figure for the same
group.

For outputs that figure is sign-off's: each output port is an endpoint, and
sign-off lists the worst path of every endpoint. For inputs it is not, since
an input whose paths are nowhere the worst at their registers is missing
from sign-off's lists, while the view's arc on that input carries its worst
path. The inputs' figure therefore comes from a session that times the worst
path of every port with sign-off's constraints and parasitics (--reference).
That session is tied to sign-off on the inputs: every input path that both
list must agree within the tolerance, and no input group may read better
than sign-off's own worst by more than it. Its outputs are not used: it
gives a budget counted from a reference register no common path credit
against the launching register, which sign-off gives.
"""

import argparse
import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
GET = re.compile(r"\[get_(ports|pins|clocks) \{([^}]*)\}\]")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")

GROUPS = {
    "sagunto_tsc": [(f"adc{channel} words", rf"adc{channel}_(data|valid)") for channel in range(8)] + [
        ("tdd_rx_en", r"tdd_rx_en"),
        ("corrected output", r"dout_(data|valid)"),
        ("axi", r"s_axi_(?!aresetn)\w+"),
        ("pass-through", r"dac_(in|out)"),
        ("scan", r"scan_(in|out)"),
        ("raw resets", r"core_rst_n|adc_rst_n|s_axi_aresetn|tx_rst_n"),
    ],
    "tsc_lane": [(f"adc{channel} words", rf"adc{channel}_(data|valid)") for channel in range(2)] + [
        ("adc_rst_n", r"adc_rst_n"),
        ("core_rst_n", r"core_rst_n"),
        ("read control", r"lane_index|rx_enable|read_load|read_pointer|status_clear"),
        ("fifo status", r"wr_pointer|writer_running|fifo_overflow|fifo_underflow|valid_early"),
        ("coefficients", r"coef_(write|select|data)"),
        ("coef_swap", r"coef_swap"),
        ("peer stages", r"s1_peer|s2_peers"),
        ("stage outputs", r"s[123]_data|s3_valid"),
        ("raw_data", r"raw_data"),
        ("scan", r"scan_(in|out)"),
    ],
}


def fail(message):
    print(f"compare views: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(port, groups):
    base = port.split("[")[0]
    for name, pattern in groups:
        if re.fullmatch(pattern, base):
            return name
    return "other"


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    body = text[start.start():text.find("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        ports[name] = (direction, int(high) if high else None, int(low) if low else None)
    if not ports:
        fail(f"no ports in module {top} of {netlist}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, high, low) in ports.items():
        if high is None:
            bits[name] = direction
        else:
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(path, top, ports):
    lines = [f"module {top}_view_check ({', '.join(ports)});"]
    for name, (direction, high, low) in ports.items():
        width = "" if high is None else f"[{high}:{low}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  {top} u_view ({connections});", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def read_arrivals(path):
    pins, clocks = {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in ("pin", "clock"):
            fail(f"{path}: unread line: {line.strip()}")
        table = pins if words[0] == "pin" else clocks
        table[words[1]] = (float(words[2]), float(words[3]))
    return pins, clocks


INNER_EXCEPTIONS = []


def boundary_sdc(source, arrivals, output, scale):
    """The constraints as read, with every clock reference moved into the
    port delays, so that the view's ideal clock pins can be timed."""
    pins, port_clocks = read_arrivals(arrivals)
    periods, generated, kept, delays = {}, {}, [], []
    unlatched, clock_of = set(), {}
    text = re.sub(r"\\\n\s*", " ", open(source).read())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            periods[name] = float(re.search(r"-period ([\d.]+)", line).group(1))
            if "[get_pins" in line:
                fail(f"{source}: clock {name} on an inner pin")
            kept.append(line)
        elif command == "create_generated_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            divide = re.search(r"-divide_by (\d+)", line)
            if not divide or "-multiply_by" in line or "-edges" in line or "-invert" in line:
                fail(f"{source}: generated clock {name} is not a plain divider")
            master = re.search(r"-master_clock \[get_clocks \{([^}]+)\}\]", line)
            source_port = re.search(r"-source \[get_ports \{([^}]+)\}\]", line)
            generated[name] = (master.group(1) if master else None,
                               source_port.group(1) if source_port else None, int(divide.group(1)))
        elif command in ("set_input_delay", "set_output_delay"):
            delays.append(line)
        elif command == "set_propagated_clock":
            kept.append(line)
        elif command == "set_timing_derate":
            # The view's arcs carry no derate, so the design's derates go
            # onto them. Those of the SRAMs' cells sit inside the view.
            if "[get_lib_cells" not in line:
                kept.append(line)
        elif command in ("set_multicycle_path", "set_false_path") and "[get_cells" in line:
            # An exception from a register inside the level has no object in
            # the view, whose arcs hold that register's paths to the ports.
            INNER_EXCEPTIONS.append(line)
        elif command in ("set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
                         "set_max_delay", "set_false_path"):
            if "[get_pins" in line:
                fail(f"{source}: constraint on an inner pin: {line}")
            if command == "set_max_delay" and "-ignore_clock_latency" in line:
                unlatched.update(name for kind, name in GET.findall(line) if kind == "ports")
            kept.append(line)
        else:
            fail(f"{source}: unread line: {line}")

    # clock periods behind the dividers
    port_clock = {}
    for line in kept:
        if line.startswith("create_clock"):
            for kind, name in GET.findall(line):
                if kind == "ports":
                    port_clock[name] = re.search(r"-name (\S+)", line).group(1)

    def period(name, depth=0):
        if name in periods:
            return periods[name]
        if name not in generated or depth > 8:
            fail(f"{source}: no period for clock {name}")
        master, source_port, divide = generated[name]
        if master is None:
            if source_port not in port_clock:
                fail(f"{source}: generated clock {name} has no master")
            master = port_clock[source_port]
        return period(master, depth + 1) * divide

    # A clock generated on an output port becomes an ideal clock there; its
    # latency is moved into the delays like a reference pin's.
    lines = []
    masters = {}
    for name in generated:
        if name not in port_clocks:
            continue
        value = period(name)
        lines.append(f"create_clock -name {name} -period {value:.6f} -waveform {{0 {value / 2:.6f}}} "
                     f"[get_ports {{{generated_port(source, name)}}}]")
        root = name
        while root in generated:
            master, source_port, _ = generated[root]
            root = master if master else port_clock[source_port]
        masters[name] = (root, int(round(value / periods[root])))
    # the registers of inner clocks sit inside the view
    inner = [name for name in generated if name not in port_clocks]
    for line in kept:
        clocks = [name for kind, names in GET.findall(line) if kind == "clocks" for name in names.split()]
        if line.startswith("set_clock_uncertainty") and not line.endswith("]"):
            clocks.append(line.split()[-1])
        if any(name in inner for name in clocks):
            continue
        if line.startswith("set_propagated_clock") and any(name in generated for name in clocks):
            continue
        lines.append(line)

    for line in delays:
        match = DELAY.match(line)
        if not match:
            fail(f"{source}: unread delay: {line}")
        direction, value, rest = match.group(1), float(match.group(2)), match.group(3)
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", rest)
        side = "max" if "-max" in rest else "min" if "-min" in rest else None
        if not clock or not side or "-clock_fall" in rest:
            fail(f"{source}: unread delay: {line}")
        clock = clock.group(1)
        clock_of[GET.findall(rest)[-1][1]] = clock
        # The sign-off timer takes the reference's late arrival for a setup
        # budget and its early one for a hold budget, whether the port
        # launches or captures there.
        late = side == "max"
        sign = 1 if direction == "input" else -1
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", rest)
        if reference:
            if reference.group(1) not in pins:
                fail(f"{arrivals}: no arrival at {reference.group(1)}")
            value += sign * pins[reference.group(1)][1 if late else 0] * scale
            rest = rest.replace(reference.group(0), "").replace("  ", " ")
        elif clock in port_clocks:
            value += sign * port_clocks[clock][1 if late else 0] * scale
        elif clock in generated:
            fail(f"{source}: delay against inner clock {clock}")
        lines.append(f"set_{direction}_delay {value:.6f} {rest}")

    # The view relates every register to the clock port, so paths that the
    # design captures or launches on a divided clock are given its cycle.
    for name, (root, cycles) in masters.items():
        if cycles > 1:
            lines.append(f"set_multicycle_path -setup {cycles} -from [get_clocks {{{name}}}]")
            lines.append(f"set_multicycle_path -hold -end {cycles - 1} -from [get_clocks {{{name}}}]")
            lines.append(f"set_multicycle_path -setup -start {cycles} -to [get_clocks {{{name}}}]")
            lines.append(f"set_multicycle_path -hold -start {cycles - 1} -to [get_clocks {{{name}}}]")
    open(output, "w").write("\n".join(lines) + "\n")
    spreads = {name: late - early for name, (early, late) in port_clocks.items()}
    return unlatched, {port: spreads[clock] for port, clock in clock_of.items() if clock in spreads}


def generated_port(source, name):
    for line in re.sub(r"\\\n\s*", " ", open(source).read()).splitlines():
        if line.startswith("create_generated_clock") and f"-name {name} " in line:
            return GET.findall(line)[-1][1]
    fail(f"{source}: no port for clock {name}")


def references(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    found = {}
    for line in text.splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
        side = "max" if "-max" in line else "min"
        port = GET.findall(line)[-1][1]
        found[(match.group(1), side, port)] = reference.group(1) if reference else None
    return found


def compare_references(args, mode, corner, signoff_corner):
    """A note of the budgets whose reference register differs between the
    delivered constraints and sign-off's reading of them."""
    delivered = os.path.join(args.views, f"{args.design}_{mode}_{corner}.sdc")
    if not os.path.isfile(delivered):
        fail(f"missing {delivered}")
    ours = references(delivered)
    theirs = references(os.path.join(args.signoff, mode, signoff_corner, "effective.sdc"))
    if set(ours) != set(theirs):
        fail(f"{delivered}: other ports than sign-off's constraints")
    differ = {(ours[key], theirs[key]) for key in ours if ours[key] != theirs[key]}
    count = sum(ours[key] != theirs[key] for key in ours)
    if not count:
        return ""
    our_pins, _ = read_arrivals(os.path.join(args.views, "check", f"{mode}_{corner}.arrivals"))
    their_pins, _ = read_arrivals(os.path.join(args.arrivals, f"{mode}_{corner}.arrivals"))
    pairs = []
    for mine, other in sorted(differ):
        if mine not in our_pins or other not in their_pins:
            fail(f"no arrival at {mine} or {other}")
        apart = max(abs(a - b) for a, b in zip(our_pins[mine], their_pins[other]))
        pairs.append(f"{mine} for {other} ({apart:.1f} ps apart)")
    return (f"note: {mode} {corner}: {count} budgets of the delivered constraints name another reference: "
            + "; ".join(pairs))


SESSION = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {wrapper}
link_design {top}_view_check
set_cmd_units -time ns -capacitance fF
read_sdc {sdc}
set file [open {output} w]
foreach side {{max min}} {{
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {{
    puts $file [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \\
      [format %.6f [expr {{[$end slack] * 1e9}}]] [get_full_name [$end pin]] \\
      [get_full_name [get_property $end startpoint]]] "\\t"]
  }}
}}
puts $file end
close $file
"""


def time_view(args, work, mode, corner, signoff_corner, libs, bits, groups):
    view = os.path.join(args.views, f"{args.design}_{corner}.lib" if mode == "func"
                        else f"{args.design}_{mode}_{corner}.lib")
    source = os.path.join(args.signoff, mode, signoff_corner, "effective.sdc")
    arrivals = os.path.join(args.arrivals, f"{mode}_{corner}.arrivals")
    for path in (view, source, arrivals):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    sdc = os.path.join(work, f"{mode}_{corner}.sdc")
    unlatched, forwarded = boundary_sdc(source, arrivals, sdc, 1e-3)
    output = os.path.join(work, f"{mode}_{corner}.slacks")
    if os.path.exists(output):
        os.remove(output)
    script = os.path.join(work, f"{mode}_{corner}.tcl")
    open(script, "w").write(SESSION.format(libs=" ".join(libs + [view]), wrapper=os.path.join(work, "wrapper.v"),
                                           top=args.design, sdc=sdc, output=output))
    log = os.path.join(work, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.sta, "-no_splash", "-exit", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not os.path.isfile(output):
        fail(f"timer session {mode} {corner} failed, see {log}")
    return worst_by_group(output, bits, groups), unlatched, forwarded


def worst_by_group(path, bits, groups, paths=None):
    """{(side, direction, group): slack} over the paths that start at an
    input port or end at an output port. Each such path's slack goes into
    paths, if given, under (side, end, start)."""
    worst = {}
    ended = False
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "end":
            ended = True
            continue
        if words[0] != "slack":
            continue
        if len(words) != 7:
            fail(f"{path}: unread line: {line.strip()}")
        side, role, slack, end, start = words[1], words[2], float(words[4]) * 1000, words[5], words[6]
        if role not in ("setup", "hold", "output setup", "output hold"):
            continue
        if end in bits and bits[end] == "output":
            key = (side, "output", group_of(end, groups))
        elif start in bits and bits[start] == "input":
            key = (side, "input", group_of(start, groups))
        else:
            continue
        worst[key] = min(slack, worst.get(key, slack))
        if paths is not None:
            paths[(side, end, start)] = slack
    if not ended:
        fail(f"{path}: no end line, the session stopped early")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="the level's views folder")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--reference", required=True,
                        help="folder of MODE_CORNER.slacks, every port's worst path on the routed level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", action="append", nargs="+", required=True,
                        metavar=("VIEW:SIGNOFF", "LIB"), help="a corner's names and its cell libraries")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--arrivals", required=True, help="folder of the clock arrivals at sign-off's references")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.design not in GROUPS:
        fail(f"no port groups for {args.design}")
    groups = GROUPS[args.design]
    os.makedirs(args.work, exist_ok=True)
    ports = read_ports(os.path.join(args.views, f"{args.design}.v"), args.design)
    bits = port_bits(ports)
    write_wrapper(os.path.join(args.work, "wrapper.v"), args.design, ports)

    rows = []
    notes = []
    misses = 0
    for mode in args.modes:
        for corner in args.corner:
            view_corner, signoff_corner = corner[0].split(":")
            tsv = os.path.join(args.signoff, mode, signoff_corner, "sta.tsv")
            if not os.path.isfile(tsv):
                fail(f"missing {tsv}")
            listed = {}
            signoff = worst_by_group(tsv, bits, groups, listed)
            if not signoff:
                fail(f"{tsv}: no port paths")
            path = os.path.join(args.reference, f"{mode}_{view_corner}.slacks")
            if not os.path.isfile(path):
                fail(f"missing {path}")
            timed = {}
            routed = worst_by_group(path, bits, groups, timed)
            # the routed level's session against sign-off's own lists
            shared = [key for key in listed if key in timed and bits.get(key[2]) == "input"]
            if not shared:
                fail(f"{path}: no input path in common with {tsv}")
            apart = max(abs(timed[key] - listed[key]) for key in shared)
            verdict = "ok" if apart <= args.tolerance else "OFF"
            misses += verdict != "ok"
            notes.append(f"{mode} {view_corner}: {len(shared)} input paths listed by sign-off and by the routed "
                         f"level's session, at most {apart:.1f} ps apart: {verdict}")
            for key in sorted(signoff):
                if key[1] != "input":
                    continue
                if key not in routed or routed[key] > signoff[key] + args.tolerance:
                    rows.append((mode, view_corner, key[0], key[1], key[2], signoff[key], routed.get(key), None,
                                 None, None, "ROUTED ABOVE SIGN-OFF"))
                    misses += 1
            # inputs against the session, outputs against sign-off
            routed = {key: value for key, value in routed.items() if key[1] == "input"}
            routed.update({key: value for key, value in signoff.items() if key[1] == "output"})
            view, unlatched, forwarded = time_view(args, args.work, mode, view_corner, signoff_corner, corner[1:], bits,
                                                   groups)
            notes.append(compare_references(args, mode, view_corner, signoff_corner))
            for key in sorted(routed):
                side, direction, group = key
                if key not in view:
                    rows.append((mode, view_corner, side, direction, group, signoff.get(key), routed[key], None, None,
                                 None, "MISSING"))
                    misses += 1
                    continue
                ports = [bit for bit, way in bits.items() if way == direction and group_of(bit, groups) == group]
                difference = view[key] - routed[key]
                # A bound that ignores clock latency has no arc in the view,
                # whose arcs all count from the clock pin.
                if side == "max" and direction == "input" and ports and all(bit in unlatched for bit in ports):
                    rows.append((mode, view_corner, side, direction, group, signoff.get(key), routed[key], view[key],
                                 difference, None, "not comparable"))
                    continue
                # The view has no arc to a forwarded clock's port, so its
                # latency comes in as one figure for each side, without the
                # common path credit that sign-off gives against the
                # registers behind it. The spread of that latency widens the
                # tolerance.
                tolerance = args.tolerance + max([forwarded.get(bit, 0.0) for bit in ports] + [0.0])
                verdict = "ok" if abs(difference) <= tolerance else "OFF"
                misses += verdict != "ok"
                rows.append((mode, view_corner, side, direction, group, signoff.get(key), routed[key], view[key],
                             difference, tolerance, verdict))
            for key in sorted(set(view) - set(routed)):
                side, direction, group = key
                rows.append((mode, view_corner, side, direction, group, None, None, view[key], None, None,
                             "view only"))

    lines = [f"{'mode':6} {'corner':8} {'side':4} {'ports':7} {'group':18} {'sign-off':>10} {'reference':>10} "
             f"{'view':>10} {'view - ref.':>14} {'tolerance':>10}  verdict"]
    for mode, corner, side, direction, group, signoff, routed, view, difference, tolerance, verdict in rows:
        text = lambda value: "" if value is None else f"{value:.1f}"
        lines.append(f"{mode:6} {corner:8} {side:4} {direction:7} {group:18} {text(signoff):>10} {text(routed):>10} "
                     f"{text(view):>10} {text(difference):>14} {text(tolerance):>10}  {verdict}")
    lines += [note for note in notes if note]
    if INNER_EXCEPTIONS:
        lines.append(f"note: {len(set(INNER_EXCEPTIONS))} exceptions from registers inside the level are left out "
                     f"of the views' sessions: " + "; ".join(sorted(set(INNER_EXCEPTIONS))))
    lines.append(f"views against sign-off, tolerance {args.tolerance:g} ps: "
                 + ("every group within" if misses == 0 else f"{misses} groups beyond or missing"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

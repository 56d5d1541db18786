#!/usr/bin/env python3
"""Compares two folders of scripts/probe_eco_routed.tcl: an ECO round's input (REF) and its output (ECO).

Prints the signal nets whose routed length changed, the clock nets among them, and for each of the ECO
database's worst setup and hold paths the same endpoint's path in REF, split into launch clock, data path
and capture clock, with the path's nets that grew most. Not part of CI.

  python3 scripts/probe_eco_routed.py REF ECO            # lengths, and the endpoint list REF needs
  python3 scripts/probe_eco_routed.py REF ECO --paths    # once REF holds setup_named.rpt and hold_named.rpt
"""
import re
import sys

EDGE = re.compile(r"^\s*(?P<nums>(?:-?\d+\.\d+\s+|\d+\s+)*)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)")
NET = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)*(?P<net>\S+)\s+\(net\)\s*$")


def nets(folder):
    table = {}
    with open(f"{folder}/nets.tsv") as f:
        for line in f:
            name, kind, length, pins = line.rstrip("\n").split("\t")
            table[name] = (kind, float(length), int(pins))
    return table


def paths(file):
    """Each path as a dict: start, end, slack, launch (clock arrival at the start's clock pin), arrival,
    capture (clock arrival at the end's clock pin, or None), nets (data path's nets, in order)."""
    text = open(file).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if slack is None:
            raise SystemExit(f"FAIL no slack in a path to {end} in {file}")
        halves = block.split("data arrival time", 1)
        if len(halves) != 2:
            raise SystemExit(f"FAIL no data arrival in a path to {end} in {file}")
        launch = None
        arrival = None
        data_nets = []
        in_data = False
        start_inst = start.rsplit("/", 1)[0]
        for line in halves[0].splitlines():
            edge = EDGE.match(line)
            if edge:
                numbers = edge.group("nums").split()
                time = float(numbers[-1]) if numbers else None
                pin = edge.group("pin")
                if pin.startswith(start_inst + "/") and launch is None and not in_data:
                    launch = time
                    in_data = True
                arrival = time
                continue
            net = NET.match(line)
            if net and in_data:
                data_nets.append(net.group("net"))
        capture = None
        end_inst = end.rsplit("/", 1)[0]
        for line in halves[1].splitlines():
            edge = EDGE.match(line)
            if edge and edge.group("pin").startswith(end_inst + "/"):
                numbers = edge.group("nums").split()
                capture = float(numbers[-1]) if numbers else None
                break
        found.append(dict(start=start, end=end, slack=float(slack.group(1)), launch=launch,
                          arrival=arrival, capture=capture, nets=data_nets))
    return found


def fmt(value):
    return "    -  " if value is None else f"{value:7.3f}"


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    ref_dir, eco_dir = argv[1], argv[2]
    ref, eco = nets(ref_dir), nets(eco_dir)
    common = set(ref) & set(eco)
    changed = [n for n in common if abs(ref[n][1] - eco[n][1]) > 1e-6]
    print(f"signal nets: REF {len(ref)}, ECO {len(eco)}, {len(set(eco) - set(ref))} new, "
          f"{len(set(ref) - set(eco))} gone, {len(changed)} common nets with a changed length")
    print(f"routed length: REF {sum(v[1] for v in ref.values()) / 1e6:.4f} m, "
          f"ECO {sum(v[1] for v in eco.values()) / 1e6:.4f} m")
    grown = sum(eco[n][1] - ref[n][1] for n in changed)
    print(f"changed common nets: {sum(ref[n][1] for n in changed) / 1e3:.1f} mm before, "
          f"{sum(eco[n][1] for n in changed) / 1e3:.1f} mm after ({grown / 1e3:+.1f} mm)")
    clocks = [n for n in changed if eco[n][0] == "CLOCK"]
    print(f"clock nets changed: {len(clocks)}, {sum(eco[n][1] - ref[n][1] for n in clocks) / 1e3:+.2f} mm")
    for n in sorted(clocks, key=lambda n: ref[n][1] - eco[n][1])[:15]:
        print(f"  clock {n}: {ref[n][1]:.1f} -> {eco[n][1]:.1f} um, {eco[n][2]} pins")
    print("largest growths:")
    for n in sorted(changed, key=lambda n: ref[n][1] - eco[n][1])[:25]:
        print(f"  {n} ({eco[n][0]}): {ref[n][1]:.1f} -> {eco[n][1]:.1f} um, {eco[n][2]} pins")

    # The reports hold each path group's worst; the 30 worst of each check are compared.
    worst = [("setup", p) for p in sorted(paths(f"{eco_dir}/setup.rpt"), key=lambda p: p["slack"])[:30]] + \
            [("hold", p) for p in sorted(paths(f"{eco_dir}/hold.rpt"), key=lambda p: p["slack"])[:30]]
    if "--paths" not in argv:
        with open(f"{eco_dir}/endpoints.txt", "w") as f:
            for check, p in worst:
                f.write(f"{check} {p['end']}\n")
        print(f"{len(worst)} endpoints written to {eco_dir}/endpoints.txt for REF's named paths")
        return
    named = {("setup", p["end"]): p for p in paths(f"{ref_dir}/setup_named.rpt")}
    named.update({("hold", p["end"]): p for p in paths(f"{ref_dir}/hold_named.rpt")})
    print("check  slack ECO  REF  | launch ECO  REF | data ECO  REF | capture ECO  REF | endpoint")
    for check, p in worst:
        r = named.get((check, p["end"]))
        if r is None:
            print(f"{check}: {p['end']} has no path in REF")
            continue
        data = p["arrival"] - p["launch"] if p["launch"] is not None else None
        rdata = r["arrival"] - r["launch"] if r["launch"] is not None else None
        print(f"{check:5} {p['slack']:7.3f} {r['slack']:7.3f} | {fmt(p['launch'])} {fmt(r['launch'])} | "
              f"{fmt(data)} {fmt(rdata)} | {fmt(p['capture'])} {fmt(r['capture'])} | {p['end']}")
        deltas = []
        for n in p["nets"]:
            if n in eco:
                before = ref[n][1] if n in ref else None
                deltas.append((eco[n][1] - (before or 0.0), n, before, eco[n][1]))
        for delta, n, before, after in sorted(deltas, reverse=True)[:3]:
            if delta > 20:
                print(f"        net {n}: {'new' if before is None else f'{before:.1f}'} -> {after:.1f} um")


if __name__ == "__main__":
    main(sys.argv)

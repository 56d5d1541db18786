#!/usr/bin/env python3
# Usage: check_lef_pins.py LEF [--macro mstx] [--rtl rtl/mstx.v] [--selftest]
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPORT_LIMIT = 20
SUPPLY_USES = ("POWER", "GROUND")


class CheckError(Exception):
    pass


# RTL PORTS
def rtl_ports(rtl, top):
    if not os.path.isfile(rtl):
        raise CheckError(f"missing {rtl}")
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")

    # Only the top file is read, because the port list is all we need and the clock gate
    # instance names a kit cell that yosys would not find during elaboration.
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "ports.json")
        run = subprocess.run(["yosys", "-q", "-p", f"read_verilog {rtl}; write_json {dump}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(dump):
            raise CheckError(f"yosys failed on {rtl}:\n{run.stdout}{run.stderr}")
        with open(dump) as handle:
            modules = json.load(handle)["modules"]
    if top not in modules:
        raise CheckError(f"no module {top} in {rtl}")

    ports = {}
    for name, port in modules[top]["ports"].items():
        direction = port["direction"].upper()
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = direction
        else:
            for index in range(offset, offset + width):
                ports[f"{name}[{index}]"] = direction
    return ports


# LEF PINS
def lef_tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            yield token


def lef_pins(lef, macro):
    if not os.path.isfile(lef):
        raise CheckError(f"missing {lef}")
    with open(lef) as handle:
        tokens = list(lef_tokens(handle.read()))

    open_bus, close_bus = "[", "]"
    for position, token in enumerate(tokens[:-1]):
        if token == "BUSBITCHARS":
            chars = tokens[position + 1].strip('"')
            if len(chars) == 2:
                open_bus, close_bus = chars[0], chars[1]
            break

    def normal(name):
        name = name.replace("\\", "")
        return name.replace(open_bus, "[").replace(close_bus, "]")

    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == macro)
    except StopIteration:
        raise CheckError(f"no macro {macro} in {lef}")

    pins = {}
    position = start + 2
    while position < len(tokens) - 1:
        token = tokens[position]
        if token == "END" and tokens[position + 1] == macro:
            break
        if token != "PIN":
            position += 1
            continue

        name = tokens[position + 1]
        direction = None
        use = "SIGNAL"
        position += 2
        # a PORT block ends with a bare END, the pin with END and its name
        while position < len(tokens) - 1 and not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "DIRECTION":
                direction = tokens[position + 1]
            elif tokens[position] == "USE":
                use = tokens[position + 1]
            position += 1
        if position >= len(tokens) - 1:
            raise CheckError(f"pin {name} of {macro} has no END in {lef}")
        pins[normal(name)] = (direction, use)
        position += 2
    else:
        raise CheckError(f"macro {macro} has no END in {lef}")
    return pins


# COMPARISON
def report(title, items):
    if not items:
        return
    print(f"  {title}: {len(items)}")
    for item in items[:REPORT_LIMIT]:
        print(f"    {item}")
    if len(items) > REPORT_LIMIT:
        print(f"    ... and {len(items) - REPORT_LIMIT} more")


def check(lef, macro, rtl, top):
    try:
        ports = rtl_ports(rtl, top)
        pins = lef_pins(lef, macro)
    except CheckError as error:
        print(f"check_lef_pins: {error}", file=sys.stderr)
        return 2

    supplies = sorted(f"{name} ({use})" for name, (direction, use) in pins.items() if use in SUPPLY_USES)
    signals = {name: direction for name, (direction, use) in pins.items() if use not in SUPPLY_USES}

    missing_in_lef = sorted(set(ports) - set(signals))
    missing_in_rtl = sorted(set(signals) - set(ports))
    wrong_direction = sorted(f"{name}: LEF {signals[name]}, RTL {ports[name]}"
                             for name in set(ports) & set(signals) if signals[name] != ports[name])

    print(f"check_lef_pins: {lef} macro {macro} against {rtl} module {top}")
    print(f"  RTL port bits: {len(ports)}")
    print(f"  LEF signal pins: {len(signals)}")
    print(f"  LEF supply pins: {', '.join(supplies) if supplies else 'none'}")
    report("in RTL, not in LEF", missing_in_lef)
    report("in LEF, not in RTL", missing_in_rtl)
    report("direction mismatch", wrong_direction)

    if not ports:
        print("check_lef_pins: FAIL, no RTL ports found")
        return 1
    if missing_in_lef or missing_in_rtl or wrong_direction:
        print("check_lef_pins: FAIL")
        return 1
    print("check_lef_pins: PASS")
    return 0


# SELF TEST
def selftest(lef, macro, rtl, top):
    # The renamed pin must show on both sides, the flipped one as a direction mismatch.
    if not os.path.isfile(lef):
        print(f"check_lef_pins: missing {lef}", file=sys.stderr)
        return 2
    with open(lef) as handle:
        text = handle.read()
    renamed = re.sub(r"\bkey_ready\b", "key_rdy", text)
    flipped = re.sub(r"(PIN irq\s+DIRECTION )OUTPUT", r"\1INPUT", text)
    if renamed == text or flipped == text:
        print("check_lef_pins selftest: key_ready or irq not found in the LEF", file=sys.stderr)
        return 1

    with tempfile.TemporaryDirectory() as folder:
        statuses = [check(lef, macro, rtl, top)]
        for name, content in (("renamed.lef", renamed), ("flipped.lef", flipped)):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(content)
            statuses.append(check(path, macro, rtl, top))
    if statuses == [0, 1, 1]:
        print("check_lef_pins selftest: original passed, renamed and flipped pins failed as expected")
        return 0
    print(f"check_lef_pins selftest: exit statuses {statuses}, expected [0, 1, 1]", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF macro with the ports of the RTL top.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="mstx")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mstx.v"))
    parser.add_argument("--top", default="mstx")
    parser.add_argument("--selftest", action="store_true",
                        help="check LEF, then copies with key_ready renamed and irq turned into an input")
    args = parser.parse_args()
    rtl = os.path.normpath(args.rtl)
    if args.selftest:
        return selftest(args.lef, args.macro, rtl, args.top)
    return check(args.lef, args.macro, rtl, args.top)


if __name__ == "__main__":
    sys.exit(main())

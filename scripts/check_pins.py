#!/usr/bin/env python3
# ===========================================================================
# check_pins.py: south-edge pin order of the block abstract
# ===========================================================================
import argparse
import re
import sys

EDGE_TOLERANCE = 0.005


def fail(text):
    print(f"check_pins: {text}")
    sys.exit(1)


def south_groups(pin_file):
    try:
        text = open(pin_file).read()
    except OSError as error:
        fail(f"cannot read {pin_file}: {error.strerror}")

    match = re.search(r"^\s*set\s+south_groups\s+\{", text, re.MULTILINE)
    if not match:
        fail(f"no south_groups list in {pin_file}")
    depth = 1
    end = match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        fail(f"unbalanced south_groups list in {pin_file}")

    groups = [group.split() for group in re.findall(r"\{([^{}]*)\}", text[match.end():end - 1])]
    groups = [group for group in groups if group]
    if not groups:
        fail(f"empty south_groups list in {pin_file}")
    return groups


def read_abstract(lef_file):
    try:
        lines = open(lef_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {lef_file}: {error.strerror}")

    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{lef_file} holds more than one macro")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1].replace("\\", "")
                pins[pin] = {"use": "SIGNAL", "boxes": []}
            elif keyword == "END" and pin is not None and len(words) > 1 \
                    and words[1].replace("\\", "") == pin:
                pin = None
            elif keyword == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif keyword in ("RECT", "POLYGON") and pin is not None:
                values = [float(word) for word in words[1:] if word != ";" and word != "MASK"]
                if keyword == "RECT" and "MASK" in words:
                    values = values[1:]
                xs = values[0::2]
                ys = values[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise ValueError
                pins[pin]["boxes"].append((min(xs), min(ys), max(xs), max(ys)))
        except (IndexError, ValueError):
            fail(f"{lef_file}:{number}: cannot read '{line.strip()}'")

    if macro is None or size is None:
        fail(f"no macro with a SIZE in {lef_file}")
    if not pins:
        fail(f"no pins in {lef_file}")
    die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return macro, die, pins


def edges(boxes, die):
    found = set()
    for x0, y0, x1, y1 in boxes:
        if y0 <= die[1] + EDGE_TOLERANCE:
            found.add("south")
        if y1 >= die[3] - EDGE_TOLERANCE:
            found.add("north")
        if x0 <= die[0] + EDGE_TOLERANCE:
            found.add("west")
        if x1 >= die[2] - EDGE_TOLERANCE:
            found.add("east")
    return found


def expected_order(groups, pins):
    order = []
    missing = []
    for group in groups:
        for port in group:
            if port in pins:
                order.append(port)
                continue
            bits = []
            for name in pins:
                match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
                if match:
                    bits.append((int(match.group(1)), name))
            if not bits:
                missing.append(port)
            order.extend(name for _, name in sorted(bits))
    return order, missing


def main():
    parser = argparse.ArgumentParser(description="South-edge pins of an abstract against the pin file")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("pins", nargs="?", default="floorplan/pins.tcl", help="pin placement script")
    parser.add_argument("--show", type=int, default=20, help="misses printed per kind")
    args = parser.parse_args()

    groups = south_groups(args.pins)
    macro, die, pins = read_abstract(args.lef)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    expected, missing_ports = expected_order(groups, signals)
    misses = []
    for port in missing_ports:
        misses.append(f"port {port} of the south list has no pin in the abstract")

    # South pins by x, and listed pins on another edge
    south = []
    for name, pin in signals.items():
        if not pin["boxes"]:
            if name in expected:
                misses.append(f"pin {name} has no shape")
            continue
        found = edges(pin["boxes"], die)
        if "south" in found:
            if len(found) > 1:
                misses.append(f"pin {name} touches the {'/'.join(sorted(found))} edges")
            boxes = [box for box in pin["boxes"] if box[1] <= die[1] + EDGE_TOLERANCE]
            centre = sum((box[0] + box[2]) / 2.0 for box in boxes) / len(boxes)
            south.append((centre, name))
        elif name in expected:
            side = "/".join(sorted(found)) if found else "no"
            misses.append(f"pin {name} is on the {side} edge, not south")

    south.sort()
    for (x_left, left), (x_right, right) in zip(south, south[1:]):
        if x_right - x_left < EDGE_TOLERANCE:
            misses.append(f"pins {left} and {right} share x = {x_left:.3f} um")

    placed = [name for _, name in south]
    extra = [name for name in placed if name not in expected]
    for name in extra:
        misses.append(f"pin {name} is on the south edge but not in the south list")

    # Bit for bit, west to east
    swapped = []
    listed = [name for name in placed if name in expected]
    present = [name for name in expected if name in listed]
    for position, (want, got) in enumerate(zip(present, listed)):
        if want != got:
            swapped.append(f"south pin {position} from the west is {got}, expected {want}")
    if len(present) != len(expected):
        misses.append(f"{len(expected) - len(present)} of {len(expected)} listed pins are not on the south edge")
    misses.extend(swapped[:args.show])
    if len(swapped) > args.show:
        misses.append(f"{len(swapped) - args.show} more pins out of order")

    for text in misses:
        print(f"MISS  {text}")

    ports = sum(len(group) for group in groups)
    if misses or not expected:
        print(f"check_pins: {macro} in {args.lef}: {len(misses)} misses against {args.pins}")
        sys.exit(1)
    print(f"check_pins: {macro} in {args.lef}: {len(expected)} south pins of {ports} ports "
          f"in the order of {args.pins}, x {south[0][0]:.2f} to {south[-1][0]:.2f} um")


if __name__ == "__main__":
    main()

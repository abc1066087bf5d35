#!/usr/bin/env python3
# =============================================================================
# compare_pins.py : pins of the base and the short outline
# =============================================================================

import sys

STRIP = 0.12
NORTH_PREFIX = "s_axil_"
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL: {message}")
    print("compare_pins: FAIL")
    sys.exit(1)


def read_list(path):
    die = None
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 7:
            box = tuple(float(value) for value in fields[3:])
            pins.setdefault(fields[1], []).append((fields[2],) + box)
        else:
            fail(f"{path} line {number} is not a die or pin line: {line!r}")
    if die is None or not pins:
        fail(f"{path} has no die line or no pins")
    return die, pins


def same(first, second):
    return abs(first - second) <= TOLERANCE


def side(box, die):
    layer, x_low, y_low, x_high, y_high = box
    if same(y_high, die[3]):
        return "north"
    if same(y_low, die[1]):
        return "south"
    if same(x_low, die[0]):
        return "west"
    if same(x_high, die[2]):
        return "east"
    return "inside"


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_pins.py BASE_LIST SHORT_LIST")
    base_die, base_pins = read_list(sys.argv[1])
    short_die, short_pins = read_list(sys.argv[2])
    errors = []

    # Outline
    base_height = base_die[3] - base_die[1]
    short_height = short_die[3] - short_die[1]
    strip_y = base_die[1] + (1.0 - STRIP) * base_height
    if not all(same(a, b) for a, b in zip(base_die[:3], short_die[:3])):
        errors.append(f"die origin or width differs: {base_die} against {short_die}")
    if abs(short_height - (1.0 - STRIP) * base_height) > 0.01:
        errors.append(f"short height {short_height:.3f} um is not {1.0 - STRIP:.2f} of {base_height:.3f} um")

    # Pin sets
    for name in sorted(set(base_pins) ^ set(short_pins)):
        errors.append(f"{name} is in one outline only")

    # Pins by edge
    north = []
    counts = {}
    for name in sorted(set(base_pins) & set(short_pins)):
        base_boxes = sorted(base_pins[name])
        short_boxes = sorted(short_pins[name])
        if len(base_boxes) != len(short_boxes):
            errors.append(f"{name} has {len(base_boxes)} boxes in the base and {len(short_boxes)} in the short outline")
            continue
        for base_box, short_box in zip(base_boxes, short_boxes):
            base_side = side(base_box, base_die)
            short_side = side(short_box, short_die)
            counts[base_side] = counts.get(base_side, 0) + 1
            if base_side != short_side:
                errors.append(f"{name} moves from the {base_side} edge to the {short_side} edge")
                continue
            if name.startswith(NORTH_PREFIX) != (base_side == "north"):
                errors.append(f"{name} stands on the {base_side} edge")
                continue
            if base_side == "north":
                layer, x_low, y_low, x_high, y_high = short_box
                if base_box[0] != layer or not same(base_box[1], x_low) or not same(base_box[3], x_high) \
                        or not same(y_high - y_low, base_box[4] - base_box[2]):
                    errors.append(f"{name} changes layer, x or size on the north edge: {base_box} against {short_box}")
                north.append((base_box[1], short_box[1], name))
                continue
            if base_box[0] != short_box[0] or not all(same(a, b) for a, b in zip(base_box[1:], short_box[1:])):
                errors.append(f"{name} moves: {base_box} against {short_box}")
            if base_box[4] > strip_y + TOLERANCE:
                errors.append(f"{name} on the {base_side} edge reaches into the north strip ({base_box[4]:.3f} > {strip_y:.3f} um)")

    # Order on the north edge
    base_order = [name for _, _, name in sorted(north)]
    short_order = [name for _, _, name in sorted(north, key=lambda item: item[1])]
    if base_order != short_order:
        errors.append("the north pins change their order")

    for error in errors:
        print(f"FAIL: {error}")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    print(f"pins compared: {summary}; base {base_height:.3f} um high, short {short_height:.3f} um")
    if errors:
        print(f"compare_pins: FAIL ({len(errors)} differences)")
        sys.exit(1)
    print("compare_pins: PASS")


if __name__ == "__main__":
    main()

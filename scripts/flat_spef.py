#!/usr/bin/env python3
# =============================================================================
# flat_spef.py : top SPEF with the lanes' port nets joined in
# =============================================================================

import re
import sys

CAPACITANCE = {"PF": 1e-12, "FF": 1e-15}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Header and name map
# -----------------------------------------------------------------------------

def read_header(lines, path):
    """Reads units and delimiters up to the name map or the first net."""
    header = {}
    for line in lines:
        words = line.split()
        if words and words[0] in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
            header[words[0]] = float(words[1]) * {**CAPACITANCE, **RESISTANCE}[words[2].upper()]
        elif words and words[0] in ("*DIVIDER", "*DELIMITER") and len(words) == 2:
            header[words[0]] = words[1]
    for key, expected in (("*DIVIDER", "/"), ("*DELIMITER", ":")):
        if header.get(key) != expected:
            fail(f"{path} has {key} {header.get(key)}, expected {expected}")
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in header:
            fail(f"{path} gives no {key}")
    return header


def resolve(token, names):
    """Replaces a leading *N with its name from the map."""
    match = re.match(r"\*(\d+)(.*)$", token)
    if not match:
        return token
    if match.group(1) not in names:
        raise KeyError(token)
    return names[match.group(1)] + match.group(2)


def sections(path):
    """Yields ('line', text) for lines outside nets and ('net', lines) for each D_NET."""
    with open(path) as file:
        net = None
        for line in file:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    yield "net", net
                    net = None
            elif line.startswith("*D_NET"):
                net = [line]
            else:
                yield "line", line
        if net is not None:
            fail(f"{path} ends inside a D_NET")


def split_net(lines):
    """Splits a D_NET into its header and its CONN, CAP and RES blocks."""
    blocks = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in lines[1:-1]:
        word = line.split()[0] if line.split() else ""
        if word in blocks:
            current = word
        elif word and current is not None:
            blocks[current].append(line.split())
    return lines[0].split(), blocks


# -----------------------------------------------------------------------------
# Lane port nets
# -----------------------------------------------------------------------------

def read_lane(path):
    names = {}
    head = []
    ports = {}
    in_map = False
    for kind, item in sections(path):
        if kind == "line":
            if len(head) < 40:
                head.append(item)
            words = item.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif words[:1] == ["*PORTS"]:
                in_map = False
            elif in_map and len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
            continue

        header, blocks = split_net(item)
        port_lines = [words for words in blocks["*CONN"] if words[0] == "*P"]
        if not port_lines:
            continue
        if len(port_lines) > 1:
            fail(f"lane net {header[1]} joins {len(port_lines)} ports, which this script does not join")
        try:
            port = resolve(port_lines[0][1], names)
            connections = [[words[0], resolve(words[1], names)] + words[2:]
                           for words in blocks["*CONN"] if words[0] != "*P"]
            capacitors = [[resolve(word, names) for word in words[1:-1]] + [float(words[-1])]
                          for words in blocks["*CAP"]]
            resistors = [[resolve(words[1], names), resolve(words[2], names), float(words[3])]
                         for words in blocks["*RES"]]
        except (KeyError, IndexError, ValueError) as error:
            fail(f"lane net {header[1]} could not be read: {error}")
        ports[port.replace("\\", "")] = (float(header[2]), connections, capacitors, resistors)
    return read_header(head, path), ports


# -----------------------------------------------------------------------------
# Joined top
# -----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 5:
        fail("usage: flat_spef.py TOP_SPEF LANE_SPEF OUTPUT LANE_INSTANCE...")
    top_path, lane_path, output_path = sys.argv[1:4]
    lanes = sys.argv[4:]

    lane_units, lane_ports = read_lane(lane_path)

    names = {}
    head = []
    in_map = False
    joined = {lane: 0 for lane in lanes}
    scale = None
    with open(output_path, "w") as output:
        for kind, item in sections(top_path):
            if kind == "line":
                output.write(item)
                if len(head) < 40:
                    head.append(item)
                words = item.split()
                if words[:1] == ["*NAME_MAP"]:
                    in_map = True
                elif words[:1] == ["*PORTS"]:
                    in_map = False
                elif in_map and len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1]
                continue

            if scale is None:
                top_units = read_header(head, top_path)
                scale = (lane_units["*C_UNIT"] / top_units["*C_UNIT"],
                         lane_units["*R_UNIT"] / top_units["*R_UNIT"])
            header, blocks = split_net(item)

            # Lane pins on this net, with the top's own spelling of each
            crossings = []
            for words in blocks["*CONN"]:
                if words[0] != "*I":
                    continue
                try:
                    instance, _, pin = resolve(words[1], names).rpartition(":")
                except KeyError as error:
                    fail(f"top net {header[1]}: {error} is not in the name map")
                if instance in lanes:
                    crossings.append((instance, pin.replace("\\", ""), words[1]))
            if not crossings:
                output.writelines(item)
                continue

            total = float(header[2])
            cap_index = len(blocks["*CAP"])
            res_index = len(blocks["*RES"])
            for lane, pin, token in crossings:
                if pin not in lane_ports:
                    continue
                joined[lane] += 1
                lane_total, connections, capacitors, resistors = lane_ports[pin]
                total += lane_total * scale[0]

                # A port other than this net's own can only be the far end
                # of a coupling capacitor, and is named as the lane's pin.
                def node(name):
                    if name.replace("\\", "") == pin:
                        return token
                    if ":" not in name:
                        return f"{lane}:{name}"
                    return f"{lane}/{name}"

                for words in connections:
                    blocks["*CONN"].append([words[0], node(words[1])] + words[2:])
                for words in capacitors:
                    cap_index += 1
                    blocks["*CAP"].append([str(cap_index)] + [node(name) for name in words[:-1]]
                                          + [f"{words[-1] * scale[0]:.6g}"])
                for first, second, value in resistors:
                    res_index += 1
                    blocks["*RES"].append([str(res_index), node(first), node(second), f"{value * scale[1]:.6g}"])

            output.write(f"*D_NET {header[1]} {total:.6g}\n")
            for block in ("*CONN", "*CAP", "*RES"):
                output.write(f"{block}\n")
                for words in blocks[block]:
                    output.write(" ".join(words) + "\n")
            output.write("*END\n\n")

    for lane, count in joined.items():
        if count == 0:
            fail(f"no top net of {top_path} reaches {lane}")
        print(f"flat_spef: {lane}: {count} port nets joined")


if __name__ == "__main__":
    main()

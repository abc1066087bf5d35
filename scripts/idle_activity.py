#!/usr/bin/env python3
# =============================================================================
# idle_activity.py : RTL toggle counts mapped onto the flat netlist
# =============================================================================

import re
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# SAIF of the RTL run
# -----------------------------------------------------------------------------

def read_saif(path, scope):
    """Toggle count and high time of every net under the scope, by dotted name."""
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    nets = {}
    stack = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "(INSTANCE":
                stack.append(unescape(words[1]))
            elif words[0] == "(NET":
                stack.append(None)
            elif words[0] == ")":
                if stack:
                    stack.pop()
            else:
                match = entry.match(line)
                path_names = [name for name in stack if name is not None]
                if match and path_names[:len(scope)] == scope:
                    key = ".".join(path_names[len(scope):] + [unescape(match.group(1))])
                    nets[key] = (int(match.group(4)), int(match.group(3)))
    if not nets:
        fail(f"{path} holds no net under {'.'.join(scope)}")
    return nets


# -----------------------------------------------------------------------------
# Registers, memories and inputs of the netlists
# -----------------------------------------------------------------------------

def read_netlist(path, prefix):
    """Flop outputs and memory instances, with their RTL names."""
    flops = []
    memories = []
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(")
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if not match:
                continue
            cell, name = match.group(1), unescape(match.group(2))
            path_name = f"{prefix}/{name}" if prefix else name
            rtl = f"{prefix}.{name}" if prefix else name
            if re.match(r"(SDF[HL]|DFF[HL]QN)", cell):
                flops.append((f"{path_name}/QN", re.sub(r"_reg$", "", rtl), True))
            elif cell.startswith("DFF"):
                flops.append((f"{path_name}/Q", re.sub(r"_reg$", "", rtl), False))
            elif cell.startswith("fakeram"):
                memories.append((path_name, rtl))
    return flops, memories


def input_ports(path):
    ports = []
    with open(path) as file:
        text = file.read()
    body = re.search(r"^module\s+rxdec_top\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no module rxdec_top")
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if name == "clk":
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 7:
        fail("usage: idle_activity.py SAIF SCOPE WINDOW_NS TOP_NETLIST LANE_NETLIST OUTPUT")
    saif, scope, window_ns, top_netlist, lane_netlist, output = sys.argv[1:]
    window_ps = float(window_ns) * 1000.0
    if window_ps <= 0:
        fail(f"window of {window_ns} ns")
    nets = read_saif(saif, scope.split("."))

    flops, memories = read_netlist(top_netlist, "")
    for lane in LANES:
        lane_flops, lane_memories = read_netlist(lane_netlist, lane)
        flops += lane_flops
        memories += lane_memories
    if not flops:
        fail("the netlists hold no flops")

    def activity(key, invert=False):
        toggles, high = nets[key]
        duty = min(1.0, high / window_ps)
        return toggles / (window_ps * 1e-12), 1.0 - duty if invert else duty

    lines = []
    matched = 0
    for pin, key, invert in flops:
        if key in nets:
            matched += 1
            lines.append(("pin", pin) + activity(key, invert))

    memory_pins = 0
    for instance, key in memories:
        for net in nets:
            match = re.match(re.escape(key) + r"\.(rd_out\[\d+\])$", net)
            if match:
                memory_pins += 1
                lines.append(("pin", f"{instance}/{match.group(1)}") + activity(net))

    ports = input_ports(top_netlist)
    port_count = 0
    for port in ports:
        if port in nets:
            port_count += 1
            lines.append(("port", port) + activity(port))

    # Lane clocks as simulated, which the idle window expects stopped
    gates = [nets.get(f"u_lane_cg{lane}.gated_clk", (None, None))[0] for lane in range(4)]
    print(f"idle_activity: lane clock gate outputs toggled {gates} times in the window")

    with open(output, "w") as file:
        for kind, name, rate, duty in lines:
            file.write(f"{kind} {{{name}}} {rate:.6g} {duty:.6g}\n")
    print(f"idle_activity: {matched} of {len(flops)} flops, {memory_pins} memory outputs, "
          f"{port_count} of {len(ports)} inputs named in {saif}")
    # Flops that synthesis renamed or merged are left to propagation, which
    # is only acceptable for a few of them.
    if matched < 0.95 * len(flops):
        fail(f"only {matched} of {len(flops)} flops have an RTL name in the SAIF")
    if len(memories) > 0 and memory_pins == 0:
        fail("no memory output was found in the SAIF")
    if port_count < len(ports):
        fail(f"{len(ports) - port_count} inputs are not in the SAIF")


if __name__ == "__main__":
    main()

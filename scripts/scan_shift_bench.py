#!/usr/bin/env python3
# =============================================================================
# scan_shift_bench.py : scan chains of a netlist and their shift bench
# =============================================================================

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PATTERN_BITS = 128


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_module(path, module):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no module {module}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = name_of(net)

        # A bus pin of a block is written as a concatenation, most significant
        # bit first.
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, re.S):
            bits = [name_of(net) for net in re.findall(r"\\\S+\s|[^,\s]+", nets)]
            for index, net in enumerate(reversed(bits)):
                connections[f"{pin}[{index}]"] = net
        instances.append((cell, name_of(name), connections))

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        aliases.setdefault(name_of(right), []).append(name_of(left))
    return ports, instances, aliases


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def trace(instances, aliases, start, end, blocks=None):
    """Follows a chain from a start net to an end port through scan flops,
    buffers, inverters and the chains of blocks, and returns its flop count,
    inversions and the block chains passed."""
    blocks = blocks or {}
    loads = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, name, pin, connections))

    net = start
    flops = 0
    inverters = 0
    passed = []
    seen = set()
    while True:
        pending = [(net, 0)]
        found = []
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("port", None, inversions))
            for alias in aliases.get(current, []):
                pending.append((alias, inversions))
            for cell, name, pin, connections in loads.get(current, []):
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", (name, connections), inversions))
                elif re.match(r"(BUF|HB)", cell) and "Y" in connections:
                    pending.append((connections["Y"], inversions))
                elif cell.startswith("INV") and "Y" in connections:
                    pending.append((connections["Y"], inversions + 1))
                elif cell in blocks and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", (cell, name, pin, connections), inversions))
                elif not re.match(r"[A-Z]", cell) and pin.startswith("scan_in"):
                    found.append(("unknown", name, inversions))
        if len(found) != 1:
            kinds = ", ".join(kind for kind, _, _ in found) or "nothing"
            fail(f"chain from {start} splits or breaks at net {net} ({kinds}) after {flops} flops")
        kind, target, inversions = found[0]
        inverters += inversions
        if kind == "port":
            return flops, inverters, passed
        if kind == "unknown":
            fail(f"chain from {start} enters block {target}, which this bench does not trace")
        if kind == "block":
            cell, name, pin, connections = target
            index = int(re.search(r"\d+", pin).group())
            block_flops, block_inverters = blocks[cell](index)
            flops += block_flops
            inverters += block_inverters
            passed.append((name, index, block_flops))
            net = connections.get(f"scan_out[{index}]")
            if net is None:
                fail(f"scan_out[{index}] of {name} drives nothing")
            continue
        name, connections = target
        if name in seen:
            fail(f"chain from {start} loops at {name}")
        seen.add(name)
        flops += 1
        net = connections.get("QN")
        if net is None:
            fail(f"scan flop {name} drives nothing")


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

def pattern(chain, length):
    """Walking ones and zeros, then a 16-bit LFSR, different for each chain."""
    bits = [1, 0, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 1]
    state = 0xACE1 ^ (chain * 0x1357)
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits[:length]


def write_bench(path, module, ports, chains):
    lines = ["`timescale 1ns / 10ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        declaration = f"logic {width} {name}" if width else f"logic {name}"
        lines.append(f"  {declaration.replace('  ', ' ')};")
    lines += ["", f"  {module} dut (.*);", ""]

    # Every input rests at 0 apart from the test controls and the shifted bits.
    lines += ["  initial begin"]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in ("clk", "scan_in"):
            continue
        value = "1" if name in ("test_mode", "scan_en", "rst_n", "s_axil_aresetn") else "0"
        lines.append(f"    {name} = '{value};")
    lines += ["    clk = 1'b0;", "    scan_in = '0;", "  end", ""]
    lines += ["  always #5 clk = ~clk;", ""]

    longest = max(length for length, _ in chains)
    cycles = longest + PATTERN_BITS
    lines += [f"  logic [{cycles - 1}:0] stream [{len(chains)}];", "  int errors = 0;", ""]
    lines += ["  initial begin"]
    for chain, (length, inverted) in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(pattern(chain, cycles)))
        lines.append(f"    stream[{chain}] = {cycles}'b{bits};")
    lines += ["  end", ""]

    # scan_in changes half a period after each rising edge, and scan_out is
    # sampled on the falling edge, after the rising edge that moved it.
    lines += ["  initial begin", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    lines += [f"      for (int chain = 0; chain < {len(chains)}; chain++) begin",
              "        scan_in[chain] = stream[chain][cycle];", "      end",
              "      @(posedge clk);", "      @(negedge clk);"]
    for chain, (length, inverted) in enumerate(chains):
        lines += [f"      if (cycle >= {length - 1} && cycle < {length - 1 + PATTERN_BITS}) begin",
                  f"        if (scan_out[{chain}] !== (stream[{chain}][cycle - {length - 1}] ^ 1'b{inverted})) begin",
                  f"          if (errors < 10) $display(\"FAIL: chain {chain} bit %0d is %b, expected %b\", "
                  f"cycle - {length - 1}, scan_out[{chain}], stream[{chain}][cycle - {length - 1}] ^ 1'b{inverted});",
                  "          errors++;", "        end", "      end"]
    lines += ["    end",
              "    if (errors > 0) begin",
              f"      $display(\"SHIFT FAIL {module}: %0d wrong bits\", errors);",
              "      $fatal(1);", "    end",
              f"    $display(\"SHIFT PASS {module}: {len(chains)} chains, {PATTERN_BITS} bits each\");",
              "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def lane_chains(netlist):
    """Traces the lane's own chains on demand, once each."""
    ports, instances, aliases = read_module(netlist, "rxdec_lane")
    traced = {}

    def chain(index):
        if index not in traced:
            flops, inverters, _ = trace(instances, aliases, f"scan_in[{index}]", f"scan_out[{index}]")
            traced[index] = (flops, inverters)
        return traced[index]
    return chain


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: scan_shift_bench.py NETLIST MODULE BENCH [LANE_NETLIST]")
    netlist, module, bench = sys.argv[1:4]
    ports, instances, aliases = read_module(netlist, module)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{module} has no scan_in or scan_out bus")
    high = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) if ports["scan_in"][1] else 0
    blocks = {"rxdec_lane": lane_chains(sys.argv[4])} if len(sys.argv) == 5 else {}

    # At the top, chain k passes chain k%2 of lane k/2 and nothing else.
    chains = []
    for chain in range(high + 1):
        flops, inverters, passed = trace(instances, aliases, f"scan_in[{chain}]", f"scan_out[{chain}]", blocks)
        inverted = (flops + inverters) % 2
        through = "".join(f", {count} in {name} chain {index}" for name, index, count in passed)
        print(f"chain {chain}: {flops} flops{through}, {inverters} inverters, {'inverted' if inverted else 'true'}")
        if blocks and [(name, index) for name, index, _ in passed] != [(f"u_lane{chain // 2}", chain % 2)]:
            fail(f"chain {chain} passes {[(name, index) for name, index, _ in passed]}, "
                 f"expected chain {chain % 2} of u_lane{chain // 2}")
        chains.append((flops, inverted))
    write_bench(bench, module, ports, chains)


if __name__ == "__main__":
    main()

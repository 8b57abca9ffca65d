#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITIONS = {
    "tsdf_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
    "tsdf_depth": ["u_depth"],
}
TOP = "tsdf_top"
PORTS_PER_PARTITION = 4

CHAIN_LINE = re.compile(
    r"chain (\d+) clock (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] flops (\d+) first (\S+) last (\S+)$")
RESULT_LINE = re.compile(
    r"scan chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (clk|aclk) (\d+) flops, (\d+) bits checked: (PASS|FAIL.*)$")
DONE_LINE = re.compile(r"scan done: (\w+), (\d+) chains, (\d+) pass, (\d+) fail")
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL|R)(\s)", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"scan_sim: {message}", file=sys.stderr)
    sys.exit(1)


# CHAIN LISTS
def read_chain_list(path):
    if not path.is_file():
        fail(f"no chain list {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        index, clock, port_in, port_out, flops = match.groups()[:5]
        if port_in != port_out:
            fail(f"{path}:{number}: chain {index} enters at scan_in[{port_in}] and leaves at scan_out[{port_out}]")
        chains.append({"clock": clock, "port": int(port_in), "length": int(flops)})
    if not chains:
        fail(f"{path}: no chains")
    return chains


def level_chains(level, build):
    """Chains at the ports of a level, by port, with their expected length and clock."""
    own = read_chain_list(build / level / "scan_chains.txt")
    if level != TOP:
        chains = [dict(chain, label=f"{level}.{chain['port']}") for chain in own]
    else:
        chains = []
        port = 0
        for partition, instances in PARTITIONS.items():
            inner = {chain["port"]: chain for chain in read_chain_list(build / partition / "scan_chains.txt")}
            if sorted(inner) != list(range(PORTS_PER_PARTITION)):
                fail(f"{partition}: chains on ports {sorted(inner)}, not 0 to {PORTS_PER_PARTITION - 1}")
            for instance in instances:
                for inner_port in range(PORTS_PER_PARTITION):
                    chain = inner[inner_port]
                    chains.append({"clock": chain["clock"], "port": port, "length": chain["length"],
                                   "label": f"{instance}.{inner_port}"})
                    port += 1
        for chain in own:
            chains.append(dict(chain, label=f"{TOP}.{chain['port']}"))
    ports = sorted(chain["port"] for chain in chains)
    if ports != list(range(len(ports))):
        fail(f"{level}: chains on ports {ports}, not one on each of 0 to {len(ports) - 1}")
    for chain in chains:
        if chain["clock"] not in ("clk", "aclk"):
            fail(f"{level}: chain on scan_in[{chain['port']}] has clock {chain['clock']}")
    return sorted(chains, key=lambda chain: chain["port"])


def scan_width(netlist, level):
    text = netlist.read_text()
    if not re.search(rf"^module {level} \(", text, re.M):
        fail(f"{netlist}: no module {level}")
    match = re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.M)
    if not match:
        fail(f"{netlist}: no scan_in port")
    return int(match.group(1)) + 1


# NETLIST
def map_cells(source, target):
    text = source.read_text()
    mapped, count = CELL.subn(r"\1\2_ASAP7_75t_R\4", text)
    if count == 0:
        fail(f"{source}: no ASAP7 cells")
    target.write_text(mapped)
    print(f"{target}: {count} cells on the RVT models")


def break_chains(source, target, chains, listed, width):
    # The first chain named has the scan input of its middle flop tied low, and the others
    # skip the flop before their middle one.
    text = source.read_text()
    flop_by_input = {}
    drivers = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell.startswith("SDF"):
            flop_by_input.setdefault(pins["SI"].strip(), []).append(name)
            spans[name] = (match.start(3), match.end(3), pins)
        elif set(pins) == {"A", "Y"}:
            drivers.setdefault(pins["A"].strip(), []).append(pins["Y"].strip())

    def next_flop(net):
        # Follows buffers and inverters from a net to the one scan input it reaches.
        front = [net]
        seen = set()
        while front:
            found = [flop for item in front for flop in flop_by_input.get(item, [])]
            if found:
                if len(found) > 1:
                    fail(f"{source}: net {net} reaches {len(found)} scan inputs")
                return found[0]
            seen.update(front)
            front = [out for item in front for out in drivers.get(item, []) if out not in seen]
        return None

    edits = []
    for position, chain in enumerate(chains):
        if chain >= width or chain not in listed:
            fail(f"{source}: no chain on scan_in[{chain}]")
        order = []
        flop = next_flop(f"scan_in[{chain}]")
        while flop is not None and len(order) <= len(spans):
            order.append(flop)
            flop = next_flop(spans[flop][2]["QN"].strip())
        if len(order) != listed[chain]["length"]:
            fail(f"{source}: {len(order)} flops traced on chain {chain}, {listed[chain]['length']} listed")
        middle = len(order) // 2
        victim = order[middle]
        start, end, pins = spans[victim]
        if position == 0:
            new_input = "1'b0"
            action = "scan input tied low"
        else:
            new_input = spans[order[middle - 1]][2]["SI"].strip()
            action = f"scan input taken from the flop before, {order[middle - 1].strip()}, which is skipped"
        body = text[start:end]
        rewired, count = re.subn(r"\.SI\([^()]*\)", f".SI({new_input})", body)
        if count != 1:
            fail(f"{source}: {victim} has {count} SI pins")
        edits.append((start, end, rewired))
        print(f"chain {chain}: flop {middle + 1} of {len(order)} traced, {victim.strip()}, {action}")
    for start, end, rewired in sorted(edits, reverse=True):
        text = text[:start] + rewired + text[end:]
    target.write_text(text)


# SETUP
def setup(args):
    chains = level_chains(args.level, args.build)
    width = scan_width(args.netlists[0], args.level)
    if len(chains) != width:
        fail(f"{args.level}: {len(chains)} chains listed for {width} scan ports")
    args.out.mkdir(parents=True, exist_ok=True)

    def table(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        f"`define SCAN_DUT {args.level}",
        *(["`define SCAN_ACLK"] if args.level == TOP else []),
        f"localparam string LEVEL = \"{args.level}\";",
        f"localparam int PORTS = {width};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int PORT [CHAINS] = {table(str(chain['port']) for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {table(str(chain['length']) for chain in chains)};",
        f"localparam bit ON_ACLK [CHAINS] = {table(str(int(chain['clock'] == 'aclk')) for chain in chains)};",
        f"localparam string LABEL [CHAINS] = {table(chr(34) + chain['label'] + chr(34) for chain in chains)};",
    ]
    (args.out / "chains.svh").write_text("\n".join(lines) + "\n")

    files = [f"+incdir+{args.out.resolve()}"]
    files += [str(Path(path).resolve()) for path in args.models + args.netlists]
    files.append(str(args.testbench.resolve()))
    for path in files[1:]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    (args.out / "sim.f").write_text("\n".join(files) + "\n")
    print(f"{args.level}: {len(chains)} chains, longest {max(chain['length'] for chain in chains)} flops")


# CHECK
def check(args):
    chains = level_chains(args.level, args.build)
    expected = {chain["port"]: chain for chain in chains}
    results = {}
    done = None
    if not args.log.is_file():
        fail(f"no simulation log {args.log}")
    for line in args.log.read_text().splitlines():
        line = line.strip()
        if line.startswith("scan chain"):
            match = RESULT_LINE.search(line)
            if not match:
                fail(f"{args.log}: line not understood: {line}")
            index, label, port_in, port_out, clock, length, _, verdict = match.groups()
            port = int(port_in)
            if port in results:
                fail(f"{args.log}: chain {port} reported twice")
            chain = expected.get(port)
            if chain is None or int(port_out) != port or int(length) != chain["length"] \
                    or clock != chain["clock"] or label != chain["label"]:
                fail(f"{args.log}: chain {port} is not the one listed: {line}")
            results[port] = verdict
            print(line)
        elif line.startswith("scan done"):
            done = DONE_LINE.search(line)
            if not done:
                fail(f"{args.log}: line not understood: {line}")
            print(line)
    missing = sorted(set(expected) - set(results))
    failed = sorted(port for port, verdict in results.items() if verdict != "PASS")
    if missing:
        print(f"{args.level}: chains {missing} not exercised")
    if done is None:
        print(f"{args.level}: the simulation did not finish")
    elif done.group(1) != args.level or int(done.group(2)) != len(chains) or int(done.group(4)) != len(failed):
        fail(f"{args.log}: summary disagrees with the chain lines")
    complete = not missing and done is not None
    if args.expect_fail is not None:
        wanted = sorted(args.expect_fail)
        if complete and failed == wanted:
            print(f"{args.level}: chains {failed} fail as intended, the others pass")
            return 0
        print(f"{args.level}: chains {wanted} should fail and the others pass, but {failed} fail")
        return 1
    if complete and not failed:
        print(f"{args.level}: all {len(chains)} chains pass")
        return 0
    print(f"{args.level}: FAIL ({len(failed)} failing, {len(missing)} not exercised)")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Inputs and verdict of the scan shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist", help="map the LVT and SLVT cells to the RVT models")
    command.add_argument("source", type=Path)
    command.add_argument("target", type=Path)

    command = commands.add_parser("break", help="copy a netlist with chains cut in their middle")
    command.add_argument("level")
    command.add_argument("source", type=Path)
    command.add_argument("target", type=Path)
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--chains", type=int, nargs="+", required=True)

    command = commands.add_parser("setup", help="write the chain table and file list of a level")
    command.add_argument("level")
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--testbench", type=Path, required=True)
    command.add_argument("--netlists", type=Path, nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)

    command = commands.add_parser("check", help="read the log, fail unless every chain passed")
    command.add_argument("level")
    command.add_argument("log", type=Path)
    command.add_argument("--build", type=Path, required=True)
    command.add_argument("--expect-fail", type=int, nargs="+")

    args = parser.parse_args()
    if args.command == "netlist":
        map_cells(args.source, args.target)
    elif args.command == "break":
        listed = {chain["port"]: chain for chain in level_chains(args.level, args.build)}
        break_chains(args.source, args.target, args.chains, listed, scan_width(args.source, args.level))
    elif args.command == "setup":
        setup(args)
    else:
        return check(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())

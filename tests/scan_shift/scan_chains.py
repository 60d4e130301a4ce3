#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
STITCH_LINE = re.compile(r"^scan_stitch: chain (\d+), (\d+) flops")

# Windows shorter than this could match a random stream by chance
MIN_WINDOW = 64


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_chain_table(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(row["chain"])] = row
    return chains


def write_chain_table(path, rows):
    columns = ["chain", "status", "length", "inverting", "end", "blocks", "detail"]
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in columns) + "\n")


# Netlist trace

def next_stages(cells, loads, outputs, bit, blocks, visited):
    """Follow one net bit through buffers and inverters to the chain stages it feeds."""
    found = []
    pending = [(bit, False)]
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            found.append(("loop", net, inverted))
            continue
        visited.add(net)
        for cell_name, port, index in loads.get(net, []):
            cell = cells[cell_name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind) and port == "SI":
                found.append(("flop", cell_name, inverted))
            elif kind in blocks and port == "scan_in":
                found.append(("block", (cell_name, index), inverted))
            elif PASS_THROUGH.match(kind) and port == "A":
                for out in cell["connections"].get("Y", []):
                    if isinstance(out, int):
                        pending.append((out, inverted ^ bool(INVERTING.match(kind))))
        for port_index in outputs.get(net, []):
            found.append(("port", port_index, inverted))
    return found


def trace(args):
    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]

    # Index the loads of every net bit
    loads = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell_name, port, index))
    outputs = {}
    for index, bit in enumerate(module["ports"]["scan_out"]["bits"]):
        if isinstance(bit, int):
            outputs.setdefault(bit, []).append(index)

    # Read the chains of hardened blocks
    blocks = {}
    for entry in args.block or []:
        kind, path = entry.split("=", 1)
        blocks[kind] = read_chain_table(path)

    scan_flops = [name for name, cell in module["cells"].items() if SCAN_FLOP.match(cell["type"])]
    say(f"trace {args.top}: {len(scan_flops)} scan flops, {len(blocks)} block types with chains")

    # Walk every chain from its scan_in bit
    rows = []
    on_chains = set()
    for chain, start in enumerate(module["ports"]["scan_in"]["bits"]):
        row = {"chain": chain, "status": "ok", "length": 0, "inverting": 0, "end": "-",
               "blocks": "-", "detail": "-"}
        block_path = []
        visited = set()
        bit = start
        while True:
            stages = []
            if isinstance(bit, int):
                stages = next_stages(module["cells"], loads, outputs, bit, blocks, visited)
            if len(stages) != 1 or stages[0][0] == "loop":
                row["status"] = "error"
                problem = "a loop" if stages and stages[0][0] == "loop" else f"{len(stages)} next stages"
                row["detail"] = f"{problem} after {row['length']} flops"
                break
            kind, target, inverted = stages[0]
            row["inverting"] ^= int(inverted)
            if kind == "flop":
                on_chains.add(target)
                row["length"] += 1
                row["inverting"] ^= 1
                bit = module["cells"][target]["connections"]["QN"][0]
            elif kind == "block":
                cell_name, index = target
                cell = module["cells"][cell_name]
                inner = blocks[cell["type"]][index]
                if inner["status"] != "ok":
                    row["status"] = "error"
                    row["detail"] = f"{cell_name} chain {index} is broken"
                    break
                row["length"] += int(inner["length"])
                row["inverting"] ^= int(inner["inverting"])
                block_path.append(f"{cell_name}:{index}")
                end = int(re.match(r"scan_out\[(\d+)\]", inner["end"]).group(1))
                bit = cell["connections"]["scan_out"][end]
            else:
                row["end"] = f"scan_out[{target}]"
                if target != chain:
                    row["status"] = "error"
                    row["detail"] = f"ends at scan_out[{target}]"
                break
        row["blocks"] = ",".join(block_path) or "-"
        rows.append(row)
        polarity = "inverting" if row["inverting"] else "not inverting"
        if row["status"] == "ok":
            say(f"trace chain {chain}, {row['length']} flops to {row['end']}, {polarity}")
        else:
            say(f"trace chain {chain}, {row['length']} flops, {row['detail']}")

    # Every scan flop must sit on a chain
    off_chains = sorted(set(scan_flops) - on_chains)
    say(f"trace {args.top}: {len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    for name in off_chains[:5]:
        say(f"trace {args.top}: off the chains: {name}")
    if off_chains:
        for row in rows:
            if row["status"] == "ok":
                row["status"] = "error"
                row["detail"] = f"{len(off_chains)} scan flops of {args.top} are on no chain"
    write_chain_table(args.out, rows)
    return 0


# Stream check

def stitch_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_streams(path, chain_count):
    inputs = [0] * chain_count
    outputs = [0] * chain_count
    cycles = 0
    with open(path) as stream:
        for cycle, line in enumerate(stream):
            fields = line.split()
            if len(fields) != 2 or re.search(r"[^0-9a-fA-F]", "".join(fields)):
                raise ValueError(f"line {cycle + 1}: {line.strip()!r}")
            value_in = int(fields[0], 16)
            value_out = int(fields[1], 16)
            for chain in range(chain_count):
                inputs[chain] |= ((value_in >> chain) & 1) << cycle
                outputs[chain] |= ((value_out >> chain) & 1) << cycle
            cycles = cycle + 1
    return inputs, outputs, cycles


def follows(output, source, delay, inverted, cycles):
    """True when output[t] == source[t - delay] ^ inverted for every t from delay to the end."""
    window = cycles - delay
    mask = (1 << window) - 1
    difference = ((output >> delay) ^ source) & mask
    return difference == (mask if inverted else 0)


def diagnose(output, inputs, cycles):
    """Name the input and delay that an output follows, if any."""
    ones = bin(output >> MIN_WINDOW).count("1")
    if ones == 0:
        return "scan_out stays 0"
    if ones == cycles - MIN_WINDOW:
        return "scan_out stays 1"
    for delay in range(1, cycles - MIN_WINDOW + 1):
        for source, stream in enumerate(inputs):
            for inverted in (False, True):
                if follows(output, stream, delay, inverted, cycles):
                    polarity = "inverted" if inverted else "not inverted"
                    return f"scan_out follows scan_in[{source}] after {delay} stages, {polarity}"
    return "scan_out follows no scan_in at any delay"


def check(args):
    chains = read_chain_table(args.chains)
    chain_count = len(chains)

    # Lengths the flow reported when it stitched
    level_log = stitch_lengths(args.log) if args.log else None
    block_log = stitch_lengths(args.block_log) if args.block_log else None

    try:
        inputs, outputs, cycles = read_streams(args.stream, chain_count)
    except (OSError, ValueError) as error:
        say(f"FAIL unreadable stream {args.stream}: {error}")
        return 1
    if cycles != args.cycles:
        say(f"FAIL the stream holds {cycles} cycles, {args.cycles} were asked for")
        return 1

    failures = 0
    for chain in range(chain_count):
        row = chains[chain]
        length = int(row["length"])
        inverted = row["inverting"] == "1"
        problems = []

        # Compare with the flow's own count
        flow = None
        if level_log is not None or block_log is not None:
            blocks = [] if row["blocks"] == "-" else row["blocks"].split(",")
            parts = []
            if chain in (level_log or {}):
                parts.append(level_log[chain])
            for block in blocks:
                index = int(block.split(":")[1])
                parts.append((block_log or {}).get(index))
            if parts and None not in parts:
                flow = sum(parts)
            else:
                problems.append("no length in the stitch log")
            if flow is not None and flow != length:
                problems.append(f"the flow reported {flow}")
        flow_text = "flow -" if flow is None else f"flow {flow}"

        if row["status"] != "ok":
            problems.append(f"trace: {row['detail']}")

        # Shift check at the traced length and polarity
        shifted = "-"
        if row["status"] == "ok" and cycles - length >= max(length, MIN_WINDOW):
            window = inputs[chain] & ((1 << (cycles - length)) - 1)
            if window == 0 or window == (1 << (cycles - length)) - 1:
                problems.append("the stream did not carry both values")
            if follows(outputs[chain], inputs[chain], length, inverted, cycles):
                shifted = str(length)
            else:
                problems.append(f"shift: {diagnose(outputs[chain], inputs, cycles)}")
        elif row["status"] == "ok":
            problems.append(f"shift: {cycles} cycles are too few for {length} flops")
        else:
            problems.append(f"shift: {diagnose(outputs[chain], inputs, cycles)}")

        polarity = "inverting" if inverted else "not inverting"
        summary = f"chain {chain}, {length} flops (traced {length}, {flow_text}, shifted {shifted}), {polarity}"
        if problems:
            failures += 1
            say(f"{summary}, FAIL: {', '.join(problems)}")
        else:
            say(f"{summary}, PASS")

    if level_log is None and block_log is None:
        say("note: no stitch log given, lengths were not compared with the flow")
    say(f"{chain_count - failures} of {chain_count} chains passed, {cycles} shift cycles")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--json", required=True)
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--block", action="append", help="TYPE=chain table of a hardened block")
    trace_parser.add_argument("--out", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--stream", required=True)
    check_parser.add_argument("--cycles", type=int, required=True)
    check_parser.add_argument("--log")
    check_parser.add_argument("--block-log")

    args = parser.parse_args()
    return trace(args) if args.command == "trace" else check(args)


if __name__ == "__main__":
    sys.exit(main())

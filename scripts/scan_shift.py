#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib"]
SRAM_MODELS = [ROOT / "tb/models/fakeram7_256x256.sv", ROOT / "tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

CHAIN_FLOPS = 600
TILE_CHAINS = 8
TOP_CHAINS = 12
TILES = 12

# The pattern is long enough to fill the longest allowed chain and then
# compare a window of at least WINDOW bits on every chain.
WINDOW = 256
CYCLES = 2 * CHAIN_FLOPS + WINDOW

BUFFERS = ("BUF", "HB")
SCAN_OUTPUTS = ("scan_out[", "scan_tile_out[")
INVERTERS = ("INV", "CKINV")

failures = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name:<12} {text}")
    if not passed:
        failures.append(name)


def finish():
    print("scan_shift: " + ("FAIL " + " ".join(dict.fromkeys(failures)) if failures else "PASS"))
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+"


def expand(text, widths):
    """Bit nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for item in re.findall(IDENTIFIER, text[1:-1]):
            bits += expand(item, widths)
        return bits
    if text.startswith("\\"):
        return [text[1:]]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if text in widths:
        high, low = widths[text]
        return [f"{text}[{bit}]" for bit in range(high, low - 1, -1)]
    return [text]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit name -> direction
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin bit: net})
        self.loads = defaultdict(list)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        statements = match.group(3).split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declared = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)",
                                        statement.strip())
                if not declared:
                    raise SystemExit(f"scan_shift: unparsed declaration in {path}: {statement.strip()[:80]}")
                kind, high, low, name = declared.groups()
                name = name.lstrip("\\")
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    bits = ([f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)]
                            if high is not None else [name])
                    for bit in bits:
                        module.ports[bit] = kind
            elif words[0] == "assign":
                raise SystemExit(f"scan_shift: assign statements are not traced ({path}: {statement.strip()[:80]})")
            else:
                instance = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, flags=re.S)
                if not instance:
                    raise SystemExit(f"scan_shift: unparsed statement in {path}: {statement.strip()[:80]}")
                master, name, body = instance.groups()
                pins = {}
                for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
                    if connection.strip():
                        pins[pin] = connection
                module.instances[name.lstrip("\\")] = (master, pins)
        modules[module.name] = module
    return modules


def bind(module, modules):
    """Per-bit pin connections and the load list of every net."""
    for name, (master, pins) in module.instances.items():
        bits = {}
        for pin, connection in pins.items():
            nets = expand(connection, module.widths)
            if len(nets) == 1 and master not in modules:
                bits[pin] = nets[0]
            else:
                # A bus pin of a hardened block: the first net is its MSB.
                width = len(nets)
                for offset, net in enumerate(nets):
                    bits[f"{pin}[{width - 1 - offset}]"] = net
        module.instances[name] = (master, bits)
        for pin, net in bits.items():
            module.loads[net].append((name, master, pin))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def reach(module, net, hops):
    """Scan flop inputs, block scan pins and scan output ports that a net drives through
    buffers and inverters, each with the number of inversions on the way."""
    found = []
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if module.ports.get(current) == "output" and current.startswith(SCAN_OUTPUTS):
            found.append(("port", current, inverted))
        for name, master, pin in module.loads[current]:
            if master.startswith(BUFFERS + INVERTERS) and pin == "A":
                output = module.instances[name][1].get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted + master.startswith(INVERTERS)))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in hops and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inverted))
    return found


def trace(module, start, hops):
    """Follow one chain from an input port bit. Returns the flops, the
    inversions, the end port and the blocks passed, or an error."""
    flops = 0
    inversions = 0
    blocks = []
    net = start
    while True:
        found = reach(module, net, hops)
        if len(found) != 1:
            where = "nothing" if not found else ", ".join(f"{kind} {item}" for kind, item, _ in found[:3])
            return None, f"{start} after {flops} flops reaches {where}"
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return {"flops": flops, "inversions": inversions, "end": item, "blocks": blocks}, None
        if kind == "flop":
            flops += 1
            inversions += 1
            net = module.instances[item][1].get("QN")
        else:
            name, pin = item
            chain = hops[module.instances[name][0]][pin.replace("scan_in", "scan_out")]
            if chain is None:
                return None, f"{start} enters {name} {pin}, whose own chain is broken"
            flops += chain["flops"]
            inversions += chain["inversions"]
            blocks.append(f"{name}.{pin}")
            net = module.instances[name][1].get(pin.replace("scan_in", "scan_out"))
        if net is None or flops > 10 * CHAIN_FLOPS:
            return None, f"{start} stops after {flops} flops"


def trace_level(module, chains, in_port, out_port, hops):
    """Expected length and polarity of each chain, keyed by chain index."""
    expected = {}
    errors = []
    for index in range(chains):
        chain, error = trace(module, f"{in_port}[{index}]", hops)
        if error:
            errors.append(error)
        elif chain["end"] != f"{out_port}[{index}]":
            errors.append(f"{in_port}[{index}] ends at {chain['end']}")
            chain = None
        expected[index] = chain
    return expected, errors


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_cell_models(work, masters):
    """Behavioural models from the kit's Liberty, and the clock gates' model,
    which read_liberty leaves out because the ICG is a state table."""
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = KIT_LIBERTY / ("asap7sc7p5t_" + group.format(vt=vt))
            if not path.exists():
                raise SystemExit(f"scan_shift: no Liberty {path}")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    commands.append(f"write_verilog -noattr {work / 'cells.v'}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True,
                   env={**os.environ, "TMPDIR": "/tmp"})

    gates = sorted(master for master in masters if master.startswith("ICG"))
    lines = ["// Generated by scripts/scan_shift.py: clock gate models", ""]
    for master in gates:
        lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                  "  reg enable_latched;",
                  "  always_latch if (!CLK) enable_latched = ENA | SE;",
                  "  assign GCLK = CLK & enable_latched;",
                  "endmodule", ""]
    (work / "clock_gates.v").write_text("\n".join(lines))

    known = set(re.findall(r"^module (\S+)\(", (work / "cells.v").read_text(), flags=re.M)) | set(gates)
    missing = sorted(master for master in masters if master not in known)
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing[:5])}")


def simulate(work, level, netlists, width, threads):
    bench = "ledger_tile_scan_tb" if level == "tile" else "ledger_bvh_scan_tb"
    generator = random.Random(2026)
    patterns = [generator.getrandbits(width) for _ in range(CYCLES)]
    digits = (width + 3) // 4
    (work / "patterns.hex").write_text("".join(f"{word:0{digits}x}\n" for word in patterns))

    sources = [ROOT / "tests/scan/scan_shift.vlt", work / "cells.v", work / "clock_gates.v", *netlists,
               ROOT / f"tests/scan/{bench}.sv"]
    if level == "top":
        sources[3:3] = SRAM_MODELS
    build = work / "obj"
    started = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               "--top-module", bench, "-Mdir", str(build), "-o", bench,
               "-CFLAGS", "-O1", *map(str, sources)]
    with open(work / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "verilator.log").read_text()[-3000:])
            raise SystemExit("scan_shift: Verilator build failed")
    built = time.time()

    trace_path = work / "trace.hex"
    if trace_path.exists():
        trace_path.unlink()
    run = subprocess.run([str(build / bench), f"+patterns={work / 'patterns.hex'}", f"+trace={trace_path}",
                          f"+cycles={CYCLES}"], capture_output=True, text=True, timeout=1800)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN-SHIFT FAIL" in run.stdout or not trace_path.exists():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise SystemExit("scan_shift: simulation failed")
    outputs = [int(line, 16) for line in trace_path.read_text().split()]
    if len(outputs) != CYCLES:
        raise SystemExit(f"scan_shift: trace holds {len(outputs)} of {CYCLES} cycles")
    print(f"scan_shift: built in {built - started:.0f} s, {CYCLES} cycles simulated in {time.time() - built:.0f} s")
    return patterns, outputs


def measure(patterns, outputs, bit):
    """The delay and polarity at which scan_out repeats scan_in, or None.
    Bit k of each integer is the value in cycle k."""
    shifted_in = sum(((word >> bit) & 1) << cycle for cycle, word in enumerate(patterns))
    shifted_out = sum(((word >> bit) & 1) << cycle for cycle, word in enumerate(outputs))
    found = []
    for delay in range(0, CYCLES - WINDOW + 1):
        mask = (1 << (CYCLES - delay)) - 1
        difference = (shifted_out >> delay) ^ (shifted_in & mask)
        if difference == 0:
            found.append((delay, 0))
        elif difference == mask:
            found.append((delay, 1))
    return found[0] if len(found) == 1 else None


def compare(label, expected, patterns, outputs, offset):
    """Measured against traced chains. Polarity is taken from the netlist:
    every SDFH flop and every inverter on the way inverts once."""
    lengths = []
    wrong = []
    for index, chain in sorted(expected.items()):
        found = measure(patterns, outputs, offset + index)
        if chain is None:
            if found is not None:
                wrong.append(f"{index}: shifts {found[0]} but the netlist trace is broken")
            else:
                wrong.append(f"{index}: does not shift")
            continue
        polarity = chain["inversions"] % 2
        if found is None:
            wrong.append(f"{index}: scan_out never repeats scan_in (traced {chain['flops']})")
        elif found != (chain["flops"], polarity):
            wrong.append(f"{index}: shifts {found[0]}{' inverted' if found[1] else ''}, traced "
                         f"{chain['flops']}{' inverted' if polarity else ''}")
        else:
            lengths.append(found[0])
    inverted = sum(1 for chain in expected.values() if chain and chain["inversions"] % 2)
    text = (f"{len(lengths)} of {len(expected)} chains shift as traced"
            + (f", lengths {min(lengths)} to {max(lengths)}, {inverted} inverted" if lengths else "")
            + (f", wrong: {'; '.join(wrong[:4])}" if wrong else ""))
    result(label, not wrong and len(lengths) == len(expected), text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("--tile", required=True, help="tile netlist")
parser.add_argument("--top", help="top netlist, for the top")
parser.add_argument("--work", required=True, help="folder for models, build and traces")
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()
if arguments.level == "top" and not arguments.top:
    parser.error("the top needs --top")

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

for path in [arguments.tile] + ([arguments.top] if arguments.level == "top" else []):
    if not Path(path).is_file():
        print(f"FAIL netlist      {path} does not exist")
        finish()
tile_modules = read_netlist(arguments.tile)
if "ledger_tile" not in tile_modules:
    print(f"FAIL netlist      no module ledger_tile in {arguments.tile}")
    finish()
tile = tile_modules["ledger_tile"]
bind(tile, {})
print(f"scan_shift: {arguments.tile}, {len(tile.instances)} tile instances")

# Scan ports
ports = [("ledger_tile", tile, "scan_in", TILE_CHAINS), ("ledger_tile", tile, "scan_out", TILE_CHAINS)]
if arguments.level == "top":
    top_modules = read_netlist(arguments.top)
    if "ledger_bvh" not in top_modules:
        print(f"FAIL netlist      no module ledger_bvh in {arguments.top}")
        finish()
    top = top_modules["ledger_bvh"]
    ports += [("ledger_bvh", top, name, width) for name, width in
              (("scan_in", TOP_CHAINS), ("scan_out", TOP_CHAINS),
               ("scan_tile_in", TILES * TILE_CHAINS), ("scan_tile_out", TILES * TILE_CHAINS))]
wrong_ports = [f"{module_name} {name} {module.widths.get(name, 'missing')}"
               for module_name, module, name, width in ports if module.widths.get(name) != (width - 1, 0)]
result("ports", not wrong_ports,
       f"{len(ports) - len(wrong_ports)} of {len(ports)} scan buses as specified"
       + (f", other widths: {', '.join(wrong_ports)}" if wrong_ports else ""))

# Tile chains
tile_flops = sum(1 for master, _ in tile.instances.values() if master.startswith("SDFH"))
tile_expected, tile_errors = trace_level(tile, TILE_CHAINS, "scan_in", "scan_out", {})
tile_lengths = [chain["flops"] for chain in tile_expected.values() if chain]
if arguments.level == "tile":
    result("tile_trace", not tile_errors and sum(tile_lengths) == tile_flops
           and max(tile_lengths, default=0) <= CHAIN_FLOPS,
           f"{len(tile_lengths)} of {TILE_CHAINS} chains traced, lengths "
           f"{min(tile_lengths, default=0)} to {max(tile_lengths, default=0)} (limit {CHAIN_FLOPS}), "
           f"{sum(tile_lengths)} of {tile_flops} scan flops"
           + (f", broken: {'; '.join(tile_errors[:3])}" if tile_errors else ""))
    masters = {master for master, _ in tile.instances.values()}
    netlists = [Path(arguments.tile)]
    width = TILE_CHAINS

# Top chains and tile chains through the tile instances
else:
    bind(top, {"ledger_tile": tile})
    print(f"scan_shift: {arguments.top}, {len(top.instances)} top instances")
    tile_instances = sorted((name for name, (master, _) in top.instances.items() if master == "ledger_tile"),
                            key=lambda name: int(re.search(r"\d+", name).group()))
    hops = {"ledger_tile": {f"scan_out[{index}]": chain for index, chain in tile_expected.items()}}

    top_flops = sum(1 for master, _ in top.instances.values() if master.startswith("SDFH"))
    top_expected, top_errors = trace_level(top, TOP_CHAINS, "scan_in", "scan_out", hops)
    top_lengths = [chain["flops"] for chain in top_expected.values() if chain]
    through_tiles = [index for index, chain in top_expected.items() if chain and chain["blocks"]]
    result("top_trace", not top_errors and not through_tiles and sum(top_lengths) == top_flops
           and max(top_lengths, default=0) <= CHAIN_FLOPS,
           f"{len(top_lengths)} of {TOP_CHAINS} chains traced, lengths "
           f"{min(top_lengths, default=0)} to {max(top_lengths, default=0)} (limit {CHAIN_FLOPS}), "
           f"{sum(top_lengths)} of {top_flops} scan flops"
           + (f", through a tile: {through_tiles}" if through_tiles else "")
           + (f", broken: {'; '.join(top_errors[:3])}" if top_errors else ""))

    tile_chain_expected, tile_chain_errors = trace_level(top, TILES * TILE_CHAINS, "scan_tile_in",
                                                         "scan_tile_out", hops)
    misrouted = [index for index, chain in tile_chain_expected.items()
                 if chain and chain["blocks"] != [f"{tile_instances[index // TILE_CHAINS]}.scan_in[{index % TILE_CHAINS}]"]]
    traced = [chain for chain in tile_chain_expected.values() if chain]
    result("tile_trace", not tile_errors and not tile_chain_errors and not misrouted
           and len(tile_instances) == TILES and sum(tile_lengths) == tile_flops
           and max(tile_lengths, default=0) <= CHAIN_FLOPS,
           f"{len(traced)} of {TILES * TILE_CHAINS} tile chains traced through {len(tile_instances)} tiles, "
           f"tile lengths {min(tile_lengths, default=0)} to {max(tile_lengths, default=0)}, "
           f"{sum(tile_lengths)} of {tile_flops} tile scan flops"
           + (f", not through their own tile: {misrouted[:8]}" if misrouted else "")
           + (f", broken: {'; '.join((tile_errors + tile_chain_errors)[:3])}"
              if tile_errors or tile_chain_errors else ""))
    masters = ({master for master, _ in top.instances.values()}
               | {master for master, _ in tile.instances.values()}) - {"ledger_tile", "fakeram7_256x256",
                                                                       "fakeram7_64x256"}
    netlists = [Path(arguments.tile), Path(arguments.top)]
    width = TOP_CHAINS + TILES * TILE_CHAINS

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

write_cell_models(work, masters)
patterns, outputs = simulate(work, arguments.level, netlists, width, arguments.threads)
if arguments.level == "tile":
    compare("tile_shift", tile_expected, patterns, outputs, 0)
else:
    compare("top_shift", top_expected, patterns, outputs, 0)
    compare("tile_shift", tile_chain_expected, patterns, outputs, TOP_CHAINS)
finish()

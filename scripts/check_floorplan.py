# ----------------------------------------------------------------------------
# check_floorplan.py: placed database against floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -no_init -exit -python scripts/check_floorplan.py BLOCK [--odb F] [--placed-odb F] [--setup F]
#
# Utilization is a target of the placed design: it is judged on --placed-odb
# (by default the database under check), and the figure of a later database
# is printed as information. Every other target is judged on --odb.

import argparse
import fnmatch
import re
import subprocess
import sys

import odb

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

TARGETS = {
    "tile": {"top_layer": "M6", "chains": 8, "chain_flops": 600,
             "utilization": 58.0, "tolerance": 1.0, "slvt_pct": 32.0},
    "top": {"top_layer": "M7", "supply_layer": "M9", "chains": 12, "chain_flops": 600,
            "utilization": None, "tolerance": None, "tiles": 12, "tile_chains": 8,
            "slvt_pct": 32.0, "channel_um": 10.0},
}
FABRIC_PORTS = ("s_axis_", "m_axis_", "clk_", "rst_", "test_mode", "scan_en", "scan_in[", "scan_out[")
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name:<12} {text}")
    if not passed:
        failures.append(name)


def read_settings(path):
    script = (
        f"source {path}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || [string match tcl_* $name]} continue\n"
        "    puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in output.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def wire_shapes(wire):
    """(layer name, box) of each routed segment of a signal wire."""
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    shapes = []
    # The iterator fills one shape object again and again, so each box is
    # copied before the next step.
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            if shape.layer is not None:
                box = shape.shape
                shapes.append((shape.layer.getName(),
                               odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("block")
parser.add_argument("--odb")
parser.add_argument("--placed-odb")
parser.add_argument("--setup")
arguments = parser.parse_args()

odb_path = arguments.odb or f"build/{arguments.block}/3_place.odb"
setup_path = arguments.setup or f"flow/{arguments.block}/setup.tcl"
settings = read_settings(setup_path)
level = settings.get("design_level")
if level not in TARGETS:
    print(f"FAIL settings     design_level '{level}' in {setup_path} is neither tile nor top")
    sys.exit(1)
target = TARGETS[level]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"check_floorplan: {odb_path} ({level}), settings {setup_path}")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def utilization_of(chip_block):
    used = 0
    for inst in chip_block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / chip_block.getCoreArea().area()


utilization = utilization_of(block)
placed_path = arguments.placed_odb or odb_path
if placed_path != odb_path:
    print(f"INFO utilization {utilization:.2f}% in {odb_path} (the target holds the placed database)")
    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, placed_path)
    utilization = utilization_of(placed_db.getChip().getBlock())
    print(f"check_floorplan: utilization judged on {placed_path}")
if target["utilization"] is None:
    result("utilization", True, f"{utilization:.2f}% (no target at this level)")
else:
    planned = 100.0 * float(settings.get("floorplan_utilization", "nan"))
    passed = (abs(utilization - target["utilization"]) <= target["tolerance"]
              and abs(planned - target["utilization"]) < 0.01)
    result("utilization", passed,
           f"{utilization:.2f}% placed, {planned:.0f}% planned, target "
           f"{target['utilization']:.0f} +- {target['tolerance']:.0f}")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

edge = settings.get("floorplan_spine_edge", "")
if level == "tile":
    touches = {
        "south": lambda box: box.yMin() == die.yMin(),
        "north": lambda box: box.yMax() == die.yMax(),
        "west": lambda box: box.xMin() == die.xMin(),
        "east": lambda box: box.xMax() == die.xMax(),
    }
    if edge not in touches:
        result("pin_side", False, f"spine edge '{edge}' is not a die edge")
    else:
        stray = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not boxes or not all(touches[edge](box) for box in boxes):
                stray.append(bterm.getName())
        signal_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
        result("pin_side", not stray,
               f"{signal_pins - len(stray)} signal pins on the {edge} edge"
               + (f", {len(stray)} elsewhere or unplaced (first: {stray[0]})" if stray else ""))
else:
    # Fabric ports face the NoC on the west edge. Tile k's scan ports leave
    # through the outer die edge of its row, in the gap east of the tile.
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ledger_tile":
            tiles[int(re.search(r"\d+", inst.getName()).group())] = inst
    stray = []
    fabric = 0
    tile_ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            stray.append(f"{name} unplaced")
            continue
        match = re.fullmatch(r"scan_tile_(?:in|out)\[(\d+)\]", name)
        if name.startswith(FABRIC_PORTS):
            if all(box.xMin() == die.xMin() for box in boxes):
                fabric += 1
            else:
                stray.append(f"{name} off the west edge")
        elif match and int(match.group(1)) // 8 in tiles:
            tile = tiles[int(match.group(1)) // 8]
            north = tile.getOrient() == "R0"
            east = min([other.getBBox().xMin() for other in tiles.values()
                        if other.getBBox().xMin() > tile.getBBox().xMin()
                        and other.getOrient() == tile.getOrient()] + [die.xMax()])
            on_edge = all((box.yMax() == die.yMax()) if north else (box.yMin() == die.yMin()) for box in boxes)
            in_gap = all(box.xMin() >= tile.getBBox().xMax() and box.xMax() <= east for box in boxes)
            if on_edge and in_gap:
                tile_ports += 1
            else:
                stray.append(f"{name} outside the gap east of {tile.getName()}")
        else:
            stray.append(f"{name} has no assigned side")
    result("pin_side", not stray and len(tiles) == target["tiles"],
           f"{fabric} fabric pins on the west edge, {tile_ports} tile scan pins beside their tiles"
           + (f", {len(tiles)} tiles" if len(tiles) != target["tiles"] else "")
           + (f", {len(stray)} misplaced (first: {stray[0]})" if stray else ""))

# ----------------------------------------------------------------------------
# Corridor
# ----------------------------------------------------------------------------

if level == "tile":
    layer_name, start, end = settings["floorplan_corridor"].split()
    height = die.yMax() - die.yMin()
    low = die.yMin() + round(height * float(start))
    high = die.yMin() + round(height * float(end))

    def in_corridor(box):
        return box.yMax() > low + dbu // 10 and box.yMin() < high

    blocked = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if (box.getTechLayer() and box.getTechLayer().getName() == layer_name
                and box.yMin() <= low + dbu and box.yMax() >= high
                and box.xMin() <= die.xMin() and box.xMax() >= die.xMax()):
            blocked += 1
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes()
            if box.getTechLayer().getName() == layer_name and in_corridor(box)]
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer_name and in_corridor(box):
                    wires += 1
    routed = [net for net in block.getNets() if net.getWire() is not None]
    signal = sum(1 for net in routed for layer, box in wire_shapes(net.getWire())
                 if layer == layer_name and in_corridor(box))
    passed = blocked > 0 and not pins and wires == 0 and signal == 0
    result("corridor", passed,
           f"{layer_name} from {low / dbu:.2f} to {high / dbu:.2f} um: {blocked} blockage(s), "
           f"{len(pins)} pins, {wires} supply shapes, {signal} signal shapes"
           + ("" if routed else " (nothing routed yet)"))
else:
    # The corridor is the part of each tile above its highest M6 shape. It
    # must be blocked on M6 over the full die width, over both tile rows.
    layer_name = "M6"
    tile_list = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ledger_tile"]
    master = tile_list[0].getMaster() if tile_list else None
    bands = set()
    if master is not None:
        m6_top = max([box.yMax() for box in master.getObstructions()
                      if box.getTechLayer() and box.getTechLayer().getName() == layer_name]
                     + [box.yMax() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                        for box in mpin.getGeometry()
                        if box.getTechLayer() and box.getTechLayer().getName() == layer_name] + [0])
        corridor = master.getHeight() - m6_top
        for inst in tile_list:
            box = inst.getBBox()
            if inst.getOrient() in ("R0", "MY"):
                bands.add((box.yMax() - corridor, box.yMax()))
            else:
                bands.add((box.yMin(), box.yMin() + corridor))
    bands = sorted(bands)

    def in_bands(box):
        return any(box.yMax() > low and box.yMin() < high for low, high in bands)

    def blocked(low, high):
        for blockage in block.getObstructions():
            box = blockage.getBBox()
            if (box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name
                    and box.yMin() <= low and box.yMax() >= high
                    and box.xMin() <= die.xMin() and box.xMax() >= die.xMax()):
                return True
        return False

    covered = [blocked(low, high) for low, high in bands]
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes() if box.getTechLayer().getName() == layer_name and in_bands(box)]
    wires = sum(1 for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
                if not box.isVia() and box.getTechLayer().getName() == layer_name and in_bands(box))
    routed = [net for net in block.getNets() if net.getWire() is not None]
    signal = sum(1 for net in routed for layer, box in wire_shapes(net.getWire())
                 if layer == layer_name and in_bands(box))
    passed = len(bands) == 2 and all(covered) and not pins and wires == 0 and signal == 0
    result("corridor", passed,
           f"{layer_name} over {len(bands)} tile rows ("
           + ", ".join(f"{low / dbu:.2f} to {high / dbu:.2f} um" for low, high in bands)
           + f"): {sum(covered)} blocked over the die width, {len(pins)} pins, {wires} supply shapes, "
           f"{signal} signal shapes" + ("" if routed else " (nothing routed yet)"))

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
          if inst.getOrient() not in ORIENTATIONS]
result("macros", not turned,
       f"{len(macros)} macros" + (f", turned: {', '.join(turned)}" if turned else ", all R0/MX/MY/R180"))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Logic cells are counted as in the stage metrics: macros, taps, fill and
# end caps are left out.
logic_cells = 0
slvt_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(("FILLER", "DECAP")):
        continue
    logic_cells += 1
    slvt_cells += master.getName().endswith("_ASAP7_75t_SL")
slvt_share = 100.0 * slvt_cells / logic_cells if logic_cells else float("nan")
result("slvt", logic_cells > 0 and slvt_share <= target["slvt_pct"],
       f"{slvt_cells} of {logic_cells} logic cells SLVT ({slvt_share:.1f}%), limit {target['slvt_pct']:.0f}%")

# ----------------------------------------------------------------------------
# Tile channels
# ----------------------------------------------------------------------------

# Tiles in one row share their y position. The channel is the gap between
# the outlines of neighbours in a row.
if "channel_um" in target:
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ledger_tile":
            box = inst.getBBox()
            rows.setdefault(box.yMin(), []).append(box)
    channels = []
    for y, boxes in sorted(rows.items()):
        boxes.sort(key=lambda box: box.xMin())
        channels += [(right.xMin() - left.xMax()) / dbu for left, right in zip(boxes, boxes[1:])]
    expected = target["tiles"] - len(rows)
    passed = (len(channels) == expected and len(channels) > 0
              and all(0 < width <= target["channel_um"] for width in channels))
    result("channels", passed,
           f"{len(channels)} channels in {len(rows)} tile rows"
           + (f", {min(channels):.3f} to {max(channels):.3f} um" if channels else "")
           + f", limit {target['channel_um']:.0f} um"
           + (f", over the limit or overlapping: "
              + ", ".join(f"{width:.3f}" for width in channels if not 0 < width <= target["channel_um"])
              if any(not 0 < width <= target["channel_um"] for width in channels) else ""))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

layers = settings.get("routing_layers", "").split()
limit = target["top_layer"]
high_layers = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for layer in {layer for layer, box in wire_shapes(wire)}:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(limit):
            high_layers.append(f"{net.getName()} on {layer}")
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
high_pins = sorted(layer for layer in pin_layers if LAYERS.index(layer) > LAYERS.index(limit))
passed = (len(layers) == 2 and layers[1] in LAYERS
          and LAYERS.index(layers[1]) <= LAYERS.index(limit) and not high_layers and not high_pins)
supply_text = ""
if "supply_layer" in target:
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
    passed = passed and supply_layers == {target["supply_layer"]}
    supply_text = f", supply pins on {', '.join(sorted(supply_layers)) or 'nothing'} (limit {target['supply_layer']})"
result("layers", passed,
       f"settings route {'-'.join(layers) or 'nothing'}, limit {limit}, signal pins on {', '.join(sorted(pin_layers))}"
       + supply_text
       + (f", above the limit: {high_layers[:3] + high_pins}" if high_layers or high_pins else ""))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = int(settings.get("scan_chains", "0"))
chain_flops = int(settings.get("scan_max_flops", "0"))
excluded = settings.get("scan_exclude", "").split()
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")
         and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
first_stages = [inst.getName() for inst in flops
                if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
settings_ok = chains == target["chains"] and chain_flops == target["chain_flops"]


def is_buffer(inst):
    """Buffers that repair and the tree builder put on a chain or a clock."""
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def through_buffers(net):
    """The net and every net that buffers on it drive."""
    nets = [net]
    frontier = [net]
    while frontier and len(nets) < 200:
        driven = [output.getNet()
                  for item in frontier for iterm in item.getITerms()
                  if iterm.isInputSignal() and is_buffer(iterm.getInst())
                  for output in iterm.getInst().getITerms()
                  if output.isOutputSignal() and output.getNet() is not None]
        nets += driven
        frontier = driven
    return nets


def clock_root(inst):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        clock_pin = drivers[0].findITerm("CLK")
        if clock_pin is not None:
            net = clock_pin.getNet()
        else:
            inputs = [iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
            net = inputs[0] if inputs else None
    return None


def follow(port):
    """Scan outputs reached from a scan input port, and the flops on the way."""
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    path = []
    seen = set()
    while net is not None:
        nets = through_buffers(net)
        step = None
        for item in nets:
            for iterm in item.getITerms():
                if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen:
                    step = iterm.getInst()
                    break
            if step is not None:
                break
        if step is None:
            return [bterm.getName() for item in nets for bterm in item.getBTerms()], path
        seen.add(step.getName())
        path.append(step)
        net = step.findITerm("QN").getNet()
    return [], path


stitched = any(iterm.getNet() is not None for inst in flops[:50] for iterm in [inst.findITerm("SI")])
if stitched:
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    lengths = []
    broken = []
    mixed = []
    bad_ends = []
    for index in range(chains):
        outputs, path = follow(f"{scan_in}[{index}]")
        lengths.append(len(path))
        if outputs != [f"{scan_out}[{index}]"]:
            broken.append(index)
        if len({clock_root(inst) for inst in path}) > 1:
            mixed.append(index)
        if path and any(fnmatch.fnmatchcase(path[-1].getName(), pattern) for pattern in excluded):
            bad_ends.append(index)
    total = sum(lengths)
    passed = (settings_ok and not broken and not mixed and not bad_ends and not first_stages
              and total == len(flops) and not plain
              and max(lengths) <= target["chain_flops"] and len(lengths) == target["chains"])
    result("scan", passed,
           f"{len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}, {total} of {len(flops)} scan flops"
           + (f", {len(plain)} flops not swapped" if plain else "")
           + (f", {len(first_stages)} synchronizer first stages swapped" if first_stages else "")
           + (f", chains not reaching their scan output: {broken}" if broken else "")
           + (f", chains mixing clocks: {mixed}" if mixed else "")
           + (f", chains ending on a synchronizer stage: {bad_ends}" if bad_ends else ""))
else:
    capacity = target["chains"] * target["chain_flops"]
    passed = settings_ok and len(flops) <= capacity and not plain and not first_stages
    result("scan", passed,
           f"chains not stitched yet: {len(flops)} scan flops against {chains} chains of at most "
           f"{chain_flops} ({capacity} allowed)" + (f", {len(plain)} flops not swapped" if plain else ""))

# Each tile's chains pass from scan_tile_in through the tile to
# scan_tile_out, with nothing but buffers on the way.
if "tile_chains" in target:
    tiles = {int(re.search(r"\d+", inst.getName()).group()): inst for inst in block.getInsts()
             if inst.getMaster().getName() == "ledger_tile"}
    open_chains = []
    for index in range(target["tiles"] * target["tile_chains"]):
        tile = tiles.get(index // target["tile_chains"])
        bit = index % target["tile_chains"]
        bterm = block.findBTerm(f"scan_tile_in[{index}]")
        tile_in = tile.findITerm(f"scan_in[{bit}]") if tile else None
        tile_out = tile.findITerm(f"scan_out[{bit}]") if tile else None
        entry = (bterm is not None and bterm.getNet() is not None and tile_in is not None
                 and tile_in.getNet() is not None
                 and any(item.getId() == tile_in.getNet().getId() for item in through_buffers(bterm.getNet())))
        exit_ = (tile_out is not None and tile_out.getNet() is not None
                 and f"scan_tile_out[{index}]" in [port.getName() for item in through_buffers(tile_out.getNet())
                                                   for port in item.getBTerms()])
        if not (entry and exit_):
            open_chains.append(index)
    result("tile_scan", not open_chains,
           f"{target['tiles'] * target['tile_chains'] - len(open_chains)} of "
           f"{target['tiles'] * target['tile_chains']} tile chains from scan_tile_in through the tiles to scan_tile_out"
           + (f", open: {open_chains[:8]}" if open_chains else ""))

print("check_floorplan: " + ("FAIL " + " ".join(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan targets
# ---------------------------------------------------------------
"""Hold a placed database and the flow's settings to the floorplan targets.

Checks utilization, core aspect, macro rows and orientations, keep-outs, pin
sides, routing and supply layers, the grade's derates and transition limits in
the constraints, and the scan chains. Runs itself under 'openroad -python'.
"""

import argparse
import fnmatch
import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Pin sides of the specification
PIN_SIDES = [
    ("south", ["req_*", "grant_*", "ts_value*", "clk_core", "clk_ts", "rst_core_n", "rst_ts_n", "scan_*"]),
    ("north", ["cfg_*", "map_*"]),
    ("west", ["thru_in_*"]),
    ("east", ["thru_out_*"]),
]
SUPPLY_NETS = {"VDD", "VSS"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
ROW_ORIENT = {"south": "MX", "middle": "MX", "north": "R0"}
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")

# Grade figures of the slow corner, and the transition limits
DERATES = {"data_late": 1.113, "clock_late": 1.146, "cell_early": 0.95, "net_late": 1.05, "net_early": 0.95}
# The placed design lies below the routed target by what the tree, the
# repairs and the post-route ECO add (3.95 points in run full_01)
TOLERANCE_UTILIZATION = 2.0
GROWTH_AFTER_PLACEMENT = 4.0
TOLERANCE_ASPECT = 0.02


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures.append(what)


# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------

def read_setup():
    text = (ROOT / "flow/setup.tcl").read_text()
    values = dict(re.findall(r"^set ::fp\((\w+)\)\s+(\S+)\s*$", text, flags=re.M))
    table = re.search(r"^set ::fp\(macros\) \{(.*?)^\}", text, flags=re.M | re.S)
    if not table:
        raise SystemExit("check_floorplan: FAIL, flow/setup.tcl has no macro table")
    macros = []
    for line in table.group(1).splitlines():
        fields = line.split()
        if len(fields) == 5:
            macros.append(dict(zip(["role", "master", "pattern", "row", "place"], fields)))
    for key in ("core_width", "core_height", "utilization", "aspect", "halo", "channel_min", "scan_chains"):
        if key not in values:
            raise SystemExit(f"check_floorplan: FAIL, flow/setup.tcl sets no ::fp({key})")
    return values, macros


def read_config():
    text = (ROOT / "flow/config.mk").read_text()
    return dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", text, flags=re.M))


# ---------------------------------------------------------------
# Database helpers
# ---------------------------------------------------------------

def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def clock_root(net):
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        name = inst.getMaster().getName()
        if "gcp" in name:
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def is_scan_register(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def check_outline(block, settings, report):
    core = block.getCoreArea()
    width = um(block, core.xMax() - core.xMin())
    height = um(block, core.yMax() - core.yMin())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used += area(block, master)
    utilization = 100.0 * used / (width * height)
    target = 100.0 * float(settings["utilization"])
    low = target - GROWTH_AFTER_PLACEMENT - TOLERANCE_UTILIZATION
    high = target + TOLERANCE_UTILIZATION
    report.check(low <= utilization <= high,
                 f"placed utilization {utilization:.2f}% within {low:.0f}% to {high:.0f}% "
                 f"({target:.0f}% routed, less up to {GROWTH_AFTER_PLACEMENT:.0f} points of later growth)")
    for name, size in (("core_width", width), ("core_height", height)):
        wanted = float(settings[name])
        report.check(abs(size - wanted) < 0.005, f"{name} {size:.2f} um against the fixed outline's {wanted:.2f} um")
    aspect = width / height
    wanted = float(settings["aspect"])
    report.check(abs(aspect / wanted - 1.0) <= TOLERANCE_ASPECT,
                 f"core aspect {aspect:.4f} ({width:.2f} x {height:.2f} um) against {wanted} +/- 2%")


def find_macros(block, table, report):
    found = {}
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for entry in table:
        matches = [inst for inst in blocks
                   if inst.getMaster().getName() == entry["master"] and fnmatch.fnmatchcase(inst.getName(), entry["pattern"])]
        report.check(len(matches) == 1, f"macro {entry['role']}: one {entry['master']} matching {entry['pattern']} ({len(matches)} found)")
        if len(matches) == 1:
            found[entry["role"]] = matches[0]
    report.check(len(blocks) == len(table), f"{len(blocks)} macros in the design, {len(table)} in the floorplan")
    return found


def check_macros(block, settings, table, found, report):
    core = block.getCoreArea()
    halo = float(settings["halo"])
    limit = 0.01
    boxes = {role: inst.getBBox() for role, inst in found.items()}

    def flush(value, edge):
        return abs(um(block, value - edge)) <= limit

    for entry in table:
        role = entry["role"]
        if role not in found:
            continue
        inst, box = found[role], boxes[role]
        orient = inst.getOrient()
        report.check(orient == ROW_ORIENT[entry["row"]],
                     f"macro {role}: orientation {orient}, {ROW_ORIENT[entry['row']]} wanted in the {entry['row']} row")
        if entry["row"] == "south":
            report.check(flush(box.yMin(), core.yMin()), f"macro {role}: flush with the core's south edge")
        if entry["row"] == "north":
            report.check(flush(box.yMax(), core.yMax()), f"macro {role}: flush with the core's north edge")
        if entry["place"] == "west" or entry["place"] == "1":
            report.check(flush(box.xMin(), core.xMin()), f"macro {role}: flush with the core's west edge")
        if entry["place"] == "east":
            report.check(flush(box.xMax(), core.xMax()), f"macro {role}: flush with the core's east edge")

        box_halo = inst.getHalo()
        sides = [] if box_halo is None else [box_halo.xMin(), box_halo.yMin(), box_halo.xMax(), box_halo.yMax()]
        report.check(bool(sides) and min(um(block, side) for side in sides) >= halo - limit,
                     f"macro {role}: keep-out of {halo} um on every side")

    # Middle row between the bands, in order, with its channels
    middle = sorted((entry for entry in table if entry["row"] == "middle"), key=lambda entry: int(entry["place"]))
    rows = {row: [boxes[e["role"]] for e in table if e["row"] == row and e["role"] in boxes] for row in ROW_ORIENT}
    if all(rows.values()) and all(entry["role"] in boxes for entry in middle):
        south_top = max(um(block, box.yMax()) for box in rows["south"])
        north_bottom = min(um(block, box.yMin()) for box in rows["north"])
        bottoms = {round(um(block, box.yMin()), 3) for box in rows["middle"]}
        report.check(len(bottoms) == 1, "middle row macros share one base line")
        lower = min(bottoms) - south_top
        upper = north_bottom - max(um(block, box.yMax()) for box in rows["middle"])
        report.check(lower >= 100.0 and upper >= 100.0,
                     f"logic bands of {lower:.0f} um below and {upper:.0f} um above the middle row")
        edges = [um(block, boxes[entry["role"]].xMin()) for entry in middle]
        report.check(edges == sorted(edges), "middle row order " + ", ".join(entry["role"] for entry in middle))
        gaps = [um(block, boxes[b["role"]].xMin() - boxes[a["role"]].xMax()) for a, b in zip(middle, middle[1:])]
        gaps.append(um(block, core.xMax() - boxes[middle[-1]["role"]].xMax()))
        report.check(min(gaps) >= float(settings["channel_min"]),
                     "middle row channels " + ", ".join(f"{gap:.1f}" for gap in gaps) + f" um, at least {settings['channel_min']}")
    else:
        report.check(False, "macro rows could not be measured")

    # Rows are cut at every keep-out, and the channels carry partial blockages
    crossing = 0
    for row in block.getRows():
        rbox = row.getBBox()
        for inst in found.values():
            box, hbox = inst.getBBox(), inst.getHalo()
            grow = [0, 0, 0, 0] if hbox is None else [hbox.xMin(), hbox.yMin(), hbox.xMax(), hbox.yMax()]
            if (rbox.xMin() < box.xMax() + grow[2] and box.xMin() - grow[0] < rbox.xMax()
                    and rbox.yMin() < box.yMax() + grow[3] and box.yMin() - grow[1] < rbox.yMax()):
                crossing += 1
    report.check(crossing == 0, f"no placement row enters a macro keep-out ({crossing} do)")
    partial = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() > 0 or blockage.isSoft()]
    report.check(len(partial) >= len(middle), f"{len(partial)} partial blockages over the middle row channels")


def check_pins(block, found, report):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name in SUPPLY_NETS or (bterm.getNet() is not None and bterm.getNet().getSigType() in ("POWER", "GROUND")):
            continue
        side = next((side for side, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if side is None:
            report.check(False, f"pin {name} has no side in the specification")
            continue
        sides.setdefault(side, []).append(bterm)

    def on_side(box, side):
        return {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[side]

    limits = {}
    if {"request_fifo", "capacity", "qos", "map", "state_a"} <= found.keys():
        limits["south"] = ("x", found["request_fifo"].getBBox().xMax(), found["capacity"].getBBox().xMin())
        limits["north"] = ("x", found["qos"].getBBox().xMax(), found["map"].getBBox().xMin())
        band = (max(found["request_fifo"].getBBox().yMax(), found["capacity"].getBBox().yMax()), found["state_a"].getBBox().yMin())
        limits["west"] = ("y",) + band
        limits["east"] = ("y",) + band
    else:
        report.check(False, "pin ranges could not be taken from the macros")

    for side, bterms in sides.items():
        wrong, outside, layers = [], [], set()
        for bterm in bterms:
            box = bterm.getBBox()
            pins = bterm.getBPins()
            if not pins or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                wrong.append(bterm.getName())
                continue
            for pin in pins:
                for shape in pin.getBoxes():
                    layers.add(shape.getTechLayer().getName())
            if not on_side(box, side):
                wrong.append(bterm.getName())
            if side in limits:
                axis, low, high = limits[side]
                middle = (box.xMin() + box.xMax()) / 2 if axis == "x" else (box.yMin() + box.yMax()) / 2
                if not low <= middle <= high:
                    outside.append(bterm.getName())
        report.check(not wrong, f"{len(bterms)} pins on the {side} edge" + (f", not placed there: {' '.join(sorted(wrong)[:6])}" if wrong else ""))
        report.check(not outside, f"{side} pins between the macros of their edge" + (f", outside: {' '.join(sorted(outside)[:6])}" if outside else ""))
        report.check(layers <= SIGNAL_LAYERS, f"{side} pins on {' '.join(sorted(layers))}")


def check_layers(block, config, report):
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check(low in SIGNAL_LAYERS and high == "Metal5", f"signal routing from {low} to {high}, at most Metal5")

    used = set()
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            report.check(False, f"supply net {name} exists")
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
        pins = {shape.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        report.check(pins == {"TopMetal1"}, f"{name} pins on {' '.join(sorted(pins)) or 'no layer'}, TopMetal1 wanted")
    report.check(used <= SUPPLY_LAYERS and {"Metal1", "Metal5", "TopMetal1"} <= used,
                 f"power grid on {' '.join(sorted(used))}, Metal1 Metal5 TopMetal1 wanted")

    wired = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    if wired:
        high_shapes = 0
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    high_shapes += 1
        report.check(high_shapes == 0, f"signal wires of {len(wired)} nets on Metal1 to Metal5 only ({high_shapes} shapes above)")
    else:
        print("check_floorplan: note, no signal wires yet, only the layer settings and pins are checked")


def check_constraints(report):
    grade = (ROOT / "constraints/grade.tcl").read_text()
    row = re.search(r"^\s*slow\s+\{([^}]*)\}", grade, flags=re.M)
    values = [float(value) for value in row.group(1).split()] if row else []
    report.check(dict(zip(DERATES, values)) == DERATES,
                 "slow corner derates " + " ".join(f"{k}={v}" for k, v in zip(DERATES, values)))
    for option in ("-late  -cell_delay -data", "-late  -cell_delay -clock", "-early -cell_delay -data",
                   "-early -cell_delay -clock", "-late  -net_delay", "-early -net_delay"):
        report.check(f"set_timing_derate {option}" in grade, f"set_timing_derate {' '.join(option.split())} applied")
    report.check(re.search(r"^set_max_transition 0\.8 \[current_design\]", grade, flags=re.M) is not None,
                 "maximum transition 0.8 ns on data")
    report.check(re.search(r"^set_max_transition -clock_path 0\.4 \[all_clocks\]", grade, flags=re.M) is not None,
                 "maximum transition 0.4 ns on clocks")
    for sdc in ("constraints/ussch_func.sdc", "constraints/ussch_shift.sdc"):
        text = (ROOT / sdc).read_text()
        report.check(re.search(r"^source .*grade\.tcl", text, flags=re.M) is not None, f"{sdc} sources the grade")


def follow(net, chain_ports):
    """The scan registers and output port reached from a net, through buffers."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() in chain_ports:
                return None, bterm.getName()
        scan_loads = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
        if scan_loads:
            return scan_loads, None
        buffers = [iterm.getInst() for iterm in loads(net) if iterm.getInst().getMaster().getName().startswith(PASS_THROUGH)]
        next_net = None
        for buffer in buffers:
            output = next(iterm for iterm in buffer.getITerms() if iterm.isOutputSignal())
            if output.getNet() is not None:
                candidate = output.getNet()
                if any(i.getMTerm().getName() == "SCD" for i in loads(candidate)) or any(
                        b.getName() in chain_ports for b in candidate.getBTerms()):
                    next_net = candidate
                    break
                next_net = next_net or candidate
        if next_net is None:
            return None, None
        net = next_net
    return None, None


def check_scan(block, settings, report):
    chains = int(settings["scan_chains"])
    registers = [inst for inst in block.getInsts() if is_scan_register(inst)]
    outputs = {f"scan_out[{index}]" for index in range(chains)}
    seen = set()
    lengths = []
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            report.check(False, f"scan chain {index} has an input port")
            continue
        members, end = [], None
        scan_loads, end = follow(port.getNet(), outputs)
        while scan_loads:
            if len(scan_loads) != 1:
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            members.append(inst)
            scan_loads, end = follow(inst.findITerm("Q").getNet(), outputs)
        report.check(end == f"scan_out[{index}]",
                     f"scan chain {index}: {len(members)} registers from scan_in[{index}] to {end}")
        lengths.append(len(members))

        domains = [clock_root(inst.findITerm("CLK").getNet()) for inst in members]
        if index < chains - 1:
            report.check(set(domains) == {"clk_core"}, f"scan chain {index}: clk_core registers only")
        else:
            split = domains.index("clk_ts") if "clk_ts" in domains else len(domains)
            report.check(set(domains[:split]) == {"clk_core"} and set(domains[split:]) <= {"clk_ts"} and split < len(domains),
                         f"scan chain {index}: {split} clk_core registers, then {len(domains) - split} clk_ts registers")
        if members:
            last = members[-1]
            functional = [iterm for iterm in loads(last.findITerm("Q").getNet())
                          if iterm.getMTerm().getName() != "SCD" and not iterm.getInst().getMaster().getName().startswith(PASS_THROUGH)]
            first_stage = (len(functional) == 1 and functional[0].getMTerm().getName() == "D"
                           and is_scan_register(functional[0].getInst()))
            report.check(not first_stage, f"scan chain {index} does not end on a synchronizer's first stage ({last.getName()})")

    report.check(len(lengths) == chains and max(lengths) - min(lengths) <= 1,
                 f"{len(lengths)} scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers, {chains} balanced within one wanted")
    report.check(len(seen) == len(registers), f"{len(seen)} of {len(registers)} scan registers on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    args = parser.parse_args()

    settings, table = read_setup()
    config = read_config()
    report = Report()

    path = pathlib.Path(args.odb)
    if not path.exists():
        print(f"check_floorplan: FAIL, no database {path}")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    print(f"check_floorplan: {path}")

    check_outline(block, settings, report)
    found = find_macros(block, table, report)
    check_macros(block, settings, table, found, report)
    check_pins(block, found, report)
    check_layers(block, config, report)
    check_constraints(report)
    check_scan(block, settings, report)

    if report.failures:
        print(f"check_floorplan: FAIL, {len(report.failures)} of the checks above")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

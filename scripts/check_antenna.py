#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_antenna.py    Antenna ratios of the GDS, macros' metal and gates included
# ---------------------------------------------------------------
"""Run the kit's antenna deck on a GDS in the strict reading, and fail on
every gate whose ratio breaks it.

The kit's deck flags a gate's net once as protected when a diode or a
driver joins it anywhere, whatever the layer. In the strict reading a
diffusion counts only from the metal that joins it: for each layer the
ratio of a net's gate is taken as 0 when diffusion of more than 0.16 um2
is joined up to that layer, and as the layer's area over the gate area
otherwise, and the cumulative sums are judged without the diode flag. The
deck reads the GDS flat, so the metal and gates inside the SRAM macros
count, which the technology LEF abstracts and check_antennas do not see.

The strict deck is written at run time into the output folder from the
kit's own deck, by three substitutions and the deck's folder; the check
fails when any of them does not match exactly once. It fails on any marker
of the deck's rules with no figure (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i), on
any via marker (Ant.d, limit 20), and on any cumulative metal ratio (Ant.b)
over METAL_STANDS times the deck's limit (200), which is read from the
report with the via limit. A metal ratio from the
limit up to that bound is listed as standing. Given --odb, each marker is
named by the instance whose outline holds it, with the nets of its input
pins; this runs under 'openroad -python'.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

ODB_NEEDED = "--odb" in sys.argv
if ODB_NEEDED:
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
METAL_STANDS = 1.10
# (pattern, replacement) of the strict reading, each to match exactly once
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
# Categories that the report must hold, whether or not they have items
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS]
            + [f"Ant.d_{v}" for v in VIAS])


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != 1:
            raise SystemExit(f"check_antenna: FAIL, '{pattern}' matches {count} times in {kit_deck}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"check_antenna: FAIL, script_dir is set {count} times in {kit_deck}")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


def read_report(path):
    root = ET.parse(path).getroot()
    categories = {c.findtext("name"): c.findtext("description") or "" for c in root.iter("category")
                  if c.findtext("name")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise SystemExit(f"check_antenna: FAIL, {path} has no category {' '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in [] if items is None else list(items):
        category = item.findtext("category", "").strip("'")
        values, box = {}, None
        found = item.find("values")
        for value in [] if found is None else list(found):
            text = value.text or ""
            polygon = re.match(r"polygon: \((.*)\)$", text)
            named = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if polygon:
                points = [tuple(map(float, p.split(","))) for p in polygon.group(1).split(";")]
                box = (min(x for x, _ in points), min(y for _, y in points),
                       max(x for x, _ in points), max(y for _, y in points))
            elif named:
                values[named.group(1)] = float(named.group(2))
            else:
                raise SystemExit(f"check_antenna: FAIL, unread value '{text}' in a {category} item")
        if box is None:
            raise SystemExit(f"check_antenna: FAIL, a {category} item has no polygon")
        markers.append((category, box, values))
    # The limits that the deck judged by, from its descriptions
    limits = {}
    for kind, name in (("metal", "Ant.b_Metal1"), ("via", "Ant.d_Via1")):
        stated = re.search(r"= ([0-9.]+)\.$", categories[name])
        if not stated:
            raise SystemExit(f"check_antenna: FAIL, no limit in the description of {name}")
        limits[kind] = float(stated.group(1))
    return markers, limits


def judge(category, values, limit_metal, limit_via):
    """Ratio, limit and verdict of one marker: FAIL, stands or pass."""
    kind, _, layer = category.partition("_")
    if kind == "Ant.b" and layer in METALS:
        name = METALS[layer]
    elif kind == "Ant.d" and layer in VIAS:
        name = VIAS[layer]
    elif kind in ("Ant.e", "Ant.f"):
        return None, None, "FAIL"            # the strict deck sets no diode flag
    else:
        return None, None, "FAIL"
    if name not in values:
        return None, None, "FAIL"
    ratio = values[name]
    if kind == "Ant.b":
        return ratio, limit_metal, "FAIL" if ratio > METAL_STANDS * limit_metal else "stands"
    return ratio, limit_via, "FAIL"


def owners(boxes, odb_path):
    """Instance holding each box, with the nets of its input pins."""
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = []
    insts = [(inst, inst.getBBox()) for inst in block.getInsts()]
    for x0, y0, x1, y1 in boxes:
        cx, cy = round((x0 + x1) / 2 * dbu), round((y0 + y1) / 2 * dbu)
        name = "no instance"
        for inst, b in insts:
            if b.xMin() <= cx <= b.xMax() and b.yMin() <= cy <= b.yMax():
                if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                    continue
                nets = sorted(f"{it.getMTerm().getName()}:{it.getNet().getName()}" for it in inst.getITerms()
                              if it.isInputSignal() and it.getNet() is not None)
                name = f"{inst.getName()} ({inst.getMaster().getName()}; {' '.join(nets) or 'no input nets'})"
                if inst.getMaster().isBlock():
                    name = f"{inst.getName()} ({inst.getMaster().getName()}, a gate inside the macro)"
                break
        found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ussch")
    parser.add_argument("--odb", help="database of the GDS, to name each marker's instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit_deck = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DECK
    if not kit_deck.exists():
        print(f"check_antenna: FAIL, no deck {kit_deck}")
        return 1
    gds = pathlib.Path(args.gds).resolve()
    if not gds.exists():
        print(f"check_antenna: FAIL, no GDS {gds}")
        return 1
    deck = strict_deck(kit_deck, out)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={out / 'deck.log'}", "-rd", f"threads={args.threads}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"check_antenna: FAIL, the deck did not end in {args.timeout} s")
        return 1
    (out / "klayout.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not report.exists():
        print(f"check_antenna: FAIL, klayout exit {run.returncode}, see {out / 'klayout.log'}")
        return 1

    markers, limits = read_report(report)
    limit_metal, limit_via = limits["metal"], limits["via"]
    names = owners([box for _, box, _ in markers], args.odb) if args.odb else [""] * len(markers)

    # One row per marker, and per gate its worst layer
    rows, gates = [], {}
    for (category, box, values), owner in zip(markers, names):
        ratio, limit, verdict = judge(category, values, limit_metal, limit_via)
        rows.append((category, box, ratio, limit, verdict, owner))
        key = (box, owner)
        rank = lambda row: (row[4] == "FAIL", float("inf") if row[2] is None else row[2])
        if key not in gates or rank(rows[-1]) > rank(gates[key]):
            gates[key] = rows[-1]
    with open(out / "antenna.tsv", "w") as tsv:
        tsv.write("category\tx0_um\ty0_um\tx1_um\ty1_um\tratio\tlimit\tverdict\tinstance\n")
        for category, box, ratio, limit, verdict, owner in rows:
            tsv.write("\t".join([category, *(f"{v:.3f}" for v in box), "" if ratio is None else f"{ratio:.1f}",
                                 "" if limit is None else f"{limit:g}", verdict, owner]) + "\n")

    failed = [g for g in gates.values() if g[4] == "FAIL"]
    standing = [g for g in gates.values() if g[4] == "stands"]
    for category, box, ratio, limit, verdict, owner in sorted(gates.values(), key=lambda r: -(r[2] or 1e9)):
        figure = "no figure" if ratio is None else f"{ratio:.1f} against {limit:g}"
        print(f"check_antenna: {verdict} {category} {figure} at ({box[0]:.2f}, {box[1]:.2f}) {owner}".rstrip())
    print(f"check_antenna: {len(markers)} markers on {len(gates)} gates: {len(failed)} fail, "
          f"{len(standing)} stand (metal ratio up to {METAL_STANDS * limit_metal:g})")
    if failed:
        print(f"check_antenna: FAIL, {len(failed)} gates, see {out / 'antenna.tsv'}")
        return 1
    print("check_antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Hand-off views against the netlist, the final database and flat timing
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ramie_ois"
EAST_PREFIXES = ("line_", "coord_")
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CORNERS = ("SS", "FF")
SIDE_NAMES = {"max": "setup", "min": "hold"}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if condition:
            print(f"pass: {message}")
        else:
            print(f"FAIL: {message}")
            self.failures += 1

    def fail(self, message):
        self.check(False, message)

    @staticmethod
    def note(message):
        print(f"note: {message}")


def read_file(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path.read_text()


# Netlist ports

def netlist_ports(path):
    text = read_file(path)
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no module {TOP}")
    header = [name.strip() for name in match.group(1).split(",")]
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(2), re.M)
    if sorted(header) != sorted(name for _, _, _, name in declared):
        raise Failure(f"{path}: the port list and the declarations of {TOP} differ")
    bits = {}
    for direction, msb, lsb, name in declared:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return declared, bits


def write_parent(declared, path):
    names = [name for _, _, _, name in declared]
    lines = [f"module parent ({', '.join(names)});"]
    for direction, msb, lsb, name in declared:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {TOP} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Abstract LEF

def lef_macro(path):
    statements = []
    for number, line in enumerate(read_file(path).splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.rstrip(";").split()))
    macro = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for number, words in statements:
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] == TOP:
                macro = {"size": None, "origin": None, "foreign": None}
            continue
        if macro is None:
            continue
        if keyword == "END" and len(words) > 1 and words[1] == TOP:
            break
        if keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif keyword == "END" and len(words) > 1 and pin is not None:
            pin = None
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT":
            section = "port"
        elif keyword == "END":
            section = None
            layer = None
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN":
            macro["foreign"] = tuple(float(word) for word in words[2:4])
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            if pin is not None:
                pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            coordinates = [float(word) for word in words[1:] if word != "MASK"][-4:]
            box = (layer, *coordinates)
            if section == "obs":
                obstructions.append(box)
            elif section == "port" and pin is not None:
                pin["shapes"].append(box)
            else:
                raise Failure(f"{path}:{number}: a rectangle outside a port or the obstructions")
        elif keyword in ("CLASS", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pass
        else:
            raise Failure(f"{path}:{number}: statement {keyword} is not read by this check")
    if macro is None:
        raise Failure(f"{path}: no MACRO {TOP}")
    if macro["size"] is None:
        raise Failure(f"{path}: MACRO {TOP} has no SIZE")
    return macro, pins, obstructions


def covered_share(boxes, width, height):
    """Share of the block that the union of the boxes covers."""
    clipped = [(max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2)) for x1, y1, x2, y2 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in clipped if x1 <= left and x2 >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area / (width * height)


def print_pin_map(declared, pins, width):
    rows = []
    for direction, msb, lsb, name in declared:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            names = [f"{name}[{index}]" for index in range(low, high + 1)]
            label = f"{name}[{msb}:{lsb}]"
        else:
            names = [name]
            label = name
        shapes = [box for bit in names if bit in pins for box in pins[bit]["shapes"]]
        if not shapes:
            continue
        if all(box[1] < 5e-4 for box in shapes):
            edge = "west"
        elif all(abs(box[3] - width) < 5e-4 for box in shapes):
            edge = "east"
        else:
            edge = "other"
        bottom = min(box[2] for box in shapes)
        top = max(box[4] for box in shapes)
        layers = ",".join(sorted({box[0] for box in shapes}))
        rows.append((edge, -top, label, direction, len(names), bottom, top, layers))
    for edge, _, label, direction, count, bottom, top, layers in sorted(rows):
        print(f"pin map: {edge:5} {label:18} {direction:6} {count:3} y {bottom:8.3f} to {top:8.3f} um on {layers}")


# Final database

DATABASE_QUERY = """
read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach wire [$net getSWires] {{
    foreach box [$wire getWires] {{
      if {{[$box isVia] || [$box getWireShapeType] ne "STRIPE"}} continue
      puts "STRAP [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
puts DONE
"""


def database_layout(odb, work):
    if not odb.is_file():
        raise Failure(f"{odb} not found")
    script = work / "database.tcl"
    script.write_text(DATABASE_QUERY.format(odb=odb))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    (work / "database.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        raise Failure(f"openroad could not read {odb} (see {work / 'database.log'})")
    die = None
    straps = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["DIE"]:
            units = float(words[1])
            die = tuple(int(word) / units for word in words[2:6])
        elif words[:1] == ["STRAP"]:
            box = tuple(round(int(word) / units, 3) for word in words[3:7])
            straps.setdefault((words[1], words[2]), set()).add(box)
    if die is None:
        raise Failure(f"no die area in {odb}")
    return die, straps


# Timing sessions

def timing_session(process, views, sdc, parent, work):
    environment = dict(os.environ, CHECK_VIEWS=str(views), CHECK_PROCESS=process,
                       CHECK_SDC=str(sdc), CHECK_PARENT=str(parent))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = work / f"timing_{process}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/check_views.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=work)
    lines = log.read_text().splitlines()
    if result.returncode != 0 or f"DONE {process}" not in lines:
        errors = [line for line in lines if line.startswith("Error")]
        raise Failure(f"the {process} session did not finish (exit {result.returncode}; "
                      f"{errors[-1] if errors else 'no error line'}; see {log})")
    session = {"libports": {}, "slacks": {}, "references": {}, "insertion": {}, "clocks": set()}
    for line in lines:
        words = line.split()
        if words[:1] == ["LIBPORT"]:
            session["libports"].setdefault(words[1], {})[words[2]] = words[3]
        elif words[:1] == ["CLOCKPORT"]:
            session["clocks"].add(words[2])
        elif words[:1] == ["SLACK"]:
            session["slacks"][(words[1], words[2], words[3])] = float(words[4])
        elif words[:1] == ["REFERENCE"]:
            session["references"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["INSERTION"]:
            session["insertion"][words[1]] = (int(words[2]), float(words[3]), words[4],
                                              float(words[5]), words[6], float(words[7]))
    return session


def print_ports(title, rows):
    print(f"  {title}")
    for difference, port, flat, model in rows:
        print(f"    {port:18} flat {flat:+9.1f} ps  model {model:+9.1f} ps  model less flat {difference:+7.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=ROOT / "build/flow/views", type=Path)
    parser.add_argument("--odb", default=ROOT / "build/flow/6_final.odb", type=Path)
    parser.add_argument("--sdc", default=ROOT / "constraints/func.sdc", type=Path)
    parser.add_argument("--work", default=ROOT / "build/views_check", type=Path)
    parser.add_argument("--tolerance", default=5.0, type=float, help="ps between parent and flat slack")
    parser.add_argument("--optimism", default=2.0, type=float, help="ps that the parent may read better than flat")
    parser.add_argument("--shown", default=5, type=int, help="ports listed at each end of the range")
    parser.add_argument("--pin-map", action="store_true", help="also list each port's edge and span")
    options = parser.parse_args()
    views = options.views.resolve()
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    print(f"views {views}, database {options.odb}")

    # Ports against the netlist
    declared, bits = netlist_ports(views / f"{TOP}.v")
    macro, pins, obstructions = lef_macro(views / f"{TOP}.lef")
    width, height = macro["size"]
    missing = [name for name in bits if name not in pins]
    report.check(not missing, f"{len(bits)} netlist ports, {len(bits) - len(missing)} of them LEF pins"
                 + (f" (missing: {', '.join(missing[:8])})" if missing else ""))
    wrong_direction = [name for name in bits if name in pins and (pins[name]["direction"] or "").lower() != bits[name]]
    report.check(not wrong_direction, "LEF pin directions as in the netlist"
                 + (f" (not: {', '.join(wrong_direction[:8])})" if wrong_direction else ""))
    misplaced = []
    for name in bits:
        if name not in pins:
            continue
        east = name.startswith(EAST_PREFIXES)
        shapes = pins[name]["shapes"]
        on_edge = shapes and all(abs(box[3 if east else 1] - (width if east else 0.0)) < 5e-4 for box in shapes)
        if not on_edge:
            misplaced.append(name)
    east_count = sum(name.startswith(EAST_PREFIXES) for name in bits)
    report.check(not misplaced, f"pin edges: {east_count} line and coordinate pins east, "
                 f"{len(bits) - east_count} others west"
                 + (f" (off their edge: {', '.join(misplaced[:8])})" if misplaced else ""))
    if options.pin_map:
        print_pin_map(declared, pins, width)
    signal_layers = sorted({box[0] for name in bits if name in pins for box in pins[name]["shapes"]})
    report.note(f"signal pins on {', '.join(signal_layers) or 'no layer'}")
    extra = sorted(name for name, pin in pins.items() if name not in bits and pin["use"] not in ("POWER", "GROUND"))
    if extra:
        report.fail(f"LEF signal pins that the netlist lacks: {', '.join(extra[:8])}")

    # Size, origin and obstructions
    die, straps = database_layout(options.odb.resolve(), work)
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    report.check(die[:2] == (0.0, 0.0) and die_size == (round(width, 3), round(height, 3)),
                 f"LEF SIZE {width:g} by {height:g} against the final die {die_size[0]:g} by {die_size[1]:g} "
                 f"from ({die[0]:g}, {die[1]:g})")
    origin = macro["origin"] or (0.0, 0.0)
    foreign = macro["foreign"] or (0.0, 0.0)
    report.check(origin == (0.0, 0.0) and foreign == (0.0, 0.0),
                 f"origin {origin[0]:g} {origin[1]:g}" + ("" if macro["origin"] else " (no ORIGIN statement)")
                 + f", FOREIGN offset {foreign[0]:g} {foreign[1]:g}")
    obstruction_layers = sorted({box[0] for box in obstructions}, key=lambda name: (len(name), name))
    report.note(f"obstructions on {', '.join(obstruction_layers) or 'no layer'}")
    for layer in SIGNAL_LAYERS:
        boxes = [box[1:] for box in obstructions if box[0] == layer]
        share = covered_share(boxes, width, height) if boxes else 0.0
        extent = ""
        if boxes:
            extent = (f", from ({min(box[0] for box in boxes):g}, {min(box[1] for box in boxes):g}) "
                      f"to ({max(box[2] for box in boxes):g}, {max(box[3] for box in boxes):g})")
        report.check(share > 1 - 1e-9, f"{layer} obstruction covers {100 * share:.2f}% of the block{extent}")

    # Supply pins against the grid's straps
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    report.check(len(supplies) >= 2, f"supply pins: {', '.join(supplies) or 'none'}")
    for name in supplies:
        layers = sorted({box[0] for box in pins[name]["shapes"]})
        report.note(f"{name} pin layers: {', '.join(layers)}")
        for layer in SUPPLY_LAYERS:
            shapes = {tuple(round(value, 3) for value in box[1:]) for box in pins[name]["shapes"] if box[0] == layer}
            drawn = straps.get((name, layer), set())
            if not shapes:
                report.fail(f"{name} has no pin on {layer} (the database has {len(drawn)} {layer} straps)")
            else:
                report.check(shapes == drawn, f"{name} {layer} pin: {len(shapes)} shapes against "
                             f"{len(drawn)} straps in the database")

    # Liberty ports, and the model in a parent against flat timing
    parent = work / "parent.v"
    write_parent(declared, parent)
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {process: pool.submit(timing_session, process, views, options.sdc.resolve(), parent, work)
                   for process in CORNERS}
        sessions = {}
        for process, future in futures.items():
            try:
                sessions[process] = future.result()
            except Failure as error:
                report.fail(str(error))
    for process, session in sessions.items():
        for library in (f"{TOP}_{process}", f"{TOP}_{process}_early"):
            libports = session["libports"].get(library, {})
            absent = [name for name in bits if name not in libports]
            report.check(not absent, f"{library} has {len(bits) - len(absent)} of the {len(bits)} netlist ports"
                         + (f" (missing: {', '.join(absent[:8])})" if absent else ""))
            wrong = [name for name in bits if name in libports and libports[name] != bits[name]]
            report.check(not wrong, f"{library} directions as in the netlist"
                         + (f" (not: {', '.join(wrong[:8])})" if wrong else ""))
            others = sorted(name for name in libports if name not in bits)
            if others:
                report.note(f"{library} also has {', '.join(others)}, which the netlist lacks")

    # Every port's slack, model in the parent against flat
    for process in CORNERS:
        if process not in sessions:
            continue
        session = sessions[process]
        slacks = session["slacks"]
        for clock, (sinks, latest, latest_pin, earliest, earliest_pin, mean) in sorted(session["insertion"].items()):
            report.note(f"{process}: {clock} insertion over {sinks} sinks {earliest:.1f} to {latest:.1f} ps, "
                        f"mean {mean:.1f} ps (latest {latest_pin}, earliest {earliest_pin})")
        for clock, (pin, late, early) in sorted(session["references"].items()):
            report.note(f"{process}: budgets on {clock} count from {pin}, {late:.1f} ps late and "
                        f"{early:.1f} ps early after the clock net's first load")
        ports = [name for name in bits if name not in session["clocks"]]
        if not ports:
            report.fail(f"{process}: no port to compare")
        for side in ("max", "min"):
            check = SIDE_NAMES[side]
            rows = []
            for port in ports:
                flat = slacks.get(("flat", side, port))
                model = slacks.get(("parent", side, port))
                if flat is None and model is None:
                    continue
                if flat is None or model is None:
                    report.fail(f"{process} {check} {port}: timed only "
                                f"{'flat' if model is None else 'in the parent'} "
                                f"({(flat if model is None else model):+.1f} ps)")
                    continue
                rows.append((model - flat, port, flat, model))
            untimed = [port for port in ports if ("flat", side, port) not in slacks
                       and ("parent", side, port) not in slacks]
            if untimed:
                report.note(f"{process} {check}: no path on either side through {', '.join(untimed)}")
            if not rows:
                report.fail(f"{process} {check}: no port timed on both sides")
                continue
            rows.sort(reverse=True)
            outside = [row for row in rows if row[0] > options.optimism or row[0] < -options.tolerance]
            worst_flat = min(rows, key=lambda row: row[2])
            worst_model = min(rows, key=lambda row: row[3])
            report.check(not outside, f"{process} {check}: {len(rows)} ports, model less flat "
                         f"{rows[-1][0]:+.1f} to {rows[0][0]:+.1f} ps (allowed {-options.tolerance:+g} to "
                         f"{options.optimism:+g}), {len(outside)} outside; worst flat {worst_flat[2]:+.1f} ps "
                         f"({worst_flat[1]}), worst model {worst_model[3]:+.1f} ps ({worst_model[1]})")
            print_ports("most optimistic", rows[:options.shown])
            print_ports("most pessimistic", rows[::-1][:options.shown])
            if outside:
                print_ports(f"outside the window ({len(outside)}, the first 20)", outside[:20])

    print(f"CHECK VIEWS {'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}")
        print("CHECK VIEWS FAIL: the check could not finish")
        sys.exit(1)

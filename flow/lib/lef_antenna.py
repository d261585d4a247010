# Antenna areas of a hardened block's signal pins, written into its abstract
# LEF from the block's final database. Run by abstract.tcl as
# openroad -python, with ODB, LEF and REPORT in the environment, and for a
# routed block INSIDE, the verbose report of check_antennas on it.

import collections
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()


def layer_sum(entries):
    return sum(area for area, _ in entries)


def via_cut_area(via):
    area = 0.0
    for box in via.getBoxes():
        if box.getTechLayer().getType() == "CUT":
            area += box.getDX() * box.getDY() / micron**2
    return area


# Areas of each pin's net inside the block
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    record = {"gate": 0.0, "diff": 0.0, "metal": {}, "cut": {}, "level": 0, "layer": None}
    pins[bterm.getName()] = record
    if net is None:
        continue

    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        record["diff"] += layer_sum(mterm.getDiffArea())
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            record["gate"] += layer_sum(model.getGateArea())

    # The block joins its gates and diodes to the pin at its highest layer
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > record["level"]:
                record["level"] = layer.getRoutingLevel()
                record["layer"] = layer.getName()

    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cut = next(box.getTechLayer() for box in via.getBoxes()
                           if box.getTechLayer().getType() == "CUT")
                record["cut"][cut.getName()] = record["cut"].get(cut.getName(), 0.0) + via_cut_area(via)
                continue
            layer = shape.getTechLayer()
            area = shape.getDX() * shape.getDY() / micron**2
            record["metal"][layer.getName()] = record["metal"].get(layer.getName(), 0.0) + area
            if layer.getRoutingLevel() > record["level"]:
                record["level"] = layer.getRoutingLevel()
                record["layer"] = layer.getName()


# Cumulative ratio inside the block, the highest of the pin net's gates on
# each layer
inside = collections.defaultdict(dict)
if os.environ.get("INSIDE"):
    net = layer = ratio = None
    for line in open(os.environ["INSIDE"]):
        words = line.split()
        if words[:1] == ["Net:"]:
            net = words[1].replace("\\", "")
        elif words[:1] == ["Layer:"]:
            layer = words[1]
        elif line.strip().startswith("Cumulative area ratio:"):
            ratio = float(words[-1])
        elif line.strip().endswith("(Cumulative area)") and ratio is not None:
            inside[net][layer] = max(inside[net].get(layer, 0.0), ratio)
            ratio = None
    for name, record in pins.items():
        net = block.findBTerm(name).getNet()
        key = net.getName().replace("\\", "") if net is not None else None
        if record["gate"] > 0 and key not in inside:
            sys.exit(f"{os.environ['INSIDE']} has no ratio of net {key} of pin {name}")
        record["car"] = inside.get(key, {})


def antenna_lines(name):
    record = pins[name]
    lines = []
    for layer in sorted(record["metal"], key=lambda layer: tech.findLayer(layer).getNumber()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {record['metal'][layer]:.4f} LAYER {layer} ;")
    for layer in sorted(record["cut"], key=lambda layer: tech.findLayer(layer).getNumber()):
        lines.append(f"    ANTENNAPARTIALCUTAREA {record['cut'][layer]:.4f} LAYER {layer} ;")
    if record["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {record['diff']:.4f} LAYER {record['layer']} ;")
    if record["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {record['gate']:.4f} LAYER {record['layer']} ;")
        for layer in sorted(record.get("car", {}), key=lambda layer: tech.findLayer(layer).getNumber()):
            keyword = "ANTENNAMAXAREACAR" if tech.findLayer(layer).getType() == "ROUTING" else "ANTENNAMAXCUTCAR"
            lines.append(f"      {keyword} {record['car'][layer]:.2f} LAYER {layer} ;")
    return lines


# Rewrite the LEF with the areas after each pin's USE line
lef_path = os.environ["LEF"]
text = open(lef_path).read().splitlines()
result = []
pin = None
use = None
written = {}
for line in text:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        use = None
    elif words[:1] == ["USE"] and pin is not None:
        use = words[1]
        result.append(line)
        if use in ("SIGNAL", "CLOCK"):
            if pin not in pins:
                sys.exit(f"LEF pin {pin} is no terminal of {block.getName()}")
            written[pin] = antenna_lines(pin)
            result.extend(written[pin])
        continue
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    result.append(line)

# Every signal pin needs an area that the top can judge its net by
missing = sorted(name for name, lines in written.items()
                 if pins[name]["gate"] <= 0 and pins[name]["diff"] <= 0)
unwritten = sorted(set(pins) - set(written))
with open(os.environ["REPORT"], "w") as report:
    report.write(f"{'pin':24} {'layer':10} {'gate um2':>10} {'diff um2':>10} {'metal um2':>10}\n")
    for name in sorted(written):
        record = pins[name]
        report.write(f"{name:24} {str(record['layer']):10} {record['gate']:10.4f} {record['diff']:10.4f} "
                     f"{sum(record['metal'].values()):10.2f}\n")
for name in unwritten:
    print(f"Error: terminal {name} has no signal pin in {lef_path}")

# A placed block has its scan inputs still open, so only the routed one must
# have an area on every pin
routed = bool(os.environ.get("INSIDE"))
for name in missing:
    print(f"{'Error' if routed else 'Warning'}: pin {name} reaches no gate and no diffusion, "
          "so it has no antenna area")
if unwritten or (missing and routed):
    sys.exit(1)

with open(lef_path + ".new", "w") as lef:
    lef.write("\n".join(result) + "\n")
os.replace(lef_path + ".new", lef_path)
inputs = [pins[name]["gate"] for name in written if pins[name]["gate"] > 0]
outputs = [pins[name]["diff"] for name in written if pins[name]["diff"] > 0]
print(f"antenna areas on {len(written) - len(missing)} of {len(written)} pins: gate area on {len(inputs)} "
      f"({min(inputs):.4f} to {max(inputs):.4f} um2), diffusion on {len(outputs)} "
      f"({min(outputs):.4f} to {max(outputs):.4f} um2)")

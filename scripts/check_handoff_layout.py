#!/usr/bin/env python3
"""Read the hand-off LEF and GDS together: size, pins, supply pins and obstructions."""
import re
import sys

import klayout.db as kdb

# Layer numbers of the kit's GDS: drawing, pin (251) and label (2) datatypes by metal
METALS = {f"M{index}": number for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)
SUPPLIES = {"VDD", "VSS"}
SUPPLY_LAYERS = ("M8", "M9")
SIGNAL_LAYERS = tuple(f"M{index}" for index in range(1, 8))


def fail(text):
    print(f"HANDOFF LAYOUT FAIL: {text}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {macro.group(1)} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        layer = None
        rects = []
        for line in pin.group(2).splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    fail(f"{path}: pin {pin.group(1)} has an unparsed line: {line.strip()}")
                rects.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "VIA":
                rects.append((words[-2] if words[-1] == ";" else words[-1], None))
            else:
                fail(f"{path}: pin {pin.group(1)} has an unparsed line: {line.strip()}")
        pins[pin.group(1)] = rects
    if not pins:
        fail(f"{path}: MACRO {macro.group(1)} has no PIN")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, body


def main():
    if len(sys.argv) != 3:
        fail("usage: check_handoff_layout.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    name, size, pins, body = read_lef(lef_path)

    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        fail(f"{gds_path} has top cells {[cell.name for cell in tops]}, the LEF has {name}")
    top = tops[0]
    dbu = layout.dbu

    # Outline
    die_index = layout.find_layer(*DIE_LAYER)
    if die_index is None or top.shapes(die_index).is_empty():
        fail(f"{gds_path} has no die area on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    die = kdb.Region(top.shapes(die_index)).bbox()
    gds_size = (round(die.width() * dbu, 4), round(die.height() * dbu, 4))
    if die.left != 0 or die.bottom != 0 or gds_size != size:
        fail(f"size: LEF {size[0]} x {size[1]} um, GDS die {die.left * dbu},{die.bottom * dbu} {gds_size[0]} x {gds_size[1]} um")
    print(f"Size: {size[0]} x {size[1]} um in both")

    # Pin shapes and their labels in the GDS
    gds_pins = {}
    for metal, number in METALS.items():
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        if pin_index is None:
            continue
        shapes = kdb.Region(top.shapes(pin_index))
        labels = [] if label_index is None else [shape.text for shape in top.shapes(label_index).each() if shape.is_text()]
        for label in labels:
            point = kdb.Point(label.x, label.y)
            hits = [polygon for polygon in shapes.each() if polygon.inside(point) or polygon.bbox().contains(point)]
            if len(hits) != 1:
                fail(f"GDS label {label.string} on {metal} stands on {len(hits)} pin shapes")
            gds_pins.setdefault(label.string, []).append((metal, hits[0]))

    signal_pins = {pin for pin in pins if pin not in SUPPLIES}
    missing = sorted(signal_pins - set(gds_pins))
    extra = sorted(set(gds_pins) - signal_pins - SUPPLIES)
    if missing or extra:
        fail(f"pin names differ: {len(missing)} only in the LEF (such as {missing[:3]}), "
             f"{len(extra)} only in the GDS (such as {extra[:3]})")

    outside = []
    for pin in sorted(signal_pins):
        for layer, rect in pins[pin]:
            if rect is None:
                outside.append(f"{pin} has a via in the LEF")
                continue
            box = kdb.Box(*(round(value / dbu) for value in rect))
            shapes = [shape for metal, shape in gds_pins[pin] if metal == layer]
            if not shapes:
                outside.append(f"{pin} is on {layer} in the LEF and on {sorted({metal for metal, _ in gds_pins[pin]})} in the GDS")
            elif not any(kdb.Region(shape).covering(kdb.Region(box)).count() or
                         (kdb.Region(box) - kdb.Region(shape)).is_empty() for shape in shapes):
                outside.append(f"{pin} {layer} {rect} lies outside its GDS pin shape")
    if outside:
        fail(f"{len(outside)} pin shapes differ, such as: {'; '.join(outside[:3])}")
    layers = {}
    for pin in signal_pins:
        for layer, _ in pins[pin]:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"Pins: {len(signal_pins)} signal pins in both, each LEF shape inside its GDS pin shape "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))})")

    # Supply pins: straps of the M8 and M9 meshes, each on drawn metal of the GDS
    for pin in sorted(SUPPLIES):
        if pin not in pins:
            fail(f"the LEF has no pin {pin}")
        vias = [layer for layer, rect in pins[pin] if rect is None]
        layers = sorted({layer for layer, rect in pins[pin] if rect is not None})
        if vias or layers != sorted(SUPPLY_LAYERS):
            fail(f"supply pin {pin} is on {layers} with {len(vias)} vias, wanted on {sorted(SUPPLY_LAYERS)} only")
        bare = []
        for layer, rect in pins[pin]:
            box = kdb.Box(*(round(value / dbu) for value in rect))
            metal = kdb.Region(top.begin_shapes_rec_overlapping(layout.layer(METALS[layer], 0), box))
            if not (kdb.Region(box) - metal).is_empty():
                bare.append(f"{layer} {rect}")
        if bare:
            fail(f"{len(bare)} shapes of supply pin {pin} lie off the GDS metal, such as {bare[:2]}")
        labelled = sorted({metal for metal, _ in gds_pins.get(pin, [])} - set(SUPPLY_LAYERS))
        if labelled:
            fail(f"supply pin {pin} is labelled on {labelled} in the GDS")
        counts = {layer: sum(1 for name, rect in pins[pin] if name == layer) for layer in layers}
        print(f"Supply pin {pin}: {', '.join(f'{count} straps on {layer}' for layer, count in counts.items())}, "
              f"each on GDS metal")

    # Obstructions: M1 to M7 closed but for openings that hold no GDS shape on those layers,
    # and nothing over the supply pins on M8 and M9
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if not obstruction:
        fail(f"{lef_path} has no OBS")
    blocked = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 6:
            box = kdb.Box(*(round(float(value) / dbu) for value in words[1:5]))
            blocked.setdefault(layer, kdb.Region()).insert(box)
        else:
            fail(f"{lef_path}: unparsed obstruction line: {line.strip()}")
    outline = kdb.Region(kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)))
    openings = None
    for layer in SIGNAL_LAYERS:
        gap = outline - blocked.get(layer, kdb.Region())
        if openings is None:
            openings = gap
        elif not (gap ^ openings).is_empty():
            fail(f"the openings on {layer} differ from those on {SIGNAL_LAYERS[0]}")
        for box in gap.merged().each():
            drawn = kdb.Region(top.begin_shapes_rec_touching(layout.layer(METALS[layer], 0), box.bbox()))
            if not (drawn & kdb.Region(box)).is_empty():
                fail(f"the opening {box.bbox().to_dtype(dbu)} on {layer} holds GDS shapes")
    for layer in SUPPLY_LAYERS:
        covered = [pin for pin in SUPPLIES for name, rect in pins[pin]
                   if name == layer and not (blocked.get(layer, kdb.Region()) &
                                             kdb.Region(kdb.Box(*(round(value / dbu) for value in rect)))).is_empty()]
        if covered:
            fail(f"obstructions on {layer} lie over {len(covered)} supply pin shapes")
    shown = ", ".join(f"{box.bbox().to_dtype(dbu)}" for box in openings.merged().each()) or "none"
    print(f"Obstructions: {' '.join(SIGNAL_LAYERS)} over the whole block but openings free of GDS shapes ({shown}); "
          f"none over the supply pins")
    print("HANDOFF LAYOUT PASS")


main()

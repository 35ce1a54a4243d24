"""Pin cut-outs of the lane's abstract against its routed layout.

The views stage cuts each signal pin, grown by its layer's pitch, out of the
abstract's obstructions, so the top's router may draw inside those cut-outs,
and gives the obstructions of those layers the layer's minimum width as their
design rule width, so the router keeps only the minimum spacing to them.
This check reads the routed lane and its abstract, and fails if any shape of
another net, a special wire or an instance lies in a cut-out where no
obstruction covers it, or if a shape wider than the minimum width on a layer
with cut-outs lies within that layer's spacing to a wide shape of a cut-out or
of the outline, where the top may draw. It also fails if it finds no shape of
the pins' own nets in the cut-outs, or no shape at all near them, since then
the scan of the wires has read nothing. With CUTOUT_MUTATE=1 the pins' own
shapes are counted as intrusions and every shape is taken as wide, which must
fail (the check's test on a bad input).

Run by make pin-cutouts: openroad -python -exit -no_init pin_cutouts.py ODB LEF
"""
import os
import re
import sys

import odb


def fail(message):
    print(f"FAIL pin_cutouts: {message}")
    sys.exit(1)


def lef_obstructions(path, dbu):
    """Obstruction rectangles of the LEF, by layer, in database units."""
    obs = {}
    section = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] == "END":
                section = None
            elif section == "obs" and words[0] == "LAYER":
                layer = words[1]
            elif section == "obs" and words[0] == "RECT":
                box = tuple(round(float(v) * dbu) for v in words[1:5])
                obs.setdefault(layer, []).append(box)
    if not obs:
        fail(f"no obstructions in {path}")
    return obs


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_cutouts.py ODB LEF")
    mutate = os.environ.get("CUTOUT_MUTATE") == "1"
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    obs = lef_obstructions(sys.argv[2], dbu)

    cutouts = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                pitch = layer.getPitch()
                cutouts.append((layer.getName(), box.xMin() - pitch, box.yMin() - pitch,
                                box.xMax() + pitch, box.yMax() + pitch, bterm.getNet().getName()))
    if not cutouts:
        fail("no signal pins in the routed lane")
    reach = (min(c[1] for c in cutouts), min(c[2] for c in cutouts),
             max(c[3] for c in cutouts), max(c[4] for c in cutouts))

    def covered(layer, box):
        return any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3]
                   for o in obs.get(layer, []))

    intrusions = []
    own = 0
    # a shape wider than the layer's minimum width needs the layer's wide
    # spacing from wherever the top may draw: the cut-outs and the outside
    die = block.getDieArea()
    tech = db.getTech()
    wide_reach = {}
    for name in {c[0] for c in cutouts}:
        layer = tech.findLayer(name)
        wide_reach[name] = (layer.getWidth(), layer.getSpacing(100 * layer.getWidth(), 0))
    wide = []
    near = 0

    def judge_width(layer, box, net, what):
        nonlocal near
        if layer not in wide_reach:
            return
        width, reach_wide = wide_reach[layer]
        by_edge = (box[0] - die.xMin() < reach_wide or die.xMax() - box[2] < reach_wide
                   or box[1] - die.yMin() < reach_wide or die.yMax() - box[3] < reach_wide)
        by_cutout = any(c[0] == layer and box[0] < c[3] + reach_wide and c[1] - reach_wide < box[2]
                        and box[1] < c[4] + reach_wide and c[2] - reach_wide < box[3] for c in cutouts)
        if not (by_edge or by_cutout):
            return
        near += 1
        if min(box[2] - box[0], box[3] - box[1]) > width or mutate:
            wide.append(f"{what} {net} on {layer} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}), "
                        f"{(box[2] - box[0]) / dbu:.3f} by {(box[3] - box[1]) / dbu:.3f} um")

    def judge(layer, box, net, what):
        nonlocal own
        if box[2] < reach[0] or box[0] > reach[2] or box[3] < reach[1] or box[1] > reach[3]:
            return
        for c in cutouts:
            if c[0] == layer and box[0] < c[3] and c[1] < box[2] and box[1] < c[4] and c[2] < box[3]:
                if covered(layer, box):
                    return
                if net == c[5] and not mutate:
                    own += 1
                else:
                    intrusions.append(f"{what} {net} on {layer} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
                                      f"in the cut-out of {c[5]}")
                return

    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                step = odb.dbWirePathShape()
                while paths.getNextShape(step):
                    shape = step.shape
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if shape.isVia():
                        via = shape.getTechVia()
                        if via is None:
                            fail(f"a via of {name} that is not a technology via")
                        # the via's enclosure on each of its metal layers
                        x, y = step.point.getX(), step.point.getY()
                        for enclosure in via.getBoxes():
                            layer = enclosure.getTechLayer()
                            if layer is None or layer.getType() != "ROUTING":
                                continue
                            part = (x + enclosure.xMin(), y + enclosure.yMin(),
                                    x + enclosure.xMax(), y + enclosure.yMax())
                            judge(layer.getName(), part, name, "via of")
                            judge_width(layer.getName(), part, name, "via of")
                    else:
                        judge(shape.getTechLayer().getName(), box, name, "wire of")
                        judge_width(shape.getTechLayer().getName(), box, name, "wire of")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer()
                if layer is not None:
                    part = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    judge(layer.getName(), part, name, "special wire of")
                    judge_width(layer.getName(), part, name, "special wire of")
    for inst in block.getInsts():
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        for layer in {c[0] for c in cutouts}:
            judge(layer, box, inst.getName(), "instance")

    print(f"pin_cutouts: {len(cutouts)} cut-outs, {own} shapes of the pins' own nets in them, "
          f"{len(intrusions)} of other nets or instances")
    for line in intrusions[:20]:
        print("  " + line)
    print(f"pin_cutouts: {near} shapes within the wide spacing of a cut-out or the outline, "
          f"{len(wide)} of them wider than the minimum width")
    for line in wide[:20]:
        print("  " + line)
    if intrusions:
        fail(f"{len(intrusions)} shapes of other nets or instances in the pin cut-outs")
    if wide:
        fail(f"{len(wide)} shapes wider than the minimum width next to the cut-outs or the outline")
    if own == 0:
        fail("no shape of the pins' own nets lies open in the cut-outs: the abstract has none, or the wire scan read nothing")
    if near == 0:
        fail("no shape lies near the cut-outs or the outline: the wire scan read nothing")
    print("PASS pin_cutouts")


main()

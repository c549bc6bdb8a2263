# Detours of an ECO round's nets against the start database (the B0 freeze's A0 slice).
# usage: openroad -python -exit eco_detour_study.py ECO_DB START_DB MAX_SLEW_RPT X1,Y1,X2,Y2
# For the net of each pin that MAX_SLEW_RPT (a sign-off max_slew.rpt) lists as VIOLATED: its
# routed length, the half perimeter of its pins and the box of its global-route guides in ECO_DB,
# and its routed length and pins in START_DB where it exists there. Then, for the window X1,Y1 to
# X2,Y2 (um), the cells of ECO_DB in it and those added since START_DB by name prefix (fill apart).
import collections
import re
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def pins(net):
    names = {f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms()}
    return names | {bt.getName() for bt in net.getBTerms()}


def half_perimeter(net, dbu):
    xs, ys = [], []
    for it in net.getITerms():
        ok, x, y = it.getAvgXY()
        if ok:
            xs.append(x)
            ys.append(y)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu if xs else 0.0


def wire_length(net, dbu):
    wire = net.getWire()
    return wire.getLength() / dbu if wire else 0.0


eco_path, start_path, slew_report, window = sys.argv[1:5]
eco = load(eco_path)
start = load(start_path)
dbu = eco.getDbUnitsPerMicron()
violators = []
with open(slew_report) as report:
    for line in report:
        fields = line.split()
        if "(VIOLATED)" in line and fields and "/" in fields[0]:
            violators.append(fields[0])
if not violators:
    sys.exit(f"no violating pin read from {slew_report}")
seen = set()
for pin in violators:
    inst_name, term_name = pin.rsplit("/", 1)
    inst = eco.findInst(inst_name)
    if inst is None:
        sys.exit(f"{pin}: no such instance in {eco_path}")
    net = inst.findITerm(term_name).getNet()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    guides = list(net.getGuides())
    if guides:
        box = (min(g.getBox().xMin() for g in guides) / dbu, min(g.getBox().yMin() for g in guides) / dbu,
               max(g.getBox().xMax() for g in guides) / dbu, max(g.getBox().yMax() for g in guides) / dbu)
        guide_text = f"{len(guides)} guides in {box[0]:.1f},{box[1]:.1f} to {box[2]:.1f},{box[3]:.1f}"
    else:
        guide_text = "no guides"
    line = (f"{net.getName()}\tlength {wire_length(net, dbu):.1f}\thalf perimeter {half_perimeter(net, dbu):.1f}"
            f"\t{guide_text}")
    before = start.findNet(net.getName())
    if before is None:
        line += "\tnew net"
    else:
        line += (f"\tstart length {wire_length(before, dbu):.1f}, half perimeter {half_perimeter(before, dbu):.1f},"
                 f" pins added {len(pins(net) - pins(before))}, removed {len(pins(before) - pins(net))}")
    print(line)
x1, y1, x2, y2 = (float(v) * dbu for v in window.split(","))
inside = 0
added = collections.Counter()
added_outside = collections.Counter()
for inst in eco.getInsts():
    x, y = inst.getLocation()
    within = x1 <= x <= x2 and y1 <= y <= y2
    inside += within
    if start.findInst(inst.getName()) is None and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAP")):
        kind = re.sub(r"\d.*$", "", inst.getName())
        (added if within else added_outside)[kind] += 1
print(f"window {window} um: {inside} cells, {sum(added.values())} added since the start {dict(added)}, "
      f"outside it {sum(added_outside.values())} added {dict(added_outside)}")

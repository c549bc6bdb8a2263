# Routed length by layer, vias and pins' half perimeter of named nets, or of the nets that named
# instances drive on their Y pin.
# usage: openroad -python -exit net_layers.py DATABASE NAME[,NAME...]
import odb, sys, collections
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in sys.argv[2].split(","):
    net = block.findNet(name)
    if net is None and block.findInst(name): net = block.findInst(name).findITerm("Y").getNet(); name = name + ":" + net.getName()
    if net is None: print(name, "missing"); continue
    w = net.getWire()
    if not w: print(name, "no wire"); continue
    dec = odb.dbWireDecoder(); dec.begin(w)
    per = collections.Counter(); vias = 0; layer = None; last = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName(); last = None
        elif op == odb.dbWireDecoder.POINT:
            p = dec.getPoint()
            if last is not None: per[layer] += (abs(p[0]-last[0]) + abs(p[1]-last[1]))/dbu
            last = p
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            if dec.getLayer(): layer = dec.getLayer().getName()
    # pin hpwl
    xs=[];ys=[]
    for it in net.getITerms():
        ok, x, y = it.getAvgXY()
        if ok: xs.append(x/dbu); ys.append(y/dbu)
    hp = (max(xs)-min(xs)+max(ys)-min(ys)) if xs else 0
    print(name, "len %.1f hpwl %.1f vias %d" % (w.getLength()/dbu, hp, vias), dict((k, round(v,1)) for k,v in sorted(per.items())))

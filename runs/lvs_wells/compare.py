import collections, os, re, sys, time
import klayout.db as db

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
t0 = time.time()

def log(*a):
    print(f"[{time.time()-t0:7.1f}s]", *a, flush=True)

top = db.Layout(); top.read(f"{BUILD}/top/6_final.gds"); log("top read", top.cells(), "cells, dbu", top.dbu)
tile = db.Layout(); tile.read(f"{BUILD}/tile/6_final.gds"); log("tile read", tile.cells(), "cells, dbu", tile.dbu)

# --- the tile cell in the top, and who references it
tnames = [c.name for c in top.each_cell()]
print("top cells named like stc_tile:", [n for n in tnames if n.startswith("stc_tile")])
print("top cells with $ suffix:", [n for n in tnames if "$" in n][:20], sum("$" in n for n in tnames))
print("top's top cells:", [c.name for c in top.top_cells()])
tc = top.cell("stc_tile")
refs = [i for i in top.cell("stc_top").each_inst() if i.cell_index == tc.cell_index()]
print("stc_top instances of stc_tile (cell index %d):" % tc.cell_index(), len(refs),
      sorted(str(i.trans) for i in refs))
other = collections.Counter(top.cell(i.cell_index).name for i in top.cell("stc_top").each_inst())
print("stc_top children by cell:", {k: v for k, v in other.items() if not k.endswith(tuple(["_R", "_L", "_SL"]))})
print("stc_tile parents in top:", [top.cell(p).name for p in tc.each_parent_cell()])

# --- cell names shared between kit GDS, tile GDS and top GDS; compare content
kit = {}
for flavor in ("R", "L", "SL"):
    k = db.Layout(); k.read(f"{PLATFORM}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")
    for c in k.each_cell():
        kit[c.name] = (k, c)
log("kit read", len(kit), "cells")

def nshapes(c):
    return sum(c.shapes(li).size() for li in c.layout().layer_indexes())

def same(a, b):
    la, lb = a.layout(), b.layout()
    infos = {(i.layer, i.datatype) for i in la.layer_infos()} | {(i.layer, i.datatype) for i in lb.layer_infos()}
    diff = {}
    for l, d in infos:
        ra = db.Region(a.begin_shapes_rec(la.layer(l, d))) if la.find_layer(l, d) is not None else db.Region()
        rb = db.Region(b.begin_shapes_rec(lb.layer(l, d))) if lb.find_layer(l, d) is not None else db.Region()
        x = ra ^ rb
        if not x.is_empty():
            diff[f"{l}/{d}"] = x.count()
    return diff

tile_std = [c for c in tile.each_cell() if c.name != "stc_tile"]
print("tile GDS cells:", tile.cells(), "of which std cells / vias:", len(tile_std))
bad_tile_vs_kit, bad_top_vs_kit, doubled, empty_top = [], [], [], []
for c in tile_std:
    if c.name in kit:
        d = same(c, kit[c.name][1])
        if d: bad_tile_vs_kit.append((c.name, d))
for c in top.each_cell():
    if c.name in kit:
        d = same(c, kit[c.name][1])
        if d: bad_top_vs_kit.append((c.name, d))
        if nshapes(c) != nshapes(kit[c.name][1]):
            doubled.append((c.name, nshapes(c), nshapes(kit[c.name][1])))
    if c.is_empty():
        empty_top.append(c.name)
print("tile-GDS cells whose shapes differ from the kit's:", len(bad_tile_vs_kit), bad_tile_vs_kit[:5])
print("top-GDS kit-named cells whose shapes differ from the kit's (merged XOR):", len(bad_top_vs_kit), bad_top_vs_kit[:5])
print("top-GDS kit-named cells with a different raw shape count:", len(doubled), doubled[:8])
print("empty cells in top GDS:", empty_top)
nokit = sorted(c.name for c in tile_std if c.name not in kit)
print("tile-GDS cells not in the kit GDS:", len(nokit), nokit[:10])
# same-named cells in tile vs top
diff_tt = []
for c in tile_std:
    o = top.cell(c.name)
    if o is None:
        diff_tt.append((c.name, "missing in top")); continue
    d = same(c, o)
    if d: diff_tt.append((c.name, d))
print("tile-GDS cells that differ from the same-named cell of the top GDS:", len(diff_tt), diff_tt[:5])
log("cell comparisons done")

# --- tap counts
def taps(layout, cellname):
    it = db.RecursiveInstanceIterator(layout, layout.cell(cellname))
    cnt = collections.Counter()
    while not it.at_end():
        n = layout.cell(it.inst_cell().cell_index()).name
        if n.startswith("TAPCELL"): cnt[n] += 1
        it.next()
    return cnt
print("tap cells, tile GDS stc_tile:", dict(taps(tile, "stc_tile")))
print("tap cells, top GDS stc_tile:", dict(taps(top, "stc_tile")))
defcnt = collections.Counter()
with open(f"{BUILD}/tile/6_final.def") as f:
    inside = False
    for line in f:
        if line.startswith("COMPONENTS"): inside = True; continue
        if line.startswith("END COMPONENTS"): break
        if inside:
            m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if m and m.group(2).startswith("TAPCELL"): defcnt[m.group(2)] += 1
print("tap cells, tile DEF:", dict(defcnt))
print("tap cells, top GDS stc_top (all levels):", dict(taps(top, "stc_top")))

# --- flatten both tile cells and XOR every layer/datatype
infos = sorted({(i.layer, i.datatype) for i in top.layer_infos()} | {(i.layer, i.datatype) for i in tile.layer_infos()})
print(f"{'layer':>8} {'tile raw':>10} {'top raw':>10} {'tile mrg':>10} {'top mrg':>10} {'xor':>8}")
total = 0
scale = tile.dbu / top.dbu
for l, d in infos:
    ra, rb = db.Region(), db.Region()
    na = nb = 0
    if tile.find_layer(l, d) is not None:
        it = tile.cell("stc_tile").begin_shapes_rec(tile.layer(l, d)); ra.insert(it)
        it = tile.cell("stc_tile").begin_shapes_rec(tile.layer(l, d))
        while not it.at_end():
            na += not it.shape().is_text(); it.next()
    if top.find_layer(l, d) is not None:
        it = tc.begin_shapes_rec(top.layer(l, d)); rb.insert(it)
        it = tc.begin_shapes_rec(top.layer(l, d))
        while not it.at_end():
            nb += not it.shape().is_text(); it.next()
    ma, mb = ra.merged().count(), rb.merged().count()
    if scale != 1: ra = ra.transformed(db.ICplxTrans(scale))
    x = (ra ^ rb).count()
    total += x
    ta = db.Texts(tile.cell("stc_tile").begin_shapes_rec(tile.layer(l, d))) if tile.find_layer(l, d) is not None else db.Texts()
    tb = db.Texts(tc.begin_shapes_rec(top.layer(l, d))) if top.find_layer(l, d) is not None else db.Texts()
    print(f"{l:>5}/{d:<3} {na:>10} {nb:>10} {ma:>10} {mb:>10} {x:>8}   texts {ta.count()} / {tb.count()}", flush=True)
print("total xor shapes:", total)
log("done")

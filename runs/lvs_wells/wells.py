"""The wells item as signoff's asap7.stream computes it (tap wells selected by the top database's masters), on the top's GDS."""
import re, sys, time
import klayout.db as db
REL = "/var/cache/lundy-release/build"
t0 = time.time()
def masters(path):
    return {n: k for n, k in re.findall(r"^MASTER (\S+) (\S+) \d+ \S+$", open(path).read(), re.M)}
top_m = masters(f"{REL}/signoff/stc_top/layout/export.log")
tile_m = masters(f"{REL}/signoff/stc_tile/layout/export.log")
L = db.Layout(); L.read(sys.argv[1] if len(sys.argv) > 1 else f"{REL}/top/6_final.gds")
top = L.cell("stc_top")
names = {c.cell_index(): re.sub(r"\$\d+$", "", c.name) for c in L.each_cell()}
WELL = L.layer(1, 0)
def region(sel):
    it = top.begin_shapes_rec(WELL); it.unselect_all_cells(); it.select_cells(sel)
    r = db.Region(); r.insert(it); return r
def untied(m):
    cells = {i for i, n in names.items() if n in m or "_ASAP7_75t_" in n}
    taps = region([i for i in cells if names[i] in m and "WELLTAP" in m[names[i]]])
    logic = region([i for i in cells if names[i] in m and m[names[i]].startswith("CORE") and not re.match(r"(TAPCELL|FILLER|DECAP)", names[i])])
    all_ = db.Region(); all_.insert(top.begin_shapes_rec(WELL))
    u = all_.not_interacting(taps).interacting(logic)
    c = {str(s.bbox().to_dtype(L.dbu).center()) for s in u.each()}; return u.count(), [p in c for p in ("441.936,186.03", "441.936,186.57", "441.936,176.85", "441.936,174.15", "441.936,163.89")]
print("tap masters in the top's database:", sorted(n for n, k in top_m.items() if "WELLTAP" in k))
print("untied, masters of the top's database:", untied(top_m))
both = dict(tile_m, **top_m)
print("untied, masters of the top's and the tile's databases:", untied(both))
print(f"{time.time()-t0:.0f} s")

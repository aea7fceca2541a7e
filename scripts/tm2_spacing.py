"""Usage: tm2_spacing.py LAYOUT.def LEF... | LAYOUT.gds"""

import sys

import klayout.db as db

# the kit's rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
GDS_LAYER = 134
GDS_DATATYPES = (0, 2, 22)


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
        layout.read(path, options)
        wanted = [index for index in layout.layer_indexes()
                  if layout.get_info(index).name.split(".")[0] == "TopMetal2"
                  and layout.get_info(index).name.split(".")[-1] not in ("LABEL", "BLK")]
    else:
        layout.read(path, options)
        wanted = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer == GDS_LAYER
                  and layout.get_info(index).datatype in GDS_DATATYPES]
    top = layout.top_cell()
    if top is None:
        raise RuntimeError(f"no top cell in {path}")
    metal = db.Region()
    for index in wanted:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
    return layout, metal


def main(path, lefs):
    layout, metal = read_layout(path, lefs)
    shapes = metal.count()
    if shapes == 0:
        raise RuntimeError(f"no TopMetal2 shapes in {path}")
    dbu = layout.dbu
    metal.merge()

    # the wide parts are what survives shrinking by half the width and growing back
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()

    # every close pair with a long run, kept where one of its edges bounds a wide part
    close = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                              round(RUN_UM / dbu) + 1, None)
    faults = []
    for pair in close.each():
        sides = db.Edges([pair.first, pair.second])
        if (sides & wide_edges).is_empty():
            continue
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        faults.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                       pair.distance() * dbu, run))

    print(f"{shapes} TopMetal2 shapes in {metal.count()} lines, {wide.count()} parts wider than {WIDE_UM:g} um")
    for left, bottom, right, top, distance, run in faults[:20]:
        print(f"    {distance:.2f} um apart over {run:.1f} um at ({left:.2f}, {bottom:.2f}) ({right:.2f}, {top:.2f})")
    if faults:
        print(f"tm2-spacing: FAIL, {len(faults)} places under {SPACE_UM:g} um")
        return 1
    print(f"tm2-spacing: PASS, no wide line within {SPACE_UM:g} um of another over {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(sys.argv[1], sys.argv[2:])
    except Exception as error:
        print(f"tm2-spacing: FAIL, could not run: {error}")
        status = 2
    sys.exit(status)

# TopMetal2 spacing of wide lines (TM2.bR)

import argparse
import os
import sys

import klayout.db as db

MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0
SEARCH_UM = 20.0
TOPMETAL2 = (134, 0)
TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
DEFAULT_LEF = [
    f"{TECH}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{TECH}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{TECH}/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    f"{TECH}/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
DEFAULT_MAP = f"{TECH}/libs.tech/klayout/tech/sg13g2.map"


def stop(text):
    print(f"check_topmetal2: FAIL {text}")
    sys.exit(1)


def read_layout(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        for file in lefs + [map_file]:
            if not os.path.isfile(file):
                stop(f"no file {file}")
        config = options.lefdef_config
        config.map_file = map_file
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.produce_fills = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    return layout


def wide_run(edge, other, wide_edges):
    # longest part of edge on a wide line, projected onto the other edge
    dx, dy = edge.dx() / edge.length(), edge.dy() / edge.length()

    def along(point):
        return (point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy

    low, high = sorted((along(other.p1), along(other.p2)))
    longest = 0
    for part in (db.Edges([edge]) & wide_edges).each():
        start, end = sorted((along(part.p1), along(part.p2)))
        longest = max(longest, min(end, high) - max(start, low))
    return longest


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing where one line is wide and the run is long")
    parser.add_argument("layout", help="GDS, or DEF read with the kit's LEF")
    parser.add_argument("--lef", action="append", help="LEF for a DEF (default: the kit's tech, cells, pads and SRAM)")
    parser.add_argument("--map", default=DEFAULT_MAP)
    parser.add_argument("--top")
    parser.add_argument("--report", type=int, default=20, help="violations to print")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.layout):
        stop(f"no layout {arguments.layout}")

    # read the layout
    print(f"check_topmetal2: reading {arguments.layout}")
    layout = read_layout(arguments.layout, arguments.lef or DEFAULT_LEF, arguments.map)
    tops = [cell for cell in layout.top_cells() if arguments.top in (None, cell.name)]
    if len(tops) != 1:
        stop(f"{len(tops)} top cells {[cell.name for cell in layout.top_cells()][:5]}; name one with --top")
    top = tops[0]
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        stop(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.layout}")
    dbu = layout.dbu

    # merge TopMetal2 and keep the parts wider than 5 um
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        stop("no TopMetal2 shapes")
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    box = metal.bbox()
    print(f"  top cell {top.name}, {metal.count()} merged TopMetal2 polygons over "
          f"{box.width() * dbu:.1f} x {box.height() * dbu:.1f} um, {wide.count()} parts wider than {WIDE_UM} um")
    if wide.is_empty():
        stop(f"no TopMetal2 line wider than {WIDE_UM} um, so nothing can be checked")

    # Find facing edges with a long run on the merged layer, then keep the pairs in which the
    # run along the wide part alone is over 50 um. A separation check between the layer and its
    # own wide part finds nothing, because the two overlap.
    run = round(PARALLEL_RUN_UM / dbu) + 1
    candidates = metal.space_check(round(SEARCH_UM / dbu), False, db.Metrics.Projection, None, run)
    wide_edges = wide.edges() & metal.edges()
    pairs = [pair for pair in candidates.each() if wide_run(pair.first, pair.second, wide_edges) >= run
             or wide_run(pair.second, pair.first, wide_edges) >= run]
    distances = sorted(pair.distance() * dbu for pair in pairs)
    print(f"  {len(distances)} facing edge pairs with a wide line, a run over {PARALLEL_RUN_UM} um and a gap under {SEARCH_UM} um")
    if distances:
        print(f"  nearest gap {distances[0]:.3f} um")

    # report the gaps under 5 um
    limit = round(MIN_SPACE_UM / dbu)
    violations = [pair for pair in pairs if pair.distance() < limit]
    for pair in violations[:arguments.report]:
        centre = pair.bbox().center()
        length = max(pair.first.length(), pair.second.length()) * dbu
        print(f"    gap {pair.distance() * dbu:.3f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}), edges of {length:.1f} um")
    verdict = "pass" if not violations else "FAIL"
    print(f"check_topmetal2: {verdict} {len(violations)} gaps under {MIN_SPACE_UM} um of {len(distances)} checked pairs")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()

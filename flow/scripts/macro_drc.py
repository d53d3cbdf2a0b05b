"""Kit's DRC decks on the bands around the macros of a GDS.

The sign-off command's DRC takes the kit's SRAM macros as black boxes: it checks the
top's own shapes and their spacing to the macros' metal, but not the macros' wells and
metal against those of a macro beside them. This check cuts a band around the outline of
every macro out of the GDS, with everything drawn in it (the macros' own shapes
included), and runs the kit's runner on it with its main and extra rule decks
(ihp-sg13g2.drc and sg13g2_maximal.drc; density left out, since a band has no density of
its own). A marker whose box comes within MARGIN of the band's cut edges is counted apart
as a cut mark, since the cut itself makes widths and spaces there; every other marker
fails the check. So do a deck that ends with an error, a missing report and a marker
that can't be read.

    macro_drc.py check --gds G --top T --out DIR [--band 6] [--margin 2] [--jobs 4]
    macro_drc.py abut --macro-gds M --out G.gds

`abut` writes a GDS of two copies of a kit macro, one as drawn and one mirrored onto its
north edge, so that the two north edges touch. The kit's rules NW.b and M2.b break along
that edge, and the check must fail on it.
"""

import argparse
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

MACRO_PREFIX = "RM_IHPSG13_"
BAND_CELL = "macro_bands"


def fail(message):
    print(f"FAIL macro_drc: {message}")
    sys.exit(1)


def macro_boxes(layout, top):
    """Each macro instance directly under the top: its name and its box in dbu."""
    boxes = []
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith(MACRO_PREFIX):
            boxes.append((cell.name, inst.bbox()))
    return boxes


def band_windows(boxes, band):
    """Four strips along the edges of each macro, band wide on either side of the edge."""
    windows = []
    for _, box in boxes:
        outer = box.enlarged(band, band)
        windows.append(db.Box(outer.left, outer.bottom, outer.right, box.bottom + band))
        windows.append(db.Box(outer.left, box.top - band, outer.right, outer.top))
        windows.append(db.Box(outer.left, outer.bottom, box.left + band, outer.top))
        windows.append(db.Box(box.right - band, outer.bottom, outer.right, outer.top))
    return windows


def cut_bands(layout, top, windows, path):
    """Write the shapes of every layer inside the windows, flat, into a new GDS."""
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(BAND_CELL)
    area = db.Region()
    for window in windows:
        area.insert(window)
    area.merge()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        for window in windows:
            piece = db.Region(top.begin_shapes_rec_touching(index, window))
            region += piece & db.Region(window)
        region.merge()
        if region.is_empty():
            continue
        target = out.layer(info)
        cell.shapes(target).insert(region)
        shapes += region.count()
    out.write(path)
    return area, shapes


def read_markers(path, area, margin, dbu):
    """Markers of the report, split into faults and cut marks, with the rule of each."""
    report = rdb.ReportDatabase("")
    report.load(path)
    inner = area.sized(-margin)
    faults, cut_marks, unread = [], [], []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        marker = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "box", "edge", "edge_pair", "path"):
                if getattr(value, f"is_{kind}")():
                    shape = getattr(value, kind)()
                    marker += shape if kind == "box" else shape.bbox()
        if marker.empty():
            unread.append(rule)
            continue
        if db.Region(marker.to_itype(dbu)).inside(inner).is_empty():
            cut_marks.append((rule, marker))
        else:
            faults.append((rule, marker))
    return faults, cut_marks, unread


def check(args):
    started = time.time()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    runner = os.path.join(deck_dir, "run_drc.py")
    if not os.path.isfile(runner):
        fail(f"no DRC runner {runner}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    boxes = macro_boxes(layout, top)
    if not boxes:
        fail(f"no macro named {MACRO_PREFIX}* under {args.top}")
    band = round(args.band / layout.dbu)
    margin = round(args.margin / layout.dbu)
    windows = band_windows(boxes, band)
    cut_gds = os.path.join(args.out, "bands.gds")
    area, shapes = cut_bands(layout, top, windows, cut_gds)
    print(f"macro_drc: {len(boxes)} macros in {args.gds}, bands of {args.band:g} um on either side of each edge, "
          f"{area.area() * layout.dbu ** 2:,.0f} um2, {shapes:,} shapes")
    for name, box in boxes:
        print(f"macro_drc: {name} at {box.to_dtype(layout.dbu)}")
    run_dir = os.path.join(args.out, "drc")
    shutil.rmtree(run_dir, ignore_errors=True)
    command = [sys.executable, runner, f"--path={cut_gds}", f"--topcell={BAND_CELL}", f"--run_dir={run_dir}",
               f"--mp={args.jobs}", "--no_density"]
    print("macro_drc: " + " ".join(command))
    log_path = os.path.join(args.out, "drc.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=deck_dir)
    # The runner ends with 1 when it finds markers, and also on some errors: the report,
    # the run's last line and every rule table's own log tell them apart.
    if result.returncode not in (0, 1):
        fail(f"the kit's runner ended with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if "Total DRC Run time" not in text:
        fail(f"the kit's runner did not finish, see {log_path}")
    if "exception" in text:
        fail(f"a rule table of the kit's runner failed, see {log_path}")
    if result.returncode == 1 and "Violations were detected" not in text:
        fail(f"the kit's runner ended with 1 and found no marker, see {log_path}")
    table_logs = sorted(name for name in os.listdir(run_dir)
                        if name.startswith(f"bands_{BAND_CELL}_") and name.endswith(".log"))
    unfinished = []
    for name in table_logs:
        with open(os.path.join(run_dir, name)) as log:
            lines = log.read().splitlines()
        if not lines or "completed in" not in lines[-1]:
            unfinished.append(name)
    if f"bands_{BAND_CELL}_sg13g2_maximal.log" not in table_logs or len(table_logs) < 2:
        fail(f"the logs of the main and the extra rules are not both in {run_dir}")
    if unfinished:
        fail(f"rule tables without their last line: {', '.join(unfinished)}")
    print(f"macro_drc: {len(table_logs) - 1} tables of the main rules and the extra rules ran to their end")
    report = os.path.join(run_dir, f"bands_{BAND_CELL}_full.lyrdb")
    if not os.path.isfile(report):
        fail(f"no report {report}, see {log_path}")
    faults, cut_marks, unread = read_markers(report, area, margin, layout.dbu)
    rules = {}
    for rule, _ in faults:
        rules.setdefault(rule, [0, 0])[0] += 1
    for rule, _ in cut_marks:
        rules.setdefault(rule, [0, 0])[1] += 1
    with open(os.path.join(args.out, "rules.txt"), "w") as table:
        table.write("rule, markers inside the bands, markers on the cut edges\n")
        for rule in sorted(rules):
            table.write(f"{rule} {rules[rule][0]} {rules[rule][1]}\n")
    print(f"macro_drc: {len(cut_marks):,} markers of {len({rule for rule, _ in cut_marks})} rules lie on the cut edges "
          f"(per rule in {os.path.join(args.out, 'rules.txt')})")
    for rule in sorted(rule for rule in rules if rules[rule][0]):
        print(f"macro_drc: rule {rule}: {rules[rule][0]} markers inside the bands")
    for rule, marker in faults[:12]:
        print(f"macro_drc: {rule} at ({marker.left:.3f}, {marker.bottom:.3f}) to ({marker.right:.3f}, {marker.top:.3f}) um")
    minutes = (time.time() - started) / 60
    if unread:
        fail(f"{len(unread)} markers without a shape ({', '.join(sorted(set(unread)))}), see {report}")
    if faults:
        fail(f"{len(faults)} markers of {len({rule for rule, _ in faults})} rules inside the bands around "
             f"{len(boxes)} macros of {args.gds}, see {report} ({minutes:.1f} min)")
    print(f"PASS macro_drc: no marker inside the bands around {len(boxes)} macros of {args.gds}, "
          f"{len(cut_marks)} on the cut edges, main and extra rules ({minutes:.1f} min)")


def abut(args):
    macro = db.Layout()
    macro.read(args.macro_gds)
    tops = macro.top_cells()
    if len(tops) != 1:
        fail(f"{args.macro_gds} has {len(tops)} top cells")
    source = tops[0]
    layout = db.Layout()
    layout.dbu = macro.dbu
    top = layout.create_cell("abutting")
    cell = layout.create_cell(source.name)
    cell.copy_tree(source)
    boundary = macro.layer(189, 4)
    outline = db.Region(source.begin_shapes_rec(boundary)).bbox()
    if outline.empty():
        fail(f"{args.macro_gds} has no outline on 189/4")
    height = outline.height()
    # The lower copy as drawn, the upper one mirrored about its north edge onto the lower one's
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, 0, 2 * outline.top)))
    layout.write(args.out)
    print(f"macro_drc: wrote {args.out}: two copies of {source.name}, north edges touching at "
          f"y = {outline.top * layout.dbu:.3f} um (height {height * layout.dbu:.3f} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    verbs = parser.add_subparsers(dest="verb", required=True)
    run = verbs.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--band", type=float, default=6.0, help="um on either side of each macro edge")
    run.add_argument("--margin", type=float, default=2.0, help="um from the cut edges within which a marker is a cut mark")
    run.add_argument("--jobs", type=int, default=4)
    case = verbs.add_parser("abut")
    case.add_argument("--macro-gds", required=True)
    case.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.verb == "check":
        check(args)
    else:
        abut(args)


if __name__ == "__main__":
    main()

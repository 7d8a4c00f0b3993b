"""The kit's DRC decks on the neighbourhood of every macro, with the macros'
own layout.

Sign-off's DRC reads the kit's macros as black boxes: it checks the block's
own shapes against their metal, but not the shapes inside one macro against
those inside another, so two macros too close to each other pass it. This
check cuts a window around each macro out of the final GDS, with the
macros' full layout, and runs the kit's run_drc.py on the windows, with its
main rule decks and its extra (maximal) rules, and without the density
rules, which a window cannot judge. A marker within REACH um of a macro
fails the check. Shapes cut at a window's edge give markers that the full
layout does not have, so every window reaches MARGIN um beyond that, and
markers there are counted apart and not judged. Each window runs on its
own, THREADS side by side. The decks' deep mode reports some markers inside
the kit's SRAM that a flat check of the same shapes does not find, so a
marker inside a macro is checked again flat on a cut around it, and counts
only if found there too; the others are listed. A finished run of the
decks on a window of the same content, with the same decks, is judged
again rather than run again.

Exit code 0: no marker near a macro. 1: markers. 2: the check could not
run (missing GDS or deck, no macro, a deck that did not finish, a report
that cannot be read).
"""

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb


def stop(text):
    print(f"MISS: {text}")
    print("macro-drc: ERROR, the check could not run")
    sys.exit(2)


def marker_boxes(path):
    """Each marker of a report as (rule, box) in the top cell's coordinates."""
    report = krdb.ReportDatabase("")
    report.load(path)
    memo = {}

    def transforms(cell_id):
        if cell_id not in memo:
            refs = list(report.cell_by_id(cell_id).each_reference())
            if not refs:
                memo[cell_id] = [kdb.DCplxTrans()]
            else:
                memo[cell_id] = [t * ref.trans for ref in refs for t in transforms(ref.parent_cell_id)]
        return memo[cell_id]

    found = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            stop(f"a marker of {rule} in {path} has no shape that the check can read")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        for trans in transforms(item.cell_id()):
            found.append((rule, box.transformed(trans)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the GDS's only top cell")
    parser.add_argument("--macros", default=r"^RM_IHPSG13_", help="pattern of the macros' cell names")
    parser.add_argument("--reach", type=float, default=15.0, help="um around each macro that is judged")
    parser.add_argument("--margin", type=float, default=25.0, help="um of each window beyond the reach")
    parser.add_argument("--threads", type=int, default=8, help="runs of the decks side by side, one thread each")
    parser.add_argument("--work", required=True, help="folder for the windows and the decks' reports")
    parser.add_argument("--decks", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    parser.add_argument("--list", type=int, default=5, help="places printed for each rule")
    args = parser.parse_args()

    runner = os.path.join(args.decks, "run_drc.py")
    if not os.path.isfile(args.gds):
        stop(f"{args.gds} does not exist")
    if not os.path.isfile(runner):
        stop(f"the kit's {runner} does not exist")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            stop(f"{args.gds} has no cell {args.top}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            stop(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])

    pattern = re.compile(args.macros)
    macros = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if pattern.search(name):
            if inst.is_regular_array():
                stop(f"{name} is placed as an array, which the check does not read")
            macros.append((name, inst.dbbox()))
    if not macros:
        stop(f"{top.name} places no cell that matches {args.macros}")

    # A window around each macro, and windows that overlap joined into the
    # box that holds them, so that no window cuts a macro; together they
    # give the layout of their union, cut only at its outer edge
    windows = [box.enlarged(args.reach + args.margin, args.reach + args.margin) for _, box in macros]
    judged = [box.enlarged(args.reach, args.reach) for _, box in macros]
    joined = True
    while joined:
        joined = False
        for i in range(len(windows)):
            for j in range(i + 1, len(windows)):
                if windows[i].overlaps(windows[j]) or windows[i].touches(windows[j]):
                    windows[i] = windows[i] + windows[j]
                    del windows[j]
                    joined = True
                    break
            if joined:
                break
    os.makedirs(args.work, exist_ok=True)
    area = kdb.Region([w.to_itype(layout.dbu) for w in windows]).merged().area() * layout.dbu ** 2 / 1e6
    print(f"macro-drc: {len(macros)} macros in {top.name} of {args.gds}, {len(windows)} windows of "
          f"{area:.2f} mm2 reaching {args.reach + args.margin:g} um beyond them")
    deck_digest = ""
    for deck in sorted(glob.glob(os.path.join(args.decks, "**", "*.drc"), recursive=True)) + [runner]:
        with open(deck, "rb") as file:
            deck_digest += hashlib.md5(file.read()).hexdigest()

    def write_cut(box, name, flat):
        """The layout inside box as its own GDS; its path"""
        cut = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        layout.cell(cut).name = name
        if flat:
            layout.cell(cut).flatten(-1, True)
        path = os.path.join(args.work, name + ".gds")
        options = kdb.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        options.select_cell(cut)
        layout.write(path, options)
        return path

    def deck_run(path, name, mode):
        """Run the kit's decks on one GDS, or take a finished run of the same
        content; returns (its merged report, seconds, reused)"""
        run_dir = os.path.join(args.work, name)
        command = [sys.executable, runner, f"--path={path}", f"--topcell={name}", "--no_density",
                   f"--run_mode={mode}", f"--run_dir={run_dir}", "--mp=1", "--density_thr=1"]
        with open(path, "rb") as file:
            key = hashlib.md5((hashlib.md5(file.read()).hexdigest() + deck_digest + " ".join(command)).encode()).hexdigest()
        key_file = os.path.join(args.work, name + ".key")
        reused = os.path.isfile(key_file) and open(key_file).read().strip() == key
        seconds = 0.0
        if not reused:
            if os.path.isfile(key_file):
                os.remove(key_file)
            for old in glob.glob(os.path.join(run_dir, "*")):
                os.remove(old)
            begin = time.time()
            with open(os.path.join(args.work, name + ".log"), "w") as log:
                status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
            seconds = time.time() - begin
            if status not in (0, 1):
                raise RuntimeError(f"run_drc.py ended with exit code {status} on {name}; see {args.work}/{name}.log")
        # Every deck must have finished, the extra rules among them
        logs = glob.glob(os.path.join(run_dir, f"{name}_{name}_*.log"))
        if not logs:
            raise RuntimeError(f"run_drc.py left no deck log in {run_dir}")
        unfinished = []
        for log_path in logs:
            with open(log_path) as file:
                lines = file.read().strip().splitlines()
            if not lines or "completed in" not in lines[-1]:
                unfinished.append(os.path.basename(log_path))
        if unfinished:
            raise RuntimeError(f"decks that did not finish on {name}: {', '.join(sorted(unfinished))}")
        if not any(log_path.endswith("_sg13g2_maximal.log") for log_path in logs):
            raise RuntimeError(f"the extra (maximal) rules did not run on {name}")
        reports = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
        if len(reports) != 1:
            raise RuntimeError(f"run_drc.py left {len(reports)} merged reports in {run_dir}, not one")
        if not reused:
            with open(key_file, "w") as file:
                file.write(key + "\n")
        return reports[0], seconds, reused

    def run_all(jobs):
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = {pool.submit(deck_run, *job): job[1] for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    results[futures[future]] = future.result()
                except RuntimeError as error:
                    stop(str(error))
        return results

    # The kit's decks, main and extra rules, no density, on each window in
    # a run of its own, the runs side by side
    jobs = [(write_cut(window, f"macro_window_{index}", False), f"macro_window_{index}", "deep")
            for index, window in enumerate(windows)]
    begin = time.time()
    results = run_all(jobs)
    reused = sum(1 for result in results.values() if result[2])
    print(f"macro-drc: the kit's main and extra rules finished on {len(jobs)} windows in {time.time() - begin:.0f} s"
          + (f", {reused} of them judged again from a finished run of the same content" if reused else ""))

    # Judge the markers near the macros. A marker inside a macro, at least
    # 1 um from its edge, is checked again on a flat cut of the layout
    # around it, since the decks' deep mode reports some inside the kit's
    # SRAM that a flat check of the same shapes does not; it counts only
    # where the flat check finds the same rule within 0.5 um.
    near = collections.defaultdict(list)
    edge = collections.Counter()
    inside = []
    for name in sorted(results):
        for rule, box in marker_boxes(results[name][0]):
            if not any(j.touches(box) for j in judged):
                edge[rule] += 1
            elif any(m.contains(box.enlarged(1.0, 1.0).p1) and m.contains(box.enlarged(1.0, 1.0).p2) for _, m in macros):
                inside.append((rule, box))
            else:
                near[rule].append(box)
    if edge:
        print(f"macro-drc: {sum(edge.values())} markers more than {args.reach:g} um from every macro, "
              f"on the windows' cut edges, not judged ({', '.join(sorted(edge))})")
    unconfirmed = collections.defaultdict(list)
    if inside:
        clusters = collections.defaultdict(list)
        for rule, box in inside:
            centre = box.center()
            clusters[(int(centre.x // 20), int(centre.y // 20))].append((rule, box))
        cuts = []
        for index, key in enumerate(sorted(clusters)):
            box = kdb.DBox()
            for _, marker in clusters[key]:
                box = box + marker
            cuts.append((write_cut(box.enlarged(20.0, 20.0), f"macro_flat_{index}", True), f"macro_flat_{index}", "flat"))
        flat = run_all(cuts)
        for index, key in enumerate(sorted(clusters)):
            found = marker_boxes(flat[f"macro_flat_{index}"][0])
            for rule, box in clusters[key]:
                probe = box.enlarged(0.5, 0.5)
                if any(other == rule and probe.touches(other_box) for other, other_box in found):
                    near[rule].append(box)
                else:
                    unconfirmed[rule].append(box)
        print(f"macro-drc: {len(inside)} markers inside the macros checked again flat on {len(cuts)} cuts")
    for rule in sorted(unconfirmed):
        boxes = sorted(unconfirmed[rule], key=lambda b: (b.left, b.bottom))
        places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in boxes[:args.list])
        print(f"macro-drc: {rule}: {len(boxes)} markers inside a macro that the flat check of the same place "
              f"does not find, not judged: at {places}" + (" and more" if len(boxes) > args.list else ""))
    for rule in sorted(near):
        boxes = sorted(near[rule], key=lambda b: (b.left, b.bottom))
        places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in boxes[:args.list])
        print(f"MISS: {rule}: {len(boxes)} markers within {args.reach:g} um of a macro, at {places}"
              + (" and more" if len(boxes) > args.list else ""))
    count = sum(len(v) for v in near.values())
    if count:
        print(f"macro-drc: FAIL, {count} markers of {len(near)} rules within {args.reach:g} um of the macros")
        return 1
    print(f"macro-drc: PASS, no marker within {args.reach:g} um of the {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())

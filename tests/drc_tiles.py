#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import json
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
DONE = "KLayout DRC run for maximum ruleSet completed"


def tile_boxes(die, count):
    step_x = (die.right - die.left) / count
    step_y = (die.top - die.bottom) / count
    for row in range(count):
        for column in range(count):
            left = die.left + column * step_x
            bottom = die.bottom + row * step_y
            yield row, column, db.DBox(left, bottom, left + step_x, bottom + step_y)


def cut_tiles(gds, top_name, count, halo, folder, kit_patterns, write=True):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"drc_tiles: {gds} has no cell {top_name}")
    die = top.dbbox()
    tiles = []
    kit_boxes = db.Region()
    for instance in top.each_inst():
        if any(fnmatch.fnmatch(instance.cell.name, pattern) for pattern in kit_patterns):
            kit_boxes.insert(instance.bbox())
    kit_boxes.merge()
    for row, column, core in tile_boxes(die, count):
        window = core.enlarged(halo, halo) & die
        path = folder / f"tile_{row}_{column}.gds"
        if write:
            cell_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
            layout.cell(cell_index).name = f"tile_{row}_{column}"
            options = db.SaveLayoutOptions()
            options.select_cell(cell_index)
            layout.write(str(path), options)
        tiles.append({"name": f"tile_{row}_{column}", "gds": path, "core": core, "window": window,
                      "last_row": row == count - 1, "last_column": column == count - 1})
    return die, tiles, kit_boxes, layout.dbu


def run_tile(tile, folder, timeout, reports_only=False, keep_finished=False):
    report = folder / f"{tile['name']}.lyrdb"
    log = folder / f"{tile['name']}.log"
    finished = log.exists() and DONE in log.read_text(errors="replace")
    if reports_only or (keep_finished and finished and report.exists()):
        return tile["name"], 0, finished, 0.0, report
    for old in (report, log):
        if old.exists():
            old.unlink()
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={tile['gds']}", "-rd", f"topcell={tile['name']}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat", "-rd", "threads=1"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - start
    finished = log.exists() and DONE in log.read_text(errors="replace")
    return tile["name"], status, finished, seconds, report


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_box():
        return value.box()
    if value.is_path():
        return value.path().bbox()
    return None


def value_parts(value):
    # an edge pair counts as inside kit cells where both of its edges are
    if value.is_edge_pair():
        return [value.edge_pair().first.bbox(), value.edge_pair().second.bbox()]
    box = value_box(value)
    return [] if box is None else [box]


def owns(tile, point):
    # half-open tiles, closed on the die's far edges, so that each marker counts once
    core = tile["core"]
    inside_x = core.left <= point.x < core.right or (tile["last_column"] and point.x == core.right)
    inside_y = core.bottom <= point.y < core.top or (tile["last_row"] and point.y == core.top)
    return inside_x and inside_y


def read_markers(tile, report, noted_rules=(), kit_boxes=None, dbu=0.001):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    noted = {}
    kept = {}
    dropped = {}
    places = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        values = list(item.each_value())
        boxes = [value_box(value) for value in values]
        boxes = [box for box in boxes if box is not None]
        parts = [part for value in values for part in value_parts(value)]
        if not boxes:
            raise ValueError(f"{report}: a marker of {rule} has no geometry that this script reads")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        if not owns(tile, box.center()):
            dropped[rule] = dropped.get(rule, 0) + 1
        elif rule in noted_rules and all(in_kit_cells(part, kit_boxes, dbu) for part in parts):
            noted[rule] = noted.get(rule, 0) + 1
        else:
            kept[rule] = kept.get(rule, 0) + 1
            places.setdefault(rule, []).append([round(box.center().x, 3), round(box.center().y, 3)])
    rules = [category.name() for category in database.each_category()]
    return rules, kept, dropped, places, noted


def in_kit_cells(box, kit_boxes, dbu):
    if kit_boxes is None or kit_boxes.is_empty():
        return False
    marker = db.Region(box.enlarged(dbu, dbu).to_itype(dbu))
    return (marker - kit_boxes).is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--tiles", type=int, default=7)
    parser.add_argument("--halo", type=float, default=100.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--kit-cells", action="append", default=[],
                        help="cells drawn by the kit, as name patterns of the top cell's instances")
    parser.add_argument("--noted", action="append", default=[],
                        help="a rule whose markers are reported, not failed, where they lie wholly inside kit cells")
    parser.add_argument("--reports-only", action="store_true",
                        help="read the reports of an earlier run in the folder again, and run nothing")
    parser.add_argument("--keep-finished", action="store_true",
                        help="run only the tiles of an earlier run in the folder that did not end")
    arguments = parser.parse_args()

    if not DECK.exists():
        sys.exit(f"drc_tiles: the kit's deck {DECK} is missing")
    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not arguments.reports_only and not arguments.keep_finished:
        for old in list(folder.glob("tile_*")):
            old.unlink()

    die, tiles, kit_boxes, dbu = cut_tiles(arguments.gds, arguments.top, arguments.tiles, arguments.halo, folder,
                                           arguments.kit_cells, write=not arguments.reports_only)
    if arguments.reports_only:
        print("drc_tiles: reading the reports of the earlier run in the folder again")
    print(f"drc_tiles: {arguments.gds}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{len(tiles)} tiles with a halo of {arguments.halo:.0f} um, {arguments.jobs} at a time")

    failures = []
    totals = {}
    halo_totals = {}
    noted_totals = {}
    places = {}
    rules = None
    by_name = {tile["name"]: tile for tile in tiles}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run_tile, tile, folder, arguments.timeout, arguments.reports_only,
                            arguments.keep_finished) for tile in tiles]
        for run in concurrent.futures.as_completed(runs):
            name, status, finished, seconds, report = run.result()
            if status != 0 or not finished or not report.exists():
                failures.append(f"{name}: exit {status}, {'finished' if finished else 'no end in its log'}")
                print(f"drc_tiles: {name} failed after {seconds:.0f} s (exit {status})")
                continue
            try:
                tile_rules, kept, dropped, tile_places, noted = read_markers(by_name[name], report, arguments.noted,
                                                                             kit_boxes, dbu)
            except (ValueError, RuntimeError) as error:
                failures.append(f"{name}: {error}")
                continue
            rules = tile_rules if rules is None else rules
            if tile_rules != rules:
                failures.append(f"{name}: its report lists other rules than the first tile's")
            for rule, count in kept.items():
                totals[rule] = totals.get(rule, 0) + count
                places.setdefault(rule, []).extend(tile_places[rule])
            for rule, count in dropped.items():
                halo_totals[rule] = halo_totals.get(rule, 0) + count
            for rule, count in noted.items():
                noted_totals[rule] = noted_totals.get(rule, 0) + count
            print(f"drc_tiles: {name} {seconds:.0f} s, {sum(kept.values())} markers in its tile, "
                  f"{sum(dropped.values())} in its halo, {sum(noted.values())} noted in kit cells")

    summary = {"gds": str(arguments.gds), "tiles": len(tiles), "halo_um": arguments.halo,
               "rules": len(rules or []), "markers": totals, "noted_in_kit_cells": noted_totals, "halo_markers": halo_totals,
               "places": {rule: points[:20] for rule, points in places.items()}, "failures": failures}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1))

    print(f"drc_tiles: {len(rules or [])} rules in the deck")
    for rule in sorted(totals):
        print(f"drc_tiles: {rule}: {totals[rule]} markers, first at {places[rule][0]} um")
    for rule in sorted(noted_totals):
        print(f"drc_tiles: {rule}: {noted_totals[rule]} markers noted, each wholly inside kit cells")
    for failure in failures:
        print(f"drc_tiles: failed: {failure}")
    if failures or totals or rules is None:
        print("drc_tiles: FAIL")
        return 1
    print("drc_tiles: PASS, no marker on any rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

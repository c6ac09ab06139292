#!/usr/bin/env python3
"""Extra DRC rules of the kit"""

import argparse
import collections
import csv
import json
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
HALO_UM = 50.0
BORDER_UM = 30.0
CUT_UM = 0.5
MATCH_UM = 0.005
SRAM_PREFIX = "RM_IHPSG13_1P_"
KIT_PREFIXES = ("sg13g2_", SRAM_PREFIX)

# Layers that the macro draws over the SRAMs (Metal4 and above)
UPPER_LAYERS = {50, 66, 67, 125, 126, 133, 134}

# Layers whose rules reach further than the halo (pad and bump rules)
FAR_LAYERS = {9: "Passiv", 41: "dfpad", 157: "LBE"}

started = time.monotonic()


class Failure(Exception):
    pass


def say(message):
    print(f"extra_drc: {message}", flush=True)


def minutes():
    return f"{(time.monotonic() - started) / 60:.1f} min"


def parse_cpus(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cpus += range(int(first), int(last) + 1)
        elif part:
            cpus.append(int(part))
    return cpus


# Layout

def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def check_far_layers(layout, top):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in FAR_LAYERS and not top.begin_shapes_rec(index).at_end():
            raise Failure(f"the layout draws {FAR_LAYERS[info.layer]} ({info}), whose pad rules "
                          f"reach beyond the {HALO_UM:.0f} um halo of the windows")


def sram_masters(top):
    masters = {}
    for inst in top.each_inst():
        if inst.cell.name.startswith(SRAM_PREFIX):
            masters[inst.cell.name] = inst.cell
    return masters


def abstract_sram(layout, top, cell):
    """Keep a border of every layer, and the upper layers whole"""
    outline = cell.bbox()
    border = int(round(BORDER_UM / layout.dbu))
    interior = outline.enlarged(-border, -border)
    band = db.Region(outline) - db.Region(interior)
    kept = {}
    texts = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        whole = info.layer in UPPER_LAYERS
        # Copy the shapes now, because a region made from an iterator reads
        # the cell only when it is used, which is after the cell is cleared.
        region = db.Region()
        region.insert(cell.begin_shapes_rec(index))
        kept[index] = region if whole else region & band
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                text = shape.text.transformed(shapes.trans())
                if whole or not interior.contains(text.trans.disp.to_p()):
                    texts[index].append(text)
            shapes.next()

    layout.prune_subcells(cell.cell_index(), -1)
    cell.clear()
    for index, region in kept.items():
        cell.shapes(index).insert(region)
        for text in texts[index]:
            cell.shapes(index).insert(text)
    return interior


def deck_layers(deck):
    with open(deck) as handle:
        return set(re.findall(r'source\.(?:polygons|labels)\("(\d+)/(\d+)"\)', handle.read()))


def check_interiors(layout, top, interiors, layers):
    """Fail if the macro draws a cleared layer inside an SRAM"""
    for name, boxes in interiors.items():
        for box in boxes:
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer in UPPER_LAYERS or (str(info.layer), str(info.datatype)) not in layers:
                    continue
                shapes = top.begin_shapes_rec_overlapping(index, box)
                shapes.unselect_cells(SRAM_PREFIX + "*")
                region = db.Region(shapes) & db.Region(box)
                if not region.is_empty():
                    raise Failure(f"the macro draws {info} inside {name} at "
                                  f"{region.bbox().to_dtype(layout.dbu)}, a layer that the abstract clears")


def prepare(layout, top, layers):
    check_far_layers(layout, top)
    interiors = collections.defaultdict(list)
    cuts = []
    masters = sram_masters(top)
    for name, cell in sorted(masters.items()):
        interior = abstract_sram(layout, top, cell)
        say(f"abstract of {name}: {BORDER_UM:.0f} um border, Metal4 and above whole")
        for inst in top.each_inst():
            if inst.cell.name == name:
                interiors[name].append(interior.transformed(inst.cplx_trans))
                cuts.append((name, interior.transformed(inst.cplx_trans), inst.cplx_trans.inverted()))
    check_interiors(layout, top, interiors, layers)
    return masters, interiors, cuts


def plan_windows(top, dbu, size_um):
    box = top.bbox()
    columns = max(1, math.ceil(box.width() * dbu / size_um))
    rows = max(1, math.ceil(box.height() * dbu / size_um))
    windows = []
    for row in range(rows):
        for column in range(columns):
            left = box.left + box.width() * column // columns
            right = box.left + box.width() * (column + 1) // columns
            bottom = box.bottom + box.height() * row // rows
            upper = box.bottom + box.height() * (row + 1) // rows
            core = db.Box(left, bottom, right, upper)
            # Markers past the outline belong to the window at that edge
            far = 4 * box.width() + 4 * box.height()
            owner = db.Box(left - far * (column == 0), bottom - far * (row == 0),
                           right + far * (column == columns - 1), upper + far * (row == rows - 1))
            windows.append((core, owner))
    return windows, columns, rows


def write_window(layout, top, core, halo, path, name):
    clip = layout.clip(top.cell_index(), core.enlarged(halo, halo))
    layout.cell(clip).name = name
    options = db.SaveLayoutOptions()
    options.gds2_max_vertex_count = 4000
    options.select_cell(clip)
    layout.write(path, options)
    layout.prune_cell(clip, -1)


def check_windows(jobs, top, halo):
    """An earlier run must have cut the same windows"""
    for job in jobs:
        window, cell = read_layout(job.gds)
        expected = job.core.enlarged(halo, halo) & top.bbox()
        if cell.name != job.cell or cell.bbox() != expected:
            raise Failure(f"{job.gds} is not the window {expected.to_dtype(window.dbu)} of this layout")


def write_bare(layout, top, path, gap):
    """One instance of every kit cell, apart by more than the halo"""
    names = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.name.startswith(KIT_PREFIXES)})
    bare = layout.create_cell("bare")
    x = 0
    for name in names:
        cell = layout.cell(name)
        box = cell.bbox()
        if box.empty():
            continue
        bare.insert(db.CellInstArray(cell.cell_index(), db.Trans(x - box.left, -box.bottom)))
        x += box.width() + gap
    options = db.SaveLayoutOptions()
    options.gds2_max_vertex_count = 4000
    options.select_cell(bare.cell_index())
    layout.write(path, options)
    return len(names)


# Runs

class Job:
    def __init__(self, name, gds, cell, folder, core=None, owner=None):
        self.name = name
        self.gds = gds
        self.cell = cell
        self.core = core
        self.owner = owner
        self.report = os.path.join(folder, f"{name}.lyrdb")
        self.log = os.path.join(folder, f"{name}.log")
        self.output = os.path.join(folder, f"{name}.out")
        self.process = None
        self.handle = None
        self.started = None
        self.seconds = None

    def command(self, wrapper, cpu):
        command = ["klayout", "-b", "-r", wrapper, "-rd", f"input={self.gds}", "-rd", f"topcell={self.cell}",
                   "-rd", f"report={self.report}", "-rd", f"log={self.log}", "-rd", "threads=1",
                   "-rd", "run_mode=flat"]
        return (["taskset", "-c", str(cpu)] if cpu is not None else []) + command


def run_jobs(jobs, wrapper, slots, cpus, timeout):
    waiting = list(jobs)
    running = {}
    free = list(range(slots))
    last_note = time.monotonic()
    while waiting or running:
        while waiting and free:
            slot = free.pop(0)
            job = waiting.pop(0)
            cpu = cpus[slot] if cpus else None
            job.handle = open(job.output, "w")
            job.process = subprocess.Popen(job.command(wrapper, cpu), stdout=job.handle, stderr=subprocess.STDOUT)
            job.started = time.monotonic()
            running[slot] = job
            say(f"{job.name} started" + (f" on cpu {cpu}" if cpu is not None else "") + f" ({minutes()})")
        time.sleep(5)
        for slot, job in list(running.items()):
            code = job.process.poll()
            spent = time.monotonic() - job.started
            if code is None and spent > timeout:
                job.process.kill()
                job.process.wait()
                stop_all(running)
                raise Failure(f"{job.name} timed out after {timeout:.0f} s")
            if code is None:
                continue
            job.handle.close()
            del running[slot]
            free.append(slot)
            if code != 0:
                stop_all(running)
                raise Failure(f"{job.name}: KLayout exited with {code}, see {job.output}")
            say(f"{job.name} finished in {spent / 60:.1f} min ({minutes()})")
        if running and time.monotonic() - last_note > 300:
            last_note = time.monotonic()
            done = len(jobs) - len(waiting) - len(running)
            say(f"{done} of {len(jobs)} runs done, running: "
                + ", ".join(f"{job.name} {(time.monotonic() - job.started) / 60:.0f} min" for job in running.values()))


def stop_all(running):
    for job in running.values():
        job.process.kill()
        job.process.wait()


# Reports

def read_report(job, dbu):
    """Markers of a finished run, by rule, as boxes in database units"""
    for path in (job.report, job.log, job.output):
        if not os.path.isfile(path):
            raise Failure(f"{job.name}: missing {path}")
    with open(job.log) as handle:
        completed = re.search(r"completed in ([\d.]+) seconds", handle.read())
    if not completed:
        raise Failure(f"{job.name}: the deck did not complete, see {job.log}")
    job.seconds = float(completed.group(1))
    total = None
    with open(job.output) as handle:
        for line in handle:
            if line.startswith("Number of DRC errors for maximum rule set:"):
                total = int(line.split(":")[1])
    if total is None:
        raise Failure(f"{job.name}: no marker total in {job.output}")
    report = rdb.ReportDatabase("")
    try:
        report.load(job.report)
    except Exception as error:
        raise Failure(f"{job.name}: cannot read {job.report}: {error}")
    rules = {category.rdb_id(): category.name() for category in report.each_category()}
    markers = []
    for item in report.each_item():
        values = list(item.each_value())
        if len(values) != 1:
            raise Failure(f"{job.name}: an item of {rules[item.category_id()]} has {len(values)} values")
        value = values[0]
        if value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        elif value.is_box():
            box = value.box()
        else:
            raise Failure(f"{job.name}: unparsed value {value} in {rules[item.category_id()]}")
        markers.append((rules[item.category_id()], box.to_itype(dbu)))
    if len(markers) != total:
        raise Failure(f"{job.name}: {len(markers)} items in the report, the deck counted {total}")
    return sorted(set(rules.values())), markers


def owned(owner, box):
    """Half-open test, so that a marker on a window line belongs to one window"""
    centre = box.center()
    return owner.left <= centre.x < owner.right and owner.bottom <= centre.y < owner.top


def bare_markers(markers, layout, bare_gds):
    """Markers of each kit cell alone, in the cell's own coordinates"""
    bare_layout, bare = read_layout(bare_gds)
    by_cell = collections.defaultdict(lambda: collections.defaultdict(list))
    tolerance = int(round(MATCH_UM / bare_layout.dbu))
    for rule, box in markers:
        for inst in bare.each_touching_inst(box):
            if box.inside(inst.bbox()):
                local = box.transformed(inst.cplx_trans.inverted())
                by_cell[inst.cell.name][rule].append(local.enlarged(tolerance, tolerance))
    return by_cell


def shown_bare(by_cell, name, rule, local):
    """Match one bare marker, not their union, so that a fault beside one is not taken for it"""
    return any(local.inside(bare) for bare in by_cell[name][rule])


def on_cut(box, cuts, tolerance):
    """SRAM instance whose cut edge the marker touches, if any"""
    for name, interior, inverse in cuts:
        if box.touches(interior.enlarged(tolerance, tolerance)) and \
                not box.inside(interior.enlarged(-tolerance - 1, -tolerance - 1)):
            return name, inverse
    return None, None


def explain(top, rule, box, by_cell, interiors):
    for inst in top.each_touching_inst(box):
        name = inst.cell.name
        if name not in by_cell or rule not in by_cell[name] or not box.inside(inst.bbox()):
            continue
        # Take an SRAM's bare markers only over its cleared interior, where
        # the abstract keeps whole layers. In the ring, the bare abstract is a
        # cut cell too, so it cannot tell a fault from a cut.
        if name in interiors and not any(box.inside(interior) for interior in interiors[name]):
            continue
        if shown_bare(by_cell, name, rule, box.transformed(inst.cplx_trans.inverted())):
            return name
    return None


def write_merged(path, top_name, rules, rows, dbu):
    report = rdb.ReportDatabase("siceq extra DRC")
    report.top_cell_name = top_name
    cell = report.create_cell(top_name)
    categories = {rule: report.create_category(rule) for rule in rules}
    for rule, box, window, cause, sram in rows:
        item = report.create_item(cell.rdb_id(), categories[rule].rdb_id())
        item.add_value(box.to_dtype(dbu))
        item.add_tag(report.tag_id(cause))
    report.save(path)


def main():
    parser = argparse.ArgumentParser(description="The kit's extra DRC rules in windows, with the SRAMs as black boxes")
    parser.add_argument("gds")
    parser.add_argument("--out", default="build/extra_drc")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--cpus", default="", help="cores to pin the runs to, one each (for example 9-14)")
    parser.add_argument("--window", type=float, default=460.0, help="window size in um, before the halo")
    parser.add_argument("--halo", type=float, default=HALO_UM)
    parser.add_argument("--timeout", type=float, default=3 * 3600.0, help="seconds for one window")
    parser.add_argument("--collect", action="store_true", help="read the reports of an earlier run in --out again")
    args = parser.parse_args()

    if args.halo < HALO_UM:
        raise Failure(f"a halo of {args.halo} um is below the deck's largest distance, {HALO_UM} um")
    cpus = parse_cpus(args.cpus)
    slots = min(args.jobs, len(cpus)) if cpus else args.jobs
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    deck = os.path.join(pdk, DECK)
    if not os.path.isfile(deck):
        raise Failure(f"no deck at {deck}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    if not args.collect:
        for name in os.listdir(out):
            if name.endswith((".gds", ".lyrdb", ".log", ".out", ".csv", ".json", ".txt", ".drc")):
                os.remove(os.path.join(out, name))

    # Prepare the layout
    say(f"reading {args.gds}")
    layout, top = read_layout(os.path.abspath(args.gds))
    masters, interiors, cuts = prepare(layout, top, deck_layers(deck))
    say(f"{len(masters)} SRAM masters replaced by abstracts ({minutes()})")

    # Cut the windows
    halo = int(round(args.halo / layout.dbu))
    windows, columns, rows = plan_windows(top, layout.dbu, args.window)
    say(f"{len(windows)} windows ({columns} x {rows}) with a {args.halo:.0f} um halo, {slots} at a time")
    bare_gds = os.path.join(out, "bare.gds")
    jobs = [Job("bare", bare_gds, "bare", out)]
    for number, (core, owner) in enumerate(windows):
        name = f"window{number:02d}"
        jobs.append(Job(name, os.path.join(out, f"{name}.gds"), name, out, core, owner))
    if args.collect:
        check_windows(jobs[1:], top, halo)
        say(f"reading the reports of the earlier run in {out}")
    else:
        count = write_bare(layout, top, bare_gds, 2 * halo)
        say(f"bare instances of {count} kit cells in {bare_gds}")
        for job in jobs[1:]:
            write_window(layout, top, job.core, halo, job.gds, job.name)
        say(f"windows written ({minutes()})")

        # Run the deck
        wrapper = os.path.join(out, "extra.drc")
        with open(wrapper, "w") as handle:
            handle.write(f"# %include {deck}\n")
        run_jobs(jobs, wrapper, slots, cpus, args.timeout)

    # Collect the markers
    rules, markers = read_report(jobs[0], layout.dbu)
    by_cell = bare_markers(markers, layout, bare_gds)
    say(f"bare kit cells: {len(markers)} markers in {len(by_cell)} cells")
    kept = []
    windows_summary = []
    for job in jobs[1:]:
        window_rules, window_markers = read_report(job, layout.dbu)
        if window_rules != rules:
            raise Failure(f"{job.name} reports other rules than the bare run")
        own = [(rule, box) for rule, box in window_markers if owned(job.owner, box)]
        core = job.core.to_dtype(layout.dbu)
        windows_summary.append({"window": job.name, "box_um": [core.left, core.bottom, core.right, core.top],
                                "minutes": round(job.seconds / 60, 1), "markers": len(window_markers),
                                "kept": len(own), "halo": len(window_markers) - len(own)})
        kept += [(rule, box, job.name) for rule, box in own]

    # Sort out the markers on the SRAM cuts, and explain the rest by bare kit cells
    tolerance = int(round(CUT_UM / layout.dbu))
    table = collections.OrderedDict((rule, collections.Counter()) for rule in rules)
    clip_by_master = collections.Counter()
    rows_out = []
    for rule, box, window in kept:
        sram, inverse = on_cut(box, cuts, tolerance)
        # Pass a marker on a cut only if the bare abstract draws the same one,
        # because the macro's own Metal4 and above can break a rule there too.
        if sram and shown_bare(by_cell, sram, rule, box.transformed(inverse)):
            cause = "clip"
            table[rule]["clip"] += 1
            table[rule][f"clip {sram}"] += 1
            clip_by_master[sram] += 1
        elif sram:
            cause = "unexplained"
            table[rule]["unexplained"] += 1
            table[rule]["none"] += 1
        else:
            cause = explain(top, rule, box, by_cell, interiors) or "unexplained"
            table[rule]["kit" if cause != "unexplained" else "unexplained"] += 1
            table[rule][f"cell {cause}" if cause != "unexplained" else "none"] += 1
        rows_out.append((rule, box, window, cause, sram or ""))

    with open(os.path.join(out, "markers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rule", "x1_um", "y1_um", "x2_um", "y2_um", "window", "cause", "clip"])
        for rule, box, window, cause, sram in rows_out:
            dbox = box.to_dtype(layout.dbu)
            writer.writerow([rule, f"{dbox.left:.3f}", f"{dbox.bottom:.3f}", f"{dbox.right:.3f}",
                             f"{dbox.top:.3f}", window, cause, sram])
    write_merged(os.path.join(out, "extra_drc.lyrdb"), top.name, rules, rows_out, layout.dbu)
    clip = sum(clip_by_master.values())
    unexplained = sum(counts["unexplained"] for counts in table.values())
    summary = {"gds": os.path.abspath(args.gds), "windows": windows_summary, "halo_um": args.halo,
               "border_um": BORDER_UM, "cut_um": CUT_UM,
               "minutes": round((time.monotonic() - started) / 60, 1),
               "rules": len(rules), "markers": len(kept), "clip": clip, "layout": len(kept) - clip,
               "unexplained": unexplained, "clip_by_master": dict(sorted(clip_by_master.items())),
               "by_rule": {rule: dict(counts) for rule, counts in table.items() if counts}}
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    # Report by rule
    say(f"{len(rules)} rules, {len(kept)} markers in {len(windows)} windows ({minutes()})")
    for window in windows_summary:
        say(f"{window['window']}: {window['kept']} markers kept, {window['halo']} in the halo, "
            f"{window['minutes']} min")
    for rule, counts in table.items():
        if counts:
            cells = ", ".join(f"{key[5:]} {value}" for key, value in counts.items() if key.startswith("cell "))
            total = counts["clip"] + counts["kit"] + counts["unexplained"]
            say(f"{rule}: {total} markers, {counts['clip']} on the SRAM cuts, {counts['kit']} shown by kit cells, "
                f"{counts['unexplained']} unexplained" + (f"; kit cells alone: {cells}" if cells else ""))
    for name, count in sorted(clip_by_master.items()):
        say(f"{name}: {count} markers on the cut {BORDER_UM:.0f} um inside the outline")
    if unexplained:
        raise Failure(f"{unexplained} of {len(kept) - clip} markers off the SRAM cuts are shown by no bare kit "
                      f"cell, in {out}/markers.csv")
    say(f"pass, {clip} of {len(kept)} markers on the SRAM cuts and {len(kept) - clip} shown by bare kit cells "
        f"({minutes()})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)

#!/usr/bin/env python3
"""Throughput sweep: uniform pans through the testbench's ``pan`` test.

Each line of the case file names one frame and motion::

    width height phase vx vy

with the frame in cells, PHASE in 1/256 of the frame interval and the forward
vector in quarter pixels (the backward vector is its negation). Every case is
run under the throughput conditions of Interface, section "Throughput" (a
vector beat offered in every cycle, the sink always ready, fills answered
after 32 cycles), and its figure ``pixels_per_lane_cycle`` is read from the
bench's PAN line.

A pan is within Interface's conditions when its strips have 16 rows or more
and the larger of its two horizontal sample offsets, PHASE/256 and
(256-PHASE)/256 of the motion, is at most 48 pixels: the edge rows of a strip
take the zero vector from hole fill, so the offsets of the cells in flight
span that much.

The bench also prints one STRIP line per strip, with its rows and cells and
the cycles of its first and last pixel beats, and one GAP line for each run
of cycles without a pixel beat, with the strip, cell column and row of the
beat that ends it. At LANES 4 a strip's ideal is one cycle per cell. From
these lines each pan gets:

- strip_starts, the strip starts inside the counted window, which opens with
  the first beat of strip 1 (strips less two);
- lost_cycles, the cycles of the counted window beyond one per cell;
- start_loss, the largest loss at one strip start: for strip k from 1 on,
  the cycles from the last beat of strip k-1 to the first of strip k beyond
  one, plus every cycle lost inside strip k (start_strip names k). For strip
  1 the first part lies outside the counted window;
- middle_loss, the largest count of cycles lost away from the start and end
  of one strip, over every strip of the frame, strip 0 included, and
  middle_at, the strip and cell column of the largest such gap;
- edge_loss, start_loss less the cycles lost away from the start and end of
  strip k, the largest over k from 1 on: what one strip boundary costs.

A gap lies away from the start and end of its strip when the beat that ends
it belongs to a cell column c with 8 + R <= c < W - 8 - R, for a frame W
cells wide and R the larger horizontal sample offset in cell columns,
rounded up (offset_px / 2). Eight columns are the two block columns of the
strip-start prefetch, and R covers the first and last cells, whose samples
lie up to R columns away and are clamped at the frame's edges.

Writes sweep.csv and summary.txt into the output folder. Exit status: 0 when
every run passed its bench and every pan within the conditions reached 1.0;
1 when some such pan fell below 1.0 (a throughput miss); 2 when a case line
could not be read or a run gave no figure, no STRIP lines or ones that do not
add up to its frame and figure, failed its bench, or timed out, which is
never taken as a pass.
"""

import argparse
import concurrent.futures
import csv
import math
import os
import re
import subprocess
import sys

STRIP_ROWS = 32          # cell rows of a strip
LIMIT_PX = 48.0          # span of horizontal sample offsets, Interface
EDGE_COLUMNS = 8         # cell columns of a strip's start and of its end, before the offset
PAN_LINE = re.compile(r"^PAN width (\d+) height (\d+) phase (\d+) vx (-?\d+) vy (-?\d+) figure (\d+\.\d+)\s*$")
STRIP_LINE = re.compile(r"^STRIP (\d+) rows (\d+) cells (\d+) first (\d+) last (\d+)\s*$")
GAP_LINE = re.compile(r"^GAP strip (\d+) column (\d+) row (\d+) beat (\d+) cycles (\d+) at cycle (\d+)\s*$")
STRIP_FIELDS = ("index", "rows", "cells", "first", "last")
GAP_FIELDS = ("strip", "column", "row", "beat", "cycles", "at")


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+", w) for w in words):
                raise ValueError(f"{path}:{number}: expected 'width height phase vx vy', got '{line.strip()}'")
            width, height, phase, vx, vy = (int(w) for w in words)
            if width < 1 or height <= STRIP_ROWS or not 0 <= phase <= 256:
                raise ValueError(f"{path}:{number}: needs width >= 1, height > {STRIP_ROWS} and phase 0 to 256")
            cases.append((width, height, phase, vx, vy))
    if not cases:
        raise ValueError(f"{path}: no cases")
    return cases


def offset_px(phase, v):
    return max(phase, 256 - phase) / 256.0 * abs(v) / 4.0


def last_strip_rows(height):
    rows = height % STRIP_ROWS
    return rows if rows else STRIP_ROWS


def strip_figures(case, figure, strips, gaps):
    """Per-strip columns of one pan, or an error text when its STRIP and GAP
    lines do not describe its frame or do not give its figure."""
    width, height, phase, vx = case[:4]
    count = -(-height // STRIP_ROWS)
    if [s["index"] for s in strips] != list(range(count)):
        return None, f"STRIP lines {[s['index'] for s in strips]} for {count} strips"
    reach = math.ceil(offset_px(phase, vx) / 2)
    booked = [0] * count
    middle = [0] * count
    middle_gap, middle_at = 0, ""
    for g in gaps:
        if g["strip"] >= count or g["column"] >= width:
            return None, f"GAP at strip {g['strip']} column {g['column']} outside the frame"
        booked[g["strip"]] += g["cycles"]
        if EDGE_COLUMNS + reach <= g["column"] < width - EDGE_COLUMNS - reach:
            middle[g["strip"]] += g["cycles"]
            if g["cycles"] > middle_gap:
                middle_gap, middle_at = g["cycles"], f"{g['strip']}:{g['column']}"

    start_loss, start_strip, edge_loss = 0, 1, 0
    for s in strips:
        rows = min(STRIP_ROWS, height - s["index"] * STRIP_ROWS)
        inside = s["last"] - s["first"] + 1 - s["cells"]
        before = s["first"] - strips[s["index"] - 1]["last"] - 1 if s["index"] else 0
        if s["rows"] != rows or s["cells"] != width * rows or inside < 0 or before < 0:
            return None, f"STRIP {s['index']} does not fit a {width} x {height} frame"
        if booked[s["index"]] != before + inside:
            return None, f"GAP lines give strip {s['index']} {booked[s['index']]} lost cycles of {before + inside}"
        if s["index"] and before + inside > start_loss:
            start_loss, start_strip = before + inside, s["index"]
        if s["index"]:
            edge_loss = max(edge_loss, before + inside - middle[s["index"]])

    window = width * (height - STRIP_ROWS)
    cycles = strips[-1]["last"] - strips[1]["first"] + 1
    if abs(window / figure - cycles) > 1 + window * 1e-6:
        return None, f"STRIP lines give {cycles} cycles, the figure {window / figure:.1f}"
    return {"strip_starts": count - 2, "lost_cycles": cycles - window, "start_loss": start_loss,
            "start_strip": start_strip, "middle_loss": max(middle), "middle_at": middle_at,
            "edge_loss": edge_loss}, None


def run_case(bench, out, case, watchdog_us, timeout_s):
    width, height, phase, vx, vy = case
    name = f"w{width}_h{height}_p{phase}_x{vx}_y{vy}"
    log = os.path.join(out, "logs", name + ".log")
    args = [bench, "+test=pan", f"+pan_width={width}", f"+pan_height={height}", f"+pan_phase={phase}",
            f"+pan_vx={vx}", f"+pan_vy={vy}", "+period_ns=0.74074", f"+watchdog_us={watchdog_us}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(args, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {timeout_s} s"
    text = open(log).read()
    figures = [PAN_LINE.match(line) for line in text.splitlines()]
    figures = [m for m in figures if m]
    strip_lines = [line for line in text.splitlines() if line.startswith("STRIP")]
    strips = [STRIP_LINE.match(line) for line in strip_lines]
    gaps = [GAP_LINE.match(line) for line in text.splitlines() if line.startswith("GAP")]
    if status != 0:
        return name, None, None, f"exit status {status}"
    if "BENCH PASS" not in text:
        return name, None, None, "no BENCH PASS"
    if len(figures) != 1:
        return name, None, None, f"{len(figures)} PAN lines"
    m = figures[0]
    if tuple(int(m.group(k)) for k in range(1, 6)) != case:
        return name, None, None, "PAN line of another case"
    figure = float(m.group(6))
    if not strip_lines:
        return name, figure, None, "no STRIP lines"
    if not all(strips) or not all(gaps):
        return name, figure, None, "unreadable STRIP or GAP line"
    if figure <= 0.0:
        return name, figure, None, "figure of 0"
    strips = [dict(zip(STRIP_FIELDS, (int(g) for g in m.groups()))) for m in strips]
    gaps = [dict(zip(GAP_FIELDS, (int(g) for g in m.groups()))) for m in gaps]
    columns, error = strip_figures(case, figure, strips, gaps)
    return name, figure, columns, error


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="testbench binary")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--watchdog-us", type=int, default=2000)
    parser.add_argument("--timeout-s", type=int, default=900)
    opts = parser.parse_args()

    try:
        cases = read_cases(opts.cases)
    except (OSError, ValueError) as error:
        print(f"throughput-sweep: ERROR {error}")
        return 2
    if not os.access(opts.bench, os.X_OK):
        print(f"throughput-sweep: ERROR no testbench binary at {opts.bench}")
        return 2
    os.makedirs(os.path.join(opts.out, "logs"), exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=opts.jobs) as pool:
        futures = {pool.submit(run_case, opts.bench, opts.out, case, opts.watchdog_us, opts.timeout_s): case
                   for case in cases}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    rows = []
    errors = []
    for case in cases:
        width, height, phase, vx, vy = case
        name, figure, columns, error = results[case]
        offset = offset_px(phase, vx)
        within = offset <= LIMIT_PX and last_strip_rows(height) >= 16
        if error:
            errors.append(f"{name}: {error}")
            figure, columns = None, None
        row = {"width": width, "height": height, "phase": phase, "vx": vx, "vy": vy,
               "offset_px": f"{offset:.1f}", "within": int(within),
               "figure": "" if figure is None else f"{figure:.6f}"}
        for key in ("strip_starts", "lost_cycles", "start_loss", "start_strip", "middle_loss", "middle_at",
                    "edge_loss"):
            row[key] = "" if columns is None else columns[key]
        row["error"] = error or ""
        rows.append(row)

    with open(os.path.join(opts.out, "sweep.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    lines = ["width  pans  within  at 1.0  lowest within   start loss  middle loss  case of the lowest"]
    misses = 0
    for width in sorted({r["width"] for r in rows}):
        group = [r for r in rows if r["width"] == width]
        inside = [r for r in group if r["within"] and r["figure"]]
        full = [r for r in inside if float(r["figure"]) >= 1.0]
        misses += len(inside) - len(full)
        low = min(inside, key=lambda r: float(r["figure"])) if inside else None
        lines.append(f"{width:5d}  {len(group):4d}  {len(inside):6d}  {len(full):6d}  "
                     + (f"{float(low['figure']):.4f}         {max(r['start_loss'] for r in inside):10d}  "
                        f"{max(r['middle_loss'] for r in inside):11d}  "
                        f"h{low['height']} p{low['phase']} v({low['vx']},{low['vy']})" if low else "-"))
    inside_all = sum(1 for r in rows if r["within"] and r["figure"])
    lines.append(f"{misses} of {inside_all} pans within the conditions below 1.0")
    with open(os.path.join(opts.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if errors:
        for line in errors:
            print(f"throughput-sweep: ERROR {line}")
        print(f"throughput-sweep: {len(errors)} of {len(rows)} runs gave no usable figure")
        return 2
    if misses:
        print(f"throughput-sweep: MISS {misses} pans below 1.0")
        return 1
    print("throughput-sweep: every pan within the conditions at 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())

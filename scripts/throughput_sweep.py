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

Writes sweep.csv and summary.txt into the output folder. Exit status: 0 when
every run passed its bench and every pan within the conditions reached 1.0;
1 when some such pan fell below 1.0 (a throughput miss); 2 when a case line
could not be read or a run gave no figure, failed its bench, or timed out,
which is never taken as a pass.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

STRIP_ROWS = 32          # cell rows of a strip
LIMIT_PX = 48.0          # span of horizontal sample offsets, Interface
PAN_LINE = re.compile(r"^PAN width (\d+) height (\d+) phase (\d+) vx (-?\d+) vy (-?\d+) figure (\d+\.\d+)\s*$")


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
    if status != 0:
        return name, None, f"exit status {status}"
    if "BENCH PASS" not in text:
        return name, None, "no BENCH PASS"
    if len(figures) != 1:
        return name, None, f"{len(figures)} PAN lines"
    m = figures[0]
    if tuple(int(m.group(k)) for k in range(1, 6)) != case:
        return name, None, "PAN line of another case"
    return name, float(m.group(6)), None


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
        name, figure, error = results[case]
        offset = offset_px(phase, vx)
        within = offset <= LIMIT_PX and last_strip_rows(height) >= 16
        window = width * (height - STRIP_ROWS)
        lost = "" if figure is None else round(window / figure - window)
        if error:
            errors.append(f"{name}: {error}")
        rows.append({"width": width, "height": height, "phase": phase, "vx": vx, "vy": vy,
                     "offset_px": f"{offset:.1f}", "within": int(within),
                     "figure": "" if figure is None else f"{figure:.6f}", "lost_cycles": lost,
                     "error": error or ""})

    with open(os.path.join(opts.out, "sweep.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    lines = ["width  pans  within  at 1.0  lowest within   case"]
    misses = 0
    for width in sorted({r["width"] for r in rows}):
        group = [r for r in rows if r["width"] == width]
        inside = [r for r in group if r["within"] and r["figure"]]
        full = [r for r in inside if float(r["figure"]) >= 1.0]
        misses += len(inside) - len(full)
        low = min(inside, key=lambda r: float(r["figure"])) if inside else None
        lines.append(f"{width:5d}  {len(group):4d}  {len(inside):6d}  {len(full):6d}  "
                     + (f"{float(low['figure']):.4f}        p{low['phase']} v({low['vx']},{low['vy']})"
                        if low else "-"))
    inside_all = sum(1 for r in rows if r["within"] and r["figure"])
    lines.append(f"{misses} of {inside_all} pans within the conditions below 1.0")
    with open(os.path.join(opts.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if errors:
        for line in errors:
            print(f"throughput-sweep: ERROR {line}")
        print(f"throughput-sweep: {len(errors)} of {len(rows)} runs gave no figure")
        return 2
    if misses:
        print(f"throughput-sweep: MISS {misses} pans below 1.0")
        return 1
    print("throughput-sweep: every pan within the conditions at 1.0")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes pans.txt, the case list of the throughput sweep.

Frames of 96 cell rows (three strips), 36 to 100 cells wide, 256 cells wide,
and 3840 cells wide (the 7680 pixels of an 8K line); PHASE 64, 128 and 200;
forward motion of -64 to +96 pixels across and -16 to +32 pixels down, in
quarter pixels. Only pans whose larger horizontal sample offset is at most
48 pixels are listed, the condition of Interface, section "Throughput".
"""

import os

WIDTHS = (36, 64, 100, 256, 3840)
PHASES = (64, 128, 200)
VX = (-256, -128, 0, 128, 256, 384)
VY = (-64, 0, 16, 64, 128)

lines = ["# Throughput sweep cases: width height phase vx vy (cells, 1/256, quarter pixels).",
         "# Written by make_pans.py beside this file; do not edit by hand."]
for width in WIDTHS:
    for phase in PHASES:
        for vx in VX:
            for vy in VY:
                if max(phase, 256 - phase) / 256 * abs(vx) / 4 <= 48:
                    lines.append(f"{width} 96 {phase} {vx} {vy}")
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "pans.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

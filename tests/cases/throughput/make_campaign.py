#!/usr/bin/env python3
"""Writes campaign.txt, the case list of the throughput campaign.

Random uniform pans within the conditions of Interface, section "Throughput",
drawn with a fixed seed, and after them fixed lists: the three pans of the
issue that asked for the campaign, pans found by a neighbourhood search
around the worst strip boundaries of these, and pans that show losses away
from strip boundaries.

- Widths from 16 to 3840 cells: a quarter multiples of 32, a fifth narrow
  frames of 16 to 40 cells (17 and 36 among them), the rest drawn evenly on
  a log scale from 41 to 3840 cells.
- Heights of two to five strips whose last strip has 16 to 32 rows, so the
  counted window holds at most three strip starts, with width times height
  at most 200,000 cells, which keeps each bench run below 20 s.
- PHASE from 1 to 255.
- The forward vector vf in quarter pixels, vb = -vf in the bench. vf.x meets
  the horizontal condition as throughput_sweep.py judges it, a larger sample
  offset of at most 48 pixels, which is also the projection limit of 24 cell
  columns. About a tenth have no horizontal motion, a third lie in the top
  fifth of the allowed magnitude, and the rest are even over it.
- vf.y is even over the whole field entry (S8.2, -512 to 511) for 45% of the
  pans, because no projection limit applies across rows. A candidate is
  dropped only when it lands outside its strip, which near PHASE 128 every
  candidate does at the ends of that range. Another 45% lie within -128 to
  128 (32 pixels), the motion of most content, and a tenth have none.
- One pan in twenty has no motion at all.
"""

import math
import os
import random

STRIP_ROWS = 32
MAX_CELLS = 200_000
LIMIT = 48 * 4 * 256         # |vx| * max(PHASE, 256 - PHASE) at a 48-pixel offset
VX_RANGE = (-512, 511)
VY_RANGE = (-512, 511)
COUNT = 1200

# Found by a neighbourhood search (PHASE, vx, vy, width and height varied a
# little, three rounds) around the 20 random pans that lost most at one strip
# boundary, two of each: width height phase vx vy
SEARCHED = [
    (2248, 80, 150, 286, -33), (2248, 80, 150, 285, -33), (72, 127, 187, -262, 224), (322, 112, 141, -286, 199),
    (322, 113, 141, -284, 199), (72, 127, 187, -262, 234), (154, 94, 5, 130, -117), (154, 94, 3, 129, -115),
    (324, 128, 70, -222, 27), (324, 128, 70, -223, 27), (105, 159, 45, 72, -97), (337, 95, 154, 306, -350),
    (337, 91, 154, 303, -350), (106, 159, 37, 71, -105), (1171, 160, 172, -278, -225), (1171, 160, 172, -282, -225),
    (34, 160, 20, 103, -195), (34, 160, 20, 100, -195), (154, 125, 37, 224, -85), (154, 157, 37, 224, -85),
    (200, 152, 67, 220, -113), (200, 152, 67, 218, -113), (1000, 80, 49, 197, -73), (1000, 80, 49, 196, -73),
    (1303, 152, 121, 258, 92), (1303, 152, 121, 259, 92), (792, 94, 108, 316, 65), (792, 94, 108, 313, 61),
    (23, 128, 123, -357, 95), (23, 128, 122, -357, 95), (720, 85, 42, 221, -100), (720, 85, 42, 221, -99),
    (762, 160, 17, -169, -71), (762, 128, 17, -169, -71), (952, 159, 133, 362, -313), (952, 159, 133, 362, -321),
    (230, 119, 62, 216, 64), (230, 119, 64, 212, 64), (22, 160, 130, -308, -7), (22, 156, 130, -308, -7),
]

# The three pans of the issue that asked for this campaign
ISSUE = [(17, 112, 102, 150, 155), (36, 48, 166, -25, -175), (3840, 48, 43, 191, 23)]

# Losses away from strip boundaries seen while classifying: every last-strip
# height without motion, and full strips under two pans whose top cell of
# each new block column costs a cycle
STEADY = [(1024, 32 + rows, 128, 0, 0) for rows in range(16, 33)] + [
    (2048, 96, 70, -222, 27), (2048, 96, 229, -60, 121), (2048, 96, 128, 0, 0), (1024, 160, 70, -222, 27),
]


def draw_width(rng):
    pick = rng.random()
    if pick < 0.25:
        return 32 * rng.randint(1, 120)
    if pick < 0.45:
        return rng.choice((17, 36)) if rng.random() < 0.2 else rng.randint(16, 40)
    while True:
        width = round(math.exp(rng.uniform(math.log(41), math.log(3840))))
        if width % 32:
            return width


def draw_height(rng, width):
    strips = rng.choices((2, 3, 4, 5), weights=(25, 35, 20, 20))[0]
    while strips > 2 and width * (STRIP_ROWS * (strips - 1) + 16) > MAX_CELLS:
        strips -= 1
    most = min(STRIP_ROWS, MAX_CELLS // width - STRIP_ROWS * (strips - 1))
    return STRIP_ROWS * (strips - 1) + rng.randint(16, most)


def draw_vector(rng, phase):
    most = min(LIMIT // max(phase, 256 - phase), VX_RANGE[1])
    if rng.random() < 0.05:
        return 0, 0
    pick = rng.random()
    if pick < 0.1:
        vx = 0
    elif pick < 0.43:
        vx = rng.randint(most * 4 // 5, most) * rng.choice((-1, 1))
    else:
        vx = rng.randint(-most, most)
    pick = rng.random()
    if pick < 0.1:
        vy = 0
    elif pick < 0.55:
        vy = rng.randint(*VY_RANGE)
    else:
        vy = rng.randint(-128, 128)
    return vx, vy


def within(width, height, phase, vx, vy):
    last = height % STRIP_ROWS or STRIP_ROWS
    return (16 <= width <= 3840 and height > STRIP_ROWS and last >= 16 and width * height <= MAX_CELLS
            and 1 <= phase <= 255 and abs(vx) * max(phase, 256 - phase) <= LIMIT
            and VX_RANGE[0] <= vx <= VX_RANGE[1] and VY_RANGE[0] <= vy <= VY_RANGE[1])


rng = random.Random(32)
cases = []
while len(cases) < COUNT:
    width = draw_width(rng)
    height = draw_height(rng, width)
    phase = rng.randint(1, 255)
    vx, vy = draw_vector(rng, phase)
    case = (width, height, phase, vx, vy)
    if case not in cases:
        cases.append(case)
extra = []
for case in ISSUE + SEARCHED + STEADY:
    if case not in cases + extra:
        extra.append(case)
for case in cases + extra:
    assert within(*case), case

lines = ["# Throughput campaign cases: width height phase vx vy (cells, 1/256, quarter pixels).",
         "# Written by make_campaign.py beside this file; do not edit by hand."]
lines += [" ".join(str(v) for v in case) for case in cases]
lines.append("# fixed pans: the issue's three, a neighbourhood search of the worst strip boundaries above, steady losses")
lines += [" ".join(str(v) for v in case) for case in extra]
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "campaign.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

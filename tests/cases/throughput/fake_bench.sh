#!/bin/sh
# Stand-in testbench for the throughput sweep's own cases. It answers the
# pan test's plusargs for frames of 96 rows, and the frame width picks what
# it prints: 1 no figure, 2 a figure of 0.95 with 7 cycles lost at the last
# strip start, 3 a figure of 1.0, 4 a figure of 1.0 and a failed bench, 5 a
# figure of 1.0 with no STRIP lines.
for arg in "$@"; do
  case $arg in
    +pan_width=*) w=${arg#*=} ;;
    +pan_height=*) h=${arg#*=} ;;
    +pan_phase=*) p=${arg#*=} ;;
    +pan_vx=*) x=${arg#*=} ;;
    +pan_vy=*) y=${arg#*=} ;;
  esac
done
line="PAN width $w height $h phase $p vx $x vy $y figure"

# strip index, cells, first and last beat cycle
strip() {
  echo "STRIP $1 rows 32 cells $2 first $3 last $4"
}

case $w in
  1) echo "BENCH PASS" ;;
  2) echo "$line 0.950000"; strip 0 64 100 163; strip 1 64 164 227
     echo "GAP strip 2 column 0 row 64 beat 0 cycles 5 at cycle 233"
     echo "GAP strip 2 column 0 row 66 beat 0 cycles 2 at cycle 237"
     strip 2 64 233 298; echo "BENCH PASS" ;;
  3) echo "$line 1.000000"; strip 0 96 100 195; strip 1 96 196 291; strip 2 96 292 387
     echo "BENCH PASS" ;;
  4) echo "$line 1.000000"; strip 0 128 100 227; strip 1 128 228 355; strip 2 128 356 483
     echo "BENCH FAIL: 1 mismatch"; exit 1 ;;
  5) echo "$line 1.000000"; echo "BENCH PASS" ;;
esac

#!/bin/sh
# Stand-in testbench for the throughput sweep's own cases. It answers the
# pan test's plusargs, and the frame width picks what it prints: 1 no
# figure, 2 a figure of 0.95, 3 a figure of 1.0, 4 a figure of 1.0 and a
# failed bench.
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
case $w in
  1) echo "BENCH PASS" ;;
  2) echo "$line 0.950000"; echo "BENCH PASS" ;;
  3) echo "$line 1.000000"; echo "BENCH PASS" ;;
  4) echo "$line 1.000000"; echo "BENCH FAIL: 1 mismatch"; exit 1 ;;
esac

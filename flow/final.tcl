set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# CLOCK AND HOLD
report_clock_arrivals
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "final: $hold_buffers hold buffers"
report_worst_slack -max
report_worst_slack -min
report_tns

# STATIC IR DROP
# Every SRAM draws 3 mW, and the cells what the timer gives at the slow
# corner. Each net is fed along its M9 pins, as at sign-off, by a source
# every 5.4 um. The platform gives M8 and M9 no resistance, so the
# extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}

foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set sources [file join $::env(REPORTS_DIR) ir_sources_$net_name.txt]
  set channel [open $sources w]
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "M9" } {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        for { set y [expr {[$box yMin] / double($dbu) + 2.7}] } { $y < [$box yMax] / double($dbu) } { set y [expr {$y + 5.4}] } {
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
        }
      }
    }
  }
  close $channel
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $sources \
    -voltage_file [file join $::env(REPORTS_DIR) ir_$net_name.csv] \
    -error_file [file join $::env(REPORTS_DIR) ir_$net_name.rpt]
}

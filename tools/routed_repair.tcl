# REPAIR ON A ROUTED DATABASE
# The router's own repair of routed timing: it extracts, repairs setup and
# hold, routes the touched nets in detail, extracts again and takes back a
# round that loses. With -all_gains it also shortens late nets that go round
# and moves the clocks of late registers at the end of a narrow miss. The
# flow's closing step and the ECO stage call this procedure; it uses the
# dont-use list and the constraints that the caller has set.
proc routed_repair { rules extract_args setup_margin hold_margin drc_report } {
  repair_routed_timing -rounds 3 -more_rounds -all_gains \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [concat [list -ext_model_file $rules] $extract_args] \
    -route_args [list -output_drc $drc_report]
}

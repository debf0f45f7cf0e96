# ROUTING MARKERS
# The touch-up stage stops when its detailed route leaves markers (require_no_markers, scripts/array_eco_common.tcl). This
# target runs that check on an empty report, on a report with three markers and on one with a line it can't read.
.PHONY: route-markers-case
route-markers-case: scripts/array_eco_common.tcl tests/route/route_markers_test.tcl tests/cases/route_markers.rpt
	mkdir -p build/route
	OUT_DIR=build/route tclsh tests/route/route_markers_test.tcl

# Opens and dead ends by metal alone, then the router's own markers once the
# fill stands
check_wiring
detailed_route -check_only -output_drc [file rootname $::env(OUT_DB)]_drc.rpt

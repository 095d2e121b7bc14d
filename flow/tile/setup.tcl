# Tile constraints for the flow
# Leave scan_en free in layout, so the scan paths get hold repair beside the functional ones; the sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

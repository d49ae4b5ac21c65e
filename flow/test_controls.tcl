# Scan controls in the layout's own timing

# scan_en is left free, so that the shift paths get hold repair beside the functional ones.
unset_case_analysis [get_ports scan_en]

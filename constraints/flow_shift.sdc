# Shift constraints as signed off, with scan_en left free, so that registers behind clock
# gates stay clocked and their shift paths get hold repair.
source constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en at 1 through the shift, so no edge of it is ever captured there.
set_false_path -hold -from [get_ports scan_en]

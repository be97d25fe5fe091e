# SCAN HOLD MARGIN
# The stage's own repair keeps 20 ps of hold margin, and scan shift paths get their 15 ps after it.
set_false_path -hold -to [get_pins -hierarchical */SI]

# M8 AND M9 RESISTANCE
# The extraction rules give these two values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

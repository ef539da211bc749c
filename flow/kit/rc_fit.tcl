# Layer RC on top of the kit's table

# The kit gives M8 and M9 no resistance, which stops the power-grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires go on M5 and above, so estimate them as M5 and not with the
# kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# Fitted values for M2 to M7, from this block's extraction, will replace the
# kit's table here.

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
# (PSM-0021), so they take the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

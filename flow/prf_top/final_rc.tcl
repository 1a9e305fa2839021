# GRID LAYERS
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on a grid that uses them. The values of the extraction
# rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

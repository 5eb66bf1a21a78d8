# Supply layers above M7
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

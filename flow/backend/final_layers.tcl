# Before the top's final report: M8 and M9 carry its bump grid, and the
# platform gives them no resistance, which stops the drop analysis (PSM-0021).
# Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

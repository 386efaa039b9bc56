# Wire estimates

# Use the resistance and capacitance of routed and extracted nets of this kit, which include
# their vias and coupling, because the technology LEF's sheet values read about a quarter low.
set_wire_rc -signal -resistance 2.1e-3 -capacitance 1.7e-4
set_wire_rc -clock -resistance 2.5e-3 -capacitance 1.45e-4

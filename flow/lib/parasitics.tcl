# Wire estimates

# Use the resistance and capacitance of routed and extracted nets of this kit, which include
# their vias and coupling, because the technology LEF's sheet values read about a quarter low.
set_wire_rc -signal -resistance 2.1e-3 -capacitance 1.7e-4
set_wire_rc -clock -resistance 2.5e-3 -capacitance 1.45e-4

# Give the layers the values that a fit to the extraction of the routed engine found, scaled by
# corner as sign-off scales the extraction, for estimates on global routes. The technology LEF's
# values read 40% low there, and global routing then missed long nets by up to 2.5 ns at the slow
# corner. TopMetal1 carries no engine signal, so its value is the LEF's raised alike.
foreach corner $::timing_corners {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  foreach {layer resistance capacitance} {Metal2 3.4e-3 1.26e-4 Metal3 1.4e-3 1.53e-4 Metal4 1.3e-3 1.49e-4
      Metal5 0.6e-3 1.45e-4 TopMetal1 0.1e-3 1.6e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

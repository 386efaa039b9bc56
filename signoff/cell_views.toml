# Standard-cell views of sign-off: the kit's own Liberty (revision 0.1.4) from $PDK_ROOT, the views that
# synthesis, every flow stage, the timing views and flat timing read (flow/lib/kit.tcl). Without these
# entries sign-off would take its default views, the flow scripts' platform copy (revision 0.1.3).
# Included by all four configurations; the memories' views are named by their [[macro]] entries.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Write every placed standard cell of a database to a text file, for scripts/eco_picture.py
# ODB is the database and OUT the list: name, master, x and y in um on each line. Fill, decap and
# hardened blocks are left out.
read_db $::env(ODB)
set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
      || [$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}
close $out
if {!$count} {
  error "no placed cell in $::env(ODB)"
}
puts "cell_list: $count cells"

# Placed design as DEF
read_db 3_place.odb
write_def 3_place.def
puts "write_def: [file normalize 3_place.def]"

# Partition abstract
read_db 6_final.odb

# write the abstract
# Every layer in use is blocked over the whole partition, so the top routes over it
# on M7 alone and reaches the supply through the M6 pins.
set lef [file join $::env(BACKEND_VIEWS) d2d_module.lef]
write_abstract_lef -bloat_occupied_layers $lef
puts "views_abstract: $lef"

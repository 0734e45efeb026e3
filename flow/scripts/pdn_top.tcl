# Top power grid

# connect supplies, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh's M9 straps are the block's supply pins. M8 and M9 carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps and mesh
# The M8 straps beside their vias to M9 carried the largest currents, so the mesh
# stands at 10.8 um. M7 stands at 5.4 um, which puts two straps across each
# mailbox, and its offset keeps a strap's via stacks off the north end of the
# center column, where the clock leaves meet the corridor.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 4.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0

# vias
# The stacked via from the rails to M7 and the M8 to M9 array take a cut pitch, since
# the default arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to M7 straps of their own at 2.7 um, because
# each partition draws about 85 mA through them. The core grid's M7 steps aside
# over the partitions, and the corridor keeps its wider pitch, where denser via
# stacks would close its M6 tracks.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells d2d_module -orient {R0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# Cross the mailboxes' M4 supply rails with M5 straps, and those with M6 straps that
# reach the M7 straps. M5 and M7 both run north to south and never cross.
define_pdn_grid -name mailbox -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0} -halo {2.0 2.0 2.0 2.0}
# Each mailbox draws its whole current through its own pins, so its straps are
# dense.
add_pdn_stripe -grid mailbox -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid mailbox -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid mailbox -layers {M4 M5}
add_pdn_connect -grid mailbox -layers {M5 M6}
add_pdn_connect -grid mailbox -layers {M6 M7} -cut_pitch 0.078

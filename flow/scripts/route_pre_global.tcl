# Global route resources

# Derate the signal layers by a fifth rather than by the platform's quarter. With a
# quarter, the TX logic west of the SRAM column overflowed by one track on a few
# gcell edges, in every placement tried, while the detailed router left no violation
# at this density.
set_global_routing_layer_adjustment M2-M6 0.20

# Global routing layers at the top, set before global routing
# M2 to M4 keep the platform's 25% held back for pin access. M5 to M7 carry
# the long wires between the partitions, the ingress SRAMs and the pins, and
# give up only 10%: with 25% there, the global route after the tree ended
# with 133 gcells of overflow, 91 of them on M6 over the east ingress SRAM,
# where M6 is the only horizontal layer left free (top run 11). Placement
# keeps the platform's setting from the floorplan.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The base route skips ORFS's slew and setup repair on global routes. The
# repair stage does that work again on fresh global routes of the routed
# top, and in top run 21, with the partitions' slew limits, the base's pass
# had inserted 542 buffers in 35 minutes and then spent over 45 minutes on
# one group of nets, routing globally again after each repeater.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

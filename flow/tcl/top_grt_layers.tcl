# Global routing layers at the top, set before global routing
# M2 to M4 keep the platform's 25% held back for pin access. M5 to M7 carry
# the long wires between the partitions, the ingress SRAMs and the pins, and
# give up only 10%: with 25% there, the global route after the tree ended
# with 133 gcells of overflow, 91 of them on M6 over the east ingress SRAM,
# where M6 is the only horizontal layer left free (top run 11). Placement
# keeps the platform's setting from the floorplan.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The clock tree is built for wires on M5 (flow/tcl/cts_pre.tcl), and is
# routed on M5 and above, with the signal range in the same command. The
# platform's fastroute.tcl sets a clock range of M4 up in a command of its
# own, and global routes of top run 27's tree (4_cts) read the same slack
# with it as with no clock range at all. In that run one level-4 clock net
# (19 loads, 106 um across) came to 6.0 kohm in the extraction, its leaves'
# clock arrived 95 ps after its buffer at FF, and the register tree's
# arrivals spread from 381 to 545 ps. On the same tree, hold at FF before
# repair read -37.6 ps (TNS -1.19 ns) with the clock on M5 to M7, against
# -65.2 ps (TNS -18.9 ns) with the platform's settings.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M5-$::env(MAX_ROUTING_LAYER)

# The base route skips ORFS's slew and setup repair on global routes. The
# repair stage does that work again on fresh global routes of the routed
# top, and in top run 21, with the partitions' slew limits, the base's pass
# had inserted 542 buffers in 35 minutes and then spent over 45 minutes on
# one group of nets, routing globally again after each repeater.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Trial placement of the synthesized partition for a setup estimate at SS (no clock tree, no OCV)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib [glob lib/*.lib] {
    read_liberty $lib
}
read_verilog ldc_partition.netlist.v
link_design ldc_partition
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]

# Core clock; ports get 100 ps outside the partition
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 100 -clock clk $inputs
set_output_delay 100 -clock clk [all_outputs]
set_load 4 [all_outputs]

# Planned outline with the write-buffer SRAMs in the north corners
initialize_floorplan -die_area "0 0 170 100" -core_area "2 2 168 98" -site asap7sc7p5t
source $platform/setRC.tcl
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set west [lindex $macros 0]
set east [lindex $macros 1]
$west setLocation 3000 50000
$west setOrient MY
$west setPlacementStatus FIRM
$east setLocation 133000 50000
$east setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2
place_pins -hor_layers M4 -ver_layers M5

global_placement -density 0.65 -skip_initial_place
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "after repair_design: WNS [sta::worst_slack -max] TNS [sta::total_negative_slack -max]"

set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
repair_timing -setup -skip_pin_swap -setup_margin $margin
estimate_parasitics -placement
puts "after repair_timing (margin $margin ps): WNS [sta::worst_slack -max] TNS [sta::total_negative_slack -max]"

# Worst path from each start register within 80 ps of failing
proc pin_net {pin} {
    set net [get_nets -of_objects $pin]
    if {$net == ""} {
        return "-"
    }
    return [get_full_name $net]
}

set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 80] {
    set points [get_property $path points]
    set start [regsub -all {\[[0-9]+\]} [pin_net [get_property [lindex $points 1] pin]] {}]
    if {[lsearch -exact $seen $start] >= 0} {
        continue
    }
    lappend seen $start
    puts "near [format %5.0f [get_property $path slack]] ps, [expr {[llength $points] / 2}] stages, from $start to [get_full_name [get_property [lindex $points end] pin]]"
}
